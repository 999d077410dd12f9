# ============================================================================
# test_framer.py : hunt, lock and slip tests
# ============================================================================

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import flit, framer, interleave, lane  # noqa: E402

CLEAN = lane.CLEAN_GRADES[0]


def data_flits(count, seed=1):
    generator = random.Random(seed)
    return [flit.data_head(0, 0, n % 64, 0, generator.getrandbits(224)) for n in range(count)]


def bad_rows(head):
    """Rows of a flit whose codewords are clean but whose CRC fails."""
    wrong = flit.full_flit(head) ^ 1 << 100
    return interleave.rows_from_codewords(interleave.encode_flit(wrong))


def run(framer_under_test, flits_rows):
    steps = []
    for rows in flits_rows:
        for row in rows:
            steps.append(framer_under_test.push_row(row, CLEAN))
    return steps


def delivered_heads(steps):
    return [step.flit.head for step in steps if step.delivered]


class FramerTest(unittest.TestCase):

    def test_locks_after_four_good_flits(self):
        heads = data_flits(10)
        unit = framer.Framer()
        steps = run(unit, [lane.transmit(head) for head in heads])
        decisions = [step for step in steps if step.flit]
        self.assertEqual([step.locked for step in decisions], [False] * 3 + [True] * 7)
        self.assertEqual(delivered_heads(steps), heads[4:])
        self.assertFalse(any(step.slipped for step in steps))

    def test_bad_flit_while_hunting_restarts_count(self):
        heads = data_flits(12)
        stream = [lane.transmit(head) for head in heads]
        stream[2] = bad_rows(heads[2])
        unit = framer.Framer()
        steps = run(unit, stream)
        # A real error at the right alignment costs a full turn of four slips
        self.assertEqual(sum(step.slipped for step in steps), 4)
        self.assertTrue(unit.locked)
        self.assertEqual(delivered_heads(steps)[-1], heads[-1])

    def test_hunt_from_every_row_offset(self):
        heads = data_flits(20)
        for offset in range(4):
            stream = [lane.transmit(head) for head in heads]
            rows = [row for flit_rows in stream for row in flit_rows][offset:]
            unit = framer.Framer()
            steps = [unit.push_row(row, CLEAN) for row in rows]
            slips = sum(step.slipped for step in steps)
            self.assertEqual(slips, (4 - offset) % 4)
            delivered = delivered_heads(steps)
            self.assertTrue(delivered)
            self.assertEqual(delivered, heads[-len(delivered):])
            self.assertTrue(all(step.flit.status == 0 for step in steps if step.delivered))

    def test_nothing_delivered_while_hunting(self):
        heads = data_flits(6)
        stream = [lane.transmit(head) for head in heads]
        stream[1] = bad_rows(heads[1])
        steps = run(framer.Framer(), stream)
        self.assertEqual(delivered_heads(steps), [])

    def test_seven_bad_flits_keep_lock(self):
        heads = data_flits(16)
        stream = [lane.transmit(head) for head in heads]
        for n in range(5, 12):
            stream[n] = bad_rows(heads[n])
        unit = framer.Framer()
        steps = run(unit, stream)
        decisions = [step for step in steps if step.flit]
        self.assertTrue(all(step.locked for step in decisions[3:]))
        self.assertFalse(any(step.slipped for step in steps))
        # Bad flits in lock are delivered with their status
        delivered = [step.flit for step in steps if step.delivered]
        self.assertEqual(len(delivered), 12)
        self.assertEqual([received.status for received in delivered[1:8]], [lane.STATUS_CRC_ERROR] * 7)

    def test_eight_bad_flits_slip(self):
        heads = data_flits(16)
        stream = [lane.transmit(head) for head in heads]
        for n in range(5, 13):
            stream[n] = bad_rows(heads[n])
        unit = framer.Framer()
        steps = run(unit, stream)
        decisions = [step for step in steps if step.flit]
        self.assertEqual([step.slipped for step in decisions[:13]], [False] * 12 + [True])
        self.assertTrue(decisions[12].delivered)
        self.assertFalse(decisions[12].locked)
        self.assertEqual(len(delivered_heads(steps)), 9)

    def test_header_error_counts_as_bad(self):
        heads = data_flits(8)
        stream = [lane.transmit(head) for head in heads]
        stream[1] = lane.transmit(flit.pack_head(flit.TYPE_ILLEGAL))
        steps = run(framer.Framer(), stream)
        self.assertTrue(steps[7].slipped)
        self.assertEqual(delivered_heads(steps), [])

    def test_null_flits_lock_but_are_not_delivered(self):
        stream = [lane.null_rows()] * 6 + [lane.transmit(head) for head in data_flits(2)]
        unit = framer.Framer()
        steps = run(unit, stream)
        self.assertTrue(unit.locked)
        self.assertEqual(delivered_heads(steps), data_flits(2))

    def test_misaligned_idle_stream_never_locks(self):
        # This idle flit passes the CRC two rows late and only its header error stops a lock
        rows = lane.transmit(flit.idle_head(0, 1, 63, 42)) * 8
        unit = framer.Framer()
        for row in rows[2:]:
            unit.push_row(row, CLEAN)
        self.assertTrue(unit.locked)
        steps = [unit.push_row(row, CLEAN) for row in rows]
        self.assertTrue(all(step.flit.head == flit.idle_head(0, 1, 63, 42)
                            for step in steps if step.delivered))


if __name__ == "__main__":
    unittest.main()
