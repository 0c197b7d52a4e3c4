#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_reset.py  RTL copy with the command queue count left unreset
# -----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: drop_reset.py CONTROL_REGISTERS_SV OUTPUT")

with open(sys.argv[1]) as source:
    text = source.read()

# cfg_cmd_ready is computed from the count, so it stays unknown without it
text, count = re.subn(r"^\s*queue_count\s*<=\s*'0;\n", "", text, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"drop_reset: expected one reset of queue_count in {sys.argv[1]}, found {count}")

with open(sys.argv[2], "w") as output:
    output.write(text)
print("drop_reset: queue_count has no reset")
