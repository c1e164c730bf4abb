"""First-pass hits of one channel, bit-exact to the specification (crx specification, First
pass): the hit decision, the timestamp and record word 2.

The stream is every sample the unit takes from its reset on, in order.
"""

import numpy as np

from model import ble
from model import gfsk

HISTORY_BITS = 64
WINDOW = 5
RUN_LIMIT = 15
RUN_LOAD = 14
TIMER_LOAD = 576
FREQUENCY_BITS = 18


class Hit:

    def __init__(self, center, quality, frequency, phase):
        self.center = center
        self.quality = quality
        self.frequency = frequency
        self.phase = phase

    def word2(self):
        return ((self.frequency & 0xFF) << 24) | ((self.phase & 0xFF) << 16) | self.quality


def expected_pattern(access_address):
    coded, _ = ble.encode(ble.word_to_bits(access_address, 32))
    return np.array(coded, dtype=np.int64)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phases(phase8):
    """Unwrapped phase P[n] and the cut phase x[n], with x[-1] = P[-1] = 0."""
    cut = gfsk.phase4(np.asarray(phase8, dtype=np.int64))
    steps = np.diff(np.concatenate([[0], cut])) % 16
    steps = np.where(steps >= 8, steps - 16, steps)
    return np.cumsum(steps) % 128, cut, steps


def decisions(unwrapped):
    """h[n] from the coded-bit metric, zero where P[n - 8] is before the reset."""
    padded = np.concatenate([np.zeros(8, dtype=np.int64), unwrapped])
    now = padded[8:]
    middle = padded[4:-4]
    oldest = padded[:-8]
    metric = (2 * middle - oldest - now) % 128
    return ((metric >= 1) & (metric <= 63)).astype(np.int64)


def correlations(hard, pattern):
    count = len(hard)
    padded = np.concatenate([np.zeros(8 * (HISTORY_BITS - 1), dtype=np.int64), hard])
    matches = np.zeros(count, dtype=np.int64)
    for j in range(HISTORY_BITS):
        start = 8 * (HISTORY_BITS - 1) - 8 * j
        matches += padded[start:start + count] == pattern[HISTORY_BITS - 1 - j]
    return matches


def hits(phase8, access_address, threshold, require_preamble=True):
    """Every hit of the stream, in order. Without require_preamble a window opens whatever the
    preamble timer holds."""
    unwrapped, cut, steps = phases(phase8)
    hard = decisions(unwrapped)
    pattern = expected_pattern(access_address)
    matches = correlations(hard, pattern)
    count = len(hard)

    # frequency
    frequency = np.zeros(count, dtype=np.int64)
    value = 0
    for n in range(count):
        value = wrap_signed(value + 128 * int(steps[n]) - (value >> 7), FREQUENCY_BITS)
        frequency[n] = value

    found = []
    runs = [0] * 8
    timer = 0
    window = None
    for n in range(count):
        previous = hard[n - 8] if n >= 8 else 0
        phase = n % 8
        runs[phase] = min(runs[phase] + 1, RUN_LIMIT) if hard[n] != previous else 0
        if runs[phase] >= RUN_LOAD:
            timer = TIMER_LOAD
        elif timer:
            timer -= 1

        # peak rule
        if window is None and (timer or not require_preamble) and matches[n] >= threshold:
            window = [n, []]
        if window is None:
            continue
        window[1].append(int(matches[n]))
        if len(window[1]) < WINDOW:
            continue
        start, values = window
        window = None
        timer = 0
        best = max(values)
        first = values.index(best)
        last = WINDOW - 1 - values[::-1].index(best)
        if start + first + 1 >= count:
            break
        center = start + (first + last) // 2
        if center < 7:
            continue
        estimate = (int(frequency[start + first + 1]) + 512) >> 10
        spread = sum((int(unwrapped[center - k]) - int(unwrapped[center])) % 128 for k in range(8))
        carrier = (16 * int(cut[center]) + 2 * spread - 64 * (2 * int(pattern[-1]) - 1)
                   + 3 * estimate + ((estimate + 1) >> 1)) % 256
        found.append(Hit(center, best, estimate, carrier))
    return found
