#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_gds.py  Reference cells and outline of the hand-off GDS
# -----------------------------------------------------------------------------
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: handoff_gds.py BLOCK.gds TOP OUT.tsv [REFERENCE_CELL ...]")
gds_file, top, output = sys.argv[1:4]
references = sys.argv[4:]

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {gds_file}")

# The register files and the monitor stay references to empty cells, for the
# chip to merge their layouts
lines = []
problems = []
box = top_cell.dbbox()
lines.append(f"bbox\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}")
for name in references:
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"{name} missing")
        continue
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == cell.cell_index())
    empty = cell.is_empty() and cell.child_cells() == 0
    lines.append(f"reference\t{name}\t{placed}\t{'empty' if empty else 'not empty'}")
    if not empty:
        problems.append(f"{name} holds shapes or cells")
    if placed == 0:
        problems.append(f"{name} is not placed in {top}")

with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if problems:
    fail("; ".join(problems))
print(f"PASS gds: {top} {box.width():.3f} x {box.height():.3f} um, {len(references)} reference cells present and empty")
