# ============================================================================
# framer.py : flit alignment hunt and lock
# ============================================================================

from collections import namedtuple

from . import interleave, lane

LOCK_AFTER_GOOD = 4
SLIP_AFTER_BAD  = 8

Step = namedtuple("Step", "flit delivered slipped locked")


class Framer:
    """Decides on each flit as soon as its last row arrives.

    The lane learns a flit's status only after the decoders, so it must ignore
    the status of every flit framed before its last slip to match this model.
    A header error counts as bad, because some repeated idle flits pass the CRC
    two rows off and only the header check rejects them.
    """

    def __init__(self, threshold=lane.RESET_THRESHOLD):
        self.threshold = threshold
        self.locked = False
        self.good_count = 0
        self.bad_count = 0
        self.rows = []
        self.grades = []
        self.skip_rows = 0

    def push_row(self, data, grade):
        if self.skip_rows:
            self.skip_rows -= 1
            return Step(None, False, False, self.locked)

        self.rows.append(data)
        self.grades.append(grade)
        if len(self.rows) < interleave.ROWS:
            return Step(None, False, False, self.locked)

        received = lane.receive(self.rows, self.grades, self.threshold)
        self.rows = []
        self.grades = []
        if self.locked:
            return self._locked_flit(received)
        return self._hunting_flit(received)

    def _hunting_flit(self, received):
        if not lane.good(received.status):
            self.good_count = 0
            self.skip_rows = 1
            return Step(received, False, True, False)
        self.good_count += 1
        if self.good_count == LOCK_AFTER_GOOD:
            self.locked = True
            self.bad_count = 0
        return Step(received, False, False, self.locked)

    def _locked_flit(self, received):
        slipped = False
        if lane.good(received.status):
            self.bad_count = 0
        else:
            self.bad_count += 1
            if self.bad_count == SLIP_AFTER_BAD:
                self.locked = False
                self.good_count = 0
                self.skip_rows = 1
                slipped = True
        return Step(received, received.delivered, slipped, self.locked)
