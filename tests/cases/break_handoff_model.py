#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_handoff_model.py  Timing model with one clock-to-output arc shifted
# -----------------------------------------------------------------------------
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("host_rd_data[0]")')
end = text.index("pin(", start + 1)

# Deliberate test bug: host_rd_data[0] leaves the clock 30 ps earlier
pieces = re.split(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)(\))", text[start:end])
for index in range(2, len(pieces), 4):
    rows = re.findall(r'"([^"]*)"', pieces[index])
    pieces[index] = ",\\\n ".join('"' + ",".join(f"{float(value) - 30.0:.2f}" for value in row.split(",")) + '"'
                                  for row in rows)
text = text[:start] + "".join(pieces) + text[end:]
open(sys.argv[2], "w").write(text)
