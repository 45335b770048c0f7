#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - size))
        return handle.read()


# FORMAT CHECKS
# Each returns a fault, or None. Only the start and end of a file are read,
# since a GDS or SPEF runs to tens of megabytes.
def check_gds(path, level):
    return None if head(path, 4) == GDS_HEADER else "no GDS header record"


def check_lef(path, level):
    text = path.read_text(errors="replace")
    if not re.search(rf"^MACRO\s+{level}\s*$", text, re.M):
        return f"no MACRO {level}"
    if not re.search(r"^END LIBRARY", text, re.M):
        return "no END LIBRARY"
    return None


def check_liberty(path, level):
    start = head(path).decode(errors="replace")
    if not re.search(r"^\s*library\s*\(", start, re.M):
        return "no library group"
    return None


def check_verilog(path, level):
    text = path.read_text(errors="replace")
    if not re.search(rf"^module\s+{level}\b", text, re.M):
        return f"no module {level}"
    if "endmodule" not in tail(path).decode(errors="replace"):
        return "no endmodule at the end"
    return None


def check_spef(path, level):
    start = head(path).decode(errors="replace")
    if not start.startswith("*SPEF"):
        return "no *SPEF header"
    if not re.search(rf'^\*DESIGN\s+"?{level}"?', start, re.M):
        return f"*DESIGN is not {level}"
    return None


def check_sdc(path, level):
    text = path.read_text(errors="replace")
    if "create_clock" not in text:
        return "no create_clock"
    sourced = [line for line in text.splitlines() if re.match(r"\s*source\b", line)]
    if sourced:
        return f"sources a file: {sourced[0].strip()}"
    return None


def check_def(path, level):
    text = path.read_text(errors="replace")
    if not re.search(rf"^DESIGN\s+{level}\s*;", text, re.M):
        return f"no DESIGN {level}"
    if not re.search(r"^END DESIGN", text, re.M):
        return "no END DESIGN"
    return None


def check_text(path, level):
    return None


CHECKS = {
    ".gds": check_gds,
    ".lef": check_lef,
    ".lib": check_liberty,
    ".v": check_verilog,
    ".spef": check_spef,
    ".sdc": check_sdc,
    ".def": check_def,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="design name that each view must carry")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    faults = 0
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            fault = "missing"
        elif path.stat().st_size == 0:
            fault = "empty"
        else:
            fault = CHECKS.get(path.suffix, check_text)(path, args.level)
        if fault:
            print(f"FAIL  {path}: {fault}")
            faults += 1
    if faults:
        print(f"views {args.level}: {faults} of {len(args.files)} views missing, empty or unreadable")
        return 1
    print(f"views {args.level}: {len(args.files)} views present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
