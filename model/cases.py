"""The bench cases: which packets start when on which channel."""

import numpy as np

from model import ble
from model import gfsk
from model import scenario
from model.scenario import AIR, FAST, Case, Excerpt, Packet, Pacing

S8 = ble.CI_S8
S2 = ble.CI_S2


def air_samples(ci, payload_length):
    """Samples from the first preamble sample to the end of the packet."""
    if ci == S2:
        return 924 + 32 * payload_length
    return 1440 + 128 * payload_length


def chain(case, channel, start, items, gap=600):
    """Place packets one after another on a channel, gap samples apart; return the next start."""
    for item in items:
        ci, payload_length = item[0], item[1]
        options = item[2] if len(item) > 2 else {}
        case.add(Packet(channel, start, ci, payload_length, **options))
        start += air_samples(ci, payload_length) + gap
    return start


def workload():
    case = Case("workload", 1001, 0x00100000, 64000,
                "four channels busy at fast pacing; one S=8 packet of 255 octets on the "
                "followed channel; S=8 and S=2 packets on the advertising channels")
    long_start = 4000
    case.add(Packet(3, long_start, S8, 255, measure=True, note="maximum-length packet"))
    long_end = long_start + air_samples(S8, 255)

    # before the long packet
    chain(case, 0, 100, [(S8, 12)])
    chain(case, 1, 300, [(S2, 40)])
    chain(case, 2, 800, [(S2, 9)])

    # beside the long packet: at most four pages on the advertising channels
    start = 4500
    pattern = [(0, S2, 7), (1, S8, 2), (2, S2, 10), (0, S8, 0), (1, S2, 3),
               (2, S8, 3), (0, S2, 0), (1, S2, 8), (2, S8, 1), (0, S2, 5)]
    index = 0
    while True:
        channel, ci, payload_length = pattern[index % len(pattern)]
        if start + air_samples(ci, payload_length) > long_end - 1800:
            break
        case.add(Packet(channel, start, ci, payload_length))
        start += 1500
        index += 1

    # after the long packet
    after = long_end + 1500
    chain(case, 3, after, [(S2, 255), (S8, 40), (S2, 17), (S8, 9)], gap=800)
    chain(case, 0, after + 300, [(S8, 64), (S2, 33), (S8, 5)], gap=700)
    chain(case, 1, after + 900, [(S2, 64), (S8, 30), (S2, 1), (S2, 50)], gap=500)
    chain(case, 2, after + 2000, [(S8, 20), (S2, 21), (S8, 44)], gap=900)
    return case


def s2():
    case = Case("s2", 1002, 0x00200000, 18500,
                "S=2 packets of several lengths on every channel, and S=8 and S=2 back to "
                "back on one channel, fast pacing")
    chain(case, 0, 200, [(S2, 0), (S2, 1), (S2, 2), (S2, 3), (S2, 64)], gap=500)
    chain(case, 1, 700, [(S2, 10), (S2, 37), (S2, 11), (S2, 28)], gap=700)
    chain(case, 2, 1100, [(S2, 29), (S2, 5), (S2, 50)], gap=900)
    case.add(Packet(3, 400, S2, 255))
    # back to back: the next preamble starts 8 samples after the previous packet ends
    chain(case, 3, 10000, [(S8, 6), (S2, 6), (S2, 31), (S8, 2), (S2, 0)], gap=8)
    return case


def air_rate():
    case = Case("air_rate", 1003, 0x00300000, 5600,
                "air-rate pacing (one sample per channel every 20 clk_acq cycles), with the "
                "shortest packets (payload 0) at S=8 and S=2")
    case.pacing = [Pacing(0, AIR)]
    chain(case, 0, 150, [(S8, 0), (S2, 0), (S2, 4)], gap=400)
    chain(case, 1, 500, [(S2, 0), (S8, 0), (S8, 3)], gap=300)
    chain(case, 2, 350, [(S8, 1), (S2, 20)], gap=700)
    chain(case, 3, 250, [(S2, 0), (S8, 10)], gap=900)
    return case


def failure_pair(case, start, failed_channel, failed_ci, failed_length, flips, other_channel,
                 other_ci, other_length, later):
    """A failed packet, and a good one on another channel ending later samples after it."""
    case.add(Packet(failed_channel, start, failed_ci, failed_length, **flips))
    end = start + air_samples(failed_ci, failed_length)
    case.add(Packet(other_channel, end + later - air_samples(other_ci, other_length), other_ci,
                    other_length, note="stored whole while the failed one is exported"))


def crc_export():
    case = Case("crc_export", 1004, 0x00400000, 26500,
                "CRC failures, each followed by a packet that is stored whole while the "
                "failed one is exported, with record_ready high and then random; a 3 ms "
                "stall of record_ready at the air rate with nine packets open at once; then "
                "failures in a row with record_ready high again")
    payload_bit = {"flip_pdu_bits": [16 + 37], "note": "payload bit flipped"}
    crc_bit = {"flip_crc_bits": [5], "note": "CRC bit flipped"}

    # record_ready high
    failure_pair(case, 200, 0, S8, 20, payload_bit, 1, S8, 6, 40)
    failure_pair(case, 300, 3, S2, 100, crc_bit, 2, S2, 10, 20)

    # record_ready random
    case.east.append((5000, scenario.READY_RANDOM))
    failure_pair(case, 5200, 0, S8, 10, payload_bit, 1, S2, 20, 30)
    failure_pair(case, 5300, 3, S2, 60, crc_bit, 2, S8, 2, 20)

    # record_ready held low for 3 ms of air-rate traffic
    case.east.append((9000, scenario.READY_LOW))
    case.pacing = [Pacing(0, FAST), Pacing(9000, AIR), Pacing(15000, FAST)]
    # nine packets open at once, the first still being stored when the others have left
    case.add(Packet(0, 9100, S8, 60, note="arrives in the stall, ends after the next hits"))
    case.add(Packet(1, 9300, S2, 30, note="arrives in the stall"))
    case.add(Packet(2, 9500, S8, 20, note="arrives in the stall"))
    case.add(Packet(3, 9700, S8, 20, note="arrives in the stall"))
    case.add(Packet(1, 11500, S2, 5, note="arrives in the stall"))
    case.add(Packet(1, 12800, S8, 0, note="arrives in the stall"))
    case.add(Packet(3, 13750, S2, 12, note="arrives in the stall"))
    case.add(Packet(2, 13800, S2, 40, note="ends after the stall"))
    case.add(Packet(1, 14300, S2, 0, note="ends after the stall"))

    # record_ready high again: two failures in a row on one channel, a good packet ending
    # just after the second, and one more failure with a packet stored behind it
    case.east.append((15000, scenario.READY_HIGH))
    start = chain(case, 3, 16500, [(S8, 20, {"flip_pdu_bits": [16 + 100, 16 + 101],
                                             "note": "two payload bits flipped"}),
                                   (S2, 30, {"flip_pdu_bits": [20],
                                             "note": "payload bit flipped"})], gap=300)
    end = start - 300
    case.add(Packet(0, end + 60 - air_samples(S2, 2), S2, 2))
    failure_pair(case, end + 300, 1, S8, 4, {"flip_pdu_bits": [16], "note": "first payload "
                                             "bit flipped"}, 2, S8, 1, 30)
    return case


def headers():
    case = Case("headers", 1005, 0x00500000, 13000,
                "impossible headers: lengths over the channel limit (corrupted length bits "
                "and real long packets), reserved CI, and a false-hit-like burst; each "
                "channel then receives a good packet; fast pacing")
    case.channels[3].max_payload = 30
    case.add(Packet(0, 200, S8, 10, header_length=138, note="length bits corrupted to 138"))
    case.add(Packet(0, 3000, S2, 64, note="length at the limit"))
    # preamble, access address, CI and a header of length 250, then noise
    case.add(Packet(0, 6300, S8, 8, header_length=250, cut=scenario.CI_OFFSET + 8 * 96,
                    note="false-hit-like burst, noise after 96 words"))
    case.add(Packet(0, 9000, S2, 7))
    case.add(Packet(1, 400, S2, 12, header_length=200, note="length bits corrupted to 200"))
    case.add(Packet(1, 2000, S8, 64, note="length at the limit"))
    case.add(Packet(2, 600, 2, 20, note="reserved CI 10"))
    case.add(Packet(2, 4800, S8, 3))
    case.add(Packet(2, 7000, S2, 66, note="length 66 over the limit of 64"))
    case.add(Packet(2, 10300, S8, 5))
    case.add(Packet(3, 800, 3, 8, note="reserved CI 11"))
    case.add(Packet(3, 3600, S8, 40, note="MAX_PAYLOAD of channel 3 set to 30"))
    case.add(Packet(3, 10400, S2, 30, note="length at the limit"))
    return case


def pressure():
    case = Case("pressure", 1006, 0x00600000, 40000,
                "store pressure at the air rate: a maximum-length S=8 packet on an "
                "advertising channel overlapped by packets on the others; after 5,800 "
                "sample periods channels 0 and 1 at fast pacing, with a 4-page packet on "
                "channel 0 that leaves no page unreserved, and after 9,600 channel 1 alone")
    case.channels[1] = scenario.ChannelConfig(1, ble.ADVERTISING_ACCESS_ADDRESS,
                                              ble.ADVERTISING_CRC_INIT, 38,
                                              scenario.FOLLOWED_MAX_PAYLOAD)
    case.pacing = [Pacing(0, AIR), Pacing(5800, FAST, (0, 1)), Pacing(9600, FAST, (1,))]
    case.add(Packet(1, 300, S8, 255, note="58 pages, reserved after its header run"))
    case.add(Packet(0, 100, S8, 3, note="2 pages"))
    case.add(Packet(3, 250, S8, 2, note="2 pages"))
    # all pages are held or reserved when this hit comes: expected refused
    case.add(Packet(2, 1100, S8, 1, optional=True,
                     note="expected refused, every page held or reserved"))
    case.add(Packet(0, 3300, S2, 5, note="after channel 0 and 2 packets are gone"))
    case.add(Packet(3, 4700, S2, 2))
    # the long packet takes its next pages from its reservation while none is unreserved
    case.add(Packet(0, 6000, S8, 12, note="4 pages, every page held or reserved after its header"))
    return case


def overlap():
    case = Case("overlap", 1007, 0xFFFFE000, 20000,
                "overlapping packets on all four channels, packets ending in the same and "
                "in neighbouring sample periods, and the timebase wrapping through 0; fast "
                "pacing")
    case.add(Packet(3, 100, S2, 200, note="long S=2 overlapped by all others"))
    end = 100 + air_samples(S2, 200)

    # three packets ending in one sample period
    for channel, ci, payload_length in [(0, S8, 8), (1, S2, 40), (2, S8, 15)]:
        case.add(Packet(channel, 3600 - air_samples(ci, payload_length), ci, payload_length,
                        note="ends with two others"))

    # a packet ending together with the long one
    case.add(Packet(1, end - air_samples(S8, 6), S8, 6, note="ends with the long one"))

    # ending one period apart, in the reverse order of their starts
    case.add(Packet(0, 5000, S8, 20))
    case.add(Packet(1, 8999 - air_samples(S2, 10), S2, 10))
    case.add(Packet(2, 8998 - air_samples(S2, 3), S2, 3))

    chain(case, 3, 9500, [(S8, 40), (S2, 60)], gap=200)
    chain(case, 2, 9300, [(S2, 64), (S8, 7)], gap=300)
    chain(case, 0, 10000, [(S2, 30)])
    chain(case, 1, 10500, [(S8, 25)])
    return case


def cut_short():
    case = Case("cut_short", 1008, 0x00800000, 9000,
                "packets cut on air by a new packet on the same channel: before the header "
                "(S=8) and after the header (S=8 and S=2); fast pacing")
    cut_ci = scenario.CI_OFFSET + 8 * 10
    case.add(Packet(0, 300, S8, 20, cut=cut_ci, note="sent up to the end of TERM1"))
    case.add(Packet(0, 300 + cut_ci, S8, 4, note="starts where the previous one stops"))
    cut_payload = scenario.CI_OFFSET + 8 * 100
    case.add(Packet(1, 500, S8, 30, cut=cut_payload, note="cut 100 words after its CI"))
    case.add(Packet(1, 500 + cut_payload, S2, 3))
    cut_s2 = scenario.CI_OFFSET + 8 * 40
    case.add(Packet(3, 700, S2, 60, cut=cut_s2, note="cut 40 words after its CI"))
    case.add(Packet(3, 700 + cut_s2, S2, 10))
    case.add(Packet(2, 900, S8, 5, note="undisturbed"))
    # again with a gap of noise before the new packet
    case.add(Packet(0, 6000, S8, 9, cut=cut_ci, note="sent up to the end of TERM1"))
    case.add(Packet(0, 6000 + cut_ci + 3, S2, 8))
    return case


def traffic():
    case = Case("traffic", 1009, 0x00900000, 8000,
                "short packets on all channels with the reset values of the registers, for "
                "replay after resets; noise only in the first 500 sample periods; fast pacing")
    case.channels[3] = scenario.ChannelConfig(3, ble.ADVERTISING_ACCESS_ADDRESS,
                                              ble.ADVERTISING_CRC_INIT, 0,
                                              scenario.FOLLOWED_MAX_PAYLOAD)
    chain(case, 0, 500, [(S8, 0), (S2, 20), (S8, 5)], gap=600)
    chain(case, 1, 600, [(S2, 3), (S8, 12), (S2, 0)], gap=400)
    chain(case, 2, 900, [(S2, 10), (S8, 2)], gap=800)
    chain(case, 3, 700, [(S8, 20), (S2, 15)], gap=300)
    return case


def powerup():
    case = Case("powerup", 1010, 0x00A00000, 1900,
                "one packet on each of the six channels, the first preambles within 60 sample "
                "periods of the reset and the registers at their reset values; the first "
                "pass's timestamp and word 2 are modelled exactly; channel 2 fails its CRC; "
                "fast pacing")
    case.channels = scenario.reset_channels(6)
    case.pacing = [Pacing(0, FAST, range(6))]
    for channel, start, ci, payload_length, options in [
            (0, 12, S8, 0, {}),
            (1, 20, S2, 5, {}),
            (2, 28, S2, 2, {"flip_pdu_bits": [16 + 3], "note": "payload bit flipped"}),
            (3, 36, S8, 1, {}),
            (4, 44, S2, 12, {}),
            (5, 52, S2, 0, {})]:
        case.add(Packet(channel, start, ci, payload_length, exact=True, **options))
    return case


def last_reads():
    case = Case("last_reads", 41, 0x00C00000, 1,
                "two pairs of packets ending together, record_ready held low from 20 sample "
                "periods before their end, so that the last reads of the first record's page "
                "meet the second packet's full run at the banks; fast pacing")
    finish = 900
    for long_length, short_length, short_end, release in [(54, 5, 3, 138), (40, 1, -2, 106)]:
        longest = air_samples(S8, long_length)
        finish = max(finish, longest + 100)
        case.add(Packet(2, finish - longest, S8, long_length, note="record longer than the output queue"))
        case.add(Packet(3, finish + short_end - air_samples(S2, short_length), S2, short_length,
                        note="full run while the record above is read"))
        case.east.append((finish - 20, scenario.READY_LOW))
        case.east.append((finish + release, scenario.READY_HIGH))
        finish += 900 + longest
    case.periods = finish
    return case


def noisy(name, seed, noises, per_channel, s8_share, lengths2, lengths8):
    """Packets in a row on every channel, each at one of the white phase noise levels given."""
    rng = np.random.RandomState(seed)
    case = Case(name, seed, 0x00B00000, 1, "packets at low signal-to-noise ratios")
    end = 0
    for channel in range(scenario.CHANNELS):
        start = 100 + 37 * channel
        for _ in range(per_channel):
            if rng.rand() < s8_share:
                ci, payload_length = S8, int(rng.randint(lengths8[0], lengths8[1] + 1))
            else:
                ci, payload_length = S2, int(rng.randint(lengths2[0], lengths2[1] + 1))
            noise = float(noises[rng.randint(len(noises))])
            case.add(Packet(channel, start, ci, payload_length, white_noise=noise))
            start += air_samples(ci, payload_length) + 300
        end = max(end, start)
    case.periods = end + 200
    return case


def noisy_a():
    return noisy("noisy_a", 13, [18.0, 20.0, 22.0, 24.0], 10, 0.3, (0, 12), (0, 3))


def noisy_b():
    return noisy("noisy_b", 24, [16.0, 18.0, 20.0, 22.0], 25, 0.3, (0, 12), (0, 3))


def noisy_c():
    return noisy("noisy_c", 113, [18.0, 20.0, 22.0, 24.0], 25, 0.25, (0, 12), (0, 3))


def noisy_d():
    return noisy("noisy_d", 114, [18.0, 20.0, 22.0, 24.0], 25, 0.25, (0, 12), (0, 3))


def low_snr():
    # The first three packets are decoded wrongly when the header words and block 2 swap
    # their carrier-loop gains, the last two when the pad stage is left out. Each was picked
    # from its source case because the second pass decodes it right and so does the model's
    # receiver, so a change in the demapper may call for a new pick.
    return Excerpt("low_snr", 7, 0x00D00000,
                   "five packets at white phase noise of 18 to 24 units (2 pi / 256), at the edge "
                   "of what the second pass decodes; fast pacing",
                   [(noisy_a, 15), (noisy_a, 36), (noisy_b, 74), (noisy_c, 80), (noisy_d, 12)])


# An S=2 packet of 254 octets, sent clean with word 0 0.22 sample after the CI, that the
# second pass was seen to decode wrong: its S=2 bits took the late window that the header
# words had left, and a run of equal coded bits then pulled the carrier loop off.
LONG_S2_PDU = bytes.fromhex(
    "03fe013f91c4ccbedbc5188e1b5fc54f23bff8899b69174d6be26432ce6b356ad2a7b029a90e185f6abddf"
    "49ee66c46afea821037549ac19563a2cefe2dd1e9d1e0d10a1cd71518e08daa80bd4f59154c7ed2459b98f"
    "33ec48c87a4f0f9ee248358bef6d6615911310a0947d92a6c249130c6f9116b81e120b8cc431ddd3b68b17"
    "65b1d5c64eeb8cf7577940204ebd096d6965e218a5d982ff693853627ec85b4a3b699bf9f7e177a69cb496"
    "13d61100984154e643c3afe66a20e70fac7a7dbbe43966472db92efb733859e21797c83558793f13d9772b"
    "3182d82a09d7a90b0cbc985558f0d55fc2db7282686140ae35a0828f444026b7a4fc9bb565ef0b3f78")


def clean_s2(rng, channel, start, delta):
    """A clean S=2 packet of 200 to 255 random octets at a random offset within 30 kHz."""
    payload_length = int(rng.randint(200, 256))
    frequency = gfsk.frequency_units(rng.uniform(-gfsk.FREQUENCY_OFFSET_MAX, gfsk.FREQUENCY_OFFSET_MAX))
    burst = gfsk.CleanBurst(delta, frequency, rng.uniform(0.0, 1.0))
    pdu = scenario.make_pdu(rng, channel, payload_length)
    return Packet(channel, start, S2, payload_length, pdu=pdu, burst=burst, exact=True)


def clean_s2_draw(seed, count):
    """Clean S=2 packets at sample phases of 0.18 to 0.26, packet k on channel k mod 4, drawn
    in order from seed."""
    rng = np.random.RandomState(seed)
    packets = []
    for index in range(count):
        delta = rng.uniform(0.18, 0.26)
        packets.append(clean_s2(rng, index % 4, 0, delta))
    return packets


def s2_long():
    case = Case("s2_long", 1011, 0x00E00000, 1,
                "clean S=2 packets of 200 to 255 octets at offsets within 30 kHz, with the "
                "sample phase swept so that word 0 starts across the first pass's range, and "
                "the packet of 254 octets at sample phase 0.224 on channel 3 after 50 random "
                "samples; every channel takes 255 octets; fast pacing")
    case.channels = [scenario.ChannelConfig(0, ble.ADVERTISING_ACCESS_ADDRESS, ble.ADVERTISING_CRC_INIT, 37, 255),
                     scenario.ChannelConfig(1, 0x50654A33, 0x2C6B19, 17, 255),
                     scenario.ChannelConfig(2, ble.ADVERTISING_ACCESS_ADDRESS, ble.ADVERTISING_CRC_INIT, 39, 255),
                     scenario.reset_channels(4)[3]]
    case.uniform_idle = True

    # sample phases over one sample, and more where word 0 starts 0.18 to 0.26 sample late
    deltas = [(index + 0.5) / 14 for index in range(14)] + [0.18 + 0.08 * (index + 0.5) / 6 for index in range(6)]
    deltas += [0.125, 0.15, 0.175]
    rng = np.random.RandomState(case.seed + 1)
    deltas = [deltas[index] for index in rng.permutation(len(deltas))]

    # The packet of the fault, with the random samples around it, and again with phi(0) = 0,
    # which turns every sample by 0.026 turn. Only the first was seen to fail.
    after = 100
    case.add(Packet(3, 50, S2, 254, pdu=list(LONG_S2_PDU), exact=True,
                    burst=gfsk.CleanBurst(0.22405967, 1.03150601, 0.30008208),
                    note="the packet of the S=2 decoding fault"))
    later = 50 + air_samples(S2, 254) + after + 600
    case.add(Packet(3, later, S2, 254, pdu=list(LONG_S2_PDU), exact=True,
                    burst=gfsk.CleanBurst(0.22405967, 1.03150601, 0.30008208, from_zero=True),
                    note="the same with phi(0) = 0"))
    # the pages of a packet stay held for some 1,100 sample periods after it
    starts = [300, 2500, 4700, later + air_samples(S2, 254) + 600]
    # channel 3 holds the packets of the fault as well, so the last sweep packets skip it
    for index, delta in enumerate(deltas):
        channel = index % 4 if index < 15 else index % 3
        packet = clean_s2(rng, channel, starts[channel], delta)
        case.add(packet)
        starts[channel] += air_samples(S2, packet.payload_length) + 600

    # Draws of eight at seeds 2001 to 2021, each replayed as a case of its own, gave these two
    # as the ones of 168 that the second pass was seen to decode wrong, so a change in the
    # demapper may call for a new pick.
    for seed, index in [(2003, 3), (2008, 3)]:
        packet = clean_s2_draw(seed, index + 1)[index]
        packet.start = starts[packet.channel]
        packet.note = f"draw {index} of seed {seed}"
        case.add(packet)
        starts[packet.channel] += air_samples(S2, packet.payload_length) + 600
    case.periods = max(starts)
    return case


def preamble():
    case = Case("preamble", 1012, 0x00F00000, 1,
                "access addresses without a preamble, after a preamble cut to 64 samples, and "
                "160 samples after a whole preamble, which give no hit; after a preamble cut to "
                "128 samples and 24 samples after a whole one, which give a hit; fast pacing")
    # the first pass of the packets that give a hit is modelled exactly
    heard = {"exact": True}
    unheard = {"hit": False}
    plans = [
        [(S2, 6, heard), (S2, 4, {"preamble": 0, **unheard}), (S8, 2, {"preamble": 64, **unheard}),
         (S2, 9, {"preamble": 128, **heard})],
        [(S8, 3, heard), (S2, 5, {"preamble_gap": 160, **unheard}), (S2, 7, {"preamble_gap": 24, **heard}),
         (S2, 2, {"preamble": 0, **unheard})],
        [(S2, 8, heard), (S8, 1, {"preamble": 0, **unheard}), (S2, 3, {"preamble": 64, **unheard}),
         (S2, 5, heard)],
        [(S2, 3, heard), (S2, 6, {"preamble": 128, **heard}), (S8, 0, {"preamble_gap": 160, **unheard}),
         (S2, 4, {"preamble_gap": 24, **heard})],
    ]
    ends = []
    for channel, plan in enumerate(plans):
        ends.append(chain(case, channel, 200 + 150 * channel, plan, gap=600 + scenario.PREAMBLE_SAMPLES))
    case.periods = max(ends)
    return case


ALL = [workload, s2, air_rate, crc_export, headers, pressure, overlap, cut_short, traffic, powerup, last_reads,
       low_snr, s2_long, preamble]
