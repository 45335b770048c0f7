#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import clu_model as model
from clu_model import hit_word, config_word, marker_word, reserved_word

ROWS = 512
COLUMNS = 512
IDLE_MAX = 255
FILLER = reserved_word(0)
LEAD_IN_EVENT = 127
FOLD_RUN_SHORTEST = 4
FOLD_RUN_LONGEST = 12
NEIGHBOURS = [(dc, dr) for dc in (-1, 0, 1) for dr in (-1, 0, 1) if (dc, dr) != (0, 0)]
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# LANE FILES
class Lane:
    def __init__(self):
        self.entries = []
        self.pending = 0
        self.event = None

    def wait(self, cycles):
        self.pending += cycles

    def put(self, word, idle=0):
        # A pause longer than the idle field is carried by reserved words, which the lane discards.
        self.pending += idle
        while self.pending > IDLE_MAX:
            self.entries.append((IDLE_MAX, FILLER))
            self.pending -= IDLE_MAX
        self.entries.append((self.pending, word))
        self.pending = 0
        return len(self.entries) - 1

    def hit(self, stream, column, row, charge, idle=0):
        return self.put(hit_word(stream, column, row, charge), idle)

    def hits(self, hits):
        for stream, column, row, charge in hits:
            self.put(hit_word(stream, column, row, charge))

    def lead_in(self, idle=0):
        self.put(marker_word(LEAD_IN_EVENT), idle)
        self.event = 0

    def marker(self, number=None, idle=0):
        number = self.event if number is None else number
        index = self.put(marker_word(number), idle)
        self.event = (number + 1) % model.EVENT_MODULUS
        return index

    def engine_config(self, address, data, idle=0):
        return self.put(config_word(model.TARGET_ENGINE, address, data), idle)

    def top_config(self, address, data, idle=0):
        return self.put(config_word(model.TARGET_TOP, address, data), idle)

    def words(self):
        return [word for _, word in self.entries]


def new_lanes():
    lanes = [Lane() for _ in range(model.LANES)]
    for lane in lanes:
        lane.lead_in()
    return lanes


# SHAPES
def normalize(pixels):
    low_column = min(c for c, _ in pixels)
    low_row = min(r for _, r in pixels)
    return sorted((c - low_column, r - low_row) for c, r in pixels)


def blob(rng, size):
    pixels = [(0, 0)]
    taken = {(0, 0)}
    while len(pixels) < size:
        column, row = rng.choice(pixels)
        dc, dr = rng.choice(NEIGHBOURS)
        pixel = (column + dc, row + dr)
        if pixel not in taken:
            taken.add(pixel)
            pixels.append(pixel)
    return normalize(taken)


def track(rng, size):
    # inclined track, one or two pixels per step along its main axis
    slope = rng.uniform(-1.5, 1.5)
    along_columns = rng.random() < 0.5
    pixels = set()
    step = 0
    while len(pixels) < size:
        across = int(round(step * slope))
        points = [(step, across)]
        if rng.random() < 0.4:
            points.append((step, across + 1))
        for a, b in points:
            pixels.add((a, b) if along_columns else (b, a))
            if len(pixels) >= size:
                break
        step += 1
    return normalize(pixels)


def comb(teeth, spacing=2):
    # teeth in the first column, a spine in the second joins them
    height = spacing * (teeth - 1) + 1
    pixels = [(0, spacing * k) for k in range(teeth)]
    pixels += [(1, r) for r in range(height)]
    return normalize(pixels)


def shape(rng, size):
    if size >= 4 and rng.random() < 0.3:
        return track(rng, size)
    return blob(rng, size)


def pixel_charges(rng, pixels, low=1, high=15):
    return [max(low, min(high, int(round(rng.gauss((low + high) / 2, (high - low) / 3))))) for _ in pixels]


# FRAMES
class Frame:
    """Hits of one stream in one event, with clusters kept apart by at least one empty pixel."""

    def __init__(self, stream):
        self.stream = stream
        self.occupied = set()
        self.hits = []

    def free(self, pixels):
        for column, row in pixels:
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    if (column + dc, row + dr) in self.occupied:
                        return False
        return True

    def add(self, pixels, charges):
        for (column, row), charge in zip(pixels, charges):
            self.occupied.add((column, row))
            self.hits.append((self.stream, column, row, charge))

    def place(self, rng, cluster, charges, columns=(0, COLUMNS), rows=(0, ROWS), tries=400, apart=True):
        width = max(c for c, _ in cluster) + 1
        height = max(r for _, r in cluster) + 1
        if width > columns[1] - columns[0] or height > rows[1] - rows[0]:
            return False
        for _ in range(tries):
            column = rng.randrange(columns[0], columns[1] - width + 1)
            row = rng.randrange(rows[0], rows[1] - height + 1)
            pixels = [(column + c, row + r) for c, r in cluster]
            if not apart or self.free(pixels):
                self.add(pixels, charges)
                return True
        return False

    def at(self, column, row, cluster, charges):
        self.add([(column + c, row + r) for c, r in cluster], charges)

    def sorted_hits(self):
        return sorted(self.hits, key=lambda hit: (hit[1], hit[2]))


def interleave(rng, frames, run_low=4, run_high=24):
    """Merge the streams' sorted hits into one lane in runs, as the front-end sends them."""
    queues = [frame.sorted_hits() for frame in frames]
    positions = [0] * len(queues)
    hits = []
    previous = None
    while True:
        waiting = [k for k in range(len(queues)) if positions[k] < len(queues[k])]
        if not waiting:
            return hits
        choices = [k for k in waiting if k != previous] or waiting
        k = rng.choice(choices)
        length = rng.randint(run_low, run_high)
        hits.extend(queues[k][positions[k]:positions[k] + length])
        positions[k] += length
        previous = k


def workload_size(rng):
    roll = rng.random()
    if roll < 0.25:
        return rng.randint(1, 3)
    if roll < 0.8:
        return rng.randint(4, 9)
    return rng.randint(10, 20)


# WORKLOAD BALANCE
WORKLOAD_COLUMNS = 448     # columns from 449 on are kept for balancing
BALANCE_MARGIN = 12        # so every lane has a top-up cluster to grow


def event_cost(hits, previous=None):
    """Cycles of one lane event for balancing.

    A word costs one cycle, the marker included, and a change two more. A change is a hit whose stream or
    column differs from the hit before it on the lane (previous is the (stream, column) of the lane's last
    hit in the event before, None for the first event), and the marker. The engine charges no change at the
    first hit of an event, so with previous given this is two cycles above the engine's bound.
    """
    changes = 1
    for stream, column, _, _ in hits:
        if previous is not None and (stream, column) != previous:
            changes += 1
        previous = (stream, column)
    return len(hits) + 1 + 2 * changes


def grow(rng, extras, owners):
    # A pixel above or below a top-up pixel joins that cluster in a column its stream already has, so it
    # costs exactly one cycle.
    streams = [stream for stream, frame in enumerate(extras) if frame.hits]
    rng.shuffle(streams)
    for stream in streams:
        frame, owner = extras[stream], owners[stream]
        candidates = [(column, row + dr) for _, column, row, _ in frame.hits for dr in (-1, 1)]
        rng.shuffle(candidates)
        for column, row in candidates:
            if not 0 <= row < ROWS or (column, row) in frame.occupied:
                continue
            around = {owner.get((column + dc, row + dr)) for dc, dr in NEIGHBOURS
                      if (column + dc, row + dr) in frame.occupied}
            if len(around) == 1 and None not in around:
                owner[(column, row)] = around.pop()
                frame.add([(column, row)], pixel_charges(rng, [(column, row)]))
                return True
    return False


def balance(rng, frames, hits, previous, target):
    """Hits to append to a lane event so that it costs exactly target."""
    extras = []
    for frame in frames:
        extra = Frame(frame.stream)
        extra.occupied = set(frame.occupied)
        extras.append(extra)
    owners = [{} for _ in frames]

    def cost(frames):
        return event_cost(hits + [hit for frame in frames for hit in frame.sorted_hits()], previous)

    # whole clusters in the kept columns
    misses = 0
    while misses < 50 and target - cost(extras) >= 3:
        stream = rng.randrange(len(extras))
        trial = Frame(stream)
        trial.occupied, trial.hits = set(extras[stream].occupied), list(extras[stream].hits)
        cluster = shape(rng, workload_size(rng))
        placed = trial.place(rng, cluster, pixel_charges(rng, cluster), columns=(WORKLOAD_COLUMNS + 1, COLUMNS))
        if placed and cost(extras[:stream] + [trial] + extras[stream + 1:]) <= target:
            number = len(set(owners[stream].values()))
            for _, column, row, _ in trial.hits[len(extras[stream].hits):]:
                owners[stream][(column, row)] = number
            extras[stream] = trial
            misses = 0
        else:
            misses += 1

    # the rest a pixel at a time
    while cost(extras) < target:
        if not grow(rng, extras, owners):
            raise model.ModelError("workload: no room to balance an event")
    return [hit for frame in extras for hit in frame.sorted_hits()]


# CASES
def case_workload(rng, open_labels):
    lanes = new_lanes()
    previous = [None] * model.LANES
    costs = []
    for event in range(6):
        events = []
        for lane in range(model.LANES):
            frames = [Frame(stream) for stream in range(model.STREAMS)]
            for frame in frames:
                for _ in range(rng.randint(25, 33)):
                    cluster = shape(rng, workload_size(rng))
                    frame.place(rng, cluster, pixel_charges(rng, cluster), columns=(0, WORKLOAD_COLUMNS))
            events.append((frames, interleave(rng, frames)))

        # Every lane must cost the same, or the run-ahead limit holds the cheaper ones.
        target = max(event_cost(hits, previous[lane]) for lane, (_, hits) in enumerate(events)) + BALANCE_MARGIN
        for lane, (frames, hits) in enumerate(events):
            hits = hits + balance(rng, frames, hits, previous[lane], target)

            # The engine charges no change at the first hit after a marker while the figure does, so that
            # hit must differ from the lane's last one for the engines to be balanced as well.
            if event_cost(hits, previous[lane]) != target or event_cost(hits) != target - 2 * (event > 0):
                raise model.ModelError(f"workload: event {event} on lane {lane} is not balanced")
            lanes[lane].hits(hits)
            lanes[lane].marker()
            previous[lane] = hits[-1][:2]
        costs.append(target)
    notes = [f"every lane costs {', '.join(str(cost) for cost in costs)} cycles in events 0 to 5"]
    return lanes, {"no_drops": True, "label_limit": 48, "notes": notes}


def case_edges(rng, open_labels):
    lanes = new_lanes()
    lane0, lane1, lane2, lane3 = lanes

    # event 0: first and last rows and columns
    lane0.hits([(0, 0, 0, 5), (0, 0, 1, 6), (0, 0, 255, 2), (0, 0, 511, 3),
                (0, 1, 0, 7), (0, 1, 511, 4),
                (0, 510, 511, 9), (0, 511, 0, 1), (0, 511, 510, 8), (0, 511, 511, 15)])
    lane0.hits([(1, 100, 511, 4), (1, 101, 0, 5), (1, 200, 510, 6), (1, 200, 511, 7),
                (1, 201, 0, 8), (1, 201, 1, 9), (1, 511, 255, 10)])
    lane0.marker()

    # single-hit columns with closes pending, ended by the marker
    lane1.hits([(0, 10, 5, 3), (0, 11, 100, 4), (0, 12, 200, 5),
                (2, 10, 5, 6), (2, 11, 100, 7), (2, 12, 200, 8), (2, 13, 300, 9), (2, 14, 400, 10)])
    lane1.hits([(0, 13, 300, 11), (0, 14, 511, 12), (0, 15, 0, 13)])
    lane1.marker()

    # column jumps, a diagonal and a long row
    lane2.hits([(0, 5, 10, 4), (0, 5, 11, 5), (0, 5, 12, 6), (0, 7, 11, 7), (0, 8, 12, 8),
                (0, 10, 12, 9), (0, 200, 0, 10), (0, 511, 0, 11)])
    lane2.hits([(3, c, c, 1 + c % 15) for c in range(21)])
    lane2.hits([(1, c, 511, 2 + c % 13) for c in range(300, 341)])
    lane2.marker()

    # last hits that the next event's first hits will touch
    lane3.hits([(0, 90, 50, 3), (0, 100, 50, 4), (1, 200, 60, 5), (1, 200, 61, 6),
                (2, 500, 500, 7), (2, 511, 511, 8), (3, 0, 0, 9)])
    lane3.marker()

    # event 1: first hits in the same or adjacent column and row of the previous event's last hits
    lane0.hits([(0, 511, 511, 2), (1, 511, 256, 3)])
    lane1.hits([(0, 15, 0, 4), (0, 15, 1, 5), (2, 14, 401, 6)])
    lane2.hits([(0, 511, 0, 7), (1, 340, 511, 8), (1, 341, 510, 9), (3, 20, 20, 10), (3, 21, 21, 11)])
    lane3.hits([(0, 100, 51, 12), (1, 201, 61, 13), (2, 511, 511, 14), (3, 0, 0, 15), (3, 1, 1, 1)])
    for lane in lanes:
        lane.marker()

    # events 2 to 4: open clusters at the marker, then two markers back to back
    for number, lane in enumerate(lanes):
        for stream in range(model.STREAMS):
            base = 40 * stream + 10 * number
            lane.hits([(stream, base, 100 + stream, 5), (stream, base + 1, 101 + stream, 6),
                       (stream, base + 3, 7, 7)])
        lane.marker()
        lane.marker()
        lane.marker()

    # event 5: streams far apart in column, interleaved hit by hit
    for number, lane in enumerate(lanes):
        hits = []
        for step in range(12):
            hits.append((0, 490 + step, 7 + step // 3, 1 + step))
            hits.append((1, 3 + 2 * (step // 2), 7 + number, 2))
            hits.append((2 + number % 2, 250 + step * 3, 300, 15))
        lane.hits(hits)
        lane.marker()

    # event 6: repeated pixels; the last, of charge 0, is discarded under the reset value of CHARGE_MIN
    for number, lane in enumerate(lanes):
        lane.hits([(0, 50, 50, 3), (0, 50, 50, 4), (0, 50, 50, 5), (0, 50, 51, 6),
                   (1, 60, 10, 7), (1, 60, 10, 8), (1, 62, 10, 9), (1, 62, 10, 0)])
        lane.marker()

    # event 7: every lane's marker skips a number, which flags a mismatch on all lanes
    for number, lane in enumerate(lanes):
        lane.hits([(number, 300, 300, 9), (number, 301, 301, 10)])
        lane.marker(lane.event + 2)

    # event 8: a full fold queue. Each hit of a column joins two lone pixels of the column before that no
    # earlier hit of the run touched, so every merge queues a fold while port B writes back. Runs of 4 to
    # 12 such merges end in a hit of another stream, so that the queue is full at some hits of the run and at
    # some changes.
    for number, lane in enumerate(lanes):
        stream = (number + 2) % model.STREAMS
        for index, merges in enumerate(range(FOLD_RUN_SHORTEST, FOLD_RUN_LONGEST + 1)):
            column = 300 + 4 * index
            lane.hits([(stream, column, 2 * k, 1 + k % 15) for k in range(2 * merges)])
            lane.hits([(stream, column + 1, 4 * k + 1, 2) for k in range(merges)])
            lane.hits([((stream + 1) % model.STREAMS, column, 100, 3)])
        lane.marker()
    return lanes, {"no_drops": True}


def comb_charges(cluster):
    return [1 + (3 * c + r) % 15 for c, r in cluster]


def case_merge(rng, open_labels):
    lanes = new_lanes()
    lane0 = lanes[0]
    notes = []

    # events 0 and 1: combs, ladders and blobs at full rate
    for event in range(2):
        for lane in lanes:
            frames = [Frame(stream) for stream in range(model.STREAMS)]
            for frame in frames:
                for _ in range(rng.randint(9, 12)):
                    roll = rng.random()
                    if roll < 0.5:
                        cluster = comb(rng.randint(2, 6), rng.choice((2, 2, 3)))
                    elif roll < 0.7:
                        cluster = ladder(rng.randint(2, 4), rng.randint(2, 5))
                    else:
                        cluster = blob(rng, rng.randint(5, 14))
                    frame.place(rng, cluster, pixel_charges(rng, cluster))
            lane.hits(interleave(rng, frames))
            lane.marker()

    # event 2: long combs, a merge every second hit, to fill the fold queue; lane 0 finishes last
    for number, lane in enumerate(lanes):
        frame = Frame(number % model.STREAMS)
        for repeat in range(4 if number == 0 else 3):
            column = 20 + 60 * repeat + 7 * number
            for band in range(4):
                frame.at(column, 40 * band, comb(17), [1 + (k + band) % 15 for k in range(17 + 33)])
        lane.hits(frame.sorted_hits())
        lane.marker()

    # events 3 and 4: a comb of five labels alone on lane 0, closed by a jump and then by the marker
    for lane in lanes[1:]:
        lane.marker()
        lane.marker()
    comb5 = comb(5)
    charges = comb_charges(comb5)
    hits = sorted(((0, 100 + c, 200 + r, q) for (c, r), q in zip(comb5, charges)), key=lambda hit: (hit[1], hit[2]))
    lane0.hit(*hits[0], idle=IDLE_MAX)
    lane0.hits(hits[1:])
    index = lane0.hit(0, 300, 17, 6, idle=IDLE_MAX)
    notes.append(f"lane 0 entry {index} (event 3, a column jump) closes a comb of five labels")
    lane0.marker(idle=200)
    hits = sorted(((2, 40 + c, 400 + r, q) for (c, r), q in zip(comb5, charges)), key=lambda hit: (hit[1], hit[2]))
    lane0.hit(*hits[0], idle=100)
    lane0.hits(hits[1:])
    index = lane0.marker(idle=200)
    notes.append(f"lane 0 entry {index} (event 4, the marker) closes a comb of five labels")
    return lanes, {"no_drops": True, "label_limit": 72, "notes": notes}


def ladder(rails, rungs):
    # vertical rails in alternate columns, joined late by a diagonal rung pattern
    pixels = set()
    for rail in range(rails):
        for r in range(rungs * 2):
            pixels.add((2 * rail, r))
        if rail:
            pixels.add((2 * rail - 1, 2 * rungs - 1 + (rail % 2)))
    return normalize(pixels)

def busy_frames(rng, clusters, size, apart=True, charge_low=1):
    frames = [Frame(stream) for stream in range(model.STREAMS)]
    for frame in frames:
        for _ in range(clusters()):
            cluster = shape(rng, size())
            frame.place(rng, cluster, pixel_charges(rng, cluster, low=charge_low), apart=apart)
    return frames


def case_exhaust(rng, open_labels):
    lanes = new_lanes()
    lane0, lane1, lane2, lane3 = lanes
    seeds = open_labels + 20

    # event 0, lane 0: one column of isolated hits on stream 0, then stream 1 finds no label
    lane0.hits([(0, 50, 2 * k, 1 + k % 15) for k in range(seeds)])
    lane0.hits([(1, 10, 7, 9), (1, 10, 9, 9)])
    lane0.hits([(0, 51, 2 * k + 1, 2) for k in range(open_labels // 4)])
    lane0.hits([(0, 51, 2 * seeds - 1, 3)])
    lane0.hits([(0, 52, 2 * k + 1, 4) for k in range(open_labels // 4 - 2, open_labels // 4 + 30)])
    lane0.hits([(1, 11, 8, 5)])
    lane0.hits([(0, 60, 3, 6)])
    lane0.marker()

    # event 0, lane 1: all four streams share the lane's labels
    runs = [[(stream, 100 + stream, 2 * k, 1 + (k + stream) % 15) for k in range(open_labels // 3)]
            for stream in range(model.STREAMS)]
    for start in range(0, open_labels // 3, 10):
        for stream in range(model.STREAMS):
            lane1.hits(runs[stream][start:start + 10])
    lane1.marker()

    # event 0, lane 2: charge, count and sum saturation, and the 64-pixel low-charge cluster
    frame = Frame(0)
    frame.at(400, 500, [(c, r) for c in range(7) for r in range(10)], [15] * 70)
    frame.at(100, 100, [(c, r) for c in range(8) for r in range(8)], [1] * 64)
    frame.at(200, 200, [(c, r) for c in range(7) for r in range(9)], [15] * 63)
    frame.at(480, 300, [(c, r) for c in range(32) for r in range(3)], [15] * 96)
    lane2.hits(frame.sorted_hits())
    lane2.hits([(1, 300, 300, 15)] * 70)
    lane2.hits([(2, 20, 20, 1)] * 64)
    lane2.marker()

    # event 0, lane 3: two columns of isolated hits in one band
    lane3.hits([(3, 200, 4 * k, 7) for k in range(128)])
    lane3.hits([(3, 201, 4 * k + 2, 8) for k in range(128)])
    lane3.marker()

    # event 1: the labels are free again after the marker, and every lane drops a few hits
    for number, lane in enumerate(lanes):
        stream = number
        lane.hits([(stream, 30, 2 * k, 5) for k in range(open_labels + 1 + number)])
        lane.marker()

    # event 2: merged clusters keep one label per seed
    combs = open_labels // 3 - 2
    for number, lane in enumerate(lanes):
        stream = (number + 1) % model.STREAMS
        teeth = [(stream, 60, 6 * k + t, 3) for k in range(combs) for t in (0, 2, 4)]
        spines = [(stream, 61, 6 * k + t, 4) for k in range(combs) for t in range(5)]
        lane.hits(teeth)
        lane.hits(spines)
        keep = [(stream, 62, 6 * k + 2, 5) for k in range(combs)]
        fresh = [(stream, 62, 6 * combs + 2 * k + 2, 6) for k in range(open_labels - 3 * combs + 4)]
        lane.hits(keep + fresh)
        lane.marker()

    # event 3: a full lane frees labels for a hit that jumps, but not for one that does not
    for number, lane in enumerate(lanes):
        lane.hits([(0, 70, 2 * k, 2) for k in range(open_labels)])
        lane.hits([(1, 5, 5, 9), (0, 71, 300, 9), (0, 73, 301, 10), (1, 6, 7, 11)])
        lane.marker()

    # event 4: with every label in use, hits of charge 0 are discarded and not counted, one of charge 1 is
    # dropped; CHARGE_MIN 0 and a disabled stream follow for the next event
    for number, lane in enumerate(lanes):
        stream = number
        lane.hits([(stream, 80, 2 * k, 3) for k in range(open_labels)])
        lane.hits([(stream, 80, 300 + 2 * k, 0) for k in range(5)])
        lane.hits([(stream, 80, 400, 1)])
        lane.engine_config(model.ADDR_CHARGE_MIN, 0)
        lane.engine_config(model.ADDR_STREAM_ENABLE, 0xF & ~(1 << ((stream + 1) % model.STREAMS)))
        lane.marker()

    # event 5: the same hits of charge 0 are now dropped and counted, those of the disabled stream are not
    for number, lane in enumerate(lanes):
        stream = number
        lane.hits([(stream, 80, 2 * k, 3) for k in range(open_labels)])
        lane.hits([((stream + 1) % model.STREAMS, 90, 2 * k, 4) for k in range(3)])
        lane.hits([(stream, 80, 300 + 2 * k, 0) for k in range(3 + number)])
        lane.marker()
    return lanes, {"drops": True}


def case_random(rng, open_labels):
    lanes = new_lanes()
    # bits 28:24 of configuration words come from a generator of their own, which leaves the traffic as it was
    unused = random.Random(24)
    for event in range(8):
        for number, lane in enumerate(lanes):
            if rng.random() < 0.08:
                lane.marker(idle=rng.randint(0, 40))
                continue

            frames = busy_frames(rng, lambda: rng.randint(0, 10), lambda: random_size(rng), apart=False, charge_low=0)
            hits = interleave(rng, frames, 1, 30)
            for hit in hits:
                roll = rng.random()
                if roll < 0.02:
                    lane.put(reserved_word(rng.getrandbits(30)), gap(rng))
                elif roll < 0.025:
                    address = rng.choice((0, 1, 1, 2))
                    lane.put(config_word(model.TARGET_ENGINE, address, rng.choice((0, 1, 2, 0xFFF0)),
                                         reserved=unused.getrandbits(5)), gap(rng))
                elif roll < 0.03:
                    lane.put(config_word(model.TARGET_TOP, rng.choice((0, 0, 3)), rng.randint(0, 3),
                                         reserved=unused.getrandbits(5)), gap(rng))
                lane.put(hit_word(*hit, reserved=rng.getrandbits(6) if rng.random() < 0.2 else 0), gap(rng))
                if rng.random() < 0.015:
                    stream, column, row, _ = hit
                    lane.put(hit_word(stream, column, row, rng.randint(0, 15)), gap(rng))
            # every stream again, and hits of charge 0 kept, from the next event
            if rng.random() < 0.5:
                lane.engine_config(model.ADDR_STREAM_ENABLE, 0xF)
                lane.engine_config(model.ADDR_CHARGE_MIN, 0)
            lane.put(marker_word(lane.event, reserved=rng.getrandbits(23) if rng.random() < 0.3 else 0), gap(rng))
            lane.event += 1
    return lanes, {}


def random_size(rng):
    roll = rng.random()
    if roll < 0.03:
        return rng.randint(60, 80)
    return rng.randint(1, 12) if roll < 0.8 else rng.randint(13, 30)


def gap(rng):
    roll = rng.random()
    if roll < 0.7:
        return 0
    if roll < 0.97:
        return rng.randint(1, 30)
    return rng.randint(100, 300)


def random_hits(rng, hits, streams=range(model.STREAMS), columns=(0, COLUMNS)):
    """About the given number of hits, in clusters of 1 to 12 pixels, interleaved in runs."""
    frames = [Frame(stream) for stream in streams]
    total = 0
    for _ in range(100 * hits):
        if total >= hits:
            return interleave(rng, frames)
        frame = rng.choice(frames)
        cluster = shape(rng, min(rng.randint(1, 12), hits - total))
        if frame.place(rng, cluster, pixel_charges(rng, cluster), columns=columns):
            total += len(cluster)
    raise model.ModelError(f"no room for {hits} hits in columns {columns}")


def case_config(rng, open_labels):
    lanes = new_lanes()
    lane0, lane1, lane2, lane3 = lanes
    engine, top = model.TARGET_ENGINE, model.TARGET_TOP

    # handmade hits stay below column 100, so the filler keeps every stream in column order
    def filler(lane, hits, columns=(100, COLUMNS)):
        lane.hits(random_hits(rng, hits, columns=columns))

    # event 0: CHARGE_MIN on lane 0 and MIN_PIXELS on lane 1 (in force from event 2), each inside a cluster
    lane0.hits([(0, 10, 10, 2), (0, 10, 11, 3)])
    lane0.engine_config(model.ADDR_CHARGE_MIN, 4)
    lane0.hits([(0, 11, 10, 2), (0, 11, 11, 6), (1, 40, 40, 1), (1, 40, 41, 2), (1, 41, 40, 3)])
    lane0.marker()
    lane1.hits([(2, 50, 50, 5)])
    lane1.top_config(model.ADDR_MIN_PIXELS, 3)
    lane1.hits([(2, 51, 51, 6), (3, 60, 60, 7), (3, 60, 61, 8), (3, 61, 62, 9)])
    lane1.marker()
    filler(lane2, 60)
    lane2.marker()
    filler(lane3, 60)
    lane3.marker()

    # event 1: low charges are discarded on lane 0, MIN_PIXELS is still 1
    lane0.hits([(0, 20, 10, 8), (0, 21, 11, 2), (0, 22, 12, 9), (0, 30, 30, 1), (0, 30, 31, 3),
                (1, 20, 10, 4), (1, 20, 11, 5), (1, 21, 12, 4)])
    lane0.engine_config(model.ADDR_STREAM_ENABLE, 0x0)
    lane0.hits([(1, 25, 25, 15), (1, 25, 26, 15), (1, 26, 26, 15)])
    lane0.engine_config(model.ADDR_STREAM_ENABLE, 0xFFF5)
    lane0.engine_config(model.ADDR_CHARGE_MIN, 0)
    lane0.marker()
    lane1.engine_config(model.ADDR_STREAM_ENABLE, 0x0)
    lane1.hits([(0, 5, 5, 1), (0, 5, 6, 1), (0, 70, 70, 2), (0, 70, 71, 2), (0, 71, 71, 2)])
    filler(lane1, 40)
    lane1.marker()
    filler(lane2, 60)
    lane2.marker()
    filler(lane3, 60)
    lane3.marker()

    # event 2: clusters of two pixels are suppressed; two lanes write MIN_PIXELS, the lower lane later in time
    filler(lane0, 60)
    lane0.engine_config(0x02, 0x000F)
    lane0.top_config(model.ADDR_MIN_PIXELS, 5, idle=200)
    lane0.marker()
    lane1.hits([(0, 5, 5, 1), (0, 5, 6, 1), (2, 9, 9, 9)])
    lane1.engine_config(model.ADDR_STREAM_ENABLE, 0xF)
    lane1.marker()
    lane2.top_config(model.ADDR_MIN_PIXELS, 2)
    filler(lane2, 60)
    lane2.marker()
    filler(lane3, 60)
    lane3.marker()

    # event 3: MIN_PIXELS from data with high bits set, and an unknown top address
    for lane in (lane0, lane1, lane2):
        filler(lane, 60)
        lane.marker()
    filler(lane3, 30, (100, 300))
    lane3.top_config(model.ADDR_MIN_PIXELS, 0xFFC7)
    lane3.top_config(0x05, 1)
    filler(lane3, 30, (300, COLUMNS))
    lane3.marker()

    # event 4: MIN_PIXELS back to 0, written as the last word before the marker
    for lane in (lane0, lane1, lane2):
        filler(lane, 60)
        lane.marker()
    filler(lane3, 60)
    lane3.top_config(model.ADDR_MIN_PIXELS, 0)
    lane3.marker()

    # event 5: CHARGE_MIN written as the first word of the event
    lane2.engine_config(model.ADDR_CHARGE_MIN, 15)
    for lane in lanes:
        filler(lane, 60)
        lane.marker()

    # event 6: lane 2 keeps only charge 15
    for lane in lanes:
        lane.hits([(3, 50, 50, 15), (3, 50, 51, 14)])
        filler(lane, 60)
        lane.marker()
    return lanes, {"no_drops": True}


def case_lanes(rng, open_labels):
    lanes = new_lanes()
    lane0, lane1, lane2, lane3 = lanes
    notes = []

    # event 0: lane 3 pauses in mid-event while the others send short events
    lane3.hits(random_hits(rng, 20, columns=(0, 256)))
    lane3.wait(2500)
    lane3.hits(random_hits(rng, 20, columns=(256, COLUMNS)))
    lane3.marker()
    for lane in (lane0, lane1, lane2):
        lane.hits(random_hits(rng, 10))
        lane.marker()
    for event in range(1, 13):
        for lane in lanes:
            lane.hits(random_hits(rng, 8))
            lane.marker()
    notes.append("lane 3 pauses about 2500 cycles in event 0; events 1 to 12 are short on every lane")

    # events 13 to 15: unequal event lengths
    for event in range(3):
        for lane, hits in zip(lanes, (40, 1200, 150, 400)):
            lane.hits(random_hits(rng, hits))
            lane.marker()
    notes.append("events 13 to 15 carry 40, 1200, 150 and 400 hits on lanes 0 to 3")
    return lanes, {"no_drops": True, "notes": notes}


def case_reset(rng, open_labels):
    lanes = new_lanes()
    for event in range(10):
        for number, lane in enumerate(lanes):
            lane.hits(random_hits(rng, 300 if number == 0 else 50))
            lane.marker()
    return lanes, {"no_drops": True, "no_config": True,
                   "notes": ["300 hits an event on lane 0 and 50 on the others, so lanes 1 to 3 run an event ahead"]}


def case_tap(rng, open_labels):
    lanes = new_lanes()
    for event in range(6):
        for lane in lanes:
            lane.wait(100)
            lane.hits(random_hits(rng, 40))
            lane.marker()
    return lanes, {"no_drops": True, "no_config": True}


def case_reuse(rng, open_labels):
    # Lane k churns labels in stream k while stream k + 2 holds the lowest
    # labels open, one event for each count of held labels, so that every
    # label of the table is taken, merged, closed and taken again in every
    # stream. The merge leaves label held + 1 pointing at root held. That
    # root closes, its label is taken again by a lone pixel, and the next
    # lone pixel takes label held + 1 while the new root is being freed, at
    # one of eight offsets from the change that closes it.
    lanes = new_lanes()
    for held in range(open_labels - 2):
        for number, lane in enumerate(lanes):
            churn = number
            holder = (number + 2) % model.STREAMS
            for index in range(held):
                lane.hit(holder, 0, 2 * index, rng.randint(1, 15))
            for offset in range(8):
                column = 10 + 20 * offset
                lane.hit(churn, column, 10, rng.randint(1, 15))
                lane.hit(churn, column + 1, 11, rng.randint(1, 15), idle=10)
                lane.hits([(churn, column + 1, 13, rng.randint(1, 15)),
                           (churn, column + 2, 10, rng.randint(1, 15)),
                           (churn, column + 2, 12, rng.randint(1, 15)),
                           (churn, column + 4, 100, rng.randint(1, 15))])
                lane.hit(churn, column + 4, 200, rng.randint(1, 15), idle=12)
                lane.hits([(churn, column + 5, 101, rng.randint(1, 15)),
                           (churn, column + 6, 100, rng.randint(1, 15))])
                lane.hit(churn, column + 6, 300, rng.randint(1, 15), idle=offset)
            lane.marker()
            # The output takes one record a cycle from all four lanes, so the
            # next event waits until every label of this one is free again.
            lane.wait(4 * (held + 40) + 50)
    return lanes, {"no_drops": True, "no_config": True}


CASES = {
    "workload": (case_workload, 11),
    "random": (case_random, 21),
    "exhaust": (case_exhaust, 22),
    "edges": (case_edges, 12),
    "config": (case_config, 23),
    "merge": (case_merge, 13),
    "lanes": (case_lanes, 24),
    "reset": (case_reset, 25),
    "tap": (case_tap, 26),
    "reuse": (case_reuse, 27),
}


# CHECKS AND FILES
def check(name, lanes, result, rules, open_labels):
    problems = []
    if result.incomplete:
        problems.append(f"{result.incomplete} events not ended on every lane")
    if rules.get("no_drops") and result.drops():
        problems.append(f"{result.drops()} hits dropped")
    limit = rules.get("label_limit")
    if limit and max(result.peak_labels) > limit:
        problems.append(f"peak labels {max(result.peak_labels)} above {limit}")
    if rules.get("drops") and not result.drops():
        problems.append("no hit dropped")
    kinds = {model.word_kind(word) for lane in lanes for word in lane.words()}
    if rules.get("no_config") and model.KIND_CONFIG in kinds:
        problems.append("configuration words present")
    if problems:
        raise model.ModelError(f"case {name}: " + ", ".join(problems))


def summary(name, lanes, result):
    records = [record for events in result.lane_events for event in events for record in event.records]
    sizes = [record.count for record in records]
    mean = sum(sizes) / len(sizes) if sizes else 0.0
    words = [len(lane.entries) for lane in lanes]
    return (f"{name:9s} lane words {'/'.join(str(w) for w in words):>24s}  events {len(result.events):3d}  "
            f"records {len(result.expected_words()) - len(result.events):5d}  mean size {mean:4.1f}  "
            f"peak labels {max(result.peak_labels):3d}  dropped {result.drops()}")


def write_case(directory, lanes, result):
    directory.mkdir(parents=True, exist_ok=True)
    for number, lane in enumerate(lanes):
        model.write_counted_hex(directory / f"lane{number}.hex",
                                [(idle << 32) | word for idle, word in lane.entries], 10)
    model.write_counted_hex(directory / "expected.hex", result.expected_words(), 16)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected records")
    parser.add_argument("--out", default=str(CASES_DIR))
    parser.add_argument("--open-labels", type=int)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    options = parser.parse_args(argv)

    say = (lambda text: None) if options.quiet else print
    open_labels, source = model.resolve_open_labels(options.open_labels)
    say(f"OPEN_LABELS = {open_labels} from {source}")
    names = options.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        builder, seed = CASES[name]
        lanes, rules = builder(random.Random(seed), open_labels)
        result = model.run([lane.words() for lane in lanes], open_labels)
        check(name, lanes, result, rules, open_labels)
        write_case(pathlib.Path(options.out) / name, lanes, result)
        say(summary(name, lanes, result))
        for note in rules.get("notes", []):
            say(f"{'':9s} {note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except model.ModelError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
