#!/usr/bin/env python3
"""List the spare groups of a placed or routed DEF and hold them to the stated count and distance."""
import argparse
import os
import re
import sys

ROLES = ("tielo0", "tielo1", "tiehi", "inv0", "inv1", "nand2", "nor2", "buf", "a22oi", "mux2", "flop", "buf4")
NAME = re.compile(r"^spare_(\d+)_(\w+)$")


class TableError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(SPARE_\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("SPARE_GROUPS", "SPARE_FLOPS", "SPARE_DISTANCE"):
        if name not in settings:
            raise TableError(f"{path} does not set {name}")
    return int(settings["SPARE_GROUPS"]), int(settings["SPARE_FLOPS"]), float(settings["SPARE_DISTANCE"])


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise TableError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise TableError(f"{path} has no units")
    scale = float(units.group(1))
    cells = {}
    for item in section(text, "COMPONENTS").split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            raise TableError(f"unplaced or unread component: {item[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise TableError(f"no LEF size for {master}")
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    blocked = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for item in (match.group(1).split(";") if match else []):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                blocked.append([int(value) / scale for value in box])
    nets = []
    for item in section(text, "NETS").split(";"):
        head = item.split("+")[0]
        members = re.findall(r"\( (\S+) (\S+) \)", head)
        name = head.split()[1] if len(head.split()) > 1 else ""
        if members:
            nets.append((name.replace("\\", ""), [(member.replace("\\", ""), pin) for member, pin in members]))
    return cells, nets, blocked


def groups_of(cells):
    groups = {}
    for name, cell in cells.items():
        match = NAME.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name,) + cell
    return groups


def centre(cell, sizes):
    master, x, y, _ = cell
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def check(def_path, level, config, lefs, out):
    stated, flops_stated, limit = read_settings(config)
    sizes = read_sizes(lefs)
    cells, nets, blocked = read_def(def_path, sizes)
    groups = groups_of(cells)
    failures = []
    if not groups:
        raise TableError(f"{def_path} holds no spare group")
    if len(groups) != stated:
        failures.append(f"{len(groups)} spare groups in the DEF, {stated} stated")
    flops = sum(1 for members in groups.values() if "flop" in members)
    if flops != flops_stated:
        failures.append(f"{flops} spare flops in the DEF, {flops_stated} stated")
    for index, members in sorted(groups.items()):
        missing = [role for role in ROLES if role not in members]
        extra = [role for role in members if role not in ROLES]
        if missing or extra:
            failures.append(f"group {index} lacks {' '.join(missing) or '-'} and has {' '.join(extra) or '-'} besides")

    # DISTANCE
    # Every net with a cell in the standard-cell area must have a group centre
    # within the stated distance of one of those cells, in x plus y. Cells
    # inside placement blockages (repeaters in the top's channels, port
    # buffers beside the engine's end macros) stand where no group may, and
    # are not judged.
    centres = []
    for members in groups.values():
        points = [centre(cell[1:], sizes) for role, cell in members.items()]
        xs = [point[0] for point in points]
        centres.append(((min(xs) + max(xs)) / 2, sum(point[1] for point in points) / len(points)))
    nearest = {}
    worst = (0.0, "")
    judged = 0
    for name, pins in nets:
        best = None
        for member in sorted({member for member, _ in pins}):
            if NAME.match(member) or member not in cells:
                continue
            master = cells[member][0]
            if master.startswith(("sg13g2_fill", "sg13g2_decap")) or not master.startswith("sg13g2_"):
                continue
            if member not in nearest:
                x, y = centre(cells[member], sizes)
                if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked):
                    nearest[member] = None
                else:
                    nearest[member] = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if nearest[member] is None:
                continue
            if best is None or nearest[member] < best:
                best = nearest[member]
        if best is None or NAME.match(name):
            continue
        judged += 1
        if best > worst[0]:
            worst = (best, name)
    print(f"spares {level}: {len(groups)} groups ({stated} stated), {flops} with a flop ({flops_stated} stated)")
    print(f"spares {level}: {judged} nets judged, farthest {worst[0]:.1f} um from a group ({worst[1]}), limit {limit:.1f} um")
    if worst[0] > limit:
        failures.append(f"net {worst[1]} lies {worst[0]:.1f} um from the nearest spare group, over {limit:.1f} um")

    # USE
    # A spare cell is in use once a net of the design reaches it; a free one
    # sits on its own group's tie nets alone, and a free flop on the clock.
    used = {}
    for name, pins in nets:
        if NAME.match(name):
            continue
        for member, pin in pins:
            if NAME.match(member) and pin != "CLK":
                used.setdefault(member, []).append(name)
    if used:
        for member in sorted(used):
            print(f"spares {level}: {member} in use on {', '.join(sorted(used[member]))}")
    print(f"spares {level}: {len(used)} spare cells in use")

    if out:
        with open(out, "w") as table:
            table.write("group\tcell\tinstance\tx_um\ty_um\tlevel\tstate\tnets\n")
            for index, members in sorted(groups.items()):
                for role in ROLES:
                    if role in members:
                        name, master, x, y, _ = members[role]
                        state = "used" if name in used else "free"
                        table.write(f"{index}\t{master}\t{name}\t{x:.2f}\t{y:.2f}\t{level}\t{state}\t{','.join(sorted(used.get(name, []))) or '-'}\n")
        print(f"spares {level}: {sum(len(members) for members in groups.values())} cells listed in {out}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings, with SPARE_GROUPS, SPARE_FLOPS and SPARE_DISTANCE")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files (the kit's cells are read by default)")
    parser.add_argument("--out", help="the hand-off table to write")
    arguments = parser.parse_args()
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] + arguments.lef
    try:
        for path in [arguments.def_path, arguments.config] + lefs:
            if not os.path.isfile(path):
                raise TableError(f"missing input {path}")
        failures = check(arguments.def_path, arguments.level, arguments.config, lefs, arguments.out)
    except (TableError, OSError, ValueError) as error:
        print(f"SPARE TABLE ERROR: {error}")
        sys.exit(2)
    for failure in failures:
        print(f"FAIL {failure}")
    print("SPARE TABLE " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
