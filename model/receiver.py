"""Simple receiver for the model's own tests: decodes a packet from its stored words.

It is given the timestamp (coded bit 0 of the CI), so it checks the framing, the word layout
and the signal quality, not the first pass.
"""

import numpy as np

from model import ble

NIBBLE_UNITS = 16


def symbol_steps(nibbles):
    """Phase advance over each symbol in 4-bit units, wrapped to -8..7."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    steps = nibbles[2::2] - nibbles[0:-2:2]
    return ((steps + 8) % NIBBLE_UNITS) - 8


def soft_s8(steps):
    steps = steps[: len(steps) // 4 * 4].reshape(-1, 4)
    return steps[:, 0] + steps[:, 1] - steps[:, 2] - steps[:, 3]


def viterbi(soft, state=0, terminated=True):
    """Soft-decision decoder of the K = 4 code; soft > 0 means coded 1."""
    soft = np.asarray(soft, dtype=np.float64).reshape(-1, 2)
    metric = np.full(8, -1e18)
    metric[state] = 0.0
    decisions = []
    for c0_soft, c1_soft in soft:
        new_metric = np.full(8, -1e18)
        choice = np.zeros((8, 2), dtype=np.int64)
        for old in range(8):
            if metric[old] < -1e17:
                continue
            b1, b2, b3 = old & 1, (old >> 1) & 1, (old >> 2) & 1
            for bit in (0, 1):
                c0 = bit ^ b1 ^ b2 ^ b3
                c1 = bit ^ b2 ^ b3
                value = metric[old] + c0_soft * (2 * c0 - 1) + c1_soft * (2 * c1 - 1)
                new = bit | (b1 << 1) | (b2 << 2)
                if value > new_metric[new]:
                    new_metric[new] = value
                    choice[new] = (old, bit)
        metric = new_metric
        decisions.append(choice)
    state = 0 if terminated else int(np.argmax(metric))
    bits = []
    for choice in reversed(decisions):
        old, bit = choice[state]
        bits.append(int(bit))
        state = int(old)
    return bits[::-1]


def decide_ci(soft, access_address):
    """CI from the ten soft bits of CI and TERM1, against the four candidate codewords."""
    state = ((access_address >> 31) & 1, (access_address >> 30) & 1, (access_address >> 29) & 1)
    best = None
    for ci in range(4):
        coded, _ = ble.encode([ci & 1, ci >> 1, 0, 0, 0], state)
        score = float(np.dot(soft, 2 * np.array(coded) - 1))
        if best is None or score > best[0]:
            best = (score, ci)
    return best[1]


def decode(nibbles, access_address, crc_init, channel_index):
    """Decode from the 4-bit samples of the stored words (first sample = timestamp)."""
    steps = symbol_steps(nibbles).astype(np.float64)
    # CI and TERM1 patterns are balanced, so their mean step is the frequency offset
    steps = steps - steps[:40].mean()
    block1 = soft_s8(steps[:40])
    ci = decide_ci(block1, access_address)
    if ci == ble.CI_S8:
        soft = soft_s8(steps[40:])
    else:
        soft = steps[40:]
    header_bits = ble.whiten(viterbi(soft[:2 * 40], 0, terminated=False)[:16], channel_index)
    length = ble.bits_to_octets(header_bits)[1]
    stages = 16 + 8 * length + 24 + 3
    bits = viterbi(soft[:2 * stages], 0)
    plain = ble.whiten(bits[:stages - 3], channel_index)
    pdu = ble.bits_to_octets(plain[:16 + 8 * length])
    crc = 0
    for bit in plain[16 + 8 * length:]:
        crc = (crc << 1) | bit
    hard = (np.asarray(soft[:2 * stages]) > 0).astype(np.int64)
    return {"ci": ci, "pdu": pdu, "crc": crc, "crc_ok": ble.crc24(pdu, crc_init) == crc,
            "hard": hard}
