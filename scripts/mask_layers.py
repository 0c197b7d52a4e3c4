#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_layers.py  Layers that differ between two GDS files
# -----------------------------------------------------------------------------
"""Lists the GDS layers on which two layouts of one block differ, as the mask
list of a change, and fails if any of them is not a metal or via layer of M1
to M7.

The top cell's own shapes are compared layer by layer. A placement of a cell
that only one file has counts on every layer of that cell, and a cell whose
contents differ on every layer where they do.

usage: mask_layers.py OLD.gds NEW.gds
"""
import sys
from collections import Counter

import klayout.db as kdb

# GDS layer numbers of the kit's layer map
NAMES = {1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
         13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2",
         30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7",
         75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT",
         99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT", 3: "P_SUB", 235: "Die Area"}
METAL_ONLY = {19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_keys(layout):
    return {index: (info.layer, info.datatype) for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def own_shapes(layout, cell):
    """Shapes of one cell, by layer, as counted descriptions."""
    shapes = {}
    for index, key in layer_keys(layout).items():
        found = Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[key] = found
    return shapes


def placements(layout, cell):
    return Counter((layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
                   for instance in cell.each_inst())


def cell_layers(layout, name, memo={}):
    key = (id(layout), name)
    if key not in memo:
        cell = layout.cell(name)
        memo[key] = {layer_keys(layout)[index] for index in layout.layer_indexes()
                     if not cell.bbox_per_layer(index).empty()}
    return memo[key]


old_path, new_path = sys.argv[1:3]
old, old_top = read(old_path)
new, new_top = read(new_path)

differ = Counter()

# Shapes drawn in the top cell (routing, pins, fill)
old_shapes = own_shapes(old, old_top)
new_shapes = own_shapes(new, new_top)
for key in set(old_shapes) | set(new_shapes):
    before, after = old_shapes.get(key, Counter()), new_shapes.get(key, Counter())
    changed = sum(((before - after) + (after - before)).values())
    if changed:
        differ[key] += changed

# Cells placed in one file only
moved = (placements(old, old_top) - placements(new, new_top)) + (placements(new, new_top) - placements(old, old_top))
for (name, _), count in moved.items():
    layout = old if old.has_cell(name) else new
    for key in cell_layers(layout, name):
        differ[key] += count

# Cells of one name whose contents differ
for cell in new.each_cell():
    if cell.cell_index() == new_top.cell_index() or not old.has_cell(cell.name):
        continue
    before = own_shapes(old, old.cell(cell.name))
    after = own_shapes(new, cell)
    for key in set(before) | set(after):
        if before.get(key) != after.get(key):
            differ[key] += 1

print(f"{'layer':>10}  {'name':<10}  {'shapes':>8}  kind")
failed = False
for key in sorted(differ):
    allowed = key[0] in METAL_ONLY
    failed |= not allowed
    print(f"{key[0]:>6}/{key[1]:<3}  {NAMES.get(key[0], '?'):<10}  {differ[key]:>8}  "
          f"{'metal or via' if allowed else 'BASE OR TOP LAYER'}")
print(f"mask_layers: {len(differ)} layers differ, {sum(1 for key in differ if key[0] not in METAL_ONLY)} "
      f"outside the metal and via layers of M1 to M7")
sys.exit(1 if failed or not differ else 0)
