# Run as: klayout -zz -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..." -rd out=GDS -r stream_gds.py
import sys

import pya

names = globals()
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.macro_resolution_mode = 1

# DEF WITH LEF VIEWS
layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that a GDS file draws is emptied first, so that its LEF view
# gives way to the drawn layout when that file is read in. Macros that no
# file draws keep their LEF pins.
drawn = set()
for path in names["gds"].split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in names["gds"].split():
    layout.read(path)

# TOP CELL ONLY
# Reading the libraries leaves their unused cells as extra top cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

empty = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top.name:
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

result.write(names["out"])
print("wrote %s with %d cells" % (names["out"], result.cells()))
