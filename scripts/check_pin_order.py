#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TABLE_TITLE = "Top pin order, west to east"


def fail(message):
    print(f"FAIL pin order: {message}")
    sys.exit(1)


def expand(cell):
    names = []
    for item in re.split(r",\s*", cell.strip()):
        bus = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", item)
        single = re.fullmatch(r"``([\w\[\]]+)``", item)
        if bus and bus.group(1) == bus.group(3):
            names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(4)) + 1)]
        elif single:
            names.append(single.group(1))
        else:
            fail(f"pin entry not understood in the specification: {item}")
    return names


# The order is read from the list-table of the interface document, whose rows
# are edge, group and pins.
def specified_order(path):
    lines = Path(path).read_text().splitlines()
    heading = f".. list-table:: {TABLE_TITLE}"
    if heading not in lines:
        fail(f"{path} has no table '{TABLE_TITLE}'")
    table = []
    for line in lines[lines.index(heading) + 1:]:
        if line and not line.startswith("   "):
            break
        if line.strip() and not line.lstrip().startswith(":"):
            table.append(line)
    rows = re.split(r"^   \* - ", "\n".join(table), flags=re.M)
    order = {}
    for row in rows[2:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        if len(cells) != 3:
            fail(f"{path}: a row of '{TABLE_TITLE}' has {len(cells)} cells")
        edge, group, pins = cells
        order.setdefault(edge, []).extend(expand(pins))
    if not order:
        fail(f"{path}: table '{TABLE_TITLE}' has no rows")
    return order


def layout_order(path):
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or not lines[0].startswith("edge\tindex\tpin"):
        fail(f"{path} is no pin table")
    pins = {}
    for line in lines[1:]:
        edge, index, name, direction, layer, x, y = line.split("\t")
        along = float(x) if edge in ("north", "south") else float(y)
        pins.setdefault(edge, []).append((along, name, layer))
    return {edge: sorted(rows) for edge, rows in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="pin table written from the final DEF")
    parser.add_argument("--spec", required=True, help="document that holds the pin order table")
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()

    wanted = specified_order(args.spec)
    placed = layout_order(args.pins)
    faults = []
    for edge in sorted(set(wanted) | set(placed)):
        names = [name for _, name, _ in placed.get(edge, [])]
        expected = wanted.get(edge, [])
        for position, (have, want) in enumerate(zip(names, expected), 1):
            if have != want:
                faults.append(f"{edge} pin {position} is {have}, the specification has {want}")
                break
        if len(names) != len(expected):
            faults.append(f"{edge} edge has {len(names)} pins, the specification {len(expected)}")
        layers = sorted({layer for _, _, layer in placed.get(edge, []) if layer != args.layer})
        if layers:
            faults.append(f"{edge} edge has pins on {', '.join(layers)}, not {args.layer}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        fail(f"{len(faults)} faults against {args.spec}")
    counts = ", ".join(f"{edge} {len(rows)}" for edge, rows in sorted(placed.items()))
    print(f"PASS pin order: {counts} pins in the specified order on {args.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
