"""GFSK modulator and channel: phase samples at 2 Msps, 8-bit phase (256 = 2 pi)."""

import math

import numpy as np

SAMPLE_RATE = 2.0e6
SAMPLES_PER_SYMBOL = 2
BANDWIDTH_TIME = 0.5
MODULATION_INDEX = 0.5
OVERSAMPLING = 32
PHASE_UNITS = 256

# channel impairments
FREQUENCY_OFFSET_MAX = 30.0e3
PHASE_NOISE_WHITE = 2.5
PHASE_NOISE_WALK = 0.2
IDLE_WALK = 4.0


def gaussian_taps():
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * BANDWIDTH_TIME)
    span = 3 * OVERSAMPLING
    time = np.arange(-span, span + 1) / OVERSAMPLING
    taps = np.exp(-time * time / (2.0 * sigma * sigma))
    return taps / taps.sum()


def modulation_phase(symbols, delta, count):
    """Phase in radians of sample n = 0..count-1, taken at symbol time (n + delta) / 2."""
    pad = 4
    levels = 2.0 * np.asarray(symbols, dtype=np.float64) - 1.0
    levels = np.concatenate([np.zeros(pad), levels, np.zeros(pad)])
    nrz = np.repeat(levels, OVERSAMPLING)
    frequency = np.convolve(nrz, gaussian_taps(), mode="same")
    step = math.pi * MODULATION_INDEX * frequency / OVERSAMPLING
    phase = np.concatenate([[0.0], np.cumsum(step)])
    grid = (np.arange(len(phase)) - pad * OVERSAMPLING) / OVERSAMPLING
    times = (np.arange(count) + delta) / SAMPLES_PER_SYMBOL
    return np.interp(times, grid, phase)


def to_phase8(radians):
    units = np.round(np.asarray(radians) * PHASE_UNITS / (2.0 * math.pi))
    return np.mod(units, PHASE_UNITS).astype(np.int64)


def frequency_units(frequency_offset):
    return frequency_offset * PHASE_UNITS / SAMPLE_RATE


class Burst:
    """Channel parameters of one packet."""

    def __init__(self, rng):
        self.delta = float(rng.uniform(0.0, 1.0))
        self.frequency_offset = float(rng.uniform(-FREQUENCY_OFFSET_MAX, FREQUENCY_OFFSET_MAX))
        self.carrier_phase = float(rng.uniform(0.0, 2.0 * math.pi))
        self.seed = int(rng.randint(0, 2**31))
        self.white_noise = PHASE_NOISE_WHITE

    def samples(self, symbols, count):
        rng = np.random.RandomState(self.seed)
        index = np.arange(count)
        radians = modulation_phase(symbols, self.delta, count)
        radians = radians + self.carrier_phase
        radians = radians + 2.0 * math.pi * self.frequency_offset * index / SAMPLE_RATE
        units = radians * PHASE_UNITS / (2.0 * math.pi)
        units = units + rng.normal(0.0, self.white_noise, count)
        units = units + np.cumsum(rng.normal(0.0, PHASE_NOISE_WALK, count))
        return np.mod(np.round(units), PHASE_UNITS).astype(np.int64)

    def carrier_at(self, sample):
        radians = self.carrier_phase + 2.0 * math.pi * self.frequency_offset * sample / SAMPLE_RATE
        return int(to_phase8(radians))


def idle_noise(rng, count):
    """Slowly drifting random phase with a random carrier offset."""
    start = rng.uniform(0.0, PHASE_UNITS)
    drift = frequency_units(rng.uniform(-FREQUENCY_OFFSET_MAX, FREQUENCY_OFFSET_MAX))
    steps = rng.normal(drift, IDLE_WALK, count)
    return np.mod(np.round(start + np.cumsum(steps)), PHASE_UNITS).astype(np.int64)


def phase4(phase8):
    return ((np.asarray(phase8) + 8) >> 4) & 15



class CleanBurst:
    """A packet without noise: sample n is the phase carrier + phi(t) + frequency t / 256 turns,
    rounded to 1/256 turn, at t = n + delta sample periods after the first symbol begins. phi is
    modulation_phase, which is -0.026 turn at t = 0, where the filter's start spreads the first
    symbol back; from_zero takes that off, so that phi(0) = 0."""

    white_noise = 0.0

    def __init__(self, delta, frequency, carrier, from_zero=False):
        self.delta = delta
        # 2 pi / 256 per sample, and turns
        self.frequency = frequency
        self.carrier = carrier
        self.from_zero = from_zero
        self.frequency_offset = frequency * SAMPLE_RATE / PHASE_UNITS

    def start_phase(self, symbols):
        return modulation_phase(symbols, 0.0, 1)[0] / (2.0 * math.pi)

    def samples(self, symbols, count):
        times = np.arange(count) + self.delta
        turns = self.carrier + modulation_phase(symbols, self.delta, count) / (2.0 * math.pi)
        turns = turns + self.frequency * times / PHASE_UNITS
        if self.from_zero:
            turns = turns - self.start_phase(symbols)
        self.carrier_start = 0.0 if self.from_zero else self.start_phase(symbols)
        return np.mod(np.round(turns * PHASE_UNITS), PHASE_UNITS).astype(np.int64)

    def carrier_at(self, sample):
        # the modulation phase is about phi(0) at every coded-bit boundary of the preamble and access address
        turns = self.carrier + self.carrier_start + self.frequency * (sample + self.delta) / PHASE_UNITS
        return int(np.mod(np.round(turns * PHASE_UNITS), PHASE_UNITS))
