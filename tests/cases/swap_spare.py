#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_spare.py  Netlist copy of a metal-only change with one spare NAND2 made
#                a NOR2
# -----------------------------------------------------------------------------
#
# usage: swap_spare.py PATCH_JSON NETLIST OUTPUT
#
# Takes the first spare that the change uses as a NAND2 on a NAND2 spare
# (patch.json, gates, in the order of the derivation) and gives it the NOR2
# of the same pins, so that the copy computes another function at the points
# that the change mends. The equivalence proof of the change has to fail on
# it.

import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_spare.py PATCH_JSON NETLIST OUTPUT")

with open(sys.argv[1]) as handle:
    gates = json.load(handle)["gates"]
spares = [gate["spare"] for gate in gates.values()
          if gate["master"].startswith("NAND2x1_") and gate["function"] == gate["master"]]
if not spares:
    sys.exit("swap_spare: the change uses no NAND2 spare as a NAND2")
spare = spares[0]

with open(sys.argv[2]) as handle:
    text = handle.read()
pattern = re.compile(r"^(\s*)NAND2x1_ASAP7_75t_(R|L|SL)(\s+" + re.escape(spare) + r"\s)", re.MULTILINE)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"swap_spare: {spare} is in {len(matches)} places of {sys.argv[2]}, where one was due")

match = matches[0]
swapped = f"{match.group(1)}NOR2x1_ASAP7_75t_{match.group(2)}{match.group(3)}"
with open(sys.argv[3], "w") as handle:
    handle.write(text[:match.start()] + swapped + text[match.end():])
print(f"swap_spare: {spare} is now NOR2x1_ASAP7_75t_{match.group(2)}")
