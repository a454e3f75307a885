# DEF to GDS with the platform's KLayout technology, merged with the kit's cell layouts
import re
import sys

import pya

# The .lyt's layer map and reader options; the LEF files are given with absolute paths,
# since the .lyt's own paths are taken relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cell views from the LEF give way to the kit's layouts. Vias that the reader made from the
# LEF and DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file_name in gds_files.split():
    layout.read(file_name)

# Only the design's own tree is written.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

# Every cell has a layout, except the macros that the platform ships without one.
errors = 0
allowed_empty = re.compile(black_boxes)
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit; streamed as an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
streamed.write(out_file)
print(f"gds: {out_file}, {streamed.cells()} cells")
