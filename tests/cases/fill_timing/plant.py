#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
BOUNDARY = (189, 4)
ORDER = list(METALS)


def die(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()
    return text, units, db.DBox(*(int(value) / units for value in corners))


def rectangles(path, dbu):
    regions = {name: db.Region() for name in METALS}
    for line in Path(path).read_text().splitlines():
        name, *corners = line.split()
        if name in regions:
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in corners)
            regions[name].insert(db.Box(x1, y1, x2, y2))
    return regions


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--path", required=True, help="the path's wires, grown by the width of the planted fill")
parser.add_argument("--wires", required=True, help="every wire, grown by the fill's spacing")
parser.add_argument("--far", action="store_true", help="one small square in a corner instead")
parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die and blocks")
parser.add_argument("--block-def", help="a block's DEF, whose instances get an empty cell of its die")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.top)
text, units, outline = die(arguments.def_file)
top.shapes(layout.layer(*BOUNDARY)).insert(outline)
if arguments.block_def:
    name = re.search(r"^DESIGN (\S+) ;", Path(arguments.block_def).read_text(), re.MULTILINE).group(1)
    block = layout.create_cell(name)
    block.shapes(layout.layer(*BOUNDARY)).insert(die(arguments.block_def)[2])
    for x, y in re.findall(rf"- \S+ {name} \+ \w+ \( (\d+) (\d+) \) N ;", text):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(int(x) / units, int(y) / units)))
path = rectangles(arguments.path, layout.dbu)
wires = rectangles(arguments.wires, layout.dbu)
planted = 0
for index, name in enumerate(ORDER):
    if arguments.far:
        fill = db.Region(db.Box(1000, 1000, 3000, 3000)) - wires[name]
    else:
        # The path's own layer and both neighbours, clear of every wire
        fill = db.Region()
        for other in ORDER[max(index - 1, 0): index + 2]:
            fill += path[other]
        fill = (fill.merged() - wires[name]) & db.Region(top.bbox())
    top.shapes(layout.layer(METALS[name], 22)).insert(fill)
    planted += fill.count()
if planted == 0:
    sys.exit("plant: no fill placed")
layout.write(arguments.out)
print(f"plant {arguments.top}: {planted} fill polygons to {arguments.out}")
