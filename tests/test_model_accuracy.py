import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import aoa_model as model
import channel

BOUND = 1.0
SNR_DB = 30.0
MAX_PHASE_ERROR = 90.0
MAX_OFF_NORMAL = 50.0
AMPLITUDE = 12000.0


def directions():
    """Normal, then rings at half and full off-normal angle, as (azimuth, elevation) in degrees."""
    result = [(0.0, 0.0)]
    for off_normal in (MAX_OFF_NORMAL / 2, MAX_OFF_NORMAL):
        for turn in range(0, 360, 45):
            theta = math.radians(off_normal)
            phi = math.radians(turn)
            u = math.sin(theta) * math.cos(phi)
            v = math.sin(theta) * math.sin(phi)
            result.append((math.degrees(math.atan2(u, math.cos(theta))), math.degrees(math.asin(v))))
    return result


def angle_error(angles, azimuth, elevation):
    return channel.degrees(angles.azimuth) - azimuth, channel.degrees(angles.elevation) - elevation


def entry_at(detail, tap):
    """Angles of the one candidate entry (1 to 3) within a tap of the path's peak."""
    found = [angles for path, angles in zip(detail["paths"][1:], detail["angles"][1:])
             if path.valid and abs(path.delay - tap) <= 1]
    if len(found) != 1:
        raise AssertionError("no single entry at tap %.1f in %s" % (tap, detail["paths"]))
    return found[0]


def first_entry(detail, tap):
    """Angles of entry 0, which must be the crossing on the rising edge of the lobe peaking at tap."""
    first = detail["paths"][0]
    if not (first.valid and tap - 3 <= first.delay < tap):
        raise AssertionError("entry 0 is not on the rising edge of the lobe at tap %.1f in %s" % (tap, detail["paths"]))
    return detail["angles"][0]


def rms(errors):
    return np.sqrt(np.mean(np.square(errors), axis=0))


# The bound is held on the RMS error over noise realizations at each direction, because single noisy trials at
# 50 degrees off the normal exceed 1.0 degree in about one case in twenty.
class SinglePath(unittest.TestCase):
    trials = 24

    def test_calibration_meets_bound(self):
        rng = np.random.default_rng(31)
        sigma = channel.noise_sigma_for(AMPLITUDE, SNR_DB)
        for azimuth, elevation in directions():
            calibrated = {first_entry: [], entry_at: []}
            uncalibrated = {first_entry: [], entry_at: []}
            for _ in range(self.trials):
                phase_errors = rng.uniform(-MAX_PHASE_ERROR, MAX_PHASE_ERROR, model.ANTENNAS)
                tap = 100.0 + rng.uniform(-0.5, 0.5)
                path = (tap, AMPLITUDE, azimuth, elevation, rng.uniform(0.0, 360.0))
                taps = channel.synthesize([path], rng, sigma, phase_errors=phase_errors)
                detail = model.measure_detail(taps, channel.config_for(phase_errors=phase_errors))
                plain = model.measure_detail(taps, channel.config_for())
                for pick in calibrated:
                    calibrated[pick].append(angle_error(pick(detail, tap), azimuth, elevation))
                    uncalibrated[pick].append(angle_error(pick(plain, tap), azimuth, elevation))

            # crossing and lobe peak entries
            for pick in calibrated:
                with self.subTest(entry=pick.__name__, azimuth=round(azimuth, 1), elevation=round(elevation, 1)):
                    self.assertLessEqual(max(rms(calibrated[pick])), BOUND)
                    self.assertGreater(max(rms(uncalibrated[pick])), BOUND)


class LaterPaths(unittest.TestCase):
    trials = 16

    def test_later_paths_meet_bound(self):
        rng = np.random.default_rng(32)
        for azimuth, elevation in directions():
            errors = []
            for _ in range(self.trials):
                phase_errors = rng.uniform(-MAX_PHASE_ERROR, MAX_PHASE_ERROR, model.ANTENNAS)
                first = rng.uniform(40.0, 80.0)
                second = first + rng.uniform(8.0, 24.0)
                third = second + rng.uniform(8.0, 24.0)
                levels = AMPLITUDE * 10.0 ** (-rng.uniform(0.0, 6.0, 3) / 20.0)
                levels[rng.integers(3)] = AMPLITUDE
                other = rng.uniform(-MAX_OFF_NORMAL, MAX_OFF_NORMAL, 2) * 0.7
                paths = [
                    (first, levels[0], other[0], other[1], rng.uniform(0.0, 360.0)),
                    (second, levels[1], azimuth, elevation, rng.uniform(0.0, 360.0)),
                    (third, levels[2], -elevation, azimuth, rng.uniform(0.0, 360.0)),
                ]

                # Each assessed path is held at the stated SNR, so the noise follows the weakest one.
                sigma = channel.noise_sigma_for(min(levels), SNR_DB)
                taps = channel.synthesize(paths, rng, sigma, phase_errors=phase_errors)
                detail = model.measure_detail(taps, channel.config_for(phase_errors=phase_errors))
                errors.append(angle_error(entry_at(detail, second), azimuth, elevation))
                errors.append(angle_error(entry_at(detail, third), -elevation, azimuth))

            with self.subTest(azimuth=round(azimuth, 1), elevation=round(elevation, 1)):
                self.assertLessEqual(max(rms(errors)), BOUND)


if __name__ == "__main__":
    unittest.main()
