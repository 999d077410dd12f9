# ============================================================================
# test_interleave.py : row layout and erasure mapping tests
# ============================================================================

import itertools
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import interleave, rs  # noqa: E402

FAIL = 0
PASS = 3


def grades_with_failures(failed):
    """Grade words with the listed (row, subchannel) pairs at grade 0."""
    return [interleave.grades_word([FAIL if (row, subchannel) in failed else PASS
                                    for subchannel in range(5)])
            for row in range(4)]


class LayoutTest(unittest.TestCase):

    def test_every_slot_used_once(self):
        slots = [interleave.slot(c, k) for c in range(4) for k in range(10)]
        self.assertEqual(len(set(slots)), 40)
        self.assertEqual({offset for _, offset in slots}, set(range(0, 80, 8)))

    def test_two_symbols_per_subchannel_in_different_rows(self):
        for codeword in range(4):
            for subchannel in range(5):
                rows = {interleave.slot(codeword, 2 * subchannel + half)[0] for half in (0, 1)}
                self.assertEqual(len(rows), 2)

    def test_known_positions(self):
        # Byte 0 is codeword 0 symbol 0: row 0, bits 7:0
        rows = interleave.rows_from_codewords(interleave.encode_flit(0xAB))
        self.assertEqual(rows[0] & 0xFF, 0xAB)
        # Byte 5 is codeword 1 symbol 1: subchannel 0 half 1, row (1 - 0 - 2) mod 4 = 3
        codewords = [[0] * 10 for _ in range(4)]
        codewords[1][1] = 0xC5
        self.assertEqual(interleave.rows_from_codewords(codewords), [0, 0, 0, 0xC5 << 8])
        # Symbol 9 of codeword 2 is subchannel 4 half 1, row (2 - 4 - 2) mod 4 = 0
        self.assertEqual(interleave.slot(2, 9), (0, 72))

    def test_flit_bytes_to_codewords(self):
        flit = int.from_bytes(bytes(range(32)), "little")
        for codeword in range(4):
            self.assertEqual(interleave.data_symbols(flit, codeword),
                             [4 * j + codeword for j in range(8)])

    def test_round_trip(self):
        generator = random.Random(9)
        for _ in range(100):
            flit = generator.getrandbits(256)
            codewords = interleave.encode_flit(flit)
            rows = interleave.rows_from_codewords(codewords)
            self.assertTrue(all(0 <= row < 1 << 80 for row in rows))
            back = interleave.codewords_from_rows(rows)
            self.assertEqual(back, codewords)
            self.assertEqual(interleave.flit_from_codewords([c[:8] for c in back]), flit)


class ErasureTest(unittest.TestCase):

    def test_threshold(self):
        grades = [interleave.grades_word([0, 1, 2, 3, 0])] * 4
        counts = [sum(map(len, interleave.erasures_from_grades(grades, threshold)))
                  for threshold in range(4)]
        self.assertEqual(counts, [0, 16, 24, 32])

    def test_subchannel_failing_in_every_row(self):
        for subchannel in range(5):
            failed = {(row, subchannel) for row in range(4)}
            erasures = interleave.erasures_from_grades(grades_with_failures(failed), 1)
            for erased in erasures:
                self.assertEqual(erased, [2 * subchannel, 2 * subchannel + 1])

    def test_two_subchannels_in_one_row(self):
        for row in range(4):
            for pair in itertools.combinations(range(5), 2):
                failed = {(row, subchannel) for subchannel in pair}
                erasures = interleave.erasures_from_grades(grades_with_failures(failed), 1)
                self.assertEqual(sum(map(len, erasures)), 4)
                self.assertTrue(all(len(erased) <= 2 for erased in erasures))

    def test_whole_row_gives_more_than_two(self):
        failed = {(0, subchannel) for subchannel in range(5)}
        erasures = interleave.erasures_from_grades(grades_with_failures(failed), 1)
        self.assertEqual(sorted(map(len, erasures)), [2, 2, 3, 3])
        self.assertEqual(sum(map(len, erasures)), rs.SYMBOLS)


if __name__ == "__main__":
    unittest.main()
