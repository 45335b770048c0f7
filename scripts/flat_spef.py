#!/usr/bin/env python3
"""Join a top's SPEF and its blocks' SPEF into one SPEF of the flat design.

A net that crosses a block's edge is split between the two files: the top's
part ends at the block's pin, and the block's part at its port. The timer
attaches each part to the net of its own level, so a driver on one side does
not see the wire and pins on the other. Here each such net becomes one D_NET,
named as the top names it, whose two parts meet at an inner node where the
pin stood. Coupling capacitance is written as capacitance to ground at its own
node, as the timer takes it, since a coupled node in another file can't be named.
"""

import argparse
import re
import sys
from pathlib import Path


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path, prefix=""):
        self.path = path
        self.prefix = prefix
        self.header = []
        self.names = {}
        self.nets = []
        self.read()

    def name(self, token):
        """Full name of a token, with the instance prefix for a block."""
        head, colon, tail = token.partition(":")
        if head.startswith("*"):
            if head not in self.names:
                raise SpefError(f"{self.path}: no name for {head}")
            head = self.names[head]
        return self.prefix + head + colon + tail

    @staticmethod
    def owns(net, node):
        return node.startswith(net["name"] + ":") or any(entry[1] == node for entry in net["conn"])

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or line.startswith("//"):
                    continue
                keyword = words[0]
                if section == "header":
                    if keyword == "*NAME_MAP":
                        section = "names"
                    elif keyword in ("*PORTS", "*D_NET"):
                        section = "ports"
                    else:
                        self.header.append(line.rstrip("\n"))
                        continue
                if section == "names":
                    if keyword in ("*PORTS", "*D_NET"):
                        section = "ports"
                    elif keyword == "*NAME_MAP":
                        continue
                    else:
                        self.names[keyword] = words[1]
                        continue
                if keyword == "*D_NET":
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                elif section == "ports":
                    continue
                elif keyword == "*CONN":
                    section = "conn"
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword == "*RES":
                    section = "res"
                elif keyword == "*END":
                    section = "ports"
                    net = None
                elif section == "conn":
                    if keyword not in ("*P", "*I"):
                        raise SpefError(f"{self.path}:{number}: unparsed connection: {line.strip()}")
                    net["conn"].append([keyword, self.name(words[1])] + words[2:])
                elif section == "cap":
                    if len(words) == 3:
                        net["cap"].append([self.name(words[1]), float(words[2])])
                    elif len(words) == 4:
                        own = [node for node in (self.name(words[1]), self.name(words[2])) if self.owns(net, node)]
                        if not own:
                            raise SpefError(f"{self.path}:{number}: neither node is of {net['name']}: {line.strip()}")
                        net["cap"].append([own[0], float(words[3])])
                    else:
                        raise SpefError(f"{self.path}:{number}: unparsed capacitance: {line.strip()}")
                elif section == "res":
                    if len(words) != 4:
                        raise SpefError(f"{self.path}:{number}: unparsed resistance: {line.strip()}")
                    net["res"].append([self.name(words[1]), self.name(words[2]), words[3]])
                else:
                    raise SpefError(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if not self.nets:
            raise SpefError(f"{self.path} holds no D_NET")


def unit(header, key):
    for line in header:
        if line.startswith(key):
            return line.split(None, 1)[1].strip()
    raise SpefError(f"no {key} in the header")


def rename(net, mapping):
    for entry in net["conn"]:
        entry[1] = mapping.get(entry[1], entry[1])
    for entry in net["cap"]:
        entry[0] = mapping.get(entry[0], entry[0])
    for entry in net["res"]:
        entry[0] = mapping.get(entry[0], entry[0])
        entry[1] = mapping.get(entry[1], entry[1])


def write_net(handle, net):
    caps = {}
    for node, value in net["cap"]:
        caps[node] = caps.get(node, 0.0) + value
    handle.write(f"*D_NET {net['name']} {sum(caps.values()):.6g}\n*CONN\n")
    for entry in net["conn"]:
        handle.write(" ".join(entry) + "\n")
    handle.write("*CAP\n")
    for index, (node, value) in enumerate(caps.items(), 1):
        handle.write(f"{index} {node} {value:.6g}\n")
    handle.write("*RES\n")
    for index, (first, second, value) in enumerate(net["res"], 1):
        handle.write(f"{index} {first} {second} {value}\n")
    handle.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path)
    parser.add_argument("--block", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top)
        blocks = [Spef(arguments.block, instance + "/") for instance in arguments.instances]
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
            for block in blocks:
                if unit(top.header, key) != unit(block.header, key):
                    raise SpefError(f"{key} is {unit(top.header, key)} in {arguments.top} and "
                                    f"{unit(block.header, key)} in {arguments.block}")
        if unit(top.header, "*DIVIDER") != "/" or unit(top.header, "*DELIMITER") != ":":
            raise SpefError("only the divider / and the delimiter : are read")

        # Top nets by the block pins they reach
        top_nets = {}
        for net in top.nets:
            for entry in net["conn"]:
                if entry[0] == "*I" and entry[1].split(":")[0] in arguments.instances:
                    top_nets.setdefault(entry[1].replace(":", "/", 1), []).append(net)

        joined = 0
        mapping_top = {}
        written_blocks = []
        for block, instance in zip(blocks, arguments.instances):
            for net in block.nets:
                ports = [entry for entry in net["conn"] if entry[0] == "*P"]
                if not ports:
                    written_blocks.append(net)
                    continue
                # A block port net: its port node becomes an inner node of the top's net
                port = ports[0][1]
                outside = top_nets.get(port, [])
                if len(ports) != 1 or len(outside) != 1:
                    raise SpefError(f"{port}: {len(ports)} ports in the block's net and {len(outside)} nets of the top")
                top_net = outside[0]
                inner = f"{top_net['name']}:{900000 + len(top_net['cap']) + len(net['cap'])}"
                rename(net, {port: inner})
                mapping_top[(id(top_net), port.replace("/", ":", 1))] = inner
                net["conn"] = [entry for entry in net["conn"] if entry[0] != "*P"]
                top_net["conn"] += net["conn"]
                top_net["cap"] += net["cap"]
                top_net["res"] += net["res"]
                joined += 1

        # Block pins left in the top's nets (the join's own, and pins of ports
        # with no net inside) become inner nodes too
        for net in top.nets:
            mapping = {}
            kept = []
            for entry in net["conn"]:
                head = entry[1].split(":")[0]
                if entry[0] == "*I" and head in arguments.instances:
                    mapping[entry[1]] = mapping_top.get((id(net), entry[1]), f"{net['name']}:{800000 + len(mapping)}")
                else:
                    kept.append(entry)
            net["conn"] = kept
            rename(net, mapping)

        with open(arguments.out, "w") as handle:
            for line in top.header:
                handle.write(line + "\n")
            handle.write("\n")
            for net in top.nets + written_blocks:
                write_net(handle, net)
    except (SpefError, OSError, ValueError) as error:
        sys.exit(f"flat_spef: {error}")
    print(f"flat_spef: {len(top.nets)} top nets, {joined} joined with a block's port net, "
          f"{len(written_blocks)} block nets, to {arguments.out}")


if __name__ == "__main__":
    main()
