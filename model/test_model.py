# ==============================================================================
# test_model.py
# Self-checks of the reference model against floating point
# ==============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfp_model as model
import gen_cases

TWIDDLE = model.twiddle_table()

FFT_TOLERANCE       = 4       # LSB per component
CORDIC_TOLERANCE    = 4       # phase LSB
MAGNITUDE_TOLERANCE = 1e-3    # relative to 1.6468 |C|
DELAY_TOLERANCE     = 0.02    # samples
CORDIC_GAIN         = 1.6468

QUARTER_TURN = 16384


def random_block(seed, amplitude):
    rng = np.random.default_rng(seed)
    values = rng.integers(-amplitude, amplitude + 1, size=(model.N_BINS, 2))
    return [(int(re), int(im)) for re, im in values]


def as_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs])


def line_baseline(slope_lsb, weight=40000, count=model.N_BAND):
    phases = [(slope_lsb * i) & 0xFFFF for i in range(count)]
    weights = [weight] * count
    return phases, weights


# ------------------------------------------------------------------------------
# Tables and primitives
# ------------------------------------------------------------------------------

def test_twiddle_table():
    assert len(TWIDDLE) == 256
    assert TWIDDLE[0] == 0x0000_7FFF
    assert TWIDDLE[128] == 0x8000_0000
    for t, word in enumerate(TWIDDLE):
        real, imag = model.unpack_complex(word)
        angle = 2.0 * math.pi * t / 512
        assert abs(real - 32768 * math.cos(angle)) <= 1.0
        assert abs(imag + 32768 * math.sin(angle)) <= 0.5


def test_cordic_angle_table():
    expected = [round(math.atan(2.0 ** -k) * 65536 / (2 * math.pi)) for k in range(16)]
    assert list(model.CORDIC_ANGLES) == expected


def test_primitives():
    assert model.round15(3 << 14) == 2
    assert model.round15(-(1 << 14)) == 0
    assert model.round15(-(1 << 14) - 1) == -1
    assert model.bitrev9(1) == 256
    assert model.bitrev9(37) == 328
    assert model.quot(-7, 2) == -3
    assert model.quot(7, -2) == -3
    assert model.sat32(1 << 40) == (1 << 31) - 1


# ------------------------------------------------------------------------------
# FFT, MULT and IFFT
# ------------------------------------------------------------------------------

def test_fft_matches_numpy():
    for seed, amplitude, schedule in ((1, 8000, 0x1FF), (2, 1000, 0x1F8)):
        samples = random_block(seed, amplitude)
        saturator = model.Saturator()
        spectrum = as_complex(model.fft(model.load(samples), schedule, TWIDDLE, saturator))
        reference = np.fft.fft(as_complex(samples)) / 2 ** bin(schedule).count("1")
        assert not saturator.overflow
        assert np.max(np.abs(spectrum.real - reference.real)) <= FFT_TOLERANCE
        assert np.max(np.abs(spectrum.imag - reference.imag)) <= FFT_TOLERANCE


def test_ifft_output_is_bit_reversed():
    spectrum = random_block(3, 3000)
    saturator = model.Saturator()
    stored = model.ifft(spectrum, 0x1FF, TWIDDLE, saturator)
    by_lag = as_complex([stored[model.bitrev9(n)] for n in range(model.N_BINS)])
    reference = np.fft.ifft(as_complex(spectrum))
    assert np.max(np.abs(by_lag.real - reference.real)) <= FFT_TOLERANCE
    assert np.max(np.abs(by_lag.imag - reference.imag)) <= FFT_TOLERANCE


def test_mult_band_mapping():
    spectrum = [(1000, 0)] * model.N_BINS
    replica = [model.pack_complex(0, 16384)] * model.N_BAND
    product = model.mult(spectrum, replica, 500, model.Saturator())
    assert product[500] == (0, -500)
    assert product[243] == (0, -500)
    assert product[244] == (0, 0)
    assert product[499] == (0, 0)


def test_chirp_correlation_peaks_at_lag():
    lag = 37
    b0 = gen_cases.NORMAL_CONFIG.band_start
    replica = gen_cases.replica_table(b0)
    signal = 8000 * np.concatenate([np.zeros(lag), gen_cases.chirp(),
                                    np.zeros(512 - lag - gen_cases.CHIRP_LENGTH)])
    samples = [(int(round(v.real)), int(round(v.imag))) for v in signal]
    result = model.element_frame(samples, replica, b0, 0x1F8, 0x1F0, TWIDDLE)

    power = [re * re + im * im for re, im in result["ifft"]]
    assert result["peak_lag"] == lag
    assert power.index(max(power)) == model.bitrev9(lag)
    assert power[lag] < max(power) // 4
    assert result["peak_power"] == max(power)
    assert result["peak_to_mean"] == (max(power) << 15) // sum(power)
    assert not result["overflow"]

    # Floating point correlation over the same band
    spectrum = np.fft.fft(signal) / 2 ** 6
    mask = np.zeros(512)
    mask[(b0 + np.arange(256)) % 512] = 1
    reference_replica = np.zeros(512, complex)
    reference_replica[(b0 + np.arange(256)) % 512] = as_complex(
        [model.unpack_complex(word) for word in replica]) / 32768
    correlation = np.fft.ifft(spectrum * np.conj(reference_replica) * mask) * 512 / 2 ** 5
    by_lag = as_complex([result["ifft"][model.bitrev9(n)] for n in range(512)])
    assert np.argmax(np.abs(correlation)) == lag
    assert np.max(np.abs(by_lag - correlation)) <= 0.01 * np.max(np.abs(correlation))


def test_peak_takes_first_maximum():
    bins = [(1, 0)] * 512
    bins[10] = (0, 300)
    bins[20] = (-300, 0)
    lag, power, ratio = model.peak(bins)
    assert lag == model.bitrev9(10)
    assert power == 90000
    assert ratio == (90000 << 15) // (2 * 90000 + 510)


def test_full_scale_input_saturates():
    samples = [(32767, 32767)] * 512
    replica = [model.pack_complex(16384, 0)] * 256
    assert model.element_frame(samples, replica, 0, 0x000, 0x1FF, TWIDDLE)["overflow"]
    assert not model.element_frame(samples, replica, 0, 0x1FF, 0x1FF, TWIDDLE)["overflow"]


# ------------------------------------------------------------------------------
# CORDIC and cross-spectrum
# ------------------------------------------------------------------------------

def test_cordic_phase_and_magnitude():
    # The rounded angle table alone can leave 3.5 LSB of phase error
    rng = np.random.default_rng(5)
    for _ in range(5000):
        magnitude = 2.0 ** rng.uniform(20, 32.4)
        angle = rng.uniform(-math.pi, math.pi)
        c_re = int(round(magnitude * math.cos(angle)))
        c_im = int(round(magnitude * math.sin(angle)))
        x, z = model.cordic(c_re, c_im)
        expected = math.atan2(c_im, c_re) * 65536 / (2 * math.pi)
        error = (z - expected + 32768) % 65536 - 32768
        assert abs(error) <= CORDIC_TOLERANCE
        assert abs(x / (CORDIC_GAIN * math.hypot(c_re, c_im)) - 1) <= MAGNITUDE_TOLERANCE


def test_cordic_extremes_fit_register():
    for c_re, c_im in ((-(1 << 31), 0), (1 << 31, (1 << 31) - 1), (-(1 << 31), -(1 << 31) + 1)):
        x, _ = model.cordic(c_re, c_im)
        assert 0 < x < (1 << 35)
    assert model.cordic(-(1 << 31), 0)[1] == 0x8000


def test_cross_spectrum_fields():
    spectra = [[(0, 0)] * 512 for _ in range(4)]
    spectra[0] = [(2000, 0)] * 512
    spectra[1] = [(0, 2000)] * 512
    cal_values = (0x0100, 0x0200, 0x0300, 0x0400, 0x0500, 0x0600)
    cal0, cal1 = gen_cases.constant_calibration(cal_values)
    pw = model.cross_spectrum(spectra, 0, cal0, cal1, 8)

    phases, weights = model.phase_weight(pw, 0)
    x, z = model.cordic(0, -4_000_000)
    assert phases[0] == (z - 0x0100) & 0xFFFF
    assert abs(phases[0] - (3 * QUARTER_TURN - 0x0100)) <= CORDIC_TOLERANCE
    assert weights[0] == min(x >> 8, 0xFFFF)

    empty_phase = sum(model.CORDIC_ANGLES) & 0xFFFF
    for m in range(1, 6):
        phases, weights = model.phase_weight(pw, m)
        assert weights == [0] * 256
        assert phases[0] == (empty_phase - cal_values[m]) & 0xFFFF


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def test_fit_recovers_line():
    rng = np.random.default_rng(9)
    delay = 7.3
    slope_lsb = -128 * delay
    phases = [int(round(1000 + slope_lsb * i + rng.normal(0, 20))) & 0xFFFF for i in range(256)]
    weights = [30000] * 256
    result = model.fit_baseline(phases, weights, 1, 0x2000)
    assert not result["no_fit"]
    assert result["count"] == 256
    assert abs(result["slope"] / -32768 - delay) <= DELAY_TOLERANCE


def test_fit_recovers_element_delay():
    b0 = gen_cases.NORMAL_CONFIG.band_start
    replica = gen_cases.replica_table(b0)
    delays = (200.0, 210.35)
    spectra = []
    for delay in delays:
        signal = gen_cases.delayed_ping(delay, 8000.0, 512)
        samples = [(int(round(v.real)), int(round(v.imag))) for v in signal]
        spectra.append(model.element_frame(samples, replica, b0, 0x1F8, 0x1F0, TWIDDLE)["Y"])
    spectra += [spectra[0], spectra[0]]
    cal0, cal1 = gen_cases.constant_calibration((0,) * 6)
    pw = model.cross_spectrum(spectra, b0, cal0, cal1, 7)
    result = model.fit(pw, 1024, 0x2000)[0]
    assert not result["no_fit"]
    assert abs(result["slope"] / -32768 - (delays[0] - delays[1])) <= DELAY_TOLERANCE


def test_zero_weight_bin_does_not_slip():
    # 40 us of delay advances the phase 1280 LSB a bin
    phases, weights = line_baseline(1280)
    phases[100] = (phases[100] - 32000) & 0xFFFF
    weights[100] = 0

    result = model.fit_baseline(phases, weights, 1, 0x2000)
    assert result == {"no_fit": False, "count": 255, "intercept": 0, "slope": 327680,
                      "intercept_full": 0}

    slipped = model.fit_baseline(phases, weights, 0, 0x2000)
    assert slipped["slope"] != 327680


def test_pass_two_rejects_outliers():
    phases, weights = line_baseline(0)
    phases[10] = round(0.3 * 65536)
    phases[20] = round(-0.4 * 65536) & 0xFFFF
    result = model.fit_baseline(phases, weights, 1, QUARTER_TURN)
    assert result["count"] == 254
    assert result["slope"] == 0
    assert result["intercept"] == 0
    assert not result["no_fit"]


def test_adjacent_outliers_move_reference():
    # Two kept outliers 0.7 turn apart carry the unwrap one turn up
    phases, weights = line_baseline(0)
    phases[10] = round(0.3 * 65536)
    phases[11] = round(-0.4 * 65536) & 0xFFFF
    unwrapped = model.unwrap(phases, weights, 1)
    assert unwrapped[12:] == [65536] * 244
    result = model.fit_baseline(phases, weights, 1, QUARTER_TURN)
    assert result["count"] == 245
    assert result["slope"] != 0


def test_zero_determinant_gives_no_fit():
    phases, weights = line_baseline(500, weight=100)
    empty = model.fit_baseline(phases, weights, 1024, 0x2000)
    assert empty == {"no_fit": True, "count": 0, "intercept": 0, "slope": 0,
                     "intercept_full": 0}

    weights = [0] * 256
    weights[77] = 40000
    single = model.fit_baseline(phases, weights, 1024, 0x2000)
    assert single["no_fit"] and single["count"] == 1

    phases = [0] * 256
    phases[255] = 1000
    weights = [0] * 256
    weights[0] = weights[255] = 40000
    second_pass = model.fit_baseline(phases, weights, 1024, 0)
    assert second_pass["no_fit"] and second_pass["count"] == 1
    assert second_pass["slope"] == 0 and second_pass["intercept"] == 0


# ------------------------------------------------------------------------------
# Records and stream
# ------------------------------------------------------------------------------

def test_record_layout():
    element = {"overflow": True, "peak_lag": 0x1A5, "peak_to_mean": 0xBEEF,
               "peak_power": 0x8765_4321}
    baseline = {"no_fit": False, "count": 256, "intercept": 0x1234, "slope": -2}
    words = model.records(0x1_2345, 70000, 0x181, True, [element] * 4, [baseline] * 6)
    assert len(words) == 11
    assert words[0] == (0x2345 << 44) | (0xFFFF << 28) | (0x181 << 19) | 1
    assert words[1] == (1 << 60) | (1 << 59) | (0x1A5 << 50) | (0xBEEF << 34) | 0x8765_4321
    assert words[4] >> 60 == 4
    assert words[5] == (5 << 60) | (256 << 50) | (0x1234 << 34) | 0xFFFF_FFFE
    assert words[10] >> 60 == 10


def test_register_decode():
    config = model.Config.from_registers(*model.REGISTER_DEFAULTS.values())
    assert config == model.Config()
    assert config.registers() == tuple(model.REGISTER_DEFAULTS.values())


def test_stream_trigger_points():
    assert model.trigger_points(511) == []
    assert model.trigger_points(768) == [512, 768]
    assert model.trigger_points(1023) == [512, 768]

    rng = np.random.default_rng(11)
    transfers = [int(v) for v in rng.integers(0, 1 << 62, size=768)]
    transfers = [(v << 64) | v for v in transfers]
    tables = {"twiddle": TWIDDLE, "replica": gen_cases.replica_table(0),
              "cal0": [0] * 256, "cal1": [0] * 256}
    configs = [model.Config(), model.Config(band_start=5, weight_floor=300)]
    result = model.run_stream(transfers, configs, tables)

    assert len(result.records) == 22
    _, pw, _, words = model.process_frame(transfers[256:768], configs[1], tables, 1)
    assert result.records[11:] == words
    assert result.pw == pw
    assert (result.records[11] >> 19) & 0x1FF == 5
