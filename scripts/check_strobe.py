#!/usr/bin/env python3
"""Hold the scan protocol's output strobes to the timing of the outputs.

For each waveform table of the protocol (shift, capture) the hand-off timing
session of the matching mode reported the worst late and early path to every
output at the slow and fast corners. Each path is moved onto the table's
waveform: a path launched by the rising edge of clk starts at the table's
rise, one launched by the falling edge at the table's fall, and a late path
starts one period earlier than the strobe that reads it.

For every output and corner the check takes:

* valid by: the latest time at which sign-off holds the output settled, the
  late path's required time (capture edge, reference latency, output budget
  and setup uncertainty) on the table's rise, or the path's own arrival if
  that were later;
* changes at: the earliest time at which the next clock edge can move the
  output, the early path's arrival, and for paths launched by the rising edge
  no later than its required time (reference latency, early budget and hold
  uncertainty) on the table's rise.

The strobe must lie at least the margin after every output's valid-by time
and before its change, and ahead of the clock's rise in its cycle, so that a
zero-delay pattern reads what the part shows. Outputs clocked by a clock that
the protocol holds still are listed and not judged. A missing report, a path
that cannot be read, an output with no path, or a path captured at another
edge than the check expects fails the check.
"""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what}: {text!r} is not a number")


def nanoseconds(text, what):
    match = re.fullmatch(r"\s*'?\s*([-0-9.eE+]+)\s*ns\s*'?\s*", text)
    if not match:
        raise CheckError(f"{what}: {text!r} is not a time in ns")
    return number(match.group(1), what)


# PROTOCOL
def read_tables(path):
    text = Path(path).read_text()
    timing = re.search(r"\bTiming\s*\{(.*?)\n\}", text, re.S)
    if not timing:
        raise CheckError(f"{path}: no Timing block")
    tables = {}
    for match in re.finditer(r'WaveformTable\s+"([^"]+)"\s*\{(.*?)\n    \}', timing.group(1), re.S):
        name, body = match.groups()
        period = re.search(r"Period\s+('[^']*')\s*;", body)
        strobe = re.search(r'"_po"\s*\{\s*LHX\s*\{\s*\'0ns\'\s*X;\s*(\'[^\']*\')\s*L/H/X;\s*\}\s*\}', body)
        clock = re.search(r'"clk"\s*\{\s*P\s*\{\s*\'0ns\'\s*D;\s*(\'[^\']*\')\s*U;\s*(\'[^\']*\')\s*D;\s*\}\s*\}', body)
        if not (period and strobe and clock):
            raise CheckError(f"{path}: waveform table {name}: period, _po strobe or clk pulse not found")
        table = {
            "period": nanoseconds(period.group(1), f"{name} period"),
            "strobe": nanoseconds(strobe.group(1), f"{name} strobe"),
            "rise": nanoseconds(clock.group(1), f"{name} clk rise"),
            "fall": nanoseconds(clock.group(2), f"{name} clk fall"),
        }
        if not 0 < table["rise"] < table["fall"] <= table["period"]:
            raise CheckError(f"{path}: waveform table {name}: clk pulse {table['rise']} to {table['fall']} ns "
                             f"does not lie inside the period of {table['period']} ns")
        tables[name] = table
    if not tables:
        raise CheckError(f"{path}: no waveform table")
    signals = re.search(r"\bSignals\s*\{(.*?)\n\}", text, re.S)
    if not signals:
        raise CheckError(f"{path}: no Signals block")
    directions = dict(re.findall(r'"([^"]+)"\s+(In|Out|InOut)\b', signals.group(1)))
    groups = {}
    block = re.search(r"\bSignalGroups\s*\{(.*?)\n\}", text, re.S)
    if not block:
        raise CheckError(f"{path}: no SignalGroups block")
    for match in re.finditer(r'"([^"]+)"\s*=\s*\'(.*?)\'', block.group(1), re.S):
        groups[match.group(1)] = re.findall(r'"([^"]+)"', match.group(2))
    # Which outputs each table strobes: every V under a W of that table that
    # gives a group or signal an expected value (#, L, H) rather than X.
    procedures = re.search(r"\bProcedures\s*\{(.*?)\n\}", text, re.S)
    if not procedures:
        raise CheckError(f"{path}: no Procedures block")
    strobed = {name: set() for name in tables}
    for procedure in re.finditer(r'\n    "([^"]+)"\s*\{(.*?)\n    \}', procedures.group(1), re.S):
        current = None
        for statement in re.finditer(r'W\s+"([^"]+)"\s*;|\bV\s*\{([^{}]*)\}', procedure.group(2)):
            if statement.group(1):
                current = statement.group(1)
                if current not in tables:
                    raise CheckError(f"{path}: procedure {procedure.group(1)} names table {current}, which is not defined")
                continue
            for signal, value in re.findall(r'"([^"]+)"\s*=\s*([^;]*);', statement.group(2)):
                if re.search(r"[#LH]", value.replace("\\r", "")):
                    if current is None:
                        raise CheckError(f"{path}: procedure {procedure.group(1)} strobes before any W")
                    members = groups.get(signal, [signal])
                    if any(member not in directions for member in members):
                        raise CheckError(f"{path}: procedure {procedure.group(1)} assigns {signal}, "
                                         "which names no signal")
                    strobed[current].update(m for m in members if directions[m] != "In")
    if not any(strobed.values()):
        raise CheckError(f"{path}: no procedure strobes an output")
    fixed = {}
    for procedure in re.finditer(r'\n    "([^"]+)"\s*\{(.*?)\n    \}', procedures.group(1), re.S):
        held = set()
        for statement in re.finditer(r'\bF\s*\{([^{}]*)\}', procedure.group(2)):
            held.update(signal for signal, value in re.findall(r'"([^"]+)"\s*=\s*([01])\s*;', statement.group(1)))
        fixed[procedure.group(1)] = held
    return tables, strobed, fixed


# PATH REPORTS
EDGE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
ENDPOINT = re.compile(r"^Endpoint: (\S+) \(output port clocked by (\S+)\)\s*$")
STARTPOINT = re.compile(r"^Startpoint: (\S+) \((.*)\)\s*$")
MARK = re.compile(r"^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")


def read_paths(path, delay_type):
    report = Path(path)
    if not report.is_file():
        raise CheckError(f"{path}: missing")
    blocks = re.split(r"\n(?=Startpoint: )", report.read_text())
    paths = {}
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        # A long startpoint name puts its kind on the next line
        head = lines[0] + (" " + lines[1].strip() if len(lines) > 1 and lines[1].startswith(" ") else "")
        start = STARTPOINT.match(head)
        end = next((ENDPOINT.match(line) for line in lines if line.startswith("Endpoint: ")), None)
        kind = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:")), None)
        if not (start and end and kind == delay_type):
            raise CheckError(f"{path}: a {delay_type} path whose start, end or type cannot be read:\n{block[:300]}")
        if "input port" in start.group(2):
            raise CheckError(f"{path}: {end.group(1)} is reached from input {start.group(1)}, "
                             "which the check does not move onto the waveform")
        edges = [EDGE.match(line) for line in lines if EDGE.match(line)]
        marks = {}
        for line in lines:
            mark = MARK.match(line)
            if mark:
                key = mark.group(2).split(" (")[0]
                marks.setdefault(key, number(mark.group(1), f"{path}: {end.group(1)}"))
        arrival, required, slack = (marks.get(key) for key in ("data arrival time", "data required time", "slack"))
        if len(edges) != 2 or arrival is None or required is None or slack is None:
            raise CheckError(f"{path}: {end.group(1)}: launch and capture edges, arrival, required time "
                             "or slack not found")
        port = end.group(1)
        if port in paths:
            raise CheckError(f"{path}: {port} has two paths")
        paths[port] = {
            "clock": end.group(2),
            "launch": (edges[0].group(3), edges[0].group(4), number(edges[0].group(2), path)),
            "capture": (edges[1].group(3), edges[1].group(4), number(edges[1].group(2), path)),
            "arrival": arrival, "required": required, "slack": slack,
        }
    if not paths:
        raise CheckError(f"{path}: no path")
    return paths


# WINDOWS
def window(port, late, early, table, clock, corner, mode):
    where = f"{mode} {corner} {port}"
    period, rise, fall = table["period"], table["rise"], table["fall"]
    # The late path: launched one cycle ahead of the strobe, captured at the
    # next rising edge, which the table places at its rise.
    launch_clock, launch_edge, launch_time = late["launch"]
    capture_clock, capture_edge, capture_time = late["capture"]
    if launch_clock != clock or capture_clock != clock:
        raise CheckError(f"{where}: late path from {launch_clock} to {capture_clock}, not {clock}")
    if capture_edge != "rise":
        raise CheckError(f"{where}: late path captured at a {capture_edge} edge")
    if (abs(capture_time - period) > 0.0005 or not 0 <= launch_time < capture_time
            or launch_edge == "rise" and launch_time != 0.0):
        raise CheckError(f"{where}: late path from {launch_edge} at {launch_time} ns to rise at {capture_time} ns "
                         f"is not one cycle of the table's {period} ns")
    edge = rise if launch_edge == "rise" else fall
    settled = edge - period + (late["arrival"] - launch_time)
    valid = max(rise + (late["required"] - capture_time), settled)
    # The early path: launched in the strobe's own cycle.
    launch_clock, launch_edge, launch_time = early["launch"]
    capture_clock, capture_edge, capture_time = early["capture"]
    if launch_clock != clock or capture_clock != clock or capture_edge != "rise" or capture_time != 0.0:
        raise CheckError(f"{where}: early path not held against the rising edge of {clock} at 0 ns")
    edge = rise if launch_edge == "rise" else fall
    moves = edge + (early["arrival"] - launch_time)
    change = min(moves, rise + early["required"]) if launch_edge == "rise" else moves
    return {"valid": valid, "settled": settled, "change": change, "moves": moves,
            "late_slack": late["slack"], "early_slack": early["slack"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stil", help="the scan protocol")
    parser.add_argument("--mode", action="append", required=True, metavar="TABLE=PREFIX",
                        help="waveform table and the folder of its mode's sessions, CORNER.txt.outputs_max.rpt beside "
                             "CORNER.txt.outputs_min.rpt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--held-clock", action="append", default=[], help="a clock that the protocol holds still")
    parser.add_argument("--margin-ns", type=float, required=True)
    parser.add_argument("--table", help="write every output's window here")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        tables, strobed, fixed = read_tables(args.stil)
        for clock in args.held_clock:
            loose = [name for name, held in fixed.items() if clock not in held]
            if loose:
                raise CheckError(f"{args.stil}: {clock} is taken as held, but procedures {', '.join(loose)} "
                                 "do not fix it")
        for item in args.mode:
            if "=" not in item:
                raise CheckError(f"--mode {item}: expected TABLE=PREFIX")
            name, prefix = item.split("=", 1)
            if name not in tables:
                raise CheckError(f"{args.stil}: no waveform table {name}")
            table = tables[name]
            strobe = table["strobe"]
            outputs = sorted(strobed[name])
            if not outputs:
                failures.append(f"{name}: no procedure strobes an output under this table")
            print(f"{name}: {len(outputs)} outputs strobed")
            if not 0 < strobe < table["rise"]:
                failures.append(f"{name}: strobe at {strobe} ns does not lie between the inputs' change at 0 ns "
                                f"and the clk rise at {table['rise']} ns")
            for corner in args.corners:
                late = read_paths(f"{prefix}/{corner}.txt.outputs_max.rpt", "max")
                early = read_paths(f"{prefix}/{corner}.txt.outputs_min.rpt", "min")
                tightest = None
                for port in outputs:
                    if port not in late or port not in early:
                        failures.append(f"{name} {corner}: output {port} has no timed path")
                        continue
                    if late[port]["clock"] in args.held_clock:
                        rows.append((name, corner, port, "held", late[port]["clock"]))
                        continue
                    w = window(port, late[port], early[port], table, args.clock, corner, name)
                    before, after = strobe - w["valid"], w["change"] - strobe
                    rows.append((name, corner, port, f"{w['settled']:.4f}", f"{w['valid']:.4f}", f"{strobe:.4f}",
                                 f"{w['change']:.4f}", f"{w['moves']:.4f}", f"{before:.4f}", f"{after:.4f}"))
                    if before < args.margin_ns:
                        failures.append(f"{name} {corner}: strobe at {strobe} ns lies {before:.4f} ns after {port} "
                                        f"is held valid ({w['valid']:.4f} ns), under the margin of {args.margin_ns} ns")
                    if after < args.margin_ns:
                        failures.append(f"{name} {corner}: strobe at {strobe} ns lies {after:.4f} ns before {port} "
                                        f"can change ({w['change']:.4f} ns), under the margin of {args.margin_ns} ns")
                    least = min(before, after)
                    if tightest is None or least < tightest[0]:
                        tightest = (least, port, before, after)
                if tightest:
                    print(f"{name} {corner}: strobe {strobe} ns, tightest {tightest[1]}: "
                          f"{tightest[2]:.4f} ns after valid, {tightest[3]:.4f} ns before change")
    except CheckError as error:
        failures.append(str(error))
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as out:
            out.write("table\tcorner\toutput\tsettled_ns\tvalid_by_ns\tstrobe_ns\tchange_at_ns\tmoves_ns\t"
                      "after_valid_ns\tbefore_change_ns\n")
            for row in rows:
                out.write("\t".join(row) + "\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"check_strobe: FAIL ({len(failures)} findings)")
        return 1
    print(f"check_strobe: PASS ({len(rows)} outputs and corners, margin {args.margin_ns} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
