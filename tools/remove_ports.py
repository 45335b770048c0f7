#!/usr/bin/env python3
"""Copy a flat gate netlist with the named ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port} in {source}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        if len(kept) == len(names):
            sys.exit(f"remove_ports.py: {port} is not in the port list of {source}")
        text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
