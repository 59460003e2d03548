# ==============================================================================
# test_events.py   Bursts, spacing and records worked by hand
# ==============================================================================

import random
import unittest

from model.channel import directed_beats
from model.epm_model import (RECORDS_LOST, Lane, Record, form_records,
                             reset_levels)


def mask_of(*symbols):
    return [int(k in symbols) for k in range(8, 40)]


def reference_of(pattern=0):
    return [pattern] * 40


def fields(records):
    return [(r.length, r.spacing, r.errors) for r in records]


class RecordTest(unittest.TestCase):

    def test_record_packing(self):
        record = Record(length=4, spacing=0, pattern=0xE4, errors=2)
        self.assertEqual(record.word, 0x2E4004)
        record = Record(length=1, spacing=31, pattern=0x7A, errors=1)
        self.assertEqual(record.word, 0x17A7C1)
        self.assertEqual(Record.from_word(0x20C3020).length, 32)

    def test_pattern_index(self):
        # r[5..8] = 3 2 1 0 gives {r[k-3], r[k-2], r[k-1], r[k]} = 0xE4.
        reference = [0] * 40
        reference[5:9] = [3, 2, 1, 0]
        records, _ = form_records(mask_of(8), reference, 2)
        self.assertEqual(records[0].pattern, 0xE4)


class BurstTest(unittest.TestCase):

    def check(self, gap, errors, expected, lost=0):
        records, count = form_records(mask_of(*errors), reference_of(), gap)
        self.assertEqual(fields(records), expected)
        self.assertEqual(count, lost)

    def test_window_edges(self):
        self.check(2, [8, 39], [(1, 0, 1), (1, 31, 1)])
        self.check(2, [37, 38, 39], [(3, 0, 3)])

    def test_gap_rule(self):
        # Two correct symbols between errors join them at G = 2, three do not.
        self.check(2, [10, 13], [(4, 0, 2)])
        self.check(2, [10, 14], [(1, 0, 1), (1, 4, 1)])
        self.check(0, [10, 11, 13], [(2, 0, 2), (1, 2, 1)])
        self.check(7, [8, 16, 25], [(9, 0, 2), (1, 9, 1)])

    def test_spacing_from_last_error(self):
        self.check(2, [10, 13, 20, 24], [(4, 0, 2), (1, 7, 1), (1, 4, 1)])

    def test_burst_longer_than_gap(self):
        self.check(2, [12, 15, 18, 21, 24], [(13, 0, 5)])
        self.check(1, list(range(8, 40, 2)), [(31, 0, 16)])
        self.check(3, list(range(8, 40)), [(32, 0, 32)])

    def test_twelve_records_a_window(self):
        self.check(0, list(range(8, 40, 2)),
                   [(1, 0, 1)] + [(1, 2, 1)] * 11, lost=4)
        self.check(0, list(range(8, 40, 3)),
                   [(1, 0, 1)] + [(1, 3, 1)] * 10, lost=0)


class WindowEdgeTest(unittest.TestCase):

    def test_no_state_across_windows(self):
        # An error at k = 39 and one at k = 8 of the next window stay apart.
        rng = random.Random(5)
        levels = reset_levels()
        beats = (directed_beats(rng, levels, [38, 39])
                 + directed_beats(rng, levels, [8, 9, 12]))
        lane = Lane(levels, gap=7).run(beats)
        self.assertEqual(fields(lane.records), [(2, 0, 2), (5, 0, 3)])
        self.assertEqual([r.window for r in lane.records], [0, 1])

    def test_lost_records_counted(self):
        rng = random.Random(6)
        levels = reset_levels()
        beats = directed_beats(rng, levels, range(8, 40, 2)) * 2
        lane = Lane(levels, gap=0).run(beats)
        self.assertEqual(len(lane.records), 24)
        self.assertEqual(lane.counters[RECORDS_LOST], 8)


if __name__ == "__main__":
    unittest.main()
