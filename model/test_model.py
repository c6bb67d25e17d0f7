import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
from program import check_file, read_records  # noqa: E402
from tcb_model import (  # noqa: E402
    GREEN, RED, YELLOW, Slice, burst_units, meter_descriptor, meter_write, new_dscp, pack_counter,
    pack_descriptor, pack_meter, pack_profile, pack_rate, pack_rewrite, pack_rule, pack_template_half,
    rate_units, refill, unpack_meter, TABLE_BAMAP, TABLE_COUNTER, TABLE_METER, TABLE_PROFILE,
    TABLE_REWRITE, TABLE_TEMPLATE_HIGH, TABLE_TEMPLATE_LOW, pack_bamap, bits,
)

# figures typed in from the interface description
KNOWN = {
    "lowest rate, token units per tick": (lambda: rate_units(pack_rate(1, 0)), 128),
    "highest rate, bytes per tick": (lambda: rate_units(pack_rate(255, 8)) // 2048, 4080),
    "exponent 15 reads as 8": (lambda: rate_units(pack_rate(200, 15)), 200 << 15),
    "largest burst, bytes": (lambda: burst_units(4095) // 2048, 524160),
    "AF green of a field holding AF11": (lambda: new_dscp(pack_rewrite([0, 10]), 1, GREEN, 0), 10),
    "AF red of a field holding AF11": (lambda: new_dscp(pack_rewrite([0, 10]), 1, RED, 0), 14),
}

WRONG = "--wrong" in sys.argv


class KnownAnswers(unittest.TestCase):
    def test_known(self):
        for name, (compute, answer) in KNOWN.items():
            if WRONG and name == "largest burst, bytes":
                answer += 1
            self.assertEqual(compute(), answer, name)

    def test_rate_range_in_bits_per_second(self):
        tick_ns = 256 * 0.943
        lowest = rate_units(pack_rate(1, 0)) / 2048 * 8 / tick_ns * 1e3
        highest = rate_units(pack_rate(255, 8)) / 2048 * 8 / tick_ns
        self.assertAlmostEqual(lowest, 2.07, places=2)
        self.assertAlmostEqual(highest, 135.2, places=1)

    def test_throughput(self):
        self.assertAlmostEqual(8191 / (16384 * 0.943) * 1e3, 530.16, places=2)
        self.assertAlmostEqual(8189 / (16384 * 0.943) * 1e3, 530.03, places=2)


class Meter(unittest.TestCase):
    def word(self, tc, tp, cir=(0, 0), pir=(0, 0), cbs=4095, pbs=4095, last=0):
        return pack_meter(pack_rate(*cir), pack_rate(*pir), cbs, pbs, tc, tp, last)

    def test_refill_clamps_and_wraps(self):
        w = self.word(0, 0, cir=(1, 0), pir=(255, 8), cbs=1, pbs=4095, last=(1 << 20) - 2)
        m = unpack_meter(refill(w, 3))
        self.assertEqual(m["last"], 3)
        self.assertEqual(m["tc"], min(5 * 128, 1 << 18))
        self.assertEqual(m["tp"], 5 * (255 << 15))

    def test_color_blind(self):
        need = 100 * 2048
        cases_ = [((need, need), GREEN), ((need - 1, need), YELLOW), ((need, need - 1), RED)]
        for (tc, tp), color in cases_:
            got, after = meter_descriptor(self.word(tc, tp), 0, 100, 1, RED)
            self.assertEqual(got, color)
        got, after = meter_descriptor(self.word(need + 5, need + 7), 0, 100, 1, RED)
        m = unpack_meter(after)
        self.assertEqual((m["tc"], m["tp"]), (5, 7))

    def test_color_aware_only_demotes(self):
        need = 10 * 2048
        plenty = self.word(need * 4, need * 4)
        self.assertEqual(meter_descriptor(plenty, 0, 10, 0, GREEN)[0], GREEN)
        self.assertEqual(meter_descriptor(plenty, 0, 10, 0, YELLOW)[0], YELLOW)
        self.assertEqual(meter_descriptor(plenty, 0, 10, 0, RED)[0], RED)
        self.assertEqual(meter_descriptor(plenty, 0, 10, 0, 3)[0], RED)
        short = self.word(need - 1, need * 4)
        self.assertEqual(meter_descriptor(short, 0, 10, 0, GREEN)[0], YELLOW)
        red = unpack_meter(meter_descriptor(plenty, 0, 10, 0, RED)[1])
        self.assertEqual((red["tc"], red["tp"]), (need * 4, need * 4))

    def test_meter_write_steps(self):
        old = self.word(1000, 2000, cir=(1, 4), pir=(1, 4), cbs=10, pbs=10, last=100)
        staged = self.word(7, 9, cir=(3, 3), pir=(5, 5), cbs=0, pbs=1, last=555)
        kept = unpack_meter(meter_write(old, staged, False, 110))
        self.assertEqual(kept["last"], 110)
        self.assertEqual(kept["tc"], 0)
        self.assertEqual(kept["tp"], min(2000 + 10 * (1 << 11), 1 << 18))
        self.assertEqual((kept["cir"], kept["pbs"]), (pack_rate(3, 3), 1))
        replaced = unpack_meter(meter_write(old, staged, True, 110))
        self.assertEqual((replaced["tc"], replaced["tp"]), (0, 9))


class Classifier(unittest.TestCase):
    def slice_with(self, rules_low, rules_high, default_class=2):
        s = Slice()
        s.set_word(TABLE_PROFILE, 7, pack_profile(4, default_class, 1))
        s.set_word(TABLE_TEMPLATE_LOW, 4, pack_template_half(rules_low))
        s.set_word(TABLE_TEMPLATE_HIGH, 4, pack_template_half(rules_high))
        for klass in range(4):
            s.set_word(TABLE_BAMAP, klass << 6 | 9, pack_bamap(1 + klass, GREEN))
            s.set_word(TABLE_METER, 7 << 2 | klass, pack_meter(0, 0, 4095, 4095, 1 << 29, 1 << 29, 0))
            s.set_word(TABLE_COUNTER, 7 << 2 | klass, pack_counter(0xFFFFFFF0, 0))
        s.set_word(TABLE_REWRITE, 0, pack_rewrite([1, 2, 3, 4, 5, 6]))
        return s

    def test_first_match_and_default(self):
        none = pack_rule(valid=0)
        any_rule = pack_rule(rule_class=3)
        port_rule = pack_rule(port_select=1, port_low=80, port_high=80, rule_class=1)
        s = self.slice_with([none, port_rule, any_rule, none], [none] * 4)
        d = pack_descriptor(5, 7, 9, 6, 1, 80, 100, 0)
        verdict, bucket = s.descriptor(d, 0)
        self.assertEqual(bucket, 7 << 2 | 1)
        self.assertEqual(bits(verdict, 26, 3), 2)
        verdict, bucket = s.descriptor(pack_descriptor(5, 7, 9, 6, 1, 81, 100, 0), 0)
        self.assertEqual(bucket, 7 << 2 | 3)
        s = self.slice_with([none] * 4, [none] * 4)
        self.assertEqual(s.descriptor(d, 0)[1], 7 << 2 | 2)

    def test_rules_beyond_the_sizing_parameter_never_match(self):
        none = pack_rule(valid=0)
        s = self.slice_with([none] * 4, [pack_rule(rule_class=0)] + [none] * 3, default_class=3)
        s.rules_per_template = 4
        self.assertEqual(s.descriptor(pack_descriptor(1, 7, 9, 6, 1, 1, 1, 0), 0)[1], 7 << 2 | 3)

    def test_counter_wraps(self):
        s = self.slice_with([pack_rule(valid=0)] * 4, [pack_rule(valid=0)] * 4)
        s.descriptor(pack_descriptor(1, 7, 9, 6, 1, 1, 100, 0), 0)
        self.assertEqual(s.word(TABLE_COUNTER, 7 << 2 | 2), pack_counter(0x54, 0))

    def test_ef_drop_and_keep(self):
        rewrite = pack_rewrite([11, 10, 18, 26, 34, 46], keep=(5,))
        self.assertEqual(new_dscp(rewrite, 5, YELLOW, 33), 33)
        self.assertEqual(new_dscp(rewrite, 0, RED, 33), 11)
        self.assertEqual(new_dscp(pack_rewrite([0, 63]), 1, RED, 0), 3)


class Cases(unittest.TestCase):
    def test_cases_check_and_a_corrupted_one_fails(self):
        program = cases.case_rates(3)
        program.simulate()
        with tempfile.TemporaryDirectory() as folder:
            good = os.path.join(folder, "good.hex")
            with open(good, "w") as f:
                f.write(program.text("test"))
            self.assertGreater(check_file(good), 0)
            victim = next(r for r in program.records if r.kind == 5)
            victim.expect ^= 1 << 60
            bad = os.path.join(folder, "bad.hex")
            with open(bad, "w") as f:
                f.write(program.text("test"))
            with self.assertRaises(AssertionError):
                check_file(bad)

    def test_committed_cases_match_the_model(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        for name in cases.CASES:
            path = os.path.join(folder, f"{name}.hex")
            with open(path) as f:
                self.assertIn("generated by", f.readline())
            self.assertGreater(len(read_records(path)), 0)
            check_file(path)


if __name__ == "__main__":
    unittest.main(argv=[arg for arg in sys.argv if arg != "--wrong"])
