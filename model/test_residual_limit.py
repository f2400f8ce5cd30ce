# ----------------------------------------------------------------------
# test_residual_limit.py    Residual input of ECO 1 against its faults
# ----------------------------------------------------------------------

import math
from collections import deque

import numpy as np
import pytest

from stimulus import RotationEqualizer, tone_payload
from tru_model import (DEFAULT_BW_TABLE, RESIDUAL_FRACTION, RESIDUAL_LIMIT, TruModel,
                       residual_filter, residual_filter_shift, residual_step, residual_target,
                       signed)

START_WORD = (127,) * 4 + (2,) * 4 + (64,) * 4 + (-32,) * 4
LIMIT = RESIDUAL_LIMIT << RESIDUAL_FRACTION

# Equalizer latency from the eq_data pins to the eq_phase_err pins, the
# bound that the interface sets
EQUALIZER_LATENCY = 64

# Margin of the phase error above its balance for noise and transients
NOISE_MARGIN = 64

FROZEN = pytest.mark.xfail(strict=True, reason="the frozen residual input slips a cycle")
FIRST = pytest.mark.xfail(strict=True, reason="the first version of the ECO fails this case")


def tone_start_phase():
    return math.atan2(2, 127)


def term_units(applied):
    return applied >> 1


# ----------------------------------------------------------------------
# First version of the ECO, kept to show its faults
# ----------------------------------------------------------------------

FIRST_STEPS = ((11, 6), (15, 7), (19, 8), (21, 9), (31, 10))


class FirstVersion(TruModel):
    """Rate limit of 2^-m LSB per valid cycle and no limit on the target.

    The term is zero in every cycle without a valid residual.
    """

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.first_applied = 0

    def residual_next(self, pin, hold, kr):
        valid, residual = pin
        if not valid or hold:
            return 0, self.residual_step, self.residual_filtered
        shift = next(m for highest, m in FIRST_STEPS if kr <= highest)
        step = 1 << (10 - shift)
        difference = (signed(residual, 12) << 10) - self.first_applied
        self.first_applied += max(-step, min(step, difference))
        return (self.first_applied << 8) >> kr, self.residual_step, self.residual_filtered


def make_model(version, setting, delay):
    if version == "eco1":
        return TruModel(START_WORD, delay=delay, bw_select=setting, residual_limit=True)
    if version == "first":
        return FirstVersion(START_WORD, delay=delay, bw_select=setting, residual_limit=False)
    return TruModel(START_WORD, delay=delay, bw_select=setting, residual_limit=False)


# ----------------------------------------------------------------------
# Filter and limit
# ----------------------------------------------------------------------

@pytest.mark.parametrize("kr, shift", [(0, 14), (9, 14), (11, 14), (12, 15), (15, 15), (16, 16),
                                       (19, 16), (20, 17), (21, 17), (22, 18), (23, 18),
                                       (31, 18)])
def test_filter_shift_for_each_kr(kr, shift):
    assert residual_filter_shift(kr) == shift


def test_target_is_limited():
    for residual in range(-2048, 2048):
        expected = max(-RESIDUAL_LIMIT, min(RESIDUAL_LIMIT, residual)) << RESIDUAL_FRACTION
        assert residual_target(residual & 0xFFF) == expected


def test_difference_fits_29_bits():
    # F5: the difference is formed without wrapping from two values within
    # the limit, and the applied residual lies between them.
    rng = np.random.default_rng(20)
    for _ in range(20000):
        filtered = int(rng.integers(-LIMIT, LIMIT + 1))
        residual = int(rng.integers(-2048, 2048))
        valid, target, step, applied = residual_step((True, residual), (False, 0, 0, 0),
                                                     filtered, int(rng.integers(0, 32)), False)
        difference = target - filtered
        assert -(1 << 28) <= difference < (1 << 28)
        assert min(filtered, target) <= applied <= max(filtered, target)
        assert -LIMIT <= applied <= LIMIT
        assert abs(step) < (1 << 27)


@pytest.mark.parametrize("target_residual", [192, 100, 7, 0, -1, -100, -192])
@pytest.mark.parametrize("kr", [9, 23])
def test_filter_reaches_a_constant_target_exactly(target_residual, kr):
    step = (False, 0, 0, 0)
    filtered = 0
    target = target_residual << RESIDUAL_FRACTION
    previous_distance = abs(target)
    for _ in range(40 << residual_filter_shift(kr)):
        step = residual_step((True, target_residual), step, filtered, kr, False)
        filtered = residual_filter(step, filtered, False)
        assert abs(target - filtered) <= previous_distance
        previous_distance = abs(target - filtered)
        if filtered == target:
            break
    assert filtered == target


@pytest.mark.parametrize("kr", range(32))
def test_settled_residual_is_applied_as_release_1_1(kr):
    # F6: once the filter holds a constant residual within the limit, the
    # term equals release 1.1's term for it.
    for residual in range(-RESIDUAL_LIMIT, RESIDUAL_LIMIT + 1, 7):
        model = TruModel(START_WORD, residual_limit=True)
        model.residual_filtered = residual << RESIDUAL_FRACTION
        model.residual_step = residual_step((True, residual), model.residual_step,
                                            model.residual_filtered, kr, False)
        _, _, filtered = model.residual_next((True, residual & 0xFFF), False, kr)
        assert filtered == model.residual_filtered
        term = TruModel.applied_term(model.residual_step[3], kr)
        assert term == TruModel.residual_scale((True, residual), False, kr)


def test_invalid_cycles_and_hold():
    # A1 and F3: from the third cycle without a valid residual on, the
    # target, the filtered and the applied residual keep their values and
    # the term stays. A pause zeroes the term and freezes the rest, so that
    # the term returns unchanged after it.
    model = TruModel(START_WORD, residual_limit=True)
    kr = 9

    def advance(pin, hold):
        model.residual_term = 0 if hold else TruModel.applied_term(model.residual_step[3], kr)
        _, model.residual_step, model.residual_filtered = model.residual_next(pin, hold, kr)

    for _ in range(3000):
        advance((True, 300), False)
    for _ in range(3):
        advance((False, -2048), False)
    term = model.residual_term
    state = (model.residual_step[1:], model.residual_filtered)
    assert term != 0
    for _ in range(1100):
        advance((False, -2048), False)
        assert model.residual_term == term
        assert (model.residual_step[1:], model.residual_filtered) == state

    for _ in range(50):
        advance((True, -2048), True)
        assert model.residual_term == 0
        assert (model.residual_step[1:], model.residual_filtered) == state
    advance((False, 0), False)
    assert model.residual_term == term


def test_frozen_input_is_unchanged():
    model = TruModel(START_WORD, residual_limit=False)
    term, _, _ = model.residual_next((True, -2048), False, 9)
    assert term == TruModel.residual_scale((True, -2048), False, 9)


# ----------------------------------------------------------------------
# Balance of the integral path at the limit
# ----------------------------------------------------------------------

def balance_errors(kr, ki, applied):
    """Phase errors for which the integral input is zero with this applied residual."""
    term = term_units(applied) >> kr
    return [e for e in range(-2048, 2048) if ((e << 18) >> ki) + term == 0]


def balance_bound(ki, kr, limit=RESIDUAL_LIMIT):
    return limit * 2 ** (ki - kr) + max(1, 2 ** (ki - 18))


def check_balance(setting, limit):
    _, ki, kr, _ = DEFAULT_BW_TABLE[setting]
    for applied in (limit << RESIDUAL_FRACTION, -(limit << RESIDUAL_FRACTION)):
        errors = balance_errors(kr, ki, applied)
        assert errors
        assert max(abs(e) for e in errors) + NOISE_MARGIN <= 2047
        assert max(abs(e) for e in errors) <= balance_bound(ki, kr, limit)


@pytest.mark.parametrize("setting", range(8))
def test_balance_at_the_limit(setting):
    # F1: at the limit the balance lies inside the range of e, with room
    # for noise, and within the bound that the specification gives.
    check_balance(setting, RESIDUAL_LIMIT)


@pytest.mark.xfail(strict=True, reason="a limit of 227 LSB asks for e of 2,048 or more at setting 7")
def test_balance_at_a_limit_of_227():
    check_balance(7, 227)


# ----------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------

class LateEqualizer:
    """The rotation equalizer, answering EQUALIZER_LATENCY cycles late."""

    def __init__(self, r0, start, latency=EQUALIZER_LATENCY):
        self.equalizer = RotationEqualizer(r0, start)
        self.line = deque([(False, 0)] * latency)

    def __call__(self, index, word):
        self.line.append(self.equalizer(index, word))
        return self.line.popleft()


def tone_words(seed):
    rng = np.random.default_rng(seed)
    while True:
        yield from tone_payload(20000, 0.0, rng, start_phase=tone_start_phase(), noise=2.0)


def closed_loop(model, count, r0, events=(), gaps=(), seed=31, record=False):
    """Runs the loop with the late equalizer and returns its figures.

    events gives (word index, new r0) and gaps (first word index, length)
    of cycles without a valid residual. The run ends at the first cycle
    slip, seen as a jump of the error by more than half a turn.
    """
    words = tone_words(seed)
    equalizer = LateEqualizer(r0, 600)
    changes = dict(events)
    first = model.delay + 5
    model.deskew = next(words)
    previous = model.error
    result = dict(slip=None, peak=0, errors=[], residuals=[], filtered=[], terms=[])
    for cycle in range(count):
        valid, residual = False, 0
        index = cycle - first
        if index >= 0:
            if index in changes:
                equalizer.equalizer.r0 = changes[index]
            valid, residual = equalizer(index, model.eq_data)
            if any(start <= index < start + length for start, length in gaps):
                valid = False
        model.step(next(words), valid, residual)
        if abs(model.error - previous) > 2048:
            result["slip"] = cycle
            return result
        previous = model.error
        if cycle >= 2000:
            result["peak"] = max(result["peak"], abs(model.error))
        if record:
            result["errors"].append(model.error)
            result["residuals"].append(residual if valid else None)
            if model.residual_limit:
                result["filtered"].append(model.residual_filtered)
            else:
                result["filtered"].append(getattr(model, "first_applied", 0) << 9)
            result["terms"].append(model.residual_term)
    return result


VERSIONS = [pytest.param("eco1"), pytest.param("first", marks=FIRST),
            pytest.param("frozen", marks=FROZEN)]


@pytest.mark.parametrize("version", ["eco1", pytest.param("frozen", marks=FROZEN)])
@pytest.mark.parametrize("r0", [2047, -2048])
@pytest.mark.parametrize("setting", range(8))
def test_full_scale_step(setting, r0, version):
    kp, ki, kr, _ = DEFAULT_BW_TABLE[setting]
    count = (2 << residual_filter_shift(kr)) + 20000
    model = make_model(version, setting, 64)
    result = closed_loop(model, count, r0)
    assert result["slip"] is None, "cycle slip in cycle %d" % result["slip"]
    assert result["peak"] <= balance_bound(ki, kr) + NOISE_MARGIN
    assert model.residual_filtered * np.sign(r0) >= 160 << RESIDUAL_FRACTION


@pytest.mark.parametrize("version", VERSIONS)
def test_offset_beyond_the_balance(version):
    # F1: at setting 0 a held r0 of 2047 is followed by 300 more, so that
    # eq_phase_err steps from about 227 to 527.
    kp, ki, kr, _ = DEFAULT_BW_TABLE[0]
    model = make_model(version, 0, 1024)
    result = closed_loop(model, 60000, 2047, events=[(30000, 2347)])
    assert result["slip"] is None, "cycle slip in cycle %d" % result["slip"]
    assert result["peak"] <= balance_bound(ki, kr) + NOISE_MARGIN


@pytest.mark.parametrize("version", VERSIONS)
def test_valid_gap(version):
    # F3: a settled r0 of -2048 at setting 0, then 1,100 cycles without a
    # valid residual, as after a write of DELAY at d = 1,024.
    kp, ki, kr, _ = DEFAULT_BW_TABLE[0]
    model = make_model(version, 0, 1024)
    result = closed_loop(model, 60000, -2048, gaps=[(30000, 1100)], record=True)
    assert result["slip"] is None, "cycle slip in cycle %d" % result["slip"]
    assert result["peak"] <= balance_bound(ki, kr) + NOISE_MARGIN
    gap = result["terms"][30000 + 1029 + 10:31100 + 1029]
    assert max(gap) == min(gap)


@pytest.mark.parametrize("version, r0", [("eco1", 1004), ("eco1", 777),
                                         pytest.param("first", 1004, marks=FIRST)])
def test_no_limit_cycle_at_setting_7(version, r0):
    # F4: after settling, the filtered residual of the last three windows of
    # 65,536 cycles stays within one LSB, and the mean residual of each
    # window within two LSB of the others. The filter's own noise is far
    # below this, so a wider spread is a limit cycle.
    window = 65536
    model = make_model(version, 7, 1024)
    result = closed_loop(model, 12 * window, r0, record=True)
    assert result["slip"] is None
    filtered = np.array(result["filtered"][-3 * window:]) / (1 << RESIDUAL_FRACTION)
    assert filtered.max() - filtered.min() <= 1.0
    means = []
    for n in range(3):
        part = result["residuals"][(9 + n) * window:(10 + n) * window]
        means.append(np.mean([value for value in part if value is not None]))
    assert max(means) - min(means) <= 2.0


@pytest.mark.parametrize("version", ["eco1", pytest.param("frozen", marks=pytest.mark.xfail(
    strict=True, reason="release 1.1's residual input has no applied residual to give the balance"))])
def test_setting_change_with_a_standing_residual(version):
    # F2: r0 = 50 at setting 0 holds e near -44, and the proportional term
    # drops with the change to setting 7. The loop filter moves that step
    # into the integral, so the loop does not slip.
    model = make_model(version, 0, 1024)

    words = tone_words(32)
    equalizer = LateEqualizer(50, 600)
    first = model.delay + 5
    model.deskew = next(words)
    previous = model.error
    for cycle in range(60000):
        valid, residual = False, 0
        if cycle >= first:
            valid, residual = equalizer(cycle - first, model.eq_data)
        if cycle == 30000:
            model.bw_select = 7
        model.step(next(words), valid, residual)
        assert abs(model.error - previous) <= 2048, "cycle slip in cycle %d" % cycle
        previous = model.error
