#!/usr/bin/env python3
"""Hold the clu_top floorplan DEF to the floorplan targets.

Outline 3:2 with the long edge north, four engines in lane order along the
south edge with channels of at most 40 um, pin sides and order, and the queue
macros each within one engine's column, clear of that engine's lane and record
pins. Exits 1 on any miss and on any input it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

MAX_CHANNEL = 40.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.002
CENTRE_TOLERANCE = 0.05      # clk and rst_n within 5% of the width from the centre
PIN_CLEARANCE = 1.0          # engine pins at least this far beside a queue macro
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SOUTH_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode|tck|trst_n|tap_\w+)(\[\d+\])?$")
ENGINE_NORTH = re.compile(r"^(hit_data|hit_valid|hit_ready|rec_data|rec_valid|rec_ready)(\[\d+\])?$")

DEF_SKIPPED_SECTIONS = {"VIAS", "NETS", "SPECIALNETS", "BLOCKAGES",
                        "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                        "STYLES", "PINPROPERTIES", "SCANCHAINS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class CheckError(Exception):
    pass


# LEF
def read_lef(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: not found")
    text = Path(path).read_text()
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise CheckError(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = (float(v) for v in rect.groups())
                pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros


# DEF
def statements(lines, path):
    """Split a section body into statements that start with '-' and end with ';'."""
    current = []
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if not current and not stripped.startswith("-"):
            raise CheckError(f"{path}:{number}: unparsed line: {stripped}")
        current.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(current)
            current = []
    if current:
        raise CheckError(f"{path}: statement without ';' at the end of a section")


def read_def(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: not found")
    lines = list(enumerate(Path(path).read_text().splitlines(), 1))
    design = {"components": {}, "pins": {}}
    index = 0
    while index < len(lines):
        number, line = lines[index]
        stripped = line.strip()
        index += 1
        if not stripped or stripped.startswith("#"):
            continue
        word = stripped.split()[0]
        if word == "END" and stripped.split()[1:] == ["DESIGN"]:
            break
        if word in ("COMPONENTS", "PINS") or word in DEF_SKIPPED_SECTIONS:
            body = []
            while index < len(lines) and lines[index][1].strip() != f"END {word}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise CheckError(f"{path}: section {word} has no end")
            index += 1
            if word == "COMPONENTS":
                parse_components(body, path, design)
            elif word == "PINS":
                parse_pins(body, path, design)
            continue
        if word not in DEF_STATEMENTS:
            raise CheckError(f"{path}:{number}: unparsed line: {stripped}")
        if word == "UNITS":
            design["dbu"] = int(re.search(r"MICRONS\s+(\d+)", stripped).group(1))
        if word == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
            if len(points) != 2:
                raise CheckError(f"{path}:{number}: die area is not a rectangle")
            design["die"] = [int(v) for point in points for v in point]
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key.upper()}")
    scale = 1.0 / design["dbu"]
    design["die"] = [v * scale for v in design["die"]]
    for item in list(design["components"].values()) + list(design["pins"].values()):
        if item.get("at"):
            item["at"] = (item["at"][0] * scale, item["at"][1] * scale)
    return design


def parse_components(body, path, design):
    for number, text in statements(body, path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed component: {text}")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        name = match.group(1).replace("\\", "")
        design["components"][name] = {
            "master": match.group(2),
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }


def parse_pins(body, path, design):
    for number, text in statements(body, path):
        name = re.match(r"^-\s+(\S+)", text)
        if not name:
            raise CheckError(f"{path}:{number}: unparsed pin: {text}")
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        design["pins"][name.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }


# CHECKS
class Report:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def print(self):
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {name:38s} {detail}")
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return failed


def edge_of(point, die, tolerance=2.0):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def run(def_path, lef_paths):
    macros = {}
    for path in lef_paths:
        macros.update(read_lef(path))
    design = read_def(def_path)
    report = Report()
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # outline
    aspect = width / height
    report.check("outline 3:2, long edge north", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"{width:.2f} x {height:.2f} um, W/H {aspect:.4f}")

    # engines
    engines = sorted(((name, c) for name, c in design["components"].items() if c["master"] == "clu_engine"),
                     key=lambda item: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", item[0])])
    if len(engines) != 4:
        raise CheckError(f"{def_path}: {len(engines)} clu_engine instances, expected 4")
    if "clu_engine" not in macros:
        raise CheckError("no LEF of clu_engine given")
    engine_width, engine_height = macros["clu_engine"]["size"]
    for name, component in engines:
        if component["at"] is None:
            raise CheckError(f"{def_path}: {name} is not placed")
    xs = [c["at"][0] for _, c in engines]
    ys = [c["at"][1] for _, c in engines]
    report.check("engines in lane order", xs == sorted(xs) and len(set(xs)) == 4,
                 " ".join(f"{name}@{c['at'][0]:.2f}" for name, c in engines))
    engine_top = max(ys) + engine_height
    report.check("engines along the south edge", max(ys) - min(ys) < 0.01 and min(ys) - y0 < 0.1 * height,
                 f"y {min(ys):.2f} to {max(ys):.2f}, {min(ys) - y0:.2f} um above the south edge")
    channels = [xs[k + 1] - xs[k] - engine_width for k in range(3)]
    report.check("channels at most 40 um", all(0 <= c <= MAX_CHANNEL for c in channels),
                 " ".join(f"{c:.2f}" for c in channels))

    # pins
    pins = {name: p for name, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, p in pins.items() if p["at"] is None]
    report.check("every pin placed", not unplaced, ", ".join(unplaced[:5]) or f"{len(pins)} pins")
    placed = {name: (p["at"], edge_of(p["at"], design["die"])) for name, p in pins.items() if p["at"]}

    def group(pattern):
        return {name: value for name, value in placed.items() if re.match(pattern, name)}

    lanes = [group(rf"^hit{k}_") for k in range(4)]
    on_north = all(edge == "north" for lane in lanes for _, edge in lane.values())
    report.check("lane pins on the north edge", on_north and all(lanes),
                 " ".join(f"hit{k}:{len(lane)}" for k, lane in enumerate(lanes)))
    spans = [(min(at[0] for at, _ in lane.values()), max(at[0] for at, _ in lane.values()))
             if lane else (0, 0) for lane in lanes]
    ordered = all(spans[k][1] < spans[k + 1][0] for k in range(3))
    report.check("lanes west to east", ordered,
                 " ".join(f"{a:.1f}-{b:.1f}" for a, b in spans))

    cluster = group(r"^cluster_")
    others = [at[0] for name, (at, edge) in placed.items() if edge == "north" and name not in cluster]
    cluster_west = min((at[0] for at, _ in cluster.values()), default=0.0)
    report.check("cluster output at the east end",
                 bool(cluster) and all(edge == "north" for _, edge in cluster.values())
                 and all(x < cluster_west for x in others),
                 f"{len(cluster)} pins from x {cluster_west:.2f}")

    centre = x0 + width / 2
    control = [placed.get(name) for name in ("clk", "rst_n")]
    report.check("clk and rst_n at north centre",
                 all(c and c[1] == "north" and abs(c[0][0] - centre) <= CENTRE_TOLERANCE * width
                     for c in control),
                 " ".join(f"{c[0][0]:.2f}" if c else "missing" for c in control))

    test = {name: value for name, value in placed.items() if SOUTH_PORTS.match(name)}
    wrong = [name for name, (_, edge) in test.items() if edge != "south"]
    report.check("test and TAP pins south", bool(test) and not wrong,
                 ", ".join(wrong[:5]) or f"{len(test)} pins")

    # queue macros
    queue = [(name, c) for name, c in design["components"].items()
             if c["master"] == SRAM and re.search(r"queue_(low|high)", name)]
    report.check("two queue macros", len(queue) == 2, " ".join(name for name, _ in queue))
    if SRAM not in macros and queue:
        raise CheckError(f"no LEF of {SRAM} given")
    engine_pins = [(pin, x) for pin, (x, y) in macros["clu_engine"]["pins"].items()
                   if ENGINE_NORTH.match(pin) and y > engine_height / 2]
    for name, component in queue:
        if component["at"] is None:
            report.check(f"{name} placed", False, "unplaced")
            continue
        mx0 = component["at"][0]
        mx1 = mx0 + macros[SRAM]["size"][0]
        column = [k for k, x in enumerate(xs) if x - 1e-3 <= mx0 and mx1 <= x + engine_width + 1e-3]
        report.check(f"{name} in one column", len(column) == 1 and component["at"][1] >= engine_top,
                     f"x {mx0:.2f} to {mx1:.2f}, y {component['at'][1]:.2f}")
        if len(column) != 1:
            continue
        k = column[0]
        covered = [pin for pin, x in engine_pins
                   if mx0 - PIN_CLEARANCE <= xs[k] + x <= mx1 + PIN_CLEARANCE]
        lane_over = [pin for pin, (at, _) in lanes[k].items() if mx0 <= at[0] <= mx1]
        report.check(f"{name} leaves the gap", bool(engine_pins) and not covered and not lane_over,
                     f"engine {k}: {len(engine_pins)} pins, {len(covered)} covered, "
                     f"{len(lane_over)} lane pins above")
    return report.print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="engine and SRAM LEF")
    args = parser.parse_args()
    try:
        failed = run(args.def_file, args.lef)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
