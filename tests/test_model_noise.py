import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import aoa_model as model
import channel
import gen_cases

WINDOWS = range(4)
STEP_DB = 10.0 * math.log10(2.0) / 4


def formula(noise_sum, noise_window):
    """4 (bitlen(5 noise_sum) + 10 - k) plus the two bits after the leading one, read from the binary digits."""
    if noise_sum == 0:
        return 0
    digits = bin(5 * noise_sum)[2:]
    return 4 * (len(digits) + 10 - (5 + noise_window)) + int((digits[1:] + "00")[:2], 2)


def window_config(noise_window):
    config = model.reset_config()
    config["THRESHOLD"] = model.threshold_register(noise_window=noise_window)
    return config


def flat_frame(sample):
    return [(sample,) * model.ANTENNAS] * model.TAPS


def tail_frame(sample, taps=32):
    """Samples on the last taps only, which every noise window holds."""
    return [((0, 0),) * model.ANTENNAS] * (model.TAPS - taps) + [(sample,) * model.ANTENNAS] * taps


def entry_codes(detail):
    return [(path.delay, model.unpack_report(word)["power"]) for path, word in zip(detail["paths"], detail["words"])
            if path.valid]


class NoiseCode(unittest.TestCase):

    def test_hand_values(self):
        self.assertEqual(model.noise_code(1, 2), 4 * (3 + 3) + 0b01)
        self.assertEqual(model.noise_code(86, 2), 4 * (9 + 3) + 0b10)
        self.assertEqual(model.noise_code(255, 2), 4 * (11 + 3) + 0b00)
        self.assertEqual(model.noise_code(4096, 2), 73)
        self.assertEqual(model.noise_code(3, 0), 4 * (4 + 5) + 0b11)
        self.assertEqual(model.noise_code(1 << 20, 3), 4 * (23 + 2) + 0b01)

    def test_formula(self):
        rng = np.random.default_rng(11)
        for window in WINDOWS:
            top = 1 << (5 + window + 23)
            sums = [1, 2, 3, 5, 86, 92, 255, 4096, 192251725, top - 1, top]
            sums += [int(rng.integers(1, 1 << int(bits))) for bits in rng.integers(1, 5 + window + 24, 200)]
            for noise_sum in sums:
                with self.subTest(noise_window=window, noise_sum=noise_sum):
                    self.assertEqual(model.noise_code(noise_sum, window), formula(noise_sum, window))

                    # the power code of N5 = 5 noise_sum 2^(10 - k), which is whole since k is at most 8
                    self.assertEqual(model.noise_code(noise_sum, window),
                                     model.energy_code((5 * noise_sum) << (5 - window), 0))

    def test_zero(self):
        for window in WINDOWS:
            self.assertEqual(model.noise_code(0, window), 0)
            self.assertEqual(model.frame_noise_code(flat_frame((15, 15)), window_config(window)), 0)

    def test_maximum(self):
        for window in WINDOWS:
            with self.subTest(noise_window=window):
                stats = model.ingest_statistics(flat_frame((-32768, -32768)), window)
                self.assertEqual(stats.noise_sum, 1 << (5 + window + 23))
                self.assertEqual(model.noise_code(stats.noise_sum, window), 145)
                self.assertEqual(model.frame_noise_code(flat_frame((-32768, -32768)), window_config(window)), 145)
                self.assertLessEqual(model.noise_code(stats.noise_sum - 1, window), 145)

    def test_each_window(self):
        # A flat floor gives the same N5 in every window, and a floor on the last 32 taps alone loses four codes
        # for each doubling of the window.
        power = model.tap_power(((1000, -700),) * model.ANTENNAS)
        flat = model.energy_code((5 * power) << 10, 0)
        for window in WINDOWS:
            with self.subTest(noise_window=window):
                self.assertEqual(model.frame_noise_code(flat_frame((1000, -700)), window_config(window)), flat)
                self.assertEqual(model.frame_noise_code(tail_frame((1000, -700)), window_config(window)),
                                 model.energy_code((5 * 32 * power) << (5 - window), 0))
        codes = [model.frame_noise_code(tail_frame((1000, -700)), window_config(window)) for window in WINDOWS]
        self.assertEqual([codes[i] - codes[i + 1] for i in range(3)], [4, 4, 4])

    def test_floors_through_ingest(self):
        rng = np.random.default_rng(12)
        for sigma in (8.0, 14000.0):
            taps = channel.synthesize([], rng, sigma)
            for window in WINDOWS:
                with self.subTest(sigma=sigma, noise_window=window):
                    stats = model.ingest_statistics(model.frame_samples(taps), window)
                    code = model.frame_noise_code(taps, window_config(window))
                    self.assertEqual(code, formula(stats.noise_sum, window))
                    if sigma < 100:
                        self.assertGreater(code, gen_cases.exact_noise_code(sigma))
                    else:
                        self.assertGreaterEqual(code, 130)


class WorkedExample(unittest.TestCase):
    # Noise of 64 a component (8,192 per tap and antenna), 128-tap window, and a path at 30 dB: the peak tap on
    # one antenna is 1,000 times 8,192.
    peak = 1000 * 8192
    noise = 5 * 4 * 8192

    def code(self, sixteenths):
        """Code of the five-tap energy of a window whose tap powers are given in sixteenths of the peak."""
        return model.energy_code(model.ANTENNAS * self.peak * sum(sixteenths) // 16 + self.noise, 0)

    def test_exact_energies(self):
        self.assertEqual(model.energy_code(self.noise, 0), 73)
        self.assertEqual(model.noise_code(128 * 32, 2), 73)
        self.assertEqual(gen_cases.exact_noise_code(64.0), 73)
        self.assertAlmostEqual(gen_cases.EXAMPLE_AMPLITUDE ** 2, self.peak, places=3)
        lobe_peak = self.code((1, 9, 16, 9, 1))
        crossing = self.code((0, 0, 1, 9, 16))
        next_crossing = self.code((0, 1, 9, 16, 9))
        single = self.code((0, 0, 16, 0, 0))
        self.assertEqual((lobe_peak, crossing, next_crossing, single), (108, 106, 108, 103))
        steps = [code - 73 for code in (lobe_peak, crossing, single)]
        self.assertEqual(steps, [35, 33, 30])
        self.assertEqual([round(step * STEP_DB, 1) for step in steps], [26.3, 24.8, 22.6])

    def test_random_frames(self):
        # In the eight draws the noise code is 72 or 73, the lobe's peak 108, the crossing 106 two taps ahead of
        # the peak in four and 108 one tap ahead in the other four, and the single tap 103.
        rng = np.random.default_rng(13)
        crossings = set()
        for _ in range(8):
            path = (float(gen_cases.EXAMPLE_TAP), gen_cases.EXAMPLE_AMPLITUDE, 20.0, -10.0, rng.uniform(0.0, 360.0))
            taps = channel.synthesize([path], rng, 64.0)
            detail = model.measure_detail(taps)
            codes = dict(entry_codes(detail))
            crossing = detail["paths"][0].delay
            crossings.add(crossing)
            self.assertIn(model.frame_noise_code(taps), (72, 73))
            self.assertIn(crossing, (gen_cases.EXAMPLE_TAP - 2, gen_cases.EXAMPLE_TAP - 1))
            self.assertEqual(codes[crossing], 106 if crossing == gen_cases.EXAMPLE_TAP - 2 else 108)
            self.assertEqual(codes[gen_cases.EXAMPLE_TAP], 108)

            single = gen_cases.single_tap_example_frame(rng)
            self.assertIn(model.frame_noise_code(single), (72, 73))
            self.assertEqual(entry_codes(model.measure_detail(single)), [(gen_cases.EXAMPLE_TAP, 103)])
        self.assertEqual(len(crossings), 2)


class NoiseRegister(unittest.TestCase):

    def test_reset_value_and_bad_frames(self):
        good = flat_frame((1000, -700))
        code = model.frame_noise_code(good)
        self.assertEqual(model.stream_noise([]), [])
        self.assertEqual(model.stream_noise([good[:100], good + good[:1], good[:1]]), [0, 0, 0])
        self.assertEqual(model.stream_noise([good, good[:300], good]),
                         [0x1000 | 0 << 8 | code, 0x1000 | 0 << 8 | code, 0x1000 | 2 << 8 | code])
        self.assertIsNone(model.frame_noise_code(good[:511]))
        self.assertIsNone(model.frame_noise_code(good + good[:1]))

    def test_sequence_wraps(self):
        frames = [tail_frame((1000, -700))] * 18
        code = model.frame_noise_code(frames[0])
        values = model.stream_noise(frames, first_sequence=30)
        self.assertEqual(values, [0x1000 | (30 + n) % 16 << 8 | code for n in range(18)])

    def test_window_follows_the_set(self):
        frames = [tail_frame((1000, -700))] * 4
        values = model.stream_noise(frames, window_config(0), {2: window_config(3)})
        codes = [value & 0xFF for value in values]
        self.assertEqual(codes[0], codes[1])
        self.assertEqual(codes[1] - codes[2], 12)
        self.assertEqual(codes[2], codes[3])

    def test_read_only(self):
        self.assertEqual(model.config_from_writes([(model.ADDRESS_NOISE, 0x1FFF)]), model.reset_config())

    def test_packing(self):
        self.assertEqual(model.noise_register(1, 0xA, 145), 0x1A91)
        self.assertEqual(model.noise_register(1, 0x3A, 145), 0x1A91)
        self.assertEqual(model.noise_register(0, 0, 0), 0)


class SmallFloorTable(unittest.TestCase):
    # standard deviation, code of the exact energy, mean code from noise_sum over 64 frames of noise alone
    rows = ((4, 41, 48.8), (8, 49, 51.0), (16, 57, 57.1), (64, 73, 72.6))

    def test_table(self):
        rng = np.random.default_rng(64)
        for sigma, exact, mean in self.rows:
            codes = [model.frame_noise_code(channel.synthesize([], rng, float(sigma))) for _ in range(64)]
            with self.subTest(sigma=sigma):
                self.assertEqual(gen_cases.exact_noise_code(sigma), exact)
                self.assertEqual(round(float(np.mean(codes)), 1), mean)


class NoiseCase(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = gen_cases.case_noise()
        changes = {cls.case["apply_b_before_frame"]: cls.case["config_b"]}
        cls.sets = []
        current = cls.case["config"]
        for index in range(len(cls.case["frames"])):
            current = changes.get(index, current)
            cls.sets.append(current)
        cls.codes = [model.frame_noise_code(taps, config) for taps, config in zip(cls.case["frames"], cls.sets)]

    def test_sets(self):
        self.assertEqual(self.case["config"], model.reset_config())
        config_b = dict(self.case["config_b"])
        self.assertEqual(model.settings(config_b).noise_window, 3)
        config_b["THRESHOLD"] = model.reset_config()["THRESHOLD"]
        self.assertEqual(config_b, model.reset_config())
        self.assertEqual(self.case["apply_b_before_frame"], 8)

    def test_frames(self):
        lengths = [len(taps) for taps in self.case["frames"]]
        self.assertEqual(lengths, [512, 200] + [512] * 8)
        self.assertEqual(self.codes, [51, None, 135, 73, 73, 62, 83, 103, 84, 89])
        self.assertGreater(self.codes[0], gen_cases.exact_noise_code(8.0))
        self.assertGreaterEqual(self.codes[2], 130)
        ordinary = self.codes[5:]
        self.assertEqual(len(set(ordinary)), len(ordinary))

    def test_sets_differ(self):
        first_b = self.case["apply_b_before_frame"]
        for taps, code in zip(self.case["frames"][first_b:], self.codes[first_b:]):
            self.assertGreaterEqual(abs(model.frame_noise_code(taps, self.case["config"]) - code), 4)

    def test_example_frames(self):
        lobe = model.measure_detail(self.case["frames"][3], self.sets[3])
        single = model.measure_detail(self.case["frames"][4], self.sets[4])
        self.assertEqual(entry_codes(lobe), [(198, 106), (200, 108)])
        self.assertEqual(entry_codes(single), [(200, 103)])

    def test_register_values(self):
        values = model.stream_noise(self.case["frames"], self.case["config"],
                                    {self.case["apply_b_before_frame"]: self.case["config_b"]})
        self.assertEqual(values, [0x1033, 0x1033, 0x1287, 0x1349, 0x1449, 0x153E, 0x1653, 0x1767, 0x1854, 0x1959])


if __name__ == "__main__":
    unittest.main()
