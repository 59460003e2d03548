# ==============================================================================
# test_detector.py   Reference detector against hand-worked cases
# ==============================================================================

import random
import unittest

from model.channel import channel_levels, directed_window
from model.epm_model import (METRIC_MODULUS, SURVIVOR_DEPTH, WINDOW_SYMBOLS,
                             branch_metrics, decode_window, error_mask,
                             levels_from_words, level_words, reset_levels,
                             select_winner)


def unbounded_decode(samples, levels):
    """Plain Viterbi on unbounded integers with the same tie rule."""
    metrics = [0] * 4
    paths = [[] for _ in range(4)]
    decisions = []
    peak = 0
    for step, sample in enumerate(samples):
        bm = branch_metrics(sample, levels)
        new_metrics = []
        new_paths = []
        for c in range(4):
            sums = [metrics[p] + bm[p][c] for p in range(4)]
            w = sums.index(min(sums))
            new_metrics.append(sums[w])
            new_paths.append(paths[w] + [c])
        metrics = new_metrics
        paths = new_paths
        peak = max(peak, max(metrics))
        if step >= SURVIVOR_DEPTH:
            decisions.append(paths[0][step - SURVIVOR_DEPTH])
    return decisions[:40], metrics, peak


class LevelTest(unittest.TestCase):

    def test_reset_levels(self):
        levels = reset_levels()
        self.assertEqual(levels[0][0], -60)
        self.assertEqual(levels[3][3], 60)
        self.assertEqual(levels[1][2], 12)

    def test_level_words(self):
        words = level_words(reset_levels())
        self.assertEqual(words[0], 0x24046444)
        self.assertEqual(levels_from_words(words), reset_levels())


class WinnerTest(unittest.TestCase):

    def test_smallest_sum(self):
        self.assertEqual(select_winner([40, 12, 30, 13]), 1)

    def test_tie_picks_lower_state(self):
        self.assertEqual(select_winner([9, 5, 5, 9]), 1)
        self.assertEqual(select_winner([7, 7, 7, 7]), 0)
        self.assertEqual(select_winner([8, 9, 6, 6]), 2)

    def test_compare_across_wrap(self):
        # 510 lies 4 below 2 modulo 512, so it is the smallest sum.
        self.assertEqual(select_winner([510, 2, 3, 4]), 0)
        self.assertEqual(select_winner([3, 508, 511, 0]), 1)

    def test_forced_tie_in_trellis(self):
        # Equal levels make every sum equal at every step. Lower-state wins
        # keep state 0 on its own path, which holds only decision 0.
        levels = [[0] * 4 for _ in range(4)]
        decisions = decode_window([0] * WINDOW_SYMBOLS, levels)
        self.assertEqual(decisions, [0] * 40)


class DecodeTest(unittest.TestCase):

    def test_noiseless_windows(self):
        rng = random.Random(11)
        for levels in (reset_levels(), channel_levels(12, 8, -2)):
            for _ in range(50):
                samples, live, sent = directed_window(rng, levels)
                self.assertEqual(decode_window(samples, levels), sent[:40])
                self.assertEqual(sum(error_mask(sent[:40], live)), 0)

    def test_noiseless_by_hand(self):
        # Symbols 3 0 0 1 2 3 repeated, one symbol of history at level 0.
        levels = reset_levels()
        sent = [3, 0, 0, 1, 2, 3] * 8
        previous = [0] + sent[:-1]
        samples = [levels[p][c] for p, c in zip(previous, sent)]
        self.assertEqual(samples[:6], [36, -36, -60, -28, 12, 52])
        self.assertEqual(decode_window(samples, levels), sent[:40])

    def test_modulo_wrap_with_large_metrics(self):
        # Levels near 0 and samples at full scale add at least 55 a step, so
        # the metrics pass 512 five times or more in 48 steps.
        rng = random.Random(12)
        levels = [[rng.randrange(-8, 9) for _ in range(4)] for _ in range(4)]
        for _ in range(20):
            samples = [rng.choice([-64, 63]) for _ in range(WINDOW_SYMBOLS)]
            trace = []
            decisions = decode_window(samples, levels, trace)
            expected, metrics, peak = unbounded_decode(samples, levels)
            self.assertGreater(peak, 4 * METRIC_MODULUS)
            self.assertEqual(decisions, expected)
            self.assertEqual(trace[-1], [m % METRIC_MODULUS for m in metrics])


if __name__ == "__main__":
    unittest.main()
