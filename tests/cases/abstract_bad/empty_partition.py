"""Writes the GDS case: a block whose partition cell the merge left empty, placed seven times."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("dory_ecmp")
partition = layout.create_cell("ecmp_bank")
for index in range(7):
    column, row = index % 4, index // 4
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(56.0 + 132.96 * column, 8.0 + 152.4 * row)))
top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 632.016, 351.0))
layout.write(sys.argv[1])
