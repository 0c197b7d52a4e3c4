#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_keepout.py  Monitor keep-out of a routed DEF
# -----------------------------------------------------------------------------
import re
import sys

MONITOR = "u_monitor"
HALO_UM = 5.0
MONITOR_UM = 12.0
LOW_LAYERS = ("M1", "M2", "M3", "M4")


def fail(message):
    print(f"FAIL keepout: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_keepout.py ROUTED.def")
text = open(sys.argv[1]).read()

# Keep-out from the monitor's placement
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
place = re.search(rf"^\s*- {MONITOR} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
if not units or not place:
    fail(f"no UNITS line or no placement of {MONITOR}")
scale = int(units.group(1))
x0 = int(place.group(1)) - HALO_UM * scale
y0 = int(place.group(2)) - HALO_UM * scale
x1 = int(place.group(1)) + (MONITOR_UM + HALO_UM) * scale
y1 = int(place.group(2)) + (MONITOR_UM + HALO_UM) * scale

# Cells whose origin lies inside the keep-out, the monitor aside
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
if not components or not nets:
    fail("no COMPONENTS or NETS section")
cells = [name for name, x, y in re.findall(
             r"^\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components.group(0), re.M)
         if name != MONITOR and x0 <= int(x) < x1 and y0 <= int(y) < y1]

# Signal wire segments on M1 to M4 that touch the keep-out
wires = 0
segment = re.compile(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)")
for layer, points in segment.findall(nets.group(0)):
    if layer not in LOW_LAYERS:
        continue
    coords = []
    last = [None, None]
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        coords.append(tuple(last))
    xs = [c[0] for c in coords]
    ys = [c[1] for c in coords]
    if max(xs) > x0 and min(xs) < x1 and max(ys) > y0 and min(ys) < y1:
        wires += 1

print(f"keep-out {x0 / scale:.3f} {y0 / scale:.3f} {x1 / scale:.3f} {y1 / scale:.3f} um")
if cells:
    fail(f"{len(cells)} cells inside, first {cells[0]}")
if wires:
    fail(f"{wires} signal wire segments on M1 to M4 inside")
print("PASS keepout: no cell and no M1 to M4 signal wire inside")
