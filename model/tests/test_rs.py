# ============================================================================
# test_rs.py : RS(10,8) encoder and decoder tests
# ============================================================================

import itertools
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import gf, rs  # noqa: E402


def parity_by_syndromes(data):
    """Solve c(1) = 0 and c(alpha) = 0 for the two parity symbols."""
    total = 0
    weighted = 0
    for k, symbol in enumerate(data):
        total ^= symbol
        weighted ^= gf.mul(symbol, gf.alpha_power(9 - k))
    high = gf.div(total ^ weighted, gf.ALPHA ^ 1)
    return [high, total ^ high]


def random_data(generator):
    return [generator.getrandbits(8) for _ in range(8)]


def nonzero(generator):
    return 1 + generator.getrandbits(8) % 255


class EncoderTest(unittest.TestCase):

    def test_known_answers(self):
        self.assertEqual(rs.encode([0] * 8), [0] * 10)
        # x^2 mod g(x) = 3x + 2, so the codeword is g(x) itself
        self.assertEqual(rs.encode([0] * 7 + [1]), [0] * 7 + [1, 3, 2])

    def test_matches_syndrome_solution(self):
        generator = random.Random(1)
        for _ in range(500):
            data = random_data(generator)
            self.assertEqual(rs.encode(data)[8:], parity_by_syndromes(data))

    def test_codewords_have_zero_syndromes(self):
        generator = random.Random(2)
        for _ in range(200):
            self.assertEqual(rs.syndromes(rs.encode(random_data(generator))), (0, 0))

    def test_single_error_syndromes(self):
        codeword = rs.encode([5, 6, 7, 8, 9, 10, 11, 12])
        for k in range(10):
            received = list(codeword)
            received[k] ^= 0x47
            self.assertEqual(rs.syndromes(received),
                             (0x47, gf.mul(0x47, gf.alpha_power(9 - k))))


class DecoderTest(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(5)
        self.codeword = rs.encode(random_data(self.generator))

    def corrupt(self, errors):
        received = list(self.codeword)
        for k, value in errors.items():
            received[k] ^= value
        return received

    def test_clean(self):
        self.assertEqual(rs.decode(self.codeword), rs.Decoded(self.codeword, False, False))

    def test_every_single_error(self):
        for k in range(10):
            for value in range(1, 256):
                result = rs.decode(self.corrupt({k: value}))
                self.assertEqual(result, rs.Decoded(self.codeword, True, False))

    def test_one_erasure(self):
        for k in range(10):
            for value in range(256):
                result = rs.decode(self.corrupt({k: value}), [k])
                self.assertEqual(result, rs.Decoded(self.codeword, value != 0, False))

    def test_one_erasure_with_error_elsewhere_is_uncorrectable(self):
        for erased, wrong in itertools.permutations(range(10), 2):
            for _ in range(20):
                errors = {erased: self.generator.getrandbits(8), wrong: nonzero(self.generator)}
                received = self.corrupt(errors)
                result = rs.decode(received, [erased])
                self.assertEqual(result, rs.Decoded(received, False, True))

    def test_two_erasures(self):
        for pair in itertools.combinations(range(10), 2):
            for _ in range(30):
                errors = {k: self.generator.getrandbits(8) for k in pair}
                result = rs.decode(self.corrupt(errors), pair)
                self.assertEqual(result.symbols, self.codeword)
                self.assertFalse(result.uncorrectable)
                self.assertEqual(result.corrected, any(errors.values()))

    def test_two_erasures_with_error_elsewhere_miscorrects(self):
        # No check is left, so the decoder returns a wrong codeword unflagged
        for i, j, wrong in itertools.permutations(range(10), 3):
            if i > j:
                continue
            result = rs.decode(self.corrupt({wrong: nonzero(self.generator)}), [i, j])
            self.assertFalse(result.uncorrectable)
            self.assertNotEqual(result.symbols, self.codeword)
            self.assertEqual(rs.syndromes(result.symbols), (0, 0))

    def test_three_erasures_are_ignored(self):
        for erased in itertools.combinations(range(10), 3):
            result = rs.decode(self.codeword, erased)
            self.assertEqual(result, rs.Decoded(self.codeword, False, False))
            for k in erased:
                result = rs.decode(self.corrupt({k: 0x5A}), erased)
                self.assertEqual(result, rs.Decoded(self.codeword, True, False))

    def test_two_errors_never_decode_to_the_original(self):
        outcomes = {"uncorrectable": 0, "miscorrected": 0}
        for pair in itertools.combinations(range(10), 2):
            for _ in range(50):
                errors = {k: nonzero(self.generator) for k in pair}
                received = self.corrupt(errors)
                result = rs.decode(received)
                self.assertNotEqual(result.symbols, self.codeword)
                if result.uncorrectable:
                    self.assertEqual(result.symbols, received)
                    outcomes["uncorrectable"] += 1
                else:
                    self.assertTrue(result.corrected)
                    outcomes["miscorrected"] += 1
        self.assertGreater(outcomes["uncorrectable"], 0)
        self.assertGreater(outcomes["miscorrected"], 0)

    def test_one_syndrome_zero_is_uncorrectable(self):
        # Weight-two error with S0 = 0 and S1 != 0
        received = self.corrupt({2: 0x33, 7: 0x33})
        self.assertEqual(rs.decode(received), rs.Decoded(received, False, True))
        self.assertEqual(rs.decode(received, [4]), rs.Decoded(received, False, True))

    def test_syndrome_outside_codeword_is_uncorrectable(self):
        # log(S1/S0) = 10 names a symbol beyond the shortened code
        s0 = 0x21
        s1 = gf.mul(s0, gf.alpha_power(10))
        first = gf.div(s1 ^ gf.mul(s0, gf.alpha_power(8)), gf.alpha_power(9) ^ gf.alpha_power(8))
        received = self.corrupt({0: first, 1: s0 ^ first})
        s0, s1 = rs.syndromes(received)
        self.assertEqual(gf.LOG[gf.div(s1, s0)], 10)
        self.assertEqual(rs.decode(received), rs.Decoded(received, False, True))


if __name__ == "__main__":
    unittest.main()
