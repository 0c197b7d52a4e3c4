#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# add_hold_cells.py  Layout with extra hold cells on scan inputs
# -----------------------------------------------------------------------------
"""usage: add_hold_cells.py DEF OUTPUT COUNT

Puts a delay cell named hold_case_N ahead of COUNT scan inputs, so that the
hold cell count by pin must fail its targets.
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
source, output, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M))
nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)

added_cells = []
added_nets = []


def rewire(match):
    block = match.group(0)
    if len(added_cells) >= count:
        return block
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0]):
        if pin == "SI" and masters.get(instance, "").startswith("SDF"):
            name = f"hold_case_{len(added_cells)}"
            added_cells.append(f"    - {name} HB1xp67_ASAP7_75t_R ;\n")
            added_nets.append(f"    - {name}_net ( {name} Y ) ( {instance} SI ) + USE SIGNAL ;\n")
            return block.replace(f"( {instance} SI )", f"( {name} A )", 1)
    return block


body = re.sub(r"^\s*-\s+\S+.*?;", rewire, nets.group(2), flags=re.S | re.M)
if len(added_cells) < count:
    sys.exit(f"add_hold_cells: only {len(added_cells)} scan inputs found")

text = (text[:nets.start()] + f"NETS {int(nets.group(1)) + count} ;" + body + "".join(added_nets)
        + text[nets.start(2) + len(nets.group(2)):])
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + count} ;" + components.group(2)
        + "".join(added_cells) + text[components.start(2) + len(components.group(2)):])
open(output, "w").write(text)
print(f"add_hold_cells: {count} delay cells ahead of scan inputs in {output}")
