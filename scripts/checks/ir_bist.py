#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

LOAD_FACTOR = 1.25
SUPPLY_V = 1.2
SOURCE_SIZE_UM = 10.0


class CheckError(Exception):
    pass


def clock_energies_pj(liberty, clock_pin):
    """Internal energy of the clock pin by its when condition, in pJ."""
    if not Path(liberty).is_file():
        raise CheckError(f"{liberty}: not found")
    text = Path(liberty).read_text()
    if not re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text):
        raise CheckError(f"{liberty}: internal power is not given in pJ a toggle")
    start = re.search(rf"^\s*pin\s*\(\s*{clock_pin}\s*\)\s*\{{", text, re.M)
    if not start:
        raise CheckError(f"{liberty}: no pin {clock_pin}")
    end = re.search(r"^\s*pin\s*\(", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    energies = {}
    for group in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.]+)\)', body):
        condition, value = group.groups()
        terms = frozenset(term.strip().replace(" ", "") for term in condition.split("&"))
        energies[terms] = float(value)
    if not energies:
        raise CheckError(f"{liberty}: pin {clock_pin} gives no internal energy")
    return energies


def energy_of(energies, port, enable, write, read, liberty):
    def term(name, value):
        return f"{port}_BIST_{name}" if value else f"!{port}_BIST_{name}"
    key = frozenset((term("MEN", enable), term("WEN", write), term("REN", read)))
    if key not in energies:
        raise CheckError(f"{liberty}: no energy for {' & '.join(sorted(key))}")
    return energies[key]


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # MARCH C- RATES
    # In each port's pass the active port reads in half the cycles and writes
    # in the other half (5 reads and 5 writes an address in 10 cycles). The
    # idle port sees the same write and read enables with its MEN low.
    cycle_pj = 0.0
    for port in ("A", "B"):
        energies = clock_energies_pj(args.liberty, f"{port}_BIST_CLK")
        active = 0.5 * energy_of(energies, port, True, False, True, args.liberty) \
            + 0.5 * energy_of(energies, port, True, True, False, args.liberty)
        idle = 0.5 * energy_of(energies, port, False, False, True, args.liberty) \
            + 0.5 * energy_of(energies, port, False, True, False, args.liberty)
        print(f"  port {port}: {active:.3f} pJ a cycle while it marches, {idle:.3f} pJ while the other port does")
        cycle_pj += 0.5 * (active + idle)
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.]+)", Path(args.liberty).read_text())
    leakage_w = float(leakage.group(1)) * 1e-9 if leakage else 0.0
    macro_w = cycle_pj * 1e-12 * args.frequency_mhz * 1e6 + leakage_w
    print(f"  macro: {cycle_pj:.3f} pJ a cycle, {macro_w * 1e3:.3f} mW at {args.frequency_mhz:g} MHz")
    (out / "macro_power.txt").write_text(f"{args.macro} {macro_w:.6e}\n")

    # FEED POINTS
    if args.config:
        config = tomllib.loads(Path(args.config).read_text())
        sources = config.get("power", {}).get("sources", {})
        for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
            if net not in sources or not sources[net]:
                raise CheckError(f"{args.config}: no [power] sources for {net}")
            lines = [f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM:g}, {volts:g}" for _layer, x, y in sources[net]]
            (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
            print(f"  {net}: {len(lines)} feed points from {args.config}")

    # BLOCK ABSTRACT
    # Only the block's supply pin shapes on its top layer stay, so that the
    # block's current enters where the parent's straps meet it.
    if args.block_lef:
        if not Path(args.block_lef).is_file():
            raise CheckError(f"{args.block_lef}: not found")
        kept = []
        pin = None
        layer = None
        dropped = 0
        for line in Path(args.block_lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words == ["END", pin]:
                pin = None
            if pin in ("VDD", "VSS"):
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                    if layer != args.block_layer:
                        continue
                elif words[:1] == ["RECT"] and layer != args.block_layer:
                    dropped += 1
                    continue
            kept.append(line)
        (out / Path(args.block_lef).name).write_text("\n".join(kept) + "\n")
        print(f"  {args.block_lef}: {dropped} supply pin shapes below {args.block_layer} left out")
    return 0


def worst_of(voltage_file, net):
    if not Path(voltage_file).is_file():
        raise CheckError(f"{voltage_file}: not found (the grid analysis of {net} did not finish)")
    worst = None
    with open(voltage_file, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise CheckError(f"{voltage_file}: no node")
    return worst


def workload_figure(report):
    if not Path(report).is_file():
        raise CheckError(f"{report}: not found (no sign-off run of this level)")
    data = json.loads(Path(report).read_text())
    sources = [data.get("figures", {})] + [check.get("figures", {}) for check in data.get("checks", {}).values()]
    for source in sources:
        if "ir_drop_pct" in source:
            return float(source["ir_drop_pct"])
    raise CheckError(f"{report}: no figure ir_drop_pct; the ir check must have run")


def verdict(args):
    budget = args.share * LOAD_FACTOR
    try:
        if not Path(args.result).is_file():
            raise CheckError(f"{args.result}: not found (the grid analysis did not finish)")
        fields = {}
        voltage_files = {}
        for line in Path(args.result).read_text().splitlines():
            words = line.split()
            if words[:1] == ["voltage_file"]:
                voltage_files[words[1]] = words[2]
            elif len(words) >= 2:
                fields[words[0]] = words[1:]
        for name in ("logic_w", "macro_w", "total_w", "clock_activity"):
            if name not in fields:
                raise CheckError(f"{args.result}: no {name}")
        clock_hz = float(fields["clock_activity"][0]) / 2.0
        if abs(clock_hz / (args.frequency_mhz * 1e6) - 1.0) > 0.01:
            raise CheckError(f"clock runs at {clock_hz / 1e6:.1f} MHz in the analysis, not {args.frequency_mhz:g} MHz")
        workload = workload_figure(args.report)
        print(f"  BIST power {float(fields['total_w'][0]) * 1e3:.2f} mW: logic {float(fields['logic_w'][0]) * 1e3:.2f} mW "
              f"from the dump, macros and blocks {float(fields['macro_w'][0]) * 1e3:.2f} mW")
        heaviest = 0.0
        for net in ("VDD", "VSS"):
            if net not in voltage_files:
                raise CheckError(f"{args.result}: no grid analysis of {net}")
            drop, instance, x, y = worst_of(voltage_files[net], net)
            percent = 100.0 * drop / SUPPLY_V
            heaviest = max(heaviest, percent)
            print(f"  {net}: {drop * 1e3:.2f} mV, {percent:.3f}% at the BIST load, {percent * LOAD_FACTOR:.3f}% at "
                  f"{LOAD_FACTOR} times it, worst at {instance} ({x:.1f}, {y:.1f})")
        print(f"  workload (sign-off): {workload:.3f}% at the load, {workload * LOAD_FACTOR:.3f}% at {LOAD_FACTOR} times it")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL ir bist {args.level}: {error}")
        return 1

    scaled, load = max((heaviest * LOAD_FACTOR, "BIST"), (workload * LOAD_FACTOR, "workload"))
    status = "PASS" if scaled <= budget else "FAIL"
    print(f"{status} ir bist {args.level}: {scaled:.3f}% at {LOAD_FACTOR} times the {load} load, "
          f"share {budget:.2f}% ({args.share:g}% at the load itself)")
    return 0 if status == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--liberty", required=True, help="the SRAM Liberty of the power corner")
    setup.add_argument("--macro", required=True)
    setup.add_argument("--frequency-mhz", type=float, required=True)
    setup.add_argument("--config", help="sign-off configuration whose [power] sources feed the level")
    setup.add_argument("--block-lef")
    setup.add_argument("--block-layer", default="TopMetal1")
    setup.add_argument("--out", required=True)

    judge = commands.add_parser("verdict")
    judge.add_argument("level")
    judge.add_argument("--result", required=True)
    judge.add_argument("--report", required=True, help="the level's sign-off report.json")
    judge.add_argument("--share", type=float, required=True, help="the level's drop budget at the load itself, percent")
    judge.add_argument("--frequency-mhz", type=float, required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        try:
            return prepare(args)
        except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL ir bist: {error}")
            return 1
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
