#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_handoff_gds.py  GDS with a shape in one reference cell
# -----------------------------------------------------------------------------
import sys

import klayout.db as db

source, output, name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)

# Deliberate test bug: the reference cell is no longer empty
cell = layout.cell(name)
cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(output)
