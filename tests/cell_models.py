#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py  Kit cell models for every threshold flavour
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]

if len(sys.argv) != 3:
    sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")

kit_dir = Path(sys.argv[1])
primitives = {}
modules = []
for file_name in KIT_FILES:
    text = (kit_dir / file_name).read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.DOTALL | re.MULTILINE):
        modules.append((match.group(1), match.group(0)))
if not modules or "altos_dff" not in primitives:
    sys.exit(f"cell_models: no cell models found in {kit_dir}")

# Every kit file repeats the primitives. The LVT and SLVT cells are the RVT
# models renamed, as the flavours differ in timing only.
lines = ["`timescale 1ns/10ps", "`celldefine"]
lines += primitives.values()
for base, body in modules:
    for flavour in FLAVOURS:
        lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
lines.append("`endcelldefine")

Path(sys.argv[2]).write_text("\n\n".join(lines) + "\n")
print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
