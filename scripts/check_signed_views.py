#!/usr/bin/env python3

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("pairs", nargs="+", help="VIEW=INPUT, a delivered view and the input that the run read")
    args = parser.parse_args()

    try:
        inputs = json.loads(Path(args.report).read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL signed views: no sign-off inputs in {args.report}: {error}")
        return 1
    faults = 0
    for pair in args.pairs:
        view, _, name = pair.partition("=")
        if name not in inputs:
            print(f"FAIL  {view}: the run read no {name}")
            faults += 1
        elif not Path(view).is_file():
            print(f"FAIL  {view}: missing")
            faults += 1
        elif digest(view) != inputs[name]:
            print(f"FAIL  {view}: differs from the {name} that the run read")
            faults += 1
    if faults:
        print(f"FAIL signed views: {faults} of {len(args.pairs)} views are not those of {args.report}")
        return 1
    print(f"PASS signed views: {len(args.pairs)} views are those of {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
