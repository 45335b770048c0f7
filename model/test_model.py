import pathlib
import random
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import clu_model as model
import make_cases
from clu_model import hit_word, config_word, marker_word, reserved_word


def cluster_word(event, lane, stream, row, column, charge, count, span, sat=0):
    # packed by hand here so that the model's own packing is checked too
    return (event << 56) | (sat << 55) | (lane << 53) | (stream << 51) | (row << 38) | (column << 25) \
        | (charge << 15) | (count << 9) | span


def trailer(event, flags=0, drops=0):
    return (1 << 63) | (event << 56) | (flags << 52) | drops


def one_lane(hits, lane=0, open_labels=model.OPEN_LABELS_DEFAULT):
    """Expected words of one event with the given hits on one lane and nothing on the others."""
    lanes = [[marker_word(127)] for _ in range(4)]
    lanes[lane] += [hit_word(*hit) for hit in hits]
    for words in lanes:
        words.append(marker_word(0))
    return model.run(lanes, open_labels).expected_words()


class WordCheck(unittest.TestCase):
    def assert_words(self, got, expected):
        self.assertEqual([f"{w:016x}" for w in got], [f"{w:016x}" for w in expected])


class SmallClusters(WordCheck):
    def test_single_pixel(self):
        got = one_lane([(1, 10, 20, 7)], lane=2)
        self.assert_words(got, [cluster_word(0, 2, 1, 20 * 16, 10 * 16, 7, 1, 0), trailer(0)])

    def test_square(self):
        # charge 10, sum_row 56, sum_col 57: 1802 // 20 = 90, 1834 // 20 = 91
        got = one_lane([(0, 5, 5, 1), (0, 5, 6, 2), (0, 6, 5, 3), (0, 6, 6, 4)])
        self.assert_words(got, [cluster_word(0, 0, 0, 90, 91, 10, 4, 1), trailer(0)])

    def test_u_shape_merges_late(self):
        hits = [(0, 10, 0, 1), (0, 10, 4, 1), (0, 11, 0, 1), (0, 11, 4, 1),
                (0, 12, 0, 1), (0, 12, 1, 1), (0, 12, 2, 1), (0, 12, 3, 1), (0, 12, 4, 1)]
        engine = model.Engine()
        for hit in hits[:-2]:
            engine.hit(*hit)
        self.assertEqual(engine.labels_in_use, 2)
        self.assertEqual(len(engine.open[0]), 2)
        for hit in hits[-2:]:
            engine.hit(*hit)
        self.assertEqual(len(engine.open[0]), 1)
        self.assertEqual(engine.labels_in_use, 2)

        # sum_row 18, sum_col 102, charge 9: 585 // 18 = 32, 3273 // 18 = 181
        self.assert_words(one_lane(hits), [cluster_word(0, 0, 0, 32, 181, 9, 9, 2), trailer(0)])

    def test_rounding_tie_goes_up(self):
        # charge 32, sum_row 19: 16 * 19 / 32 = 9.5 rounds to 10
        got = one_lane([(3, 3, 0, 15), (3, 3, 1, 15), (3, 3, 2, 2)])
        self.assert_words(got, [cluster_word(0, 0, 3, 10, 48, 32, 3, 0), trailer(0)])
        self.assertEqual(model.centroid(19, 32), 10)
        self.assertEqual(model.centroid(18, 32), 9)

    def test_zero_charge_discarded_after_reset(self):
        self.assertEqual(model.Engine().charge_min, 1)
        got = one_lane([(2, 7, 9, 0), (2, 7, 10, 0), (2, 7, 11, 1)])
        self.assert_words(got, [cluster_word(0, 0, 2, 11 * 16, 7 * 16, 1, 1, 0), trailer(0)])

    def test_zero_charge_with_charge_min_zero(self):
        lanes = [[marker_word(127)] for _ in range(4)]
        lanes[0] += [config_word(0, 0x01, 0), hit_word(2, 7, 9, 0), marker_word(0),
                     hit_word(2, 7, 9, 0), hit_word(2, 7, 10, 0), marker_word(1)]
        for words in lanes[1:]:
            words += [marker_word(0), marker_word(1)]
        got = model.run(lanes).expected_words()
        self.assert_words(got, [trailer(0), cluster_word(1, 0, 2, 0, 0, 0, 2, 0), trailer(1)])

    def test_saturation(self):
        # 70 pixels of charge 15 in columns 400 to 406, rows 500 to 509
        hits = [(0, c, r, 15) for c in range(400, 407) for r in range(500, 510)]
        # sum_row 529725 saturates, so the row centroid clamps; sum_col 423150 gives 6618
        got = one_lane(hits)
        self.assert_words(got, [cluster_word(0, 0, 0, 8191, 6618, 1023, 63, 6, sat=1), trailer(0)])

    def test_sixty_four_low_charge_pixels(self):
        hits = [(1, c, r, 1) for c in range(8) for r in range(8)]
        got = one_lane(hits, lane=3)
        self.assert_words(got, [cluster_word(0, 3, 1, 56, 56, 64, 63, 7, sat=1), trailer(0)])

    def test_repeated_pixel_adds(self):
        got = one_lane([(0, 50, 50, 3), (0, 50, 50, 4)])
        self.assert_words(got, [cluster_word(0, 0, 0, 800, 800, 7, 2, 0), trailer(0)])

    def test_rows_do_not_wrap(self):
        got = one_lane([(0, 100, 511, 4), (0, 101, 0, 4)])
        self.assert_words(got, [cluster_word(0, 0, 0, 0, 101 * 16, 4, 1, 0),
                                cluster_word(0, 0, 0, 511 * 16, 100 * 16, 4, 1, 0), trailer(0)])

    def test_jump_closes(self):
        # column 7 is two past column 5, so the two hits stay apart although their rows touch
        got = one_lane([(0, 5, 10, 1), (0, 7, 11, 1)])
        self.assertEqual(len(got), 3)


class Exhaustion(WordCheck):
    def test_drop_when_labels_run_out(self):
        engine = model.Engine(open_labels=4)
        for row in (0, 2, 4, 6, 8):
            engine.hit(0, 0, row, 1)
        self.assertEqual(engine.drops, 1)

        # joins without a label, then a hit beside the dropped one finds nothing
        engine.hit(0, 1, 1, 1)
        engine.hit(0, 1, 9, 1)
        self.assertEqual(engine.drops, 2)

        # another stream shares the lane's labels
        engine.hit(1, 0, 0, 1)
        self.assertEqual(engine.drops, 3)

        # the jump closes every cluster of stream 0 before the hit needs its label
        engine.hit(0, 5, 0, 1)
        self.assertEqual(engine.drops, 3)
        records, drops = engine.end_event()
        self.assertEqual(drops, 3)
        self.assertEqual(sorted(record.count for record in records), [1, 1, 1, 3])

    def test_merged_cluster_keeps_its_labels(self):
        engine = model.Engine(open_labels=2)
        engine.hit(0, 0, 0, 1)
        engine.hit(0, 0, 2, 1)
        engine.hit(0, 1, 1, 1)
        self.assertEqual(engine.labels_in_use, 2)
        engine.hit(0, 1, 5, 1)
        self.assertEqual(engine.drops, 1)

    def test_trailer_sums_lanes(self):
        lanes = [[marker_word(127)] for _ in range(4)]
        lanes[0] += [hit_word(0, 0, row, 1) for row in range(0, 12, 2)]
        lanes[3] += [hit_word(2, 9, row, 1) for row in range(0, 10, 2)]
        for words in lanes:
            words.append(marker_word(0))
        result = model.run(lanes, open_labels=3)
        self.assertEqual(result.expected_words()[-1], trailer(0, drops=5))


class EventsAndConfiguration(WordCheck):
    def lanes(self):
        return [[marker_word(127)] for _ in range(4)]

    def test_engine_setting_waits_for_next_event(self):
        lanes = self.lanes()
        lanes[0] += [hit_word(0, 1, 1, 2), config_word(0, 0x01, 5), hit_word(0, 1, 2, 3), marker_word(0),
                     hit_word(0, 1, 1, 2), hit_word(0, 1, 2, 6), marker_word(1)]
        for words in lanes[1:]:
            words += [marker_word(0), marker_word(1)]
        words = model.run(lanes).expected_words()
        counts = [(word >> 9) & 0x3F for word in words if not word >> 63]
        self.assertEqual(counts, [2, 1])

    def test_stream_enable(self):
        lanes = self.lanes()
        lanes[1] += [config_word(0, 0x00, 0xFFF5), marker_word(0),
                     hit_word(0, 1, 1, 2), hit_word(1, 1, 1, 2), hit_word(2, 1, 1, 2), marker_word(1)]
        for words in (lanes[0], lanes[2], lanes[3]):
            words += [marker_word(0), marker_word(1)]
        words = model.run(lanes).events[1].words
        self.assertEqual([(word >> 51) & 3 for word in words[:-1]], [0, 2])
        self.assertEqual(words[-1], trailer(1))

    def test_min_pixels_higher_lane_wins(self):
        lanes = self.lanes()
        lanes[2] += [config_word(1, 0x00, 2)]
        lanes[0] += [config_word(1, 0x00, 5)]
        lanes[1] += [config_word(1, 0x07, 9)]
        pair = [hit_word(0, 3, 3, 1), hit_word(1, 8, 3, 1), hit_word(1, 8, 4, 1)]
        for words in lanes:
            words += [hit_word(0, 3, 3, 1), marker_word(0), *pair, marker_word(1), *pair, marker_word(2)]
        events = model.run(lanes).events
        self.assertEqual([event.min_pixels for event in events], [1, 1, 2])
        self.assertEqual(len(events[0].words), 5)
        self.assertEqual(len(events[1].words), 9)
        self.assertEqual(len(events[2].words), 5)

    def test_marker_mismatch_takes_the_marker_number(self):
        lanes = self.lanes()
        for words in lanes:
            words += [marker_word(0), hit_word(0, 1, 1, 1), marker_word(3), marker_word(4)]
        words = model.run(lanes).expected_words()
        self.assertEqual(words[0], trailer(0))
        self.assertEqual(words[-2], trailer(3, flags=0xF))
        self.assertEqual(words[-1], trailer(4))

    def test_restart_alignment(self):
        # lane 1 is one event ahead, so the others discard their event 5
        lanes = [[hit_word(0, 1, 1, 1), marker_word(4)] for _ in range(4)]
        lanes[1] = [hit_word(0, 9, 9, 9), marker_word(5)]
        for number, words in enumerate(lanes):
            if number != 1:
                words += [hit_word(0, 2, 2, 2), marker_word(5)]
            words += [hit_word(0, 3, 3, 3), marker_word(6)]
        result = model.run(lanes)
        self.assertEqual(result.first_event, 6)
        self.assertEqual(len(result.events), 1)
        self.assertEqual(len(result.events[0].words), 5)

    def test_reserved_words_and_bits_are_ignored(self):
        plain = one_lane([(0, 5, 5, 1), (0, 5, 6, 2)])
        lanes = [[marker_word(127, reserved=0x1234)] for _ in range(4)]
        lanes[0] += [reserved_word(0x3FF), hit_word(0, 5, 5, 1, reserved=0x3F),
                     config_word(0, 0x33, 7, reserved=0x1F), hit_word(0, 5, 6, 2, reserved=0x15)]
        for words in lanes:
            words.append(marker_word(0, reserved=0x7FFF))
        self.assert_words(model.run(lanes).expected_words(), plain)

    def test_out_of_order_stream_is_refused(self):
        with self.assertRaises(model.ModelError):
            one_lane([(0, 5, 5, 1), (0, 4, 5, 1)])


class OpenLabelsSource(unittest.TestCase):
    def test_package_value(self):
        with tempfile.TemporaryDirectory() as folder:
            package = pathlib.Path(folder) / "clu_engine_pkg.sv"
            self.assertIsNone(model.package_open_labels(package))
            package.write_text("package clu_engine_pkg;\n    localparam int OPEN_LABELS = 96;\nendpackage\n")
            self.assertEqual(model.package_open_labels(package), 96)
            package.write_text("package clu_engine_pkg;\nendpackage\n")
            with self.assertRaises(model.ModelError):
                model.package_open_labels(package)

    def test_option_wins(self):
        self.assertEqual(model.resolve_open_labels(100), (100, "the --open-labels option"))


class ComparisonIsLive(WordCheck):
    def test_wrong_expected_value_fails(self):
        got = one_lane([(1, 10, 20, 7)], lane=2)
        wrong = [cluster_word(0, 2, 1, 20 * 16, 10 * 16, 8, 1, 0), trailer(0)]
        with self.assertRaises(AssertionError):
            self.assert_words(got, wrong)


    def test_case_check_fails_on_a_changed_record(self):
        source = make_cases.CASES_DIR / "edges"
        with tempfile.TemporaryDirectory() as folder:
            for file in source.iterdir():
                (pathlib.Path(folder) / file.name).write_text(file.read_text())
            self.assertEqual(model.main([folder, "--check", "--quiet"]), 0)
            lines = (pathlib.Path(folder) / "expected.hex").read_text().splitlines()
            lines[1] = f"{int(lines[1], 16) ^ (1 << 15):016x}"
            (pathlib.Path(folder) / "expected.hex").write_text("\n".join(lines) + "\n")
            self.assertEqual(model.main([folder, "--check", "--quiet"]), 1)
            (pathlib.Path(folder) / "lane2.hex").unlink()
            with self.assertRaises(OSError):
                model.main([folder, "--check", "--quiet"])


def flood_fill_records(words):
    """Records of one lane event found as connected components, for events without drops or settings."""
    pixels = {}
    for word in words:
        if model.word_kind(word) == model.KIND_HIT:
            stream, column, row, charge = model.hit_fields(word)
            if charge < model.CHARGE_MIN_RESET:
                continue
            pixels.setdefault((stream, column, row), []).append(charge)
    records = []
    seen = set()
    for start in pixels:
        if start in seen:
            continue
        seen.add(start)
        component = [start]
        for stream, column, row in component:
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    other = (stream, column + dc, row + dr)
                    if other in pixels and other not in seen:
                        seen.add(other)
                        component.append(other)
        charge = sum(sum(pixels[p]) for p in component)
        count = sum(len(pixels[p]) for p in component)
        sum_row = sum(sum(pixels[p]) * p[2] for p in component)
        sum_column = sum(sum(pixels[p]) * p[1] for p in component)
        columns = [p[1] for p in component]
        records.append((start[0], min(charge, 1023), min(count, 63), min(sum_row, (1 << 19) - 1),
                        min(sum_column, (1 << 19) - 1), max(columns) - min(columns),
                        int(count > 63 or charge > 1023)))
    return sorted(records)


class CommittedCases(unittest.TestCase):
    def test_clusters_match_connected_components(self):
        for name in ("workload", "edges", "merge", "lanes", "reset", "tap"):
            lanes = model.read_case(make_cases.CASES_DIR / name)
            result = model.run(lanes)
            for lane, words in enumerate(lanes):
                markers = [i for i, word in enumerate(words) if model.word_kind(word) == model.KIND_MARKER]
                for sequence, (begin, end) in enumerate(zip(markers, markers[1:])):
                    found = sorted((r.stream, r.charge, r.count, r.sum_row, r.sum_column, r.span, r.sat)
                                   for r in result.lane_events[lane][sequence].records)
                    self.assertEqual(found, flood_fill_records(words[begin + 1:end]),
                                     f"{name} lane {lane} event {sequence}")

    def test_cases_are_current(self):
        committed = make_cases.CASES_DIR
        if not committed.exists():
            self.fail(f"{committed} is missing")
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(make_cases.main(["--out", folder, "--quiet"]), 0)
            for name in make_cases.CASES:
                for file in ("lane0.hex", "lane1.hex", "lane2.hex", "lane3.hex", "expected.hex"):
                    fresh = (pathlib.Path(folder) / name / file).read_text()
                    stored = (committed / name / file).read_text()
                    self.assertEqual(fresh, stored, f"{name}/{file} differs from the generator's output")


if __name__ == "__main__":
    unittest.main()
