# GDS of a finished level, run by klayout -zz with -rd design=, def_file=, gds=,
# tech=, lefs=, layouts= and allow_empty=. The DEF is read with the
# platform's layer map, every cell that it places is emptied and filled
# again from the cells' own layouts, and the cells stay instances.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# KLayout names the DEF's vias VIA_*, and those keep their shapes
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in stream.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

stream.write(gds)
print(f"stream: {design} written to {gds} with {stream.cells()} cells")
sys.exit(1 if errors else 0)
