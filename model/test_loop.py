import unittest

from model import receiver
from model import registers as reg
from model.scenario import Scenario, basic_config
from model.transmitter import Allocation


class LoopTest(unittest.TestCase):
    def run_scenario(self, scenario):
        words = scenario.words()
        return words, receiver.Receiver(words, scenario.config, scenario.timeline).run()

    def test_fragments_keys_and_records(self):
        s = Scenario("loop", 7)
        basic_config(s, {0x10: (True, True), 0x11: (True, False)}, onu_id=3, allocs=[0x42])
        for length in (1, 17, 33, 4095, 2000, 3000, 4095, 4095):
            s.user(0x10 if length % 2 else 0x11, length, encrypt=bool(length % 2))
        s.lead()
        spec = s.frame(allocations=[Allocation(0x42, 1, 2, 3), Allocation(0x43, 1, 2, 3)], fill=False)
        s.prime(spec, [0x10, 0x11])
        s.pack(spec)
        s.frame(fec=False, cut=False)
        s.tail()
        words, result = self.run_scenario(s)
        self.assertEqual([(port, payload) for _, port, payload in result["gem"]], s.intended)
        self.assertEqual(len(s.intended), 8)
        self.assertEqual(result["alloc"], [(0, Allocation(0x42, 1, 2, 3).record())])
        self.assertEqual(result["strobes"], [3 + 9720 * i for i in range(5)])
        self.assertEqual(result["counters"][reg.FRAMES], 4)
        self.assertEqual(result["counters"][reg.GEM_DELIVERED], 8)
        self.assertEqual(sum(result["counters"][1:11]), 0)
        self.assertEqual(sum(result["counters"][12:16]), 0)

    def test_bit_offset_strobe(self):
        s = Scenario("offset", 8)
        basic_config(s, {}, onu_id=3)
        s.frame(fill=False, shift_before=5)
        s.tail()
        words, result = self.run_scenario(s)
        self.assertEqual(result["strobes"][:3], [4, 9724, 19444])


if __name__ == "__main__":
    unittest.main()
