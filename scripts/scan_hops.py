#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_hops.py  Scan hops of a layout by clock leaf and length
# -----------------------------------------------------------------------------
"""usage: scan_hops.py DEF SCAN_CHAINS_TXT

A hop runs from one chain member's output (QN of a scan flop, Q of the
lockup latch) to the next member's scan input (SI, or D of the latch). Its
length is the Manhattan distance between the two cells' placement points.
The clock leaf of a member is the net on its CLK pin.
"""
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"(BUF|HB|INV)")


def fail(message):
    print(f"FAIL scan_hops: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) != 3:
    sys.exit(__doc__)
def_file, chain_file = sys.argv[1:]

# Layout
try:
    text = open(def_file).read()
except OSError as error:
    fail(f"cannot read {def_file}: {error}")

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"no UNITS in {def_file}")
dbu = int(units.group(1))

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"no COMPONENTS section in {def_file}")
master_of = {}
place_of = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?", re.M)
for name, master, x, y in component.findall(section.group(1)):
    master_of[plain(name)] = master
    if x:
        place_of[plain(name)] = (int(x), int(y))
if not master_of:
    fail(f"no components in {def_file}")

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail(f"no NETS section in {def_file}")
pins_of = defaultdict(list)
net_of = {}
for entry in section.group(1).split(";"):
    header = re.match(r"\s*-\s+(\S+)", entry)
    if not header:
        continue
    net = header.group(1)
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]):
        if instance == "PIN":
            continue
        pins_of[net].append((plain(instance), pin))
        net_of[(plain(instance), pin)] = net
if not net_of:
    fail(f"no connections in {def_file}")

# Chains
chains = defaultdict(list)
seen = set()
try:
    lines = open(chain_file).read().splitlines()
except OSError as error:
    fail(f"cannot read {chain_file}: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split("\t")
    if len(fields) != 2 or not fields[0].isdigit() or not fields[1]:
        fail(f"{chain_file}:{number}: cannot read '{line}'")
    name = plain(fields[1])
    if name in seen:
        fail(f"{chain_file}:{number}: {name} is listed twice")
    seen.add(name)
    chains[int(fields[0])].append(name)
if not chains:
    fail(f"no chains in {chain_file}")


def pins(name):
    master = master_of.get(name)
    if master is None:
        fail(f"{name} is not in {def_file}")
    if master.startswith("SDF"):
        return "SI", "QN"
    if master.startswith("DLL"):
        return "D", "Q"
    fail(f"{name} is a {master}, neither a scan flop nor a lockup latch")


def leaf(name):
    net = net_of.get((name, "CLK"))
    if net is None:
        fail(f"{name} has no clock net")
    return net


# Cells between one member's output and the next member's input. Repair puts
# buffers, inverters and delay cells on a hop, never other logic.
def cells_between(source, sink, chain):
    net = net_of.get((sink, pins(sink)[0]))
    output = pins(source)[1]
    count = 0
    for _ in range(64):
        if net is None:
            break
        connected = pins_of[net]
        if (source, output) in connected:
            return count
        drivers = [instance for instance, pin in connected
                   if pin == "Y" and REPEATER.match(master_of.get(instance, ""))]
        if len(drivers) != 1:
            break
        count += 1
        net = net_of.get((drivers[0], "A"))
    fail(f"chain {chain}: {sink} is not driven from {source}")


hops = {True: 0, False: 0}
cells = {True: 0, False: 0}
length = 0
for chain in sorted(chains):
    members = chains[chain]
    for source, sink in zip(members, members[1:]):
        if source not in place_of or sink not in place_of:
            fail(f"chain {chain}: {source} or {sink} has no place")
        within = leaf(source) == leaf(sink)
        hops[within] += 1
        cells[within] += cells_between(source, sink, chain)
        (x0, y0), (x1, y1) = place_of[source], place_of[sink]
        length += abs(x1 - x0) + abs(y1 - y0)

if hops[True] + hops[False] == 0:
    fail(f"no hops in {chain_file}")

print(f"scan_hops: {def_file}, {chain_file}")
print(f"{'':<26} {'Hops':>7} {'Cells on them':>14}")
print(f"{'within one clock leaf':<26} {hops[True]:>7} {cells[True]:>14}")
print(f"{'across clock leaves':<26} {hops[False]:>7} {cells[False]:>14}")
print(f"{'all hops':<26} {hops[True] + hops[False]:>7} {cells[True] + cells[False]:>14}")
print(f"hop length: {length / dbu:.1f} um in {len(chains)} chains")
