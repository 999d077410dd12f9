# ============================================================================
# test_gf.py : GF(2^8) arithmetic tests
# ============================================================================

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import gf  # noqa: E402


def carryless_multiply(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= gf.POLYNOMIAL << (bit - 8)
    return product


class FieldTest(unittest.TestCase):

    def test_known_values(self):
        self.assertEqual(gf.alpha_power(8), 0x1D)
        self.assertEqual(gf.alpha_power(7), 0x80)
        self.assertEqual(gf.mul(0x80, 0x02), 0x1D)
        self.assertEqual(gf.mul(0x1D, 0x02), 0x3A)

    def test_alpha_is_primitive(self):
        powers = [gf.alpha_power(n) for n in range(255)]
        self.assertEqual(sorted(powers), list(range(1, 256)))
        self.assertEqual(gf.alpha_power(255), 1)

    def test_mul_matches_carryless_reduction(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf.mul(a, b), carryless_multiply(a, b))

    def test_inverse_and_division(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inverse(a)), 1)
            for b in (1, 2, 0x53, 0xFF):
                self.assertEqual(gf.mul(gf.div(a, b), b), a)
        with self.assertRaises(ZeroDivisionError):
            gf.div(1, 0)

    def test_mul_alpha(self):
        for a in range(256):
            self.assertEqual(gf.mul_alpha(a), gf.mul(a, gf.ALPHA))


if __name__ == "__main__":
    unittest.main()
