#!/usr/bin/env python3
"""Hold the placed engine and its flow settings to the floorplan and scan targets."""
import fnmatch
import os
import re
import sys

SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
PLAIN_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRIPS = (("label bank 0", "N"), ("label bank 1", "FS"), ("record bank low", "N"), ("record bank high", "FS"))


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    needed = ("ENGINE_UTILIZATION", "LAYOUT_GROWTH", "MACRO_KEEPOUT_X", "MACRO_KEEPOUT_Y", "MACRO_PAIR_GAP",
              "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "ENGINE_MACROS", "ENGINE_NORTH_PINS",
              "ENGINE_SOUTH_PINS")
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} does not set {', '.join(missing)}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": [], "pins": []}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    if not design["rows"]:
        raise CheckError(f"{path} has no rows")
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            if "UNPLACED" in item:
                raise CheckError(f"unplaced component: {item.split()[1]}")
            raise CheckError(f"unread component line: {item[:80]}")
        name, master, x, y, orient = match.groups()
        design["cells"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\w+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            raise CheckError(f"pin {name} is not placed")
        design["pins"].append((name.replace("\\", ""), layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
    return design


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(def_path, config_path):
    for path in (def_path, config_path):
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    settings = read_settings(config_path)
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
            os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    sizes = read_sizes(lefs)
    design = read_def(def_path)
    failures = []
    figures = {}

    # CORE AND UTILIZATION
    # The engine's core fills its die, so that the macros sit on its edges.
    die_left, die_bottom, die_right, die_top = design["die"]
    core_left, core_bottom, core_right, core_top = die_left, die_bottom, die_right, die_top
    core_area = (core_right - core_left) * (core_top - core_bottom)
    cell_area = macro_area = physical_area = 0.0
    macros = []
    for name, master, x, y, orient in design["cells"]:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros.append((name, x, y, width, height, orient))
            macro_area += width * height
        elif not master.startswith(NOT_COUNTED):
            cell_area += width * height
        else:
            physical_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["ENGINE_UTILIZATION"])
    least = target / float(settings["LAYOUT_GROWTH"]) - 2.0
    figures["utilization_pct"] = round(utilization, 2)
    figures["utilization_counts"] = "standard cells, antenna diodes and spares, and macros, over the core"
    figures["physical_um2_not_counted"] = f"{physical_area:.0f} (fill and decap cells)"
    figures["core_um"] = f"{core_right - core_left:.2f} x {core_top - core_bottom:.2f}"
    if not least <= utilization <= target + 2.0:
        failures.append(f"utilization {utilization:.1f}% is outside {least:.1f} to {target + 2.0:.1f}%")

    # MACRO STRIPS
    patterns = settings["ENGINE_MACROS"].split()
    if len(macros) != 4 or len(patterns) != 4:
        raise CheckError(f"{len(macros)} macros placed and {len(patterns)} patterns, 4 of each expected")
    ordered = sorted(macros, key=lambda macro: -macro[2])
    for (label, orient), pattern, macro in zip(STRIPS, patterns, ordered):
        name, x, y, width, height, placed_orient = macro
        if not fnmatch.fnmatchcase(name, pattern):
            failures.append(f"{label} should be {pattern}, found {name}")
        if placed_orient != orient:
            failures.append(f"{label} ({name}) is {placed_orient}, not {orient}")
    if abs(ordered[0][2] + ordered[0][4] - core_top) > 0.01:
        failures.append("label bank 0 is not on the north edge")
    if abs(ordered[3][2] - core_bottom) > 0.01:
        failures.append("record bank high is not on the south edge")
    gap = float(settings["MACRO_PAIR_GAP"])
    if abs(ordered[1][2] - (ordered[2][2] + ordered[2][4]) - gap) > 0.01:
        failures.append(f"label bank 1 and record bank low are not back to back, {gap} um apart")
    west = min(macro[1] for macro in macros) - core_left
    east = core_right - max(macro[1] + macro[3] for macro in macros)
    figures["side_channels_um"] = f"{west:.2f} {east:.2f}"
    if abs(west - east) > 0.5:
        failures.append(f"side channels differ: {west:.2f} and {east:.2f} um")

    # KEEP-OUTS
    keep_x = float(settings["MACRO_KEEPOUT_X"])
    keep_y = float(settings["MACRO_KEEPOUT_Y"])
    intruders = 0
    for name, master, x, y, orient in design["cells"]:
        if master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        for _, mx, my, mwidth, mheight, _ in macros:
            if (x < mx + mwidth + keep_x - 0.001 and x + width > mx - keep_x + 0.001
                    and y < my + mheight + keep_y - 0.001 and y + height > my - keep_y + 0.001):
                intruders += 1
                break
    figures["cells_in_keepouts"] = intruders
    if intruders:
        failures.append(f"{intruders} cells inside the macro keep-outs")

    # PINS
    macro_left = min(macro[1] for macro in macros) - keep_x
    macro_right = max(macro[1] + macro[3] for macro in macros) + keep_x
    north = settings["ENGINE_NORTH_PINS"].split()
    south = settings["ENGINE_SOUTH_PINS"].split()
    low = SIGNAL_LAYERS.index(settings["MIN_ROUTING_LAYER"])
    high = SIGNAL_LAYERS.index(settings["MAX_ROUTING_LAYER"])
    for name, layer, x, y in design["pins"]:
        base = name.split("[")[0]
        if matches(name, north) or matches(base, north):
            edge = die_top
        elif matches(name, south) or matches(base, south):
            edge = die_bottom
        else:
            failures.append(f"pin {name} has no side in the settings")
            continue
        if abs(y - edge) > 1.0:
            failures.append(f"pin {name} is not on its {'north' if edge == die_top else 'south'} edge")
        if macro_left < x < macro_right:
            failures.append(f"pin {name} at x {x:.2f} is beside no side channel")
        if layer not in SIGNAL_LAYERS[low:high + 1]:
            failures.append(f"pin {name} is on {layer}")
    figures["pins"] = len(design["pins"])

    # ROUTING LAYERS
    if settings["MIN_ROUTING_LAYER"] != "Metal2" or settings["MAX_ROUTING_LAYER"] != "Metal5":
        failures.append("signal routing must run from Metal2 to Metal5")

    # SCAN
    # Spare flops stay plain, since they join no chain.
    plain = sum(1 for cell in design["cells"] if cell[1] in PLAIN_FLOPS and not cell[0].startswith("spare_"))
    scan = sum(1 for cell in design["cells"] if cell[1] in SCAN_FLOPS)
    figures["scan_flops"] = scan
    figures["spare_flops"] = sum(1 for cell in design["cells"] if cell[1] in PLAIN_FLOPS and cell[0].startswith("spare_"))
    if plain or not scan:
        failures.append(f"{plain} flops without scan, {scan} scan flops")
    return figures, failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan_engine.py PLACED.def config.mk")
    try:
        figures, failures = check(sys.argv[1], sys.argv[2])
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        sys.exit(2)
    for name, value in figures.items():
        print(f"{name} {value}")
    print("scan chains are stitched after placement and are not judged here")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
