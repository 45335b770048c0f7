#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_masters(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"{path}: not found")
        text = Path(path).read_text()
        for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^[ \t]*SIZE[ \t]+([\d.]+)[ \t]+BY[ \t]+([\d.]+)", body, re.M)
            kind = re.search(r"^[ \t]*CLASS[ \t]+([^;]*?)[ \t]*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    if not masters:
        raise CheckError("the LEF files hold no MACRO")
    return masters


def read_components(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: not found")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not match:
            raise CheckError(f"{path}: unparsed component: {item[:80]}")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the header gives {section.group(1)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", default="hold*", help="instance names of the hold repair's buffers")
    parser.add_argument("--delay-cells", default="sg13g2_dlygate*")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of the cell area")
    args = parser.parse_args()
    try:
        masters = read_masters(args.lef)
        components = read_components(args.def_file)
        cell_area = hold_area = 0.0
        named = delay = 0
        for name, master in components:
            if master not in masters:
                raise CheckError(f"{name}: no LEF gives {master}")
            area, kind = masters[master]
            # Standard cells only: macros, blocks, fill, decap and antenna diodes are left out
            if kind != ["CORE"]:
                continue
            cell_area += area
            by_name = fnmatch.fnmatchcase(name, args.pattern)
            by_cell = fnmatch.fnmatchcase(master, args.delay_cells)
            if by_name or by_cell:
                hold_area += area
                named += by_name
                delay += by_cell
        if cell_area == 0.0:
            raise CheckError(f"{args.def_file}: no standard cell")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL hold buffers {args.level}: {error}")
        return 1
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict} hold buffers {args.level}: {share:.2f}% of the cell area "
          f"({hold_area:.1f} of {cell_area:.1f} um2; {named} named {args.pattern}, {delay} delay cells), "
          f"limit under {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
