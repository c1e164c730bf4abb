import random
import unittest

from model import ble

GENERATOR = (1 << 24) | ble.CRC_POLYNOMIAL


def polynomial_remainder(value, length):
    """Remainder of a polynomial (bit i = coefficient of x^i) over GF(2) by the CRC generator."""
    for degree in range(length - 1, 23, -1):
        if (value >> degree) & 1:
            value ^= GENERATOR << (degree - 24)
    return value


def crc_by_division(octets, init):
    # R = (init * x^n + M(x) * x^24) mod G, M(x) with the first sent bit as highest power
    bits = ble.octets_to_bits(octets)
    count = len(bits)
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    value = (init << count) ^ (message << 24)
    return polynomial_remainder(value, count + 24 + 1)


def whitening_lsb_form(channel_index, length):
    # the usual software form: register bit 0 is position 6, feedback mask 0x44
    register = 0x40 | channel_index
    sequence = []
    for _ in range(length):
        out = register & 1
        register >>= 1
        if out:
            register ^= 0x44
        sequence.append(out)
    return sequence


def encode_by_convolution(bits, state):
    history = [state[2], state[1], state[0]] + list(bits)
    coded = []
    for index in range(3, len(history)):
        window = history[index - 3:index + 1]
        coded.append(sum(tap * value for tap, value in zip((1, 1, 1, 1), window)) % 2)
        coded.append(sum(tap * value for tap, value in zip((1, 1, 0, 1), window)) % 2)
    return coded


class CrcTest(unittest.TestCase):

    def test_against_division(self):
        generator = random.Random(1)
        for _ in range(200):
            length = generator.randint(2, 40)
            octets = [generator.randrange(256) for _ in range(length)]
            init = generator.randrange(1 << 24)
            self.assertEqual(ble.crc24(octets, init), crc_by_division(octets, init))

    def test_zero_message_keeps_zero(self):
        self.assertEqual(ble.crc24([0] * 10, 0), 0)

    def test_appended_crc_leaves_zero(self):
        # a message followed by its CRC (bit 23 first) divides exactly
        generator = random.Random(2)
        octets = [generator.randrange(256) for _ in range(17)]
        crc = ble.crc24(octets, 0x555555)
        register = 0x555555
        for bit in ble.octets_to_bits(octets) + ble.crc_bits(crc):
            feedback = bit ^ ((register >> 23) & 1)
            register = (register << 1) & 0xFFFFFF
            if feedback:
                register ^= ble.CRC_POLYNOMIAL
        self.assertEqual(register, 0)


class WhiteningTest(unittest.TestCase):

    def test_period_127(self):
        for channel_index in range(40):
            sequence = ble.whitening_sequence(channel_index, 381)
            self.assertEqual(sequence[:254], sequence[127:])
            for shift in range(1, 127):
                self.assertNotEqual(sequence[:127], sequence[shift:shift + 127])

    def test_against_lsb_form(self):
        for channel_index in range(40):
            self.assertEqual(ble.whitening_sequence(channel_index, 300),
                             whitening_lsb_form(channel_index, 300))

    def test_first_bit_is_last_index_bit(self):
        # position 6 holds channel index bit 0 and is sent first
        for channel_index in range(40):
            self.assertEqual(ble.whitening_sequence(channel_index, 1)[0], channel_index & 1)

    def test_whitening_is_an_involution(self):
        bits = [random.Random(3).randrange(2) for _ in range(100)]
        self.assertEqual(ble.whiten(ble.whiten(bits, 37), 37), bits)


class EncoderTest(unittest.TestCase):

    def test_against_convolution(self):
        generator = random.Random(4)
        for _ in range(100):
            state = tuple(generator.randrange(2) for _ in range(3))
            bits = [generator.randrange(2) for _ in range(generator.randint(1, 60))]
            coded, _ = ble.encode(bits, state)
            self.assertEqual(coded, encode_by_convolution(bits, state))

    def test_impulse_response(self):
        coded, _ = ble.encode([1, 0, 0, 0])
        self.assertEqual(coded, [1, 1, 1, 0, 1, 1, 1, 1])

    def test_state_after_access_address(self):
        for access_address in (ble.ADVERTISING_ACCESS_ADDRESS, 0x50654A33, 0x12345678):
            _, state = ble.encode(ble.word_to_bits(access_address, 32))
            self.assertEqual(state, ((access_address >> 31) & 1, (access_address >> 30) & 1,
                                     (access_address >> 29) & 1))

    def test_term_returns_to_zero(self):
        _, state = ble.encode([1, 1, 0, 1, 1, 0, 0, 0])
        self.assertEqual(state, (0, 0, 0))


class FrameTest(unittest.TestCase):

    def test_pattern_mapper(self):
        self.assertEqual(ble.pattern_map([0, 1]), [0, 0, 1, 1, 1, 1, 0, 0])

    def test_packet_words(self):
        self.assertEqual(ble.packet_words(ble.CI_S8, 255), 4176)
        self.assertEqual(ble.packet_words(ble.CI_S8, 0), 96)
        self.assertEqual(ble.packet_words(ble.CI_S2, 0), 32)
        self.assertEqual(ble.packet_words(ble.CI_S2, 255), 1052)

    def test_symbol_counts(self):
        for ci in (ble.CI_S8, ble.CI_S2):
            for length in (0, 1, 37, 255):
                pdu = [0x07, length] + [0x5A] * length
                frame = ble.Frame(ble.ADVERTISING_ACCESS_ADDRESS, ci, pdu, 0x555555, 37)
                coded = 2 * (43 + 8 * length)
                block2 = 4 * coded if ci == ble.CI_S8 else coded
                self.assertEqual(len(frame.symbols), 80 + 256 + 40 + block2)
                # 17,040 us for the longest S=8 packet
                if ci == ble.CI_S8 and length == 255:
                    self.assertEqual(len(frame.symbols), 17040)

    def test_fields_on_air(self):
        pdu = [0x02, 3, 0x11, 0x22, 0x33]
        frame = ble.Frame(0x50654A33, ble.CI_S2, pdu, 0x123456, 17)
        self.assertEqual(list(frame.symbols[:80]), [0, 0, 1, 1, 1, 1, 0, 0] * 10)
        coded_access, state = ble.encode(ble.word_to_bits(0x50654A33, 32))
        self.assertEqual(list(frame.symbols[80:336]), ble.pattern_map(coded_access))
        coded_ci, _ = ble.encode([1, 0, 0, 0, 0], state)
        self.assertEqual(list(frame.symbols[336:376]), ble.pattern_map(coded_ci))
        plain = ble.whiten(list(frame.block2_bits[:-3]), 17)
        self.assertEqual(ble.bits_to_octets(plain[:40]), pdu)
        crc = 0
        for bit in plain[40:]:
            crc = (crc << 1) | bit
        self.assertEqual(crc, ble.crc24(pdu, 0x123456))
        self.assertTrue(frame.crc_ok)

    def test_flipped_bit_fails(self):
        pdu = [0x02, 3, 0x11, 0x22, 0x33]
        frame = ble.Frame(0x50654A33, ble.CI_S8, pdu, 0x123456, 17, flip_pdu_bits=[20])
        self.assertEqual(frame.pdu[2], 0x11 ^ 0x10)
        self.assertEqual(frame.received_crc, ble.crc24(pdu, 0x123456))
        self.assertFalse(frame.crc_ok)


if __name__ == "__main__":
    unittest.main()
