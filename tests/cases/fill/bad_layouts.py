#!/usr/bin/env python3
"""Write the fill step's bad inputs into a folder: a block that already holds
fill, and a fill output that lost one of the block's shapes."""

import sys
from pathlib import Path

import klayout.db as db


def block(with_fill=False, lose_wire=False, fill_cell=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    gate = layout.create_cell("gate")
    gate.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 1000))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Vector(4000, 4000))))
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 20000, 20000))
    if not lose_wire:
        top.shapes(layout.layer(8, 0)).insert(db.Box(1000, 1000, 19000, 1500))
    if with_fill:
        top.shapes(layout.layer(1, 22)).insert(db.Box(12000, 12000, 15400, 15400))
    if fill_cell:
        cell = layout.create_cell("Met1_S_FILL_CELL")
        cell.shapes(layout.layer(8, 22)).insert(db.Box(0, 0, 1000, 1000))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(10000, 10000))))
    return layout


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "block.def").write_text("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                   "DIEAREA ( 0 0 ) ( 20000 20000 ) ;\nEND DESIGN\n")
block().write(str(folder / "block.gds"))
block(with_fill=True).write(str(folder / "prefilled.gds"))
block(lose_wire=True, fill_cell=True).write(str(folder / "lost_wire.gds"))

# an own fill output that holds a drawn Metal2 shape beside its fill
drawn = db.Layout()
drawn.dbu = 0.001
cell = drawn.create_cell("block")
cell.shapes(drawn.layer(8, 22)).insert(db.Box(12000, 12000, 13000, 13000))
cell.shapes(drawn.layer(10, 0)).insert(db.Box(2000, 2000, 3000, 3000))
drawn.write(str(folder / "own_drawn.gds"))
