"""LE Coded PHY framing: CRC-24, whitening, convolutional code, pattern mapper."""

import numpy as np

CRC_POLYNOMIAL = 0x00065B
ADVERTISING_ACCESS_ADDRESS = 0x8E89BED6
ADVERTISING_CRC_INIT = 0x555555

CI_S8 = 0
CI_S2 = 1

PREAMBLE_SYMBOLS = [0, 0, 1, 1, 1, 1, 0, 0] * 10
PATTERN = {0: [0, 0, 1, 1], 1: [1, 1, 0, 0]}

# symbol counts of the fixed fields
PREAMBLE_LENGTH = 80
ACCESS_ADDRESS_LENGTH = 256
BLOCK1_TAIL_LENGTH = 40
CI_SYMBOL = PREAMBLE_LENGTH + ACCESS_ADDRESS_LENGTH


def octets_to_bits(octets):
    bits = []
    for octet in octets:
        for position in range(8):
            bits.append((octet >> position) & 1)
    return bits


def bits_to_octets(bits):
    octets = []
    for start in range(0, len(bits), 8):
        value = 0
        for position, bit in enumerate(bits[start:start + 8]):
            value |= bit << position
        octets.append(value)
    return octets


def word_to_bits(value, width):
    return [(value >> position) & 1 for position in range(width)]


def crc24(octets, init):
    register = init & 0xFFFFFF
    for bit in octets_to_bits(octets):
        feedback = bit ^ ((register >> 23) & 1)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def crc_bits(crc):
    return [(crc >> position) & 1 for position in range(23, -1, -1)]


def whitening_sequence(channel_index, length):
    # positions 0..6 of the register; position 0 holds 1, positions 1..6 channel bits 5..0
    state = [1] + [(channel_index >> bit) & 1 for bit in range(5, -1, -1)]
    sequence = []
    for _ in range(length):
        out = state[6]
        sequence.append(out)
        state = [out, state[0], state[1], state[2], state[3] ^ out, state[4], state[5]]
    return sequence


def whiten(bits, channel_index):
    sequence = whitening_sequence(channel_index, len(bits))
    return [bit ^ white for bit, white in zip(bits, sequence)]


def encode(bits, state=(0, 0, 0)):
    """Convolutional code G0 = 1111, G1 = 1101. state = (b[n-1], b[n-2], b[n-3])."""
    previous1, previous2, previous3 = state
    coded = []
    for bit in bits:
        coded.append(bit ^ previous1 ^ previous2 ^ previous3)
        coded.append(bit ^ previous2 ^ previous3)
        previous1, previous2, previous3 = bit, previous1, previous2
    return coded, (previous1, previous2, previous3)


def pattern_map(coded):
    symbols = []
    for bit in coded:
        symbols.extend(PATTERN[bit])
    return symbols


def packet_words(ci, payload_length):
    coded = 2 * (43 + 8 * payload_length)
    if ci == CI_S8:
        return 10 + coded
    return 10 + (coded + 3) // 4


def block2_symbols(ci, payload_length):
    coded = 2 * (43 + 8 * payload_length)
    if ci == CI_S8:
        return 4 * coded
    return coded


class Frame:
    """One packet on air: its symbols and the fields that went into them."""

    def __init__(self, access_address, ci, pdu, crc_init, channel_index,
                 flip_pdu_bits=(), flip_crc_bits=()):
        self.access_address = access_address
        self.ci = ci
        self.crc = crc24(pdu, crc_init)
        pdu_bits = octets_to_bits(pdu)
        for position in flip_pdu_bits:
            pdu_bits[position] ^= 1
        received_crc = self.crc
        for position in flip_crc_bits:
            received_crc ^= 1 << (23 - position)
        self.pdu = bits_to_octets(pdu_bits)
        self.received_crc = received_crc
        self.crc_ok = crc24(self.pdu, crc_init) == received_crc
        self.payload_length = self.pdu[1]
        self.pdu_octets = len(self.pdu)

        access_bits = word_to_bits(access_address, 32)
        access_coded, state = encode(access_bits)
        ci_bits = [ci & 1, (ci >> 1) & 1]
        block1_coded, state = encode(ci_bits + [0, 0, 0], state)
        self.block1_coded = block1_coded

        block2_bits = whiten(pdu_bits + crc_bits(received_crc), channel_index) + [0, 0, 0]
        block2_coded, _ = encode(block2_bits)
        self.block2_bits = block2_bits
        self.block2_coded = block2_coded
        if ci == CI_S2:
            block2 = list(block2_coded)
        else:
            block2 = pattern_map(block2_coded)

        self.symbols = np.array(PREAMBLE_SYMBOLS + pattern_map(access_coded)
                                + pattern_map(block1_coded) + block2, dtype=np.int8)
        # a reserved CI is sent with block 2 at S=8
        self.words = packet_words(CI_S2 if ci == CI_S2 else CI_S8, len(pdu) - 2)
