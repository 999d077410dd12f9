# ============================================================================
# test_crc.py : CRC-16 tests
# ============================================================================

import binascii
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import crc  # noqa: E402


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        # Published check value of CRC-16/CCITT-FALSE
        self.assertEqual(crc.crc16_bytes(b"123456789"), 0x29B1)

    def test_empty_message_keeps_initial_value(self):
        self.assertEqual(crc.crc16_bytes(b""), 0xFFFF)

    def test_matches_standard_library(self):
        # binascii.crc_hqx is the same polynomial, MSB first, with a given start value
        generator = random.Random(7)
        for length in (1, 2, 30, 31, 100):
            data = bytes(generator.getrandbits(8) for _ in range(length))
            self.assertEqual(crc.crc16_bytes(data), binascii.crc_hqx(data, 0xFFFF))

    def test_flit_crc_is_bytewise_over_bits_255_to_16(self):
        generator = random.Random(11)
        for _ in range(200):
            head = generator.getrandbits(240)
            expected = binascii.crc_hqx(head.to_bytes(30, "big"), 0xFFFF)
            self.assertEqual(crc.flit_crc(head), expected)

    def test_all_zero_head(self):
        self.assertEqual(crc.flit_crc(0), binascii.crc_hqx(bytes(30), 0xFFFF))

    def test_detects_every_single_bit_and_short_burst(self):
        head = random.Random(3).getrandbits(240)
        reference = crc.flit_crc(head)
        for bit in range(240):
            self.assertNotEqual(crc.flit_crc(head ^ 1 << bit), reference)
        for length in range(2, 17):
            pattern = 1 << (length - 1) | 1
            for start in range(0, 240 - length + 1, 7):
                self.assertNotEqual(crc.flit_crc(head ^ pattern << start), reference)


if __name__ == "__main__":
    unittest.main()
