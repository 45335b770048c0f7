#!/usr/bin/env python3
"""Derive the clu_top die and core from the engine abstract.

W = 4 engine widths + 3 channels + 2 side margins, H = 2W/3. Prints DIE_AREA
or CORE_AREA for the flow, every figure with explain, or with fit the engine
outline of the same area that leaves a given north strip.
"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

QUEUE_MACRO_HEIGHT = 136.97


def engine_size(lef):
    path = Path(lef)
    if not path.is_file():
        sys.exit(f"top_outline: {lef}: not found")
    text = path.read_text()
    match = re.search(r"MACRO\s+clu_engine\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
    if not match:
        sys.exit(f"top_outline: {lef}: no SIZE for clu_engine")
    return float(match.group(1)), float(match.group(2))


def derive(width, height, channel, side_margin, edge_margin, south_rows):
    # width a multiple of three sites, so that 2W/3 stays on the site grid;
    # the east margin takes the rounding
    step = 3 * SITE_WIDTH
    die_width = math.ceil((4 * width + 3 * channel + 2 * side_margin) / step - 1e-9) * step
    die_height = 2 * die_width / 3
    east_margin = die_width - side_margin - 4 * width - 3 * channel
    south_strip = south_rows * ROW_HEIGHT
    north_strip = die_height - 2 * edge_margin - south_strip - height
    return {
        "engine_width": width, "engine_height": height,
        "die_width": die_width, "die_height": die_height,
        "core": (side_margin, edge_margin, die_width - east_margin, die_height - edge_margin),
        "channel": channel, "east_margin": east_margin, "south_strip": south_strip, "north_strip": north_strip,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="engine abstract")
    parser.add_argument("what", choices=("die", "core", "explain", "fit"))
    parser.add_argument("--north-strip", type=float, default=368.0, help="for fit, in um")
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--side-margin", type=float, required=True)
    parser.add_argument("--edge-margin", type=float, required=True)
    parser.add_argument("--south-rows", type=int, required=True)
    args = parser.parse_args()

    if args.channel > 40.0:
        sys.exit(f"top_outline: channel {args.channel} um is over 40 um")
    width, height = engine_size(args.lef)
    if args.what == "fit":
        fit(width * height, args)
        return
    figures = derive(width, height, args.channel, args.side_margin,
                     args.edge_margin, args.south_rows)
    if args.what == "explain":
        explain(figures)
    if figures["north_strip"] < 2 * QUEUE_MACRO_HEIGHT:
        sys.exit(f"top_outline: north strip {figures['north_strip']:.1f} um cannot hold the queue")

    if args.what == "die":
        print(f"0 0 {figures['die_width']:.3f} {figures['die_height']:.3f}")
    elif args.what == "core":
        print(" ".join(f"{v:.3f}" for v in figures["core"]))


def explain(figures):
    for key, value in figures.items():
        if key == "core":
            value = " ".join(f"{v:.3f}" for v in value)
        else:
            value = f"{value:.3f}"
        print(f"{key:14s} {value}")


# ENGINE OUTLINE FOR A 3:2 TOP
# With W = 4 We + k and H = 2W/3 = He + fixed + strip, He = 8 We / 3 + b,
# and We He = area gives a quadratic in We.
def fit(area, args):
    k = 3 * args.channel + 2 * args.side_margin
    b = 2 * k / 3 - 2 * args.edge_margin - args.south_rows * ROW_HEIGHT - args.north_strip
    a = 8.0 / 3.0
    width = (-b + math.sqrt(b * b + 4 * a * area)) / (2 * a)
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = area / width
    print(f"engine_area    {area:.0f}")
    explain(derive(width, height, args.channel, args.side_margin, args.edge_margin,
                   args.south_rows))


if __name__ == "__main__":
    main()
