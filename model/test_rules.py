import unittest

from model import frame, receiver
from model import registers as reg
from model.scenario import Scenario, basic_config
from model.transmitter import Allocation

FRAME_BITS = frame.FRAME_BITS
W = frame.FRAME_WORDS


def run(scenario):
    words = scenario.words()
    scenario.timeline.sort(key=lambda action: action[0])
    return receiver.Receiver(words, scenario.config, scenario.timeline).run()


def delivered(result):
    return [(port, payload) for _, port, payload in result["gem"]]


class FrameSyncTest(unittest.TestCase):
    def test_presync_miss_takes_psync_of_same_compare(self):
        slipped = 7 + FRAME_BITS + 14
        positions = [7, slipped, slipped + FRAME_BITS, slipped + 2 * FRAME_BITS]
        strobes, events, states = receiver.frame_sync(positions, 4 * W, [])
        self.assertEqual(states[:3], [(1, receiver.PRESYNC), (W + 1, receiver.PRESYNC), (2 * W + 1, receiver.SYNC)])
        self.assertEqual(strobes[:3], [4, W + 4, 2 * W + 4])
        self.assertEqual(events[0].start, slipped + FRAME_BITS)
        self.assertTrue(events[0].first)

    def test_presync_miss_hunts_later_compares(self):
        late = 7 + FRAME_BITS + 40
        positions = [7, late, late + FRAME_BITS, late + 2 * FRAME_BITS]
        strobes, events, states = receiver.frame_sync(positions, 4 * W, [])
        self.assertEqual([state for _, state in states[:4]],
                         [receiver.PRESYNC, receiver.HUNT, receiver.PRESYNC, receiver.SYNC])
        self.assertEqual(strobes[:3], [4, W + 4, W + 5])
        self.assertEqual(events[0].start, late + FRAME_BITS)

    def test_fifth_miss_in_sync_moves_to_presync(self):
        positions = [0, FRAME_BITS] + [FRAME_BITS * 7 + 9 + FRAME_BITS * i for i in range(3)]
        strobes, events, states = receiver.frame_sync(positions, 10 * W, [])
        kinds = [event.kind for event in events]
        self.assertEqual(kinds, ["frame"] * 5 + ["lost", "frame", "frame"])
        self.assertEqual(states[-2:], [(7 * W + 1, receiver.PRESYNC), (8 * W + 1, receiver.SYNC)])
        self.assertEqual(len([cycle for cycle in strobes if 7 * W <= cycle < 8 * W]), 1)
        self.assertTrue(events[6].first)


class ReassemblyTest(unittest.TestCase):
    def setUp(self):
        self.scenario = Scenario("rules", 21)
        basic_config(self.scenario, {0x10: (True, False), 0x11: (True, False), 0x12: (False, False)}, onu_id=3)
        self.scenario.lead(fec=False)

    def test_first_frame_of_each_port_is_thrown_away(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        first = s.make(0x10, 100, expect=False)
        s.place(spec, first, 40)
        s.place(spec, first)
        s.place(spec, s.make(0x11, 30, expect=False))
        kept = [s.make(0x10, 50), s.make(0x11, 60)]
        for user in kept:
            s.place(spec, user)
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(s.intended), 2)
        self.assertEqual(sum(result["counters"][12:16]), 0)

    def test_loss_clears_every_boundary(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10, 0x11])
        open_frame = s.make(0x10, 300, expect=False)
        s.place(spec, open_frame, 100)
        s.tail(fec=False)
        spec = s.frames[-1]
        spec.plend_crc_errors = (True, True)
        spec = s.frame(fec=False, fill=False)
        s.place(spec, open_frame)
        tail = s.make(0x11, 200, expect=False)
        tail.sent = 0
        s.place(spec, s.make(0x11, 80, expect=False))
        after = s.make(0x10, 70)
        s.place(spec, after)
        s.place(spec, s.make(0x11, 90))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(result["counters"][reg.DROP_LOSS], 1)

    def test_header_that_makes_gem_sync_delivers_its_fragment(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10, 0x11])
        s.idle_until(spec, 2000)
        pattern = 0x1000000001 | 1 << 20
        s.place(spec, s.hunt_safe(0x10, 40, pattern), hec_flips=pattern)
        s.place(spec, s.make(0x10, 1, expect=False))
        s.place(spec, s.make(0x11, 1, expect=False))
        s.place(spec, s.make(0x11, 50))
        s.place(spec, s.make(0x10, 60, expect=False))
        s.place(spec, s.make(0x10, 70))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(s.intended), 2)
        self.assertEqual(result["counters"][reg.HEC_UNCORRECTABLE], 1)

    def test_rejected_fragment_drops_open_frame(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10, 0x11])
        cut = s.make(0x10, 900, expect=False)
        ended = s.make(0x11, 900, expect=False)
        s.place(spec, cut, 100)
        s.place(spec, ended, 100)
        spec = s.frame(fec=False, fill=False)
        s.idle_until(spec, 8000)
        s.place(spec, cut, 100)
        s.place(spec, ended)
        start = W * 2
        s.at(start + 1000, reg.WRITE, reg.CTRL, reg.ctrl_value(False, 3))
        s.at(start + 5000, reg.WRITE, reg.CTRL, reg.ctrl_value(True, 3))
        spec = s.frame(fec=False, fill=False)
        s.place(spec, cut)
        s.place(spec, s.make(0x10, 64))
        s.place(spec, s.make(0x11, 65))
        s.place(spec, s.make(0x12, 66, expect=False))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(s.intended), 2)
        self.assertEqual(result["counters"][reg.DROP_LOSS], 2)

    def test_rejected_fragment_near_a_table_change_is_ambiguous(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10])
        s.idle_until(spec, 4000)
        s.place(spec, s.make(0x10, 10))
        s.at(W + 300 + 1000, reg.WRITE, *reg.table_write(0x10 // 4, 0))
        s.tail(fec=False)
        with self.assertRaises(receiver.AmbiguousTiming):
            run(s)

    def test_completed_frames_leave_their_contexts(self):
        s = self.scenario
        ports = [0x10, 0x11]
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, ports)
        for index in range(3):
            s.place(spec, s.make(0x10, 4000))
            for _ in range(40):
                s.place(spec, s.make(0x11, s.random.randint(1, 64)))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(result["counters"][reg.DROP_CONTEXT], 0)

    def dropped_chain(self, gap):
        s = Scenario("chain", 24)
        ports = list(range(0x20, 0x31))
        basic_config(s, {port: (True, False) for port in ports}, onu_id=3)
        s.lead(fec=False)
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, ports)
        for index, port in enumerate(ports[:15]):
            s.place(spec, s.make(port, 5000, expect=False), 4032 if index < 2 else 40)
        s.place(spec, s.make(ports[15], 4000, expect=False))
        s.idle(spec, gap)
        s.place(spec, s.make(ports[16], 50))
        s.tail(fec=False)
        return s, run(s)

    def test_dropped_chain_holds_its_context(self):
        with self.assertRaises(receiver.AmbiguousTiming):
            self.dropped_chain(0)
        s, result = self.dropped_chain(200)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(result["counters"][reg.DROP_POOL], 1)
        self.assertEqual(result["counters"][reg.DROP_CONTEXT], 0)

    def test_stalled_output_holds_frames_until_the_pool_is_full(self):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10])
        users = [s.make(0x10, 20) for _ in range(200)]
        for user in users:
            s.place(spec, user)
        for user in users[receiver.PAGES:]:
            s.intended.remove((user.port, user.payload))
        s.at(0, reg.TREADY, data=0)
        s.at(W * 2 + 8000, reg.TREADY, data=0xFFFFFFFF)
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(result["counters"][reg.DROP_POOL], 200 - receiver.PAGES)
        self.assertEqual(result["counters"][reg.DROP_CONTEXT], 0)

    def test_last_word_takes_its_page_at_completion(self):
        self.assertEqual([receiver.Receiver.frame_pages(length) for length in (3, 4, 64, 66, 67, 68, 4163, 12291)],
                         [0, 1, 1, 1, 1, 2, 65, 192])
        self.assertEqual([receiver.Receiver.frame_pages(length, complete=True)
                          for length in (1, 3, 4, 64, 65, 67, 68, 4163, 12288, 12289)],
                         [1, 1, 1, 1, 2, 2, 2, 66, 192, 193])
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10, 0x11])
        for port, length in ((0x10, 20), (0x11, 4032), (0x10, 4032), (0x11, 4032)):
            user = s.make(port, length)
            while user.sent < length:
                s.place(spec, user, 4000)

        # 190 pages held; the open frame's two held bytes take none, so the four-byte frame takes the last page
        spilled = s.make(0x10, 67, expect=False)
        s.place(spec, spilled, 66)
        s.place(spec, s.make(0x11, 4))
        s.place(spec, spilled)
        s.idle(spec, 120)
        s.place(spec, s.make(0x11, 3))
        s.place(spec, s.make(0x10, 1, expect=False))
        s.at(0, reg.TREADY, data=0)
        s.at(W * 2 + 2000, reg.TREADY, data=0xFFFFFFFF)
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(s.intended), 6)
        self.assertEqual(result["counters"][reg.DROP_POOL], 2)


class DelineationTest(unittest.TestCase):
    def setUp(self):
        self.scenario = Scenario("overrun", 23)
        basic_config(self.scenario, {0x10: (True, False), 0x11: (True, False), 0x12: (True, False)}, onu_id=3)
        self.scenario.lead(fec=False)

    def overrun(self, filled):
        s = self.scenario
        spec = s.frame(fec=False, fill=False)
        s.prime(spec, [0x10, 0x11, 0x12])
        open_frame = s.make(0x10, 400, expect=False)
        s.place(spec, open_frame, 100)
        s.place(spec, s.make(0x12, 50))
        s.idle_until(spec, frame.FRAME_BYTES - 400)
        if filled:
            s.place(spec, s.make(0x12, s.space(spec) - 10))
        s.overrun(spec, 0x11, 20)
        spec = s.frame(fec=False, fill=False)
        s.place(spec, open_frame)
        s.place(spec, s.make(0x12, 60, expect=False))
        s.place(spec, s.make(0x10, 70))
        s.place(spec, s.make(0x11, 80, expect=False))
        s.place(spec, s.make(0x12, 90))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(s.intended), 3 + filled)
        self.assertEqual(result["counters"][reg.HEC_UNCORRECTABLE], 0)
        return result

    def test_payload_past_the_partition_is_a_loss(self):
        self.assertEqual(self.overrun(False)["counters"][reg.DROP_LOSS], 2)

    def test_header_that_fills_the_partition_is_a_loss(self):
        self.assertEqual(self.overrun(True)["counters"][reg.DROP_LOSS], 1)


class ScenarioTest(unittest.TestCase):
    def test_slipped_psync_frame_is_passed(self):
        s = Scenario("slip", 22)
        basic_config(s, {0x20: (True, False)}, onu_id=3, allocs=[0x42])
        s.lead(fec=False, shift=7)
        s.frame(fec=False, fill=False, shift_before=14)
        spec = s.frame(fec=False, fill=False, allocations=[Allocation(0x42, 1, 2, 3)])
        s.prime(spec, [0x20])
        s.place(spec, s.make(0x20, 100))
        s.tail(fec=False)
        result = run(s)
        self.assertEqual(delivered(result), s.intended)
        self.assertEqual(len(result["alloc"]), 1)
        self.assertEqual(result["counters"][reg.FRAMES], 3)
        self.assertEqual(result["strobes"][:4], [4, W + 4, 2 * W + 4, 3 * W + 4])


if __name__ == "__main__":
    unittest.main()
