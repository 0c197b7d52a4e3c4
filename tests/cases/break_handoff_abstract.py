#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_handoff_abstract.py  Abstract with one west pin on the east edge
# -----------------------------------------------------------------------------
import re
import sys

text = open(sys.argv[1]).read()
width = float(re.search(r"^\s*SIZE (\S+) BY \S+ ;", text, re.M).group(1))

# Deliberate test bug: dl_data[0] is drawn on the east edge
pin = re.search(r"^  PIN dl_data\[0\]\n.*?^  END dl_data\[0\]\n", text, re.M | re.S)
block = pin.group(0)
for x0, y0, x1, y1 in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", block):
    moved = f"RECT {width - float(x1):.3f} {y0} {width - float(x0):.3f} {y1} ;"
    block = block.replace(f"RECT {x0} {y0} {x1} {y1} ;", moved)
text = text[:pin.start()] + block + text[pin.end():]
open(sys.argv[2], "w").write(text)
