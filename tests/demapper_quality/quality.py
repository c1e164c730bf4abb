"""Second-pass decoding statistics of S=2 and S=8 packets on the RTL demapper.

python3 tests/demapper_quality/quality.py --scheme 2 --packets 640 --start firstpass ...
Exits 1 when a packet decodes wrong or a CI or header decision is wrong.
"""

import argparse
import math
import os
import re
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import ble  # noqa: E402
from model import first_pass  # noqa: E402
from model import gfsk  # noqa: E402

CI_SAMPLE = ble.CI_SYMBOL * gfsk.SAMPLES_PER_SYMBOL
LEAD_SAMPLES = 50
TAIL_SAMPLES = 100
HIT_THRESHOLD = 56
SUMMARY = re.compile(r"^summary packets (\d+) decoded_wrong (\d+) header_wrong (\d+) "
                     r"sign_errors (\d+) of (\d+) last_bit (\d+)$")
PACKET = re.compile(r"^packet (\d+) .* header +(\S+) full +(\S+) .* frequency_worst (\d+) "
                    r"sign_errors (\d+) of (\d+) offset (-?\d+) (-?\d+) (-?\d+)$")


def modulation_turns(symbols, delta, count):
    """phi(t) in turns at t = n + delta samples, with phi(0) = 0."""
    radians = gfsk.modulation_phase(symbols, delta, count)
    origin = gfsk.modulation_phase(symbols, 0.0, 1)[0]
    return (radians - origin) / (2.0 * math.pi)


def packet_samples(symbols, delta, carrier, frequency, white, walk, rng):
    """8-bit phases: carrier + phi(t) + frequency t / 256 turns, t = n + delta, plus noise."""
    count = len(symbols) * gfsk.SAMPLES_PER_SYMBOL
    times = np.arange(count) + delta
    units = 256.0 * (carrier + modulation_turns(symbols, delta, count)) + frequency * times
    if white:
        units = units + rng.normal(0.0, white, count)
    if walk:
        units = units + np.cumsum(rng.normal(0.0, walk, count))
    return np.mod(np.round(units), 256).astype(np.int64)


def pack(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64).reshape(-1, 8)
    return [int(value) for value in (nibbles << (4 * np.arange(8))).sum(axis=1)]


class Packet:

    def __init__(self, pdu, ci, access_address, crc_init, channel_index, delta, carrier,
                 frequency):
        self.frame = ble.Frame(access_address, ci, pdu, crc_init, channel_index)
        self.ci = ci
        self.pdu = pdu
        self.access_address = access_address
        self.crc_init = crc_init
        self.channel_index = channel_index
        self.delta = delta
        self.carrier = carrier
        self.frequency = frequency
        self.word_start = None
        self.estimate = None

    def place(self, samples, first, run_frequency, run_phase):
        """Word 0 from packet sample first on, with the first pass's two estimates."""
        words = self.frame.words
        nibbles = gfsk.phase4(samples[first:first + 8 * words])
        if len(nibbles) != 8 * words:
            raise ValueError("packet too short for its words")
        self.words = pack(nibbles)
        self.word_start = first - CI_SAMPLE + self.delta
        self.estimate = (run_frequency, run_phase)

    def job(self):
        coded = self.frame.block2_coded
        entries = [self.frame.words, len(self.pdu) - 2, self.ci, self.estimate[0] & 0xFF,
                   self.estimate[1] & 0xFF, self.access_address, self.crc_init,
                   self.channel_index, len(coded), int(round(256 * self.frequency))]
        for start in range(0, len(coded), 32):
            value = 0
            for position, bit in enumerate(coded[start:start + 32]):
                value |= bit << position
            entries.append(value)
        octets = self.pdu + [0] * (-len(self.pdu) % 4)
        for start in range(0, len(octets), 4):
            entries.append(octets[start] | (octets[start + 1] << 8) | (octets[start + 2] << 16)
                           | (octets[start + 3] << 24))
        entries.append((1 << 31) | self.frame.crc)
        return entries + self.words


def true_phase(packet, sample):
    """Carrier phase at packet sample `sample`, 2 pi / 256."""
    return 256.0 * packet.carrier + packet.frequency * (sample + packet.delta)


def from_first_pass(packet, samples, rng):
    """Estimates and word 0 as the first pass finds them in lead, packet and tail samples."""
    lead = rng.randint(0, 256, LEAD_SAMPLES)
    stream = np.concatenate([lead, samples])
    hits = first_pass.hits(stream, packet.access_address, HIT_THRESHOLD)
    near = [hit for hit in hits if abs(hit.center + 1 - LEAD_SAMPLES - CI_SAMPLE) <= 2]
    if len(near) != 1:
        raise ValueError(f"{len(near)} first-pass hits near the CI")
    hit = near[0]
    first = hit.center + 1 - LEAD_SAMPLES
    packet.place(samples, first, hit.frequency, hit.phase)


def injected(packet, samples, word_start, frequency_error, phase_error, rng):
    """Word 0 starting word_start samples after the CI, estimates with the given errors."""
    first = CI_SAMPLE + int(math.floor(word_start))
    packet.delta = word_start - math.floor(word_start)
    frequency = packet.frequency + rng.uniform(-frequency_error, frequency_error)
    run_frequency = int(max(-128, min(127, round(frequency))))
    phase = true_phase(packet, first - 1) + rng.uniform(-phase_error, phase_error) * 256 / 360
    packet.place(samples, first, run_frequency, int(round(phase)) % 256)


def make_packets(arguments):
    rng = np.random.RandomState(arguments.seed)
    packets = []
    ci = ble.CI_S2 if arguments.scheme == 2 else ble.CI_S8
    while len(packets) < arguments.packets:
        length = int(rng.randint(arguments.length_min, arguments.length_max + 1))
        pdu = [int(rng.randint(0, 256)) for _ in range(2 + length)]
        pdu[1] = length
        offset_khz = rng.uniform(-arguments.offset_khz, arguments.offset_khz)
        frequency = gfsk.frequency_units(offset_khz * 1e3)
        carrier = rng.uniform(0.0, 1.0)
        if arguments.start == "firstpass":
            delta = rng.uniform(arguments.delta_min, arguments.delta_max)
        else:
            word_start = rng.uniform(arguments.word_min, arguments.word_max)
            delta = word_start - math.floor(word_start)
        if arguments.pdu:
            pdu = list(bytes.fromhex(arguments.pdu))
            frequency = arguments.frequency
            carrier = arguments.carrier
            delta = arguments.delta_min
        packet = Packet(pdu, ci, arguments.access_address, arguments.crc_init,
                        arguments.channel_index, delta, carrier, frequency)
        samples = packet_samples(packet.frame.symbols, delta, carrier, frequency,
                                 arguments.white_degrees * 256 / 360, arguments.walk, rng)
        samples = np.concatenate([samples, rng.randint(0, 256, TAIL_SAMPLES)])
        if arguments.start == "firstpass":
            from_first_pass(packet, samples, rng)
        else:
            injected(packet, samples, word_start, arguments.frequency_error,
                     arguments.phase_error, rng)
        packets.append(packet)
    return packets


def write_job(path, packets):
    entries = [len(packets)]
    for packet in packets:
        entries.extend(packet.job())
    with open(path, "w") as handle:
        handle.write("\n".join(f"{value & 0xFFFFFFFF:08X}" for value in entries) + "\n")


def run_parts(arguments, packets):
    parts = max(1, min(arguments.parts, len(packets)))
    share = [packets[index::parts] for index in range(parts)]
    order = [list(range(len(packets)))[index::parts] for index in range(parts)]
    processes = []
    for index, part in enumerate(share):
        job = os.path.join(arguments.work, f"part{index}.hex")
        log = os.path.join(arguments.work, f"part{index}.log")
        write_job(job, part)
        handle = open(log, "w")
        processes.append((subprocess.Popen([arguments.bench, f"+job={job}"], stdout=handle,
                                           stderr=subprocess.STDOUT), handle, log))
    results = [None] * len(packets)
    summaries = []
    for index, (process, handle, log) in enumerate(processes):
        try:
            process.wait(timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            process.kill()
            raise SystemExit(f"FAIL: part {index} ran past {arguments.time_limit} s")
        handle.close()
        lines = open(log).read().splitlines()
        found = [SUMMARY.match(line) for line in lines]
        found = [match for match in found if match]
        if process.returncode != 0 or len(found) != 1:
            raise SystemExit(f"FAIL: part {index} ended without its summary, see {log}")
        summaries.append([int(value) for value in found[0].groups()])
        position = 0
        for line in lines:
            match = PACKET.match(line)
            if match:
                results[order[index][position]] = match.groups()
                position += 1
        if position != len(share[index]):
            raise SystemExit(f"FAIL: part {index} reported {position} of {len(share[index])} "
                             f"packets, see {log}")
    return results, summaries


def main():
    parser = argparse.ArgumentParser(description="second-pass decoding statistics")
    parser.add_argument("--bench", required=True, help="built simulation binary")
    parser.add_argument("--work", required=True, help="folder for job files and logs")
    parser.add_argument("--scheme", type=int, choices=(2, 8), default=2)
    parser.add_argument("--packets", type=int, default=640)
    parser.add_argument("--length-min", type=int, default=200)
    parser.add_argument("--length-max", type=int, default=255)
    parser.add_argument("--offset-khz", type=float, default=30.0)
    parser.add_argument("--start", choices=("firstpass", "inject"), default="firstpass",
                        help="word 0 and estimates from the first-pass model, or injected")
    parser.add_argument("--delta-min", type=float, default=0.0,
                        help="sample phase, firstpass (samples)")
    parser.add_argument("--delta-max", type=float, default=1.0)
    parser.add_argument("--word-min", type=float, default=0.12,
                        help="word 0 start after the CI, inject (samples)")
    parser.add_argument("--word-max", type=float, default=1.22)
    parser.add_argument("--frequency-error", type=float, default=0.0,
                        help="largest frequency error before rounding, inject (2 pi / 256)")
    parser.add_argument("--phase-error", type=float, default=0.0,
                        help="largest phase error, inject (degrees)")
    parser.add_argument("--white-degrees", type=float, default=0.0)
    parser.add_argument("--walk", type=float, default=0.0,
                        help="phase walk per sample (2 pi / 256)")
    parser.add_argument("--access-address", type=lambda text: int(text, 0),
                        default=ble.ADVERTISING_ACCESS_ADDRESS)
    parser.add_argument("--crc-init", type=lambda text: int(text, 0),
                        default=ble.ADVERTISING_CRC_INIT)
    parser.add_argument("--channel-index", type=int, default=0)
    parser.add_argument("--pdu", help="one given packet: its PDU in hex, header first, sent "
                        "at sample phase --delta-min")
    parser.add_argument("--frequency", type=float, default=0.0,
                        help="carrier offset of the given packet (2 pi / 256 per sample)")
    parser.add_argument("--carrier", type=float, default=0.0,
                        help="carrier phase of the given packet at t = 0 (turns)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--parts", type=int, default=4)
    parser.add_argument("--time-limit", type=float, default=3600)
    parser.add_argument("--list", help="write one line per packet to this file")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    packets = make_packets(arguments)
    results, summaries = run_parts(arguments, packets)

    wrong = sum(summary[1] for summary in summaries)
    header_wrong = sum(summary[2] for summary in summaries)
    errors = sum(summary[3] for summary in summaries)
    signs = sum(summary[4] for summary in summaries)
    last_bit = sum(summary[5] for summary in summaries)
    starts = [packet.word_start for packet in packets]
    lines = []
    for index, (packet, result) in enumerate(zip(packets, results)):
        lines.append(f"{index} start {packet.word_start:.3f} offset_khz "
                     f"{packet.frequency * gfsk.SAMPLE_RATE / 256 / 1e3:+.2f} length "
                     f"{len(packet.pdu) - 2} estimate {packet.estimate[0]} {packet.estimate[1]} "
                     f"header {result[1]} full {result[2]} sign_errors {result[4]} "
                     f"offset {result[6]} low {result[7]} high {result[8]} frequency_error {result[3]}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        if "WRONG" in line:
            print("wrong:", line)
    print(f"S={arguments.scheme} {arguments.start}: {len(packets)} packets, word 0 start "
          f"{min(starts):.3f} to {max(starts):.3f} after the CI, sign errors {errors} of "
          f"{signs} ({last_bit} on the last coded bit), decoded wrong {wrong}, CI or header wrong {header_wrong}")
    if wrong or header_wrong:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
