import os
import unittest

from model import cases
from model import expect
from model import first_pass
from model import gfsk
from model import scenario
from model.test_cases import CASES, read_entries


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class FirstPassTest(unittest.TestCase):

    def test_one_hit_per_packet(self):
        # every whole packet gives one hit of quality 64 at its CI or one sample late, with
        # estimates within the record's tolerances
        case = cases.workload()
        case.build()
        for config in case.channels:
            found = first_pass.hits(case.streams[config.channel], config.access_address,
                                    case.hit_threshold)
            packets = [packet for packet in case.packets if packet.channel == config.channel]
            self.assertEqual(len(found), len(packets))
            for packet, hit in zip(sorted(packets, key=lambda item: item.start), found):
                with self.subTest(channel=config.channel, start=packet.start):
                    self.assertIn(hit.center + 1 - packet.timestamp_index, (0, 1))
                    self.assertEqual(hit.quality, 64)
                    offset = gfsk.frequency_units(packet.burst.frequency_offset)
                    self.assertLess(abs(hit.frequency - offset), 1.0)
                    true_phase = packet.burst.carrier_at(hit.center - packet.start)
                    self.assertLessEqual(abs(signed8(hit.phase - true_phase)), 24)

    def test_entries_follow_their_records(self):
        entries = read_entries(os.path.join(CASES, "powerup", "expected.hex"))
        records = {}
        checked = 0
        for head, body in entries:
            kind = head[0] >> 28
            if kind == expect.KIND_RECORD:
                records[head[2]] = body
            if kind == expect.KIND_FIRST_PASS:
                record = records[head[2]]
                self.assertIn((body[0] - record[1]) & 0xFFFFFFFF, (0, 1))
                self.assertLessEqual(abs(signed8((body[1] >> 24) - (record[2] >> 24))), 1)
                self.assertEqual(body[1] & 0xFFFF, record[2] & 0xFFFF)
                checked += 1
        self.assertEqual(checked, len(scenario.reset_channels(6)))

    def test_unheard_packets(self):
        # the preamble case's silent packets pass the check, and a whole packet marked silent fails it
        case = cases.preamble()
        case.build()
        expect.check_unheard(case)
        whole = next(packet for packet in case.packets
                     if packet.hit and packet.preamble == scenario.PREAMBLE_SAMPLES
                     and not packet.preamble_gap)
        whole.hit = False
        with self.assertRaises(ValueError):
            expect.check_unheard(case)

        # a silent packet that no access address of its channel matches fails it too
        case = cases.preamble()
        case.build()
        silent = next(packet for packet in case.packets if not packet.hit)
        case.channels[silent.channel].access_address ^= 0x0000FFFF
        with self.assertRaises(ValueError):
            expect.check_unheard(case)


if __name__ == "__main__":
    unittest.main()
