"""Multi-channel traffic: packets placed on channel streams, and the west-port sample order."""

import copy

import numpy as np

from model import ble
from model import gfsk

CHANNELS = 4
AIR_FRAME = 20
AIR_SLOT = 5

FAST = "fast"
AIR = "air"

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

ADVERTISING_INDEX = (37, 38, 39)
ADVERTISING_MAX_PAYLOAD = 64
FOLLOWED_MAX_PAYLOAD = 255
HIT_THRESHOLD = 56

# sample offset of coded bit 0 of the CI from the first preamble sample
CI_OFFSET = ble.CI_SYMBOL * gfsk.SAMPLES_PER_SYMBOL
PREAMBLE_SAMPLES = ble.PREAMBLE_LENGTH * gfsk.SAMPLES_PER_SYMBOL


class ChannelConfig:

    def __init__(self, channel, access_address, crc_init, channel_index, max_payload):
        self.channel = channel
        self.access_address = access_address
        self.crc_init = crc_init
        self.channel_index = channel_index
        self.max_payload = max_payload


def reset_channels(count):
    """The register file's reset values for count channels."""
    configs = []
    for channel in range(count):
        advertising = channel < len(ADVERTISING_INDEX)
        configs.append(ChannelConfig(channel, ble.ADVERTISING_ACCESS_ADDRESS,
                                     ble.ADVERTISING_CRC_INIT,
                                     ADVERTISING_INDEX[channel] if advertising else 0,
                                     ADVERTISING_MAX_PAYLOAD if advertising
                                     else FOLLOWED_MAX_PAYLOAD))
    return configs


def default_channels():
    configs = []
    for channel in range(3):
        configs.append(ChannelConfig(channel, ble.ADVERTISING_ACCESS_ADDRESS,
                                     ble.ADVERTISING_CRC_INIT, ADVERTISING_INDEX[channel],
                                     ADVERTISING_MAX_PAYLOAD))
    configs.append(ChannelConfig(3, 0x50654A33, 0x2C6B19, 17, FOLLOWED_MAX_PAYLOAD))
    return configs


class Packet:
    """One packet of a case. start is the sample period of its first preamble sample."""

    def __init__(self, channel, start, ci, payload_length, note="", flip_pdu_bits=(),
                 flip_crc_bits=(), header_length=None, cut=None, optional=False,
                 measure=False, exact=False, white_noise=None, pdu=None, burst=None,
                 preamble=PREAMBLE_SAMPLES, preamble_gap=0, hit=True):
        self.channel = channel
        self.start = start
        self.ci = ci
        self.payload_length = payload_length
        self.note = note
        self.flip_pdu_bits = list(flip_pdu_bits)
        self.flip_crc_bits = list(flip_crc_bits)
        self.header_length = header_length
        self.cut = cut
        self.optional = optional
        self.measure = measure
        self.exact = exact
        self.white_noise = white_noise
        # a PDU and a burst given here replace the case's random ones
        self.pdu = pdu
        self.given_burst = burst
        # only the last preamble samples are sent, this many samples before the access address
        self.preamble = preamble
        self.preamble_gap = preamble_gap
        # a packet that must give no first-pass hit has no outcome and holds no page
        self.hit = hit
        self.frame = None
        self.burst = None
        self.count = 0
        # samples from the start of the CI to the start of word 0, where the first pass is modelled
        self.word_start = None

    @property
    def timestamp_index(self):
        return self.start + CI_OFFSET

    @property
    def end_index(self):
        return self.start + self.count - 1


def make_pdu(rng, channel, payload_length):
    if channel < 3:
        # ADV_EXT_IND with random TxAdd and RxAdd
        first = 0x07 | (int(rng.randint(0, 4)) << 6)
    else:
        # data PDU: LLID 1 or 2, random NESN, SN, MD
        first = int(rng.randint(1, 3)) | (int(rng.randint(0, 8)) << 2)
    payload = [int(value) for value in rng.randint(0, 256, payload_length)]
    return [first, payload_length] + payload


class Pacing:
    """From sample period first on, deliver the listed channels at the given rate."""

    def __init__(self, first, mode, channels=tuple(range(CHANNELS))):
        self.first = first
        self.mode = mode
        self.channels = tuple(channels)


class Case:

    def __init__(self, name, seed, base, periods, description):
        self.name = name
        self.seed = seed
        self.base = base
        self.periods = periods
        self.description = description
        self.channels = default_channels()
        self.hit_threshold = HIT_THRESHOLD
        self.packets = []
        self.pacing = [Pacing(0, FAST)]
        # (first sample period, record_ready mode); every case starts in mode 0
        self.east = []
        # idle samples drift slowly, or are uniform at random
        self.uniform_idle = False
        self.streams = None

    def add(self, packet):
        self.packets.append(packet)
        return packet

    def build(self):
        # the legacy generator keeps its streams fixed across numpy versions
        rng = np.random.RandomState(self.seed)
        for packet in self.packets:
            config = self.channels[packet.channel]
            pdu = packet.pdu
            if pdu is None:
                pdu = make_pdu(rng, packet.channel, packet.payload_length)
            flips = list(packet.flip_pdu_bits)
            if packet.header_length is not None:
                changed = packet.header_length ^ packet.payload_length
                flips += [8 + bit for bit in range(8) if (changed >> bit) & 1]
            packet.frame = ble.Frame(config.access_address, packet.ci, pdu, config.crc_init,
                                     config.channel_index, flips, packet.flip_crc_bits)
            packet.burst = packet.given_burst
            if packet.burst is None:
                packet.burst = gfsk.Burst(rng)
            if packet.white_noise is not None:
                packet.burst.white_noise = packet.white_noise

        streams = []
        for channel in range(len(self.channels)):
            if self.uniform_idle:
                streams.append(rng.randint(0, gfsk.PHASE_UNITS, self.periods).astype(np.int64))
            else:
                streams.append(gfsk.idle_noise(rng, self.periods))
        for packet in sorted(self.packets, key=lambda item: item.start):
            full = len(packet.frame.symbols) * gfsk.SAMPLES_PER_SYMBOL
            packet.count = full if packet.cut is None else min(packet.cut, full)
            samples = packet.burst.samples(packet.frame.symbols, packet.count)
            end = packet.start + packet.count
            if end > self.periods:
                raise ValueError(f"{self.name}: packet on channel {packet.channel} "
                                 "runs past the end")
            stream = streams[packet.channel]
            stream[packet.start + PREAMBLE_SAMPLES:end] = samples[PREAMBLE_SAMPLES:]
            first = packet.start + PREAMBLE_SAMPLES - packet.preamble_gap - packet.preamble
            if first < 0:
                raise ValueError(f"{self.name}: preamble on channel {packet.channel} starts "
                                 "before the case")
            stream[first:first + packet.preamble] = samples[PREAMBLE_SAMPLES - packet.preamble:
                                                            PREAMBLE_SAMPLES]
        self.streams = streams

    def sample_order(self):
        """Return (cycle, channel, period) arrays of every west-port sample in order."""
        cycles = []
        channels = []
        periods = []
        cycle = 0
        bounds = [pacing.first for pacing in self.pacing[1:]] + [self.periods]
        for pacing, last in zip(self.pacing, bounds):
            span = np.arange(pacing.first, last)
            present = np.array(pacing.channels)
            period_grid = np.repeat(span, len(present))
            channel_grid = np.tile(present, len(span))
            relative = period_grid - pacing.first
            if pacing.mode == AIR:
                cycle_grid = cycle + AIR_FRAME * relative + AIR_SLOT * channel_grid
            else:
                slot = np.tile(np.arange(len(present)), len(span))
                cycle_grid = cycle + len(present) * relative + slot
            cycles.append(cycle_grid)
            channels.append(channel_grid)
            periods.append(period_grid)
            if len(cycle_grid):
                cycle = int(cycle_grid[-1]) + 1
        return np.concatenate(cycles), np.concatenate(channels), np.concatenate(periods)

    def timebase(self, period):
        return (self.base + period) & 0xFFFFFFFF

    def ready_mode(self, period):
        mode = READY_HIGH
        for first, value in self.east:
            if first <= period:
                mode = value
        return mode

    def stall_end(self, period):
        """First period at or after period in which record_ready is not held low."""
        while self.ready_mode(period) == READY_LOW:
            later = [first for first, _ in self.east if first > period]
            if not later:
                return self.periods
            period = min(later)
        return period


class Excerpt(Case):
    """Packets taken from other cases with the samples around them, placed one after another
    on their own channels over fresh idle noise. A packet keeps every sample that its first
    pass and its decode read: its burst, the frequency mean's history before it and the
    samples after its end that its last stored word holds."""

    BEFORE = 800
    AFTER = 200
    GAP = 100

    def __init__(self, name, seed, base, description, picks):
        super().__init__(name, seed, base, 1, description)
        # (function that makes the source case, index of the packet in it)
        self.picks = picks

    def build(self):
        sources = {}
        parts = {channel: [] for channel in range(len(self.channels))}
        for make, index in self.picks:
            if make not in sources:
                sources[make] = make()
                sources[make].build()
            source = sources[make]
            packet = source.packets[index]
            first = packet.start - self.BEFORE
            last = packet.start + packet.count + self.AFTER
            parts[packet.channel].append((source.streams[packet.channel][first:last], packet))

        self.periods = max(sum(len(samples) + self.GAP for samples, _ in part)
                           for part in parts.values()) + 4 * self.GAP
        rng = np.random.RandomState(self.seed)
        self.packets = []
        self.streams = []
        for channel in range(len(self.channels)):
            stream = gfsk.idle_noise(rng, self.periods)
            position = self.GAP
            for samples, packet in parts[channel]:
                stream[position:position + len(samples)] = samples
                placed = copy.copy(packet)
                placed.start = position + self.BEFORE
                self.add(placed)
                position += len(samples) + self.GAP
            self.streams.append(stream)
