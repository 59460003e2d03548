# ==============================================================================
# vectors.py   Test cases and $readmemh vector files
# ==============================================================================

import argparse
import os
import random
import sys

from model.channel import Channel, channel_levels, directed_beats
from model.epm_model import (ACCEPTED, BURST_TABLE, DEFAULT_GAP, LANE_COUNTERS,
                             OUTCOME_NAMES, PATTERN_TABLE, SPACING_TABLE,
                             WORD_MAX, Lane, config_words, pack_beat,
                             reset_levels, summarize)

COMMAND    = "python3 -m model generate tests/cases"
LANES      = 4

LEVELS_A   = reset_levels()
LEVELS_B   = channel_levels(12, 8, -2)
CHANNEL_A  = dict(main=16, post=4, second=1, noise=7.0)
CHANNEL_B  = dict(main=12, post=8, pre=1, offset=-2, noise=4.5)

# Records are assumed to enter the event FIFO together, 50 cycles after
# beat 0, and to leave one per 3 lane cycles. A case must keep 4 of the 16
# entries spare under that estimate, because the model does not see FIFO loss.
RECORD_ENTRY_DELAY = 50
RECORD_DRAIN       = 3
FIFO_LIMIT         = 12

# ------------------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------------------

class LaneCase:
    def __init__(self, levels=None, gap=DEFAULT_GAP, enabled=True):
        self.levels = levels if levels is not None else LEVELS_A
        self.gap = gap
        self.enabled = enabled
        self.beats = []
        self.notes = {}
        self.presets = []

    def idle(self, cycles):
        self.beats += [0] * cycles

    def add(self, words, note=None):
        if note:
            self.notes[len(self.beats)] = note
        self.beats += words

    def model(self, levels=None):
        lane = Lane(levels or self.levels, self.gap, self.enabled)
        return lane.run(self.beats)


class Case:
    def __init__(self, name, lanes, switch_levels=None):
        self.name = name
        self.lanes = lanes
        self.switch_levels = switch_levels

# ------------------------------------------------------------------------------
# Random traffic
# ------------------------------------------------------------------------------

def traffic(lane, channel, rng, windows):
    """Runs of back-to-back windows separated by short idle gaps."""
    sent = 0
    while sent < windows:
        run = min(rng.randint(2, 6), windows - sent)
        for _ in range(run):
            lane.add(channel.beats())
        sent += run
        lane.idle(rng.choice([0, 1, 3, 7, 20]))


def noiseless_case():
    lanes = []
    for number in range(LANES):
        levels = LEVELS_A if number < 2 else LEVELS_B
        lane = LaneCase(levels)
        rng = random.Random(100 + number)
        lane.idle(4)
        for _ in range(6):
            lane.add(directed_beats(rng, levels))
        lane.idle(4)
        lanes.append(lane)
    return Case("noiseless", lanes)


def channel_a_case():
    lanes = []
    for number in range(LANES):
        lane = LaneCase(LEVELS_A)
        lane.idle(4)
        traffic(lane, Channel(200 + number, **CHANNEL_A),
                random.Random(210 + number), 24)
        lanes.append(lane)
    return Case("channel_a", lanes)


def channel_b_case():
    lanes = []
    for number, gap in enumerate([0, 1, 3, 7]):
        lane = LaneCase(LEVELS_B, gap)
        lane.idle(4)
        traffic(lane, Channel(300 + number, **CHANNEL_B),
                random.Random(310 + number), 20)
        lanes.append(lane)
    return Case("channel_b", lanes)


def level_switch_case():
    lanes = []
    for number in range(LANES):
        lane = LaneCase(LEVELS_A)
        channel = Channel(400 + number, **CHANNEL_B)
        lane.idle(4)
        for _ in range(36):
            lane.add(channel.beats())
        lane.idle(4)
        lanes.append(lane)
    return Case("level_switch", lanes, switch_levels=LEVELS_B)

# ------------------------------------------------------------------------------
# Directed error placement
# ------------------------------------------------------------------------------

EDGE_WINDOWS = [
    ([39],                        "error at k=39"),
    ([8],                         "error at k=8 of the next window"),
    ([37, 38, 39],                "burst open at k=39"),
    ([8, 9],                      "burst at k=8 after an open burst"),
    ([8, 39],                     "errors at both edges"),
    ([10, 13, 20, 24],            "two and three correct symbols between"),
    ([12, 15, 18, 21, 24],        "burst longer than the gap"),
    (list(range(8, 40)),          "every decision wrong"),
    ([8, 16, 25, 34],             "seven and eight correct symbols between"),
    ([],                          "no error"),
    ([9, 11, 30],                 "one correct symbol between"),
]


def edges_case():
    lanes = []
    for number, gap in enumerate([2, 0, 7, 1]):
        lane = LaneCase(LEVELS_A, gap)
        rng = random.Random(500 + number)
        lane.idle(4)
        for errors, note in EDGE_WINDOWS:
            lane.add(directed_beats(rng, LEVELS_A, errors), note)
        lane.idle(4)
        lanes.append(lane)
    return Case("edges", lanes)


def many_bursts_case():
    rng = random.Random(600)
    every_second = list(range(8, 40, 2))
    every_third = list(range(8, 40, 3))
    pairs = [k for k in range(8, 40) if k % 3 != 1]

    lane0 = LaneCase(LEVELS_A, gap=0)
    lane0.idle(4)
    lane0.add(directed_beats(rng, LEVELS_A, every_second), "16 bursts")
    lane0.idle(60)
    lane0.add(directed_beats(rng, LEVELS_A, every_third), "11 bursts")
    lane0.idle(60)
    lane0.add(directed_beats(rng, LEVELS_A, pairs), "11 bursts of two")
    lane0.idle(60)
    lane0.add(directed_beats(rng, LEVELS_A, every_second), "16 bursts")
    lane0.idle(4)

    lane1 = LaneCase(LEVELS_A, gap=1)
    lane1.idle(4)
    lane1.add(directed_beats(rng, LEVELS_A, every_third), "11 bursts")
    lane1.idle(60)
    lane1.add(directed_beats(rng, LEVELS_A, every_second), "one burst")
    lane1.idle(4)

    return Case("many_bursts", [lane0, lane1, LaneCase(), LaneCase()])

# ------------------------------------------------------------------------------
# Directed framing
# ------------------------------------------------------------------------------

def with_beat(words, index, **fields):
    """Rebuilds beat index of a window with changed framing bits."""
    word = words[index]
    samples = [(word >> (9 * n)) & 0x7F for n in range(4)]
    decisions = [(word >> (9 * n + 7)) & 3 for n in range(4)]
    bits = dict(valid=(word >> 36) & 1, start=(word >> 37) & 1, bad_parity=0)
    bits.update(fields)
    words = list(words)
    words[index] = pack_beat(samples, decisions, **bits)
    return words


def framing_case():
    rng = random.Random(700)
    lane0 = LaneCase(LEVELS_A)

    def window(errors=()):
        return directed_beats(rng, LEVELS_A, errors)

    lane0.idle(2)
    lane0.add([pack_beat([5, -7, 60, -64], [1, 2, 3, 0], valid=0)],
              "data without valid")
    lane0.add([pack_beat([1, 2, 3, 4], [0, 1, 2, 3], valid=0, start=1)],
              "start without valid")
    lane0.add([pack_beat([9, 9, 9, 9], [3, 3, 3, 3], bad_parity=1)],
              "valid beat outside a window, parity error")
    lane0.idle(2)
    lane0.add(window([20]), "clean framing")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 0, bad_parity=1), "parity 0 on beat 0")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 0, bad_parity=2), "parity 1 on beat 0")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 5, bad_parity=2)[:9],
              "parity 1 on beat 5")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 11, bad_parity=1), "parity 0 on beat 11")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 7, valid=0), "beat 7 without valid")
    lane0.idle(3)
    lane0.add(with_beat(window([20]), 11, valid=0), "beat 11 without valid")
    lane0.idle(3)
    lane0.add(window([21])[:4], "early start at beat 4")
    lane0.add(window([22]), "window begun by the early start")
    lane0.add(window([23])[:1], "early start at beat 1")
    lane0.add(window([24]), "window begun by the early start")
    lane0.idle(5)
    for count in range(6):
        lane0.add(window([8 + count]), "back to back" if count == 0 else None)
    lane0.idle(4)

    lane1 = LaneCase(LEVELS_A, enabled=False)
    lane1.idle(4)
    lane1.add(window([20]), "lane disabled")
    lane1.add(window([20]))
    lane1.add(with_beat(window([20]), 0, bad_parity=1), "parity before enable")
    lane1.add(window([20]))
    lane1.idle(4)

    return Case("framing", [lane0, lane1, LaneCase(), LaneCase()])


def framing_shared_beat_case():
    rng = random.Random(800)
    lane0 = LaneCase(LEVELS_A)

    def window(errors=()):
        return directed_beats(rng, LEVELS_A, errors)

    lane0.idle(4)
    for count in range(3):
        lane0.add(window([10 + count]))
    lane0.add(window([13])[:4], "dropped, its detector freed at beat 4")
    lane0.add(window([14]), "takes the detector freed in this cycle")
    lane0.idle(60)
    lane0.add(window([15])[:3], "start with a parity error at beat 3")
    lane0.add(with_beat(window([16]), 0, bad_parity=1))
    lane0.idle(4)

    return Case("framing_shared_beat", [lane0, LaneCase(), LaneCase(),
                                        LaneCase()])

# ------------------------------------------------------------------------------
# Saturation
# ------------------------------------------------------------------------------

def saturation_case():
    rng = random.Random(900)
    lane0 = LaneCase(LEVELS_A)
    lane0.presets = [
        (BURST_TABLE,   1, WORD_MAX - 1, 0),
        (BURST_TABLE,   4, WORD_MAX,     0),
        (SPACING_TABLE, 0, WORD_MAX - 1, 0),
        (PATTERN_TABLE, 0x1B, WORD_MAX - 1, 0x10),
        (PATTERN_TABLE, 0xE4, 5,            WORD_MAX - 2),
        (PATTERN_TABLE, 0x00, WORD_MAX,     0),
    ]

    def window(errors, first, pattern):
        fixed = {first - 3 + n: (pattern >> (6 - 2 * n)) & 3 for n in range(4)}
        return directed_beats(rng, LEVELS_A, errors, fixed)

    lane0.idle(4)
    lane0.add(window([20], 20, 0x1B), "low word reaches all ones")
    lane0.add(window([20], 20, 0x1B), "pattern entry has stopped")
    lane0.add(window([30, 31, 32, 33], 30, 0xE4), "high word saturates")
    lane0.add(window([12], 12, 0xE4), "pattern entry has stopped")
    lane0.add(window([25], 25, 0x00), "entry preset to all ones")
    lane0.add(window([11, 12, 13, 14], 11, 0x1B), "length 4 preset full")
    lane0.idle(4)

    return Case("saturation", [lane0, LaneCase(), LaneCase(), LaneCase()])


CASES = [
    noiseless_case,
    channel_a_case,
    channel_b_case,
    edges_case,
    many_bursts_case,
    framing_case,
    framing_shared_beat_case,
    saturation_case,
    level_switch_case,
]

# ------------------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------------------

def write_hex(path, title, digits, words, notes=None):
    notes = notes or {}
    lines = ["// Generated by %s; do not edit." % COMMAND, "// " + title,
             "%0*x" % (digits, len(words))]
    for index, word in enumerate(words):
        line = "%0*x" % (digits, word)
        if index in notes:
            line += "  // " + notes[index]
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table_word(table, entry, low, high):
    return table << 72 | entry << 64 | high << 32 | low


def record_word(record):
    return record.window << 32 | record.word


def beat_notes(lane_case, lane):
    notes = {}
    for window in lane.windows:
        outcome = OUTCOME_NAMES[window.outcome]
        if window.outcome == ACCEPTED:
            outcome = "window %d" % window.number
        notes[window.start] = outcome
    for index, note in lane_case.notes.items():
        notes[index] = notes[index] + ", " + note if index in notes else note
    return notes


def check_fifo_headroom(case_name, number, lane):
    arrivals = sorted(window.start + RECORD_ENTRY_DELAY
                      for window in lane.windows
                      for _ in window.records)
    departures = []
    leave = 0
    for cycle in arrivals:
        leave = max(leave, cycle) + RECORD_DRAIN
        departures.append(leave)

    for cycle in arrivals:
        occupancy = (sum(1 for other in arrivals if other <= cycle)
                     - sum(1 for other in departures if other <= cycle))
        if occupancy > FIFO_LIMIT:
            raise ValueError("%s lane %d: %d records could wait in the event "
                             "FIFO at cycle %d" % (case_name, number,
                                                   occupancy, cycle))


def write_lane(directory, case, number, lane_case):
    prefix = os.path.join(directory, "lane%d_" % number)
    title = "%s lane %d" % (case.name, number)
    lane = lane_case.model()
    check_fifo_headroom(case.name, number, lane)

    write_hex(prefix + "config.hex", title + " configuration words 0 to 4", 8,
              config_words(lane_case.levels, lane_case.enabled, lane_case.gap))
    write_hex(prefix + "beats.hex", title + " beats, one a lane cycle", 10,
              lane_case.beats, beat_notes(lane_case, lane))
    write_hex(prefix + "records.hex", title + " records, window in 47:32", 12,
              [record_word(record) for record in lane.records])

    if case.switch_levels is not None:
        other = lane_case.model(case.switch_levels)
        check_fifo_headroom(case.name, number, other)
        write_hex(prefix + "config_b.hex",
                  title + " configuration words 0 to 4, level set B", 8,
                  config_words(case.switch_levels, lane_case.enabled,
                               lane_case.gap))
        write_hex(prefix + "records_b.hex",
                  title + " records with level set B, window in 47:32", 12,
                  [record_word(record) for record in other.records])
        return lane

    write_hex(prefix + "presets.hex", title + " table presets", 20,
              [table_word(*entry) for entry in lane_case.presets])
    write_hex(prefix + "counters.hex", title + " status words 0 to 8", 8,
              lane.counters[:LANE_COUNTERS])
    write_hex(prefix + "tables.hex", title + " nonzero table entries", 20,
              [table_word(*entry)
               for entry in lane.tables(lane_case.presets).nonzero()])
    return lane


def write_case(root, case):
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    lanes = [write_lane(directory, case, number, lane_case)
             for number, lane_case in enumerate(case.lanes)]
    if case.switch_levels is None:
        write_hex(os.path.join(directory, "summary.hex"),
                  case.name + " summary counters 0 to 6", 8, summarize(lanes))
    return lanes


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model generate",
                                     description="Write the test vectors.")
    parser.add_argument("directory", help="output folder, normally tests/cases")
    args = parser.parse_args(argv)

    total = 0
    for build in CASES:
        case = build()
        lanes = write_case(args.directory, case)
        windows = sum(len(lane.windows) for lane in lanes)
        total += windows
        print("%-20s %4d windows" % (case.name, windows))
    print("%-20s %4d windows" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
