# ============================================================================
# test_gbn.py : go-back-N sender, receiver and restart exchange
# ============================================================================

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from cfec import flit, gbn  # noqa: E402

LATENCY = 3
HOLDOFF = 2 * LATENCY + 2


class Traffic:
    """Link with numbered payloads written at one end and drained at the other."""

    def __init__(self, corrupt=None, timeout=16, latency=LATENCY):
        self.sender = gbn.Endpoint(timeout=timeout, holdoff=2 * latency + 2)
        self.receiver = gbn.Endpoint(timeout=timeout, holdoff=2 * latency + 2)
        self.link = gbn.Link(self.sender, self.receiver, latency, corrupt)
        self.written = 0
        self.delivered = []
        self.drain = True

    def run(self, slots, offer=lambda slot: True, limit=None):
        for _ in range(slots):
            wanted = limit is None or self.written < limit
            if wanted and offer(self.link.slot) and self.sender.write(self.written):
                self.written += 1
            self.link.step()
            while self.drain:
                payload = self.receiver.read_received()
                if payload is None:
                    break
                self.delivered.append(payload)

    def start(self):
        """Run idle until both ends have finished the restart exchange."""
        while not all(end.running for end in self.link.ends):
            self.run(1, offer=lambda slot: False)
        self.run(2 * LATENCY, offer=lambda slot: False)

    def settle(self, slots=400):
        """Error-free tail with no new data."""
        self.link.corrupt = lambda direction, slot, head: False
        self.link.lose = lambda direction, slot, head: False
        self.run(slots, offer=lambda slot: False)


def kill(direction, first, last):
    """Corrupt every flit in one direction for slots first to last."""
    return lambda d, slot, head: d == direction and first <= slot <= last


class NormalOperationTest(unittest.TestCase):

    def test_clean_stream(self):
        traffic = Traffic()
        traffic.run(300, limit=200)
        traffic.settle()
        self.assertEqual(traffic.delivered, list(range(200)))
        self.assertEqual(traffic.sender.replays, 0)
        self.assertEqual(traffic.sender.ack_ptr, traffic.sender.fill_ptr)

    def test_window_holds_63(self):
        sender = gbn.Endpoint()
        sender.holdoff = 0
        self.assertEqual(sum(sender.write(n) for n in range(70)), 63)

    def test_header_fields(self):
        end = gbn.Endpoint()
        end.holdoff = 0
        end.restart_pending = False
        end.expected = 5
        end.nak_pending = True
        end.write(0xABC)
        self.assertEqual(flit.unpack_head(end.push()), flit.Head(flit.TYPE_DATA, 1, 0, 0, 4, 0xABC))
        self.assertEqual(flit.unpack_head(end.push()), flit.Head(flit.TYPE_IDLE, 1, 0, 0, 4, 0))
        end.ack_owed = True
        end.write(0xDEF)
        self.assertEqual(flit.unpack_head(end.push()), flit.Head(flit.TYPE_IDLE, 1, 0, 1, 4, 0))

    def test_null_during_holdoff(self):
        end = gbn.Endpoint(holdoff=3)
        self.assertEqual([end.push() for _ in range(1)], [None])
        for _ in range(3):
            end.tick()
        self.assertEqual(flit.unpack_head(end.push()).restart, 1)


class RandomErrorTest(unittest.TestCase):

    def check_random_errors(self, rate, seed):
        generator = random.Random(seed)
        traffic = Traffic(lambda d, slot, head: generator.random() < rate)
        for _ in range(20):
            traffic.run(100, offer=lambda slot: generator.random() < 0.7)
            if generator.random() < 0.3:
                traffic.receiver.lane_loss()
            traffic.drain = generator.random() < 0.8
            self.assertEqual(traffic.delivered, list(range(len(traffic.delivered))))
        traffic.drain = True
        traffic.settle()
        self.assertEqual(traffic.delivered, list(range(traffic.written)))
        self.assertGreater(traffic.written, 300)
        for end in (traffic.sender, traffic.receiver):
            self.assertEqual(end.protocol_errors, 0)
            self.assertEqual(end.ack_ptr, end.fill_ptr)
        return traffic

    def test_light_errors(self):
        for seed in range(4):
            self.check_random_errors(0.02, seed)

    def test_heavy_errors(self):
        for seed in range(4):
            traffic = self.check_random_errors(0.3, 100 + seed)
            self.assertGreater(traffic.sender.replays, 10)


class TwoWayTest(unittest.TestCase):

    def test_data_both_ways_with_errors(self):
        generator = random.Random(5)
        first = gbn.Endpoint(timeout=24, holdoff=HOLDOFF)
        second = gbn.Endpoint(timeout=24, holdoff=HOLDOFF)
        link = gbn.Link(first, second, LATENCY, lambda d, slot, head: generator.random() < 0.1)
        written = [0, 0]
        delivered = [[], []]
        for slot in range(3000):
            if slot == 2600:
                link.corrupt = lambda d, s, head: False
            for index, end in enumerate(link.ends):
                if slot < 2400 and generator.random() < 0.5 and end.write(written[index]):
                    written[index] += 1
            link.step()
            for index, end in enumerate(link.ends):
                while end.received:
                    delivered[1 - index].append(end.read_received())
        for index in (0, 1):
            self.assertGreater(written[index], 500)
            self.assertEqual(delivered[index], list(range(written[index])))


class ScenarioTest(unittest.TestCase):

    def test_nak_for_the_oldest_flit(self):
        # The nak carries ack_ptr - 1, which must be in range
        traffic = Traffic(timeout=1000)
        traffic.start()
        slot = traffic.link.slot
        traffic.link.corrupt = kill(0, slot + 10, slot + 10)
        traffic.run(10)
        first_lost = traffic.written
        traffic.run(30, offer=lambda s: s < slot + 20)
        self.assertEqual(traffic.sender.replays, 1)
        traffic.settle(50)
        self.assertEqual(traffic.delivered, list(range(traffic.written)))
        self.assertGreater(traffic.written, first_lost)

    def test_last_flit_of_burst_needs_timer(self):
        # The last flit vanishes, as in a slip, so no later flit shows the gap
        traffic = Traffic(timeout=20)
        traffic.start()
        traffic.link.lose = lambda d, slot, head: (d == 0 and head is not None and traffic.sender.replays == 0
                                                   and flit.unpack_head(head) == flit.Head(2, 0, 0, 4, 63, 4))
        traffic.run(15, limit=5)
        self.assertEqual(traffic.delivered, [0, 1, 2, 3])
        self.assertEqual(traffic.sender.replays, 0)
        traffic.settle(60)
        self.assertEqual(traffic.delivered, [0, 1, 2, 3, 4])
        self.assertEqual(traffic.sender.replays, 1)

    def test_ack_after_timer_replay(self):
        # Every reverse flit is bad until the timer rewinds send_ptr, then ack 39 arrives
        traffic = Traffic(timeout=48)
        traffic.start()
        sender = traffic.sender
        for payload in range(40):
            sender.write(payload)
        traffic.written = 40
        traffic.link.corrupt = lambda d, slot, head: d == 1 and sender.replays == 0
        while sender.replays == 0:
            traffic.run(1, limit=40)
        self.assertEqual(traffic.delivered, list(range(40)))
        self.assertEqual((sender.ack_ptr, sender.send_ptr, sender.max_sent), (0, 0, 40))
        traffic.settle(2 * LATENCY + 2)
        self.assertEqual((sender.ack_ptr, sender.send_ptr), (40, 40))
        self.assertEqual(sender.replays, 1)
        self.assertEqual(sender.protocol_errors, 0)

    def test_repeated_nak_replays_once(self):
        traffic = Traffic(timeout=1000)
        traffic.start()
        slot = traffic.link.slot
        traffic.link.corrupt = kill(0, slot + 10, slot + 10)
        traffic.run(40)
        self.assertEqual(traffic.sender.replays, 1)
        self.assertFalse(traffic.receiver.nak_pending)
        traffic.settle(30)
        self.assertEqual(traffic.delivered, list(range(traffic.written)))

    def test_duplicates_raise_no_nak(self):
        # A timeout shorter than the round trip replays flits that are still in flight
        traffic = Traffic(timeout=4)
        traffic.start()
        traffic.run(100)
        self.assertGreater(traffic.sender.replays, 3)
        self.assertFalse(traffic.receiver.nak_pending)
        traffic.settle()
        self.assertEqual(traffic.delivered, list(range(traffic.written)))

    def test_nak_with_nothing_to_replay(self):
        traffic = Traffic(timeout=1000)
        traffic.start()
        traffic.run(20, limit=3)
        traffic.settle(20)
        sender = traffic.sender
        slot = traffic.link.slot
        traffic.link.corrupt = kill(0, slot, slot)
        traffic.run(10, offer=lambda s: False)
        self.assertEqual(sender.replays, 0)
        self.assertFalse(sender.last_nak_valid)
        traffic.link.corrupt = lambda d, s, head: d == 0 and head and flit.unpack_head(head).type == flit.TYPE_DATA \
            and flit.unpack_head(head).seq == 3 and sender.replays == 0
        traffic.run(2 * LATENCY + 4, limit=4)
        self.assertEqual(sender.replays, 1)
        self.assertEqual(traffic.delivered, [0, 1, 2, 3])

    def test_full_receive_buffer(self):
        # The repeated nak of a still-full buffer is ignored, so the timer resumes the stream
        traffic = Traffic(timeout=60)
        traffic.start()
        traffic.drain = False
        traffic.run(150, limit=70)
        self.assertEqual(len(traffic.receiver.received), gbn.RX_BUFFER_DEPTH)
        self.assertTrue(traffic.receiver.nak_pending)
        replays = traffic.sender.replays
        self.assertGreater(replays, 0)
        traffic.drain = True
        traffic.settle(20)
        self.assertEqual(len(traffic.delivered), gbn.RX_BUFFER_DEPTH)
        traffic.settle(100)
        self.assertEqual(traffic.delivered, list(range(70)))
        # The timer replay clears last_nak, so the standing nak replays once more
        self.assertEqual(traffic.sender.replays, replays + 2)

    def test_good_data_with_restart_is_an_error(self):
        end = gbn.Endpoint()
        end.holdoff = 0
        end.restart_pending = False
        end.receive(flit.data_head(0, 1, 0, 63, 5), 0)
        self.assertEqual(end.protocol_errors, 1)
        self.assertEqual(len(end.received), 0)


class ReplayControlTest(unittest.TestCase):

    def running_end(self, timeout):
        end = gbn.Endpoint(timeout=timeout)
        end.holdoff = 0
        end.restart_pending = False
        for payload in range(4):
            end.write(payload)
            end.push()
        return end

    def test_timeout_zero_never_expires(self):
        end = self.running_end(timeout=0)
        for _ in range(5000):
            end.tick()
        self.assertEqual((end.replays, end.send_ptr, end.timer), (0, 4, 1))

        # The count went on to 1 only, so a timeout of 3 expires two slots later
        end.timeout = 3
        end.tick()
        self.assertEqual(end.replays, 0)
        end.tick()
        self.assertEqual((end.replays, end.send_ptr), (1, 0))

    def test_forced_replay_after_double_loss(self):
        # With the timer off the repeated nak is ignored, so only a force restarts the stream
        traffic = Traffic(timeout=0)
        traffic.start()
        losses = []

        def lose_seq_5_twice(direction, slot, head):
            if direction != 0 or head is None or len(losses) == 2:
                return False
            fields = flit.unpack_head(head)
            if fields.type == flit.TYPE_DATA and fields.seq == 5:
                losses.append(slot)
                return True
            return False

        traffic.link.corrupt = lose_seq_5_twice
        traffic.run(200, limit=10)
        sender = traffic.sender
        self.assertEqual(len(losses), 2)
        self.assertEqual(traffic.delivered, list(range(5)))
        self.assertEqual((sender.ack_ptr, sender.send_ptr, sender.replays), (5, 10, 1))
        self.assertTrue(traffic.receiver.nak_pending)

        sender.force_replay()
        traffic.run(2 * LATENCY + 10, limit=10)
        self.assertEqual(traffic.delivered, list(range(10)))

        # The force forgets the last nak, so the nak still in flight replays once more
        self.assertEqual((sender.ack_ptr, sender.replays), (10, 3))
        self.assertFalse(traffic.receiver.nak_pending)

    def test_full_receive_buffer_with_timer_off(self):
        # No flit is lost, yet the replay meets a still-full buffer and its repeated nak is ignored
        traffic = Traffic(timeout=0)
        traffic.start()
        traffic.drain = False
        traffic.run(150, limit=70)
        sender = traffic.sender
        self.assertEqual(len(traffic.receiver.received), gbn.RX_BUFFER_DEPTH)
        self.assertEqual(sender.replays, 1)
        traffic.drain = True
        traffic.settle(200)
        self.assertEqual(traffic.delivered, list(range(gbn.RX_BUFFER_DEPTH)))
        self.assertEqual((gbn.distance(sender.ack_ptr, sender.fill_ptr), sender.replays), (6, 1))

        sender.force_replay()
        traffic.settle(2 * LATENCY + 10)
        self.assertEqual(traffic.delivered, list(range(70)))
        self.assertEqual(sender.ack_ptr, sender.fill_ptr)

    def test_force_with_nothing_to_replay(self):
        traffic = Traffic(timeout=0)
        traffic.start()
        traffic.run(2 * LATENCY + 10, limit=5)
        sender = traffic.sender
        self.assertEqual((sender.ack_ptr, sender.send_ptr), (5, 5))
        sender.force_replay()
        traffic.run(2 * LATENCY + 4, limit=5)
        self.assertEqual((sender.replays, sender.send_ptr, sender.force_pending), (0, 5, False))
        self.assertEqual(traffic.delivered, list(range(5)))

    def test_force_while_restarting_is_dropped(self):
        end = self.running_end(timeout=0)
        end.restart_pending = True
        end.force_replay()
        end.tick()
        end.restart_pending = False
        end.tick()
        self.assertEqual((end.replays, end.send_ptr), (0, 4))

    def test_force_with_nak_or_expiry_replays_once(self):
        end = self.running_end(timeout=0)
        end.force_replay()
        end.receive(flit.idle_head(1, 0, 0, 1), 0)
        end.tick()
        self.assertEqual((end.replays, end.ack_ptr, end.send_ptr), (1, 2, 2))

        end = self.running_end(timeout=1)
        end.force_replay()
        end.tick()
        self.assertEqual((end.replays, end.send_ptr), (1, 0))


class RestartTest(unittest.TestCase):

    def test_both_dies_reset_together(self):
        traffic = Traffic()
        traffic.run(40, limit=10)
        traffic.settle(40)
        self.assertEqual(traffic.delivered, list(range(10)))
        for end in traffic.link.ends:
            self.assertEqual((end.dropped, end.restart_events), (0, 0))
            self.assertTrue(end.running)

    def test_receiver_reset_alone(self):
        traffic = Traffic(timeout=1000)
        traffic.start()
        traffic.run(60)
        traffic.receiver.core_reset()
        traffic.run(80)
        sender = traffic.sender
        self.assertEqual(sender.restart_events, 1)
        self.assertGreater(sender.dropped, 0)
        traffic.settle()
        self.assertTrue(traffic.receiver.running)
        delivered = traffic.delivered
        self.assertEqual(delivered, sorted(set(delivered)))
        self.assertLessEqual(traffic.written - len(delivered), sender.dropped)
        # Data written after the clear arrives complete
        self.assertEqual(delivered[-20:], list(range(traffic.written - 20, traffic.written)))

    def test_sender_reset_alone(self):
        traffic = Traffic(timeout=1000)
        traffic.start()
        traffic.run(60)
        traffic.sender.core_reset()
        traffic.run(LATENCY, offer=lambda slot: False)
        before = len(traffic.delivered)
        traffic.run(30, offer=lambda slot: False)
        self.assertEqual(traffic.receiver.restart_events, 1)
        self.assertEqual(len(traffic.delivered), before)
        traffic.run(60)
        traffic.settle()
        self.assertEqual(traffic.sender.protocol_errors + traffic.receiver.protocol_errors, 0)

    def test_second_reset_soon_after_the_first(self):
        for gap in range(0, 8):
            traffic = Traffic(timeout=1000)
            traffic.start()
            traffic.run(50)
            traffic.receiver.core_reset()
            while not traffic.receiver.running:
                traffic.run(1)
            traffic.run(gap)
            traffic.receiver.core_reset()
            traffic.run(60)
            traffic.settle()
            sender = traffic.sender
            self.assertGreaterEqual(sender.restart_events, 1)
            self.assertEqual(sender.protocol_errors + traffic.receiver.protocol_errors, 0)
            self.assertEqual(traffic.delivered, sorted(set(traffic.delivered)))
            self.assertEqual(sender.ack_ptr, sender.fill_ptr)

    def test_random_resets_and_errors(self):
        generator = random.Random(77)
        traffic = Traffic(lambda d, slot, head: generator.random() < 0.05, timeout=24)
        for _ in range(30):
            traffic.run(generator.randrange(20, 120), offer=lambda slot: generator.random() < 0.6)
            end = traffic.link.ends[generator.randrange(2)]
            end.core_reset()
        traffic.settle(600)
        delivered = traffic.delivered
        self.assertEqual(delivered, sorted(set(delivered)))
        self.assertTrue(set(delivered) <= set(range(traffic.written)))
        for end in traffic.link.ends:
            self.assertTrue(end.running)
            self.assertEqual(end.protocol_errors, 0)
            self.assertEqual(end.ack_ptr, end.fill_ptr)


if __name__ == "__main__":
    unittest.main()
