#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_compare_model.py  Timing model against flat routed timing
# -----------------------------------------------------------------------------
import re
import sys

# A model slack above the flat one is optimism, which can hide a miss at the
# chip; below it, pessimism only costs margin
OPTIMISM_PS = 3.0
PESSIMISM_PS = 25.0

# The reset ports are bound by set_max_delay -ignore_clock_latency. A Liberty
# arc is taken from the clock pin and so carries the tree latency, and the
# model reads that bound later by the latency: shown, and not judged.
NOT_JUDGED = {
    "rst_n": "set_max_delay -ignore_clock_latency bound, which a Liberty arc cannot carry",
    "mon_rst_n": "set_max_delay -ignore_clock_latency bound, which a Liberty arc cannot carry",
}
HEADER = ["edge", "port", "direction", "setup_ps", "hold_ps", "setup_through", "hold_through"]


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        if stream.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            row = dict(zip(HEADER, fields))
            for check in ("setup_ps", "hold_ps"):
                try:
                    row[check] = None if row[check] == "INF" else float(row[check])
                except ValueError:
                    fail(f"{path} line {number}: slack '{row[check]}' is no number")
            rows[row["port"]] = row
    if not rows:
        fail(f"no arc in {path}")
    return rows


if len(sys.argv) != 6:
    print("usage: handoff_compare_model.py LABEL FLAT.tsv MODEL.tsv FLAT.log MODEL.log")
    sys.exit(1)
label, flat_file, model_file = sys.argv[1:4]
flat = read(flat_file)
model = read(model_file)

# Both views must read without a message; the kit's Liberty files give
# STA-1212 on their own
for log_file in sys.argv[4:6]:
    try:
        log = open(log_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log_file}: {error}")
    messages = [line for line in log
                if re.match(r"\[(WARNING|ERROR)|Error", line) and not line.startswith("[WARNING STA-1212]")]
    if messages:
        fail(f"{len(messages)} messages in {log_file}, first {messages[:2]}")
if list(flat) != list(model):
    fail(f"the two views sampled different ports: {sorted(set(flat) ^ set(model))[:5]}")


def text(value):
    return "no path" if value is None else f"{value:+.1f}"


# =============================================================================
# Table
# =============================================================================

problems = []
unjudged = []
largest = (0.0, None, None)
rows = []
for port, reference in flat.items():
    compared = model[port]
    for check, name in (("setup_ps", "setup"), ("hold_ps", "hold")):
        kind = name if reference["direction"] == "input" else ("max" if name == "setup" else "min")
        flat_value, model_value = reference[check], compared[check]
        if flat_value is None and model_value is None:
            difference = "-"
        elif flat_value is None or model_value is None:
            difference = "one view only"
            problems.append(f"{port} {kind}: {text(flat_value)} flat, {text(model_value)} model")
        elif port in NOT_JUDGED:
            difference = f"{model_value - flat_value:+.1f}, not judged"
            unjudged.append(f"{port} {kind} ({model_value - flat_value:+.1f} ps, {NOT_JUDGED[port]})")
        else:
            delta = model_value - flat_value
            difference = f"{delta:+.1f}"
            if abs(delta) > abs(largest[0]):
                largest = (delta, port, kind)
            if delta > OPTIMISM_PS or delta < -PESSIMISM_PS:
                problems.append(f"{port} {kind}: {model_value:+.1f} ps in the model, {flat_value:+.1f} ps flat")
        through = reference["setup_through" if name == "setup" else "hold_through"]
        rows.append((reference["edge"], port, kind, text(flat_value), text(model_value), difference, through))

widths = [max(len(str(row[column])) for row in rows + [("Edge", "Port", "Check", "Flat (ps)", "Model (ps)",
                                                           "Difference", "Flat path through")])
          for column in range(7)]
rule = "  ".join("=" * width for width in widths)
print(f"Slack of sampled port arcs, {label}: the model in a one-cell wrapper against the flat routed netlist")
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(
    ("Edge", "Port", "Check", "Flat (ps)", "Model (ps)", "Difference", "Flat path through"), widths)))
print(rule)
for row in rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
print(rule)

timed = sum(1 for row in rows if row[5] not in ("-", "one view only") and "not judged" not in row[5])
if not timed:
    problems.append("no arc is timed in both views")
summary = f"{timed} arcs judged, limits {OPTIMISM_PS} ps optimistic and {PESSIMISM_PS} ps pessimistic"
if largest[1]:
    summary += f", largest difference {largest[0]:+.1f} ps at {largest[1]} {largest[2]}"
for item in unjudged:
    print(f"NOT CHECKED {label}: {item}")
if problems:
    fail(f"{len(problems)} mismatches, first {problems[:3]}; {summary}")
print(f"PASS {label}: {summary}")
