#!/usr/bin/env python3
"""Metal fill of Metal1 to Metal5 shaped to each layer's gaps.

The kit's fill puts squares of 1 um on a fixed raster, which seldom fit
between the routes of Metal1 and Metal2. Here the free area of a layer is
cut by a grid of 0.42 um lines into windows of at most 5 um, and each window
keeps whatever part of the free area is at least 1 um wide, so a fill shape
follows the gap it stands in. Each layer takes the largest window that
keeps it under its density target.
"""

import argparse
import multiprocessing
import re
import sys
import time
from pathlib import Path

import klayout.db as db

LAYERS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}
PIN_DATATYPE = 2
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TRANS = (26, 0)
MACRO_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")

# KIT RULES AND CHOICES (um)
SPACE_TO_METAL = 0.42      # MnFil.c
SPACE_TO_TRANS = 1.0       # the kit fill's distance to TRANS
FILL_SPACE = 0.42          # fill to fill, the kit fill's least distance
MIN_WIDTH = 1.0            # the kit fill's smallest square
MAX_WIDTH = 5.0            # MnFil.a2
PITCH = MAX_WIDTH + FILL_SPACE
WINDOWS = (5.0, 4.5, 4.0, 3.5, 3.0, 2.5, 2.0)

layout = None
top = None
args = None


def fail(message):
    sys.exit(f"metal fill: {message}")


def die_box(def_path, dbu):
    text = Path(def_path).read_text() if Path(def_path).is_file() else fail(f"{def_path}: not found")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (units and die):
        fail(f"{def_path}: no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1)) / dbu
    x0, y0, x1, y1 = (round(int(v) * scale) for v in die.groups())
    return db.Box(x0, y0, x1, y1)


def um(value):
    return round(value / layout.dbu)


def instance_boxes(pattern, skip_cells):
    """Boxes of every instance of a cell whose name matches, at any depth."""
    boxes = db.Region()
    iterator = top.begin_instances_rec()
    if skip_cells:
        iterator.unselect_cells(skip_cells)
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if re.fullmatch(pattern, cell.name):
            boxes.insert((iterator.trans() * iterator.inst_trans()) * cell.bbox())
        iterator.next()
    boxes.merge()
    return boxes


def shapes(layer, skip_cells):
    """Every shape of a layer in the design, flat, without the cells skipped."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    if skip_cells:
        iterator.unselect_cells(skip_cells)
    return db.Region(iterator)


def skipped_area(layer_number, datatypes, blackbox_cells, counts):
    """Area of a layer inside the black-boxed cells, times their instances."""
    area = 0
    for cell_index in blackbox_cells:
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer_number, datatype)
            if index is not None:
                region += db.Region(layout.cell(cell_index).begin_shapes_rec(index))
        region.merge()
        area += region.area() * counts[cell_index]
    return area


def windows(die, size):
    """Squares of the given size on the fill grid over the die."""
    region = db.Region()
    step = um(PITCH)
    side = um(size)
    offset = um(FILL_SPACE / 2)
    x = die.left + offset
    while x + side <= die.right:
        y = die.bottom + offset
        while y + side <= die.top:
            region.insert(db.Box(x, y, x + side, y + side))
            y += step
        x += step
    return region


def fill_layer(name):
    started = time.time()
    layer = LAYERS[name]
    die = die_box(args.def_file, layout.dbu)
    skip = [layout.cell(cell).cell_index() for cell in args.blackbox_names]

    # METAL OF THE LAYER
    metal = shapes(layer, skip) + shapes((layer[0], PIN_DATATYPE), skip)
    metal.merge()
    counts = {}
    for inst in top.each_inst():
        if inst.cell_index in skip:
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + inst.size()
    blackbox_area = skipped_area(layer[0], (layer[1], PIN_DATATYPE, FILL_DATATYPE), skip, counts)

    # WHERE FILL MAY GO
    excluded = metal.sized(um(SPACE_TO_METAL))
    excluded += shapes(TRANS, skip).sized(um(SPACE_TO_TRANS))
    excluded += shapes((layer[0], NOFILL_DATATYPE), skip)
    if name in MACRO_BLOCKED:
        excluded += instance_boxes(args.macro, skip)
    for box in args.blackbox_boxes:
        excluded.insert(box)
    for keepout_layer, box in args.keepouts:
        if keepout_layer == name:
            excluded.insert(box)
    inside = db.Region(die.enlarged(-um(args.margin), -um(args.margin)))
    free = inside - excluded
    half = um(MIN_WIDTH / 2)

    # LARGEST WINDOW UNDER THE TARGET
    die_area = die.area()
    base = metal.area() + blackbox_area
    chosen = None
    for size in WINDOWS:
        fill = free & windows(die, size)
        fill = fill.sized(-half).sized(half) & free
        fill.merge()

        # A piece that the cut leaves narrower than the fill's least width
        # somewhere, or with a notch under the least fill space (MnFil.a1,
        # MnFil.b), is dropped whole.
        faults = fill.width_check(um(MIN_WIDTH)).edges() + fill.space_check(um(FILL_SPACE)).edges()
        fill = fill.not_interacting(faults)
        density = 100.0 * (base + fill.area()) / die_area
        chosen = (size, fill, density)
        if density <= args.target:
            break
    size, fill, density = chosen
    if fill.width_check(um(MIN_WIDTH)).count() or fill.space_check(um(FILL_SPACE)).count():
        return name, None, "fill breaks its least width or space"
    if density > args.limit:
        return name, None, f"{density:.2f}% with the smallest window, over the {args.limit}% allowed"
    part = db.Layout()
    part.dbu = layout.dbu
    part.create_cell(top.name).shapes(part.layer(layer[0], FILL_DATATYPE)).insert(fill)
    part_path = f"{args.output}.{name}.gds"
    part.write(part_path)
    return name, size, 100.0 * base / die_area, density, fill.count(), part_path, time.time() - started


def main():
    global layout, top, args
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", help="the final GDS")
    parser.add_argument("output", help="a GDS with the fill alone in a top cell of the design's name")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die area")
    parser.add_argument("--margin", type=float, default=2.0, help="um kept free inside the die edge")
    parser.add_argument("--target", type=float, default=47.0, help="density aimed at, in % of the die")
    parser.add_argument("--limit", type=float, default=58.0,
                        help="density that no layer may pass, in % of the die, under the kit's 60% (Mn.k)")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist", help="SRAM cell name")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="CELL:MARGIN, a block that carries its own fill; none goes within MARGIN um of it")
    parser.add_argument("--keepout", help="file of 'LAYER x1 y1 x2 y2' lines (um) kept free of fill")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    parser.add_argument("--threads", type=int, default=5)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.input}: {len(tops)} top cells, expected one")
    top = tops[0]
    args.blackbox_names = []
    args.blackbox_boxes = []
    for entry in args.blackbox:
        name, margin = entry.split(":")
        if not layout.has_cell(name):
            fail(f"{args.input}: no cell {name} to leave out")
        args.blackbox_names.append(name)
        boxes = [inst.bbox() for inst in top.each_inst() if inst.cell.name == name]
        if not boxes:
            fail(f"{args.input}: no instance of {name} in {top.name}")
        args.blackbox_boxes += [box.enlarged(round(float(margin) / layout.dbu), round(float(margin) / layout.dbu))
                                for box in boxes]
    skipped = [layout.cell(name).cell_index() for name in args.blackbox_names]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL_DATATYPE:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(skipped)
        if not iterator.at_end():
            fail(f"{args.input}: already has fill on {info.layer}/{info.datatype}")
    args.keepouts = []
    if args.keepout:
        for number, line in enumerate(Path(args.keepout).read_text().splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                fail(f"{args.keepout}:{number}: not 'LAYER x1 y1 x2 y2': {line}")
            if fields[0] not in LAYERS:
                continue
            x1, y1, x2, y2 = (round(float(v) / layout.dbu) for v in fields[1:])
            args.keepouts.append((fields[0], db.Box(x1, y1, x2, y2)))
    unknown = [name for name in args.layers if name not in LAYERS]
    if unknown:
        fail(f"no such layer: {', '.join(unknown)}")

    # ONE PROCESS A LAYER
    with multiprocessing.get_context("fork").Pool(min(args.threads, len(args.layers))) as pool:
        results = pool.map(fill_layer, args.layers)

    faults = [f"{result[0]}: {result[2]}" for result in results if result[1] is None]
    if faults:
        fail("; ".join(faults))

    output = db.Layout()
    output.dbu = layout.dbu
    cell = output.create_cell(top.name)
    for name, size, before, after, count, part_path, seconds in results:
        part = db.Layout()
        part.read(part_path)
        index = output.layer(LAYERS[name][0], FILL_DATATYPE)
        cell.shapes(index).insert(db.Region(part.top_cells()[0].begin_shapes_rec(part.layer(LAYERS[name][0], FILL_DATATYPE))))
        Path(part_path).unlink()
        print(f"metal fill {top.name} {name}: {before:.2f}% before, {after:.2f}% after, "
              f"{count} shapes in windows of {size} um, {seconds:.0f} s")
    output.write(args.output)


if __name__ == "__main__":
    main()
