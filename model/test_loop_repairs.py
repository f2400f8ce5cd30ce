# ----------------------------------------------------------------------
# test_loop_repairs.py    Bumpless gain changes and the tone-absent pause
# ----------------------------------------------------------------------

import math

import numpy as np
import pytest

from stimulus import SAMPLE_RATE, quantize, tone_payload
from test_residual_limit import START_WORD, LateEqualizer, tone_words
from tru_model import PRESENT_RUN, TruModel

# Cycle slips are counted from this many cycles after a disturbance, so
# that the phase re-acquired after a pause does not count as one
SETTLE = 1000


class Uncompensated(TruModel):
    """A change of kp steps the proportional term of the balance."""

    @staticmethod
    def compensation(balance, pause, kp_kept, kp):
        return 0


class NoPause(TruModel):
    """The loop runs on whatever the detector gives while the tone is absent."""

    def step(self, next_word, residual_valid=False, residual=0, hold=False):
        self.present, self.present_run = True, PRESENT_RUN - 1
        return super().step(next_word, residual_valid, residual, hold)


# ----------------------------------------------------------------------
# Change of setting with a standing residual
# ----------------------------------------------------------------------

def standing_residual_run(model, before, after, events, r0=50, seed=32, hold=()):
    """Closed loop with the late equalizer. events maps a cycle to a
    function of the model, and hold gives (first cycle, length) of hold.
    Returns the slips counted from the first event on."""
    words = tone_words(seed)
    equalizer = LateEqualizer(r0, 600)
    first = model.delay + 5
    model.deskew = next(words)
    previous = model.error
    start = min(events)
    slips = []
    for cycle in range(before + after):
        valid, residual = False, 0
        if cycle >= first:
            valid, residual = equalizer(cycle - first, model.eq_data)
        if cycle in events:
            events[cycle](model)
        held = any(begin <= cycle < begin + length for begin, length in hold)
        model.step(next(words), valid, residual, held)
        if cycle >= start and abs(model.error - previous) > 2048:
            slips.append(cycle)
        previous = model.error
    return slips


def select(setting):
    def change(model):
        model.bw_select = setting
    return change


def table_gains(setting, gains):
    def change(model):
        table = list(model.bw_table)
        table[setting] = tuple(gains) + table[setting][3:]
        model.bw_table = tuple(table)
    return change


@pytest.mark.parametrize("seed", [32, 33])
def test_ctrl_write_keeps_the_loop(seed):
    # r0 = 50 at setting 0 and DELAY 1,024, then CTRL selects setting 7
    model = TruModel(START_WORD, delay=1024, bw_select=0)
    assert standing_residual_run(model, 60000, 400000, {60000: select(7)}, seed=seed) == []


def test_ctrl_write_slips_without_the_compensation():
    model = Uncompensated(START_WORD, delay=1024, bw_select=0)
    assert len(standing_residual_run(model, 60000, 100000, {60000: select(7)})) > 20


@pytest.mark.parametrize("r0", [1000, 1700, -1700])
def test_change_with_a_large_residual(r0):
    # The residual term of the first cycle takes the new kr as well
    model = TruModel(START_WORD, delay=1024, bw_select=0)
    assert standing_residual_run(model, 60000, 60000, {60000: select(7)}, r0=r0) == []


def test_table_write_of_the_entry_in_use():
    # Entry 0 takes the gains of setting 7 and then its own again
    model = TruModel(START_WORD, delay=1024, bw_select=0)
    events = {60000: table_gains(0, (12, 26, 23)), 90000: table_gains(0, (5, 12, 9))}
    assert standing_residual_run(model, 60000, 60000, events) == []


def test_change_during_hold():
    # The change lands inside a hold and is compensated when it ends
    model = TruModel(START_WORD, delay=1024, bw_select=0)
    slips = standing_residual_run(model, 60000, 60000, {60000: select(7)}, hold=[(59990, 20)])
    assert slips == []


def test_automatic_change_keeps_the_loop():
    # A LIMIT of 0 in entry 0 makes the automatic select leave setting 0
    model = TruModel(START_WORD, delay=1024, bw_fixed=False)

    def lower_limit(model):
        table = list(model.bw_table)
        table[0] = table[0][:3] + (0,)
        model.bw_table = tuple(table)
        model.bandwidth.table = model.bw_table

    slips = standing_residual_run(model, 60000, 60000, {60000: lower_limit})
    assert [change for change in model.bandwidth.changes if change[0] > 60000]
    assert slips == []


# ----------------------------------------------------------------------
# Tone absent and back
# ----------------------------------------------------------------------

TONE_OFFSET = 1e-3 * SAMPLE_RATE
TONE_SEED = round(1e-3 * (1 << 24))


def absence_run(model_class, kind, locked, absent, after, seed, noise=20):
    """Tone of 1e-3 turn per sample with an exact seed and the automatic
    setting. The X lanes carry zero or noise of the given rms while absent.
    Returns the integral before the absence and after the run, and the
    slips from SETTLE cycles after the tone's return on."""
    rng = np.random.default_rng(seed)
    total = locked + absent + after
    words = [list(word) for word in tone_payload(total, TONE_OFFSET, rng, noise=2.0)]
    for n in range(locked, locked + absent):
        if kind == "zero":
            words[n][0:8] = [0] * 8
        else:
            words[n][0:8] = [int(v) for v in np.clip(np.round(rng.normal(0, noise, 8)), -128, 127)]
    model = model_class(START_WORD, delay=256, bw_fixed=False, seed=TONE_SEED)
    model.deskew = tuple(words[0])
    previous = model.error
    slips = []
    before = None
    for cycle in range(total - 1):
        model.step(tuple(words[cycle + 1]))
        if cycle == locked - 1:
            before = model.integral
        if cycle > locked + absent + SETTLE and abs(model.error - previous) > 2048:
            slips.append(cycle)
        previous = model.error
    return before, model.integral, slips


def test_zero_input_pauses_the_loop():
    before, after, slips = absence_run(TruModel, "zero", 40000, 60000, 100000, seed=5)
    assert slips == []
    assert abs(after - before) < 1 << 14


def test_zero_input_runs_away_without_the_pause():
    _, after, slips = absence_run(NoPause, "zero", 40000, 60000, 100000, seed=5)
    assert slips or abs(after) > 1 << 24


@pytest.mark.parametrize("absent", [5000, 27612, 60000])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_noise_in_place_of_the_tone(absent, seed):
    before, after, slips = absence_run(TruModel, "noise", 40000, absent, 100000, seed=seed)
    assert slips == []
    assert abs(after - before) < 1 << 16


@pytest.mark.parametrize("noise", [30, 40])
def test_strong_noise_in_place_of_the_tone(noise):
    before, after, slips = absence_run(TruModel, "noise", 40000, 200000, 100000, seed=4, noise=noise)
    assert slips == []
    assert abs(after - before) < 1 << 16


# ----------------------------------------------------------------------
# Weak and noisy tones
# ----------------------------------------------------------------------

DRIFT  = 2e-5
SYMBOL = 80


def drifting_words(count, amplitude, noise, seed):
    """X lanes carry a tone DRIFT turn per sample above the seed's
    frequency, and Y lanes a constant symbol of SYMBOL LSB turned by the
    same offset. Both take one random walk of DRIFT turn rms per sample."""
    rng = np.random.default_rng(seed)
    t = np.arange(4 * count)
    drift = 2 * math.pi * (DRIFT * t + np.cumsum(rng.normal(0.0, DRIFT, t.size)))
    tone = 2 * math.pi * TONE_SEED / (1 << 24) * t + drift
    lanes = (amplitude * np.cos(tone) + rng.normal(0.0, noise, t.size),
             amplitude * np.sin(tone) + rng.normal(0.0, noise, t.size),
             SYMBOL * np.cos(drift),
             SYMBOL * np.sin(drift))
    samples = np.concatenate([quantize(lane).reshape(count, 4) for lane in lanes], axis=1)
    return [tuple(int(v) for v in row) for row in samples]


def symbol_run(amplitude, noise, seed, locked=5000, measured=20000):
    """Setting 0, DELAY 256 and no residual. Returns the rms and the peak
    deviation in degrees of the derotated symbol's phase from its mean, the
    fraction of paused cycles and the slips, all over the measured words."""
    words = drifting_words(locked + measured + 1, amplitude, noise, seed)
    model = TruModel(START_WORD, delay=256, bw_select=0, seed=TONE_SEED)
    model.deskew = words[0]
    previous = model.error
    angles = []
    paused = 0
    slips = []
    for cycle in range(locked + measured):
        model.step(words[cycle + 1])
        if cycle >= locked:
            paused += not (model.present and model.present_run == PRESENT_RUN - 1)
            if abs(model.error - previous) > 2048:
                slips.append(cycle)
            angles.extend(np.arctan2(model.eq_data[12:16], model.eq_data[8:12]))
        previous = model.error

    angles = np.array(angles)
    mean = math.atan2(np.sin(angles).mean(), np.cos(angles).mean())
    deviation = np.degrees((angles - mean + math.pi) % (2 * math.pi) - math.pi)
    return np.sqrt(np.mean(deviation ** 2)), np.abs(deviation).max(), paused / measured, slips


@pytest.mark.parametrize("amplitude", [32, 25])
def test_weak_clean_tone_is_tracked(amplitude):
    # Rounding the symbol and eq_data gives about 1.5 degrees of peak
    # deviation on its own, as a tone of 100 LSB shows, and the loop adds
    # about 0.3 degrees rms at 25 LSB. A loop that stays paused leaves the
    # symbol turning by 1.6 turns over the measured words.
    rms, peak, paused, slips = symbol_run(amplitude, 2.0, seed=amplitude)
    assert slips == []
    assert paused == 0
    assert rms < 1.0
    assert peak < 3.0


def test_noisy_strong_tone_keeps_the_loop_running():
    # With 40 LSB of noise about 2.5e-6 of the errors are taken as absent,
    # mostly for a phase turned by more than a quarter turn, and each pauses
    # the loop for 48 cycles, so about 1e-4 of the cycles are paused. This
    # seed has one such pause.
    rms, peak, paused, slips = symbol_run(100, 40.0, seed=4)
    assert slips == []
    assert paused < 5e-3
    assert rms < 3.0
