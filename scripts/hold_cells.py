#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_cells.py  Hold cells of a layout by the pin they lead to
# -----------------------------------------------------------------------------
"""Counts the cells that hold repair added to a layout, by the pin they lead to.

usage: hold_cells.py DEF LEF... [--max-total N] [--max-scan N]

A hold cell is an instance named hold*. From each one the walk follows its
output through further hold cells to the first pins that are not hold cells,
and the cell counts once under each class of pin that it reaches: scan input
(SI), flop data input (D), register-file write pin, or any other pin.
"""
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("scan input (SI)", "flop data input (D)", "register-file write", "other")


def fail(message):
    print(f"FAIL hold_cells: {message}")
    sys.exit(1)


# Arguments
arguments = sys.argv[1:]
limits = {}
for option in ("--max-total", "--max-scan"):
    if option in arguments:
        index = arguments.index(option)
        try:
            limits[option] = int(arguments[index + 1])
        except (IndexError, ValueError):
            fail(f"{option} needs a whole number")
        del arguments[index:index + 2]
if len(arguments) < 2:
    sys.exit(__doc__)
def_file, lef_files = arguments[0], arguments[1:]

# Cell sizes
sizes = {}
for lef in lef_files:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = float(width) * float(height)
if not sizes:
    fail("no cell sizes in the LEF files")

# Components and nets
try:
    text = open(def_file).read()
except OSError as error:
    fail(f"cannot read {def_file}: {error}")

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"no COMPONENTS section in {def_file}")
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M))

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail(f"no NETS section in {def_file}")
loads_of = {}
net_of_output = {}
for block in section.group(1).split(";"):
    header = re.match(r"\s*-\s+(\S+)", block)
    if not header:
        continue
    connections = block.split("+", 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    net = header.group(1)
    loads_of[net] = pins
    for instance, pin in pins:
        if instance in masters and instance.startswith("hold") and pin == "Y":
            net_of_output[instance] = net


def unescape(name):
    return name.replace("\\", "")


def classify(instance, pin):
    master = masters.get(instance, "")
    if instance == "PIN":
        return "other"
    if pin == "SI" and master.startswith("SDF"):
        return "scan input (SI)"
    if pin == "D" and re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop data input (D)"
    if master.startswith("fakeregfile") and pin.startswith("w"):
        return "register-file write"
    return "other"


hold_cells = [name for name in masters if name.startswith("hold")]
missing = [name for name in hold_cells if name not in net_of_output]
if missing:
    fail(f"{len(missing)} hold cells drive no net, first {unescape(missing[0])}")


def reached(start):
    found = set()
    seen = set()
    stack = [start]
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for instance, pin in loads_of[net_of_output[cell]]:
            if instance == cell:
                continue
            if instance.startswith("hold") and instance in masters:
                stack.append(instance)
            else:
                found.add(classify(instance, pin))
    return found


counts = Counter()
area = defaultdict(float)
total_area = 0.0
for cell in hold_cells:
    master = masters[cell]
    if master not in sizes:
        fail(f"no size for {master}")
    total_area += sizes[master]
    classes = reached(cell)
    if not classes:
        fail(f"hold cell {unescape(cell)} reaches no pin")
    for name in classes:
        counts[name] += 1
        area[name] += sizes[master]

# Report
print(f"hold_cells: {def_file}")
print(f"{'Pin led to':<24} {'Cells':>7} {'Area (um2)':>11}")
for name in CLASSES:
    print(f"{name:<24} {counts[name]:>7} {area[name]:>11.1f}")
print(f"{'all hold cells':<24} {len(hold_cells):>7} {total_area:>11.1f}")

failed = False
if "--max-total" in limits:
    ok = len(hold_cells) <= limits["--max-total"]
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} hold_total: {len(hold_cells)} hold cells, at most {limits['--max-total']}")
if "--max-scan" in limits:
    scan = counts["scan input (SI)"]
    ok = scan <= limits["--max-scan"]
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} hold_scan: {scan} hold cells lead to scan inputs, at most {limits['--max-scan']}")
sys.exit(1 if failed else 0)
