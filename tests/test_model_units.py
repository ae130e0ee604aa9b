import math
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import aoa_model as model
import channel

TURN = 65536


def turns(value):
    return model.wrap(int(round(value * TURN)), 16)


def single_tap_frame(tap, sample):
    taps = [((0, 0),) * 4] * model.TAPS
    taps[tap] = (sample,) * 4
    return taps


class ResetValues(unittest.TestCase):

    def test_cordic_table(self):
        self.assertEqual(model.CORDIC_TABLE, (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0))

    def test_threshold_register(self):
        setting = model.settings()
        self.assertEqual(model.reset_config()["THRESHOLD"], 0x2440)
        self.assertEqual((setting.noise_factor, setting.peak_shift, setting.noise_window), (64, 4, 2))

    def test_square_geometry(self):
        geom_u, geom_v = channel.geometry_matrix(channel.SQUARE)
        setting = model.settings()
        self.assertEqual(geom_u, (-8192, -8192, 0, 0, 8192, 8192))
        self.assertEqual(geom_v, (0, -8192, -8192, -8192, -8192, 0))
        self.assertEqual((setting.geom_u, setting.geom_v), (geom_u, geom_v))

    def test_unity_calibration(self):
        setting = model.settings()
        self.assertEqual(setting.cal_re, (1024,) * 4)
        self.assertEqual(model.calibration_weight(1024, 0, 1024, 0), (1024, 0))


class Arithmetic(unittest.TestCase):

    def test_tap_power(self):
        self.assertEqual(model.tap_power(((-32768, -32768),) * 4), 1 << 23)
        self.assertEqual(model.tap_power(((16, -16), (0, 0), (0, 0), (0, 0))), 0)
        self.assertEqual(model.tap_power(((32, 0), (0, 32), (-17, 0), (0, 0))), (4 + 4 + 4) >> 2)

    def test_threshold(self):
        self.assertEqual(model.threshold(1600, 128 * 200, 64, 4, 2), 1600)
        self.assertEqual(model.threshold(32000, 128 * 100, 64, 4, 2), 2000)
        self.assertEqual(model.threshold(0, (1 << 31), 255, 4, 3), (1 << 24) - 1)

    def test_scale_shift(self):
        self.assertEqual(model.scale_shift(0), 0)
        self.assertEqual(model.scale_shift(2047), 0)
        self.assertEqual(model.scale_shift(2048), 1)
        self.assertEqual(model.scale_shift(32768), 5)

    def test_normalize(self):
        self.assertEqual(model.normalize(1 << 20, -3), (1 << 14, -1))
        self.assertEqual(model.normalize(-32767, 5), (-32767, 5))
        self.assertEqual(model.normalize(-32768, 5), (-16384, 2))

    def test_calibrated_term(self):
        self.assertEqual(model.calibrated_term(4000, -4000, 1024, 0), (1000, -1000))
        self.assertEqual(model.calibrated_term(4000, 0, 0, 1024), (0, 1000))

    def test_cordic(self):
        self.assertEqual(model.cordic(0, 0), sum(model.CORDIC_TABLE))
        for degrees in range(-179, 180, 7):
            x = int(round(20000 * math.cos(math.radians(degrees))))
            y = int(round(20000 * math.sin(math.radians(degrees))))
            expected = degrees * TURN / 360.0
            self.assertLessEqual(abs(model.cordic(y, x) - expected), 8)

    def test_unwrap_square_example(self):
        # u = v = 0.6 on the square array
        phases = [turns(-0.3), turns(-0.6), turns(-0.3), turns(-0.3), turns(0.0), turns(0.3)]
        self.assertEqual(phases[1], turns(0.4))
        unwrapped, residual = model.unwrap(phases)
        self.assertEqual(unwrapped[1], -39322)
        self.assertEqual(unwrapped[2], turns(-0.3))
        self.assertEqual(residual, 0)

    def test_angles_on_axis(self):
        self.assertEqual(model.direction_angles(0, 0), (model.cordic(0, 16384), model.cordic(0, 16384)))
        azimuth, elevation = model.direction_angles(11585, 0)
        self.assertLessEqual(abs(azimuth - 8192), 8)
        self.assertLessEqual(abs(elevation), 8)
        self.assertEqual(model.direction_angles(40000, -40000), model.direction_angles(16384, -16384))

    def test_energy_code(self):
        self.assertEqual(model.energy_code(0, 0), 0)
        self.assertEqual(model.energy_code(0, 5), 0)
        self.assertEqual(model.energy_code(1, 0), 4)
        self.assertEqual(model.energy_code(1, 3), 28)
        self.assertEqual(model.energy_code(0b10, 0), 8 + 0b00)
        self.assertEqual(model.energy_code(0b11, 0), 8 + 0b10)
        self.assertEqual(model.energy_code(0b101, 1), 20 + 0b01)
        self.assertEqual(model.energy_code(0b1111, 0), 16 + 0b11)
        self.assertEqual(model.energy_code(0b110110, 2), 40 + 0b10)
        self.assertEqual(model.energy_code(20 << 23, 5), 152 + 0b01)
        self.assertEqual(model.energy_code((1 << 28) - 1, 5), 155)

    def test_path_energy(self):
        cov = model.Covariance((1, 2, 3, (1 << 26) - 1), (0,) * 6, (0,) * 6)
        self.assertEqual(model.path_energy(cov), (1 << 26) + 5)

    def test_residual_code(self):
        self.assertEqual(model.residual_code(255), 0)
        self.assertEqual(model.residual_code(300), 1)
        self.assertEqual(model.residual_code(32768), 127)


class Search(unittest.TestCase):

    def entries(self, powers, thr):
        return [(path.delay, path.power) if path.valid else None for path in model.path_list(powers, thr)]

    def test_specification_example(self):
        powers = [(7 * n) % 50 for n in range(100)] + [40, 60, 90, 140, 120, 30] + [3] * (model.TAPS - 106)
        self.assertEqual(model.first_crossing(powers, 50), 101)
        self.assertEqual(model.candidates(powers, 50), [103])
        self.assertEqual(self.entries(powers, 50), [(101, 60), (103, 140), None, None])

    def test_crossing_and_candidate_in_one_pair(self):
        powers = [0] * model.TAPS
        powers[199:203] = [30, 70, 150, 80]
        self.assertEqual(self.entries(powers, 50), [(200, 70), (201, 150), None, None])

    def test_crossing_on_even_tap(self):
        powers = [0] * model.TAPS
        powers[199:205] = [40, 60, 90, 140, 120, 30]
        self.assertEqual(self.entries(powers, 50), [(200, 60), (202, 140), None, None])

    def test_crossing_is_candidate(self):
        powers = [0] * model.TAPS
        powers[299:302] = [40, 140, 90]
        self.assertEqual(self.entries(powers, 50), [(300, 140), None, None, None])
        powers[400:403] = [20, 100, 20]
        self.assertEqual(self.entries(powers, 50), [(300, 140), (401, 100), None, None])

    def test_sorter_example(self):
        powers = [0] * model.TAPS
        for power, tap in ((100, 40), (200, 60), (300, 80), (400, 100), (500, 120)):
            powers[tap] = power
        self.assertEqual([path.delay for path in model.path_list(powers, 50)], [40, 120, 100, 80])

    def test_strongest_three_after_crossing(self):
        powers = [0] * model.TAPS
        powers[100:106] = [40, 60, 90, 140, 120, 30]
        for tap, power in ((150, 200), (180, 300), (220, 250), (260, 300), (300, 120), (340, 140)):
            powers[tap] = power
        self.assertEqual(self.entries(powers, 50), [(101, 60), (180, 300), (260, 300), (220, 250)])

    def test_first_lobe_peak_wins_tie(self):
        powers = [0] * model.TAPS
        powers[100:106] = [40, 60, 90, 140, 120, 30]
        for tap, power in ((150, 140), (200, 150), (250, 160)):
            powers[tap] = power
        self.assertEqual(self.entries(powers, 50), [(101, 60), (250, 160), (200, 150), (103, 140)])
        powers[300] = 145
        self.assertEqual(self.entries(powers, 50), [(101, 60), (250, 160), (200, 150), (300, 145)])

    def test_one_step_moves_the_crossing(self):
        powers = [0] * model.TAPS
        powers[100:103] = [50, 140, 30]
        for tap, power in ((200, 120), (300, 110), (400, 100)):
            powers[tap] = power
        self.assertEqual(self.entries(powers, 50), [(101, 140), (200, 120), (300, 110), (400, 100)])
        powers[100] = 51
        self.assertEqual(self.entries(powers, 50), [(100, 51), (101, 140), (200, 120), (300, 110)])

    def test_ripple_after_first_peak(self):
        powers = [0] * model.TAPS
        powers[99:105] = [40, 60, 140, 90, 100, 30]
        powers[250] = 120
        powers[320] = 80
        self.assertEqual(self.entries(powers, 50), [(100, 60), (101, 140), (250, 120), (103, 100)])

    def test_nothing_above_threshold(self):
        powers = [0] * model.TAPS
        powers[50:53] = [20, 50, 20]
        powers[511] = 50
        self.assertIsNone(model.first_crossing(powers, 50))
        self.assertEqual(model.path_list(powers, 50), [model.Path(False, 0, 0)] * 4)

    def test_ties_and_plateaus(self):
        powers = [0] * model.TAPS
        powers[10] = 60
        powers[30] = powers[31] = 90
        powers[50] = 90
        powers[70] = 90
        self.assertEqual(model.candidates(powers, 50), [10, 30, 50, 70])
        self.assertEqual([path.delay for path in model.path_list(powers, 50)], [10, 30, 50, 70])

    def test_profile_ends(self):
        powers = [0] * model.TAPS
        powers[0] = 70
        powers[511] = 70
        self.assertEqual(model.candidates(powers, 50), [0, 511])
        self.assertEqual(model.candidates(powers, 70), [])
        self.assertEqual(self.entries(powers, 50), [(0, 70), (511, 70), None, None])

        powers = [0] * model.TAPS
        powers[0:4] = [60, 90, 140, 20]
        self.assertEqual(self.entries(powers, 50), [(0, 60), (2, 140), None, None])

        powers = [0] * model.TAPS
        powers[510:512] = [40, 70]
        self.assertEqual(self.entries(powers, 50), [(511, 70), None, None, None])

    def test_empty_list(self):
        paths = model.path_list([0] * model.TAPS, 0)
        self.assertEqual(paths, [model.Path(False, 0, 0)] * 4)

    def test_alignment_reads_zero_outside(self):
        samples = model.frame_samples([((n, -n), (n, 0), (0, n), (1, 1)) for n in range(model.TAPS)])
        self.assertEqual(model.aligned_sample(samples, 0, 0, -32), (0, 0))
        self.assertEqual(model.aligned_sample(samples, 0, 32, -32), (0, 0))
        self.assertEqual(model.aligned_sample(samples, 0, 33, -32), (1, -1))
        self.assertEqual(model.aligned_sample(samples, 1, 480, 31), (511, 0))
        self.assertEqual(model.aligned_sample(samples, 1, 481, 31), (0, 0))
        self.assertEqual(model.aligned_sample(samples, 3, -1, 5), (0, 0))
        self.assertEqual(model.aligned_sample(samples, 3, 512, -5), (0, 0))

    def test_covariance_of_one_tap(self):
        taps = [((0, 0),) * 4] * model.TAPS
        taps[200] = ((1000, 0), (0, 1000), (-1000, 0), (0, -1000))
        cov = model.covariance(taps, (0, 0, 0, 0), 201, 0)
        self.assertEqual(cov.diag, (10 ** 6,) * 4)
        self.assertEqual(cov.cross_re, (0, -10 ** 6, 0, 0, -10 ** 6, 0))
        self.assertEqual(cov.cross_im, (-10 ** 6, 0, 10 ** 6, -10 ** 6, 0, -10 ** 6))


class Framing(unittest.TestCase):

    def test_bad_frames(self):
        frame = single_tap_frame(100, (8000, 0))
        for length in (511, 513, 1):
            taps = (frame * 2)[:length]
            words = model.measure(taps, None, 9)
            self.assertEqual(words, [(1 << 62) | (entry << 60) | (9 << 56) for entry in range(4)])

    def test_good_frame_fields(self):
        frame = single_tap_frame(100, (8000, 0))
        words = model.measure(frame, None, 3)
        first = model.unpack_report(words[0])
        self.assertEqual((first["valid"], first["frame_error"], first["entry"], first["sequence"]), (1, 0, 0, 3))
        self.assertEqual(first["delay"], 100)
        # 8000 >> 2 on four antennas at one of the five taps
        self.assertEqual(first["power"], model.energy_code(4 * 2000 * 2000, 2))
        self.assertEqual(first["power"], 4 * (24 + 4) + 0b11)
        self.assertEqual(words[1:], [(entry << 60) | (3 << 56) for entry in (1, 2, 3)])

    def test_sequence_wraps(self):
        frames = [single_tap_frame(100, (8000, 0))] * 18
        words = model.stream_reports(frames)
        self.assertEqual([model.unpack_report(word)["sequence"] for word in words[::4]], list(range(16)) + [0, 1])

    def test_report_packing(self):
        word = model.pack_report(1, 0, 2, 0xA, 511, -1, -32768, 155, 127)
        self.assertEqual(word, (1 << 63) | (2 << 60) | (0xA << 56) | (511 << 47) | (0xFFFF << 31) | (0x8000 << 15)
                         | (155 << 7) | 127)
        fields = model.unpack_report(word)
        self.assertEqual((fields["azimuth"], fields["elevation"], fields["delay"]), (-1, -32768, 511))

    def test_tap_packing(self):
        tap = ((-32768, 32767), (1, -1), (0x1234, -0x1234), (0, 0))
        value = model.pack_tap(tap)
        self.assertEqual(value & 0xFFFFFFFF, 0x7FFF8000)
        self.assertEqual((value >> 32) & 0xFFFFFFFF, 0xFFFF0001)
        self.assertEqual(model.unpack_tap(value), tap)


class LongFrame(unittest.TestCase):

    def test_error_words(self):
        frame = single_tap_frame(100, (8000, 0))
        for length, long in ((1, 0), (300, 0), (511, 0), (513, 1), (514, 1), (700, 1), (1100, 1)):
            taps = (frame * 3)[:length]
            with self.subTest(length=length):
                words = model.measure(taps, None, 9, "1.4")
                self.assertEqual(words, [(1 << 62) | (entry << 60) | (9 << 56) | long for entry in range(4)])
                self.assertEqual(model.unpack_report(words[0])["residual"], long)
                for release in ("1.0", "1.1", "1.2", "1.3"):
                    self.assertEqual(model.measure(taps, None, 9, release), model.measure(taps, None, 9))
                    self.assertEqual(model.measure(taps, None, 9, release)[0] & 1, 0)

    def test_good_frame_unchanged(self):
        frames = [single_tap_frame(100, (8000, 0)), single_tap_frame(3, (-2000, 900))]
        self.assertEqual(model.stream_reports(frames, release="1.4"), model.stream_reports(frames))

    # Release 1.5 is release 1.4's function on a new layout, so its words are release 1.4's.
    def test_release_1_5_words(self):
        frame = single_tap_frame(100, (8000, 0))
        frames = [frame, frame + frame[:1], frame[:1], frame * 2, frame[:511]]
        self.assertEqual(model.stream_reports(frames, release="1.5"), model.stream_reports(frames, release="1.4"))

    def test_stream(self):
        frame = single_tap_frame(100, (8000, 0))
        frames = [frame, frame + frame[:1], frame[:1], frame * 2, frame[:511]]
        words = model.stream_reports(frames, release="1.4")
        self.assertEqual([word & 1 for word in words[4::4]], [1, 0, 1, 0])
        self.assertEqual([word >> 62 for word in words[::4]], [2, 1, 1, 1, 1])
        self.assertEqual([model.unpack_report(word)["sequence"] for word in words[::4]], [0, 1, 2, 3, 4])

    def test_unknown_release(self):
        with self.assertRaises(ValueError):
            model.measure(single_tap_frame(100, (8000, 0))[:1], None, 0, "1.6")
        with self.assertRaises(ValueError):
            model.revision_register("2.0")


class Registers(unittest.TestCase):

    def test_revision(self):
        self.assertEqual(model.ADDRESS_REVISION, 0x06)
        self.assertEqual(model.revision_register("1.4"), 0x0001)
        self.assertEqual(model.revision_register("1.5"), 0x0110)
        for release in ("1.0", "1.1", "1.2", "1.3"):
            self.assertEqual(model.revision_register(release), 0)
        self.assertEqual(model.revision_register(), 0)
        self.assertNotIn(model.ADDRESS_REVISION, model.REGISTER_NAMES)
        self.assertEqual(model.config_from_writes([(0x06, 0xFFFF), (0x07, 0xFFFF)]), model.reset_config())

    def test_writes(self):
        config = model.config_from_writes([(0x0C, 0xFFE0), (0x0F, 0x1F), (0x11, 0xF800), (0x00, 0x1234),
                                           (0x05, 0x1), (0x08, 0xFFFF), (0x2B, 0x8000)])
        setting = model.settings(config)
        self.assertEqual(setting.offsets, (-32, 0, 0, 31))
        self.assertEqual(setting.cal_im[0], -2048)
        self.assertEqual((setting.noise_factor, setting.peak_shift, setting.noise_window), (255, 15, 3))
        self.assertEqual(setting.geom_v[5], -32768)
        self.assertEqual(model.config_from_writes(model.config_writes(config)), config)

    def test_config_record(self):
        packed = model.pack_config(model.settings())
        self.assertEqual(packed >> 312, (64 << 6) | (4 << 2) | 2)
        self.assertEqual(packed & 0xFFFF, 0)
        self.assertEqual((packed >> 16) & 0xFFFF, (-8192) & 0xFFFF)


if __name__ == "__main__":
    unittest.main()
