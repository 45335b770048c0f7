#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLOP_PINS = ("SCD", "Q")
LATCH_PINS = ("D", "Q")
TCK_REASON = "clocked by tck: the TAP shifts on its own clock, asynchronous to clk"


def fail(message):
    sys.exit(f"scan_def: {message}")


def read_chains(path):
    chains = []
    design = None
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            design = words[1]
        elif words[0] == "chains":
            continue
        elif words[0] == "chain" and len(words) == 6 and words[4] == "length":
            chain = {"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[5]),
                     "cells": [], "inverted": False}
        elif words[0] == "end" and chain:
            chains.append(chain)
            chain = None
        elif chain and words[0] == "inverted":
            chain["inverted"] = True
        elif chain and words[0] in ("flop", "latch") and len(words) == 2:
            chain["cells"].append((words[0], words[1]))
        elif chain and words[0] == "block" and len(words) == 5:
            chain["cells"].append(("block", words[1], words[2], int(words[3]), int(words[4])))
        else:
            fail(f"{path}:{number}: unexpected line: {line.strip()}")
    if not design or not chains:
        fail(f"{path}: no design or no chain")
    for chain in chains:
        if chain["out"] == "open":
            fail(f"{path}: chain {chain['index']} reaches no output port")
    return design, chains


def read_exclusions(path):
    rules = []
    comment = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            comment.append(line.lstrip("# ").strip())
        elif line.strip():
            rules.append((line.strip(), " ".join(comment)))
        else:
            comment = []
    return rules


def excluded_cells(cells_path, chained, rules):
    rows = []
    seen = set()
    for line in Path(cells_path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] == "name" or fields[0] in seen:
            continue
        name, master, clock, scan = fields
        seen.add(name)
        if name in chained or master.startswith("sg13g2_dl"):
            continue
        if clock == "tck":
            reason = TCK_REASON
        else:
            plain = name.replace("\\", "")
            matches = [why for pattern, why in rules if fnmatch.fnmatchcase(plain, pattern)]
            if not matches:
                fail(f"flop {name} on {clock} is in no chain and no exclusion")
            reason = matches[0]
        rows.append((name, master, clock, reason))
    return rows


def def_components(path):
    names = set()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        fail(f"{path}: no COMPONENTS")
    return names


# SCANCHAINS
# Every chain is one ORDERED list from its scan input port to its scan output
# port, so that a stitch at the next level keeps the order of the layout. A
# hardened block's segment is one element with its length in BITS.
def write_def(path, design, chains):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain{chain['index']}")
        lines.append(f"    + START PIN {chain['in']}")
        elements = []
        for cell in chain["cells"]:
            if cell[0] == "flop":
                elements.append(f"{cell[1]} ( IN {FLOP_PINS[0]} ) ( OUT {FLOP_PINS[1]} )")
            elif cell[0] == "latch":
                elements.append(f"{cell[1]} ( IN {LATCH_PINS[0]} ) ( OUT {LATCH_PINS[1]} )")
            else:
                segment = cell[3]
                elements.append(f"{cell[1]} ( IN scan_in[{segment}] ) ( OUT scan_out[{segment}] ) ( BITS {cell[4]} )")
        lines.append(f"    + ORDERED {elements[0]}")
        lines.extend(f"        {element}" for element in elements[1:])
        lines.append(f"    + STOP PIN {chain['out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def write_table(path, chains):
    rows = ["chain\tscan_in\tscan_out\tlength\tflops_here\tblock_segment\tblock_bits\tlockup_latches\tinverted"]
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell[0] == "flop")
        latches = [cell[1] for cell in chain["cells"] if cell[0] == "latch"]
        blocks = [cell for cell in chain["cells"] if cell[0] == "block"]
        segment = " ".join(f"{cell[1]}/scan_in[{cell[3]}]" for cell in blocks) or "-"
        bits = sum(cell[4] for cell in blocks)
        rows.append(f"{chain['index']}\t{chain['in']}\t{chain['out']}\t{chain['length']}\t{flops}\t{segment}"
                    f"\t{bits}\t{' '.join(latches) or '-'}\t{int(chain['inverted'])}")
    Path(path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definitions traced from the final database")
    parser.add_argument("cells", help="sequential cells of the same database")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF; every chained cell must be one of its components")
    parser.add_argument("--out", required=True, help="prefix of the files written")
    args = parser.parse_args()

    design, chains = read_chains(args.chains)
    for chain in chains:
        counted = sum(1 if cell[0] == "flop" else cell[4] if cell[0] == "block" else 0 for cell in chain["cells"])
        if counted != chain["length"]:
            fail(f"chain {chain['index']} lists {counted} bits against its length {chain['length']}")
    chained = {cell[1] for chain in chains for cell in chain["cells"] if cell[0] in ("flop", "latch")}

    if args.def_file:
        components = def_components(args.def_file)
        blocks = {cell[1] for chain in chains for cell in chain["cells"] if cell[0] == "block"}
        missing = sorted((chained | blocks) - components)
        if missing:
            fail(f"{len(missing)} chained cells are not in {args.def_file}, first {missing[0]}")

    excluded = excluded_cells(args.cells, chained, read_exclusions(args.exclusions))

    write_def(f"{args.out}_scan.def", design, chains)
    write_table(f"{args.out}_scan_chains.tsv", chains)
    rows = ["instance\tmaster\tclock\treason"] + ["\t".join(row) for row in excluded]
    Path(f"{args.out}_scan_excluded.tsv").write_text("\n".join(rows) + "\n")

    lengths = [chain["length"] for chain in chains]
    reasons = {}
    for row in excluded:
        reasons[row[3]] = reasons.get(row[3], 0) + 1
    print(f"scan_def {design}: {len(chains)} chains of {min(lengths)} to {max(lengths)} bits, "
          f"{len(excluded)} flops left out")
    for reason, count in sorted(reasons.items()):
        print(f"  {count:4d}  {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
