import math
from collections import namedtuple

TAPS = 512
ANTENNAS = 4
ENTRIES = 4
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
CORDIC_TABLE = tuple(int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(16))
CORDIC_WIDTH = 22
UNWRAP_WIDTH = 18
POWER_MAX = (1 << 24) - 1
DIRECTION_MAX = 1 << 14

Stats = namedtuple("Stats", "peak_power noise_sum peak_mag frame_error")
Path = namedtuple("Path", "valid delay power")
Covariance = namedtuple("Covariance", "diag cross_re cross_im")
Angles = namedtuple("Angles", "azimuth elevation residual")
Settings = namedtuple("Settings", "noise_factor peak_shift noise_window offsets cal_re cal_im geom_u geom_v")


# REGISTERS

Register = namedtuple("Register", "address width signed reset")

REGISTERS = {
    "THRESHOLD": Register(0x08, 14, False, 0x2440),
    "OFFSET0": Register(0x0C, 6, True, 0),
    "OFFSET1": Register(0x0D, 6, True, 0),
    "OFFSET2": Register(0x0E, 6, True, 0),
    "OFFSET3": Register(0x0F, 6, True, 0),
}
for _antenna in range(ANTENNAS):
    REGISTERS["CAL_RE%d" % _antenna] = Register(0x10 + 2 * _antenna, 12, True, 0x400)
    REGISTERS["CAL_IM%d" % _antenna] = Register(0x11 + 2 * _antenna, 12, True, 0)
for _pair, (_u, _v) in enumerate(zip((-8192, -8192, 0, 0, 8192, 8192), (0, -8192, -8192, -8192, -8192, 0))):
    REGISTERS["G_U%d" % _pair] = Register(0x20 + _pair, 16, True, _u & 0xFFFF)
    REGISTERS["G_V%d" % _pair] = Register(0x26 + _pair, 16, True, _v & 0xFFFF)

REGISTER_NAMES = {register.address: name for name, register in REGISTERS.items()}
ADDRESS_ID = 0x00
ADDRESS_APPLY = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_FRAMES = 0x03
ADDRESS_FRAME_ERRORS = 0x04
ADDRESS_NOISE = 0x05
ADDRESS_REVISION = 0x06
ID_VALUE = 0xA0A4


# RELEASES
# Release 1.4 is a metal-only change: REVISION at 0x06 and long_frame in bit 0 of a frame-error word. Earlier
# releases read 0 at 0x06 and leave that bit at 0. Release 1.5 is a new layout of release 1.4's function, whose
# REVISION also gives the function level in bits 11:8 and the layout revision in bits 7:4.
RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5")
BASE_RELEASE = "1.0"
LONG_FRAME_RELEASE = "1.4"
REVISION_FIELDS = {"1.4": (0, 0, 1), "1.5": (1, 1, 0)}   # function level, layout revision, metal revision


def release_index(release):
    if release not in RELEASES:
        raise ValueError("unknown release %s" % release)
    return RELEASES.index(release)


def release_has(release, first):
    """The release carries what first brought in."""
    return release_index(release) >= release_index(first)


def revision_register(release=BASE_RELEASE):
    """REVISION as read at 0x06: function level in bits 11:8, layout revision in bits 7:4, metal revision in 3:0."""
    release_index(release)
    function, layout, metal = REVISION_FIELDS.get(release, (0, 0, 0))
    return (function & 0xF) << 8 | (layout & 0xF) << 4 | (metal & 0xF)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitlen(value):
    assert value >= 0
    return value.bit_length()


def _fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def _check(value, bits, signed, what):
    if not _fits(value, bits, signed):
        raise OverflowError("%s = %d does not fit %d %s bits" % (what, value, bits, "signed" if signed else "unsigned"))
    return value


def reset_config():
    return {name: register.reset for name, register in REGISTERS.items()}


def register_value(config, name):
    register = REGISTERS[name]
    raw = config.get(name, register.reset) & ((1 << register.width) - 1)
    return raw


def normalize_config(config=None):
    """Register values masked to their widths, reset values filled in."""
    config = config or {}
    for name in config:
        if name not in REGISTERS:
            raise KeyError("unknown configuration register %s" % name)
    return {name: register_value(config, name) for name in REGISTERS}


def config_from_writes(writes, base=None):
    """Staging registers after ring writes (address, data), starting from base or the reset values."""
    config = normalize_config(base)
    for address, data in writes:
        name = REGISTER_NAMES.get(address)
        if name is not None:
            config[name] = data & ((1 << REGISTERS[name].width) - 1)
    return config


def config_writes(config=None):
    """Ring writes (address, data) that load every configuration register, in address order."""
    config = normalize_config(config)
    return sorted((REGISTERS[name].address, value) for name, value in config.items())


def settings(config=None):
    config = normalize_config(config)

    def field(name):
        register = REGISTERS[name]
        value = config[name]
        return wrap(value, register.width) if register.signed else value

    threshold = config["THRESHOLD"]
    return Settings(
        noise_factor=threshold & 0xFF,
        peak_shift=(threshold >> 8) & 0xF,
        noise_window=(threshold >> 12) & 0x3,
        offsets=tuple(field("OFFSET%d" % a) for a in range(ANTENNAS)),
        cal_re=tuple(field("CAL_RE%d" % a) for a in range(ANTENNAS)),
        cal_im=tuple(field("CAL_IM%d" % a) for a in range(ANTENNAS)),
        geom_u=tuple(field("G_U%d" % k) for k in range(len(PAIRS))),
        geom_v=tuple(field("G_V%d" % k) for k in range(len(PAIRS))),
    )


def threshold_register(noise_factor=64, peak_shift=4, noise_window=2):
    return (noise_window << 12) | (peak_shift << 8) | noise_factor


# SAMPLES

def frame_samples(taps):
    """Taps as a list of four (I, Q) integer pairs each.

    A tap may be four complex numbers, four (I, Q) pairs, or a 128-bit cir_data value."""
    samples = []
    for tap in taps:
        if isinstance(tap, int):
            samples.append(unpack_tap(tap))
            continue
        row = []
        for value in tap:
            if isinstance(value, (tuple, list)) or getattr(value, "shape", None) == (2,):
                i, q = int(value[0]), int(value[1])
            else:
                i, q = int(value.real), int(value.imag)
                if i != value.real or q != value.imag:
                    raise ValueError("tap samples must be integers")
            _check(i, 16, True, "I")
            _check(q, 16, True, "Q")
            row.append((i, q))
        if len(row) != ANTENNAS:
            raise ValueError("a tap holds %d antennas" % ANTENNAS)
        samples.append(tuple(row))
    return samples


def pack_tap(tap):
    value = 0
    for antenna, (i, q) in enumerate(tap):
        value |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * antenna)
    return value


def unpack_tap(value):
    return tuple((wrap(value >> (32 * a), 16), wrap(value >> (32 * a + 16), 16)) for a in range(ANTENNAS))


# INGEST STATISTICS

def tap_power(tap):
    total = 0
    for i, q in tap:
        i12 = i >> 4
        q12 = q >> 4
        total += i12 * i12 + q12 * q12
    return _check(total >> 2, 24, False, "tap power")


def noise_window_taps(noise_window):
    return 1 << (5 + noise_window)


def ingest_statistics(taps, noise_window):
    """Statistics over the stored taps (the first 512) of one frame."""
    samples = frame_samples(taps)
    stored = samples[:TAPS]
    powers = [tap_power(tap) for tap in stored]
    window_start = TAPS - noise_window_taps(noise_window)
    peak_mag = max((max(abs(i), abs(q)) for tap in stored for i, q in tap), default=0)
    return Stats(
        peak_power=max(powers, default=0),
        noise_sum=_check(sum(powers[window_start:]), 32, False, "noise_sum"),
        peak_mag=_check(peak_mag, 17, False, "peak_mag"),
        frame_error=len(samples) != TAPS,
    )


def threshold(peak_power, noise_sum, noise_factor, peak_shift, noise_window):
    noise_mean = noise_sum >> (5 + noise_window)
    return max(min(POWER_MAX, (noise_mean * noise_factor) >> 3), peak_power >> peak_shift)


# ALIGNMENT AND SEARCH

def aligned_sample(samples, antenna, tap, offset):
    source = tap + offset
    if 0 <= tap < TAPS and 0 <= source < TAPS and source < len(samples):
        return samples[source][antenna]
    return (0, 0)


def aligned_tap(samples, tap, offsets):
    return tuple(aligned_sample(samples, a, tap, offsets[a]) for a in range(ANTENNAS))


def aligned_powers(taps, offsets):
    samples = frame_samples(taps)
    return [tap_power(aligned_tap(samples, n, offsets)) for n in range(TAPS)]


def candidates(powers, thr):
    result = []
    for n in range(TAPS):
        previous = powers[n - 1] if n > 0 else 0
        following = powers[n + 1] if n < TAPS - 1 else 0
        if powers[n] > thr and powers[n] > previous and powers[n] >= following:
            result.append(n)
    return result


def first_crossing(powers, thr):
    """Earliest aligned tap above the threshold, or None."""
    return next((n for n in range(TAPS) if powers[n] > thr), None)


def path_list(powers, thr):
    """Entry 0 the threshold crossing, entries 1 to 3 the strongest candidates after it (ties to the earlier tap)."""
    first = first_crossing(powers, thr)
    chosen = []
    if first is not None:
        later = [n for n in candidates(powers, thr) if n > first]
        chosen = [first] + sorted(later, key=lambda n: (-powers[n], n))[:ENTRIES - 1]
    entries = [Path(True, n, powers[n]) for n in chosen]
    return entries + [Path(False, 0, 0)] * (ENTRIES - len(entries))


# COVARIANCE

def scale_shift(peak_mag):
    return max(0, bitlen(peak_mag) - 11)


def covariance(taps, offsets, delay, shift):
    samples = frame_samples(taps)
    diag = [0] * ANTENNAS
    cross_re = [0] * len(PAIRS)
    cross_im = [0] * len(PAIRS)
    for t in range(delay - 2, delay + 3):
        scaled = [(i >> shift, q >> shift) for i, q in aligned_tap(samples, t, offsets)]
        for i, q in scaled:
            _check(i, 12, True, "scaled I")
            _check(q, 12, True, "scaled Q")
        for a, (i, q) in enumerate(scaled):
            diag[a] += i * i + q * q
        for k, (first, second) in enumerate(PAIRS):
            i1, q1 = scaled[first]
            i2, q2 = scaled[second]
            cross_re[k] += i1 * i2 + q1 * q2
            cross_im[k] += q1 * i2 - i1 * q2
    for a in range(ANTENNAS):
        _check(diag[a], 26, False, "diagonal")
    for k in range(len(PAIRS)):
        _check(cross_re[k], 28, True, "Re R")
        _check(cross_im[k], 28, True, "Im R")
    return Covariance(tuple(diag), tuple(cross_re), tuple(cross_im))


# CALIBRATION AND PHASE

def normalize(re, im):
    shift = max(0, bitlen(max(abs(re), abs(im))) - 15)
    return _check(re >> shift, 16, True, "nr"), _check(im >> shift, 16, True, "ni")


def calibration_weight(cal_re_i, cal_im_i, cal_re_j, cal_im_j):
    wr = (cal_re_i * cal_re_j + cal_im_i * cal_im_j) >> 10
    wi = (cal_im_i * cal_re_j - cal_re_i * cal_im_j) >> 10
    return _check(wr, 15, True, "wr"), _check(wi, 15, True, "wi")


def calibrated_term(nr, ni, wr, wi):
    zr = (nr * wr - ni * wi) >> 12
    zi = (nr * wi + ni * wr) >> 12
    return _check(zr, 19, True, "zr"), _check(zi, 19, True, "zi")


def cordic(y, x):
    """Angle of (x, y) as a signed 16-bit binary angle."""
    x = wrap(x, CORDIC_WIDTH)
    y = wrap(y, CORDIC_WIDTH)
    angle = 0
    if x < 0:
        x = wrap(-x, CORDIC_WIDTH)
        y = wrap(-y, CORDIC_WIDTH)
        angle = 32768
    for i, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
        angle &= 0xFFFF
    return wrap(angle, 16)


def pair_phases(cov, cal_re, cal_im):
    phases = []
    for k, (i, j) in enumerate(PAIRS):
        nr, ni = normalize(cov.cross_re[k], cov.cross_im[k])
        wr, wi = calibration_weight(cal_re[i], cal_im[i], cal_re[j], cal_im[j])
        zr, zi = calibrated_term(nr, ni, wr, wi)
        phases.append(cordic(zi, zr))
    return phases


# UNWRAPPING AND FIT

def unwrap(phases):
    """Unwrapped phases in pair order and the closure residual."""
    phi01, phi02, phi03, phi12, phi13, phi23 = phases
    r02 = wrap(phi01 + phi12, UNWRAP_WIDTH)
    r13 = wrap(phi12 + phi23, UNWRAP_WIDTH)
    r03 = wrap(phi01 + phi12 + phi23, UNWRAP_WIDTH)
    e02 = wrap(phi02 - r02, 16)
    e13 = wrap(phi13 - r13, 16)
    e03 = wrap(phi03 - r03, 16)
    unwrapped = (
        phi01,
        _check(r02 + e02, UNWRAP_WIDTH, True, "u02"),
        _check(r03 + e03, UNWRAP_WIDTH, True, "u03"),
        phi12,
        _check(r13 + e13, UNWRAP_WIDTH, True, "u13"),
        phi23,
    )
    return unwrapped, max(abs(e02), abs(e13), abs(e03))


def least_squares(unwrapped, geom_u, geom_v):
    u = sum(g * p for g, p in zip(geom_u, unwrapped)) >> 16
    v = sum(g * p for g, p in zip(geom_v, unwrapped)) >> 16
    return u, v


def clamp(value, low, high):
    return max(low, min(high, value))


def isqrt(value):
    return math.isqrt(value)


def direction_angles(u, v):
    """Azimuth and elevation from direction cosines in units of 2^-14."""
    u = clamp(u, -DIRECTION_MAX, DIRECTION_MAX)
    v = clamp(v, -DIRECTION_MAX, DIRECTION_MAX)
    c = isqrt(max(0, (1 << 28) - v * v))
    w = isqrt(max(0, (1 << 28) - u * u - v * v))
    return cordic(u, w), cordic(v, c)


def solve_entry(cov, setting):
    phases = pair_phases(cov, setting.cal_re, setting.cal_im)
    unwrapped, residual = unwrap(phases)
    u, v = least_squares(unwrapped, setting.geom_u, setting.geom_v)
    azimuth, elevation = direction_angles(u, v)
    return Angles(azimuth, elevation, residual)


# REPORT

def energy_code(energy, shift):
    """Logarithmic code of E * 4^shift from bitlen(E) and the two bits after the leading one."""
    if energy == 0:
        return 0
    length = bitlen(energy)
    if length >= 3:
        fraction = (energy >> (length - 3)) & 0x3
    else:
        fraction = (energy << (3 - length)) & 0x3
    return _check(4 * (length + 2 * shift) + fraction, 8, False, "power code")


def path_energy(cov):
    return _check(sum(cov.diag), 28, False, "energy")


def residual_code(residual):
    return min(127, residual >> 8)


def pack_report(valid, frame_error, entry, sequence, delay=0, azimuth=0, elevation=0, power=0, residual=0):
    """Report word from field values (power and residual as codes)."""
    return ((int(valid) & 1) << 63
            | (int(frame_error) & 1) << 62
            | (entry & 0x3) << 60
            | (sequence & 0xF) << 56
            | (delay & 0x1FF) << 47
            | (azimuth & 0xFFFF) << 31
            | (elevation & 0xFFFF) << 15
            | (power & 0xFF) << 7
            | (residual & 0x7F))


def unpack_report(word):
    return {
        "valid": (word >> 63) & 1,
        "frame_error": (word >> 62) & 1,
        "entry": (word >> 60) & 0x3,
        "sequence": (word >> 56) & 0xF,
        "delay": (word >> 47) & 0x1FF,
        "azimuth": wrap(word >> 31, 16),
        "elevation": wrap(word >> 15, 16),
        "power": (word >> 7) & 0xFF,
        "residual": word & 0x7F,
    }


def long_frame(taps):
    """The tap index reached 512 without cir_last."""
    return len(taps) > TAPS


def error_reports(sequence, long=False):
    """Words of a short or long frame, with long_frame in the residual's lowest bit."""
    return [pack_report(0, 1, entry, sequence, residual=int(long)) for entry in range(ENTRIES)]


# NOISE REGISTER

def noise_code(noise_sum, noise_window):
    """Power code of the noise energy of five taps, 5 noise_sum 2^(10 - k) with k = 5 + noise_window."""
    if noise_sum == 0:
        return 0
    return _check(energy_code(5 * noise_sum, 0) + 4 * (5 - noise_window), 8, False, "noise code")


def frame_noise_code(taps, config=None):
    """Noise code of one frame, or None for a short or long frame, which leaves NOISE as it was."""
    noise_window = settings(config).noise_window
    stats = ingest_statistics(taps, noise_window)
    if stats.frame_error:
        return None
    return noise_code(stats.noise_sum, noise_window)


def noise_register(valid, sequence, code):
    return (int(valid) & 1) << 12 | (sequence & 0xF) << 8 | (code & 0xFF)


def stream_noise(frames, config=None, changes=None, first_sequence=0):
    """Core's NOISE after the fourth report word of each of back-to-back frames, from its reset value 0."""
    changes = changes or {}
    current = config
    value = 0
    values = []
    for index, taps in enumerate(frames):
        if index in changes:
            current = changes[index]
        code = frame_noise_code(taps, current)
        if code is not None:
            value = noise_register(1, first_sequence + index, code)
        values.append(value)
    return values


# MEASUREMENT

def measure_detail(taps, config=None, sequence=0, release=BASE_RELEASE):
    """Every intermediate result of one frame, with its four report words."""
    setting = settings(config)
    samples = frame_samples(taps)
    stats = ingest_statistics(samples, setting.noise_window)
    long_frames = release_has(release, LONG_FRAME_RELEASE)
    detail = {"settings": setting, "stats": stats}
    if stats.frame_error:
        detail["words"] = error_reports(sequence, long_frames and long_frame(samples))
        return detail

    thr = threshold(stats.peak_power, stats.noise_sum, setting.noise_factor, setting.peak_shift, setting.noise_window)
    powers = aligned_powers(samples, setting.offsets)
    paths = path_list(powers, thr)
    shift = scale_shift(stats.peak_mag)
    covariances = []
    angles = []
    words = []
    for entry, path in enumerate(paths):
        if not path.valid:
            covariances.append(None)
            angles.append(None)
            words.append(pack_report(0, 0, entry, sequence))
            continue
        cov = covariance(samples, setting.offsets, path.delay, shift)
        result = solve_entry(cov, setting)
        covariances.append(cov)
        angles.append(result)
        words.append(pack_report(1, 0, entry, sequence, path.delay, result.azimuth, result.elevation,
                                 energy_code(path_energy(cov), shift), residual_code(result.residual)))
    detail.update(threshold=thr, powers=powers, paths=paths, shift=shift, covariances=covariances, angles=angles,
                  words=words)
    return detail


def measure(taps, config=None, sequence=0, release=BASE_RELEASE):
    """Four report words of one frame."""
    return measure_detail(taps, config, sequence, release)["words"]


def stream_reports(frames, config=None, changes=None, first_sequence=0, release=BASE_RELEASE):
    """Report words of back-to-back frames; changes maps a frame index to the configuration used from it on."""
    changes = changes or {}
    current = config
    words = []
    for index, taps in enumerate(frames):
        if index in changes:
            current = changes[index]
        words.extend(measure(taps, current, (first_sequence + index) & 0xF, release))
    return words


# RECORD PACKING FOR UNIT TEST VECTORS

def pack_fields(fields):
    """Concatenate (value, width) pairs, first pair at the most significant end."""
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_config(setting):
    fields = [(setting.noise_factor, 8), (setting.peak_shift, 4), (setting.noise_window, 2)]
    fields += [(setting.offsets[a], 6) for a in reversed(range(ANTENNAS))]
    fields += [(setting.cal_re[a], 12) for a in reversed(range(ANTENNAS))]
    fields += [(setting.cal_im[a], 12) for a in reversed(range(ANTENNAS))]
    fields += [(setting.geom_u[k], 16) for k in reversed(range(len(PAIRS)))]
    fields += [(setting.geom_v[k], 16) for k in reversed(range(len(PAIRS)))]
    return pack_fields(fields)


def pack_stats(stats):
    return pack_fields([(stats.peak_power, 24), (stats.noise_sum, 32), (stats.peak_mag, 17),
                        (int(stats.frame_error), 1)])


def pack_path(path):
    return pack_fields([(int(path.valid), 1), (path.delay, 9), (path.power, 24)])


def pack_covariance(cov):
    fields = [(cov.diag[a], 26) for a in reversed(range(ANTENNAS))]
    fields += [(cov.cross_re[k], 28) for k in reversed(range(len(PAIRS)))]
    fields += [(cov.cross_im[k], 28) for k in reversed(range(len(PAIRS)))]
    return pack_fields(fields)


def pack_angles(angles):
    return pack_fields([(angles.azimuth, 16), (angles.elevation, 16), (angles.residual, 16)])
