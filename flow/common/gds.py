import os

import pya

# routed DEF with its LEF views
technology = pya.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LAYOUT_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top = layout.top_cell()

# kit cells: fills the empty cells that the DEF placed by name
for path in os.environ["LAYOUT_GDS"].split():
    layout.read(path)

# Macros without a GDS of their own, such as the fakerams, stay empty.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"empty cells: {len(empty)}, such as {sorted(empty)[0]}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(os.environ["LAYOUT_GDS_OUT"])
print(f"wrote {os.environ['LAYOUT_GDS_OUT']} with top cell {top.name}")
