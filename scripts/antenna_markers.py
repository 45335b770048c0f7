#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_path():
        return value.path().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


def box_argument(text):
    try:
        x1, y1, x2, y2 = (float(number) for number in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a box: '{text}'")
    return db.DBox(x1, y1, x2, y2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--expect-inside", metavar="X1,Y1,X2,Y2", type=box_argument,
                        help="pass only on markers all inside this box (um) in the top cell")
    args = parser.parse_args()

    # LOAD
    database = rdb.ReportDatabase("")
    try:
        if not args.report.is_file():
            raise OSError("no such file")
        database.load(str(args.report))
    except Exception as error:
        print(f"antenna_markers: cannot read {args.report}: {error}")
        return 2
    rules = sum(1 for _ in database.each_category())
    if rules == 0:
        print(f"antenna_markers: {args.report} holds no rules, so the deck did not run")
        return 2

    # COUNT PER RULE
    top = database.top_cell_name
    counts = Counter()
    outside = 0
    expected = args.expect_inside
    for item in database.each_item():
        counts[database.category_by_id(item.category_id()).path().strip("'")] += 1
        if expected is None:
            continue
        cell = database.cell_by_id(item.cell_id())
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        # A marker of any cell but the top, or one without a shape, cannot be
        # the planted structure, which lies in the top cell. Values that are
        # not shapes carry the net's ratios and are left out.
        if cell.name() != top or not boxes or any(not box.inside(expected) for box in boxes):
            outside += 1

    for rule, count in sorted(counts.items()):
        print(f"{rule:24s} {count}")
    total = sum(counts.values())
    print(f"total markers            {total} in {rules} rules")

    # VERDICT
    if expected is None:
        return 0 if total == 0 else 1
    print(f"markers outside {expected}: {outside}")
    return 0 if total > 0 and outside == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
