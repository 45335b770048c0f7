#!/usr/bin/env python3
"""Write a design description whose files and cases are those of a patched copy."""
import argparse
import json
import pathlib
import sys

ROOTS = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path, copy):
    if any(path == root.rstrip("/") or path.startswith(root) for root in ROOTS):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the frozen design")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = args.copy.rstrip("/")
    count = 0
    for section in (design, design.get("bench") or {}):
        for key in ("files", "inc", "data"):
            if section.get(key):
                section[key] = [moved(path, copy) for path in section[key]]
                count += sum(path.startswith(copy + "/") for path in section[key])
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], copy)
    bench = design.get("bench")
    if bench and bench.get("plusargs"):
        bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + (bench or {}).get("files", []) if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"eco_design: missing in the copy: {', '.join(missing)}")
    if count == 0:
        sys.exit("eco_design: no file of the design lies in the copy")
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {count} paths into {copy}")


if __name__ == "__main__":
    main()
