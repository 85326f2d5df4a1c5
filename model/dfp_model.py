# ==============================================================================
# dfp_model.py
# Bit-exact reference model of Trancoso-DFP
# ==============================================================================

import math
from dataclasses import dataclass, field

N_BINS      = 512
N_BAND      = 256
N_ELEMENTS  = 4
N_BASELINES = 6
N_STAGES    = 9

BASELINES = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
                 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_WIDTH  = 36

REGISTER_DEFAULTS = {
    "BAND":      0x0000_0000,
    "FFT_SHIFT": 0x01FF_01FF,
    "WEIGHT":    0x0001_0010,
    "RESIDUAL":  0x0000_2000,
}


# ------------------------------------------------------------------------------
# Arithmetic primitives
# ------------------------------------------------------------------------------

def round15(value):
    return (value + (1 << 14)) >> 15


def wrap_signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def sext16(value):
    return wrap_signed(value, 16)


def bitrev9(address):
    result = 0
    for bit in range(9):
        result |= ((address >> bit) & 1) << (8 - bit)
    return result


def quot(numerator, denominator):
    magnitude = abs(numerator) // abs(denominator)
    return magnitude if (numerator < 0) == (denominator < 0) else -magnitude


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


# sat16 with sticky overflow
class Saturator:
    def __init__(self):
        self.overflow = False

    def sat16(self, value):
        if value > 32767:
            self.overflow = True
            return 32767
        if value < -32768:
            self.overflow = True
            return -32768
        return value

    def scale(self, value, halve):
        if halve:
            value = (value + 1) >> 1
        return self.sat16(value)


# ------------------------------------------------------------------------------
# Word packing
# ------------------------------------------------------------------------------

def pack_complex(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_complex(word):
    return sext16(word & 0xFFFF), sext16((word >> 16) & 0xFFFF)


def pack_transfer(words):
    value = 0
    for element, word in enumerate(words):
        value |= (word & 0xFFFF_FFFF) << (32 * element)
    return value


def unpack_transfer(value):
    return [(value >> (32 * element)) & 0xFFFF_FFFF for element in range(N_ELEMENTS)]


def twiddle_table():
    table = []
    for t in range(N_BAND):
        angle = 2.0 * math.pi * t / N_BINS
        real = min(round(32768.0 * math.cos(angle)), 32767)
        imag = min(round(-32768.0 * math.sin(angle)), 32767)
        table.append(pack_complex(real, imag))
    return table


# ------------------------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------------------------

@dataclass
class Config:
    band_start:         int = 0
    forward_shift:      int = 0x1FF
    inverse_shift:      int = 0x1FF
    weight_shift:       int = 16
    weight_floor:       int = 1
    residual_threshold: int = 0x2000

    @classmethod
    def from_registers(cls, band, fft_shift, weight, residual):
        return cls(band_start=band & 0x1FF,
                   forward_shift=fft_shift & 0x1FF,
                   inverse_shift=(fft_shift >> 16) & 0x1FF,
                   weight_shift=weight & 0x1F,
                   weight_floor=(weight >> 16) & 0xFFFF,
                   residual_threshold=residual & 0xFFFF)

    def registers(self):
        return (self.band_start & 0x1FF,
                (self.forward_shift & 0x1FF) | ((self.inverse_shift & 0x1FF) << 16),
                (self.weight_shift & 0x1F) | ((self.weight_floor & 0xFFFF) << 16),
                self.residual_threshold & 0xFFFF)


# ------------------------------------------------------------------------------
# Element phases
# ------------------------------------------------------------------------------

def load(samples):
    bins = [(0, 0)] * N_BINS
    for n, sample in enumerate(samples):
        bins[bitrev9(n)] = (int(sample[0]), int(sample[1]))
    return bins


def fft(bins, forward_shift, twiddle, saturator):
    bins = list(bins)
    for s in range(N_STAGES):
        h = 1 << s
        halve = (forward_shift >> s) & 1
        for j in range(N_BAND):
            p = j % h
            g = j // h
            a = 2 * h * g + p
            b = a + h
            w_re, w_im = unpack_complex(twiddle[p << (8 - s)])
            a_re, a_im = bins[a]
            b_re, b_im = bins[b]
            t_re = round15(w_re * b_re - w_im * b_im)
            t_im = round15(w_re * b_im + w_im * b_re)
            bins[a] = (saturator.scale(a_re + t_re, halve), saturator.scale(a_im + t_im, halve))
            bins[b] = (saturator.scale(a_re - t_re, halve), saturator.scale(a_im - t_im, halve))
    return bins


def mult(bins, replica, band_start, saturator):
    product = []
    for k in range(N_BINS):
        i = (k - band_start) % N_BINS
        if i >= N_BAND:
            product.append((0, 0))
            continue
        x_re, x_im = bins[k]
        r_re, r_im = unpack_complex(replica[i])
        product.append((saturator.sat16(round15(x_re * r_re + x_im * r_im)),
                        saturator.sat16(round15(x_im * r_re - x_re * r_im))))
    return product


def ifft(bins, inverse_shift, twiddle, saturator):
    bins = list(bins)
    for s in range(N_STAGES):
        h = 1 << (8 - s)
        halve = (inverse_shift >> s) & 1
        for j in range(N_BAND):
            p = j % h
            g = j // h
            a = 2 * h * g + p
            b = a + h
            w_re, w_im = unpack_complex(twiddle[p << s])
            a_re, a_im = bins[a]
            b_re, b_im = bins[b]
            d_re = a_re - b_re
            d_im = a_im - b_im
            bins[a] = (saturator.scale(a_re + b_re, halve), saturator.scale(a_im + b_im, halve))
            bins[b] = (saturator.scale(round15(d_re * w_re + d_im * w_im), halve),
                       saturator.scale(round15(d_im * w_re - d_re * w_im), halve))
    return bins


def peak(bins):
    best_address = 0
    best_power = -1
    total = 0
    for address, (real, imag) in enumerate(bins):
        power = real * real + imag * imag
        total += power
        if power > best_power:
            best_power = power
            best_address = address
    ratio = (best_power << 15) // total if total else 0
    return bitrev9(best_address), best_power, ratio


def element_frame(samples, replica, b0, forward_shift, inverse_shift, twiddle=None):
    if twiddle is None:
        twiddle = twiddle_table()
    saturator = Saturator()

    spectrum    = fft(load(samples), forward_shift, twiddle, saturator)
    product     = mult(spectrum, replica, b0, saturator)
    correlation = ifft(product, inverse_shift, twiddle, saturator)
    peak_lag, peak_power, peak_to_mean = peak(correlation)

    return {
        "X":            spectrum,
        "Y":            product,
        "ifft":         correlation,
        "peak_lag":     peak_lag,
        "peak_power":   peak_power,
        "peak_to_mean": peak_to_mean,
        "overflow":     saturator.overflow,
    }


# ------------------------------------------------------------------------------
# Cross-spectrum and CORDIC
# ------------------------------------------------------------------------------

def cordic(c_re, c_im):
    if c_re < 0:
        x, y, z = -c_re, -c_im, 0x8000
    else:
        x, y, z = c_re, c_im, 0
    x = wrap_signed(x, CORDIC_WIDTH)
    y = wrap_signed(y, CORDIC_WIDTH)

    for k, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        x = wrap_signed(x, CORDIC_WIDTH)
        y = wrap_signed(y, CORDIC_WIDTH)
        z &= 0xFFFF
    return x, z


def calibration(cal0, cal1, m, i):
    word = (cal0, cal1)[m // 3][i]
    return (word >> (16 * (m % 3))) & 0xFFFF


def cross_spectrum(spectra, b0, cal0, cal1, weight_shift):
    pw = [[0] * N_BAND for _ in range(3)]
    for i in range(N_BAND):
        k = (b0 + i) % N_BINS
        for m, (first, second) in enumerate(BASELINES):
            yi_re, yi_im = spectra[first][k]
            yj_re, yj_im = spectra[second][k]
            c_re = yi_re * yj_re + yi_im * yj_im
            c_im = yi_im * yj_re - yi_re * yj_im
            magnitude, angle = cordic(c_re, c_im)
            phase = (angle - calibration(cal0, cal1, m, i)) & 0xFFFF
            weight = min(magnitude >> weight_shift, 0xFFFF)
            pw[m // 2][i] |= (phase | (weight << 16)) << (32 * (m % 2))
    return pw


def phase_weight(pw, m):
    phases = []
    weights = []
    for word in pw[m // 2]:
        half = (word >> (32 * (m % 2))) & 0xFFFF_FFFF
        phases.append(half & 0xFFFF)
        weights.append(half >> 16)
    return phases, weights


# ------------------------------------------------------------------------------
# Weighted line fit
# ------------------------------------------------------------------------------

def unwrap(phases, weights, weight_floor):
    reference_phase = 0
    reference_value = 0
    unwrapped = []
    for phase, weight in zip(phases, weights):
        value = (reference_value + sext16(phase - reference_phase)) & 0xFF_FFFF
        if weight >= weight_floor:
            reference_value = value
            reference_phase = phase
        unwrapped.append(wrap_signed(value, 24))
    return unwrapped


def solve(bins, unwrapped, weights):
    s0 = s1 = s2 = t0 = t1 = 0
    for i in bins:
        f = weights[i] >> 8
        u = unwrapped[i]
        s0 += f
        s1 += f * i
        s2 += f * i * i
        t0 += f * u
        t1 += f * i * u
    det = s0 * s2 - s1 * s1
    if det == 0:
        return None
    slope = sat32(quot(256 * (s0 * t1 - s1 * t0), det))
    intercept = sat32(quot(s2 * t0 - s1 * t1, det))
    return intercept, slope


def fit_baseline(phases, weights, weight_floor, residual_threshold):
    unwrapped = unwrap(phases, weights, weight_floor)
    kept = [i for i in range(N_BAND) if weights[i] >= weight_floor]

    first = solve(kept, unwrapped, weights)
    if first is None:
        return {"no_fit": True, "count": len(kept), "intercept": 0, "slope": 0,
                "intercept_full": 0}
    intercept, slope = first

    passed = []
    for i in kept:
        residual = wrap_signed(unwrapped[i] - (intercept + ((slope * i) >> 8)), 24)
        if abs(residual) <= residual_threshold:
            passed.append(i)

    second = solve(passed, unwrapped, weights)
    if second is None:
        return {"no_fit": True, "count": len(passed), "intercept": 0, "slope": 0,
                "intercept_full": 0}
    intercept, slope = second
    return {"no_fit": False, "count": len(passed), "intercept": intercept & 0xFFFF,
            "slope": slope, "intercept_full": intercept}


def fit(pw, weight_floor, residual_threshold):
    results = []
    for m in range(N_BASELINES):
        phases, weights = phase_weight(pw, m)
        results.append(fit_baseline(phases, weights, weight_floor, residual_threshold))
    return results


# ------------------------------------------------------------------------------
# Result records
# ------------------------------------------------------------------------------

def frame_record(frame_number, dropped, b0, lockstep):
    return ((frame_number & 0xFFFF) << 44) \
        | (min(dropped, 0xFFFF) << 28) \
        | ((b0 & 0x1FF) << 19) \
        | (1 if lockstep else 0)


def element_record(element, result):
    return ((1 + element) << 60) \
        | ((1 if result["overflow"] else 0) << 59) \
        | ((result["peak_lag"] & 0x1FF) << 50) \
        | ((result["peak_to_mean"] & 0xFFFF) << 34) \
        | (result["peak_power"] & 0xFFFF_FFFF)


def baseline_record(m, result):
    return ((5 + m) << 60) \
        | ((1 if result["no_fit"] else 0) << 59) \
        | ((result["count"] & 0x1FF) << 50) \
        | ((result["intercept"] & 0xFFFF) << 34) \
        | (result["slope"] & 0xFFFF_FFFF)


def records(frame_number, dropped, b0, lockstep, elements, baselines):
    words = [frame_record(frame_number, dropped, b0, lockstep)]
    words += [element_record(e, result) for e, result in enumerate(elements)]
    words += [baseline_record(m, result) for m, result in enumerate(baselines)]
    return words


# ------------------------------------------------------------------------------
# Frame and stream
# ------------------------------------------------------------------------------

@dataclass
class FrameResult:
    number:    int
    trigger:   int
    config:    Config
    elements:  list
    pw:        list
    baselines: list
    records:   list


@dataclass
class StreamResult:
    records: list = field(default_factory=list)
    frames:  list = field(default_factory=list)
    pw:      list = None


def process_frame(window, config, tables, frame_number=0, dropped=0, lockstep=False):
    twiddle = tables["twiddle"]
    elements = []
    for e in range(N_ELEMENTS):
        samples = [unpack_complex(unpack_transfer(value)[e]) for value in window]
        elements.append(element_frame(samples, tables["replica"], config.band_start,
                                      config.forward_shift, config.inverse_shift, twiddle))

    spectra = [result["Y"] for result in elements]
    pw = cross_spectrum(spectra, config.band_start, tables["cal0"], tables["cal1"],
                        config.weight_shift)
    baselines = fit(pw, config.weight_floor, config.residual_threshold)
    words = records(frame_number, dropped, config.band_start, lockstep, elements, baselines)
    return elements, pw, baselines, words


def trigger_points(transfer_count):
    return [n for n in range(N_BINS, transfer_count + 1) if n % N_BAND == 0]


def run_stream(transfers, configs_per_frame, tables):
    result = StreamResult()
    for frame_number, trigger in enumerate(trigger_points(len(transfers))):
        config = configs_per_frame[min(frame_number, len(configs_per_frame) - 1)]
        if not isinstance(config, Config):
            config = Config.from_registers(*config)
        window = transfers[trigger - N_BINS:trigger]
        elements, pw, baselines, words = process_frame(window, config, tables, frame_number)
        result.frames.append(FrameResult(frame_number, trigger, config, elements, pw,
                                         baselines, words))
        result.records += words
        result.pw = pw
    return result
