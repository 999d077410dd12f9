# ============================================================================
# test_lane.py : flit format, transmit rows and receive status
# ============================================================================

import binascii
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import crc, flit, interleave, lane, rs  # noqa: E402

CRC           = lane.STATUS_CRC_ERROR
HEADER        = lane.STATUS_HEADER_ERROR
UNCORRECTABLE = lane.STATUS_UNCORRECTABLE
CORRECTED     = lane.STATUS_CORRECTED


def corrupt(rows, errors):
    """XOR each {(codeword, symbol): value} into the rows."""
    rows = list(rows)
    for (codeword, k), value in errors.items():
        row, offset = interleave.slot(codeword, k)
        rows[row] ^= value << offset
    return rows


def erase(failed):
    return [interleave.grades_word([0 if (row, subchannel) in failed else 3
                                    for subchannel in range(5)])
            for row in range(4)]


def fast_crc(head):
    # Table-driven CRC from the standard library keeps the sweeps fast
    return binascii.crc_hqx(head.to_bytes(30, "big"), 0xFFFF)


def rotated_flit(head, shift):
    """Flit seen shift rows late in a stream of identical flits."""
    data = head << 16 | fast_crc(head)
    rotated = 0
    for byte in range(32):
        source = byte - byte % 4 + (byte + shift) % 4
        rotated |= interleave.flit_byte(data, source) << (8 * byte)
    return rotated


class FormatTest(unittest.TestCase):

    def test_fields(self):
        head = flit.pack_head(flit.TYPE_DATA, nak=1, restart=0, seq=0x2A, ack=0x15, payload=0xBEEF)
        self.assertEqual(head >> 224, 0b10_1_0_101010_010101)
        self.assertEqual(flit.unpack_head(head), flit.Head(2, 1, 0, 0x2A, 0x15, 0xBEEF))
        self.assertEqual(flit.idle_head(0, 1, 3, 4) >> 224, 0b01_0_1_000011_000100)

    def test_crc_appended_low(self):
        head = random.Random(4).getrandbits(240)
        self.assertEqual(flit.full_flit(head), head << 16 | crc.flit_crc(head))

    def test_payload_range(self):
        with self.assertRaises(ValueError):
            flit.pack_head(flit.TYPE_DATA, payload=1 << 224)

    def test_header_rules(self):
        self.assertFalse(flit.header_error(flit.null_head()))
        self.assertFalse(flit.header_error(flit.idle_head(1, 1, 63, 63)))
        self.assertFalse(flit.header_error(flit.data_head(0, 0, 1, 2, 0)))
        self.assertTrue(flit.header_error(flit.pack_head(flit.TYPE_ILLEGAL)))
        self.assertTrue(flit.header_error(flit.pack_head(flit.TYPE_IDLE, payload=1 << 223)))
        self.assertTrue(flit.header_error(flit.pack_head(flit.TYPE_NULL, payload=1)))


class TransmitTest(unittest.TestCase):

    def test_null_rows_constant(self):
        rows = lane.null_rows()
        self.assertEqual(rows, lane.transmit(0))
        # Only codewords 0 and 1 carry the CRC bytes, so rows hold six nonzero symbols
        symbols = sum(1 for row in rows for offset in range(0, 80, 8) if row >> offset & 0xFF)
        self.assertLessEqual(symbols, 6)

    def test_round_trip(self):
        generator = random.Random(12)
        for _ in range(200):
            head = flit.data_head(0, 0, generator.getrandbits(6), generator.getrandbits(6),
                                  generator.getrandbits(224))
            self.assertEqual(lane.receive(lane.transmit(head)), lane.Received(head, 0, True))


class ReceiveTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(21)
        self.head = flit.data_head(0, 0, 9, 8, self.generator.getrandbits(224))
        self.rows = lane.transmit(self.head)

    def status(self, errors=None, failed=(), threshold=1):
        rows = corrupt(self.rows, errors or {})
        return lane.receive(rows, erase(set(failed)), threshold)

    def test_single_error_anywhere(self):
        for codeword in range(4):
            for k in range(10):
                result = self.status({(codeword, k): 0x81})
                self.assertEqual(result, lane.Received(self.head, CORRECTED, True))

    def test_one_error_in_every_codeword(self):
        errors = {(codeword, 3 * codeword % 10): 0x10 + codeword for codeword in range(4)}
        self.assertEqual(self.status(errors), lane.Received(self.head, CORRECTED, True))

    def test_subchannel_lost_in_every_row(self):
        for subchannel in range(5):
            failed = {(row, subchannel) for row in range(4)}
            errors = {}
            for codeword in range(4):
                errors[(codeword, 2 * subchannel)] = self.generator.getrandbits(8) | 1
                errors[(codeword, 2 * subchannel + 1)] = self.generator.getrandbits(8)
            self.assertEqual(self.status(errors, failed), lane.Received(self.head, CORRECTED, True))

    def test_erasure_without_error_is_not_corrected(self):
        self.assertEqual(self.status(failed={(2, 3)}), lane.Received(self.head, 0, True))

    def test_threshold_zero_erases_nothing(self):
        errors = {(0, 0): 1, (0, 1): 2}
        failed = {(row, 0) for row in range(4)}
        self.assertEqual(self.status(errors, failed, threshold=1).status, CORRECTED)
        self.assertTrue(self.status(errors, failed, threshold=0).status & (UNCORRECTABLE | CRC))

    def test_erasure_and_error_in_one_codeword(self):
        # Row 0 subchannel 0 half 0 is codeword 0 symbol 0, then an error at symbol 5
        result = self.status({(0, 0): 0x11, (0, 5): 0x22}, {(0, 0)})
        self.assertTrue(result.status & UNCORRECTABLE)
        self.assertTrue(result.delivered)

    def test_three_errors_forming_a_codeword_need_the_crc(self):
        # A weight-three codeword added to codeword 2 leaves zero syndromes
        error = rs.encode([0, 0, 0, 0, 0, 1, 0, 0])
        positions = [k for k, value in enumerate(error) if value]
        self.assertEqual(len(positions), 3)
        result = self.status({(2, k): error[k] for k in positions})
        self.assertEqual(result.status, CRC)
        self.assertNotEqual(result.head, self.head)

    def test_uncorrectable_passes_received_symbols(self):
        errors = {(1, 2): 0x33, (1, 7): 0x33}
        result = self.status(errors)
        self.assertTrue(result.status & UNCORRECTABLE)
        received = interleave.codewords_from_rows(corrupt(self.rows, errors))
        self.assertEqual(result.head, interleave.flit_from_codewords([c[:8] for c in received]) >> 16)

    def test_null_flit_not_delivered(self):
        self.assertEqual(lane.receive(lane.null_rows()), lane.Received(0, 0, False))
        rows = corrupt(lane.null_rows(), {(3, 4): 0x40})
        self.assertEqual(lane.receive(rows), lane.Received(0, CORRECTED, False))

    def test_bad_null_flits_delivered(self):
        with_payload = flit.pack_head(flit.TYPE_NULL, payload=0x100)
        self.assertEqual(lane.receive(lane.transmit(with_payload)),
                         lane.Received(with_payload, HEADER, True))
        rows = corrupt(lane.null_rows(), {(0, 0): 1, (0, 5): 1})
        self.assertTrue(lane.receive(rows).delivered)

    def test_illegal_type_and_idle_with_payload(self):
        illegal = flit.pack_head(flit.TYPE_ILLEGAL, seq=5)
        self.assertEqual(lane.receive(lane.transmit(illegal)), lane.Received(illegal, HEADER, True))
        busy_idle = flit.pack_head(flit.TYPE_IDLE, ack=3, payload=1 << 100)
        self.assertEqual(lane.receive(lane.transmit(busy_idle)), lane.Received(busy_idle, HEADER, True))


class MisalignmentTest(unittest.TestCase):
    """A stream of identical flits read one to three rows late.

    Each codeword then lands on a neighbouring codeword's slots, so the
    decoders see clean codewords and only the CRC and header check can
    reject the alignment.
    """

    def test_rotation_keeps_codewords_valid(self):
        generator = random.Random(30)
        for _ in range(20):
            head = flit.data_head(0, 0, 1, 2, generator.getrandbits(224))
            stream = lane.transmit(head) * 2
            for shift in (1, 2, 3):
                result = lane.receive(stream[shift:shift + 4])
                self.assertFalse(result.status & (UNCORRECTABLE | CORRECTED))
                self.assertEqual(result.head, rotated_flit(head, shift) >> 16)

    def test_null_stream_never_aligns_late(self):
        stream = lane.null_rows() * 2
        for shift in (1, 2, 3):
            self.assertFalse(lane.good(lane.receive(stream[shift:shift + 4]).status))

    def test_idle_streams_never_align_late(self):
        passing_crc = []
        for fields in range(1 << 14):
            head = flit.idle_head(fields >> 13, fields >> 12 & 1, fields >> 6 & 63, fields & 63)
            for shift in (1, 2, 3):
                rotated = rotated_flit(head, shift)
                candidate, crc_field = flit.split_flit(rotated)
                if fast_crc(candidate) == crc_field:
                    passing_crc.append((head, shift))
                    self.assertTrue(flit.header_error(candidate))
        # The CRC alone lets one idle flit through two rows late
        self.assertEqual(passing_crc, [(flit.idle_head(0, 1, 63, 42), 2)])


if __name__ == "__main__":
    unittest.main()
