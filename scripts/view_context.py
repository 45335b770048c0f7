#!/usr/bin/env python3
"""Write a netlist that holds one instance of a block, each port wired to a port of the same name."""

import argparse
import re
import sys
from pathlib import Path


def ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        sys.exit(f"view_context: no module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    if not found:
        sys.exit(f"view_context: module {module} in {netlist} has no ports")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    declared = ports(arguments.netlist, arguments.module)
    names = [name for _, _, name in declared]
    lines = [f"module {arguments.module}_context ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {arguments.module} u_view (\n    {connections});", "endmodule", ""]
    arguments.out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
