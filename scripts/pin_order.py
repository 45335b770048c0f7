#!/usr/bin/env python3

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(1).split("\n    - "):
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit(f"pin_order: pin {name} has no direction, layer or place")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        pins.append((name, direction.group(1).lower(), layer.group(1), x, y))
    if not pins:
        sys.exit(f"pin_order: {path} has no signal pins")
    return box, pins


def edge_of(box, x, y):
    distances = {"west": x - box[0], "south": y - box[1], "east": box[2] - x, "north": box[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    box, pins = read_pins(args.def_file)
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(box, x, y)
        along = x if edge in ("north", "south") else y
        rows.append((edge, along, name, direction, layer, x, y))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    with open(args.output, "w") as output:
        output.write("edge\tindex\tpin\tdirection\tlayer\tx_um\ty_um\n")
        index = {}
        for edge, along, name, direction, layer, x, y in rows:
            index[edge] = index.get(edge, 0) + 1
            output.write(f"{edge}\t{index[edge]}\t{name}\t{direction}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    counts = ", ".join(f"{edge} {count}" for edge, count in index.items())
    print(f"pin_order: {len(rows)} signal pins ({counts}) to {args.output}")


if __name__ == "__main__":
    main()
