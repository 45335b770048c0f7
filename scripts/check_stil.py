#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

LOCKUP = re.compile(r"lockup latch (\S+) after cell (\d+)")


class Fault(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# STIL READER
# Enough of the language for the blocks that the protocol holds: statements
# end at ";" or at their block, annotations and comments are kept apart, and
# anything left over is a fault.
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\{\*(?P<ann>.*?)\*\}|"(?P<string>[^"]*)"|'(?P<expr>[^']*)'|(?P<mark>[{};=])|(?P<word>[^\s{};="']+)""", re.S)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        for kind in ("ann", "string", "expr", "mark", "word"):
            if match.group(kind) is not None:
                found.append((kind, match.group(kind), line))
                break
        line += match.group(0).count("\n")
        position = match.end()
    return found


def statements(found, index, path, closing):
    block = []
    head = []
    while index < len(found):
        kind, value, line = found[index]
        if (kind, value) == ("mark", "}"):
            if head:
                raise Fault(f"{path}:{line}: statement ends without ';'")
            if not closing:
                raise Fault(f"{path}:{line}: '}}' without a block")
            return block, index + 1
        if (kind, value) == ("mark", ";"):
            block.append((head, None))
            head = []
        elif (kind, value) == ("mark", "{"):
            inner, index = statements(found, index + 1, path, True)
            block.append((head, inner))
            head = []
            continue
        elif kind == "ann" and head and head[-1][1] == "Ann":
            block.append((head + [(kind, value, line)], None))
            head = []
        else:
            head.append((kind, value, line))
        index += 1
    if closing or head:
        raise Fault(f"{path}: file ends inside a block or a statement")
    return block, index


def read_stil(path):
    text = Path(path).read_text()
    tree, _ = statements(tokens(text, path), 0, path, False)
    if not tree or [value for _, value, _ in tree[0][0]] != ["STIL", "1.0"]:
        raise Fault(f"{path}: does not begin with 'STIL 1.0;'")

    signals = {}
    chains = {}
    for head, body in tree:
        keyword = head[0][1] if head else ""
        if keyword == "Signals" and body is not None:
            for entry, _ in body:
                if len(entry) >= 2 and entry[0][0] == "string":
                    signals[entry[0][1]] = entry[1][1]
        if keyword != "ScanStructures" or body is None:
            continue
        for chain_head, chain_body in body:
            if len(chain_head) != 2 or chain_head[0][1] != "ScanChain" or chain_body is None:
                raise Fault(f"{path}:{chain_head[0][2] if chain_head else '?'}: not a ScanChain block")
            name = chain_head[1][1]
            chain = {"cells": None, "latches": [], "inverted": False, "line": chain_head[0][2]}
            for entry, inner in chain_body:
                words = [value for _, value, _ in entry]
                line = entry[0][2] if entry else chain["line"]
                if inner is not None or not words:
                    raise Fault(f"{path}:{line}: unexpected block in ScanChain {name}")
                if words[0] in ("ScanLength", "ScanInversion") and len(words) == 2 and words[1].isdigit():
                    chain[words[0]] = int(words[1])
                elif words[0] in ("ScanIn", "ScanOut", "ScanMasterClock") and len(words) == 2:
                    chain[words[0]] = words[1]
                elif words[0] == "ScanCells":
                    cells = []
                    inverting = False
                    for kind, value, cell_line in entry[1:]:
                        if (kind, value) == ("word", "!"):
                            inverting = True
                        elif kind == "string":
                            cells.append(value)
                            chain["inverted"] |= inverting
                            inverting = False
                        else:
                            raise Fault(f"{path}:{cell_line}: unexpected {value!r} in ScanCells of {name}")
                    chain["cells"] = cells
                elif words[0] == "Ann" and len(entry) == 2:
                    match = LOCKUP.fullmatch(entry[1][1].strip())
                    if not match:
                        raise Fault(f"{path}:{line}: annotation in ScanChain {name} names no lockup latch")
                    chain["latches"].append((match.group(1), int(match.group(2))))
                else:
                    raise Fault(f"{path}:{line}: unexpected statement in ScanChain {name}: {' '.join(words)}")
            for key in ("ScanLength", "ScanIn", "ScanOut", "cells"):
                if chain.get(key) is None:
                    raise Fault(f"{path}: ScanChain {name} has no {key if key != 'cells' else 'ScanCells'}")
            chains[name] = chain
    if not chains:
        raise Fault(f"{path}: no ScanStructures with a ScanChain")
    return signals, chains


# DEF SCANCHAINS
def read_def(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^SCANCHAINS (\d+) ;\n(.*?)^END SCANCHAINS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no SCANCHAINS section")
    chains = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        name = words[0]
        chain = {"start": None, "stop": None, "elements": []}
        index = 1
        while index < len(words):
            if words[index] == ";":
                index += 1
                continue
            if words[index] != "+":
                raise Fault(f"{path}: chain {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            if keyword in ("START", "STOP") and words[index + 2] == "PIN":
                chain[keyword.lower()] = words[index + 3]
                index += 4
            elif keyword == "ORDERED":
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    element = {"name": plain(words[index]), "pins": {}}
                    index += 1
                    while index < len(words) and words[index] == "(":
                        element["pins"][words[index + 1]] = words[index + 2]
                        if words[index + 3] != ")":
                            raise Fault(f"{path}: chain {name}: unreadable element {element['name']}")
                        index += 4
                    chain["elements"].append(element)
            else:
                raise Fault(f"{path}: chain {name}: unexpected + {keyword}")
        chains[name] = chain
    if len(chains) != int(section.group(1)):
        raise Fault(f"{path}: SCANCHAINS {section.group(1)} but {len(chains)} chains")
    return chains


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fault(f"{path}: row with {len(fields)} fields: {line}")
        row = dict(zip(header, fields))
        rows[f"chain{row['chain']}"] = row
    return rows


def read_views(prefix):
    chains = read_def(f"{prefix}_scan.def")
    table = read_table(f"{prefix}_scan_chains.tsv")
    if sorted(chains) != sorted(table):
        raise Fault(f"{prefix}: the DEF SCANCHAINS and the chain table name different chains")
    for name, chain in chains.items():
        latches = table[name]["lockup_latches"].split()
        chain["latches"] = [] if latches == ["-"] else latches
    return chains, table


# EXPANSION
# The cells of one chain as the DEF orders them, with each block segment
# replaced by the block's own chain, and the lockup latches with the count
# of cells before each.
def expand(name, chain, blocks):
    cells = []
    latches = []
    for element in chain["elements"]:
        if "BITS" in element["pins"]:
            matches = [views for pattern, views in blocks if fnmatch.fnmatchcase(element["name"], pattern)]
            if not matches:
                raise Fault(f"block {element['name']} matches no --block")
            inner_chains, _ = matches[0]
            segment = [key for key, inner in inner_chains.items() if inner["start"] == element["pins"].get("IN")]
            if len(segment) != 1:
                raise Fault(f"{element['name']} has no chain from {element['pins'].get('IN')}")
            inner_cells, inner_latches = expand(segment[0], inner_chains[segment[0]], [])
            if len(inner_cells) != int(element["pins"]["BITS"]):
                raise Fault(f"{element['name']} segment is {element['pins']['BITS']} bits at the top "
                            f"and {len(inner_cells)} cells in its block")
            latches += [(f"{element['name']}/{latch}", len(cells) + before) for latch, before in inner_latches]
            cells += [f"{element['name']}/{cell}" for cell in inner_cells]
        elif element["name"] in chain["latches"]:
            latches.append((element["name"], len(cells)))
        else:
            cells.append(element["name"])
    return cells, latches


def compare(name, stil, chain, row, blocks, signals):
    faults = []
    cells, latches = expand(name, chain, blocks)
    flops_here = sum(1 for element in chain["elements"]
                     if "BITS" not in element["pins"] and element["name"] not in chain["latches"])
    if stil["ScanIn"] != chain["start"] or stil["ScanIn"] != row["scan_in"]:
        faults.append(f"ScanIn {stil['ScanIn']}, DEF START PIN {chain['start']}, table {row['scan_in']}")
    if stil["ScanOut"] != chain["stop"] or stil["ScanOut"] != row["scan_out"]:
        faults.append(f"ScanOut {stil['ScanOut']}, DEF STOP PIN {chain['stop']}, table {row['scan_out']}")
    for port, direction in ((stil["ScanIn"], "In"), (stil["ScanOut"], "Out")):
        if signals.get(port) != direction:
            faults.append(f"{port} is not a signal of direction {direction}")
    lengths = {stil["ScanLength"], len(stil["cells"]), int(row["length"]), len(cells)}
    if len(lengths) != 1:
        faults.append(f"ScanLength {stil['ScanLength']} with {len(stil['cells'])} ScanCells, "
                      f"table length {row['length']}, DEF {len(cells)} cells")
    if int(row["flops_here"]) != flops_here:
        faults.append(f"table flops_here {row['flops_here']}, DEF {flops_here}")
    for position, (ours, theirs) in enumerate(zip(stil["cells"], cells), 1):
        if ours != theirs:
            faults.append(f"cell {position} is {ours} in the protocol and {theirs} in the DEF SCANCHAINS")
            break
    if stil["latches"] != latches:
        faults.append(f"lockup latches {stil['latches']} in the protocol, {latches} in the DEF SCANCHAINS")
    inverted = stil.get("ScanInversion", 0) == 1 or stil["inverted"]
    if inverted != (row["inverted"] == "1"):
        faults.append(f"inversion {int(inverted)} in the protocol, {row['inverted']} in the table")
    return faults, len(cells), len(latches)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil", help="protocol to check")
    parser.add_argument("views", help="hand-off prefix of the level: PREFIX_scan.def and PREFIX_scan_chains.tsv")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE_PATTERN=PREFIX",
                        help="hand-off prefix of a hardened block's scan views")
    parser.add_argument("--expect", type=int, required=True, help="number of chains")
    args = parser.parse_args()

    try:
        signals, protocol = read_stil(args.stil)
        chains, table = read_views(args.views)
        blocks = [(pattern, read_views(prefix)) for pattern, _, prefix in
                  (entry.partition("=") for entry in args.block)]
    except (Fault, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  {error}")
        print("stil: check could not run")
        return 1

    faults = 0
    if sorted(protocol) != sorted(chains) or len(chains) != args.expect:
        print(f"FAIL  chains: protocol {len(protocol)}, DEF SCANCHAINS {len(chains)}, expected {args.expect}; "
              f"only in the protocol {sorted(set(protocol) - set(chains))[:3]}, "
              f"only in the DEF {sorted(set(chains) - set(protocol))[:3]}")
        faults += 1
    total_cells = total_latches = 0
    seen = {}
    for name in sorted(set(protocol) & set(chains), key=lambda key: int(re.sub(r"\D", "", key) or 0)):
        try:
            chain_faults, cells, latches = compare(name, protocol[name], chains[name], table[name], blocks, signals)
        except Fault as error:
            chain_faults, cells, latches = [str(error)], 0, 0
        for cell in protocol[name]["cells"]:
            if cell in seen:
                chain_faults.append(f"{cell} is also in {seen[cell]}")
            seen[cell] = name
        for fault in chain_faults:
            print(f"FAIL  {name}: {fault}")
        faults += len(chain_faults)
        total_cells += cells
        total_latches += latches
    if faults:
        print(f"stil {args.stil}: {faults} {'fault' if faults == 1 else 'faults'} against the DEF SCANCHAINS "
              "and the chain table")
        return 1
    print(f"stil {args.stil}: {len(chains)} chains, {total_cells} cells and {total_latches} lockup latches "
          "in the order of the DEF SCANCHAINS and the chain table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
