# Run as: klayout -zz -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..." -rd out=GDS -r stream_gds.py
import os
import re
import sys

import pya

names = globals()
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
# The reader takes LEF paths from the DEF's folder, so they are made whole.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
options.lefdef_config.macro_resolution_mode = 1

# DEF WITH LEF VIEWS
layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell but the vias loses its LEF view, and the GDS files then draw
# the cells and hardened blocks in its place. The kit's SRAMs have no
# layout, so they stay empty cells, as in the stock flow.
top_index = top.cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in names["gds"].split():
    layout.read(path)

# TOP CELL ONLY
# Reading the libraries leaves their unused cells as extra top cells.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

allowed = re.compile(names.get("allow_empty", "$^"))
empty = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top.name and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

result.write(names["out"])
print("wrote %s with %d cells" % (names["out"], result.cells()))
