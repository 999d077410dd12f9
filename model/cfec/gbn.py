# ============================================================================
# gbn.py : go-back-N retry of one group
# ============================================================================

from collections import deque

from . import flit, lane

MODULUS         = 64
WINDOW          = 63
RX_BUFFER_DEPTH = 64
RESTART_ACK     = 0b000001


def distance(start, end):
    return (end - start) % MODULUS


class Endpoint:
    """One die's side of one group, advanced one flit slot at a time.

    The replay timer and the restart hold-off count flit slots here, where the
    lane counts core cycles. Credits, epochs, flushes and the replay spacing
    belong to the retry pipeline and are left out.
    """

    def __init__(self, timeout=16, holdoff=0):
        self.timeout = timeout
        self.holdoff_slots = holdoff
        self.replays = 0
        self.dropped = 0
        self.restart_events = 0
        self.protocol_errors = 0
        self.received = deque()
        self.core_reset()

    # ------------------------------------------------------------------------
    # Reset and restart clear
    # ------------------------------------------------------------------------
    def core_reset(self):
        self._clear_link_state()
        self.restart_pending = True
        self.ack_owed = False
        self.holdoff = self.holdoff_slots
        self.received.clear()

    def _clear_link_state(self):
        self.buffer = [None] * MODULUS
        self.ack_ptr = 0
        self.send_ptr = 0
        self.fill_ptr = 0
        self.max_sent = 0
        self.last_nak = 0
        self.last_nak_valid = False
        self.timer = 0
        self.force_pending = False
        self.expected = 0
        self.nak_pending = False

    def _restart_clear(self):
        self.dropped += distance(self.ack_ptr, self.fill_ptr)
        self.restart_events += 1
        self._clear_link_state()

    @property
    def running(self):
        return not (self.restart_pending or self.ack_owed or self.holdoff)

    # ------------------------------------------------------------------------
    # Network-on-chip side
    # ------------------------------------------------------------------------
    def can_write(self):
        return distance(self.ack_ptr, self.fill_ptr) < WINDOW

    def write(self, payload):
        if not self.can_write():
            return False
        self.buffer[self.fill_ptr] = payload
        self.fill_ptr = (self.fill_ptr + 1) % MODULUS
        return True

    def read_received(self):
        return self.received.popleft() if self.received else None

    # ------------------------------------------------------------------------
    # Transmit side
    # ------------------------------------------------------------------------
    def push(self):
        """Head of the next flit, or None when the lane must send a null flit."""
        if self.holdoff:
            return None
        ack = (self.expected - 1) % MODULUS
        nak = int(self.nak_pending)
        if not self.running or self.send_ptr == self.fill_ptr:
            seq = RESTART_ACK if self.ack_owed else 0
            return flit.idle_head(nak, int(self.restart_pending), seq, ack)

        seq = self.send_ptr
        self.send_ptr = (self.send_ptr + 1) % MODULUS
        if distance(self.ack_ptr, self.send_ptr) > distance(self.ack_ptr, self.max_sent):
            self.max_sent = self.send_ptr
        return flit.data_head(nak, 0, seq, ack, self.buffer[seq])

    def force_replay(self):
        """REPLAY_FORCE write, taken at the end of the slot as an expiry."""
        self.force_pending = True

    def tick(self):
        """End of a flit slot: hold-off, replay timer and forced replay."""
        if self.holdoff:
            self.holdoff -= 1
            self.force_pending = False
            return
        if not self.running or self.ack_ptr == self.send_ptr:
            self.force_pending = False
            return

        # A timeout of 0 holds the count at 1, so a later nonzero timeout expires from there
        if self.timeout or self.timer < 1:
            self.timer += 1
        if (self.timeout and self.timer >= self.timeout) or self.force_pending:
            self._replay_from_ack_ptr()

    def _replay_from_ack_ptr(self):
        self.timer = 0
        self.last_nak_valid = False
        self._replay(self.ack_ptr)

    def _replay(self, start):
        self.send_ptr = start
        self.replays += 1
        self.force_pending = False

    # ------------------------------------------------------------------------
    # Receive side
    # ------------------------------------------------------------------------
    def lane_loss(self):
        """Lock lost, a slip, or a receive reset: flits may have been dropped."""
        if not (self.restart_pending or self.holdoff):
            self.nak_pending = True

    def receive(self, head, status):
        if self.holdoff:
            return
        if not lane.good(status):
            self.lane_loss()
            return

        fields = flit.unpack_head(head)
        if fields.type == flit.TYPE_NULL:
            return
        if fields.type == flit.TYPE_DATA and fields.restart:
            self.protocol_errors += 1
            return

        # Restart exchange
        if fields.restart and not self.ack_owed:
            self.ack_owed = True
            if not self.restart_pending:
                self._restart_clear()
        elif not fields.restart and self.ack_owed:
            self.ack_owed = False
        if fields.type == flit.TYPE_IDLE and fields.seq & 1 and self.restart_pending:
            self.restart_pending = False
        if self.restart_pending or self.ack_owed:
            return

        self._accept_ack(fields.ack, fields.nak)
        if fields.type == flit.TYPE_DATA:
            self._accept_data(fields.seq, fields.payload)

    def _accept_ack(self, ack, nak):
        before = (self.ack_ptr - 1) % MODULUS
        if distance(before, ack) > distance(before, (self.max_sent - 1) % MODULUS):
            self.protocol_errors += 1
            return

        following = (ack + 1) % MODULUS
        if following != self.ack_ptr:
            if distance(self.ack_ptr, self.send_ptr) < distance(self.ack_ptr, following):
                self.send_ptr = following
            self.ack_ptr = following
            self.last_nak_valid = False
            self.timer = 0

        # A nak with nothing left to replay is not recorded, so the next real loss still acts
        if not nak or following == self.send_ptr:
            return
        if self.last_nak_valid and self.last_nak == ack:
            return
        self.last_nak = ack
        self.last_nak_valid = True
        self._replay(following)

    def _accept_data(self, seq, payload):
        if seq != self.expected:
            return
        if len(self.received) >= RX_BUFFER_DEPTH:
            self.nak_pending = True
            return
        self.received.append(payload)
        self.expected = (self.expected + 1) % MODULUS
        self.nak_pending = False


class Link:
    """Two endpoints joined by a channel of fixed latency in each direction.

    corrupt(direction, slot, head) returns True to deliver that flit as bad,
    and lose() with the same arguments returns True to deliver nothing, as a
    slip does. Direction 0 carries first to second.
    """

    def __init__(self, first, second, latency=3, corrupt=None, lose=None):
        self.ends = (first, second)
        self.channels = (deque([None] * latency), deque([None] * latency))
        self.corrupt = corrupt or (lambda direction, slot, head: False)
        self.lose = lose or (lambda direction, slot, head: False)
        self.slot = 0

    def step(self):
        for direction, (sender, receiver) in enumerate((self.ends, self.ends[::-1])):
            channel = self.channels[direction]
            channel.append(sender.push())
            head = channel.popleft()
            if self.lose(direction, self.slot, head):
                continue
            if self.corrupt(direction, self.slot, head):
                receiver.receive(head if head is not None else 0, lane.STATUS_CRC_ERROR)
            elif head is not None:
                receiver.receive(head, 0)
        for end in self.ends:
            end.tick()
        self.slot += 1
