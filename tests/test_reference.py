# ============================================================================
# test_reference.py
# Unit tests of the Python reference model
# ============================================================================

import os
import random
import tempfile
import unittest
import zlib

from model.reference import crc32
from model.reference import gf256
from model.reference import interleaver
from model.reference import make_vectors
from model.reference import rs
from model.reference import scoreboard
from model.reference import segment
from model.reference.scoreboard import CAUSE_CRC, CAUSE_GAP, CAUSE_SCAN, Request


def random_bytes(generator, count):
    return bytes(generator.randrange(256) for _ in range(count))


def damage(codeword, positions, generator):
    """Codeword with every listed byte changed and flagged."""
    received = bytearray(codeword)
    erase = [0] * rs.CODEWORD_BYTES
    for position in positions:
        received[position] ^= generator.randrange(1, 256)
        erase[position] = 1
    return received, erase


# ----------------------------------------------------------------------------
# Field, code and CRC
# ----------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_tables(self):
        self.assertEqual(gf256.alpha(8), 0x1D)
        self.assertEqual(gf256.alpha(255), 1)
        self.assertEqual(len(set(gf256.EXP[:255])), 255)

    def test_inverse(self):
        for value in range(1, 256):
            self.assertEqual(gf256.mul(value, gf256.inv(value)), 1)


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc32.crc32(b"123456789"), 0xCBF43926)

    def test_against_zlib(self):
        generator = random.Random(7)
        data = random_bytes(generator, 828)
        self.assertEqual(crc32.crc32(data), zlib.crc32(data))


class EncoderTest(unittest.TestCase):

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), 33)
        self.assertEqual(rs.GENERATOR[32], 1)
        for root in range(32):
            self.assertEqual(gf256.poly_eval(rs.GENERATOR, gf256.alpha(root)), 0)
        self.assertNotEqual(gf256.poly_eval(rs.GENERATOR, gf256.alpha(32)), 0)

    def test_systematic(self):
        generator = random.Random(1)
        data = random_bytes(generator, rs.DATA_BYTES)
        codeword = rs.encode(data)
        self.assertEqual(codeword[:rs.DATA_BYTES], data)
        self.assertFalse(any(rs.syndromes(codeword)))

    def test_byte_zero_is_highest_power(self):
        data = bytes([1]) + bytes(rs.DATA_BYTES - 1)
        codeword = rs.encode(data)
        highest_first = list(reversed(codeword))
        self.assertEqual(gf256.poly_eval(highest_first, gf256.alpha(5)), 0)
        self.assertNotEqual(gf256.poly_eval(list(codeword), gf256.alpha(5)), 0)


class DecoderTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(11)
        self.data = random_bytes(self.generator, rs.DATA_BYTES)
        self.codeword = rs.encode(self.data)

    def test_clean(self):
        result = rs.decode(self.codeword, [0] * 240)
        self.assertTrue(result.clean)
        self.assertTrue(result.checked)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.data, self.data)

    def test_round_trip_0_to_32_erasures(self):
        for count in range(33):
            positions = self.generator.sample(range(240), count)
            received, erase = damage(self.codeword, positions, self.generator)
            result = rs.decode(received, erase)
            self.assertFalse(result.uncorrectable, count)
            self.assertEqual(result.codeword, self.codeword, count)
            self.assertEqual(result.erasures, count)
            self.assertEqual(result.checked, count <= 31, count)

    def test_32_erasures_in_last_8_words(self):
        received, erase = damage(self.codeword, range(208, 240), self.generator)
        result = rs.decode(received, erase)
        self.assertFalse(result.uncorrectable)
        self.assertEqual(result.codeword, self.codeword)
        self.assertFalse(result.checked)

    def test_33_erasures(self):
        positions = self.generator.sample(range(240), 33)
        received, erase = damage(self.codeword, positions, self.generator)
        result = rs.decode(received, erase)
        self.assertTrue(result.uncorrectable)
        self.assertFalse(result.checked)
        self.assertEqual(result.codeword, bytes(received))

    def test_erasures_with_unflagged_error(self):
        for count in (0, 1, 3, 16, 30):
            positions = self.generator.sample(range(2, 240), count)
            received, erase = damage(self.codeword, positions, self.generator)
            received[1] ^= 0x40
            result = rs.decode(received, erase)
            self.assertTrue(result.uncorrectable, count)
            self.assertFalse(result.checked, count)
            self.assertFalse(result.clean, count)

    def test_flagged_byte_unchanged(self):
        erase = [0] * 240
        for position in (5, 77, 239):
            erase[position] = 1
        result = rs.decode(self.codeword, erase)
        self.assertFalse(result.uncorrectable)
        self.assertFalse(result.clean)
        self.assertEqual(result.codeword, self.codeword)


class VectorFileTest(unittest.TestCase):

    def test_file_matches_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "vectors.txt")
            generator = random.Random(make_vectors.SEED)
            lines = [make_vectors.HEADER.rstrip("\n")]
            for name, (received, erase) in make_vectors.cases(generator):
                lines.append("# " + name)
                lines.append(make_vectors.line(received, erase))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with open(path) as fresh, open(make_vectors.OUTPUT) as kept:
                self.assertEqual(fresh.read(), kept.read())

    def test_review_cases_present(self):
        with open(make_vectors.OUTPUT) as handle:
            text = handle.read()
        records = {}
        name = None
        for row in text.splitlines():
            if row.startswith("# "):
                name = row[2:]
            elif row and not row.startswith("#"):
                records[name] = row.split()
        self.assertGreaterEqual(len(records), 40)
        self.assertEqual(records["32 erasures in the last 8 words"][2:6], ["32", "0", "0", "0"])
        self.assertEqual(records["33 erasures"][2:6], ["33", "1", "0", "0"])
        self.assertEqual(records["3 erasures and an unflagged error in number byte 1"][2:6],
                         ["3", "1", "0", "0"])
        self.assertEqual(records["clean codeword"][2:6], ["0", "0", "1", "1"])
        self.assertEqual(records["no erasure, one error in data byte 100"][2:6],
                         ["0", "1", "0", "0"])
        for fields in records.values():
            self.assertEqual((len(fields[0]), len(fields[1]), len(fields[6])), (480, 60, 416))


# ----------------------------------------------------------------------------
# Segments and interleaving
# ----------------------------------------------------------------------------

class SegmentTest(unittest.TestCase):

    def test_fields(self):
        generator = random.Random(3)
        payload = random_bytes(generator, 825)
        data = segment.data_segment(0x1234, payload)
        self.assertEqual(len(data), 832)
        self.assertEqual(data[0], 0x34)
        self.assertEqual(data[1], 0x12)
        self.assertEqual(segment.sequence(data), 0x1234)
        self.assertTrue(segment.crc_good(data))
        self.assertEqual(int.from_bytes(data[828:], "little"), zlib.crc32(data[:828]))
        self.assertFalse(segment.is_idle(data))

    def test_idles(self):
        numbered = segment.idle_segment(500)
        bare = segment.idle_segment()
        self.assertEqual(segment.kind(numbered), 0x01)
        self.assertEqual(segment.kind(bare), 0x03)
        self.assertTrue(segment.has_number(numbered))
        self.assertFalse(segment.has_number(bare))
        self.assertEqual(segment.sequence(numbered), 500)
        self.assertFalse(any(numbered[3:828]))
        self.assertTrue(segment.crc_good(bare))

    def test_bad_crc(self):
        data = bytearray(segment.idle_segment(7))
        data[400] ^= 1
        self.assertFalse(segment.crc_good(bytes(data)))

    def test_codewords(self):
        data = segment.data_segment(9, bytes(range(256)) * 3 + bytes(57))
        words = segment.codewords(data)
        self.assertEqual(len(words), 4)
        self.assertEqual(segment.join(word[:208] for word in words), data)


class InterleaverTest(unittest.TestCase):

    def test_total_delay(self):
        self.assertEqual(interleaver.TOTAL_DELAY_WORDS, 3540)
        generator = random.Random(5)
        stream = random_bytes(generator, 4 * 3540 + 4 * 600)
        sender = interleaver.interleaver()
        receiver = interleaver.deinterleaver()
        line = sender.run(stream)
        result = receiver.run(line)
        delay = interleaver.TOTAL_DELAY_BYTES
        self.assertEqual(result[:delay], bytes(delay))
        self.assertEqual(result[delay:], stream[:len(stream) - delay])

    def test_branch_spread(self):
        sender = interleaver.interleaver()
        line = sender.run(bytes([1] * 240) + bytes(60 * 240))
        positions = [index for index, byte in enumerate(line) if byte]
        # branch j of the first codeword leaves 240 j bytes late
        self.assertEqual(positions[:4], [0, 60, 120, 180])
        self.assertIn(241, positions)
        self.assertIn(240 * 59 + 59, positions)

    def test_words(self):
        data = bytes([1, 2, 3, 4, 5, 6, 7, 8])
        self.assertEqual(interleaver.to_words(data), [0x04030201, 0x08070605])
        self.assertEqual(interleaver.from_words([0x04030201]), data[:4])


# ----------------------------------------------------------------------------
# Scoreboard
# ----------------------------------------------------------------------------

class ScoreboardTest(unittest.TestCase):

    def deliver(self, board, numbers, lanes=4):
        """Copies in dealing order, each verdict after the next lane's header."""
        open_lanes = []
        for index, number in enumerate(numbers):
            lane = index % lanes
            if lane in open_lanes:
                board.verdict(lane, True)
                open_lanes.remove(lane)
            self.assertTrue(board.header(lane, number), number)
            open_lanes.append(lane)
        for lane in list(open_lanes):
            board.verdict(lane, True)

    def test_long_run_and_wrap(self):
        board = scoreboard.Scoreboard()
        numbers = [(60000 + step) % 65536 for step in range(12000)]
        self.deliver(board, numbers)
        self.assertEqual(board.raised, [])
        self.assertEqual(board.h, numbers[-1])
        self.assertEqual(board.counters["delivered"], 12000)
        self.assertEqual(board.state(numbers[-1]), scoreboard.RECEIVED)
        self.assertEqual(board.state((numbers[-1] + 1) % 65536), scoreboard.EMPTY)

        # a copy 4,096 behind the last is outside the window
        self.assertFalse(board.header(0, (numbers[-1] - 4096) % 65536))

    def test_gap_requested_once(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, [10, 11, 13, 14])
        self.assertEqual(board.raised, [Request(12, 1, CAUSE_GAP)])
        self.assertEqual(board.state(12), scoreboard.LOST)

    def test_idle_after_lost_last_segment(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(400, 500))
        self.assertEqual(board.h, 499)
        board.idle(500)
        self.assertEqual(board.raised, [Request(500, 1, CAUSE_GAP)])
        self.assertEqual(board.state(500), scoreboard.LOST)
        self.assertEqual(board.h, 500)
        board.idle(500)
        self.assertEqual(len(board.raised), 1)

    def test_idle_without_number(self):
        board = scoreboard.Scoreboard()
        board.idle(None)
        self.assertIsNone(board.h)

    def test_reset_resynchronization(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(0, 50))
        board.reset()
        self.deliver(board, range(40000, 40010))
        self.assertEqual(board.h, 40009)
        self.assertEqual(board.raised, [])

        # the far end restarts its idles without a number, then continues
        board = scoreboard.Scoreboard()
        self.deliver(board, range(59990, 60001))
        board.idle(None)
        self.deliver(board, range(60001, 60010))
        self.assertEqual(board.raised, [])
        self.assertEqual(board.h, 60009)

    def test_first_idle_sets_h(self):
        board = scoreboard.Scoreboard()
        board.idle(1234)
        self.assertEqual(board.h, 1234)
        self.assertEqual(board.raised, [])
        self.deliver(board, [1236])
        self.assertEqual(board.raised, [Request(1235, 1, CAUSE_GAP)])

    def test_untrusted_release_below_h(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(90, 101))
        self.assertTrue(board.header(0, 101))
        self.assertTrue(board.header(1, 102))
        board.verdict(1, True)
        self.assertEqual(board.h, 102)
        self.assertEqual(board.state(101), scoreboard.INFLIGHT)
        board.verdict(0, False, trusted=False)
        self.assertEqual(board.state(101), scoreboard.LOST)
        self.assertEqual(board.raised, [Request(101, 1, CAUSE_GAP), Request(101, 1, CAUSE_CRC)])

    def test_untrusted_release_above_h(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(90, 101))
        self.assertTrue(board.header(0, 101))
        board.verdict(0, False, trusted=False)
        self.assertEqual(board.state(101), scoreboard.EMPTY)
        self.assertEqual(board.raised, [])

    def test_trusted_bad_and_abort(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(0, 10))
        board.header(0, 10)
        board.verdict(0, False, trusted=True)
        board.header(1, 11)
        board.abort(1)
        board.verdict(1, True)
        self.assertEqual(board.state(10), scoreboard.LOST)
        self.assertEqual(board.state(11), scoreboard.LOST)
        self.assertEqual(board.h, 9)
        self.assertEqual([request.cause for request in board.raised], [0, 3])

    def test_aborted_copy_then_resend(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, range(0, 10))
        self.assertTrue(board.header(0, 10))
        board.abort(0)
        self.assertTrue(board.header(1, 10))
        board.verdict(0, True)
        board.verdict(1, False, trusted=True)
        self.assertEqual(board.state(10), scoreboard.LOST)

    def test_claim_from_unset_period(self):
        board = scoreboard.Scoreboard()
        self.assertTrue(board.header(0, 0))
        self.assertTrue(board.header(1, 4097))
        board.verdict(0, True)
        self.assertTrue(board.header(2, 2))
        board.verdict(2, True)
        self.assertEqual(board.h, 2)
        board.verdict(1, False, trusted=False)
        self.assertEqual(board.state(1), scoreboard.LOST)
        self.assertEqual(board.raised, [Request(1, 1, CAUSE_GAP), Request(1, 1, CAUSE_CRC)])

    def test_forwarded_ahead_of_window_after_reset(self):
        board = scoreboard.Scoreboard()
        self.assertTrue(board.header(0, 100))
        board.idle(1)
        board.verdict(0, True)
        self.assertEqual(board.h, 100)
        self.assertEqual(board.state(100), scoreboard.RECEIVED)
        self.assertEqual(board.raised, [Request(61540, 1, CAUSE_CRC), Request(2, 98, CAUSE_GAP)])
        self.assertFalse(board.header(1, 100))

    def test_ahead_of_window(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, [100])
        self.assertFalse(board.header(0, 300))
        board.verdict(0, True)
        self.assertEqual(board.h, 300)
        self.assertEqual(board.raised, [Request(101, 200, CAUSE_GAP)])
        self.assertEqual(board.state(300), scoreboard.LOST)

    def test_gap_clipped_to_window(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, [100])
        board.idle(10000)
        self.assertEqual(board.raised[0], Request(10000 - 4031, 4032, CAUSE_GAP))
        self.assertEqual(board.state(5968), None)
        self.assertEqual(board.state(5969), scoreboard.LOST)

        # the scan then asks again for the whole words that trail H by 2,048
        later = board.raised[1:]
        self.assertTrue(all(request.cause == CAUSE_SCAN for request in later))
        self.assertEqual(later[0].first, 5984)
        self.assertEqual(sum(request.count for request in later), 7936 - 5984)

    def test_rescan(self):
        board = scoreboard.Scoreboard()
        self.deliver(board, [0, 1, 3])
        self.assertEqual(board.raised, [Request(2, 1, CAUSE_GAP)])
        self.deliver(board, range(4, 2100))
        self.assertEqual(board.raised[1:], [Request(2, 1, CAUSE_SCAN)])

    def test_full_list_then_scan(self):
        board = scoreboard.Scoreboard()
        numbers = [number for number in range(0, 1200) if number % 4 != 2]
        self.deliver(board, numbers)
        self.assertEqual(board.counters["list_full"], 300 - 1 - 256 + 1)
        for first in range(1200, 3300, 50):
            while board.take_request():
                pass
            self.deliver(board, range(first, first + 50))
        scanned = {request.first for request in board.raised if request.cause == CAUSE_SCAN}
        self.assertTrue(all(number in scanned for number in range(2, 1200, 4)))


if __name__ == "__main__":
    unittest.main()
