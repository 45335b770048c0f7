#!/usr/bin/env python3
"""Write the metal change check's inputs into a folder: a small block, a
change of it in metal alone, and changes that touch Activ, Cont or a cell's
place. With a second argument, also a copy of that GDS with one Activ shape
more in its top cell."""

import sys
from pathlib import Path

import klayout.db as db


def block(rewire=False, activ=False, cont=False, move=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    cell = layout.create_cell("cell")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 1000))
    cell.shapes(layout.layer(5, 0)).insert(db.Box(900, -200, 1100, 1200))
    cell.shapes(layout.layer(6, 0)).insert(db.Box(200, 400, 360, 560))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(150, 350, 410, 610))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(4000, 4000))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(8000 + (480 if move else 0), 4000))))
    if rewire:
        top.shapes(layout.layer(10, 0)).insert(db.Box(4200, 3000, 8400, 3200))
        top.shapes(layout.layer(19, 0)).insert(db.Box(4200, 4400, 4390, 4590))
    else:
        top.shapes(layout.layer(10, 0)).insert(db.Box(4200, 2000, 8400, 2200))
    if activ:
        top.shapes(layout.layer(1, 0)).insert(db.Box(12000, 4000, 12600, 4600))
    if cont:
        top.shapes(layout.layer(6, 0)).insert(db.Box(12000, 4000, 12160, 4160))
    return layout


def components(move=False):
    second = 8480 if move else 8000
    return ("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
            "COMPONENTS 2 ;\n"
            "    - u_first cell + PLACED ( 4000 4000 ) N ;\n"
            f"    - u_second cell + PLACED ( {second} 4000 ) N ;\n"
            "END COMPONENTS\nPINS 1 ;\n"
            "    - out + NET out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 2100 ) N ;\nEND PINS\n"
            "NETS 1 ;\n    - out ( PIN out ) ( u_first Y ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
block().write(str(folder / "block.gds"))
block(rewire=True).write(str(folder / "rewired.gds"))
block(rewire=True, activ=True).write(str(folder / "activ.gds"))
block(rewire=True, cont=True).write(str(folder / "cont.gds"))
block(rewire=True, move=True).write(str(folder / "moved.gds"))
(folder / "block.def").write_text(components())
(folder / "moved.def").write_text(components(move=True))

if len(sys.argv) > 2:
    layout = db.Layout()
    layout.read(sys.argv[2])
    top = layout.top_cells()[0]
    box = top.bbox()
    top.shapes(layout.layer(1, 0)).insert(db.Box(box.left + 10000, box.bottom + 10000, box.left + 10600, box.bottom + 10600))
    layout.write(str(folder / "real_activ.gds"))
