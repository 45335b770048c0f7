#!/usr/bin/env python3
"""Open the obstructions of a block's LEF abstract around its pins.

The abstract blocks every layer that the block uses over its whole outline,
its own pins included, so the top's router finds no access to them. Each
signal pin gets a window from the pin to the nearest block edge on its own
layer, wider than the pin by the clearance on either side. A supply strap that
spans most of the block gets a window along its whole length out to both
edges, so it can be joined from above or continued at either end, and a short
supply shape gets one to its nearest edge as a signal pin does. Obstructions
are also clipped to the block's outline. Everything else in the file is copied
unchanged.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"engine_pin_windows: {message}")


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [rect]
    pieces = []
    if g0 > y0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    band0, band1 = max(y0, g0), min(y1, g1)
    if h0 > x0:
        pieces.append((x0, band0, h0, band1))
    if h1 < x1:
        pieces.append((h1, band0, x1, band1))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--macro", default="clu_engine")
    parser.add_argument("--clearance", type=float, default=0.3, help="um beside each pin")
    args = parser.parse_args()

    path = Path(args.lef)
    if not path.is_file():
        fail(f"{args.lef}: not found")
    text = path.read_text()
    macro = re.search(rf"MACRO\s+{args.macro}\b(.*?)\nEND\s+{args.macro}\b", text, re.S)
    if not macro:
        fail(f"{args.lef}: no MACRO {args.macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1))
    if not size:
        fail(f"{args.lef}: no SIZE for {args.macro}")
    width, height = float(size.group(1)), float(size.group(2))

    # WINDOWS
    windows = {}
    supply_windows = 0
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", macro.group(1), re.S):
        body = pin.group(2)
        supply = bool(re.search(r"USE\s+(POWER|GROUND)\s*;", body))
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"pin {pin.group(1)} has a shape before its layer")
                x0, y0, x1, y1 = map(float, found.groups())
                c = args.clearance
                if supply and x1 - x0 > width / 2:
                    hole = (-2.0, y0 - c, width + 2.0, y1 + c)
                elif supply and y1 - y0 > height / 2:
                    hole = (x0 - c, -2.0, x1 + c, height + 2.0)
                else:
                    sides = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
                    side = min(sides, key=sides.get)
                    hole = {
                        "south": (x0 - c, -2.0, x1 + c, y1 + c),
                        "north": (x0 - c, y0 - c, x1 + c, height + 2.0),
                        "west": (-2.0, y0 - c, x1 + c, y1 + c),
                        "east": (x0 - c, y0 - c, width + 2.0, y1 + c),
                    }[side]
                windows.setdefault(layer, []).append(hole)
                supply_windows += supply
    if not supply_windows:
        fail(f"{args.lef}: {args.macro} has no supply pin shapes")
    if len([hole for holes in windows.values() for hole in holes]) == supply_windows:
        fail(f"{args.lef}: {args.macro} has no signal pin shapes")

    # OBSTRUCTIONS
    obs = re.search(r"(\n\s*OBS\b)(.*?)(\n\s*END\b)", macro.group(1), re.S)
    if not obs:
        fail(f"{args.lef}: {args.macro} has no OBS")
    lines = []
    layer = None
    for line in obs.group(2).splitlines():
        found = re.match(r"(\s*)LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(2)
            lines.append(line)
            continue
        found = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not found:
            if line.strip():
                fail(f"OBS line not understood: {line.strip()}")
            continue
        x0, y0, x1, y1 = map(float, found.groups()[1:])
        pieces = [(x0, y0, x1, y1)]
        for hole in windows.get(layer, []):
            pieces = [part for piece in pieces for part in subtract(piece, hole)]
        for px0, py0, px1, py1 in pieces:
            if px1 - px0 > 1e-6 and py1 - py0 > 1e-6:
                lines.append(f"{found.group(1)}RECT  {px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f} ;")

    start = macro.start(1) + obs.start(2)
    end = macro.start(1) + obs.end(2)
    Path(args.out).write_text(text[:start] + "\n" + "\n".join(lines) + text[end:])
    count = sum(len(holes) for holes in windows.values())
    print(f"engine_pin_windows: {count - supply_windows} signal and {supply_windows} supply pin windows"
          f" on {', '.join(sorted(windows))}")


if __name__ == "__main__":
    main()
