# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model against direct formulas
# ----------------------------------------------------------------------

import math

import numpy as np
import pytest

from stimulus import SAMPLE_RATE, RotationEqualizer, run_payload, tone_payload
from tru_model import (DEFAULT_BW_TABLE, INTEGRAL_MAX, INTEGRAL_MIN, MASK24, MIXER_TABLE,
                       BandwidthSelect, TruModel, derotate_sample, hold_from_loop_ok,
                       phase_detector, phasor, quarter_table, round_saturate, saturate32, signed)

# X lanes at the angle of the phase-0 mixer phasor, Y lanes constant
START_WORD = (127,) * 4 + (2,) * 4 + (64,) * 4 + (-32,) * 4


def tone_start_phase():
    return math.atan2(2, 127)


def offset_word(frequency_hz):
    return round(frequency_hz / SAMPLE_RATE * 2 ** 24)


# ----------------------------------------------------------------------
# Phase detector
# ----------------------------------------------------------------------

def angle_error(x, y):
    exact = math.atan2(y, x) / (2 * math.pi) * 4096
    return (phase_detector(x, y) - exact + 2048) % 4096 - 2048


def test_cordic_accuracy():
    # 1/2 LSB output rounding, 1.3 LSB of residual angle after ten iterations
    # and the rounding of the angle table stay within 2.5 LSB of 2^-12 turn.
    rng = np.random.default_rng(1)
    worst = 0.0
    for _ in range(20000):
        magnitude = rng.uniform(2 ** 12, 2 ** 19)
        angle = rng.uniform(-math.pi, math.pi)
        x = round(magnitude * math.cos(angle))
        y = round(magnitude * math.sin(angle))
        worst = max(worst, abs(angle_error(x, y)))
    assert worst <= 2.5


@pytest.mark.parametrize("x, y", [(100000, 0), (0, 100000), (-100000, 0), (0, -100000),
                                  (-100000, 1), (-100000, -1), (70000, 70000),
                                  (-70000, -70000), (70000, -70000), (-70000, 70000)])
def test_cordic_axes_and_diagonals(x, y):
    assert abs(angle_error(x, y)) <= 2.5


# ----------------------------------------------------------------------
# Phasor tables
# ----------------------------------------------------------------------

def test_mixer_phasor_table():
    assert len(MIXER_TABLE) == 64
    for phase in range(256):
        angle = 2 * math.pi * (phase + 0.5) / 256
        assert phasor(phase, MIXER_TABLE, 6) == (round(127 * math.cos(angle)),
                                                 round(127 * math.sin(angle)))


@pytest.mark.parametrize("width", range(8, 13))
def test_rotator_phasor_table(width):
    table = quarter_table(width, 8)
    scale = (1 << (width - 1)) - 1
    for phase in range(1024):
        angle = 2 * math.pi * (phase + 0.5) / 1024
        assert phasor(phase, table, 8) == (round(scale * math.cos(angle)),
                                           round(scale * math.sin(angle)))


# ----------------------------------------------------------------------
# Derotator rounding and saturation
# ----------------------------------------------------------------------

@pytest.mark.parametrize("total, expected", [
    (255, 0), (256, 1), (-256, 0), (-257, -1), (767, 1), (768, 2),
    (65279, 127), (65280, 127), (70000, 127), (-65536, -128), (-65792, -128),
    (-70000, -128)])
def test_round_saturate(total, expected):
    assert round_saturate(total, 10) == expected


@pytest.mark.parametrize("width", range(8, 13))
def test_derotate_extremes(width):
    table = quarter_table(width, 8)
    peak = table[0]
    assert derotate_sample(-128, -128, peak, peak, width) == (-128, 0)
    assert derotate_sample(127, 127, peak, peak, width) == (127, 0)
    assert derotate_sample(127, -128, peak, -peak, width) == (127, -1)
    for i in (-128, -1, 0, 1, 127):
        for q in (-128, -1, 0, 1, 127):
            scale = 2 ** (width - 1)
            real = (i * peak + (scale >> 1)) // scale
            imaginary = (q * peak + (scale >> 1)) // scale
            assert derotate_sample(i, q, peak, 0, width) == (max(-128, min(127, real)),
                                                             max(-128, min(127, imaginary)))


# ----------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------

def record(model, words, cycles):
    states = []
    model.deskew = words[0]
    for n in range(cycles):
        states.append(dict(error=model.error, integral=model.integral,
                           proportional=model.proportional, tone_phase=model.tone_phase,
                           mixer_phasor=model.mixer_phasor, eq_data=model.eq_data))
        model.step(words[n + 1])
    return states


def first_difference(first, second, name):
    return next(n for n, (a, b) in enumerate(zip(first, second)) if a[name] != b[name])


def test_loop_latency():
    step = 40
    turned = tuple(-q for q in START_WORD[4:8]) + START_WORD[0:4] + START_WORD[8:]
    plain = [START_WORD] * 200
    stepped = plain[:step] + [turned] * (200 - step)
    reference = record(TruModel(START_WORD, delay=16), plain, 150)
    changed = record(TruModel(START_WORD, delay=16), stepped, 150)
    assert first_difference(reference, changed, "error") == step + 10
    assert first_difference(reference, changed, "integral") == step + 12
    assert first_difference(reference, changed, "proportional") == step + 12
    assert first_difference(reference, changed, "tone_phase") == step + 13
    assert first_difference(reference, changed, "mixer_phasor") == step + 15
    # derotation phase 2 cycles, phasor 2 and derotator 3 after the NCO
    assert first_difference(reference, changed, "eq_data") == step + 20


@pytest.mark.parametrize("delay", [8, 9, 300, 1024])
def test_data_latency(delay):
    step = 20
    turned = START_WORD[0:8] + tuple(-value for value in START_WORD[8:])
    plain = [START_WORD] * (delay + 60)
    stepped = plain[:step] + [turned] * (delay + 60 - step)
    reference = record(TruModel(START_WORD, delay=delay), plain, delay + 40)
    changed = record(TruModel(START_WORD, delay=delay), stepped, delay + 40)
    assert first_difference(reference, changed, "eq_data") == step + delay + 5
    assert all(a["tone_phase"] == b["tone_phase"] for a, b in zip(reference, changed))


def test_derotation_phase_path():
    delay = 100
    rng = np.random.default_rng(2)
    words = tone_payload(1200, 1.5e6, rng, start_phase=tone_start_phase(), noise=3.0)
    model = TruModel(START_WORD, delay=delay)
    trace = []
    run_payload(model, words, START_WORD, trace=lambda m: trace.append(
        (m.tracked_phase, m.advance_filtered >> 8, m.derotation_phase, m.derotation_step)))
    for n in range(2, len(trace) - 2):
        tracked = trace[n][0]
        advance = trace[n - 2][1]
        assert trace[n + 2][2] == (tracked - delay * advance) & MASK24
        assert trace[n + 2][3] == advance >> 2


# ----------------------------------------------------------------------
# NCO
# ----------------------------------------------------------------------

def test_nco_registers():
    seed = offset_word(2e6)
    rng = np.random.default_rng(3)
    words = tone_payload(1500, 2.2e6, rng, start_phase=tone_start_phase(), noise=2.0)
    model = TruModel(START_WORD, delay=32, seed=seed)
    trace = []
    run_payload(model, words, START_WORD, trace=lambda m: trace.append(
        (m.integral >> 8, m.proportional, m.frequency, m.tone_phase, m.tracked_phase)))
    for now, following in zip(trace, trace[1:]):
        integral, proportional, _, tone, tracked = now
        assert following[2] == signed(seed + integral, 24)
        assert following[3] == (tone + 4 * (seed + integral) + proportional) & MASK24
        assert following[4] == (tracked + 4 * integral + proportional) & MASK24
    # the integral holds the offset from the seed only
    assert abs(np.mean([t[0] for t in trace[1000:1400]]) - offset_word(0.2e6)) < 10


# ----------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------

@pytest.mark.parametrize("offset", [1e6, -1e6])
def test_lock_at_setting_0(offset):
    # Locked means within one mixer phasor step (16 LSB) from cycle 500 on.
    rng = np.random.default_rng(4)
    words = tone_payload(3000, offset, rng, start_phase=tone_start_phase())
    model = TruModel(START_WORD, delay=64, bw_select=0)
    trace = []
    run_payload(model, words, START_WORD, trace=lambda m: trace.append((m.error, m.integral)))
    errors = [error for error, _ in trace[500:2900]]
    frequency = np.mean([integral >> 8 for _, integral in trace[1000:2900]])
    assert max(abs(error) for error in errors) <= 16
    assert abs(frequency - offset_word(offset)) < 0.01 * abs(offset_word(offset))


def test_integral_saturates_in_filter():
    integral = 0
    delta = TruModel.filter_first_stage(2047, 0, False, 5, 0)[1]
    for _ in range(10):
        integral = saturate32(integral + delta)
    assert integral == INTEGRAL_MAX
    delta = TruModel.filter_first_stage(-2048, 0, False, 5, 0)[1]
    for _ in range(10):
        integral = saturate32(integral + delta)
    assert integral == INTEGRAL_MIN


def test_integral_saturates_in_loop():
    table = ((5, 0, 0, 64),) + DEFAULT_BW_TABLE[1:]
    rng = np.random.default_rng(5)
    words = tone_payload(3000, 20e6, rng, start_phase=tone_start_phase())
    model = TruModel(START_WORD, delay=16, bw_table=table, bw_select=0)
    trace = []
    run_payload(model, words, START_WORD, trace=lambda m: trace.append(m.integral))
    steps = np.diff(np.array(trace, dtype=np.int64))
    assert INTEGRAL_MAX in trace or INTEGRAL_MIN in trace
    assert np.abs(steps).max() <= 2048 << 18


def test_hold_from_loop_ok():
    loop_ok = [False] * 5 + [True] * 40 + [False] + [True] * 40
    hold = hold_from_loop_ok(loop_ok)
    assert [n for n, held in enumerate(hold) if not held] == (list(range(37, 46))
                                                              + list(range(78, 86)))


def test_hold_freezes_loop():
    # The first stage is held at once, so the integral takes one more step.
    rng = np.random.default_rng(7)
    words = tone_payload(600, 1e6, rng, start_phase=tone_start_phase())
    model = TruModel(START_WORD, delay=16)
    model.deskew = words[0]
    for n in range(300):
        model.step(words[n + 1], True, 300)
    model.step(words[301], True, 300, hold=True)
    integral = model.integral
    count = model.bandwidth.count
    for n in range(301, 500):
        model.step(words[n + 1], True, 300, hold=True)
        assert model.proportional == 0
        assert model.integral == integral
        assert model.bandwidth.count == count


def jumping_words(rng, spread, count):
    words = []
    for phase in rng.uniform(-spread, spread, count):
        x_in_phase = [int(round(100 * np.cos(phase)))] * 4
        x_quadrature = [int(round(100 * np.sin(phase)))] * 4
        words.append(tuple(x_in_phase + x_quadrature) + tuple(int(v) for v in rng.integers(-128, 128, 8)))
    return words


def test_setting_change_reaches_filter():
    # A full-scale tone whose phase jumps at random within 40 degrees of
    # its mean in every word gives a variance far above every limit, so
    # setting 7 is chosen after two windows.
    rng = np.random.default_rng(8)
    words = jumping_words(rng, np.radians(40), 2200)
    model = TruModel(START_WORD, delay=16, bw_fixed=False)
    model.deskew = words[0]
    trace = []
    for n in range(2150):
        trace.append((model.error, model.proportional_1))
        model.step(words[n + 1])
    effective = 2 * 1024 - 1 + 8
    assert model.bandwidth.changes == [(effective, 0, 7)]
    for n in range(effective - 20, effective + 20):
        kp = DEFAULT_BW_TABLE[7 if n >= effective else 0][0]
        assert trace[n + 1][1] == (trace[n][0] << 12) >> kp


def test_random_phase_pauses_loop():
    # With its phase drawn anew over the whole turn in every word, the tone
    # is taken for noise: the loop stays paused and no window ends.
    rng = np.random.default_rng(8)
    words = jumping_words(rng, np.pi, 2200)
    model = TruModel(START_WORD, delay=16, bw_fixed=False)
    model.deskew = words[0]
    integrals = []
    for n in range(2150):
        model.step(words[n + 1])
        integrals.append(model.integral)
    # the pipeline still carries the start word's errors up to cycle 12
    assert len(set(integrals[12:])) == 1
    assert model.bandwidth.changes == []


# ----------------------------------------------------------------------
# Residual split
# ----------------------------------------------------------------------

class IntegralOnlyCorrection(TruModel):
    """Delay correction from the integral frequency alone."""

    def nco_next(self):
        frequency, tone_phase, tracked_phase, _ = super().nco_next()
        advance = signed(4 * (self.integral >> 8), 24)
        advance_filtered = self.advance_filtered + (((advance << 8) - self.advance_filtered) >> 10)
        return frequency, tone_phase, tracked_phase, advance_filtered


def residual_run(model_class, delay, setting=1, r0=455, start=3000, count=40000):
    rng = np.random.default_rng(6)
    words = tone_payload(count, 0.0, rng, start_phase=tone_start_phase())
    model = model_class(START_WORD, delay=delay, bw_select=setting)
    _, residuals = run_payload(model, words, START_WORD,
                               residual_source=RotationEqualizer(r0, start))
    # the last words depend on the quiet word after the payload
    return np.array([value for _, value in residuals[start:count - delay - 20]])


def split(setting, r0=455):
    _, ki, kr, _ = DEFAULT_BW_TABLE[setting]
    return r0 / (1 + 2 ** (ki - kr))


@pytest.mark.parametrize("delay", [256, 1024])
def test_residual_settles_at_split(delay):
    residual = residual_run(TruModel, delay)
    assert abs(residual[-3000:].mean() - split(1)) <= 1.5
    assert np.abs(residual[-5000:]).max() <= split(1) + 8


@pytest.mark.parametrize("delay", [256, 1024])
def test_residual_grows_with_integral_only_correction(delay):
    residual = residual_run(IntegralOnlyCorrection, delay)
    assert np.abs(residual[-3000:]).mean() > 4 * split(1)
    assert np.abs(residual).max() >= 2047


# ----------------------------------------------------------------------
# Bandwidth select
# ----------------------------------------------------------------------

def window_of(amplitude):
    return [amplitude if n % 2 else -amplitude for n in range(1024)]


def test_variance_and_candidate():
    select = BandwidthSelect(DEFAULT_BW_TABLE)
    for amplitude, candidate in ((7, 0), (8, 0), (9, 1), (16, 2), (30, 4), (40, 5), (300, 7)):
        for n, error in enumerate(window_of(amplitude)):
            select.count_error(error, False, n)
        assert select.variance == amplitude * amplitude
        assert select.candidate == candidate


def test_variance_counts_only_hold_low_and_removes_mean():
    select = BandwidthSelect(DEFAULT_BW_TABLE)
    for n in range(3000):
        select.count_error(500 if n % 3 == 0 else 100, n % 3 == 0, n)
    assert select.count == 2000 - 1024
    assert select.variance == 0


def test_hysteresis():
    select = BandwidthSelect(DEFAULT_BW_TABLE)
    cycle = 0
    settings = []
    previous = 0
    for amplitude in (16, 16, 16, 30, 30, 30, 30, 30, 8, 30, 8, 8):
        for error in window_of(amplitude):
            select.count_error(error, False, cycle)
            cycle += 1
        last = cycle - 1
        assert select.setting(last + 7) == previous
        previous = select.setting(last + 8)
        settings.append(previous)
    assert settings == [0, 2, 2, 2, 2, 4, 4, 4, 4, 4, 4, 0]
