import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cliffside_model import (A3, CONFIG_WORDS, Engine, decode_shot, dose_update, encode_shot,  # noqa: E402
                             kernel_coefficient)


def table_word(value, slope):
    return ((slope & 0xFFFF) << 16) | value


class Shot:
    def __init__(self, x, y, w=100, h=100, time=0):
        self.x = x
        self.y = y
        self.w = w
        self.h = h
        self.time = time


def config(kernel_word, curve_words, tolerance=0):
    curve = list(curve_words) + [curve_words[-1]] * (16 - len(curve_words))
    return [kernel_word] * 256 + curve + [tolerance]


def engine_with(words):
    engine = Engine()
    engine.load_config(words)
    return engine


class KernelTerm(unittest.TestCase):
    def test_clamp_high(self):
        kernel = [table_word(65000, 3000)] * 256
        # d2 = 400, fraction 100, K = 65000 + 1171 = 66171, clamped to 65535
        c = kernel_coefficient(kernel, Shot(1020, 1000), Shot(1000, 1000))
        self.assertEqual(c, 10000 * 65535 // 65536)
        self.assertEqual(c, 9999)

    def test_clamp_low(self):
        kernel = [table_word(400, -6000)] * 256
        # K = 400 + floor(-2343.75) = -1944, clamped to 0
        self.assertEqual(kernel_coefficient(kernel, Shot(1020, 1000), Shot(1000, 1000)), 0)

    def test_negative_slope_floors(self):
        kernel = [table_word(5000, -6000)] * 256
        # K = 5000 - 2344 = 2656 (truncation would give 2657), c = floor(65025 x 2656 / 65536)
        neighbor = Shot(1000, 1000, 255, 255)
        self.assertEqual(kernel_coefficient(kernel, Shot(1020, 1000), neighbor), 2635)

    def test_table_address(self):
        kernel = [0] * 256
        kernel[(5 << 4) | 3] = table_word(1000, 0)
        # lag 11 gives lag[4:1] = 5, d2 = 60 x 60 = 3600 gives d2[13:10] = 3
        self.assertEqual(kernel_coefficient(kernel, Shot(1060, 1000, time=111), Shot(1000, 1000, time=100)),
                         10000 * 1000 // 65536)

    def test_out_of_range(self):
        kernel = [table_word(30000, 0)] * 256
        self.assertGreater(kernel_coefficient(kernel, Shot(1127, 1000), Shot(1000, 1000)), 0)
        self.assertEqual(kernel_coefficient(kernel, Shot(1128, 1000), Shot(1000, 1000)), 0)
        self.assertEqual(kernel_coefficient(kernel, Shot(1091, 1091), Shot(1000, 1000)), 0)
        self.assertGreater(kernel_coefficient(kernel, Shot(1000, 1000, time=31), Shot(1000, 1000)), 0)
        self.assertEqual(kernel_coefficient(kernel, Shot(1000, 1000, time=32), Shot(1000, 1000)), 0)
        self.assertGreater(kernel_coefficient(kernel, Shot(1000, 1000, time=5),
                                              Shot(1000, 1000, time=65535)), 0)


class Update(unittest.TestCase):
    curve = [table_word(32768, -512)] * 15 + [table_word(16000, -500)]

    def test_tq_saturates(self):
        # Tq = 4095, segment 15, cfraction 255, S = 16000 - 499 = 15501
        new, temperature, converged = dose_update(4096 * 65536 + 5, 3000, 1419, self.curve, 0)
        self.assertEqual((new, temperature, converged), (1419, 255, True))

    def test_tq_below_limit(self):
        # Tq = 4094, cfraction 254, S = 16000 + floor(-496.09) = 15503
        new, temperature, converged = dose_update(4095 * 65536 - 1, 3000, 1400, self.curve, 18)
        self.assertEqual((new, temperature, converged), (1419, 255, False))
        self.assertTrue(dose_update(4095 * 65536 - 1, 3000, 1400, self.curve, 19)[2])

    def test_new_dose_saturates(self):
        curve = [table_word(65535, 0)] * 16
        self.assertEqual(dose_update(0, 4095, 0, curve, 0)[0], 4095)
        self.assertEqual(dose_update(0, 2047, 0, curve, 0)[0], 4093)

    def test_sensitivity_clamps(self):
        high = [table_word(65000, 4000)] * 16
        low = [table_word(300, -3000)] * 16
        # cfraction 200: S = 65000 + 3125, clamped to 65535; S = 300 - 2344, clamped to 0
        self.assertEqual(dose_update(200 << 16, 1000, 0, high, 0)[0], 1000 * 65535 // 32768)
        self.assertEqual(dose_update(200 << 16, 1000, 0, low, 0)[0], 0)


class Runs(unittest.TestCase):
    def feed_pair(self, step):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)]))
        engine.feed(encode_shot(1000, 1000, 50, 50, 0x1234, 2000))
        engine.feed(encode_shot(1010, 1000, 50, 50, 0x1234 + step, 2000, eos=1))
        return engine

    def test_step_of_31_stays_in_run(self):
        engine = self.feed_pair(31)
        second = engine.shots[1]
        self.assertEqual((second.number, second.run_start), (1, 0))
        self.assertEqual(second.terms, [1, 1, 1])

    def test_step_of_32_starts_run_after_bubbles(self):
        engine = self.feed_pair(32)
        second = engine.shots[1]
        self.assertEqual((second.number, second.run_start), (1 + A3, 1 + A3))
        self.assertEqual(second.terms, [0, 0, 0])

    def test_time_backwards_starts_run(self):
        engine = self.feed_pair(-1)
        self.assertEqual(engine.shots[1].number, 1 + A3)

    def test_pause_of_65536_reads_no_old_neighbor(self):
        engine = self.feed_pair(65536)
        self.assertEqual(engine.shots[1].terms, [0, 0, 0])
        self.assertEqual(len(engine.outputs), 2)

    def test_end_of_stripe_drains(self):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)]))
        engine.feed(encode_shot(1000, 1000, 50, 50, 7, 2000))
        self.assertEqual(len(engine.outputs), 0)
        engine.feed(encode_shot(1000, 1000, 50, 50, 7, 2000, eos=1))
        self.assertEqual(len(engine.outputs), 2)
        self.assertEqual(engine.next_entry, 2 + A3)


class Bins(unittest.TestCase):
    def test_twelfth_shot_is_not_listed(self):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)]))
        for index in range(12):
            engine.feed(encode_shot(1000 + index, 1000, 50, 50, 5, 2000, eos=int(index == 11)))
        self.assertEqual([shot.listed for shot in engine.shots], [True] * 11 + [False])
        self.assertEqual(engine.status()["bin_overflow"], 1)
        self.assertEqual(engine.shots[11].terms, [11, 11, 11])

    def test_purge_makes_room_for_new_run(self):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)]))
        for repeat in range(2):
            for index in range(6):
                engine.feed(encode_shot(1000 + index, 1000, 50, 50, 5, 2000, eos=int(index == 5)))
        self.assertTrue(all(shot.listed for shot in engine.shots))
        self.assertEqual(engine.status()["bin_overflow"], 0)
        self.assertEqual(engine.shots[6].terms, [0, 0, 0])

    def test_rows_interleave_by_column(self):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)]))
        # bins 32 columns apart share a row, so both count as terms though the second is far away
        engine.feed(encode_shot(0x0410, 0x0410, 50, 50, 5, 2000))
        engine.feed(encode_shot(0x0410 + 32 * 256, 0x0410, 50, 50, 5, 2000))
        engine.feed(encode_shot(0x0420, 0x0410, 50, 50, 5, 2000, eos=1))
        self.assertEqual(engine.shots[2].terms, [2, 2, 2])


class Visibility(unittest.TestCase):
    # constant K of 0.5, 128 x 128 shots give c = 8192, and S = 1.0 - Tq / 512 in segment 0
    words = config(table_word(32768, 0), [table_word(32768, -16384), table_word(16384, 0)])

    def test_second_shot_reads_first_update_of_first(self):
        engine = engine_with(self.words)
        engine.feed(encode_shot(1000, 1000, 128, 128, 9, 2000))
        engine.feed(encode_shot(1000, 1010, 128, 128, 9, 3000, eos=1))
        # first shot keeps its base dose; second: T = 2000 x 8192, Tq = 250, S = 16768
        self.assertEqual([u["new"] for u in engine.shots[0].updates], [2000, 2000, 2000])
        self.assertEqual([u["new"] for u in engine.shots[1].updates], [1535, 1535, 1535])
        self.assertEqual((engine.outputs[1] >> 64) & 0xFFF, 1535)
        self.assertEqual((engine.outputs[1] >> 88) & 0xFF, 250 >> 4)

    def test_update_of_the_same_epoch_is_not_seen(self):
        engine = engine_with(self.words)
        filler = [encode_shot(0x8000 + 256 * (index % 64), 0x8000 + 256 * (index // 64), 10, 10, 9, 100)
                  for index in range(1955)]
        engine.feed(encode_shot(1000, 1000, 128, 128, 9, 2000))
        for word in filler[:1699]:
            engine.feed(word)
        engine.feed(encode_shot(1000, 1010, 128, 128, 9, 3000))
        for word in filler[1699:]:
            engine.feed(word)
        engine.feed(encode_shot(1000, 1020, 128, 128, 9, 2000, eos=1))
        first, middle, last = engine.shots[0], engine.shots[1700], engine.shots[1957]

        # the middle shot loses the first shot past the age margin after its first update
        self.assertEqual([u["new"] for u in middle.updates], [1535, 3000, 3000])

        # the last shot's first update shares its epoch with the middle shot's second one and reads 1535
        self.assertEqual(last.updates[0]["epoch"], middle.updates[1]["epoch"])
        self.assertEqual(last.updates[0]["total"], 1535 * 8192)
        self.assertEqual(last.updates[0]["new"], 1253)
        self.assertEqual(last.updates[1]["new"], 1000)
        self.assertEqual(first.updates[0]["terms"], 0)


class Convergence(unittest.TestCase):
    # constant K of 0.5 and S = 1.0 - Tq / 512 in segment 0, tolerance 0
    words = config(table_word(32768, 0), [table_word(32768, -16384), table_word(16384, 0)])

    def feed_with_gap(self, engine, distance, eos=1):
        # the second shot sees the first in its first two updates, and in its third only while the age of the
        # first stays below the margin; the filler lies in bin rows of its own
        filler = [encode_shot(0x8000 + 256 * (index % 32) + 20 * (index // 192),
                              0x8700 + 256 * (index // 32 % 6), 10, 10, 9, 100) for index in range(distance - 1)]
        engine.feed(encode_shot(1000, 1000, 128, 128, 9, 2000))
        for word in filler:
            engine.feed(word)
        engine.feed(encode_shot(1000, 1010, 128, 128, 9, 3000))
        engine.feed(encode_shot(0x7000, 0x7000, 128, 128, 9, 3000, eos=eos))

    def test_word_past_the_margin_is_not_converged(self):
        engine = engine_with(self.words)
        self.feed_with_gap(engine, 1420)
        second = engine.shots[1420]
        self.assertEqual([u["terms"] for u in second.updates], [1, 1, 0])
        self.assertEqual([u["new"] for u in second.updates], [1535, 1535, 3000])
        flags = [(word >> 97) & 1 for word in engine.outputs]
        self.assertEqual(flags.count(0), 1)
        self.assertEqual(flags[1420], 0)
        self.assertEqual(flags[-1], 1)

        # the sticky bit holds across the converged word that follows, and the count has one word
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 1))

    def test_words_inside_the_margin_are_converged(self):
        engine = engine_with(self.words)
        self.feed_with_gap(engine, 1400)
        self.assertEqual([u["terms"] for u in engine.shots[1400].updates], [1, 1, 1])
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 0))

    def test_write_one_clears_the_sticky_bit_only(self):
        engine = engine_with(self.words)
        self.feed_with_gap(engine, 1420)
        engine.clear_status(0x0F)
        self.assertEqual(engine.status()["unconverged"], 1)
        engine.clear_status(0x10)
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 1))

        # a later word that is not converged sets it again and counts on
        engine.load_config(self.words)
        self.feed_with_gap(engine, 1420)
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 2))

    def test_core_reset_clears_both(self):
        engine = engine_with(self.words)
        self.feed_with_gap(engine, 1420)
        engine.core_reset()
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (0, 0))

    def test_count_wraps_at_2_to_the_32(self):
        engine = engine_with(self.words)
        engine.unconverged_words = (1 << 32) - 1
        self.feed_with_gap(engine, 1420)
        status = engine.status()
        self.assertEqual((status["unconverged"], status["unconverged_words"]), (1, 0))


class Words(unittest.TestCase):
    def test_ignored_bits_and_fields(self):
        word = encode_shot(0xFFFF, 0x1234, 0xAB, 0xCD, 0x8765_4321, 0xFED, eos=1, ignored=(1 << 35) - 1)
        self.assertEqual(decode_shot(word), {"x": 0xFFFF, "y": 0x1234, "w": 0xAB, "h": 0xCD,
                                             "time": 0x8765_4321, "base": 0xFED, "eos": 1})

    def test_output_word(self):
        engine = engine_with(config(table_word(30000, 0), [table_word(32768, 0)], 4))
        engine.feed(encode_shot(0x1111, 0x2222, 0x33, 0x44, 0x5555_6666, 0x777, eos=1, ignored=12345))
        self.assertEqual(engine.outputs, [0x3_00_777_777_6666_44_33_2222_1111])

    def test_config_length(self):
        self.assertEqual(CONFIG_WORDS, 273)


if __name__ == "__main__":
    unittest.main()
