#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# Ports in the order of the specification's port table; bus bits ascend
PORT_ORDER = [
    "clk", "rst_n",
    "hit0_data", "hit0_valid", "hit0_ready", "hit1_data", "hit1_valid", "hit1_ready",
    "hit2_data", "hit2_valid", "hit2_ready", "hit3_data", "hit3_valid", "hit3_ready",
    "cluster_data", "cluster_valid", "cluster_ready",
    "scan_en", "test_mode", "scan_in", "scan_out",
    "tck", "trst_n", "tap_tms", "tap_tdi", "tap_tdo",
]

# HELD PINS
# Every clk register takes rst_n straight to its clear while test_mode is 1,
# so rst_n stays high from the end of test_setup on. trst_n stays low, which
# keeps the TAP in Test-Logic-Reset with tap_tdo at 0, so no BIST run can be
# requested and the TAP's flops, which are in no chain, hold their state.
HELD = {"test_mode": "1", "rst_n": "1", "tck": "0", "trst_n": "0", "tap_tms": "1", "tap_tdi": "1"}
PROCEDURE_PINS = ("clk", "scan_en")

# WAVEFORMS
# Inputs change at the start of the cycle and outputs are strobed before the
# rising clk edge. The shift pulse is 5 ns high, not 10, so that the lockup
# latches, which pass data while clk is low, get more than the half period
# that sign-off timed. Capture keeps the 50% duty of its constraints. Its
# strobe stands 0.05 ns ahead of the rise: the output budgets, counted from
# the reference register's late clock, hold scan_out valid only from about
# 0.3 ns ahead of the rise at the slow corner, while the clock's insertion
# keeps every output from moving until about 1.1 ns after it.
# scripts/check_strobe.py holds both tables to the hand-off timing.
TIMING = {
    "shift": {"period": "20ns", "strobe": "10ns", "rise": "12ns", "fall": "17ns"},
    "capture": {"period": "7.142ns", "strobe": "3.45ns", "rise": "3.5ns", "fall": "7.071ns"},
}

SETUP_RESET_PERIODS = 4


def fail(message):
    sys.exit(f"write_stil: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def quoted(name):
    if '"' in name:
        fail(f"name {name} holds a double quote")
    return f'"{name}"'


def read_chains(path):
    design = None
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chains":
            continue
        if words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "chain" and len(words) == 6 and words[4] == "length":
            chain = {"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[5]),
                     "cells": [], "inverted": False}
        elif chain and words == ["end"]:
            chains.append(chain)
            chain = None
        elif chain and words == ["inverted"]:
            chain["inverted"] = True
        elif chain and words[0] in ("flop", "latch") and len(words) == 2:
            chain["cells"].append((words[0], words[1]))
        elif chain and words[0] == "block" and len(words) == 5:
            chain["cells"].append(("block", words[1], words[2], int(words[3]), int(words[4])))
        else:
            fail(f"{path}:{number}: unexpected line: {line.strip()}")
    if not design or not chains or chain:
        fail(f"{path}: no design, no chain or an unfinished chain")
    return design, chains


def read_ports(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    ports = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            fail(f"{path}: pin {name} is neither an input nor an output")
        ports[name] = "In" if direction.group(1) == "INPUT" else "Out"
    return ports


def port_key(name):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in PORT_ORDER:
        fail(f"port {name} has no place in the signal order")
    return PORT_ORDER.index(match.group(1)), int(match.group(2) or 0)


# CHAIN EXPANSION
# A block's segment is replaced by the cells of the block's own chain, named
# by the instance and the cell, divided by "/". Lockup latches shift no bit:
# each is kept with the count of cells before it.
def expand(chain, blocks):
    cells = []
    latches = []
    for cell in chain["cells"]:
        if cell[0] == "flop":
            cells.append(plain(cell[1]))
        elif cell[0] == "latch":
            latches.append((plain(cell[1]), len(cells)))
        else:
            _, instance, master, segment, bits = cell
            if master not in blocks:
                fail(f"chain {chain['index']} passes {instance} ({master}), whose chains were not given")
            inner = [entry for entry in blocks[master] if entry["index"] == segment]
            if len(inner) != 1:
                fail(f"{master} has no chain {segment}")
            inner = inner[0]
            if inner["inverted"]:
                fail(f"{master} chain {segment} inverts, and the protocol cannot place the inversion")
            if inner["length"] != bits:
                fail(f"{instance} segment {segment} is {bits} bits at the top and {inner['length']} in {master}")
            for kind, name in ((entry[0], entry[1]) for entry in inner["cells"]):
                if kind == "flop":
                    cells.append(f"{plain(instance)}/{plain(name)}")
                elif kind == "latch":
                    latches.append((f"{plain(instance)}/{plain(name)}", len(cells)))
                else:
                    fail(f"{master} chain {segment} holds a block of its own")
    if chain["inverted"]:
        fail(f"chain {chain['index']} inverts, and the protocol cannot place the inversion")
    if len(cells) != chain["length"]:
        fail(f"chain {chain['index']} expands to {len(cells)} cells against its length {chain['length']}")
    return cells, latches


def group(name, signals, attribute=""):
    lines = []
    line = f"    {quoted(name)} = '"
    for position, signal in enumerate(signals):
        term = quoted(signal) + ("" if position == len(signals) - 1 else " + ")
        if len(line) + len(term) > 100:
            lines.append(line.rstrip())
            line = "        "
        line += term
    lines.append(line + "'" + (f" {{ {attribute}; }}" if attribute else ";"))
    return lines


def waveform_table(name, timing):
    return [
        f"    WaveformTable {quoted(name)} {{",
        f"        Period '{timing['period']}';",
        "        Waveforms {",
        "            \"all_inputs\" { 01N { '0ns' D/U/N; } }",
        f"            \"_po\" {{ LHX {{ '0ns' X; '{timing['strobe']}' L/H/X; }} }}",
        f"            \"clk\" {{ P {{ '0ns' D; '{timing['rise']}' U; '{timing['fall']}' D; }} }}",
        "        }",
        "    }",
    ]


def write_stil(path, design, sources, ports, chains):
    order = sorted(ports, key=port_key)
    inputs = [name for name in order if ports[name] == "In"]
    outputs = [name for name in order if ports[name] == "Out"]
    scan_in = [chain["in"] for chain in chains]
    scan_out = [chain["out"] for chain in chains]
    for name in list(HELD) + list(PROCEDURE_PINS) + scan_in:
        if ports.get(name) != "In":
            fail(f"{design} has no input {name}")
    for name in scan_out:
        if ports.get(name) != "Out":
            fail(f"{design} has no output {name}")
    driven = [name for name in inputs if name not in HELD and name not in PROCEDURE_PINS]
    held = "; ".join(f"{quoted(name)}={value}" for name, value in HELD.items())

    lines = ["STIL 1.0;", "",
             "Header {",
             f"    Title \"{design} scan test protocol\";",
             "    Source \"written by scripts/write_stil.py from the scan chains traced in the final databases\";",
             f"    Ann {{* {' '.join(sources)} *}}",
             "}", ""]

    # SIGNALS
    lines.append("Signals {")
    for name in order:
        attribute = " { ScanIn; }" if name in scan_in else " { ScanOut; }" if name in scan_out else ""
        lines.append(f"    {quoted(name)} {ports[name]}{attribute}" + ("" if attribute else ";"))
    lines += ["}", "", "SignalGroups {"]
    lines += group("all_inputs", inputs)
    lines += group("_pi", driven)
    lines += group("_po", outputs)
    lines += group("_si", scan_in, "ScanIn")
    lines += group("_so", scan_out, "ScanOut")
    lines += ["}", ""]

    # TIMING
    lines.append("Timing {")
    for name, timing in TIMING.items():
        lines += waveform_table(name, timing)
    lines += ["}", ""]

    # SCAN STRUCTURES
    lines.append("ScanStructures {")
    for chain in chains:
        lines += [f"    ScanChain \"chain{chain['index']}\" {{",
                  f"        ScanLength {len(chain['cells'])};",
                  f"        ScanIn {quoted(chain['in'])};",
                  f"        ScanOut {quoted(chain['out'])};",
                  "        ScanInversion 0;",
                  "        ScanMasterClock \"clk\";",
                  "        ScanCells"]
        lines += [f"            {quoted(cell)}" for cell in chain["cells"]]
        lines.append("        ;")
        for latch, before in chain["latches"]:
            lines.append(f"        Ann {{* lockup latch {latch} after cell {before} *}}")
        lines.append("    }")
    lines += ["}", ""]

    # PROCEDURES
    pi = f"\"_pi\"=\\r{len(driven)} #"
    po = f"\"_po\"=\\r{len(outputs)} #"
    po_off = f"\"_po\"=\\r{len(outputs)} X"
    width = len(chains)
    # scan_en is changed in a shift-timed cycle without a clock pulse, because
    # only the shift constraints time its path to the scan enables.
    settle = ["        W \"shift\";", f"        F {{ {held}; }}", f"        V {{ \"scan_en\"=0; \"clk\"=0; {po_off}; }}",
              "        W \"capture\";"]
    lines += ["Procedures {",
              "    \"load_unload\" {",
              "        W \"shift\";",
              f"        F {{ {held}; }}",
              f"        V {{ \"scan_en\"=1; \"clk\"=0; {po_off}; }}",
              f"        Shift {{ V {{ \"_si\"=\\r{width} #; \"_so\"=\\r{width} #; \"clk\"=P; }} }}",
              "    }",
              "    \"capture\" {", *settle,
              f"        V {{ {pi}; {po}; }}",
              "    }",
              "    \"capture_clk\" {", *settle,
              f"        V {{ {pi}; {po}; \"clk\"=P; }}",
              "    }",
              "    \"launch_capture_clk\" {", *settle,
              f"        V {{ {pi}; {po_off}; \"clk\"=P; }}",
              f"        V {{ {po}; \"clk\"=P; }}",
              "    }",
              "}", ""]

    # TEST SETUP
    # rst_n is pulsed low with the clock stopped, which clears every clk
    # register at once in test mode and the TAP's status copy through its
    # asynchronous clear.
    lines += ["MacroDefs {",
              "    \"test_setup\" {",
              "        W \"shift\";",
              f"        V {{ \"_pi\"=\\r{len(driven)} 0; \"clk\"=0; \"scan_en\"=0; "
              + "; ".join(f"{quoted(name)}={'0' if name == 'rst_n' else value}" for name, value in HELD.items())
              + f"; {po_off}; }}",
              f"        Loop {SETUP_RESET_PERIODS - 1} {{ V {{ \"rst_n\"=0; }} }}",
              "        V { \"rst_n\"=1; }",
              "    }",
              "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains traced from the level's final database")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=CHAINS",
                        help="chains traced in a hardened block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, chains = read_chains(args.chains)
    blocks = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        blocks[master] = read_chains(path)[1]
    ports = read_ports(args.def_file)

    expanded = []
    for chain in chains:
        cells, latches = expand(chain, blocks)
        expanded.append({"index": chain["index"], "in": chain["in"], "out": chain["out"],
                         "cells": cells, "latches": latches})
    sources = [args.chains] + [entry.partition("=")[2] for entry in args.block] + [args.def_file]
    write_stil(args.out, design, sources, ports, expanded)

    lengths = [len(chain["cells"]) for chain in expanded]
    latches = sum(len(chain["latches"]) for chain in expanded)
    print(f"write_stil {design}: {len(expanded)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{latches} lockup latches, {len(ports)} signals, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
