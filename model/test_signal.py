import math
import unittest

import numpy as np

from model import ble
from model import gfsk
from model import receiver


def unwrap_units(phase8):
    steps = np.diff(np.asarray(phase8, dtype=np.int64))
    return ((steps + 128) % 256) - 128


class ModulatorTest(unittest.TestCase):

    def test_steady_deviation(self):
        # a long run of ones advances a quarter turn per symbol, 32 units per sample
        symbols = [1] * 40 + [0] * 40
        radians = gfsk.modulation_phase(symbols, 0.0, 160)
        steps = np.diff(radians)
        self.assertAlmostEqual(steps[40] * 256 / (2 * math.pi), 32.0, places=3)
        self.assertAlmostEqual(steps[120] * 256 / (2 * math.pi), -32.0, places=3)

    def test_symbol_phase_is_half_pi_times_h(self):
        symbols = [int(value) for value in np.random.RandomState(5).randint(0, 2, 400)]
        radians = gfsk.modulation_phase(symbols, 0.0, 800)
        levels = 2 * np.array(symbols) - 1
        total = radians[-1] - radians[0]
        # the filter spreads each symbol, but the sum of the pulses stays pi h a
        expected = math.pi * 0.5 * levels[:400].sum()
        self.assertLess(abs(total - expected), math.pi / 2)

    def test_gaussian_taps(self):
        taps = gfsk.gaussian_taps()
        self.assertAlmostEqual(taps.sum(), 1.0)
        self.assertEqual(int(np.argmax(taps)), len(taps) // 2)

    def test_frequency_offset(self):
        self.assertAlmostEqual(gfsk.frequency_units(30.0e3), 3.84)
        burst = gfsk.Burst(np.random.RandomState(6))
        burst.frequency_offset = 20.0e3
        burst.delta = 0.0
        samples = burst.samples([0, 1] * 500, 2000)
        # alternating symbols average to no advance; what is left is the offset
        mean = unwrap_units(samples).mean()
        self.assertLess(abs(mean - gfsk.frequency_units(20.0e3)), 0.2)

    def test_phase4_rounding(self):
        self.assertEqual(list(gfsk.phase4([0, 7, 8, 23, 24, 247, 248, 255])),
                         [0, 0, 1, 1, 2, 15, 0, 0])


class CleanBurstTest(unittest.TestCase):

    def test_start_phase(self):
        # the filter spreads the first preamble symbol (0) back before t = 0
        symbols = ble.PREAMBLE_SYMBOLS
        self.assertEqual(int(gfsk.CleanBurst(0.0, 0.0, 0.0).samples(symbols, 1)[0]), 249)
        self.assertEqual(int(gfsk.CleanBurst(0.0, 0.0, 0.0, from_zero=True).samples(symbols, 1)[0]), 0)

    def test_no_noise(self):
        # a run of ones advances exactly a quarter turn per symbol plus the offset
        symbols = ble.PREAMBLE_SYMBOLS + [1] * 40
        burst = gfsk.CleanBurst(0.3, 2.5, 0.7)
        steps = unwrap_units(burst.samples(symbols, 2 * len(symbols)))[180:230]
        self.assertLessEqual(np.abs(steps - 34.5).max(), 0.5)
        self.assertEqual(burst.carrier_at(0), int(np.round((0.7 + burst.carrier_start) * 256 + 2.5 * 0.3)) % 256)


class IdleNoiseTest(unittest.TestCase):

    def test_drifts_slowly(self):
        noise = gfsk.idle_noise(np.random.RandomState(7), 20000)
        steps = unwrap_units(noise)
        self.assertLess(np.abs(steps).max(), 32)
        self.assertLess(abs(steps.mean()), 4.5)


class ReceiverTest(unittest.TestCase):

    def decode_packet(self, ci, length, seed, timing_error=None):
        rng = np.random.RandomState(seed)
        pdu = [0x07, length] + [int(value) for value in rng.randint(0, 256, length)]
        frame = ble.Frame(0x50654A33, ci, pdu, 0x2C6B19, 17)
        burst = gfsk.Burst(rng)
        count = len(frame.symbols) * 2
        samples = np.concatenate([burst.samples(frame.symbols, count),
                                  gfsk.idle_noise(rng, 64)])
        # the sample nearest to the start of coded bit 0 is the nominal one or the one before
        if timing_error is None:
            timing_error = -1 if burst.delta > 0.5 else 0
        first = 672 + timing_error
        nibbles = gfsk.phase4(samples[first:first + frame.words * 8 + 2])
        return frame, receiver.decode(nibbles, 0x50654A33, 0x2C6B19, 17)

    def test_decodes_both_schemes(self):
        for ci in (ble.CI_S8, ble.CI_S2):
            for seed in range(20):
                length = (0, 1, 20, 64, 255)[seed % 5]
                frame, result = self.decode_packet(ci, length, 100 + seed)
                self.assertEqual(result["ci"], ci)
                self.assertEqual(result["pdu"], frame.pdu)
                self.assertEqual(result["crc"], frame.received_crc)
                self.assertTrue(result["crc_ok"])
                coded = np.array(frame.block2_coded)
                errors = int((result["hard"] != coded).sum())
                self.assertLess(errors, 0.02 * len(coded))

    def test_s8_tolerates_timing(self):
        for timing_error in (-1, 0):
            for seed in range(10):
                frame, result = self.decode_packet(ble.CI_S8, 30, 200 + seed, timing_error)
                self.assertEqual(result["pdu"], frame.pdu)


if __name__ == "__main__":
    unittest.main()
