#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_handoff_sdc.py  Stand-alone SDC with one input budget moved
# -----------------------------------------------------------------------------
import re
import sys

text = open(sys.argv[1]).read()

# Deliberate test bug: the west inputs' late delay grows by 20 ps
line = re.search(r"^set_input_delay -clock clk -max (-?[\d.]+) \$dl_inputs$", text, re.M)
value = float(line.group(1)) + 20.0
text = text[:line.start(1)] + f"{value:.3f}" + text[line.end(1):]
open(sys.argv[2], "w").write(text)
