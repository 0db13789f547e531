"""Tests of the reference model, run with python3 -m unittest."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from reference import COUNTER_ADDRESSES, Rob, crc16_t10dif, sector_bytes, sector_crc  # noqa: E402


def pattern(tag, offset):
    return [((tag << 40) | (offset << 24) | beat) * 0x0101 & (2**64 - 1) for beat in range(64)]


def good(tag, offset):
    beats = pattern(tag, offset)
    return beats, sector_crc(beats)


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc16_t10dif(b"123456789"), 0xD0DB)

    def test_zero_data(self):
        self.assertEqual(crc16_t10dif(bytes(512)), 0x0000)

    def test_byte_order_in_a_sector(self):
        beats = [0] * 64
        beats[0] = 0x0807060504030201
        beats[1] = 0x09
        expected = crc16_t10dif(bytes(range(1, 10)) + bytes(512 - 9))
        self.assertEqual(sector_crc(beats), expected)
        self.assertEqual(sector_bytes(beats)[:9], bytes(range(1, 10)))

    def test_beat_order_matters(self):
        beats = [0] * 64
        beats[0] = 1
        swapped = [0] * 64
        swapped[1] = 1
        self.assertNotEqual(sector_crc(beats), sector_crc(swapped))


class OpenTest(unittest.TestCase):
    def test_length_limits(self):
        rob = Rob()
        self.assertFalse(rob.open(0x04, 0))
        self.assertFalse(rob.open(0x04, 129))
        self.assertTrue(rob.open(0x04, 128))
        self.assertTrue(rob.open(0x08, 1))

    def test_index_beyond_commands(self):
        rob = Rob(commands=32)
        self.assertFalse(rob.open(33 << 2, 4))
        self.assertTrue(rob.open(31 << 2 | 3, 4))

    def test_open_of_open_tag_is_an_error(self):
        rob = Rob()
        rob.open(0x10, 2)
        with self.assertRaises(RuntimeError):
            rob.open(0x10, 2)


class OrderTest(unittest.TestCase):
    def test_out_of_order_arrivals_leave_in_order(self):
        rob = Rob()
        rob.open(0x05, 4)
        for channel, offset in ((1, 2), (3, 3), (5, 0), (7, 1)):
            self.assertEqual(rob.arrive(channel, 0x05, offset, *good(0x05, offset)), "accepted")
        self.assertEqual([sector.offset for sector in rob.output(0x05)], [0, 1, 2, 3])
        self.assertEqual(rob.output(0x05)[2].beats, pattern(0x05, 2))

    def test_sector_waits_for_its_head(self):
        rob = Rob()
        rob.open(0x00, 2)
        rob.arrive(0, 0x00, 1, *good(0x00, 1))
        self.assertEqual(rob.host, [])
        self.assertEqual(rob.completions, [])
        rob.arrive(2, 0x00, 0, *good(0x00, 0))
        self.assertEqual(len(rob.host), 2)

    def test_commands_are_independent(self):
        rob = Rob()
        rob.open(0x01, 2)
        rob.open(0x02, 1)
        rob.arrive(0, 0x01, 1, *good(0x01, 1))
        rob.arrive(1, 0x02, 0, *good(0x02, 0))
        self.assertEqual([(s.tag, s.offset) for s in rob.host], [(0x02, 0)])
        self.assertEqual(rob.completions[0].data, 0x0002)

    def test_tuser_and_final(self):
        rob = Rob()
        rob.open(0x0C, 2)
        rob.arrive(0, 0x0C, 0, *good(0x0C, 0))
        rob.arrive(0, 0x0C, 1, *good(0x0C, 1))
        self.assertEqual([s.tuser for s in rob.host], [0x000, 0x101])


class CompletionTest(unittest.TestCase):
    def test_completion_after_final_sector(self):
        rob = Rob()
        rob.open(0x21, 3)
        for offset in (2, 1):
            rob.arrive(offset, 0x21, offset, *good(0x21, offset))
        self.assertEqual(rob.completions, [])
        rob.arrive(0, 0x21, 0, *good(0x21, 0))
        self.assertEqual([(c.tag, c.status) for c in rob.completions], [(0x21, 0)])
        self.assertFalse(rob.is_open(0x21))
        self.assertEqual(rob.counters["SECTOR"], 3)
        self.assertEqual(rob.counters["COMPLETION"], 1)

    def test_crc_error_sets_status_bit_0(self):
        rob = Rob()
        rob.open(0x30, 2)
        beats, guard = good(0x30, 0)
        rob.arrive(0, 0x30, 0, beats, guard ^ 1)
        rob.arrive(0, 0x30, 1, *good(0x30, 1))
        self.assertEqual([s.error for s in rob.host], [True, False])
        self.assertEqual(rob.host[0].tuser, 0x080)
        self.assertEqual(rob.completions[0].status, 0x01)
        self.assertEqual(rob.counters["CRC"], 1)

    def test_framing_error_is_accepted_and_flagged(self):
        rob = Rob()
        rob.open(0x30, 1)
        self.assertEqual(rob.arrive(0, 0x30, 0, *good(0x30, 0), last_ok=False), "accepted")
        self.assertTrue(rob.host[0].error)
        self.assertEqual(rob.completions[0].data, 0x0230)
        self.assertEqual(rob.counters["FRAME"], 1)
        self.assertEqual(rob.counters["DROP"], 0)

    def test_framing_counted_on_a_drop(self):
        rob = Rob()
        self.assertEqual(rob.arrive(0, 0x30, 0, *good(0x30, 0), last_ok=False), "not open")
        self.assertEqual(rob.counters["FRAME"], 1)
        self.assertEqual(rob.counters["DROP"], 1)

    def test_both_status_bits(self):
        rob = Rob()
        rob.open(0x30, 2)
        beats, guard = good(0x30, 0)
        rob.arrive(0, 0x30, 0, beats, guard ^ 0x8000)
        rob.arrive(1, 0x30, 1, *good(0x30, 1), last_ok=False)
        self.assertEqual(rob.completions[0].status, 0x03)


class DropTest(unittest.TestCase):
    def test_not_open(self):
        rob = Rob()
        self.assertEqual(rob.arrive(0, 0x40, 0, *good(0x40, 0)), "not open")
        self.assertEqual(rob.counters["DROP"], 1)

    def test_command_out_of_range(self):
        rob = Rob(commands=32)
        self.assertEqual(rob.arrive(0, 33 << 2, 0, *good(0, 0)), "command out of range")

    def test_offset_at_length(self):
        rob = Rob()
        rob.open(0x40, 2)
        self.assertEqual(rob.arrive(0, 0x40, 2, *good(0x40, 2)), "offset out of range")

    def test_duplicate_held(self):
        rob = Rob()
        rob.open(0x40, 3)
        rob.arrive(0, 0x40, 2, *good(0x40, 2))
        self.assertEqual(rob.arrive(1, 0x40, 2, *good(0x40, 2)), "duplicate")
        self.assertEqual(rob.counters["DROP"], 1)

    def test_duplicate_after_release_is_below_pick(self):
        rob = Rob()
        rob.open(0x40, 3)
        rob.arrive(0, 0x40, 0, *good(0x40, 0))
        self.assertEqual(rob.arrive(1, 0x40, 0, *good(0x40, 0)), "offset out of range")
        self.assertEqual(len(rob.output(0x40)), 1)

    def test_first_to_complete_wins(self):
        rob = Rob()
        rob.open(0x40, 2)
        rob.begin(0, 0x40, 1)
        rob.begin(1, 0x40, 1)
        second, _ = good(0x40, 1)
        first = [beat ^ 0xFF for beat in second]
        self.assertEqual(rob.end(1, first, sector_crc(first)), "accepted")
        self.assertEqual(rob.end(0, second, sector_crc(second)), "duplicate")
        rob.arrive(2, 0x40, 0, *good(0x40, 0))
        self.assertEqual(rob.output(0x40)[1].beats, first)


class StaleTest(unittest.TestCase):
    def test_slow_copy_dropped_after_reopen(self):
        rob = Rob()
        rob.open(0x44, 1)
        rob.begin(3, 0x44, 0)
        rob.arrive(1, 0x44, 0, *good(0x44, 0))
        self.assertEqual(len(rob.completions), 1)
        rob.open(0x44, 1)
        old, _ = good(0x44, 0)
        self.assertEqual(rob.end(3, old, sector_crc(old)), "stale")
        self.assertEqual(rob.output(0x44)[1:], [])
        new = [beat ^ 1 for beat in old]
        self.assertEqual(rob.arrive(1, 0x44, 0, new, sector_crc(new)), "accepted")
        self.assertEqual(rob.output(0x44)[1].beats, new)

    def test_stale_takes_precedence(self):
        rob = Rob()
        rob.open(0x44, 1)
        rob.begin(3, 0x44, 5)
        rob.arrive(1, 0x44, 0, *good(0x44, 0))
        rob.open(0x44, 1)
        self.assertEqual(rob.end(3, *good(0x44, 5)), "stale")

    def test_copy_started_before_first_open_is_stale(self):
        rob = Rob()
        rob.begin(0, 0x48, 0)
        rob.open(0x48, 1)
        self.assertEqual(rob.end(0, *good(0x48, 0)), "stale")

    def test_copy_after_completion_before_reopen(self):
        rob = Rob()
        rob.open(0x44, 1)
        rob.arrive(1, 0x44, 0, *good(0x44, 0))
        self.assertEqual(rob.arrive(3, 0x44, 0, *good(0x44, 0)), "not open")

    def test_reopen_clears_status(self):
        rob = Rob()
        rob.open(0x44, 1)
        rob.arrive(1, 0x44, 0, *good(0x44, 0), last_ok=False)
        rob.open(0x44, 1)
        rob.arrive(1, 0x44, 0, *good(0x44, 0))
        self.assertEqual([c.status for c in rob.completions], [0x02, 0x00])


class ChannelTest(unittest.TestCase):
    def test_no_interleaving_on_a_channel(self):
        rob = Rob()
        rob.begin(4, 0x00, 0)
        with self.assertRaises(RuntimeError):
            rob.begin(4, 0x00, 1)

    def test_sector_is_64_beats(self):
        rob = Rob()
        rob.open(0x00, 1)
        with self.assertRaises(ValueError):
            rob.arrive(0, 0x00, 0, [0] * 63, 0)


class CounterClearTest(unittest.TestCase):
    def test_clear_keeps_the_events_of_its_edge(self):
        rob = Rob(counter_clear=True)
        rob.count({"DROP": 41})
        self.assertEqual(rob.write_counter(0x010, events={"DROP": 2, "SECTOR": 1}), 41)
        self.assertEqual(rob.counters["DROP"], 2)
        self.assertEqual(rob.counters["SECTOR"], 1)

    def test_read_after_clear(self):
        rob = Rob(counter_clear=True)
        rob.open(0x05, 2)
        rob.arrive(0, 0x05, 0, *good(0x05, 0))
        rob.arrive(1, 0x40, 0, *good(0x40, 0))
        self.assertEqual(rob.write_counter(0x01C), 1)
        self.assertEqual(rob.read_counter(0x01C), 0)
        rob.arrive(0, 0x05, 1, *good(0x05, 1))
        self.assertEqual(rob.read_counter(0x01C), 1)
        self.assertEqual(rob.read_counter(0x010), 1)
        self.assertEqual(rob.read_counter(0x020), 1)

    def test_returned_and_later_counts_add_up(self):
        rob = Rob(counter_clear=True)
        rob.count({"CRC": 0xFFFFFFFF})
        returned = rob.write_counter(0x018, events={"CRC": 3})
        rob.count({"CRC": 2})
        self.assertEqual(returned, 0xFFFFFFFF)
        self.assertEqual(rob.read_counter(0x018), 5)

    def test_clear_while_not_ready(self):
        rob = Rob(counter_clear=True)
        rob.count({"FRAME": 3})
        rob.ready = False
        self.assertIsNone(rob.write_counter(0x014, events={"FRAME": 1}))
        self.assertIsNone(rob.read_counter(0x014))
        self.assertFalse(rob.open(0x00, 1))
        rob.ready = True
        self.assertEqual(rob.read_counter(0x014), 4)

    def test_release_1_0_write_changes_nothing(self):
        rob = Rob()
        rob.count({"FRAME": 5, "COMPLETION": 2})
        for address in COUNTER_ADDRESSES:
            self.assertIsNone(rob.write_counter(address))
        self.assertIsNone(rob.write_counter(0x014, events={"FRAME": 1}))
        self.assertEqual(rob.counters, dict(DROP=0, FRAME=6, CRC=0, SECTOR=0, COMPLETION=2))

    def test_read_returns_the_value_before_its_edge(self):
        rob = Rob()
        rob.count({"SECTOR": 7})
        self.assertEqual(rob.read_counter(0x01C, events={"SECTOR": 1}), 7)
        self.assertEqual(rob.read_counter(0x01C), 8)

    def test_only_counter_addresses(self):
        rob = Rob(counter_clear=True)
        for address in (0x000, 0x00C, 0x012, 0x024):
            with self.assertRaises(ValueError):
                rob.write_counter(address)


if __name__ == "__main__":
    unittest.main()
