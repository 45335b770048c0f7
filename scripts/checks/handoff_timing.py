#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Both sides are written to the microsecond of a nanosecond by the same timer
# from the same netlist, parasitics and constraints, so they must agree to the
# last digit that the sign-off report gives.
TOLERANCE_NS = 0.000001


class CheckError(Exception):
    pass


def sign_off_figures(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing: no sign-off run to compare with")
    try:
        return json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{path} is no sign-off report: {error}")


def sourced_files(sdc):
    if not sdc.is_file():
        raise CheckError(f"{sdc} is missing")
    return [line.strip() for line in sdc.read_text().splitlines() if re.match(r"\s*source\b", line)]


def session_figures(result, log):
    if not result.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")] \
            if log.is_file() else []
        raise CheckError(f"the timing session stopped, see {log}" + (f": {errors[0]}" if errors else ""))
    figures = {}
    for number, line in enumerate(result.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?[\d.]+)", line.strip())
        if not match:
            raise CheckError(f"{result}:{number}: unparsed line: {line}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="folder of the level's hand-off SDCs")
    parser.add_argument("--results", type=Path, required=True, help="folder of the sessions' results and logs, by mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()

    rows = []
    failed = False
    try:
        report = sign_off_figures(arguments.report)
    except CheckError as error:
        print(f"FAIL  hand-off timing {arguments.level}: {error}")
        return 1
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{arguments.level}_{mode}_{corner}"
            try:
                figures = session_figures(arguments.results / mode / f"{corner}.txt",
                                          arguments.results / mode / f"{corner}.log")
                # The session runs on this machine, where the budget procedure is
                # installed, so an SDC that sources it reads well here and nowhere else.
                sources = sourced_files(arguments.views / f"{name}.sdc")
                if sources:
                    raise CheckError(f"{name}.sdc sources a file: {sources[0]}")
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in report:
                        raise CheckError(f"{arguments.report} gives no {key}")
                    if f"{check}_slack_ns" not in figures:
                        raise CheckError(f"the session gives no {check} slack")
                    ours, theirs = figures[f"{check}_slack_ns"], report[key]
                    difference = ours - theirs
                    # The difference of two six-digit figures carries float error
                    good = abs(difference) <= TOLERANCE_NS * (1 + 1e-6)
                    failed |= not good
                    rows.append((arguments.level, mode, corner, check, ours, theirs, difference))
                    print(f"{'PASS' if good else 'FAIL'}  {arguments.level} {mode} {corner} {check}: "
                          f"hand-off {ours:.6f} ns, sign-off {theirs:.6f} ns"
                          + ("" if good else f", differs by {difference:+.6f} ns"))
            except CheckError as error:
                failed = True
                print(f"FAIL  {arguments.level} {mode} {corner}: {error}")

    if arguments.table:
        with arguments.table.open("w") as table:
            table.write("level\tmode\tcorner\tcheck\thandoff_ns\tsignoff_ns\tdifference_ns\n")
            for level, mode, corner, check, ours, theirs, difference in rows:
                table.write(f"{level}\t{mode}\t{corner}\t{check}\t{ours:.6f}\t{theirs:.6f}\t{difference:+.6f}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
