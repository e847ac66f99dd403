import re
import sys

import pya

# Run by the layout viewer in batch mode, which sets def_file, gds_file, tech_file, lef_files, cell_gds,
# block_gds (the hardened blocks' GDS among cell_gds, or an empty string) and allow_empty (a pattern of cells
# that may stay empty, or an empty string).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF, so they are given here by full path.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# CELL GEOMETRY
# The DEF reader makes outline-only cells, which are emptied so that the kit's cells take their place.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
# Where hardened blocks are merged in, the DEF's own vias take the level's name in front, since a block's
# GDS may bring a via cell of the same name drawn otherwise, and reading it would add its shapes to this
# level's via (the top's VIA45_1_2_58_58 and the partition's differed on M4, and the partition's copy was
# no longer drawn as in its library). A level without blocks keeps the names.
if block_gds.split():
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            cell.name = f"{top_name}_{cell.name}"
for path in cell_gds.split():
    layout.read(path)

# CHECKS
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The kit's SRAM views are abstracts with no layout, so their cells may stay empty where the caller says so.
empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} (no layout in the kit)")
            continue
        print(f"empty cell {cell.name}")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)
print(f"wrote {gds_file} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
