#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mark_spares.py  Spare groups drawn over the layout picture
# -----------------------------------------------------------------------------
"""usage: mark_spares.py DEF PICTURE OUTPUT [--used]

The picture is the one of layout_picture.tcl: the die fills it at its
resolution with an even border, y upwards. Each spare group is drawn as a
box around its cells. With --used, each spare whose output drives a net in
the DEF is drawn as a filled dot.
"""
import re
import subprocess
import sys

if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--used"):
    sys.exit(__doc__)
def_file, picture, output = sys.argv[1:4]
mark_used = len(sys.argv) == 5
text = open(def_file).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    sys.exit(f"mark_spares: no units or die area in {def_file}")
scale = int(units.group(1))
x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

groups = {}
cells = {}
for cell, x, y in re.findall(r"^\s*-\s+(spare_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
    cells[cell.replace("\\", "")] = (int(x) / scale, int(y) / scale)
for name, x, y in re.findall(r"^\s*-\s+(spare_\w+?)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
    groups.setdefault(name, []).append((int(x) / scale, int(y) / scale))
if len(groups) < 30:
    sys.exit(f"mark_spares: {len(groups)} spare groups in {def_file}")

size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
pixel = (y1 - y0) / 1000.0
border_x = (width - (x1 - x0) / pixel) / 2
border_y = (height - (y1 - y0) / pixel) / 2

# Cell origins plus a cell height and a few sites give each group's box
draw = []
for name, places in sorted(groups.items()):
    left = min(x for x, _ in places) - 0.5
    right = max(x for x, _ in places) + 1.5
    bottom = min(y for _, y in places) - 0.5
    top = max(y for _, y in places) + 0.77
    column = lambda x: border_x + (x - x0) / pixel
    row = lambda y: border_y + (y1 - y) / pixel
    draw.append(f"rectangle {column(left):.0f},{row(top):.0f} {column(right):.0f},{row(bottom):.0f}")

# Spares whose output pin is on a net of the DEF
dots = []
if mark_used:
    nets = text[text.index("\nNETS "):]
    used = sorted(set(re.findall(r"\(\s*(spare_\S+)\s+(?:Y|QN)\s*\)", nets)))
    for cell in used:
        x, y = cells[cell.replace("\\", "")]
        cx, cy = border_x + (x + 0.4 - x0) / pixel, border_y + (y1 - y - 0.14) / pixel
        dots.append(f"circle {cx:.0f},{cy:.0f} {cx + 4:.0f},{cy:.0f}")
    if not used:
        sys.exit(f"mark_spares: no spare in {def_file} drives a net")

command = ["convert", picture, "-fill", "none", "-stroke", "magenta", "-strokewidth", "2",
           *[item for box in draw for item in ("-draw", box)]]
if dots:
    command += ["-fill", "yellow", "-stroke", "black", "-strokewidth", "1",
                *[item for dot in dots for item in ("-draw", dot)]]
subprocess.run([*command, output], check=True)
print(f"mark_spares: {len(groups)} groups drawn on {output}" + (f", {len(dots)} used spares" if dots else ""))
