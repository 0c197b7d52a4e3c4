#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_check_abstract.py  Placed abstract against the netlist, DEF and GDS
# -----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"

# Pin edges of the integration notes, and the layers the floorplan gives them
EDGES = [
    ("west", re.compile(r"(clk|rst_n|dl_\w+)(\[\d+\])?"), {"M4"}),
    ("east", re.compile(r"host_\w+(\[\d+\])?"), {"M4", "M6"}),
    ("north", re.compile(r"cfg_\w+(\[\d+\])?"), {"M5"}),
    ("south", re.compile(r"(mon_clk|mon_rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?"), {"M5"}),
]

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failures += not ok


def stop(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


if len(sys.argv) != 6:
    stop("usage: handoff_check_abstract.py PLACED.tsv PLACED.log NETLIST.v ROUTED.def GDS.tsv")
placed_file, log_file, netlist_file, def_file, gds_file = sys.argv[1:]

# The abstract must read back without a message
try:
    log = open(log_file).read().splitlines()
except OSError as error:
    stop(f"cannot read {log_file}: {error}")
messages = [line for line in log if re.match(r"\[(WARNING|ERROR)|Error", line)]
finished = any(line.startswith("handoff_abstract_place:") for line in log)
verdict("abstract_read", finished and not messages,
        f"{len(messages)} messages on reading and placing, first {messages[:2]}" if messages or not finished
        else "read and placed without a message")

# =============================================================================
# Inputs
# =============================================================================

macro = None
pins = defaultdict(list)
kinds = {}
obstructions = defaultdict(list)
try:
    for number, line in enumerate(open(placed_file), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "macro" and len(fields) == 8:
            macro = [int(value) for value in fields[1:]]
        elif fields[0] == "pin" and len(fields) == 9:
            kinds[fields[1]] = (fields[2], fields[3])
            pins[fields[1]].append((fields[4], tuple(int(value) for value in fields[5:])))
        elif fields[0] == "obstruction" and len(fields) == 6:
            obstructions[fields[1]].append(tuple(int(value) for value in fields[2:]))
        else:
            stop(f"{placed_file} line {number}: cannot read '{line.strip()}'")
except OSError as error:
    stop(f"cannot read {placed_file}: {error}")
if macro is None or not pins:
    stop(f"{placed_file}: no macro or no pins")
units, width, height = macro[0:3]
outline = tuple(macro[3:7])

# Ports of the hand-off netlist's top module, bit by bit
try:
    netlist = open(netlist_file).read()
    deflines = open(def_file).read()
    gds = dict((fields[0], fields[1:]) for fields in (line.split() for line in open(gds_file)) if fields)
except OSError as error:
    stop(f"cannot read an input: {error}")
header = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
if not header:
    stop(f"no module in {netlist_file}")
ports = {}
for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(?:\d+)\])?\s*([^;]+);",
                                         header.group(3), re.M):
    for name in (name.strip() for name in names.split(",")):
        if bits:
            for bit in range(int(bits) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
if not ports:
    stop(f"no ports in {netlist_file}")

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", deflines, re.M)
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", deflines, re.M | re.S)
if not die or not special or "bbox" not in gds:
    stop("no DIEAREA or SPECIALNETS in the DEF, or no bbox from the GDS")
die = tuple(int(value) for value in die.groups())

# =============================================================================
# Outline
# =============================================================================

die_size = (die[2] - die[0], die[3] - die[1])
gds_size = tuple(round(float(value) * units) for value in gds["bbox"])
gds_size = (gds_size[2] - gds_size[0], gds_size[3] - gds_size[1])
verdict("size", (width, height) == die_size == gds_size and outline == (0, 0, width, height),
        f"abstract {width / units:.3f} x {height / units:.3f} um, die {die_size[0] / units:.3f} x "
        f"{die_size[1] / units:.3f} um, GDS bounding box {gds_size[0] / units:.3f} x {gds_size[1] / units:.3f} um")

# =============================================================================
# Signal pins
# =============================================================================

signal = {name for name, kind in kinds.items() if kind[1] not in ("POWER", "GROUND")}
missing = sorted(set(ports) - signal)
extra = sorted(signal - set(ports))
wrong_direction = sorted(name for name in signal & set(ports) if kinds[name][0] != ports[name])
verdict("pin_count", not missing and not extra and not wrong_direction,
        f"{len(signal)} signal pins for {len(ports)} netlist ports; missing {missing[:3]}, extra {extra[:3]}, "
        f"direction {wrong_direction[:3]}")


def edge_of(box):
    touches = []
    if box[0] == 0:
        touches.append("west")
    if box[2] == width:
        touches.append("east")
    if box[1] == 0:
        touches.append("south")
    if box[3] == height:
        touches.append("north")
    return touches


wrong_side = []
wrong_layer = []
unmatched = []
for name in sorted(signal):
    rule = next((rule for rule in EDGES if rule[1].fullmatch(name)), None)
    if rule is None:
        unmatched.append(name)
        continue
    for layer, box in pins[name]:
        if edge_of(box) != [rule[0]]:
            wrong_side.append(f"{name} on {edge_of(box) or 'no edge'}")
        if layer not in rule[2]:
            wrong_layer.append(f"{name} on {layer}")
verdict("pin_sides", not wrong_side and not unmatched,
        f"{len(wrong_side)} pins off their edge {wrong_side[:3]}, {len(unmatched)} without an edge {unmatched[:3]}")
verdict("pin_layers", not wrong_layer, f"{len(wrong_layer)} pins off their layers {wrong_layer[:3]}")

# =============================================================================
# Supply pins
# =============================================================================

# The abstract's supply shapes must be exactly the routed M7 straps
straps = defaultdict(set)
for net, body in re.findall(r"^\s*- (VDD|VSS) (.*?);\s*$", special.group(0), re.M | re.S):
    for layer, wire, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body):
        if layer != SUPPLY_LAYER:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(wire) // 2
        if x0 == x1:
            straps[net].add((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        else:
            straps[net].add((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    shapes = {box for layer, box in pins.get(net, []) if layer == SUPPLY_LAYER}
    layers = {layer for layer, box in pins.get(net, [])}
    ok = bool(straps[net]) and shapes == straps[net] and layers == {SUPPLY_LAYER} and kinds.get(net, ("", ""))[1] == use
    verdict(f"supply_{net}", ok, f"{len(shapes)} {SUPPLY_LAYER} shapes of {net} for {len(straps[net])} routed straps, "
            f"layers {sorted(layers)}, use {kinds.get(net, ('', 'none'))[1]}")

# =============================================================================
# Obstructions
# =============================================================================


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


layer_pins = defaultdict(list)
for name, shapes in pins.items():
    for layer, box in shapes:
        layer_pins[layer].append((name, box))
# Everything but the pins and a clearance of at most 0.1 um around them is
# obstructed, and no obstruction reaches into a pin
clearance = round(0.1 * units)
for layer in OBSTRUCTED:
    boxes = obstructions.get(layer, [])
    covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / float(width * height)
    free = sum((pin[2] - pin[0] + 2 * clearance) * (pin[3] - pin[1] + 2 * clearance)
               for name, pin in layer_pins[layer]) / float(width * height)
    blocked = sorted({name for name, pin in layer_pins[layer] for box in boxes if overlap(box, pin)})
    verdict(f"obstruction_{layer}", covered >= 1 - free and not blocked,
            f"{100 * covered:.2f}% of the die obstructed, {100 * (1 - free):.2f}% due, "
            f"{len(blocked)} pins under it {blocked[:3]}")
others = sorted(set(obstructions) - set(OBSTRUCTED))
verdict("obstruction_layers", not others, f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}, others {others}")

print(f"handoff_check_abstract: {failures} failed")
sys.exit(1 if failures else 0)
