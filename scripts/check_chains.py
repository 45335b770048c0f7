#!/usr/bin/env python3
"""Check a level's scan chain definition against its sequential cells."""

import argparse
import re
import sys

BALANCE = 0.05


class Failure(Exception):
    pass


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(re.compile(".*".join(re.escape(part) for part in line.split("*")) + r"\Z"))
    return patterns


def read_chains(path):
    chains = []
    design = None
    declared = None
    chain = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            words = line.split()
            if chain is None:
                if words[0] == "design" and len(words) == 2:
                    design = words[1]
                elif words[0] == "chains" and len(words) == 2 and words[1].isdigit():
                    declared = int(words[1])
                elif words[0] == "chain" and len(words) == 6 and words[4] == "length" and words[1].isdigit():
                    chain = {"index": int(words[1]), "input": words[2], "output": words[3],
                             "length": int(words[5]), "inverted": False, "cells": []}
                else:
                    raise Failure(f"{path}:{number}: unexpected line: {line}")
            elif words == ["end"]:
                chains.append(chain)
                chain = None
            elif words == ["inverted"]:
                chain["inverted"] = True
            elif words[0] in ("flop", "latch") and len(words) == 2:
                chain["cells"].append((words[0], words[1]))
            elif words[0] == "block" and len(words) == 5 and words[3].isdigit() and words[4].isdigit():
                chain["cells"].append(("block", words[1], words[2], int(words[3]), int(words[4])))
            else:
                raise Failure(f"{path}:{number}: unexpected line: {line}")
    if chain is not None:
        raise Failure(f"{path}: chain {chain['index']} has no end")
    if design is None or declared is None:
        raise Failure(f"{path}: no design or chain count")
    if declared != len(chains):
        raise Failure(f"{path}: {declared} chains declared, {len(chains)} listed")
    return design, chains


def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "clock", "scan"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, raw in enumerate(handle, 2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("0", "1"):
                raise Failure(f"{path}:{number}: unexpected line: {raw.rstrip()}")
            cells[fields[0]] = {"master": fields[1], "clock": fields[2], "scan": fields[3] == "1"}
    if not cells:
        raise Failure(f"{path}: no sequential cells")
    return cells


def check(args):
    failures = []
    design, chains = read_chains(args.chains)
    cells = read_cells(args.cells)
    patterns = read_patterns(args.exclusions)
    blocks = {}
    for entry in args.block:
        master, path = entry.split("=", 1)
        _, block_chains = read_chains(path)
        blocks[master] = {chain["index"]: chain["length"] for chain in block_chains}

    # CHAINS AND PORTS
    if len(chains) != args.expect:
        failures.append(f"{len(chains)} chains, {args.expect} expected")
    for position, chain in enumerate(chains):
        k = chain["index"]
        if k != position:
            failures.append(f"chain {k} listed in place {position}")
        if chain["input"] != f"scan_in[{k}]" or chain["output"] != f"scan_out[{k}]":
            failures.append(f"chain {k} runs from {chain['input']} to {chain['output']}")
        if chain["inverted"]:
            failures.append(f"chain {k} inverts its data")

    # LENGTHS
    own_lengths = []
    block_lengths = []
    for chain in chains:
        k = chain["index"]
        own = sum(1 for cell in chain["cells"] if cell[0] == "flop")
        length = own
        for cell in chain["cells"]:
            if cell[0] != "block":
                continue
            _, instance, master, segment, segment_length = cell
            if master not in blocks:
                failures.append(f"chain {k}: no definition given for block {master}")
            elif blocks[master].get(segment) != segment_length:
                failures.append(f"chain {k}: {instance} segment {segment} is {segment_length} long here, "
                                f"{blocks[master].get(segment)} in its definition")
            block_lengths.append(segment_length)
            length += segment_length
        if length != chain["length"]:
            failures.append(f"chain {k}: {length} flops listed, length {chain['length']} declared")
        own_lengths.append(own)
        chain["total"] = length

    totals = [chain["total"] for chain in chains]
    if totals:
        mean = sum(totals) / len(totals)
        longest = max(totals)
        spread = longest / mean - 1.0 if mean else float("inf")
        print(f"{design}: {len(chains)} chains, length {min(totals)} to {longest}, mean {mean:.1f}, "
              f"longest {100 * spread:+.2f}% over the mean")
        if spread > BALANCE:
            failures.append(f"longest chain {longest} is {100 * spread:.2f}% over the mean {mean:.1f}")
        if max(own_lengths) - min(own_lengths) > 1:
            failures.append(f"own segments differ by {max(own_lengths) - min(own_lengths)} flops")
        if block_lengths and max(block_lengths) - min(block_lengths) > 1:
            failures.append(f"block segments differ by {max(block_lengths) - min(block_lengths)} flops")

    # LOCKUP LATCHES
    for chain in chains:
        sequence = chain["cells"]
        for position, cell in enumerate(sequence):
            if cell[0] != "block":
                continue
            before = sequence[position - 1][0] if position > 0 else None
            after = sequence[position + 1][0] if position + 1 < len(sequence) else None
            if before != "latch" or after != "latch":
                failures.append(f"chain {chain['index']}: {cell[1]} lacks a lockup latch on each side")
        for cell in sequence:
            if cell[0] == "latch":
                latch = cells.get(cell[1])
                if latch is None:
                    failures.append(f"chain {chain['index']}: latch {cell[1]} is not a sequential cell")
                elif latch["clock"] != args.clock:
                    failures.append(f"chain {chain['index']}: latch {cell[1]} is clocked by {latch['clock']}")

    # COVERAGE
    seen = {}
    for chain in chains:
        for cell in chain["cells"]:
            if cell[0] == "flop":
                seen.setdefault(cell[1], []).append(chain["index"])
    excluded = []
    for name, cell in sorted(cells.items()):
        if cell["master"].startswith("sg13g2_dl"):
            continue
        if cell["clock"] == "-":
            failures.append(f"{name} has a clock that leads to no port")
        wanted = cell["clock"] == args.clock and not any(p.match(name) for p in patterns)
        places = seen.get(name, [])
        if wanted and len(places) != 1:
            failures.append(f"{name} is in {len(places)} chains")
        if not wanted and places:
            failures.append(f"{name} (clock {cell['clock']}) must stay out of the chains")
        if wanted and not cell["scan"]:
            failures.append(f"{name} is no scan flop")
        if not wanted:
            excluded.append(f"{name} ({cell['clock']})")
    for name in seen:
        if name not in cells:
            failures.append(f"{name} in a chain is no sequential cell")
    print(f"{design}: {len(seen)} flops in chains, {len(excluded)} left out")
    for name in excluded:
        print(f"  out  {name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain definition written from the stitched database")
    parser.add_argument("cells", help="sequential cells of the same database")
    parser.add_argument("--exclusions", required=True, help="flops on the clock kept out of the chains")
    parser.add_argument("--expect", type=int, required=True, help="number of chains")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--block", action="append", default=[], help="MASTER=FILE, a block's definition")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for failure in failures[:50]:
        print(f"FAIL  {failure}")
    if len(failures) > 50:
        print(f"FAIL  ... {len(failures) - 50} more")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
