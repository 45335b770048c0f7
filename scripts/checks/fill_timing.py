#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

# Metal fill stands on datatype 22 of each metal layer
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL_DATATYPE = 22


class CheckError(Exception):
    pass


# FILL SHAPES
def read_top(db, path, name):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(name)
    if top is None or not top.is_top():
        names = ", ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"{path}: no top cell {name} (top cells: {names})")
    return layout, top


def fill_regions(db, layout, cell):
    regions = {}
    for number, name in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None and not cell.shapes(index).is_empty():
            regions[name] = db.Region(cell.shapes(index))
    return regions


def shapes(arguments):
    import klayout.db as db

    layout, top = read_top(db, arguments.gds, arguments.top)
    own = fill_regions(db, layout, top)
    outline = top.bbox()

    # The host's own fill over each instance of this level, in this level's
    # coordinates. Every instance gets the union of all of them, which bounds
    # the fill of each.
    hosted = {}
    instances = 0
    if arguments.host:
        host, host_top = read_top(db, arguments.host, arguments.host_top)
        if abs(host.dbu - layout.dbu) > 1e-12:
            raise CheckError(f"{arguments.host}: database unit {host.dbu} against {layout.dbu}")
        host_fill = fill_regions(db, host, host_top)
        for instance in host_top.each_inst():
            if instance.cell.name != arguments.top:
                continue
            if instance.size() > 1:
                raise CheckError(f"{arguments.host}: {arguments.top} is placed as an array")
            place = instance.cplx_trans
            for name, region in host_fill.items():
                inside = region & db.Region(place * outline)
                hosted.setdefault(name, db.Region()).insert(inside.transformed(place.inverted()))
            instances += 1
        if instances == 0:
            raise CheckError(f"{arguments.host}: {arguments.host_top} has no instance of {arguments.top}")

    # A polygon is cut into rectangles, as the extractor reads boxes alone
    counts = {}
    areas = {}
    from_host = {}
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        for name in FILL_LAYERS.values():
            region = own.get(name, db.Region())
            if name in hosted:
                from_host[name] = (hosted[name] - region).area()
                region = (region + hosted[name]).merged()
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                for piece in pieces:
                    if not piece.is_box():
                        raise CheckError(f"fill on {name} at {piece.bbox().to_dtype(layout.dbu)} is no Manhattan shape")
                    box = piece.bbox().to_dtype(layout.dbu)
                    handle.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                    counts[name] = counts.get(name, 0) + 1
                    areas[name] = areas.get(name, 0.0) + box.area()
    if not counts:
        raise CheckError(f"{arguments.gds}: {arguments.top} holds no metal fill on datatype {FILL_DATATYPE}")
    extent = outline.to_dtype(layout.dbu).area()
    for name in FILL_LAYERS.values():
        if name in counts:
            hosted_note = f", {100 * from_host[name] * layout.dbu ** 2 / extent:5.2f}% only from the host" \
                if name in from_host else ""
            print(f"fill shapes {arguments.top} {name:9s} {counts[name]:9d} rectangles, "
                  f"{100 * areas[name] / extent:6.2f}% of the layout's extent{hosted_note}")
    print(f"fill shapes {arguments.top}: {sum(counts.values())} rectangles to {arguments.out}"
          + (f", with the fill over {instances} instance{'s' if instances != 1 else ''} in {arguments.host_top}" if instances else ""))


# PARASITICS
CAP_UNITS = {"PF": 1000.0, "FF": 1.0, "NF": 1.0e6}


def plain(name):
    return name.replace("\\", "")


def read_spef(path, drivers=False):
    """Total capacitance of each net in fF and, with drivers, the net that
    each output pin or input port drives, keyed as a path report names it."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    names = {}
    caps = {}
    driven = {}
    pins = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*C_UNIT":
                scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if scale is None:
                    raise CheckError(f"{path}:{number}: a net ahead of *C_UNIT")
                net = plain(names.get(words[1], words[1]))
                caps[net] = float(words[2]) * scale
                section = "net"
            elif keyword == "*CONN":
                section = "conn"
            elif keyword in ("*CAP", "*RES", "*END"):
                section = "net"
            elif section == "names" and len(words) == 2:
                names[keyword] = words[1]
            elif section == "conn" and drivers:
                head, colon, pin = words[1].partition(":")
                head = plain(names.get(head, head))
                if keyword == "*P" and words[2] == "I":
                    driven[head] = net
                elif keyword == "*I":
                    pins.setdefault(net, []).append((head, pin))
                    if words[2] == "O":
                        driven[f"{head}/{pin}"] = net
    if not caps:
        raise CheckError(f"{path} holds no net")
    return (caps, driven, pins) if drivers else (caps, driven)


def corners(arguments):
    raw = arguments.raw.read_text() if arguments.raw.is_file() else None
    if raw is None:
        raise CheckError(f"{arguments.raw} is missing")
    scales = dict(entry.split("=") for entry in arguments.scale)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for corner in arguments.corners:
        if arguments.like:
            reference = arguments.like / f"{corner}.spef"
            if not reference.is_file():
                raise CheckError(f"{reference} is missing")
            with open(reference) as handle:
                unit = next((line for line in handle if line.startswith("*C_UNIT")), None)
            if unit is None:
                raise CheckError(f"{reference} gives no *C_UNIT")
        elif corner in scales:
            unit = f"*C_UNIT {scales[corner]} PF\n"
        else:
            raise CheckError(f"no capacitance scale for {corner}")
        text, count = re.subn(r"^\*C_UNIT 1 PF\n", unit, raw, count=1, flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"{arguments.raw}: no *C_UNIT 1 PF line")
        (arguments.out / f"{corner}.spef").write_text(text)
        print(f"fill parasitics {arguments.out / corner}.spef: {unit.strip()}")


# SAME EXTRACTION AS SIGN-OFF
def parity(arguments):
    rows = []
    for corner in arguments.corners:
        own, _ = read_spef(arguments.own / f"{corner}.spef")
        signed, _ = read_spef(arguments.signoff / f"{corner}.spef")
        if set(own) != set(signed):
            extra = sorted(set(own) - set(signed))[:3]
            lost = sorted(set(signed) - set(own))[:3]
            raise CheckError(f"{arguments.level} {corner}: the nets differ from sign-off's "
                             f"(only here: {extra}, only in sign-off's: {lost})")
        worst = max(signed, key=lambda net: abs(own[net] - signed[net]) / max(signed[net], 1e-6))
        apart = 100 * abs(own[worst] - signed[worst]) / max(signed[worst], 1e-6)
        rows.append((f"parity {arguments.level} {corner}", apart <= arguments.tolerance_pct,
                     f"{len(own)} nets, largest difference {apart:.4f}% ({worst}: {own[worst]:.4f} "
                     f"against {signed[worst]:.4f} fF), limit {arguments.tolerance_pct}%"))
    return report(rows, "extraction against sign-off")


# CAPACITANCE ADDED BY FILL
def delta(arguments):
    unfilled, _ = read_spef(arguments.unfilled)
    filled, _ = read_spef(arguments.filled)
    if not arguments.wires.is_file():
        raise CheckError(f"{arguments.wires} is missing")
    lengths = {}
    for number, line in enumerate(arguments.wires.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{arguments.wires}:{number}: unparsed line: {line}")
        lengths.setdefault(plain(fields[0]), {})[fields[1]] = float(fields[2])

    # Nets by the layer that holds most of their wire
    groups = {}
    for net, layers in lengths.items():
        if net not in unfilled or net not in filled or unfilled[net] <= 0:
            continue
        total = sum(layers.values())
        layer = max(layers, key=layers.get)
        if total >= arguments.least_um and layers[layer] >= arguments.share * total:
            groups.setdefault(layer, []).append((net, total, unfilled[net], filled[net]))
    rows = []
    for layer in sorted(groups, key=lambda name: list(FILL_LAYERS.values()).index(name)
                        if name in FILL_LAYERS.values() else 99):
        nets = groups[layer]
        changes = sorted(100 * (after - before) / before for _, _, before, after in nets)
        longest = sorted(nets, key=lambda entry: -entry[1])[: arguments.samples]
        rows.append((layer, len(nets), statistics.median(changes), changes[int(0.9 * (len(changes) - 1))],
                     changes[-1], longest))
    added = sum(filled[net] - unfilled[net] for net in unfilled if net in filled)
    with open(arguments.table, "w") as handle:
        handle.write(f"# {arguments.level}: nets with at least {100 * arguments.share:.0f}% of their wire "
                     f"on one layer and {arguments.least_um:g} um of wire in all\n")
        handle.write("layer\tnets\tmedian_pct\tp90_pct\tmax_pct\tsample_net\twire_um\tunfilled_fF\tfilled_fF\n")
        for layer, count, median, high, top, longest in rows:
            for net, total, before, after in longest:
                handle.write(f"{layer}\t{count}\t{median:.1f}\t{high:.1f}\t{top:.1f}\t{net}\t{total:.0f}\t"
                             f"{before:.2f}\t{after:.2f}\n")
    print(f"fill capacitance {arguments.level}, nominal: {sum(unfilled.values()):.0f} fF unfilled, "
          f"{added:+.0f} fF with fill over {len(unfilled)} nets")
    for layer, count, median, high, top, longest in rows:
        net, total, before, after = longest[0]
        print(f"      {layer:9s} {count:6d} nets: median {median:+5.1f}%, 90% {high:+5.1f}%, max {top:+6.1f}%; "
              f"longest {net} ({total:.0f} um) {before:.1f} to {after:.1f} fF")
    return 0


def report(rows, name):
    for label, passed, detail in rows:
        print(f"{'PASS' if passed else 'FAIL'}  {label:40s} {detail}")
    failed = sum(1 for _, passed, _ in rows if not passed)
    print(f"{'FAIL' if failed else 'PASS'} {name}: {failed} of {len(rows)} items fail")
    return 1 if failed else 0


# WORST PATHS
PATH_PIN = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)\s+\(")
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def worst_path(path):
    """Slack, ends and pins (launch or capture side) of the worst path in a
    report of several paths."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"from": line.split()[1], "pins": [], "part": "launch", "slack": None}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["to"] = line.split()[1]
        elif "data arrival time" in line and current["part"] == "launch":
            current["part"] = "capture"
        elif "data required time" in line:
            current["part"] = "done"
        elif (match := PATH_SLACK.match(line)):
            current["slack"] = float(match.group(1))
        elif (match := PATH_PIN.match(line)) and current["part"] != "done":
            current["pins"].append((current["part"], plain(match.group(1))))
    paths = [entry for entry in paths if entry["slack"] is not None]
    if not paths:
        raise CheckError(f"{path} holds no path with a slack")
    return min(paths, key=lambda entry: entry["slack"])


def slack(folder, mode, corner, check):
    result = folder / f"{mode}_{corner}.txt"
    if not result.is_file():
        raise CheckError(f"{result} is missing: the timing session did not finish")
    for line in result.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == f"{check}_slack_ns":
            return float(words[1])
    raise CheckError(f"{result} gives no {check}_slack_ns")


def table(arguments):
    checks = [(mode, corner, check) for mode in arguments.modes
              for corner, names in ((arguments.slow, ("setup", "hold")), (arguments.fast, ("hold",)))
              for check in names]
    rows = [(mode, corner, check, slack(arguments.unfilled, mode, corner, check),
             slack(arguments.filled, mode, corner, check)) for mode, corner, check in checks]

    # Nets of each worst path with fill, and their capacitance both ways
    spefs = {}
    paths = []
    for mode, corner, check in checks:
        if corner not in spefs:
            before, _ = read_spef(arguments.unfilled / "spef" / f"{corner}.spef")
            after, driven, pins = read_spef(arguments.filled / "spef" / f"{corner}.spef", drivers=True)
            spefs[corner] = (before, after, driven, pins)
        before, after, driven, pins = spefs[corner]
        worst = worst_path(arguments.filled / f"{mode}_{corner}_{check}.rpt")
        nets = []
        for part, pin in worst["pins"]:
            net = driven.get(pin)
            if net is not None and net not in [entry[1] for entry in nets]:
                if net not in before:
                    raise CheckError(f"{net} has no parasitics without fill")
                nets.append((part, net, before[net], after[net]))
        paths.append((mode, corner, check, worst, nets))

    lines = ["Flat timing with sign-off parasitics (unfilled) and with fill, worst slack in ns", "",
             f"{'mode':8s} {'corner':16s} {'check':6s} {'unfilled':>9s} {'filled':>9s} {'change':>8s}"]
    for mode, corner, check, before, after in rows:
        lines.append(f"{mode:8s} {corner:16s} {check:6s} {before:9.3f} {after:9.3f} {after - before:+8.3f}")
    lines += ["", "Nets of the worst path with fill, capacitance in fF", ""]
    for mode, corner, check, worst, nets in paths:
        lines.append(f"{mode} {corner} {check}: slack {worst['slack']:.3f} ns, {worst['from']} to {worst['to']}")
        for part, net, before, after in nets:
            lines.append(f"    {part:8s} {net:60s} {before:9.2f} {after:9.2f} {after - before:+8.2f}")
        lines.append("")
    arguments.out.write_text("\n".join(lines))
    print("\n".join(lines[: len(rows) + 3]))

    # Nets that fill slowed, by level, for a wider fill keep-out. A top net
    # that enters an engine goes on inside as the net of the engine's pins
    # that it reaches, which are named as INSTANCE:PIN.
    if arguments.nets:
        instance = re.compile(r"^(u_engine\d+)/(.*)$")
        levels = {"clu_top": set(), "clu_engine": set()}
        for mode, corner, check, worst, nets in paths:
            pins = spefs[corner][3]
            for part, net, before, after in nets:
                if after <= before:
                    continue
                match = instance.match(net)
                levels["clu_engine" if match else "clu_top"].add(match.group(2) if match else net)
                for head, pin in pins.get(net, []) if not match else []:
                    inside = instance.match(head)
                    if inside:
                        levels["clu_engine"].add(f"{inside.group(2)}:{pin}")
        arguments.nets.mkdir(parents=True, exist_ok=True)
        for level, names in levels.items():
            (arguments.nets / f"{level}.txt").write_text("".join(f"{name}\n" for name in sorted(names)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("shapes", help="fill rectangles of a GDS")
    command.add_argument("gds", type=Path)
    command.add_argument("--top", required=True)
    command.add_argument("--host", type=Path, help="GDS of the level above, whose fill over this level's instances is added")
    command.add_argument("--host-top")
    command.add_argument("--out", type=Path, required=True)

    command = commands.add_parser("corners", help="corner SPEFs from one nominal extraction")
    command.add_argument("raw", type=Path)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--like", type=Path, help="folder of sign-off's SPEFs, whose capacitance unit each corner takes")
    command.add_argument("--scale", nargs="*", default=[], help="CORNER=FACTOR, where no sign-off SPEF stands")
    command.add_argument("--out", type=Path, required=True)

    command = commands.add_parser("parity", help="own extraction without fill against sign-off's")
    command.add_argument("level")
    command.add_argument("--own", type=Path, required=True)
    command.add_argument("--signoff", type=Path, required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--tolerance-pct", type=float, required=True)

    command = commands.add_parser("delta", help="capacitance that fill adds, by layer")
    command.add_argument("level")
    command.add_argument("--unfilled", type=Path, required=True)
    command.add_argument("--filled", type=Path, required=True)
    command.add_argument("--wires", type=Path, required=True)
    command.add_argument("--share", type=float, default=0.7)
    command.add_argument("--least-um", type=float, default=20.0)
    command.add_argument("--samples", type=int, default=3)
    command.add_argument("--table", type=Path, required=True)

    command = commands.add_parser("table", help="flat slack with and without fill")
    command.add_argument("--unfilled", type=Path, required=True)
    command.add_argument("--filled", type=Path, required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--slow", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--out", type=Path, required=True)
    command.add_argument("--nets", type=Path, help="folder for the nets that fill slowed, one file a level")

    arguments = parser.parse_args()
    handlers = {"shapes": shapes, "corners": corners, "parity": parity, "delta": delta, "table": table}
    try:
        return handlers[arguments.command](arguments) or 0
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL fill timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
