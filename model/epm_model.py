# ==============================================================================
# epm_model.py   Bit-exact reference model of one lane
# ==============================================================================

import argparse
import sys

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

WINDOW_BEATS       = 12
WINDOW_SYMBOLS     = 48
SURVIVOR_DEPTH     = 8
FIRST_CHECKED      = 8
LAST_CHECKED       = 39
CHECKED_SYMBOLS    = 32
RECORDS_PER_WINDOW = 12
DETECTORS          = 4
DETECTOR_BUSY      = 48
METRIC_MODULUS     = 512
WORD_MAX           = 2**32 - 1
DEFAULT_GAP        = 2

ACCEPTED           = 0
DROP_PARITY        = 1
DROP_MISSING       = 2
DROP_EARLY_START   = 3
DROP_NO_DETECTOR   = 4
DROP_UNCONFIGURED  = 5
SYMBOLS_CHECKED    = 6
DECISION_ERRORS    = 7
RECORDS_LOST       = 8
LANE_COUNTERS      = 9

COUNTER_NAMES = [
    "windows accepted",
    "dropped, parity error",
    "dropped, missing beat",
    "dropped, early start",
    "dropped, no free detector",
    "dropped, unconfigured",
    "symbols checked",
    "decision errors",
    "records lost",
]

BURST_TABLE        = 0
SPACING_TABLE      = 1
PATTERN_TABLE      = 2
TABLE_NAMES        = ["burst length", "spacing", "pattern"]

SUMMARY_COUNTERS   = 7

# ------------------------------------------------------------------------------
# Beat format
# ------------------------------------------------------------------------------

def signed7(value):
    value &= 0x7F
    return value - 128 if value & 0x40 else value


def parity(value):
    return bin(value).count("1") & 1


class Beat:
    def __init__(self, word):
        self.word = word
        self.samples = [signed7(word >> (9 * n)) for n in range(4)]
        self.decisions = [(word >> (9 * n + 7)) & 3 for n in range(4)]
        self.valid = (word >> 36) & 1
        self.start = (word >> 37) & 1
        low_ok = parity(word & 0x3FFFF) == (word >> 38) & 1
        high_ok = parity((word >> 18) & 0xFFFFF) == (word >> 39) & 1
        self.parity_error = not (low_ok and high_ok)


def pack_beat(samples, decisions, valid=1, start=0, bad_parity=0):
    """bad_parity is a mask: bit 0 inverts parity 0, bit 1 parity 1."""
    word = 0
    for n in range(4):
        word |= (samples[n] & 0x7F) << (9 * n)
        word |= (decisions[n] & 3) << (9 * n + 7)
    word |= (valid & 1) << 36
    word |= (start & 1) << 37
    word |= (parity(word & 0x3FFFF) ^ (bad_parity & 1)) << 38
    word |= (parity((word >> 18) & 0xFFFFF) ^ ((bad_parity >> 1) & 1)) << 39
    return word


def window_beats(samples, live):
    return [pack_beat(samples[4 * b:4 * b + 4], live[4 * b:4 * b + 4],
                      start=int(b == 0))
            for b in range(WINDOW_BEATS)]

# ------------------------------------------------------------------------------
# Configuration words
# ------------------------------------------------------------------------------

def reset_levels():
    return [[16 * (2 * c - 3) + 4 * (2 * p - 3) for c in range(4)]
            for p in range(4)]


def level_words(levels):
    words = []
    for w in range(4):
        word = 0
        for n in range(4):
            index = 4 * w + n
            word |= (levels[index // 4][index % 4] & 0x7F) << (8 * n)
        words.append(word)
    return words


def levels_from_words(words):
    levels = [[0] * 4 for _ in range(4)]
    for w in range(4):
        for n in range(4):
            index = 4 * w + n
            levels[index // 4][index % 4] = signed7(words[w] >> (8 * n))
    return levels


def control_word(enabled=True, gap=DEFAULT_GAP):
    return int(enabled) | (gap & 7) << 4


def config_words(levels, enabled=True, gap=DEFAULT_GAP):
    return level_words(levels) + [control_word(enabled, gap)]

# ------------------------------------------------------------------------------
# Reference detector
# ------------------------------------------------------------------------------

def sum_beats(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def select_winner(sums):
    # Six pairwise compares, then a one-hot pick. Lower p wins a tie.
    winners = []
    for p in range(4):
        wins = True
        for q in range(4):
            if q < p and not sum_beats(sums[p], sums[q]):
                wins = False
            if q > p and sum_beats(sums[q], sums[p]):
                wins = False
        if wins:
            winners.append(p)
    if len(winners) != 1:
        raise ValueError("candidate sums %s give no single winner" % sums)
    return winners[0]


def branch_metrics(sample, levels):
    return [[abs(sample - levels[p][c]) for c in range(4)] for p in range(4)]


def decode_window(samples, levels, trace=None):
    """Returns the reference decisions r[0] to r[39]."""
    metrics = [0] * 4
    survivors = [[0] * SURVIVOR_DEPTH for _ in range(4)]
    decisions = []

    for step, sample in enumerate(samples):
        bm = branch_metrics(sample, levels)
        new_metrics = []
        new_survivors = []
        fallen = []
        for c in range(4):
            sums = [(metrics[p] + bm[p][c]) % METRIC_MODULUS for p in range(4)]
            w = select_winner(sums)
            new_metrics.append(sums[w])
            new_survivors.append(survivors[w][1:] + [c])
            fallen.append(survivors[w][0])
        metrics = new_metrics
        survivors = new_survivors

        if step >= SURVIVOR_DEPTH:
            decisions.append(fallen[0])
        if trace is not None:
            trace.append(list(metrics))

    return decisions[:LAST_CHECKED + 1]


def error_mask(reference, live):
    return [int(reference[k] != live[k])
            for k in range(FIRST_CHECKED, LAST_CHECKED + 1)]

# ------------------------------------------------------------------------------
# Error events
# ------------------------------------------------------------------------------

class Record:
    def __init__(self, length, spacing, pattern, errors, window=0):
        self.length = length
        self.spacing = spacing
        self.pattern = pattern
        self.errors = errors
        self.window = window

    @property
    def word(self):
        return (self.length | self.spacing << 6 | self.pattern << 12
                | self.errors << 20)

    @classmethod
    def from_word(cls, word, window=0):
        return cls(word & 0x3F, (word >> 6) & 0x3F, (word >> 12) & 0xFF,
                   (word >> 20) & 0x3F, window)

    def __eq__(self, other):
        return self.word == other.word

    def __repr__(self):
        return ("Record(length=%d, spacing=%d, pattern=0x%02x, errors=%d)"
                % (self.length, self.spacing, self.pattern, self.errors))


def form_bursts(mask, gap):
    """Returns (first, last, errors) for every burst, positions 0 to 31."""
    bursts = []
    for position, bit in enumerate(mask):
        if not bit:
            continue
        if bursts and position - bursts[-1][1] - 1 <= gap:
            first, _, errors = bursts[-1]
            bursts[-1] = (first, position, errors + 1)
        else:
            bursts.append((position, position, 1))
    return bursts


def pattern_index(reference, k):
    return (reference[k - 3] << 6 | reference[k - 2] << 4
            | reference[k - 1] << 2 | reference[k])


def form_records(mask, reference, gap, window=0):
    """Returns the records written for one window and the number lost."""
    records = []
    previous_last = None
    for first, last, errors in form_bursts(mask, gap):
        spacing = 0 if previous_last is None else first - previous_last
        pattern = pattern_index(reference, first + FIRST_CHECKED)
        records.append(Record(last - first + 1, spacing, pattern, errors,
                              window))
        previous_last = last
    lost = max(0, len(records) - RECORDS_PER_WINDOW)
    return records[:RECORDS_PER_WINDOW], lost

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

class LaneTables:
    def __init__(self):
        self.entries = [{}, {}, {}]

    def write(self, table, entry, low, high=0):
        self.entries[table][entry] = (low, high if table == PATTERN_TABLE else 0)

    def read(self, table, entry):
        return self.entries[table].get(entry, (0, 0))

    def count(self, table, entry):
        low, high = self.read(table, entry)
        self.entries[table][entry] = (min(low + 1, WORD_MAX), high)

    def update(self, record):
        self.count(BURST_TABLE, record.length)
        self.count(SPACING_TABLE, record.spacing)

        # Both words stop once either is full, so their ratio stays true.
        low, high = self.read(PATTERN_TABLE, record.pattern)
        if low < WORD_MAX and high < WORD_MAX:
            low += 1
            high = min(high + record.errors - 1, WORD_MAX)
        self.entries[PATTERN_TABLE][record.pattern] = (low, high)

    def nonzero(self):
        return [(table, entry, low, high)
                for table in range(3)
                for entry, (low, high) in sorted(self.entries[table].items())
                if low or high]

# ------------------------------------------------------------------------------
# Summary counters
# ------------------------------------------------------------------------------

class Summary:
    def __init__(self):
        self.counters = [0] * SUMMARY_COUNTERS

    def take(self, lane, record):
        self.counters[lane] = (self.counters[lane] + 1) & WORD_MAX
        for index in (4, 5):
            self.counters[index] = (self.counters[index] + record.errors) & WORD_MAX
        self.counters[6] = max(self.counters[6], record.length)

    def snapshot(self):
        held = list(self.counters)
        self.counters[5] = 0
        self.counters[6] = 0
        return held


def alarm(summary_counters, error_threshold, length_threshold):
    over_errors = error_threshold != 0 and summary_counters[5] > error_threshold
    over_length = length_threshold != 0 and summary_counters[6] >= length_threshold
    return over_errors or over_length

# ------------------------------------------------------------------------------
# Lane: framing, detectors, compare and events
# ------------------------------------------------------------------------------

class Window:
    def __init__(self, start, detector):
        self.start = start
        self.detector = detector
        self.samples = []
        self.live = []
        self.outcome = None
        self.number = None
        self.reference = None
        self.mask = None
        self.records = []
        self.lost = 0


class Lane:
    def __init__(self, levels=None, gap=DEFAULT_GAP, enabled=True,
                 configured=True, detectors=DETECTORS):
        self.levels = levels if levels is not None else reset_levels()
        self.gap = gap
        self.enabled = enabled
        self.configured = configured
        self.free_at = [0] * detectors
        self.counters = [0] * LANE_COUNTERS
        self.windows = []
        self.records = []
        self.cycle = 0
        self.open = None

    def add(self, counter, amount=1):
        self.counters[counter] = (self.counters[counter] + amount) & WORD_MAX

    def run(self, words):
        for word in words:
            self.step(Beat(word))
        return self

    def step(self, beat):
        cycle = self.cycle
        self.cycle += 1

        # Beats 1 to 11 of an open window
        window = self.open
        if window is not None:
            if not beat.valid:
                fault = DROP_MISSING
            elif beat.start:
                fault = DROP_EARLY_START
            elif beat.parity_error:
                fault = DROP_PARITY
            else:
                fault = None

            if window.detector is None:
                if not beat.valid or beat.start or cycle - window.start == 11:
                    self.open = None
            elif fault is not None:
                window.outcome = fault
                self.add(fault)
                self.free_at[window.detector] = cycle
                self.open = None
            else:
                window.samples += beat.samples
                window.live += beat.decisions
                if cycle - window.start == WINDOW_BEATS - 1:
                    self.complete(window)
                    self.open = None

        if not (beat.valid and beat.start):
            return

        # Beat 0
        window = Window(cycle, None)
        self.windows.append(window)
        self.open = window
        if beat.parity_error:
            window.outcome = DROP_PARITY
        elif not (self.configured and self.enabled):
            window.outcome = DROP_UNCONFIGURED
        else:
            free = [d for d, at in enumerate(self.free_at) if at <= cycle]
            if not free:
                window.outcome = DROP_NO_DETECTOR
            else:
                window.detector = free[0]
                self.free_at[free[0]] = cycle + DETECTOR_BUSY
                window.samples = list(beat.samples)
                window.live = list(beat.decisions)
        if window.outcome is not None:
            self.add(window.outcome)
        if window.outcome == DROP_PARITY:
            self.open = None

    def complete(self, window):
        window.outcome = ACCEPTED
        window.number = self.counters[ACCEPTED]
        self.add(ACCEPTED)

        window.reference = decode_window(window.samples, self.levels)
        window.mask = error_mask(window.reference, window.live)
        self.add(SYMBOLS_CHECKED, CHECKED_SYMBOLS)
        self.add(DECISION_ERRORS, sum(window.mask))

        window.records, window.lost = form_records(
            window.mask, window.reference, self.gap, window.number)
        self.add(RECORDS_LOST, window.lost)
        self.records += window.records

    def tables(self, presets=()):
        tables = LaneTables()
        for table, entry, low, high in presets:
            tables.write(table, entry, low, high)
        for record in self.records:
            tables.update(record)
        return tables


def summarize(lanes):
    summary = Summary()
    for number, lane in enumerate(lanes):
        for record in lane.records:
            summary.take(number, record)
    return summary.counters

# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

def read_hex(path):
    """Reads a $readmemh file whose first word counts the words after it."""
    words = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            for token in text.split():
                if token.startswith("@"):
                    raise ValueError("%s:%d: address tokens are not used"
                                     % (path, line_number))
                words.append(int(token, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word does not match the file" % path)
    return words[1:]


def read_config(path):
    words = read_hex(path)
    if len(words) != 5:
        raise ValueError("%s: expected 5 configuration words" % path)
    return levels_from_words(words[:4]), words[4] & 1, (words[4] >> 4) & 7

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

OUTCOME_NAMES = {
    ACCEPTED:          "accepted",
    DROP_PARITY:       "dropped, parity error",
    DROP_MISSING:      "dropped, missing beat",
    DROP_EARLY_START:  "dropped, early start",
    DROP_NO_DETECTOR:  "dropped, no free detector",
    DROP_UNCONFIGURED: "dropped, unconfigured",
}


def print_lane(lane, presets=(), out=sys.stdout):
    for window in lane.windows:
        label = "window %4s" % ("" if window.number is None else window.number)
        print("%s  cycle %6d  %s" % (label, window.start,
                                     OUTCOME_NAMES[window.outcome]), file=out)
        if window.outcome != ACCEPTED:
            continue
        mask = "".join(str(bit) for bit in window.mask)
        print("    errors %2d  mask k=8..39 %s" % (sum(window.mask), mask),
              file=out)
        for record in window.records:
            print("    record %07x  length %2d  spacing %2d  pattern 0x%02x"
                  "  errors %2d" % (record.word, record.length, record.spacing,
                                    record.pattern, record.errors), file=out)
        if window.lost:
            print("    records lost %d" % window.lost, file=out)

    print("\ncounters", file=out)
    for index, name in enumerate(COUNTER_NAMES):
        print("    %d  %-26s %10d" % (index, name, lane.counters[index]),
              file=out)

    print("\ntables, nonzero entries", file=out)
    for table, entry, low, high in lane.tables(presets).nonzero():
        print("    %-12s %3d  low %10d  high %10d"
              % (TABLE_NAMES[table], entry, low, high), file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model decode",
        description="Decode a lane beat file and print records and counters.")
    parser.add_argument("beats", help="laneN_beats.hex")
    parser.add_argument("--config", help="laneN_config.hex (default: reset set)")
    parser.add_argument("--presets", help="laneN_presets.hex")
    parser.add_argument("--gap", type=int, help="burst gap G, overrides --config")
    parser.add_argument("--detectors", type=int, default=DETECTORS)
    args = parser.parse_args(argv)

    levels = reset_levels()
    enabled = 1
    gap = DEFAULT_GAP
    if args.config:
        levels, enabled, gap = read_config(args.config)
    if args.gap is not None:
        gap = args.gap

    presets = []
    if args.presets:
        for word in read_hex(args.presets):
            presets.append(((word >> 72) & 0xFF, (word >> 64) & 0xFF,
                            word & WORD_MAX, (word >> 32) & WORD_MAX))

    lane = Lane(levels, gap, bool(enabled), detectors=args.detectors)
    lane.run(read_hex(args.beats))
    print_lane(lane, presets)
    return 0


if __name__ == "__main__":
    sys.exit(main())
