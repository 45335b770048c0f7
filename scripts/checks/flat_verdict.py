#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_result(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing: the timing session did not finish")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?[\d.]+(?:e[-+]?\d+)?)", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def need(figures, name, path):
    if name not in figures:
        raise CheckError(f"{path} gives no {name}")
    value = figures[name]
    # OpenSTA reports a slack of about 1e30 where no path is constrained
    if abs(value) > 1e6:
        raise CheckError(f"{path}: {name} is {value:g}, so no path was timed")
    return value


def timing(folder, modes, slow, fast):
    rows = []
    for mode in modes:
        for corner, checks in ((slow, ("setup", "hold")), (fast, ("hold",))):
            path = folder / f"{mode}_{corner}.txt"
            figures = read_result(path)
            unannotated = int(need(figures, "unannotated_drivers", path))
            partial = int(need(figures, "partially_unannotated_drivers", path))
            rows.append((f"parasitics {mode} {corner}", unannotated == 0,
                         f"{unannotated} drivers without parasitics, {partial} partly without"))
            for check in checks:
                slack = need(figures, f"{check}_slack_ns", path)
                rows.append((f"{check} {mode} {corner}", slack >= 0.0, f"worst slack {slack:.3f} ns"))
    return rows


def skew(folder, modes, slow, fast, limit):
    rows = []
    for corner in (slow, fast):
        worst = None
        for mode in modes:
            path = folder / f"{mode}_{corner}.txt"
            figures = read_result(path)
            spread = need(figures, "clock_skew_ns", path)
            registers = int(need(figures, "clock_registers", path))
            if worst is None or spread > worst[0]:
                worst = (spread, mode, registers,
                         need(figures, "clock_arrival_min_ns", path), need(figures, "clock_arrival_max_ns", path))
        spread, mode, registers, earliest, latest = worst
        rows.append((f"skew {corner}", spread <= limit,
                     f"{spread:.3f} ns over {registers} registers ({earliest:.3f} to {latest:.3f} ns, {mode}), "
                     f"limit {limit} ns"))
        for level, (count, low, high) in by_level(folder / f"{mode}_{corner}_arrival.tsv").items():
            print(f"      {corner} {level:10s} {count:6d} registers, latest arrival {low:.3f} to {high:.3f} ns")
    return rows


def by_level(path):
    """Registers and their latest clock arrival, by engine copy or top."""
    levels = {}
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        head = fields[0].split("/")[0]
        level = head if re.fullmatch(r"u_engine\d+", head) and "/" in fields[0][len(head):] else "top"
        late = float(fields[2])
        count, low, high = levels.get(level, (0, late, late))
        levels[level] = (count + 1, min(low, late), max(high, late))
    return dict(sorted(levels.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "skew"))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--limit", type=float, default=0.7)
    args = parser.parse_args()
    name = "flat timing" if args.check == "timing" else "clock skew"
    try:
        if args.check == "timing":
            rows = timing(args.folder, args.modes, args.slow, args.fast)
        else:
            rows = skew(args.folder, args.modes, args.slow, args.fast, args.limit)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    for label, passed, detail in rows:
        print(f"{'PASS' if passed else 'FAIL'}  {label:32s} {detail}")
    failed = sum(1 for _, passed, _ in rows if not passed)
    if args.check == "timing":
        worst = min(float(re.search(r"-?[\d.]+", detail).group()) for label, _, detail in rows
                    if not label.startswith("parasitics"))
        figure = f"worst slack {worst:.3f} ns"
    else:
        figure = "; ".join(detail.split(" (")[0] for _, _, detail in rows)
    print(f"{'FAIL' if failed else 'PASS'} {name}: {figure}, {failed} of {len(rows)} items fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
