#!/usr/bin/env python3
"""Wire length by layer and via count of nets in two DEF files, before and after a change."""
import argparse
import re
import sys


def read_nets(path, wanted):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not match:
        sys.exit(f"net_wires: {path} has no units or no NETS section")
    scale = float(units.group(1))
    found = {}
    for item in match.group(1).split(";"):
        head = item.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1].replace("\\", "")
        if name not in wanted:
            continue
        lengths = {}
        vias = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", item)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            # A star repeats the coordinate of the point before
            last = None
            total = 0.0
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            lengths[layer] = lengths.get(layer, 0.0) + total / scale
            vias += len(re.findall(r"\)\s+(Via\w+|VIA\w+)", segment))
        found[name] = (lengths, vias)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    wanted = set(args.nets)
    before = read_nets(args.before, wanted)
    after = read_nets(args.after, wanted)
    missing = [net for net in args.nets if net not in after]
    if missing:
        sys.exit(f"net_wires: not in {args.after}: {', '.join(missing)}")
    layers = sorted({layer for nets in (before, after) for lengths, _ in nets.values() for layer in lengths})
    print("net\trevision\t" + "\t".join(f"{layer}_um" for layer in layers) + "\twire_um\tvias")
    sums = {"before": [0.0, 0], "after": [0.0, 0]}
    for net in args.nets:
        for label, nets in (("before", before), ("after", after)):
            if net not in nets:
                print(f"{net}\t{label}\t" + "\t".join("-" for _ in layers) + "\t0.00\t0")
                continue
            lengths, vias = nets[net]
            wire = sum(lengths.values())
            sums[label][0] += wire
            sums[label][1] += vias
            print(f"{net}\t{label}\t" + "\t".join(f"{lengths.get(layer, 0.0):.2f}" for layer in layers) + f"\t{wire:.2f}\t{vias}")
    print(f"total\tbefore\t{sums['before'][0]:.2f} um\t{sums['before'][1]} vias")
    print(f"total\tafter\t{sums['after'][0]:.2f} um\t{sums['after'][1]} vias")
    print(f"total\tadded\t{sums['after'][0] - sums['before'][0]:+.2f} um\t{sums['after'][1] - sums['before'][1]:+d} vias")


if __name__ == "__main__":
    main()
