#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_keepout.py  Routed DEF with an M2 wire in the keep-out
# -----------------------------------------------------------------------------
import re
import sys

text = open(sys.argv[1]).read()
place = re.search(r"^\s*- u_monitor \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
x = int(place.group(1))
y = int(place.group(2))

# Deliberate test bug: one signal net gets a wire across the monitor's corner
net = re.search(r"^NETS.*?\n(\s*- \S+[^\n]*\n)", text, re.M | re.S)
wire = f"      + ROUTED M2 ( {x - 2000} {y + 1000} ) ( {x + 1000} * )\n"
text = text[:net.end(1)] + wire + text[net.end(1):]
open(sys.argv[2], "w").write(text)
