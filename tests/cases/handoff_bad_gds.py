"""Write a top GDS that check_gds.py must reject, and the slice GDS that it is compared with.

The top has a second top cell, eight placements of an empty slice, the data
SRAMs as black boxes and no tag SRAMs.
"""

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

reference = db.Layout()
reference.dbu = 0.00025
slice_cell = reference.create_cell("mtc_slice")
slice_cell.shapes(reference.layer(19, 0)).insert(db.DBox(0, 0, 158, 175))
reference.write(os.path.join(folder, "slice.gds"))

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("mtc_top")
top.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 548, 795))
layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 1, 1))
empty_slice = layout.create_cell("mtc_slice")
sram = layout.create_cell("fakeram_256x128")
for index in range(8):
    top.insert(db.DCellInstArray(empty_slice.cell_index(), db.DTrans(0, 175 * (index // 2))))
    for bank in range(6):
        top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(20 * bank, 175 * (index // 2))))
layout.write(os.path.join(folder, "top.gds"))
