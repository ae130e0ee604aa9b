import math

import numpy as np

import aoa_model

SQUARE = ((0.0, 0.0), (0.5, 0.0), (0.5, 0.5), (0.0, 0.5))
UNITY = 1024
LOBE_HALF_WIDTH = 3.0


def direction(azimuth, elevation):
    """Direction cosines (u, v) of an arrival, angles in degrees."""
    az = math.radians(azimuth)
    el = math.radians(elevation)
    return math.cos(el) * math.sin(az), math.sin(el)


def baselines(positions):
    return np.array([np.subtract(positions[i], positions[j]) for i, j in aoa_model.PAIRS], dtype=float)


def geometry_matrix(positions):
    """Rows u and v of G for antenna positions in wavelengths."""
    fit = np.linalg.pinv(baselines(positions)) * (1 << 14)
    rows = np.floor(fit + 0.5).astype(int)
    return tuple(int(g) for g in rows[0]), tuple(int(g) for g in rows[1])


def calibration(phase_errors):
    """Corrections c_a that remove antenna phase errors given in degrees."""
    corrections = []
    for theta in phase_errors:
        value = UNITY * np.exp(-1j * math.radians(theta))
        corrections.append((int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5))))
    return corrections


def lobe(offset):
    """Raised-cosine pulse, one at its centre and zero beyond three taps."""
    offset = np.asarray(offset, dtype=float)
    inside = np.abs(offset) < LOBE_HALF_WIDTH
    return np.where(inside, np.cos(np.pi * offset / (2 * LOBE_HALF_WIDTH)) ** 2, 0.0)


def synthesize(paths, rng, noise_sigma=0.0, positions=SQUARE, antenna_delays=(0, 0, 0, 0),
               phase_errors=(0, 0, 0, 0), length=aoa_model.TAPS):
    """Taps (length x 4 complex, integer parts) of plane-wave paths.

    Each path is (tap, amplitude, azimuth, elevation, carrier phase), angles in degrees. Antenna a is delayed by
    antenna_delays[a] taps and rotated by phase_errors[a] degrees, and complex Gaussian noise of noise_sigma per
    component is added before quantization to int16 with saturation."""
    index = np.arange(length)
    taps = np.zeros((length, aoa_model.ANTENNAS), dtype=complex)
    for tap, amplitude, azimuth, elevation, carrier in paths:
        u, v = direction(azimuth, elevation)
        for a, (px, py) in enumerate(positions):
            phase = math.radians(carrier) + 2 * math.pi * (px * u + py * v) + math.radians(phase_errors[a])
            taps[:, a] += amplitude * np.exp(1j * phase) * lobe(index - tap - antenna_delays[a])
    if noise_sigma > 0:
        taps += noise_sigma * (rng.standard_normal(taps.shape) + 1j * rng.standard_normal(taps.shape))
    real = np.clip(np.floor(taps.real + 0.5), -32768, 32767)
    imag = np.clip(np.floor(taps.imag + 0.5), -32768, 32767)
    return real.astype(np.int64) + 1j * imag.astype(np.int64)


def noise_sigma_for(amplitude, snr_db):
    """Noise per real component for an SNR of the path's peak tap over the noise, per antenna."""
    return amplitude / math.sqrt(2.0 * 10.0 ** (snr_db / 10.0))


def config_for(positions=SQUARE, offsets=(0, 0, 0, 0), phase_errors=None, threshold=None):
    config = aoa_model.reset_config()
    geom_u, geom_v = geometry_matrix(positions)
    for k in range(len(aoa_model.PAIRS)):
        config["G_U%d" % k] = geom_u[k] & 0xFFFF
        config["G_V%d" % k] = geom_v[k] & 0xFFFF
    for a in range(aoa_model.ANTENNAS):
        config["OFFSET%d" % a] = offsets[a] & 0x3F
    if phase_errors is not None:
        for a, (real, imag) in enumerate(calibration(phase_errors)):
            config["CAL_RE%d" % a] = real & 0xFFF
            config["CAL_IM%d" % a] = imag & 0xFFF
    if threshold is not None:
        config["THRESHOLD"] = threshold
    return config


def degrees(angle):
    return angle * 360.0 / 65536.0
