#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_compare_slacks.py  Port slacks of two SDCs on one layout
# -----------------------------------------------------------------------------
import re
import sys

TOLERANCE_PS = 1.0


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        if stream.readline().split() != ["port", "direction", "setup_ps", "hold_ps"]:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            values = []
            for text in fields[2:]:
                try:
                    values.append(None if text == "INF" else float(text))
                except ValueError:
                    fail(f"{path} line {number}: slack '{text}' is no number")
            slacks[fields[0]] = (fields[1], values)
    if not slacks:
        fail(f"no port in {path}")
    return slacks


if len(sys.argv) != 5:
    print("usage: handoff_compare_slacks.py LABEL COMMITTED.tsv STANDALONE.tsv STANDALONE.log")
    sys.exit(1)
label, committed_file, standalone_file, log_file = sys.argv[1:]
committed = read(committed_file)
standalone = read(standalone_file)

# The stand-alone SDC must read without a message; the kit's Liberty files
# give STA-1212 on their own
try:
    log = open(log_file).read().splitlines()
except OSError as error:
    fail(f"cannot read {log_file}: {error}")
messages = [line for line in log
            if re.match(r"\[(WARNING|ERROR)|Error", line) and not line.startswith("[WARNING STA-1212]")]
if messages:
    fail(f"{len(messages)} messages in {log_file}, first {messages[:2]}")

# =============================================================================
# Comparison
# =============================================================================

problems = []
if set(committed) != set(standalone):
    problems.append(f"ports differ: {sorted(set(committed) ^ set(standalone))[:5]}")
largest = (0.0, "none", "")
timed = 0
for port in sorted(set(committed) & set(standalone)):
    for check, reference, value in zip(("setup", "hold"), committed[port][1], standalone[port][1]):
        if reference is None and value is None:
            continue
        if reference is None or value is None:
            problems.append(f"{port} {check} timed by one SDC only ({reference} against {value})")
            continue
        timed += 1
        difference = value - reference
        if abs(difference) > abs(largest[0]):
            largest = (difference, port, check)
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{port} {check} {value:.3f} ps against {reference:.3f} ps")

if not timed:
    problems.append("no port path is timed")
summary = (f"{len(committed)} ports, {timed} port slacks, largest difference {largest[0]:+.3f} ps "
           f"({largest[1]} {largest[2]}), limit {TOLERANCE_PS} ps")
if problems:
    fail(f"{len(problems)} mismatches, first {problems[:3]}; {summary}")
print(f"PASS {label}: {summary}")
