#!/usr/bin/env python3
"""Widen a timing view's arcs by fixed guards: each output's late arcs later and
its early arcs earlier, and each setup, hold, recovery and removal check longer.

A view lumps the wire between a block's output driver and its pin into the
pin's capacitance, so it hands the level above a sharper slew than the
distributed wire gives, and its check tables are interpolated. The guards
cover both, and the comparison with flat timing tells whether they do.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHECKS = ("setup_", "hold_", "recovery_", "removal_")
DELAYS = ("rising_edge", "falling_edge", "combinational")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shifted(line, amount):
    head, _, rest = line.partition("(")
    return head + "(" + NUMBER.sub(lambda match: f"{float(match.group()) + amount:.5f}", rest)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path)
    parser.add_argument("--late-ns", type=float, required=True, help="added to the outputs' late arcs")
    parser.add_argument("--early-ns", type=float, required=True, help="taken from the outputs' early arcs")
    parser.add_argument("--check-ns", type=float, required=True, help="added to each setup and recovery check")
    parser.add_argument("--hold-ns", type=float, help="added to each hold and removal check; default --check-ns")
    parser.add_argument("--pins", default="*", help="only the pins that match this pattern")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    hold_ns = arguments.check_ns if arguments.hold_ns is None else arguments.hold_ns
    lines = arguments.view.read_text().splitlines()
    if not lines or not any(re.match(r"\s*library\s*\(", line) for line in lines[:5]):
        sys.exit(f"view_guard: {arguments.view} is no Liberty library")
    out = []
    pin = None
    timing = None
    table = None
    counts = {"late": 0, "early": 0, "check": 0}
    for line in lines:
        stripped = line.strip()
        named = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if named:
            pin = named.group(1)
        if stripped.startswith("timing()") and fnmatch.fnmatchcase(pin or "", arguments.pins):
            timing = {"type": None, "early": False}
        elif stripped.startswith("timing()"):
            timing = None
        elif timing is not None and stripped.startswith("timing_type"):
            timing["type"] = stripped.split(":")[1].strip(" ;")
        elif timing is not None and stripped.startswith("sdf_cond"):
            timing["early"] = True
        elif timing is not None and re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", stripped):
            kind = timing["type"] or ""
            if stripped.startswith("cell_") and kind in DELAYS:
                table = -arguments.early_ns if timing["early"] else arguments.late_ns
                counts["early" if timing["early"] else "late"] += 1
            elif stripped.endswith("{") and stripped.startswith(("rise_constraint", "fall_constraint")) \
                    and kind.startswith(CHECKS):
                table = hold_ns if kind.startswith(("hold_", "removal_")) else arguments.check_ns
                counts["check"] += 1
        if table is not None and (stripped.startswith("values(") or stripped.startswith('"')):
            line = shifted(line, table) if stripped.startswith("values(") else line[:len(line) - len(line.lstrip())] + \
                NUMBER.sub(lambda match: f"{float(match.group()) + table:.5f}", stripped)
            if stripped.endswith(");"):
                table = None
        elif table is not None and stripped == "}":
            table = None
        out.append(line)
    if not counts["late"] and not counts["check"]:
        sys.exit(f"view_guard: no delay or check table of {arguments.pins} in {arguments.view}")
    if arguments.late_ns == arguments.early_ns:
        outputs = f"{arguments.late_ns} ns on each output's arcs"
    else:
        outputs = f"{arguments.late_ns} ns on each output's late arcs, {arguments.early_ns} ns on its early ones"
    if hold_ns == arguments.check_ns:
        checks = f"{arguments.check_ns} ns on each check"
    else:
        checks = f"{arguments.check_ns} ns on each setup check, {hold_ns} ns on each hold check"
    out.insert(1, f"/* Guards of scripts/view_guard.py on {arguments.pins}: {outputs}, {checks} */")
    arguments.out.write_text("\n".join(out) + "\n")
    print(f"view_guard: {counts['late']} late delay tables by {arguments.late_ns:+} ns, {counts['early']} early ones "
          f"by {-arguments.early_ns:+} ns, {counts['check']} check tables by {arguments.check_ns:+} ns "
          f"(hold {hold_ns:+} ns)")


if __name__ == "__main__":
    main()
