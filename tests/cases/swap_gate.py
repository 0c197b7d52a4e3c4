#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_gate.py  Netlist copy with one AND gate made an OR
# -----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_gate.py NETLIST OUTPUT")

with open(sys.argv[1]) as source:
    text = source.read()

# The first two-input AND of the netlist, whatever its threshold
match = re.search(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+\S+)", text, re.MULTILINE)
if match is None:
    sys.exit("swap_gate: no AND2x2 cell in " + sys.argv[1])

start, end = match.span()
swapped = f"{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}"
with open(sys.argv[2], "w") as output:
    output.write(text[:start] + swapped + text[end:])
print(f"swap_gate: {match.group(3).strip()} is now OR2x2_ASAP7_75t_{match.group(2)}")
