# -----------------------------------------------------------------------------
# merge_gds.py  Routed DEF and the kit's cell layouts into one GDS
# -----------------------------------------------------------------------------

# Run by KLayout (klayout -zz -r), with these set by -rd:
#   def_file, gds_file, tech_file, lef_files, cell_gds, allow_empty, top

import re
import sys

import pya as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The .lyt names the technology LEF relative to its own folder, and a DEF
# read from elsewhere would lose its vias, so every LEF is given in full here
lefs = lef_files.split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {def_file}")

# Cells of LEF macros lose their abstract geometry; vias and the top stay
macros = set()
for lef in lefs:
    with open(lef) as lef_text:
        for line in lef_text:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

used = set()
for cell_index in top_cell.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name in macros:
        cell.clear()
        used.add(cell.name)

for path in cell_gds.split():
    layout.read(path)

# A cell without a layout is an error, except the black boxes
black_box = re.compile(allow_empty)
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty():
        if black_box.fullmatch(name):
            print(f"merge_gds: {name} stays empty, as a black box")
        else:
            missing.append(name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(missing))

# Library and structure dates are left at zero, so that two builds of one
# commit give equal files
save_options = db.SaveLayoutOptions()
save_options.select_cell(top_cell.cell_index())
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"merge_gds: wrote {gds_file} with {len(used)} cell masters")
