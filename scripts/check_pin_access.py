#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def shapes(lines):
    layer = None
    for line in lines:
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found:
            yield layer, tuple(map(float, found.groups()))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", help="layer on which each supply pin must have shapes")
    args = parser.parse_args()

    path = Path(args.lef)
    if not path.is_file():
        print(f"FAIL pin access: {args.lef} not found")
        return 1
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{args.macro}\s*$(.*?)^END\s+{args.macro}\s*$", text, re.S | re.M)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
    if not size:
        print(f"FAIL pin access: {args.lef} has no MACRO {args.macro} with a SIZE")
        return 1
    width, height = map(float, size.groups())
    body = macro.group(1)

    obstructions = {}
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    for block in blocks:
        for layer, rect in shapes(block.splitlines()):
            obstructions.setdefault(layer, []).append(rect)

    # PINS
    # Each signal pin shape is stretched to the nearest edge of the outline;
    # an obstruction on its layer anywhere along that corridor blocks it.
    pins = 0
    blocked = []
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body)
        if use:
            supplies[name] = (use.group(1), list(shapes(pin_body.splitlines())))
            continue
        pins += 1
        for layer, (x0, y0, x1, y1) in shapes(pin_body.splitlines()):
            sides = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            side = min(sides, key=sides.get)
            corridor = {
                "south": (x0, min(y0, 0.0), x1, y1),
                "north": (x0, y0, x1, max(y1, height)),
                "west": (min(x0, 0.0), y0, x1, y1),
                "east": (x0, y0, max(x1, width), y1),
            }[side]
            hits = [rect for rect in obstructions.get(layer, []) if overlap(rect, corridor)]
            if hits:
                blocked.append((name, layer, side, hits[0]))
                break

    # SUPPLY PINS
    # Every shape of a supply pin must be free of obstructions on its layer,
    # so that the chip or the top can join it wherever it lies.
    faults = []
    uses = {use for use, _ in supplies.values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            faults.append(f"no pin with USE {use}")
    shape_count = 0
    for name, (use, pin_shapes) in supplies.items():
        layers = {layer for layer, _ in pin_shapes}
        if args.supply_layer and args.supply_layer not in layers:
            faults.append(f"{name} has no shape on {args.supply_layer}")
        covered = [(layer, rect, hit) for layer, rect in pin_shapes
                   for hit in obstructions.get(layer, []) if overlap(rect, hit)]
        shape_count += len(pin_shapes)
        for layer in sorted({layer for layer, _, _ in covered}):
            on_layer = [item for item in covered if item[0] == layer]
            count = len({rect for _, rect, _ in on_layer})
            total = sum(1 for shape_layer, _ in pin_shapes if shape_layer == layer)
            rect, hit = on_layer[0][1], on_layer[0][2]
            faults.append(f"{name} on {layer}: {count} of {total} shapes under obstructions, first "
                          f"{' '.join(f'{v:.3f}' for v in rect)} under {' '.join(f'{v:.3f}' for v in hit)}")

    if not pins:
        print(f"FAIL pin access {args.macro}: no signal pins in {args.lef}")
        return 1
    for name, layer, side, rect in blocked:
        print(f"FAIL  {name} on {layer} to the {side} edge, under obstruction {' '.join(f'{v:.3f}' for v in rect)}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if blocked or faults:
        print(f"FAIL pin access {args.macro}: {len(blocked)} of {pins} signal pins blocked, "
              f"{len(faults)} supply faults")
        return 1
    layers = ", ".join(sorted(obstructions)) or "none"
    print(f"PASS pin access {args.macro}: {pins} signal pins reach the edge, {len(supplies)} supply pins "
          f"({shape_count} shapes) are clear (obstructions on {layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
