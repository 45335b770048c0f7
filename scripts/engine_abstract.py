#!/usr/bin/env python3
"""Write a placeholder LEF and Liberty of clu_engine from its outline and pin plan.

The views stand in for the engine's own abstract until its placed database
exists. The outline and the pins come either from the engine's floorplan DEF
or from a given size with the pins in the side regions beside label bank 0
(north) and record bank high (south).
"""

import argparse
import re
import sys
from pathlib import Path

DBU_DEFAULT = 1000
SITE_WIDTH = 0.48
MACRO_WIDTH = 702.83
PERIOD = 7.142

# Share of the cycle outside the engine, by port, as in the engine's port
# budgets. The engine is taken to use all of the rest, so the top sees what
# the budgets leave it.
OUTSIDE = {
    "hit_data": 1.4, "hit_valid": 1.4, "hit_ready": 1.4,
    "rec_data": 2.0, "rec_valid": 2.0, "rec_ready": 2.0,
    "bist_start": 2.9, "bist_done": 2.9, "bist_fail": 2.9,
    "scan_en": 0.4 * PERIOD, "test_mode": 0.4 * PERIOD, "scan_in": 0.4 * PERIOD,
    "scan_out": 0.4 * PERIOD,
}

# PORTS
# name, width, direction, edge, group
PORTS = [
    ("clk", 1, "input", "north", "control"),
    ("rst_n", 1, "input", "north", "control"),
    ("scan_en", 1, "input", "north", "control"),
    ("test_mode", 1, "input", "north", "control"),
    ("scan_in", 4, "input", "north", "control"),
    ("hit_data", 32, "input", "north", "lane"),
    ("hit_valid", 1, "input", "north", "lane"),
    ("hit_ready", 1, "output", "north", "lane"),
    ("rec_data", 67, "output", "north", "record"),
    ("rec_valid", 1, "output", "north", "record"),
    ("rec_ready", 1, "input", "north", "record"),
    ("scan_out", 4, "output", "south", "scan"),
    ("bist_start", 1, "input", "south", "bist"),
    ("bist_done", 1, "output", "south", "bist"),
    ("bist_fail", 4, "output", "south", "bist"),
]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def fail(message):
    sys.stderr.write(f"engine_abstract: {message}\n")
    sys.exit(1)


# PIN PLAN FROM A SIZE
def planned_pins(width, height, north_sides, pitch):
    side = (width - MACRO_WIDTH) / 2.0
    if side < 4.0:
        fail(f"width {width} leaves no side region beside a {MACRO_WIDTH} um macro")
    # records and scan outputs east, the rest west, as the engine's own pin plan
    groups = {(edge, where): [] for edge in ("north", "south") for where in ("west", "east")}
    for name, count, direction, edge, group in PORTS:
        if edge == "north" and north_sides != "both":
            where = north_sides
        else:
            where = "east" if group in ("record", "scan") else "west"
        groups[(edge, where)] += [(b, direction) for b in bits(name, count)]

    pins = []
    for (edge, where), members in groups.items():
        pins += place_row(members, where, edge, width, height, side, pitch)
    return pins


def place_row(members, where, edge, width, height, side, pitch):
    if not members:
        return []
    span = (len(members) - 1) * pitch
    if span > side - 2.0:
        fail(f"{len(members)} pins at {pitch} um need {span:.1f} um, "
             f"the {where} side region is {side:.1f} um")
    if where == "west":
        start = (side - span) / 2.0
    else:
        start = width - side + (side - span) / 2.0
    start = round(start / SITE_WIDTH) * SITE_WIDTH
    layers = ("Metal2", "Metal4")
    result = []
    for index, (name, direction) in enumerate(members):
        x = start + index * pitch
        result.append({"name": name, "direction": direction, "edge": edge,
                       "x": round(x, 3), "layer": layers[index % 2]})
    return result


# PINS FROM A FLOORPLAN DEF
def def_pins(path):
    text = Path(path).read_text()
    dbu_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(dbu_match.group(1)) if dbu_match else DBU_DEFAULT
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layer = re.search(r"LAYER (\w+)", entry)
        if not (direction and placed and layer):
            fail(f"{path}: pin {name} is not placed on a layer")
        x = (int(placed.group(2)) - x0) / dbu
        y = (int(placed.group(3)) - y0) / dbu
        edge = "north" if y > height / 2 else "south"
        pins.append({"name": name.replace("\\", ""), "direction": direction.group(1).lower(),
                     "edge": edge, "x": round(x, 3), "layer": layer.group(1)})
    if not pins:
        fail(f"{path}: no signal pins")
    return width, height, pins


# LEF
def write_lef(path, width, height, pins, supply_pitch):
    pin_width = 0.2
    pin_length = 1.0
    keep_out = 1.6
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO clu_engine", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN clu_engine 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for pin in pins:
        x = pin["x"]
        if pin["edge"] == "north":
            y0, y1 = height - pin_length, height
        else:
            y0, y1 = 0.0, pin_length
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction'].upper()} ;",
                  "    USE SIGNAL ;", "    PORT", f"      LAYER {pin['layer']} ;",
                  f"        RECT {x - pin_width / 2:.3f} {y0:.3f} {x + pin_width / 2:.3f} {y1:.3f} ;",
                  "    END", f"  END {pin['name']}"]

    # supply straps on TopMetal1, alternating nets
    strap = 6.0
    for net, use, offset in (("VDD", "POWER", 0.25), ("VSS", "GROUND", 0.75)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        x = supply_pitch * offset
        while x + strap / 2 < width:
            lines += ["    PORT", "      LAYER TopMetal1 ;",
                      f"        RECT {x - strap / 2:.3f} 0.000 {x + strap / 2:.3f} {height:.3f} ;",
                      "    END"]
            x += supply_pitch
        lines.append(f"  END {net}")

    lines += ["  OBS"]
    for layer in ("Metal1", "Metal3", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("Metal2", "Metal4"):
        lines += [f"    LAYER {layer} ;",
                  f"      RECT 0.000 {keep_out:.3f} {width:.3f} {height - keep_out:.3f} ;"]
    lines += ["  END", "END clu_engine", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# LIBERTY
def write_liberty(path, corner, pins, area):
    slow = corner == "slow"
    voltage = 1.08 if slow else 1.32
    temperature = 125 if slow else -40
    scale = 1.0 if slow else 0.6
    hold = 0.05
    library = f"clu_engine_{corner}"

    buses = {}
    for name, width, direction, _, _ in PORTS:
        buses[name] = (width, direction)
    names_in_view = {p["name"].split("[")[0] for p in pins}
    missing = [n for n in buses if n not in names_in_view]
    if missing:
        fail(f"pins missing from the view: {' '.join(missing)}")

    out = [f"library ({library}) {{", '  delay_model : table_lookup ;',
           '  time_unit : "1ns" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
           '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
           '  capacitive_load_unit (1, pf) ;',
           '  slew_upper_threshold_pct_rise : 80 ;', '  slew_lower_threshold_pct_rise : 20 ;',
           '  slew_upper_threshold_pct_fall : 80 ;', '  slew_lower_threshold_pct_fall : 20 ;',
           '  input_threshold_pct_rise : 50 ;', '  input_threshold_pct_fall : 50 ;',
           '  output_threshold_pct_rise : 50 ;', '  output_threshold_pct_fall : 50 ;',
           f'  nom_process : 1 ;', f'  nom_voltage : {voltage} ;',
           f'  nom_temperature : {temperature} ;',
           f'  operating_conditions ({corner}) {{ process : 1 ; voltage : {voltage} ; '
           f'temperature : {temperature} ; }}',
           f'  default_operating_conditions : {corner} ;',
           f'  voltage_map (VDD, {voltage}) ;', '  voltage_map (VSS, 0) ;']
    for width in sorted({w for w, _ in buses.values() if w > 1}):
        out += [f"  type (bus{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                "    downto : true ;", "  }"]
    out += ["  cell (clu_engine) {", f"    area : {area:.1f} ;", "    dont_touch : true ;",
            "    dont_use : true ;", "    is_macro_cell : true ;",
            "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
            "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }"]

    def arcs(direction, name):
        if name == "clk":
            return ["      clock : true ;", "      capacitance : 0.02 ;"]
        inside = (PERIOD - OUTSIDE.get(name, PERIOD / 2)) * scale
        if direction == "input":
            setup = inside
            body = ["      capacitance : 0.005 ;"]
            if name != "rst_n":
                body += ["      timing () {", '        related_pin : "clk" ;',
                         "        timing_type : setup_rising ;",
                         f'        rise_constraint (scalar) {{ values ("{setup:.3f}") ; }}',
                         f'        fall_constraint (scalar) {{ values ("{setup:.3f}") ; }}',
                         "      }", "      timing () {", '        related_pin : "clk" ;',
                         "        timing_type : hold_rising ;",
                         f'        rise_constraint (scalar) {{ values ("{hold:.3f}") ; }}',
                         f'        fall_constraint (scalar) {{ values ("{hold:.3f}") ; }}',
                         "      }"]
            return body
        clock_to_output = inside if slow else 0.4
        return ["      max_capacitance : 0.2 ;", "      timing () {", '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                f'        cell_rise (scalar) {{ values ("{clock_to_output:.3f}") ; }}',
                f'        cell_fall (scalar) {{ values ("{clock_to_output:.3f}") ; }}',
                '        rise_transition (scalar) { values ("0.2") ; }',
                '        fall_transition (scalar) { values ("0.2") ; }', "      }"]

    for name, (width, direction) in buses.items():
        if width == 1:
            out += [f"    pin ({name}) {{", f"      direction : {direction} ;",
                    '      related_power_pin : "VDD" ;', '      related_ground_pin : "VSS" ;']
            out += arcs(direction, name)
            out += ["    }"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;",
                    f"      direction : {direction} ;",
                    '      related_power_pin : "VDD" ;', '      related_ground_pin : "VSS" ;']
            out += arcs(direction, name)
            out += ["    }"]
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="engine floorplan DEF")
    source.add_argument("--size", nargs=2, type=float, metavar=("W", "H"), help="outline in um")
    parser.add_argument("--north-sides", choices=("both", "west", "east"), default="both",
                        help="side regions for the north pins when planned from a size")
    parser.add_argument("--pitch", type=float, default=0.48, help="pin pitch in um")
    parser.add_argument("--supply-pitch", type=float, default=80.0)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty-dir", required=True)
    args = parser.parse_args()

    if args.def_file:
        if not Path(args.def_file).is_file():
            fail(f"{args.def_file}: not found")
        width, height, pins = def_pins(args.def_file)
    else:
        width, height = args.size
        pins = planned_pins(width, height, args.north_sides, args.pitch)

    write_lef(args.lef, width, height, pins, args.supply_pitch)
    folder = Path(args.liberty_dir)
    folder.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "fast"):
        write_liberty(folder / f"clu_engine_{corner}.lib", corner, pins, width * height)
    print(f"clu_engine {width:.2f} x {height:.2f} um, {len(pins)} signal pins")


if __name__ == "__main__":
    main()
