#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

# Both sessions time the same paths of the level above with the same
# constraints, so the difference of their slacks through a port is that of
# the block's arcs at the port. The slacks are written to 0.01 ps.
TOLERANCE_NS = 0.0005


class CheckError(Exception):
    pass


def read_session(path, level):
    if not path.is_file():
        raise CheckError(f"{path} is missing: the timing session did not finish")
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            if None in row or None in row.values():
                raise CheckError(f"{path}:{reader.line_num}: unparsed line")
            if row["level"] == level:
                rows[(row["group"], row["port"], row["check"])] = row
    if not rows:
        raise CheckError(f"{path} holds no group of {level}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--view", type=Path, required=True, help="folder of the sessions with the level's view")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", type=Path, required=True)
    arguments = parser.parse_args()

    failed = False
    table = ["group\tcorner\tmode\tcheck\tport\tview_ns\tflat_ns\tdifference_ns\tflat_path"]
    for corner in arguments.corners:
        for mode in arguments.modes:
            try:
                view = read_session(arguments.view / f"{mode}_{corner}.tsv", arguments.level)
                flat = read_session(arguments.flat / f"{mode}_{corner}.tsv", arguments.level)
            except CheckError as error:
                print(f"FAIL  {arguments.level} {mode} {corner}: {error}")
                failed = True
                continue
            closest = {}
            for key, flat_row in flat.items():
                group, port, check = key
                label = f"{arguments.level} {group} {corner} {mode} {check}"
                view_row = view.get(key)
                if view_row is None:
                    print(f"FAIL  {label}: {port} is not in the view's session")
                    failed = True
                    continue
                if flat_row["slack_ns"] == "":
                    continue
                if view_row["slack_ns"] == "":
                    print(f"FAIL  {label}: {port} is timed flat ({flat_row['slack_ns']} ns) and not through the view")
                    failed = True
                    continue
                ours, theirs = float(view_row["slack_ns"]), float(flat_row["slack_ns"])
                difference = ours - theirs
                if difference > TOLERANCE_NS:
                    failed = True
                    print(f"FAIL  {label}: {port} slack {ours:.4f} ns through the view, {theirs:.4f} ns flat, "
                          f"the view is kinder by {difference:.4f} ns "
                          f"(flat {flat_row['startpoint']} to {flat_row['endpoint']})")
                if (group, check) not in closest or difference > closest[(group, check)][2]:
                    closest[(group, check)] = (ours, theirs, difference, port, flat_row)
            for (group, check), (ours, theirs, difference, port, flat_row) in closest.items():
                print(f"{'FAIL' if difference > TOLERANCE_NS else 'PASS'}  {arguments.level} {group} {corner} {mode} "
                      f"{check}: closest port {port}, slack {ours:.4f} ns through the view, {theirs:.4f} ns flat")
                path = f"{flat_row['startpoint']} to {flat_row['endpoint']}"
                table.append(f"{group}\t{corner}\t{mode}\t{check}\t{port}\t{ours:.4f}\t{theirs:.4f}\t{difference:+.4f}\t{path}")
    arguments.table.write_text("\n".join(table) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
