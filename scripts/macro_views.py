#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_views.py  Register-file Liberty without placeholder power
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

# The kit's register-file views carry a flat placeholder energy on every clock
# edge (about 5.4 mW a macro at 1 GHz). The specification fixes the macros'
# power at 2 mW (64x64) and 3 mW (128x64), which sign-off adds to each
# instance, so the run-time copies drop the placeholder and keep the timing.


def without_group(text, name):
    out = []
    position = 0
    for match in re.finditer(rf"\b{name}\s*\(\s*\)\s*\{{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth != 0:
            sys.exit(f"macro_views: unbalanced {name} group")
        out.append(text[position:match.start()])
        position = end + 1
    out.append(text[position:])
    return "".join(out)


if len(sys.argv) != 3:
    sys.exit("usage: macro_views.py KIT.lib OUT.lib")
source = Path(sys.argv[1]).read_text()
stripped = without_group(source, "internal_power")
if "internal_power" in stripped or stripped.count("timing") == 0:
    sys.exit("macro_views: the copy still has power groups or lost its timing")
header = f"/* Run-time copy of {Path(sys.argv[1]).name} without internal_power, written by scripts/macro_views.py */\n"
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(header + stripped)
print(f"macro_views: {sys.argv[2]}")
