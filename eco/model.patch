--- a/model/README.rst
+++ b/model/README.rst
@@ -13,15 +13,19 @@
 reports for a stream of beats. It frames windows and counts drops, decodes
 every accepted window with the 4-state detector, compares the middle 32
 decisions with the live ones, forms the event records and updates the three
-tables. A second step merges the records of four lanes into the summary
-counters. The model follows sections 3 to 6 and 8 of the Batting-EPM
+tables and their saturation flags. A second step merges the records of four
+lanes into the summary counters and the flags into the word read at counter
+index 0x87. The model follows sections 3 to 6 and 8 of the Batting-EPM
 interface and is written in Python 3 with the standard library only.
 
 The model has no clock. It takes one beat a lane cycle and gives its results
 in window order. The following are outside the model: the timing of records,
-the event FIFO and its losses, the clock crossings, resets, the ring and
-firmware requests. Records are the ones that the lane forms before the event
-FIFO, so a case must never fill the FIFO.
+the event FIFO and its losses, the clock crossings, the ring and the order of
+firmware requests. Of the resets, only the core reset's effect on the flags is
+modelled (every flag set, entries kept). Table writes and clears act at once,
+and a counter read is answered from the state given to it. Records are the
+ones that the lane forms before the event FIFO, so a case must never fill the
+FIFO.
 
 The model follows the interface document's rules on the points below, which
 are easy to misread.
@@ -35,6 +39,9 @@
   free detector.
 * Record spacing is the difference of the two error positions, so it is at
   least G + 2.
+* A record sets a table's flag whenever it leaves its entry at saturation,
+  also when the entry was saturated already (a table write of all ones shows
+  at the next record). A table write alone never sets a flag.
 
 2. Running
 ==========
@@ -79,6 +86,9 @@
 ``saturation``          6       table entries preset near all ones
 ``level_switch``        144     36 back-to-back windows a lane for a switch from
                                 level set A to level set B
+``saturation_flags``    5       one flag a lane (length on lane 1, spacing on
+                                lane 2, pattern by its high word on lane 3) and
+                                near misses one or two counts short
 ======================= ======= ==================================================
 
 Level set A is the reset set. Level set B is
@@ -115,8 +125,12 @@
 ``laneN_presets.hex``  80    table entry written before traffic
 ``laneN_tables.hex``   80    nonzero table entry after the case
 ``summary.hex``        32    summary counters 0 to 6
+``flags.hex``          32    saturation flags after the case, bit 3L + T
 ====================== ===== ===========================================================
 
+Only the ``saturation_flags`` case has a ``flags.hex``. Its flags are those
+that the case itself sets from its presets and records.
+
 The presets and tables files share one word layout, given below.
 
 ======= ===========================================
@@ -151,6 +165,9 @@
    listed must read 0).
 5. Pulse ``snapshot`` once and compare the holding registers with the summary
    file. No other snapshot may occur after the core reset.
+6. Where the case has ``flags.hex``, read counter index 0x87. Flags are sticky,
+   so the result is the flags before the case together with those of the
+   file.
 
 For ``level_switch`` the configuration files give set A. Set B is written to
 the shadow registers before traffic and applied while the windows run. The
--- a/model/epm_model.py
+++ b/model/epm_model.py
@@ -48,10 +48,16 @@
 BURST_TABLE        = 0
 SPACING_TABLE      = 1
 PATTERN_TABLE      = 2
+ALL_TABLES         = 3
 TABLE_NAMES        = ["burst length", "spacing", "pattern"]
 
 SUMMARY_COUNTERS   = 7
 
+ID_VALUE           = 0x4550_4D02
+STATUS_WORDS       = 16
+HOLDING_INDEX      = 0x80
+FLAGS_INDEX        = 0x87
+
 # ------------------------------------------------------------------------------
 # Beat format
 # ------------------------------------------------------------------------------
@@ -261,6 +267,7 @@
 class LaneTables:
     def __init__(self):
         self.entries = [{}, {}, {}]
+        self.flags = [False, False, False]
 
     def write(self, table, entry, low, high=0):
         self.entries[table][entry] = (low, high if table == PATTERN_TABLE else 0)
@@ -268,6 +275,10 @@
     def read(self, table, entry):
         return self.entries[table].get(entry, (0, 0))
 
+    def saturated(self, table, entry):
+        low, high = self.read(table, entry)
+        return low == WORD_MAX or (table == PATTERN_TABLE and high == WORD_MAX)
+
     def count(self, table, entry):
         low, high = self.read(table, entry)
         self.entries[table][entry] = (min(low + 1, WORD_MAX), high)
@@ -283,12 +294,51 @@
             high = min(high + record.errors - 1, WORD_MAX)
         self.entries[PATTERN_TABLE][record.pattern] = (low, high)
 
+        # An entry already at saturation is written back unchanged and still
+        # sets its flag, so a preset of all ones shows at the next record.
+        for table, entry in ((BURST_TABLE, record.length),
+                             (SPACING_TABLE, record.spacing),
+                             (PATTERN_TABLE, record.pattern)):
+            if self.saturated(table, entry):
+                self.flags[table] = True
+
+    def clear(self, table):
+        for cleared in range(3) if table == ALL_TABLES else [table]:
+            self.entries[cleared] = {}
+            self.flags[cleared] = False
+
+    # The core reset sets every flag, because the engine no longer knows
+    # what the tables hold. A new LaneTables stands for freshly cleared tables.
+    def core_reset(self):
+        self.flags = [True, True, True]
+
     def nonzero(self):
         return [(table, entry, low, high)
                 for table in range(3)
                 for entry, (low, high) in sorted(self.entries[table].items())
                 if low or high]
 
+
+def flag_word(lane_tables):
+    """Counter index 0x87: bit 3L + T for table T of lane L."""
+    word = 0
+    for lane, tables in enumerate(lane_tables):
+        for table in range(3):
+            if tables.flags[table]:
+                word |= 1 << (3 * lane + table)
+    return word
+
+
+def counter_result(index, lane, status, holding, flags):
+    """Result of a counter read, status[lane] holding status words 0 to 9."""
+    if index < STATUS_WORDS:
+        return status[lane][index] if index < len(status[lane]) else 0
+    if HOLDING_INDEX <= index < HOLDING_INDEX + SUMMARY_COUNTERS:
+        return holding[index - HOLDING_INDEX]
+    if index == FLAGS_INDEX:
+        return flags
+    return 0
+
 # ------------------------------------------------------------------------------
 # Summary counters
 # ------------------------------------------------------------------------------
@@ -504,11 +554,16 @@
         print("    %d  %-26s %10d" % (index, name, lane.counters[index]),
               file=out)
 
+    tables = lane.tables(presets)
     print("\ntables, nonzero entries", file=out)
-    for table, entry, low, high in lane.tables(presets).nonzero():
+    for table, entry, low, high in tables.nonzero():
         print("    %-12s %3d  low %10d  high %10d"
               % (TABLE_NAMES[table], entry, low, high), file=out)
 
+    print("\nsaturation flags", file=out)
+    for table, name in enumerate(TABLE_NAMES):
+        print("    %-12s %d" % (name, tables.flags[table]), file=out)
+
 
 def main(argv=None):
     parser = argparse.ArgumentParser(
--- a/model/test_flags.py
+++ b/model/test_flags.py
@@ -0,0 +1,181 @@
+# ==============================================================================
+# test_flags.py   Saturation flags, counter index 0x87 and the ID
+# ==============================================================================
+
+import os
+import unittest
+
+from model.epm_model import (ALL_TABLES, BURST_TABLE, FLAGS_INDEX, ID_VALUE,
+                             PATTERN_TABLE, SPACING_TABLE, WORD_MAX, Lane,
+                             LaneTables, Record, counter_result, flag_word,
+                             read_config, read_hex)
+
+CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(
+    os.path.abspath(__file__))), "tests", "cases")
+
+
+def quad():
+    return [LaneTables() for _ in range(4)]
+
+
+class HistogramFlagTest(unittest.TestCase):
+
+    def test_record_reaching_all_ones_sets_flag(self):
+        tables = LaneTables()
+        tables.write(BURST_TABLE, 6, WORD_MAX - 2)
+        tables.update(Record(6, 0, 0x10, 6))
+        self.assertEqual(tables.flags, [False, False, False])
+        tables.update(Record(6, 0, 0x10, 6))
+        self.assertEqual(tables.read(BURST_TABLE, 6), (WORD_MAX, 0))
+        self.assertEqual(tables.flags, [True, False, False])
+
+    def test_write_of_all_ones_waits_for_a_record(self):
+        tables = LaneTables()
+        tables.write(SPACING_TABLE, 9, WORD_MAX)
+        tables.write(SPACING_TABLE, 31, WORD_MAX)
+        self.assertEqual(tables.flags, [False, False, False])
+        tables.update(Record(1, 0, 0x00, 1))
+        self.assertEqual(tables.flags, [False, False, False])
+        tables.update(Record(1, 9, 0x00, 1))
+        self.assertEqual(tables.flags, [False, True, False])
+
+    def test_write_below_saturation_keeps_flag(self):
+        tables = LaneTables()
+        tables.write(BURST_TABLE, 2, WORD_MAX)
+        tables.update(Record(2, 0, 0x44, 2))
+        tables.write(BURST_TABLE, 2, 5)
+        self.assertEqual(tables.flags, [True, False, False])
+        tables.update(Record(2, 0, 0x44, 2))
+        self.assertEqual(tables.read(BURST_TABLE, 2), (6, 0))
+        self.assertEqual(tables.flags, [True, False, False])
+
+
+class PatternFlagTest(unittest.TestCase):
+
+    def test_low_word_stop_sets_flag(self):
+        tables = LaneTables()
+        tables.write(PATTERN_TABLE, 0x1B, WORD_MAX - 1, 0x10)
+        tables.update(Record(1, 0, 0x1B, 1))
+        self.assertEqual(tables.flags, [False, False, True])
+
+    def test_high_word_stop_sets_flag(self):
+        tables = LaneTables()
+        tables.write(PATTERN_TABLE, 0x93, 3, WORD_MAX - 2)
+        tables.update(Record(3, 0, 0x93, 2))
+        self.assertEqual(tables.flags, [False, False, False])
+        tables.update(Record(3, 0, 0x93, 2))
+        self.assertEqual(tables.read(PATTERN_TABLE, 0x93), (5, WORD_MAX))
+        self.assertEqual(tables.flags, [False, False, True])
+
+    def test_single_errors_leave_high_word(self):
+        tables = LaneTables()
+        tables.write(PATTERN_TABLE, 0x81, 7, WORD_MAX - 1)
+        for _ in range(3):
+            tables.update(Record(1, 0, 0x81, 1))
+        self.assertEqual(tables.read(PATTERN_TABLE, 0x81), (10, WORD_MAX - 1))
+        self.assertEqual(tables.flags, [False, False, False])
+
+    def test_stopped_entry_sets_flag_again(self):
+        tables = LaneTables()
+        tables.write(PATTERN_TABLE, 0xFF, WORD_MAX, 0)
+        tables.update(Record(1, 0, 0xFF, 1))
+        self.assertEqual(tables.read(PATTERN_TABLE, 0xFF), (WORD_MAX, 0))
+        self.assertEqual(tables.flags, [False, False, True])
+
+
+class ClearAndResetTest(unittest.TestCase):
+
+    def saturated_lane(self):
+        tables = LaneTables()
+        tables.write(BURST_TABLE, 1, WORD_MAX)
+        tables.write(SPACING_TABLE, 0, WORD_MAX)
+        tables.write(PATTERN_TABLE, 0x24, 1, WORD_MAX)
+        tables.update(Record(1, 0, 0x24, 1))
+        self.assertEqual(tables.flags, [True, True, True])
+        return tables
+
+    def test_clear_of_one_table(self):
+        for table in (BURST_TABLE, SPACING_TABLE, PATTERN_TABLE):
+            tables = self.saturated_lane()
+            tables.clear(table)
+            expected = [True, True, True]
+            expected[table] = False
+            self.assertEqual(tables.flags, expected)
+            self.assertEqual(tables.read(table, 1 if table == BURST_TABLE else
+                                         (0 if table == SPACING_TABLE else 0x24)),
+                             (0, 0))
+
+    def test_clear_of_all_tables(self):
+        lanes = quad()
+        for lane in lanes:
+            lane.write(BURST_TABLE, 1, WORD_MAX)
+            lane.update(Record(1, 0, 0x00, 1))
+        lanes[2].clear(ALL_TABLES)
+        self.assertEqual(lanes[2].flags, [False, False, False])
+        self.assertEqual(lanes[2].nonzero(), [])
+        self.assertEqual(flag_word(lanes), 0x209)
+
+    def test_core_reset_sets_flags_and_keeps_entries(self):
+        tables = LaneTables()
+        tables.write(BURST_TABLE, 1, WORD_MAX)
+        tables.write(PATTERN_TABLE, 0x24, 9, 3)
+        tables.core_reset()
+        self.assertEqual(tables.flags, [True, True, True])
+        self.assertEqual(tables.read(BURST_TABLE, 1), (WORD_MAX, 0))
+        self.assertEqual(tables.read(PATTERN_TABLE, 0x24), (9, 3))
+        tables.clear(SPACING_TABLE)
+        self.assertEqual(tables.flags, [True, False, True])
+        tables.update(Record(1, 0, 0x24, 1))
+        self.assertEqual(tables.flags, [True, False, True])
+        tables.clear(ALL_TABLES)
+        self.assertEqual(tables.flags, [False, False, False])
+
+
+class CounterIndexTest(unittest.TestCase):
+
+    def test_each_flag_alone(self):
+        for lane in range(4):
+            for table in range(3):
+                lanes = quad()
+                lanes[lane].flags[table] = True
+                self.assertEqual(flag_word(lanes), 1 << (3 * lane + table))
+
+    def test_index_0x87_ignores_lane(self):
+        status = [[n * 16 + i for i in range(10)] for n in range(4)]
+        holding = [100 + i for i in range(7)]
+        for lane in range(4):
+            self.assertEqual(counter_result(FLAGS_INDEX, lane, status, holding,
+                                            0xA5C), 0xA5C)
+            self.assertEqual(counter_result(0x86, lane, status, holding, 0xA5C),
+                             106)
+            self.assertEqual(counter_result(7, lane, status, holding, 0xA5C),
+                             lane * 16 + 7)
+            for index in (10, 15, 0x10, 0x7F, 0x88, 0xFF):
+                self.assertEqual(counter_result(index, lane, status, holding,
+                                                0xA5C), 0)
+
+    def test_id(self):
+        self.assertEqual(ID_VALUE, 0x4550_4D02)
+
+
+class FlagVectorTest(unittest.TestCase):
+
+    def test_replay_gives_flags(self):
+        folder = os.path.join(CASES_DIRECTORY, "saturation_flags")
+        lanes = []
+        for number in range(4):
+            prefix = os.path.join(folder, "lane%d_" % number)
+            levels, enabled, gap = read_config(prefix + "config.hex")
+            lane = Lane(levels, gap, bool(enabled))
+            lane.run(read_hex(prefix + "beats.hex"))
+            presets = [((word >> 72) & 0xFF, (word >> 64) & 0xFF,
+                        word & WORD_MAX, (word >> 32) & WORD_MAX)
+                       for word in read_hex(prefix + "presets.hex")]
+            lanes.append(lane.tables(presets))
+        self.assertEqual(read_hex(os.path.join(folder, "flags.hex")),
+                         [flag_word(lanes)])
+        self.assertEqual(flag_word(lanes), 0x888)
+
+
+if __name__ == "__main__":
+    unittest.main()
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -10,8 +10,8 @@
 from model.channel import Channel, channel_levels, directed_beats
 from model.epm_model import (ACCEPTED, BURST_TABLE, DEFAULT_GAP, LANE_COUNTERS,
                              OUTCOME_NAMES, PATTERN_TABLE, SPACING_TABLE,
-                             WORD_MAX, Lane, config_words, pack_beat,
-                             reset_levels, summarize)
+                             WORD_MAX, Lane, config_words, flag_word,
+                             pack_beat, reset_levels, summarize)
 
 COMMAND    = "python3 -m model generate tests/cases"
 LANES      = 4
@@ -55,10 +55,11 @@
 
 
 class Case:
-    def __init__(self, name, lanes, switch_levels=None):
+    def __init__(self, name, lanes, switch_levels=None, flags=False):
         self.name = name
         self.lanes = lanes
         self.switch_levels = switch_levels
+        self.flags = flags
 
 # ------------------------------------------------------------------------------
 # Random traffic
@@ -299,6 +300,50 @@
     return Case("saturation", [lane0, LaneCase(), LaneCase(), LaneCase()])
 
 
+# Each lane sets at most one flag, so the flags word tells the lanes and
+# tables apart. The near misses stop one or two counts short of all ones.
+def saturation_flags_case():
+    rng = random.Random(1000)
+
+    def window(errors, first, pattern):
+        fixed = {first - 3 + n: (pattern >> (6 - 2 * n)) & 3 for n in range(4)}
+        return directed_beats(rng, LEVELS_A, errors, fixed)
+
+    lane1 = LaneCase(LEVELS_A)
+    lane1.presets = [
+        (BURST_TABLE,   5,    WORD_MAX - 1, 0),
+        (PATTERN_TABLE, 0x2D, WORD_MAX - 3, 0),
+    ]
+    lane1.idle(4)
+    lane1.add(window([20, 21, 22, 23, 24], 20, 0x2D), "length entry reaches all ones")
+    lane1.add(window([12], 12, 0x2D), "pattern entry one short")
+    lane1.idle(4)
+
+    lane2 = LaneCase(LEVELS_A)
+    lane2.presets = [
+        (SPACING_TABLE, 9,    WORD_MAX,     0),
+        (BURST_TABLE,   1,    WORD_MAX - 4, 0),
+        (PATTERN_TABLE, 0x81, 7,            WORD_MAX - 1),
+    ]
+    lane2.idle(4)
+    lane2.add(window([10, 19], 10, 0x81), "spacing entry written as all ones")
+    lane2.add(window([30], 30, 0x81), "one error adds nothing to the high word")
+    lane2.idle(4)
+
+    lane3 = LaneCase(LEVELS_A)
+    lane3.presets = [
+        (PATTERN_TABLE, 0x93, 3,            WORD_MAX - 2),
+        (SPACING_TABLE, 31,   WORD_MAX,     0),
+        (BURST_TABLE,   3,    WORD_MAX - 2, 0),
+    ]
+    lane3.idle(4)
+    lane3.add(window([16, 17, 18], 16, 0x93), "high word reaches all ones")
+    lane3.idle(4)
+
+    return Case("saturation_flags", [LaneCase(), lane1, lane2, lane3],
+                flags=True)
+
+
 CASES = [
     noiseless_case,
     channel_a_case,
@@ -309,6 +354,7 @@
     framing_shared_beat_case,
     saturation_case,
     level_switch_case,
+    saturation_flags_case,
 ]
 
 # ------------------------------------------------------------------------------
@@ -410,6 +456,12 @@
     if case.switch_levels is None:
         write_hex(os.path.join(directory, "summary.hex"),
                   case.name + " summary counters 0 to 6", 8, summarize(lanes))
+    if case.flags:
+        tables = [lane.tables(lane_case.presets)
+                  for lane, lane_case in zip(lanes, case.lanes)]
+        write_hex(os.path.join(directory, "flags.hex"),
+                  case.name + " saturation flags, bit 3L + T", 8,
+                  [flag_word(tables)])
     return lanes
 
 
