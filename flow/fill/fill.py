#!/usr/bin/env python3
"""Prepare a final GDS for the kit's fill, and take the fill into its top cell.

The kit's fill script fills only inside the holes of a seal ring (EdgeSeal),
which a block has none of. So `prepare` writes a run-time copy with a ring on
EdgeSeal around the die, a margin inside it, and no-fill shapes on the
Activ and GatPoly no-fill layers over every instance, because fill may add
no device layer over a cell, and on Metal1 to Metal4 over every SRAM, whose
abstract blocks them. `finish` takes the output of each kit run, fails
unless every instance and every shape of the input is still there, and
puts the fill flat into the input's top cell.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SEAL = (39, 0)
DEVICE_NOFILL = [(1, 23), (5, 23)]
MACRO_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23)]
BLOCK_NOFILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]
EDGE_NOFILL = {"TopMetal1": (126, 23)}
FILL_DATATYPE = 22
FILL_CELL = re.compile(r"_FILL_CELL$")


def fail(message):
    sys.exit(f"fill: {message}")


def read(path):
    if not Path(path).is_file():
        fail(f"{path}: not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def die_area(def_path, dbu):
    text = Path(def_path).read_text() if Path(def_path).is_file() else fail(f"{def_path}: not found")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (units and die):
        fail(f"{def_path}: no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1)) / dbu
    x0, y0, x1, y1 = (round(int(v) * scale) for v in die.groups())
    return db.Box(x0, y0, x1, y1)


def shapes_on(layout, cell, layer):
    index = layout.find_layer(*layer)
    return 0 if index is None else cell.shapes(index).size()


def census(layout, top, skip=()):
    """Instances and shapes of the top cell, by cell and by layer, fill aside."""
    instances = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name in skip:
            continue
        instances[name] = instances.get(name, 0) + inst.size()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE:
            continue
        count = top.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] = count
    return instances, shapes


def prepare(args):
    layout, top = read(args.input)
    um = 1.0 / layout.dbu
    die = die_area(args.def_file, layout.dbu)

    for layer in [SEAL] + BLOCK_NOFILL:
        if shapes_on(layout, top, layer):
            fail(f"{args.input}: {top.name} already has shapes on {layer[0]}/{layer[1]}")
    own_fill = [layout.cell(entry.split(":")[0]) for entry in args.blackbox]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells([cell.cell_index() for cell in own_fill if cell is not None])
        if not iterator.at_end():
            fail(f"{args.input}: already has fill on {info.layer}/{info.datatype}")

    # SEAL RING AROUND THE DIE
    ring = db.Polygon(die.enlarged(round(10 * um), round(10 * um)))
    ring.insert_hole(die.enlarged(-round(args.margin * um), -round(args.margin * um)))
    top.shapes(layout.layer(*SEAL)).insert(ring)

    # NO DEVICE FILL OVER A CELL
    cells = db.Region()
    for inst in top.each_inst():
        cells.insert(inst.bbox())
    cells.merge()
    for layer in DEVICE_NOFILL:
        top.shapes(layout.layer(*layer)).insert(cells)

    # NO LOWER METAL FILL OVER AN SRAM
    macros = db.Region()
    found = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if re.fullmatch(args.macro, cell.name):
            macros.insert((iterator.trans() * iterator.inst_trans()) * cell.bbox())
            found += 1
        iterator.next()
    if not found:
        fail(f"{args.input}: no instance of {args.macro}")
    macros.merge()
    for layer in MACRO_NOFILL:
        top.shapes(layout.layer(*layer)).insert(macros)

    # BLOCKS THAT CARRY THEIR OWN FILL
    # Each is taken out of the copy, so that the kit's script reads only this
    # level's own shapes, and no fill of the layers that the block uses goes
    # within the margin of its outline.
    blocks = db.Region()
    for entry in args.blackbox:
        name, margin = entry.split(":")
        cell = layout.cell(name)
        if cell is None:
            fail(f"{args.input}: no cell {name} to leave out")
        placed = [inst for inst in top.each_inst() if inst.cell.name == name]
        if not placed:
            fail(f"{args.input}: no instance of {name} in {top.name}")
        for inst in placed:
            blocks.insert(inst.bbox().enlarged(round(float(margin) * um), round(float(margin) * um)))
            inst.delete()
        layout.prune_cell(cell.cell_index(), -1)
    blocks.merge()
    for layer in BLOCK_NOFILL:
        top.shapes(layout.layer(*layer)).insert(blocks)

    # FILL KEPT BACK FROM THE DIE EDGE ON SOME LAYERS
    for entry in args.edge_nofill:
        name, width = entry.split(":")
        if name not in EDGE_NOFILL:
            fail(f"no edge band for {name}")
        band = db.Region(die) - db.Region(die.enlarged(-round(float(width) * um), -round(float(width) * um)))
        top.shapes(layout.layer(*EDGE_NOFILL[name])).insert(band)

    layout.write(args.output)
    free = die.area() - cells.area()
    print(f"fill prepare {top.name}: die {die.width() / um:.2f} x {die.height() / um:.2f} um, "
          f"{100 * free / die.area():.2f}% outside cells, {found} SRAMs kept free of Metal1 to Metal4 fill")


def kit_fill(path, before, before_top, skip):
    """The fill of one kit run, flat by layer, after holding the run's
    layout to the design."""
    layout, top = read(path)
    if top.name != before_top.name:
        fail(f"{path}: top cell {top.name}, expected {before_top.name}")

    # RING AND NO-FILL SHAPES OUT
    for layer in [SEAL] + BLOCK_NOFILL:
        index = layout.find_layer(*layer)
        if index is not None:
            top.shapes(index).clear()

    # The design has no shapes on the fill datatype, so every shape there
    # comes from the kit's fill cells.
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if FILL_CELL.search(cell.name)]
    if not fill_cells:
        fail(f"{path}: the kit's fill placed no fill cell")
    fill = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL_DATATYPE:
            region = db.Region()
            region.insert(top.begin_shapes_rec(index))
            if not region.is_empty():
                fill[(info.layer, info.datatype)] = region
    for index in fill_cells:
        layout.delete_cell(index)

    # NOTHING OF THE DESIGN LOST OR MOVED
    if census(before, before_top, skip) != census(layout, top):
        fail(f"{path}: the design's instances or shapes differ from the final GDS")
    return fill


def own_fill(path, before_top):
    """The fill of an own fill run, which holds nothing but fill."""
    layout, top = read(path)
    if top.name != before_top.name:
        fail(f"{path}: top cell {top.name}, expected {before_top.name}")
    if list(top.each_inst()):
        fail(f"{path}: holds instances, expected fill alone")
    fill = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        if region.is_empty():
            continue
        if info.datatype != FILL_DATATYPE:
            fail(f"{path}: shapes on {info.layer}/{info.datatype}, expected fill alone")
        fill[(info.layer, info.datatype)] = region
    return fill


def finish(args):
    layout, top = read(args.input)

    # FILL OF EVERY KIT RUN FLAT INTO THE TOP CELL
    fill = {}
    runs = [(path, kit_fill(path, layout, top, args.blackbox)) for path in args.kit]
    runs += [(path, own_fill(path, top)) for path in args.own]
    for path, run in runs:
        for layer, region in run.items():
            if layer in fill:
                fail(f"{path}: fill on {layer[0]}/{layer[1]} also comes from another run")
            fill[layer] = region
    extent = top.bbox()
    for layer, region in fill.items():
        if not region.bbox().inside(extent):
            fail(f"fill on {layer[0]}/{layer[1]} lies outside the design's extent")
        top.shapes(layout.layer(*layer)).insert(region)

    layout.write(args.output)
    counts = [f"{layer[0]}/{layer[1]} {region.count()}" for layer, region in sorted(fill.items())]
    print(f"fill finish {top.name}: fill shapes by layer: {', '.join(counts)}")


def strip(args):
    """A copy without the fill of some layers."""
    layout, top = read(args.input)
    for entry in args.layer:
        number, datatype = (int(v) for v in entry.split("/"))
        if datatype != FILL_DATATYPE:
            fail(f"{entry}: not a fill layer")
        index = layout.find_layer(number, datatype)
        if index is None or top.shapes(index).is_empty():
            fail(f"{args.input}: no fill on {entry} to take out")
        count = top.shapes(index).size()
        top.shapes(index).clear()
        print(f"fill strip {top.name}: {count} shapes taken off {entry}")
    layout.write(args.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("input")
    first.add_argument("output")
    first.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die area")
    first.add_argument("--margin", type=float, default=1.0, help="um kept free inside the die edge")
    first.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist", help="SRAM cell name")
    first.add_argument("--blackbox", action="append", default=[],
                       help="CELL:MARGIN, a block that carries its own fill, left out of the copy")
    first.add_argument("--edge-nofill", action="append", default=[],
                       help="LAYER:WIDTH, a band inside the die edge kept free of that layer's fill")
    last = steps.add_parser("finish")
    last.add_argument("input", help="the final GDS before fill")
    last.add_argument("output")
    last.add_argument("kit", nargs="*", help="the output of each kit run")
    last.add_argument("--own", action="append", default=[], help="the output of an own fill run")
    last.add_argument("--blackbox", action="append", default=[], help="a cell left out of the kit's copy")
    cut = steps.add_parser("strip")
    cut.add_argument("input")
    cut.add_argument("output")
    cut.add_argument("--layer", action="append", required=True, help="fill layer to take out, such as 134/22")
    args = parser.parse_args()
    {"prepare": prepare, "finish": finish, "strip": strip}[args.step](args)


if __name__ == "__main__":
    main()
