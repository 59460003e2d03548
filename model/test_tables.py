# ==============================================================================
# test_tables.py   Table updates, saturation and summary counters
# ==============================================================================

import unittest

from model.epm_model import (BURST_TABLE, PATTERN_TABLE, SPACING_TABLE,
                             WORD_MAX, LaneTables, Record, Summary, alarm)


class HistogramTest(unittest.TestCase):

    def test_counts_each_record(self):
        tables = LaneTables()
        for record in [Record(3, 0, 0x12, 2), Record(3, 9, 0x12, 1)]:
            tables.update(record)
        self.assertEqual(tables.read(BURST_TABLE, 3), (2, 0))
        self.assertEqual(tables.read(SPACING_TABLE, 0), (1, 0))
        self.assertEqual(tables.read(SPACING_TABLE, 9), (1, 0))
        self.assertEqual(tables.read(PATTERN_TABLE, 0x12), (2, 1))

    def test_histogram_saturates(self):
        tables = LaneTables()
        tables.write(BURST_TABLE, 1, WORD_MAX - 1)
        tables.write(SPACING_TABLE, 0, WORD_MAX)
        for _ in range(3):
            tables.update(Record(1, 0, 0, 1))
        self.assertEqual(tables.read(BURST_TABLE, 1), (WORD_MAX, 0))
        self.assertEqual(tables.read(SPACING_TABLE, 0), (WORD_MAX, 0))


class PatternTest(unittest.TestCase):

    def test_low_word_full_stops_both(self):
        tables = LaneTables()
        tables.write(PATTERN_TABLE, 0x1B, WORD_MAX - 1, 0x10)
        tables.update(Record(1, 0, 0x1B, 1))
        self.assertEqual(tables.read(PATTERN_TABLE, 0x1B), (WORD_MAX, 0x10))
        tables.update(Record(4, 0, 0x1B, 4))
        self.assertEqual(tables.read(PATTERN_TABLE, 0x1B), (WORD_MAX, 0x10))

    def test_high_word_full_stops_both(self):
        tables = LaneTables()
        tables.write(PATTERN_TABLE, 0xE4, 5, WORD_MAX - 2)
        tables.update(Record(4, 0, 0xE4, 4))
        self.assertEqual(tables.read(PATTERN_TABLE, 0xE4), (6, WORD_MAX))
        tables.update(Record(1, 0, 0xE4, 1))
        self.assertEqual(tables.read(PATTERN_TABLE, 0xE4), (6, WORD_MAX))


class SummaryTest(unittest.TestCase):

    def test_counters_and_snapshot(self):
        summary = Summary()
        summary.take(0, Record(5, 0, 0, 3))
        summary.take(2, Record(2, 0, 0, 2))
        self.assertEqual(summary.counters, [1, 0, 1, 0, 5, 5, 5])
        self.assertTrue(alarm(summary.counters, 4, 0))
        self.assertFalse(alarm(summary.counters, 5, 6))
        self.assertTrue(alarm(summary.counters, 0, 5))

        held = summary.snapshot()
        self.assertEqual(held, [1, 0, 1, 0, 5, 5, 5])
        self.assertEqual(summary.counters, [1, 0, 1, 0, 5, 0, 0])
        self.assertFalse(alarm(summary.counters, 4, 5))


if __name__ == "__main__":
    unittest.main()
