# ==============================================================================
# test_framing.py   Beat format, window framing and drop counting
# ==============================================================================

import random
import unittest

from model.channel import directed_beats
from model.vectors import with_beat
from model.epm_model import (ACCEPTED, DROP_EARLY_START, DROP_MISSING,
                             DROP_NO_DETECTOR, DROP_PARITY, DROP_UNCONFIGURED,
                             SYMBOLS_CHECKED, Beat, Lane, pack_beat,
                             reset_levels)

LEVELS = reset_levels()


def windows(count, seed=1):
    rng = random.Random(seed)
    return [directed_beats(rng, LEVELS) for _ in range(count)]


class BeatTest(unittest.TestCase):

    def test_pack_by_hand(self):
        # Samples 1, -1, 0, 63 and decisions 3, 0, 2, 1 with valid and start.
        word = pack_beat([1, -1, 0, 63], [3, 0, 2, 1], valid=1, start=1)
        self.assertEqual(word, 0x35FC00FF81)
        beat = Beat(word)
        self.assertEqual(beat.samples, [1, -1, 0, 63])
        self.assertEqual(beat.decisions, [3, 0, 2, 1])
        self.assertFalse(beat.parity_error)

    def test_parity_error(self):
        word = pack_beat([5, 6, 7, 8], [0, 1, 2, 3])
        self.assertFalse(Beat(word).parity_error)
        self.assertTrue(Beat(word ^ 1 << 38).parity_error)
        self.assertTrue(Beat(word ^ 1 << 20).parity_error)


class FramingTest(unittest.TestCase):

    def run_lane(self, words, **options):
        return Lane(LEVELS, **options).run(words)

    def test_back_to_back_all_accepted(self):
        lane = self.run_lane(sum(windows(9), []))
        self.assertEqual(lane.counters[ACCEPTED], 9)
        self.assertEqual(lane.counters[SYMBOLS_CHECKED], 9 * 32)
        self.assertEqual(lane.counters[DROP_NO_DETECTOR], 0)

    def test_three_detectors_drop_one_in_four(self):
        lane = self.run_lane(sum(windows(8), []), detectors=3)
        self.assertEqual(lane.counters[ACCEPTED], 6)
        self.assertEqual(lane.counters[DROP_NO_DETECTOR], 2)

    def test_parity_on_beat_zero_and_later(self):
        first, second, third = windows(3)
        words = (with_beat(first, 0, bad_parity=1) + with_beat(second, 6,
                 bad_parity=2) + third)
        lane = self.run_lane(words)
        self.assertEqual(lane.counters[DROP_PARITY], 2)
        self.assertEqual(lane.counters[ACCEPTED], 1)

    def test_missing_beat(self):
        first, second = windows(2)
        lane = self.run_lane(with_beat(first, 11, valid=0) + second)
        self.assertEqual(lane.counters[DROP_MISSING], 1)
        self.assertEqual(lane.counters[ACCEPTED], 1)

    def test_early_start_begins_a_window(self):
        first, second = windows(2)
        lane = self.run_lane(first[:5] + second)
        self.assertEqual(lane.counters[DROP_EARLY_START], 1)
        self.assertEqual(lane.counters[ACCEPTED], 1)
        self.assertEqual(lane.windows[1].start, 5)

    def test_stray_beats_ignored(self):
        first = windows(1)[0]
        stray = [pack_beat([1, 1, 1, 1], [1, 1, 1, 1], bad_parity=1),
                 pack_beat([2, 2, 2, 2], [2, 2, 2, 2], valid=0, start=1)]
        lane = self.run_lane(stray + first + stray)
        self.assertEqual(lane.counters[:6], [1, 0, 0, 0, 0, 0])

    def test_disabled_lane(self):
        first, second = windows(2)
        lane = self.run_lane(with_beat(first, 0, bad_parity=1) + second,
                             enabled=False)
        self.assertEqual(lane.counters[DROP_PARITY], 1)
        self.assertEqual(lane.counters[DROP_UNCONFIGURED], 1)
        self.assertEqual(lane.counters[ACCEPTED], 0)


if __name__ == "__main__":
    unittest.main()
