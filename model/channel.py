# ==============================================================================
# channel.py   PAM4 test traffic through an ISI channel
# ==============================================================================

import math
import random

from model.epm_model import (FIRST_CHECKED, LAST_CHECKED, WINDOW_SYMBOLS,
                             decode_window, window_beats)

WARMUP_SYMBOLS = 16


def saturate7(value):
    return max(-64, min(63, value))


def amplitude(symbol):
    return 2 * symbol - 3


def channel_levels(main, post, offset=0):
    return [[offset + main * amplitude(c) + post * amplitude(p)
             for c in range(4)] for p in range(4)]

# ------------------------------------------------------------------------------
# Noisy channel with a DFE slicer
# ------------------------------------------------------------------------------

class Channel:
    """A line with one pre-cursor and two post-cursors, sampled once a symbol.

    The DSP's live decision comes from a slicer with one feedback tap, so a
    wrong decision makes the next one more likely to be wrong.
    """

    def __init__(self, seed, main=16, post=4, pre=0, second=0, offset=0,
                 noise=0.0):
        self.random = random.Random(seed)
        self.main = main
        self.post = post
        self.pre = pre
        self.second = second
        self.offset = offset
        self.noise = noise

    def window(self):
        count = WARMUP_SYMBOLS + WINDOW_SYMBOLS
        symbols = [self.random.randrange(4) for _ in range(count + 3)]

        samples = []
        live = []
        previous = 0
        for n in range(2, count + 2):
            value = (self.offset
                     + self.main * amplitude(symbols[n])
                     + self.post * amplitude(symbols[n - 1])
                     + self.second * amplitude(symbols[n - 2])
                     + self.pre * amplitude(symbols[n + 1])
                     + self.random.gauss(0.0, self.noise))
            sample = saturate7(int(math.floor(value + 0.5)))

            equalized = sample - self.offset - self.post * amplitude(previous)
            previous = slice_symbol(equalized, self.main)
            samples.append(sample)
            live.append(previous)

        sent = symbols[2 + WARMUP_SYMBOLS:count + 2]
        return samples[WARMUP_SYMBOLS:], live[WARMUP_SYMBOLS:], sent

    def beats(self):
        samples, live, _ = self.window()
        return window_beats(samples, live)


def slice_symbol(value, main):
    if value < -2 * main:
        return 0
    if value < 0:
        return 1
    if value < 2 * main:
        return 2
    return 3

# ------------------------------------------------------------------------------
# Directed windows
# ------------------------------------------------------------------------------

def directed_window(rng, levels, errors=(), fixed=None):
    """Noiseless samples on the given levels, live decisions wrong at errors.

    errors holds symbol numbers k from 8 to 39. fixed maps symbol numbers to
    forced symbols, which sets the pattern index of a burst.
    """
    sent = [rng.randrange(4) for _ in range(WINDOW_SYMBOLS + 1)]
    for k, symbol in (fixed or {}).items():
        sent[k + 1] = symbol

    samples = [levels[sent[n]][sent[n + 1]] for n in range(WINDOW_SYMBOLS)]
    live = sent[1:]

    # Error positions are only exact if the reference follows the sent symbols
    if decode_window(samples, levels) != live[:LAST_CHECKED + 1]:
        raise ValueError("noiseless window does not decode to the sent symbols")

    for k in errors:
        if not FIRST_CHECKED <= k <= LAST_CHECKED:
            raise ValueError("error at symbol %d is outside the compare" % k)
        live[k] = (live[k] + 1) % 4
    return samples, live, sent[1:]


def directed_beats(rng, levels, errors=(), fixed=None):
    samples, live, _ = directed_window(rng, levels, errors, fixed)
    return window_beats(samples, live)
