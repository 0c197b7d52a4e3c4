#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_cell_gds.py  GDS copy with one standard cell moved
# -----------------------------------------------------------------------------
"""usage: move_cell_gds.py IN.gds OUT.gds"""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("NAND2x1"):
        instance.transform(kdb.Trans(0, False, 54, 0))
        break
else:
    sys.exit("move_cell_gds: no NAND2x1 placement to move")
layout.write(sys.argv[2])
