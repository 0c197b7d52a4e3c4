#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_check_netlist.py  Netlist ports against the timing model's ports
# -----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict

SUPPLIES = {"VDD", "VSS"}

# The register files' Liberty has no supply pins, so the netlist with supply
# connections draws one warning for each of their VDD and VSS pins
ALLOWED_WARNING = re.compile(r"\[WARNING STA-0201\] .* port (VDD|VSS) not found\.$")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


if len(sys.argv) not in (5, 6):
    print("usage: handoff_check_netlist.py LABEL PORTS.tsv SESSION.log MODEL.lib [--supplies]")
    sys.exit(1)
label, ports_file, log_file, model_file = sys.argv[1:5]
with_supplies = sys.argv[5:] == ["--supplies"]

# =============================================================================
# Netlist as read back
# =============================================================================

try:
    log = open(log_file).read().splitlines()
    rows = [line.rstrip("\n").split("\t") for line in open(ports_file)]
    model = open(model_file).read()
except OSError as error:
    fail(f"cannot read an input: {error}")
trouble = [line for line in log if re.match(r"\[(WARNING|ERROR)", line) and not ALLOWED_WARNING.match(line)
           and "STA-1212" not in line]
trouble += [line for line in log if line.startswith("Error")]
allowed = sum(1 for line in log if ALLOWED_WARNING.match(line))
if not any(line.startswith("handoff_netlist_ports:") for line in log):
    fail(f"the session in {log_file} did not finish")
if trouble:
    fail(f"{len(trouble)} messages on reading or linking, first {trouble[:2]}")
if not rows or rows[0] != ["port", "direction"]:
    fail(f"unexpected header in {ports_file}")


def buses(pairs):
    found = defaultdict(lambda: [set(), set()])
    for name, direction in pairs:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        found[base][0].add({"bidirect": "inout"}.get(direction.lower(), direction.lower()))
        if bit is not None:
            found[base][1].add(bit)
    return {name: (sorted(directions), sorted(bits)) for name, (directions, bits) in found.items()}


netlist = buses(row for row in rows[1:])

# =============================================================================
# Model ports
# =============================================================================

types = dict((name, (int(high), int(low))) for name, high, low in re.findall(
    r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", model))
model_pins = []
for name, bus_type, direction in re.findall(
        r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)\s*;', model):
    if bus_type not in types:
        fail(f"no type {bus_type} for bus {name} in {model_file}")
    high, low = types[bus_type]
    model_pins += [(f"{name}[{bit}]", direction) for bit in range(min(high, low), max(high, low) + 1)]
for name, direction in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', model):
    model_pins.append((name, direction))
expected = buses(model_pins)
if not expected:
    fail(f"no ports in {model_file}")
if with_supplies:
    for name in SUPPLIES:
        expected[name] = (["inout"], [])

# =============================================================================
# Comparison
# =============================================================================

problems = []
for name in sorted(set(expected) | set(netlist)):
    if name not in netlist:
        problems.append(f"{name} missing from the netlist")
    elif name not in expected:
        problems.append(f"{name} not in the model")
    elif netlist[name][0] != expected[name][0]:
        problems.append(f"{name} is {netlist[name][0]} in the netlist, {expected[name][0]} in the model")
    elif netlist[name][1] != expected[name][1]:
        problems.append(f"{name} has {len(netlist[name][1])} bits in the netlist, {len(expected[name][1])} in the model")
bits = sum(max(1, len(value[1])) for value in netlist.values())
summary = (f"{len(netlist)} ports ({bits} bits) against {len(expected)} of the model"
           f"{', ' + str(allowed) + ' register-file supply pins without Liberty' if allowed else ''}")
if problems:
    fail(f"{len(problems)} mismatches, first {problems[:3]}; {summary}")
print(f"PASS {label}: {summary}")
