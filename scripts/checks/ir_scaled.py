#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LOAD_FACTOR = 1.25


class CheckError(Exception):
    pass


def access_energy_pj(liberty, clock_pin, enable_pin):
    """Largest internal energy of one access at the clock pin (read, write or both)."""
    if not Path(liberty).is_file():
        raise CheckError(f"{liberty}: not found")
    text = Path(liberty).read_text()
    unit = re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text)
    if not unit:
        raise CheckError(f"{liberty}: internal power is not given in pJ a toggle")
    start = re.search(rf"^\s*pin\s*\(\s*{clock_pin}\s*\)\s*\{{", text, re.M)
    if not start:
        raise CheckError(f"{liberty}: no pin {clock_pin}")
    end = re.search(r"^\s*pin\s*\(", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    energies = []
    for group in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.]+)\)', body):
        condition, value = group.groups()
        terms = [term.strip() for term in condition.split("&")]
        if enable_pin in terms:
            energies.append(float(value))
    if not energies:
        raise CheckError(f"{liberty}: pin {clock_pin} gives no access energy with {enable_pin}")
    return max(energies)


def figures_of(report, names):
    if not Path(report).is_file():
        raise CheckError(f"{report}: not found (no sign-off run of this level)")
    data = json.loads(Path(report).read_text())
    found = {}
    sources = [data.get("figures", {})] + [check.get("figures", {}) for check in data.get("checks", {}).values()]
    for name in names:
        for source in sources:
            if name in source:
                found[name] = float(source[name])
                break
        else:
            raise CheckError(f"{report}: no figure {name}; the power and ir checks must have run")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--report", required=True, help="the level's sign-off report.json")
    parser.add_argument("--macros", type=int, required=True, help="SRAMs in the level, blocks' own included")
    parser.add_argument("--block-report", help="report.json of the hardened block placed in the level")
    parser.add_argument("--blocks", type=int, default=0)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--frequency-mhz", type=float, required=True)
    parser.add_argument("--share", type=float, required=True, help="the level's drop budget at the load itself, percent")
    args = parser.parse_args()
    try:
        # BIST LOAD
        # March C- is taken as an access on both ports of every macro in every cycle.
        port_a = access_energy_pj(args.sram_liberty, "A_BIST_CLK", "A_BIST_MEN")
        port_b = access_energy_pj(args.sram_liberty, "B_BIST_CLK", "B_BIST_MEN")
        macro_mw = (port_a + port_b) * args.frequency_mhz * 1e-3
        sram_mw = args.macros * macro_mw

        # WORKLOAD
        level = figures_of(args.report, ("power_mw", "macro_power_mw", "ir_drop_pct"))
        workload_mw = level["power_mw"]
        if workload_mw <= 0.0:
            raise CheckError(f"{args.report}: workload power {workload_mw} mW")
        # The logic keeps its workload power in BIST, which overstates it, since
        # the data path is held in reset there.
        logic_mw = workload_mw - level["macro_power_mw"]
        if args.blocks:
            if not args.block_report:
                raise CheckError("--blocks needs --block-report")
            block = figures_of(args.block_report, ("power_mw", "macro_power_mw"))
            logic_mw += args.blocks * (block["power_mw"] - block["macro_power_mw"])
        bist_mw = sram_mw + logic_mw
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL ir scaled {args.level}: {error}")
        return 1

    # SCALING
    # Static drop is linear in the current drawn, so the drop measured at the
    # workload scales with the ratio of the loads.
    heavier_mw, heavier = max((workload_mw, "workload"), (bist_mw, "BIST"))
    scale = LOAD_FACTOR * heavier_mw / workload_mw
    measured = level["ir_drop_pct"]
    scaled = measured * scale
    budget = args.share * LOAD_FACTOR
    print(f"  SRAM access energy {port_a:.3f} pJ (port A) and {port_b:.3f} pJ (port B), "
          f"{macro_mw:.2f} mW a macro at {args.frequency_mhz:g} MHz")
    print(f"  workload {workload_mw:.2f} mW; BIST {bist_mw:.2f} mW ({args.macros} macros {sram_mw:.2f} mW, "
          f"logic at workload power {logic_mw:.2f} mW); heavier: {heavier}")
    print(f"  drop {measured:.3f}% at the workload, scaled linearly by {scale:.3f} "
          f"(static drop is linear in current): {measured * heavier_mw / workload_mw:.3f}% at the heavier load, "
          f"{scaled:.3f}% at {LOAD_FACTOR} times it")
    verdict = "PASS" if scaled <= budget else "FAIL"
    print(f"{verdict} ir scaled {args.level}: {scaled:.3f}% at {LOAD_FACTOR} times the {heavier} load, "
          f"share {budget:.2f}% ({args.share:g}% at the load itself)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
