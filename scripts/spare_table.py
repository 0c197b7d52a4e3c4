#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_table.py  Spares used and left by group and type, from a final DEF
# -----------------------------------------------------------------------------
"""usage: spare_table.py DEF

Prints the table of the integration notes (Section 9.3) as RST. A spare is
used when its output pin is on a net of the DEF.
"""
import re
import sys
from collections import defaultdict

TYPES = ["INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "AO22", "SDFH"]

if len(sys.argv) != 2:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*-\s+(spare_(\w+?)_(\w+?)_\d+)\s+(\S+)\s+\+", text, re.M)
nets = text[text.index("\nNETS "):]
used = {name.replace("\\", "") for name in re.findall(r"\(\s*(spare_\S+)\s+(?:Y|QN)\s*\)", nets)}

counts = defaultdict(lambda: defaultdict(int))
left = defaultdict(int)
left_types = defaultdict(int)
for name, group, _, master in cells:
    if master.startswith("TIE"):
        continue
    kind = next((t for t in TYPES if master.startswith(t + "x")), None)
    if kind is None:
        sys.exit(f"spare_table: {name} is a {master}, which the table has no column for")
    if name in used:
        counts[group][kind] += 1
    else:
        left[group] += 1
        left_types[kind] += 1
if not counts:
    sys.exit(f"spare_table: no spare in {sys.argv[1]} drives a net")

widths = [8] + [max(3, len(t)) for t in TYPES] + [5, 4]
rule = "   " + "  ".join("=" * w for w in widths)
print(rule)
print(("   " + "  ".join(h.ljust(w) for h, w in zip(["Group"] + TYPES + ["Used", "Left"], widths))).rstrip())
print(rule)
total = defaultdict(int)
for group in sorted(counts):
    row = [counts[group][t] for t in TYPES]
    for t, value in zip(TYPES, row):
        total[t] += value
    values = [group] + [str(v) for v in row] + [str(sum(row)), str(left[group])]
    print(("   " + "  ".join(v.ljust(w) for v, w in zip(values, widths))).rstrip())
values = ["Total"] + [str(total[t]) for t in TYPES] + [str(sum(total.values())), str(sum(left.values()))]
print(("   " + "  ".join(v.ljust(w) for v, w in zip(values, widths))).rstrip())
print(rule)
untouched = sorted(group for group in {c[1] for c in cells} if group not in counts)
print()
print("left by type: " + ", ".join(f"{left_types[t]} {t}" for t in TYPES))
print("untouched groups: " + " ".join(untouched))
