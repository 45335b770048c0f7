#!/usr/bin/env python3
"""Copy the paths to the named endpoints out of a timing report.

Writes the self-test's short path reports from a hand-off timing session's
output-port reports (see tests/cases/handoff/README.rst)."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    blocks = re.split(r"\n(?=Startpoint: )", Path(args.report).read_text())
    kept = {}
    for block in blocks:
        match = re.search(r"^Endpoint: (\S+) ", block, re.M)
        if block.startswith("Startpoint: ") and match and match.group(1) in args.ports:
            kept[match.group(1)] = block.rstrip() + "\n\n"
    missing = [port for port in args.ports if port not in kept]
    if missing:
        sys.exit(f"path_excerpt: {args.report}: no path to {', '.join(missing)}")
    Path(args.out).write_text("".join(kept[port] for port in args.ports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
