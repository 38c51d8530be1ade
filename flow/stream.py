# GDS of a routed level from its DEF and the kit's cell layouts
# (klayout -zz -r flow/stream.py -rd tech_file=... -rd def_file=... and so on; block_gds_files
# may be empty)

import os
import sys

import pya

# The platform's layer map, with the LEF files named by absolute path: the reader looks for a
# relative one from the DEF's folder, where a block's abstract in the build folder is not
# found (a dummy macro then stands in for it), and the platform's .lyt names its own that way
# too, so that a DEF streamed from elsewhere loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split(",")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)

# Cells keep their names and lose the LEF's shapes, which the kit's layouts then fill.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split(","):
    layout.read(name)

# A hardened block's own GDS brings kit cells that are already there, so its cells
# replace those of the same name instead of adding their shapes a second time.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in filter(None, block_gds_files.split(",")):
    layout.read(name, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_cell).copy_tree(top)

# Every cell needs a layout, except the macros, which have none in the kit.
allowed_empty = set(empty_cells.split(",")) if empty_cells else set()
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_cell and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(out_file)
print(f"streamed {top_cell}: {streamed.cells()} cells")
