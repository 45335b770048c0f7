#!/usr/bin/env python3
"""Power at the workload by unit and group, from the sign-off power check."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 140e6

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|clu_engine)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[clean(name)] = (master, pins)
    if not cells:
        sys.exit(f"error: no cells read from {path}")
    return cells


def is_flop(master):
    return bool(re.match(r"sg13g2_(s?dfr|sdf|df|dl[lh])", master))


def is_gate(master):
    return master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp")


def is_repeater(master):
    return bool(re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master))


def clock_network(cells, root):
    # nets reached from the clock port through repeaters and clock gates
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    source = {}
    tree_cells = {}
    frontier = [(root, None)]
    while frontier:
        net, gate = frontier.pop()
        if net in source:
            continue
        source[net] = gate
        for name, pin in loads[net]:
            master, pins = cells[name]
            if is_repeater(master) and pin == "A":
                tree_cells[name] = gate
                frontier.append((pins.get("Y", pins.get("X", "")), gate))
            elif is_gate(master) and pin == "CLK":
                tree_cells[name] = gate
                frontier.append((pins.get("GCLK", ""), name))
    return source, tree_cells


def unit_of(name, units):
    head = name.split(".")[0]
    if head in units:
        return head
    for unit in units:
        if f"_{unit}_" in name or name.endswith(f"_{unit}"):
            return unit
    return "(level)"


def groups_only(arguments):
    # clock cells are known by the tree builder's names
    table_data = defaultdict(lambda: defaultdict(float))
    for index, line in enumerate(Path(arguments.instances).read_text().splitlines()):
        if index == 0:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"error: unparsed line {index + 1} of {arguments.instances}")
        name, master = fields[0], fields[1]
        whole = float(fields[5]) * 1e3
        if master.startswith("RM_IHPSG13"):
            group = "macro"
        elif is_gate(master) or name.startswith(("clkbuf", "clkload")):
            group = "clock"
        elif is_flop(master):
            group = "sequential"
        else:
            group = "combinational"
        unit = name.split(".")[0] if "." in name and name.startswith("u_") else "(level)"
        for key in (unit, "all"):
            table_data[key][group] += whole
            table_data[key]["total"] += whole
    groups = ("clock", "sequential", "combinational", "macro")
    print(f"{arguments.title}: power by unit and group (mW), clock cells by name\n")
    for unit in sorted(table_data, key=lambda key: (key == "all", -table_data[key]["total"])):
        print(f"{unit:20s} " + " ".join(f"{table_data[unit][group]:8.3f}" for group in groups) + f" {table_data[unit]['total']:8.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--netlist")
    parser.add_argument("--groups-only", action="store_true",
                        help="groups by cell kind and unit by name, without netlist or activity")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    if arguments.groups_only:
        groups_only(arguments)
        return
    if not arguments.netlist or not arguments.activity:
        sys.exit("error: --netlist and --activity are needed for the register tables")
    cells = read_netlist(arguments.netlist)
    activity = {}
    for line in Path(arguments.activity).read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit("error: no activity read")

    units = sorted({name.split(".")[0] for name in cells if "." in name and name.startswith("u_")})
    source, tree_cells = clock_network(cells, arguments.clock)

    power = {}
    for index, line in enumerate(Path(arguments.instances).read_text().splitlines()):
        fields = line.split("\t")
        if index == 0:
            continue
        if len(fields) != 6:
            sys.exit(f"error: unparsed line {index + 1} of {arguments.instances}")
        power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"error: {len(missing)} netlist cells have no power, first {missing[0]}")

    groups = ("clock", "sequential", "combinational", "macro")
    table_data = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(lambda: defaultdict(float))
    total = defaultdict(float)
    for name, (master, internal, switching, leakage, whole) in power.items():
        if master in ("clu_engine",) or master.startswith("RM_IHPSG13"):
            group = "macro"
        elif name in tree_cells:
            group = "clock"
        elif is_flop(master):
            group = "sequential"
        else:
            group = "combinational"
        unit = unit_of(name, units)
        if group == "clock" and tree_cells[name] is None:
            unit = "(clock root)"
        elif group == "clock":
            unit = unit_of(tree_cells[name], units)
        table_data[unit][group] += whole
        table_data[unit]["total"] += whole
        total[group] += whole
        total["total"] += whole
        total["internal"] += internal
        total["switching"] += switching
        total["leakage"] += leakage
        if group == "sequential":
            pins = cells.get(name, (None, {}))[1]
            clock_net = pins.get("CLK", pins.get("GATE_N", ""))
            gated = source.get(clock_net) is not None
            toggles = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N", 0.0)) / 2 / CLOCK_HZ
            kind = "gated" if gated else "free"
            flops[unit][f"{kind}_count"] += 1
            flops[unit][f"{kind}_mw"] += whole
            if not gated:
                flops[unit]["free_toggles"] += toggles
                if toggles < 0.02:
                    flops[unit]["free_quiet"] += 1

    def table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        print()

    print(f"{arguments.title}: power by unit and group (mW)\n")
    rows = []
    for unit in sorted(table_data, key=lambda key: -table_data[key]["total"]):
        rows.append([unit] + [f"{table_data[unit][group]:.3f}" for group in groups] + [f"{table_data[unit]['total']:.3f}"])
    rows.append(["all"] + [f"{total[group]:.3f}" for group in groups] + [f"{total['total']:.3f}"])
    table(["unit", *groups, "total"], rows)
    print(f"internal {total['internal']:.3f} mW, switching {total['switching']:.3f} mW, leakage {total['leakage']:.3f} mW\n")

    print(f"{arguments.title}: registers behind a clock gate and free-running, with the toggle rate of the free ones\n")
    rows = []
    sums = defaultdict(float)
    for unit in sorted(flops, key=lambda key: -flops[key]["free_mw"]):
        row = flops[unit]
        mean = row["free_toggles"] / row["free_count"] if row["free_count"] else 0.0
        rows.append([unit, f"{row['gated_count']:.0f}", f"{row['gated_mw']:.3f}", f"{row['free_count']:.0f}",
                     f"{row['free_mw']:.3f}", f"{mean:.4f}", f"{row['free_quiet']:.0f}"])
        for key, value in row.items():
            sums[key] += value
    mean = sums["free_toggles"] / sums["free_count"] if sums["free_count"] else 0.0
    rows.append(["all", f"{sums['gated_count']:.0f}", f"{sums['gated_mw']:.3f}", f"{sums['free_count']:.0f}",
                 f"{sums['free_mw']:.3f}", f"{mean:.4f}", f"{sums['free_quiet']:.0f}"])
    table(["unit", "gated", "gated mW", "free", "free mW", "free toggles/cycle", "free under 2%"], rows)
    gates = sum(1 for master, _ in cells.values() if is_gate(master))
    repeaters = sum(1 for name in tree_cells if not is_gate(cells[name][0]))
    print(f"clock gates {gates}, clock tree repeaters {repeaters}")


if __name__ == "__main__":
    main()
