#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

# LIMITS
LANES = 4
STREAMS = 4
OPEN_LABELS_DEFAULT = 128
CHARGE_MAX = 1023
COUNT_MAX = 63
SUM_MAX = (1 << 19) - 1
CENTROID_MAX = 8191
DROP_MAX = 65535
EVENT_MODULUS = 128
ALIGN_WINDOW = 64

KIND_HIT = 0
KIND_CONFIG = 1
KIND_MARKER = 2
KIND_RESERVED = 3

TARGET_ENGINE = 0
TARGET_TOP = 1

ADDR_STREAM_ENABLE = 0x00
ADDR_CHARGE_MIN = 0x01
ADDR_MIN_PIXELS = 0x00

STREAM_ENABLE_RESET = 0xF
CHARGE_MIN_RESET = 1
MIN_PIXELS_RESET = 1

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "engine" / "clu_engine_pkg.sv"


class ModelError(Exception):
    pass


# LANE WORDS
def hit_word(stream, column, row, charge, reserved=0):
    return ((reserved & 0x3F) << 24) | (stream << 22) | (column << 13) | (row << 4) | charge


def config_word(target, address, data, reserved=0):
    return (KIND_CONFIG << 30) | (target << 29) | ((reserved & 0x1F) << 24) | (address << 16) | (data & 0xFFFF)


def marker_word(event, reserved=0):
    return (KIND_MARKER << 30) | ((reserved & 0x7FFFFF) << 7) | (event % EVENT_MODULUS)


def reserved_word(payload=0):
    return (KIND_RESERVED << 30) | (payload & 0x3FFFFFFF)


def word_kind(word):
    return (word >> 30) & 0x3


def hit_fields(word):
    return (word >> 22) & 0x3, (word >> 13) & 0x1FF, (word >> 4) & 0x1FF, word & 0xF


def config_fields(word):
    return (word >> 29) & 0x1, (word >> 16) & 0xFF, word & 0xFFFF


def marker_event(word):
    return word & 0x7F


# OUTPUT WORDS
def centroid(weighted_sum, charge):
    if charge == 0:
        return 0
    return min((32 * weighted_sum + charge) // (2 * charge), CENTROID_MAX)


@dataclass(frozen=True)
class Record:
    stream: int
    charge: int
    count: int
    sum_row: int
    sum_column: int
    span: int
    sat: int
    closed_by: int = -1          # lane entry index of the word that closed it

    def output_word(self, event, lane):
        row = centroid(self.sum_row, self.charge)
        column = centroid(self.sum_column, self.charge)
        return ((event % EVENT_MODULUS) << 56) | (self.sat << 55) | (lane << 53) | (self.stream << 51) \
            | (row << 38) | (column << 25) | (self.charge << 15) | (self.count << 9) | self.span


def trailer_word(event, flags, drops):
    return (1 << 63) | ((event % EVENT_MODULUS) << 56) | (flags << 52) | min(drops, DROP_MAX)


def describe(word):
    event = (word >> 56) & 0x7F
    if word >> 63:
        return f"event {event:3d} trailer flags {(word >> 52) & 0xF:x} dropped {word & 0xFFFF}"
    row = (word >> 38) & 0x1FFF
    column = (word >> 25) & 0x1FFF
    return (f"event {event:3d} lane {(word >> 53) & 3} stream {(word >> 51) & 3} "
            f"row {row / 16:8.4f} column {column / 16:8.4f} charge {(word >> 15) & 0x3FF:4d} "
            f"count {(word >> 9) & 0x3F:2d} span {word & 0x1FF:3d} sat {(word >> 55) & 1}")


# CLUSTERS
@dataclass(eq=False)
class Cluster:
    stream: int
    first_column: int
    last_column: int
    labels: int = 0
    charge: int = 0
    count: int = 0
    sum_row: int = 0
    sum_column: int = 0
    parent: "Cluster" = None

    def root(self):
        node = self
        while node.parent is not None:
            node = node.parent
        return node

    def add(self, column, row, charge):
        self.charge += charge
        self.count += 1
        self.sum_row += charge * row
        self.sum_column += charge * column
        self.last_column = max(self.last_column, column)

    def absorb(self, other):
        other.parent = self
        self.labels += other.labels
        self.charge += other.charge
        self.count += other.count
        self.sum_row += other.sum_row
        self.sum_column += other.sum_column
        self.first_column = min(self.first_column, other.first_column)
        self.last_column = max(self.last_column, other.last_column)

    def record(self, closed_by):
        sat = int(self.count > COUNT_MAX or self.charge > CHARGE_MAX)
        return Record(self.stream, min(self.charge, CHARGE_MAX), min(self.count, COUNT_MAX),
                      min(self.sum_row, SUM_MAX), min(self.sum_column, SUM_MAX),
                      self.last_column - self.first_column, sat, closed_by)


class Engine:
    """Clustering of one lane, word by word, as the engine sees it."""

    def __init__(self, open_labels=OPEN_LABELS_DEFAULT):
        self.open_labels = open_labels
        self.stream_enable = STREAM_ENABLE_RESET
        self.charge_min = CHARGE_MIN_RESET
        self.staged = {}
        self.peak_labels = 0
        self._start_event()

    def _start_event(self):
        self.stream_enable = self.staged.pop(ADDR_STREAM_ENABLE, self.stream_enable)
        self.charge_min = self.staged.pop(ADDR_CHARGE_MIN, self.charge_min)
        self.labels_in_use = 0
        self.drops = 0
        self.records = []
        self.open = [[] for _ in range(STREAMS)]
        self.pixels = [{} for _ in range(STREAMS)]
        self.position = [None] * STREAMS

    def configure(self, address, data):
        if address == ADDR_STREAM_ENABLE:
            self.staged[address] = data & 0xF
        elif address == ADDR_CHARGE_MIN:
            self.staged[address] = data & 0xF

    def _close(self, cluster, index):
        self.records.append(cluster.record(index))
        self.labels_in_use -= cluster.labels

    def hit(self, stream, column, row, charge, index=-1):
        if not (self.stream_enable >> stream) & 1 or charge < self.charge_min:
            return

        # column change
        position = self.position[stream]
        if position is not None:
            last_column, last_row = position
            if column < last_column or (column == last_column and row < last_row):
                raise ModelError(f"stream {stream} out of order at entry {index}: "
                                 f"({column}, {row}) after ({last_column}, {last_row})")
            if column != last_column:
                still_open = []
                for cluster in self.open[stream]:
                    if cluster.last_column + 1 < column:
                        self._close(cluster, index)
                    else:
                        still_open.append(cluster)
                self.open[stream] = still_open
        self.position[stream] = (column, row)

        # neighbours
        pixels = self.pixels[stream]
        roots = []
        for key in ((column - 1, row - 1), (column - 1, row), (column - 1, row + 1),
                    (column, row - 1), (column, row)):
            cluster = pixels.get(key)
            if cluster is None:
                continue
            cluster = cluster.root()
            if cluster not in roots:
                roots.append(cluster)

        # new label or merge
        if not roots:
            if self.labels_in_use >= self.open_labels:
                self.drops += 1
                return
            target = Cluster(stream, column, column, labels=1)
            self.labels_in_use += 1
            self.peak_labels = max(self.peak_labels, self.labels_in_use)
            self.open[stream].append(target)
        else:
            target = roots[0]
            for other in roots[1:]:
                target.absorb(other)
                self.open[stream].remove(other)
        target.add(column, row, charge)
        pixels[(column, row)] = target

    def end_event(self, index=-1):
        for stream in range(STREAMS):
            for cluster in self.open[stream]:
                self._close(cluster, index)
        result = (self.records, min(self.drops, DROP_MAX))
        self._start_event()
        return result


# LANE SLICES AND TOP
@dataclass
class LaneEvent:
    number: int
    mismatch: int
    records: list
    drops: int
    top_writes: list = field(default_factory=list)


@dataclass
class Event:
    number: int
    words: list
    records: dict
    drops: int
    flags: int
    min_pixels: int


def first_markers(lanes):
    firsts = []
    for lane, entries in enumerate(lanes):
        for index, word in enumerate(entries):
            if word_kind(word) == KIND_MARKER:
                firsts.append(index)
                break
        else:
            firsts.append(None)
    return firsts


def restart_target(next_events):
    for candidate in next_events:
        if all((candidate - other) % EVENT_MODULUS < ALIGN_WINDOW for other in next_events):
            return candidate
    raise ModelError(f"lanes too far apart to align: next events {next_events}")


def align(lanes):
    """Start index of normal running on each lane and the first output event number."""
    firsts = first_markers(lanes)
    if any(index is None for index in firsts):
        return [None] * len(lanes), None
    next_events = [(marker_event(lanes[lane][index]) + 1) % EVENT_MODULUS for lane, index in enumerate(firsts)]
    target = restart_target(next_events)
    starts = []
    for lane, entries in enumerate(lanes):
        index = firsts[lane] + 1
        expected = next_events[lane]
        while expected != target:
            while index < len(entries) and word_kind(entries[index]) != KIND_MARKER:
                index += 1
            if index >= len(entries):
                return [None] * len(lanes), target
            expected = (marker_event(entries[index]) + 1) % EVENT_MODULUS
            index += 1
        starts.append(index)
    return starts, target


def run_lane(entries, start, first_event, open_labels):
    engine = Engine(open_labels)
    events = []
    current = first_event
    top_writes = []
    for index in range(start, len(entries)):
        word = entries[index]
        kind = word_kind(word)
        if kind == KIND_HIT:
            engine.hit(*hit_fields(word), index=index)
        elif kind == KIND_CONFIG:
            target, address, data = config_fields(word)
            if target == TARGET_ENGINE:
                engine.configure(address, data)
            else:
                top_writes.append((address, data))
        elif kind == KIND_MARKER:
            number = marker_event(word)
            records, drops = engine.end_event(index)
            events.append(LaneEvent(number, int(number != current), records, drops, top_writes))
            top_writes = []
            current = (number + 1) % EVENT_MODULUS
    return events, engine.peak_labels


@dataclass
class Result:
    events: list
    first_event: int
    peak_labels: list
    lane_events: list
    incomplete: int

    def expected_words(self):
        words = []
        for event in self.events:
            words.extend(event.words)
        return words

    def drops(self):
        return sum(event.drops for event in self.events)

    def closing_entries(self):
        """Lane and entry index of the word that closes each expected cluster record."""
        closing = {}
        for event in self.events:
            for lane, records in event.records.items():
                for record in records:
                    closing[record.output_word(event.number, lane)] = (lane, record.closed_by)
        return closing


def run(lanes, open_labels=OPEN_LABELS_DEFAULT):
    """lanes: four lists of 32-bit lane words, from the first word after reset."""
    if len(lanes) != LANES:
        raise ModelError(f"{len(lanes)} lanes given")
    starts, target = align(lanes)
    if target is None or any(start is None for start in starts):
        return Result([], target, [0] * LANES, [[] for _ in range(LANES)], 0)

    lane_events = []
    peaks = []
    for lane, entries in enumerate(lanes):
        events, peak = run_lane(entries, starts[lane], target, open_labels)
        lane_events.append(events)
        peaks.append(peak)

    complete = min(len(events) for events in lane_events)
    incomplete = max(len(events) for events in lane_events) - complete
    written = []
    events = []
    for sequence in range(complete):
        min_pixels = written[sequence - 2] if sequence >= 2 else MIN_PIXELS_RESET
        group = [lane_events[lane][sequence] for lane in range(LANES)]
        numbers = {item.number for item in group}
        if len(numbers) != 1:
            raise ModelError(f"event {sequence} after the restart ends with markers {[item.number for item in group]}")
        number = group[0].number
        flags = sum(item.mismatch << lane for lane, item in enumerate(group))
        drops = min(sum(item.drops for item in group), DROP_MAX)
        records = {}
        words = []
        for lane, item in enumerate(group):
            kept = [record for record in item.records if record.count >= min_pixels]
            records[lane] = kept
            words.extend(record.output_word(number, lane) for record in kept)
        words.sort()
        words.append(trailer_word(number, flags, drops))
        events.append(Event(number, words, records, drops, flags, min_pixels))

        # top writes of this event apply from the event after next, the first
        # that no lane can start before this event's trailer; higher lane last
        value = written[-1] if written else MIN_PIXELS_RESET
        for lane, item in enumerate(group):
            for address, data in item.top_writes:
                if address == ADDR_MIN_PIXELS:
                    value = data & 0x3F
        written.append(value)
    return Result(events, target, peaks, lane_events, incomplete)


# FILES
def package_open_labels(path=PACKAGE_PATH):
    """OPEN_LABELS from the engine package, or None when the file or the line is missing."""
    path = pathlib.Path(path)
    if not path.exists():
        return None
    match = re.search(r"\bOPEN_LABELS\s*=\s*(\d+)", path.read_text())
    if match is None:
        raise ModelError(f"{path} has no OPEN_LABELS value")
    return int(match.group(1))


def resolve_open_labels(option):
    if option is not None:
        return option, "the --open-labels option"
    value = package_open_labels()
    if value is not None:
        return value, str(PACKAGE_PATH)
    return OPEN_LABELS_DEFAULT, "the default (no engine package yet)"


def read_counted_hex(path, digits):
    lines = [line.strip() for line in pathlib.Path(path).read_text().splitlines()]
    lines = [line for line in lines if line]
    if not lines:
        raise ModelError(f"{path} is empty")
    count = int(lines[0], 16)
    body = lines[1:]
    if len(body) != count:
        raise ModelError(f"{path} announces {count} entries and holds {len(body)}")
    values = []
    for number, line in enumerate(body, start=2):
        if len(line) != digits or not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise ModelError(f"{path} line {number}: '{line}' is not {digits} hex digits")
        values.append(int(line, 16))
    return values


def write_counted_hex(path, values, digits):
    lines = [f"{len(values):08x}"]
    lines.extend(f"{value:0{digits}x}" for value in values)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_case(directory):
    directory = pathlib.Path(directory)
    lanes = []
    for lane in range(LANES):
        entries = read_counted_hex(directory / f"lane{lane}.hex", 10)
        lanes.append([entry & 0xFFFFFFFF for entry in entries])
    return lanes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of one case folder")
    parser.add_argument("case", help="folder with lane0.hex to lane3.hex")
    parser.add_argument("--open-labels", type=int)
    parser.add_argument("--check", action="store_true", help="compare with the folder's expected.hex")
    parser.add_argument("-o", "--output", help="write the expected records to this file")
    parser.add_argument("--list", action="store_true", help="print every expected record decoded")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args(argv)

    say = (lambda text: None) if options.quiet else print
    open_labels, source = resolve_open_labels(options.open_labels)
    say(f"OPEN_LABELS = {open_labels} from {source}")
    result = run(read_case(options.case), open_labels)
    words = result.expected_words()
    say(f"{len(result.events)} events, {len(words)} records, {result.drops()} hits dropped")

    if options.list:
        closing = result.closing_entries()
        for word in words:
            where = f"  closed by lane {closing[word][0]} entry {closing[word][1]}" if word in closing else ""
            print(f"{word:016x}  {describe(word)}{where}")
    if options.output:
        write_counted_hex(options.output, words, 16)
    if options.check:
        expected = read_counted_hex(pathlib.Path(options.case) / "expected.hex", 16)
        if expected != words:
            first = next((i for i, (a, b) in enumerate(zip(expected, words)) if a != b), min(len(expected), len(words)))
            print(f"MISMATCH at record {first}: expected.hex has {len(expected)} records, the model gives {len(words)}")
            return 1
        say("expected.hex matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
