import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

import numpy as np

from model import ble
from model import cases
from model import expect
from model import gfsk
from model import receiver

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def read_streams(path):
    """Per channel: timebase -> phase8, from a stimulus file; also the entry kinds."""
    streams = {channel: {} for channel in range(8)}
    kinds = []
    for word in read_hex(path):
        kind = word >> 60
        kinds.append(kind)
        if kind == 0:
            streams[(word >> 40) & 7][word & 0xFFFFFFFF] = (word >> 32) & 0xFF
    return streams, kinds


def read_entries(path):
    words = read_hex(path)
    entries = []
    index = 0
    while True:
        head = words[index:index + 4]
        body = words[index + 4:index + 4 + head[1]]
        entries.append((head, body))
        index += 4 + head[1]
        if head[0] >> 28 == expect.KIND_END:
            break
    if index != len(words):
        raise ValueError(f"{path}: words after the end entry")
    return entries


def nibbles_from(stream, first, count):
    phases = [stream[(first + index) & 0xFFFFFFFF] for index in range(count)]
    return gfsk.phase4(phases)


def coded_access_address(access_address):
    coded, _ = ble.encode(ble.word_to_bits(access_address, 32))
    return np.array(coded)


def correlation(phases, access_address):
    """Matches of the 64 coded access-address bits at every sample offset (simple correlator)."""
    nibbles = gfsk.phase4(np.asarray(phases))
    steps = ((np.diff(nibbles) + 8) % 16) - 8
    # coded bit starting at sample n: symbols at n, n+2, n+4, n+6
    soft = steps[0:-6] + steps[2:-4] - steps[4:-2] - steps[6:]
    decided = soft > 0
    expected = coded_access_address(access_address).astype(bool)
    count = len(decided) - 8 * 63
    matches = np.zeros(count, dtype=np.int64)
    for bit, value in enumerate(expected):
        matches += decided[8 * bit:8 * bit + count] == value
    return matches


class GeneratedCasesTest(unittest.TestCase):

    def case_names(self):
        return [make().name for make in cases.ALL]

    def test_files_are_current(self):
        if not os.path.isdir(CASES):
            self.skipTest("tests/cases not generated")
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, "-m", "model.generate", "--out", folder], cwd=ROOT,
                           check=True, capture_output=True)
            for name in self.case_names():
                for file_name in ("config.hex", "stimulus.hex", "expected.hex", "case.txt"):
                    self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                os.path.join(CASES, name, file_name),
                                                shallow=False), f"{name}/{file_name}")

    def test_size(self):
        total = 0
        for folder, _, files in os.walk(CASES):
            total += sum(os.path.getsize(os.path.join(folder, name)) for name in files)
        self.assertLess(total, 20 * 1024 * 1024)

    def test_records_decode_from_stimulus(self):
        for name in self.case_names():
            with self.subTest(case=name):
                self.check_case(os.path.join(CASES, name))

    def check_case(self, folder):
        config = {}
        for word in read_hex(os.path.join(folder, "config.hex")):
            config[word >> 32] = word & 0xFFFFFFFF
        self.assertIn(0xFFFFFFFF, config)
        streams, kinds = read_streams(os.path.join(folder, "stimulus.hex"))
        self.assertEqual(kinds[-1], 0xF)
        self.assertEqual(kinds.count(0xF), 1)
        entries = read_entries(os.path.join(folder, "expected.hex"))

        previous = None
        records = 0
        for head, body in entries:
            kind = head[0] >> 28
            channel = (head[0] >> 16) & 7
            block = 0x100 + 0x10 * channel
            if kind == expect.KIND_RECORD:
                records += 1
                self.check_record(streams[channel], head, body, config[block],
                                  config[block + 4], config[block + 8])
                if head[0] & expect.FLAG_EXPORT:
                    self.assertEqual(body[-1] >> 31, 0)
            if kind == expect.KIND_EXPORT:
                self.assertEqual(previous[0][0] >> 28, expect.KIND_RECORD)
                self.assertTrue(previous[0][0] & expect.FLAG_EXPORT)
                words = body[0] & 0x1FFF
                self.assertEqual(len(body), words + 3)
                self.assertEqual(body[1], head[2])
                nibbles = nibbles_from(streams[channel], head[2] - 2, 8 * (words + 1))
                self.assertEqual(body[2:], expect.pack_nibbles(nibbles))
                self.assertEqual((head[2] + 8 * words - 1) & 0xFFFFFFFF, head[3])
            if kind == expect.KIND_COUNTERS:
                self.assertEqual(len(body), 10)
                self.assertLessEqual(body[6], records)
                self.assertEqual(body[7], records)
            previous = (head, body)

    def check_record(self, stream, head, body, access_address, crc_init, channel_index):
        timestamp = head[2]
        pdu_octets = body[0] & 0x1FF
        self.assertEqual(len(body), 4 + (pdu_octets + 3) // 4)
        self.assertEqual(body[1], timestamp)
        ci = (body[0] >> 22) & 3
        words = ble.packet_words(ci, pdu_octets - 2)
        self.assertEqual((timestamp + 8 * words - 1) & 0xFFFFFFFF, head[3])
        octets = []
        for word in body[3:-1]:
            octets += [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
        octets = octets[:pdu_octets]
        decoded = []
        for offset in (0, -1, 1):
            nibbles = nibbles_from(stream, timestamp + offset, 8 * words + 2)
            result = receiver.decode(nibbles, access_address, crc_init, channel_index)
            decoded.append((result["ci"], result["pdu"], result["crc"], int(result["crc_ok"])))
        self.assertIn((ci, octets, body[-1] & 0xFFFFFF, body[-1] >> 31), decoded,
                      f"record at 0x{timestamp:08X}")

    def test_no_false_access_address(self):
        # outside the true positions the simple correlator stays well under the hit threshold
        case = cases.workload()
        case.build()
        for config in case.channels:
            matches = correlation(case.streams[config.channel], config.access_address)
            true_positions = [packet.timestamp_index - 256 * 2
                              for packet in case.packets if packet.channel == config.channel]
            mask = np.ones(len(matches), dtype=bool)
            for position in true_positions:
                mask[max(position - 16, 0):position + 16] = False
                self.assertGreaterEqual(matches[position - 2:position + 3].max(), 60)
            self.assertLess(matches[mask].max(), 52)



class StoreConfigurationTest(unittest.TestCase):

    def test_packet_pages(self):
        self.assertEqual(expect.packet_pages("crx"), 62)
        self.assertEqual(expect.packet_pages("crx_deep"), 126)
        with self.assertRaises(ValueError):
            expect.packet_pages("crx_wide")

    def test_cases_fit_either_store(self):
        case = cases.pressure()
        case.build()
        outcomes = expect.decide(case)
        peak = expect.check_pages(case, outcomes, expect.packet_pages("crx"))
        self.assertEqual(expect.check_pages(case, outcomes, expect.packet_pages("crx_deep")), peak)
        with self.assertRaises(ValueError):
            expect.check_pages(case, outcomes, peak - 1)


if __name__ == "__main__":
    unittest.main()
