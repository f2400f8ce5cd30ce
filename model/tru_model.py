# ----------------------------------------------------------------------
# tru_model.py    Bit-exact model of the phase loop and derotator
# ----------------------------------------------------------------------

import math
from collections import deque

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

MASK24           = (1 << 24) - 1
INTEGRAL_MAX     = (1 << 31) - 1
INTEGRAL_MIN     = -(1 << 31)
CORDIC_ANGLES    = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5)
CORDIC_LAST      = 3

# Iterations of each detector cycle. Every cycle but the last ends in a
# register of the x, y and z vector, and the last in the error register.
CORDIC_STAGES    = ((0, 1), (2, 3), (4, 5), (6, 7), (8,), (9, 10))
CORDIC_REGISTERS = len(CORDIC_STAGES) - 1

WINDOW_LENGTH    = 1024
SETTING_LATENCY  = 8

# An error carries the tone when it moved by a quarter turn or less from
# the error before it and its CORDIC x after iteration 8 reaches TONE_FLOOR.
# The loop pauses unless the error of the cycle and the PRESENT_RUN - 1
# errors before it all carry it.
TONE_FLOOR       = 1 << 13
PRESENT_RUN      = 48

# Residual input. Residuals are carried in units of 2^-31
# turn, RESIDUAL_FRACTION bits below the LSB of eq_phase_err, and the target
# is limited to RESIDUAL_LIMIT LSB. The filtered residual takes 2^-g of its
# distance to the target in each move, with g chosen from KR as in
# RESIDUAL_SHIFTS, and the applied residual adds 2^-RESIDUAL_SHARE of that
# distance to it.
RESIDUAL_FRACTION = 19
RESIDUAL_LIMIT    = 192
RESIDUAL_SHARE    = 4

# Entries are (highest KR, g), in order of KR
RESIDUAL_SHIFTS = (
    (11, 14),
    (15, 15),
    (19, 16),
    (21, 17),
    (31, 18),
)

# Entries are (KP, KI, KR, LIMIT), the reset values of BW_TABLE.
DEFAULT_BW_TABLE = (
    (5,  12, 9,  64),
    (6,  14, 11, 128),
    (7,  16, 13, 256),
    (8,  18, 15, 512),
    (9,  20, 17, 1024),
    (10, 22, 19, 2048),
    (11, 24, 21, 4096),
    (12, 26, 23, 65535),
)


# ----------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate32(value):
    return max(INTEGRAL_MIN, min(INTEGRAL_MAX, value))


def word_to_int(word):
    value = 0
    for byte, sample in enumerate(word):
        value |= (sample & 0xFF) << (8 * byte)
    return value


# ----------------------------------------------------------------------
# Phasor tables
# ----------------------------------------------------------------------

def quarter_table(width, index_bits):
    entries = 1 << index_bits
    scale = (1 << (width - 1)) - 1
    return tuple(round(scale * math.cos((i + 0.5) * math.pi / (2 * entries)))
                 for i in range(entries))


def phasor(phase_top, table, index_bits):
    # phase_top holds the quadrant in its two upper bits and the table index below
    quadrant = phase_top >> index_bits
    i = phase_top & ((1 << index_bits) - 1)
    j = (1 << index_bits) - 1 - i
    if quadrant == 0:
        return table[i], table[j]
    if quadrant == 1:
        return -table[j], table[i]
    if quadrant == 2:
        return -table[i], -table[j]
    return table[j], -table[i]


def sample_phases(phase, step, bits):
    return tuple(((phase + s * step) & MASK24) >> (24 - bits) for s in range(4))


MIXER_TABLE = quarter_table(8, 6)


# ----------------------------------------------------------------------
# Phase detector
# ----------------------------------------------------------------------

def cordic_stage(stage, x, y, z):
    if stage == 0:
        if x >= 0:
            z = 0
        elif y >= 0:
            x, y, z = y, -x, 4096
        else:
            x, y, z = -y, x, -4096
    for i in CORDIC_STAGES[stage]:
        if i == len(CORDIC_ANGLES):
            z = z + CORDIC_LAST if y >= 0 else z - CORDIC_LAST
        elif y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return x, y, signed(z, 14)


def cordic_round(z):
    return signed((z + 2) >> 2, 12)


def tone_present(stage, error, last_error):
    move = signed(error - last_error, 12)
    return stage[0] >= TONE_FLOOR and -1024 <= move <= 1024


def phase_detector(x, y):
    z = 0
    for stage in range(len(CORDIC_STAGES)):
        x, y, z = cordic_stage(stage, x, y, z)
    return cordic_round(z)


# ----------------------------------------------------------------------
# Derotator arithmetic
# ----------------------------------------------------------------------

def round_saturate(total, width):
    value = (total + (1 << (width - 2))) >> (width - 1)
    return max(-128, min(127, value))


def derotate_sample(i, q, c, s, width):
    return (round_saturate(i * c + q * s, width),
            round_saturate(q * c - i * s, width))


# ----------------------------------------------------------------------
# Residual filter
# ----------------------------------------------------------------------

def residual_filter_shift(kr):
    return next(shift for highest, shift in RESIDUAL_SHIFTS if kr <= highest)


def residual_target(residual):
    limited = max(-RESIDUAL_LIMIT, min(RESIDUAL_LIMIT, signed(residual, 12)))
    return limited << RESIDUAL_FRACTION


def residual_step(pin, step, filtered, kr, hold):
    """Step register of the next cycle: valid, target, step and applied residual.

    A cycle without a valid residual, or with hold high, keeps the last
    target.
    """
    valid = pin[0] and not hold
    target = residual_target(pin[1]) if valid else step[1]
    difference = target - filtered
    return (valid, target, difference >> residual_filter_shift(kr),
            filtered + (difference >> RESIDUAL_SHARE))


def residual_filter(step, filtered, hold):
    """Filtered residual of the next cycle, which lands on the target from a
    step of 0 or -1."""
    valid, target, shifted, _ = step
    if not valid or hold:
        return filtered
    return target if shifted in (0, -1) else filtered + shifted


# ----------------------------------------------------------------------
# Loop hold
# ----------------------------------------------------------------------

def hold_from_loop_ok(loop_ok):
    hold = []
    run = 0
    for ok in loop_ok:
        hold.append(run < 32)
        run = run + 1 if ok else 0
    return hold


# ----------------------------------------------------------------------
# Bandwidth select
# ----------------------------------------------------------------------

class BandwidthSelect:

    def __init__(self, table):
        self.table = table
        self.automatic = 0
        self.previous_candidate = 0
        self.windows_since_change = 4
        self.sum_e = 0
        self.sum_e2 = 0
        self.count = 0
        self.variance = 0
        self.candidate = 0
        self.pending = None
        self.changes = []

    def setting(self, cycle):
        if self.pending is not None and cycle >= self.pending[1]:
            self.automatic = self.pending[0]
            self.pending = None
        return self.automatic

    def window_result(self):
        mean = self.sum_e >> 10
        mean_square = self.sum_e2 >> 10
        variance = max(mean_square - mean * mean, 0)
        limited = min(variance, 65535)
        for k, entry in enumerate(self.table):
            if entry[3] >= limited:
                return variance, k
        return variance, 7

    def count_error(self, error, hold, cycle):
        if hold:
            return
        self.sum_e += error
        self.sum_e2 += error * error
        self.count += 1
        if self.count < WINDOW_LENGTH:
            return

        self.variance, self.candidate = self.window_result()
        self.windows_since_change = min(self.windows_since_change + 1, 4)
        if (self.candidate != self.automatic
                and self.candidate == self.previous_candidate
                and self.windows_since_change >= 4):
            self.pending = (self.candidate, cycle + SETTING_LATENCY)
            self.changes.append((cycle + SETTING_LATENCY, self.automatic, self.candidate))
            self.windows_since_change = 0
        self.previous_candidate = self.candidate
        self.sum_e = 0
        self.sum_e2 = 0
        self.count = 0


# ----------------------------------------------------------------------
# Core datapath
# ----------------------------------------------------------------------

class TruModel:
    """Registers of the core from the deskew output to eq_data.

    The attributes hold the register values of the current cycle, and step()
    advances them by one clock edge. Cycle 0 is the cycle in which the first
    word given to the constructor is in the deskew output register.
    residual_limit=False gives release 1.1's residual input, which applied
    each residual at once, for tests that compare against it.
    """

    def __init__(self, quiet_word, delay=256, phasor_width=10, seed=0,
                 bw_table=DEFAULT_BW_TABLE, bw_fixed=True, bw_select=0,
                 residual_limit=True):
        assert 8 <= delay <= 1024
        self.delay = delay
        self.residual_limit = residual_limit
        self.width = phasor_width
        self.seed = signed(seed, 24)
        self.bw_table = tuple(bw_table)
        self.bw_fixed = bw_fixed
        self.bw_select = bw_select
        self.rotator_table = quarter_table(phasor_width, 8)
        self.bandwidth = BandwidthSelect(self.bw_table)
        self.cycle = 0
        self.fill_quiet(tuple(quiet_word))

    # ------------------------------------------------------------------
    # Quiet start state
    # ------------------------------------------------------------------

    def fill_quiet(self, quiet):
        self.frequency = 0
        self.tone_phase = 0
        self.tracked_phase = 0
        self.advance_filtered = 0
        self.integral = 0
        self.proportional = 0
        self.proportional_1 = 0
        self.delta_1 = 0
        self.compensation_1 = 0
        self.balance_kept = 0
        self.kp_kept = self.bw_table[self.setting()][0]
        self.residual_pin = (False, 0)
        self.residual_step = (False, 0, 0, 0)
        self.residual_filtered = 0
        self.residual_term = 0

        self.mixer_phase = sample_phases(0, 0, 8)
        self.mixer_phasor = tuple(phasor(p, MIXER_TABLE, 6) for p in self.mixer_phase)
        self.deskew = quiet
        self.products = self.mixer_products(quiet, self.mixer_phasor)
        self.mixed = self.mixer_sums(self.products)
        self.pair = self.pair_sums(self.mixed)
        self.total = self.total_sum(self.pair)
        stages = [cordic_stage(0, self.total[0], self.total[1], 0)]
        for stage in range(1, CORDIC_REGISTERS):
            stages.append(cordic_stage(stage, *stages[-1]))
        self.cordic = tuple(stages)
        self.error = cordic_round(cordic_stage(CORDIC_REGISTERS, *stages[-1])[2])
        self.present = tone_present(stages[-1], self.error, self.error)
        self.present_run = PRESENT_RUN - 1 if self.present else 0

        self.tracked_1 = 0
        self.product_a = 0
        self.product_b = 0
        self.correction = 0
        self.steps = (0, 0, 0)
        self.derotation_phase = 0
        self.derotation_step = 0
        self.rotator_phase = sample_phases(0, 0, 10)
        self.rotator_phasor = tuple(phasor(p, self.rotator_table, 8) for p in self.rotator_phase)

        self.line = deque([quiet] * self.delay)
        self.line_output = quiet
        self.rotator_input = quiet
        self.rotator_products = self.rotator_multiply(quiet, self.rotator_phasor)
        self.rotator_sums = self.rotator_add(self.rotator_products)
        self.eq_data = self.rotator_round(self.rotator_sums)

    # ------------------------------------------------------------------
    # Gains in use
    # ------------------------------------------------------------------

    def setting(self):
        automatic = self.bandwidth.setting(self.cycle)
        return self.bw_select if self.bw_fixed else automatic

    # ------------------------------------------------------------------
    # Mixer and decimating sum
    # ------------------------------------------------------------------

    @staticmethod
    def mixer_products(word, phasors):
        products = []
        for s in range(4):
            i, q = word[s], word[4 + s]
            c, sine = phasors[s]
            products.append((i * c, q * sine, q * c, i * sine))
        return tuple(products)

    @staticmethod
    def mixer_sums(products):
        return tuple((ic + qs, qc - is_) for ic, qs, qc, is_ in products)

    @staticmethod
    def pair_sums(mixed):
        return (mixed[0][0] + mixed[1][0], mixed[0][1] + mixed[1][1],
                mixed[2][0] + mixed[3][0], mixed[2][1] + mixed[3][1])

    @staticmethod
    def total_sum(pair):
        return pair[0] + pair[2], pair[1] + pair[3]

    # ------------------------------------------------------------------
    # Loop filter and residual input
    # ------------------------------------------------------------------

    @staticmethod
    def filter_first_stage(error, residual_term, pause, kp, ki):
        if pause:
            return 0, 0
        proportional_1 = signed((error << 12) >> kp, 24)
        delta_1 = signed(((error << 18) >> ki) + residual_term, 32)
        return proportional_1, delta_1

    @staticmethod
    def applied_term(applied, kr):
        return (applied >> 1) >> kr

    @staticmethod
    def balance(filtered, ki, kr):
        """Error at which the integral input balances the filtered residual,
        exact for entries with ki - kr of 3 at most."""
        shift = max(0, min(15, 3 + kr - ki))
        return -((filtered >> 16) >> shift)

    @staticmethod
    def compensation(balance, pause, kp_kept, kp):
        """Integral step that keeps the tracked advance across a change of kp."""
        if pause or kp == kp_kept:
            return 0
        return (((balance << 12) >> kp_kept) - ((balance << 12) >> kp)) << 6

    @staticmethod
    def residual_scale(pin, hold, kr):
        valid, residual = pin
        if not valid or hold:
            return 0
        return signed(residual, 12) * (1 << 18) >> kr

    def residual_next(self, pin, hold, kr):
        """Release 1.1's term register, step register and filtered residual of
        the next cycle. The limited input forms its term in the loop filter."""
        if not self.residual_limit:
            return self.residual_scale(pin, hold, kr), self.residual_step, self.residual_filtered
        step = residual_step(pin, self.residual_step, self.residual_filtered, kr, hold)
        filtered = residual_filter(self.residual_step, self.residual_filtered, hold)
        return 0, step, filtered

    # ------------------------------------------------------------------
    # NCO
    # ------------------------------------------------------------------

    def nco_next(self):
        integral_frequency = self.integral >> 8
        advance = signed(4 * integral_frequency + self.proportional, 24)
        frequency = signed(self.seed + integral_frequency, 24)
        tone_phase = (self.tone_phase + 4 * (self.seed + integral_frequency)
                      + self.proportional) & MASK24
        tracked_phase = (self.tracked_phase + advance) & MASK24
        advance_filtered = self.advance_filtered + (((advance << 8) - self.advance_filtered) >> 10)
        return frequency, tone_phase, tracked_phase, advance_filtered

    def derotation_next(self):
        filtered_advance = self.advance_filtered >> 8
        product_b = self.delay * self.product_a
        correction = self.product_b & MASK24
        steps = (filtered_advance >> 2,) + self.steps[:2]
        derotation_phase = (self.tracked_1 - self.correction) & MASK24
        return (self.tracked_phase, filtered_advance, product_b, correction, steps,
                derotation_phase, self.steps[2])

    # ------------------------------------------------------------------
    # Derotator
    # ------------------------------------------------------------------

    @staticmethod
    def rotator_multiply(word, phasors):
        products = []
        for base in (0, 8):
            for s in range(4):
                i, q = word[base + s], word[base + 4 + s]
                c, sine = phasors[s]
                products.append((i * c, q * sine, q * c, i * sine))
        return tuple(products)

    @staticmethod
    def rotator_add(products):
        return tuple((ic + qs, qc - is_) for ic, qs, qc, is_ in products)

    def rotator_round(self, sums):
        word = [0] * 16
        for n, (real, imaginary) in enumerate(sums):
            base = 8 * (n >> 2) + (n & 3)
            word[base] = round_saturate(real, self.width)
            word[base + 4] = round_saturate(imaginary, self.width)
        return tuple(word)

    # ------------------------------------------------------------------
    # One clock edge
    # ------------------------------------------------------------------

    def step(self, next_word, residual_valid=False, residual=0, hold=False):
        """Advance one cycle.

        next_word is the deskew output register of the next cycle, and the
        residual and hold are the values during the current cycle.
        """
        kp, ki, kr, _ = self.bw_table[self.setting()]

        # mixer phasor table and mixer
        mixer_phase = sample_phases(self.tone_phase, self.frequency, 8)
        mixer_phasor = tuple(phasor(p, MIXER_TABLE, 6) for p in self.mixer_phase)
        products = self.mixer_products(self.deskew, self.mixer_phasor)
        mixed = self.mixer_sums(self.products)

        # decimating sum and phase detector
        pair = self.pair_sums(self.mixed)
        total = self.total_sum(self.pair)
        cordic = (cordic_stage(0, self.total[0], self.total[1], 0),) + tuple(
            cordic_stage(stage, *self.cordic[stage - 1]) for stage in range(1, CORDIC_REGISTERS))
        error = cordic_round(cordic_stage(CORDIC_REGISTERS, *self.cordic[-1])[2])

        present = tone_present(self.cordic[-1], error, self.error)

        # loop filter and residual input
        if not self.present:
            present_run = 0
        else:
            present_run = min(self.present_run + 1, PRESENT_RUN - 1)
        pause = hold or not (self.present and self.present_run == PRESENT_RUN - 1)
        applied = self.residual_step[3]
        if self.residual_limit:
            term = self.applied_term(applied, kr)
        else:
            term = self.residual_term
        proportional_1, delta_1 = self.filter_first_stage(self.error, term, pause, kp, ki)
        compensation_1 = self.compensation(self.balance_kept, pause, self.kp_kept, kp)
        if not pause:
            self.balance_kept, self.kp_kept = self.balance(self.residual_filtered, ki, kr), kp
        integral = saturate32(self.integral + self.delta_1 + self.compensation_1)
        proportional = self.proportional_1
        residual_term, residual_step, residual_filtered = self.residual_next(
            self.residual_pin, pause, kr)
        residual_pin = (bool(residual_valid), signed(residual, 12))
        self.bandwidth.count_error(self.error, pause, self.cycle)

        # NCO and derotation phase
        frequency, tone_phase, tracked_phase, advance_filtered = self.nco_next()
        (tracked_1, product_a, product_b, correction, steps,
         derotation_phase, derotation_step) = self.derotation_next()
        rotator_phase = sample_phases(self.derotation_phase, self.derotation_step, 10)
        rotator_phasor = tuple(phasor(p, self.rotator_table, 8) for p in self.rotator_phase)

        # delay line and derotator
        line_output = self.line.popleft()
        self.line.append(self.deskew)
        rotator_input = self.line_output
        rotator_products = self.rotator_multiply(self.rotator_input, self.rotator_phasor)
        rotator_sums = self.rotator_add(self.rotator_products)
        eq_data = self.rotator_round(self.rotator_sums)

        # register update
        self.deskew = tuple(next_word)
        self.mixer_phase, self.mixer_phasor = mixer_phase, mixer_phasor
        self.products, self.mixed = products, mixed
        self.pair, self.total = pair, total
        self.cordic, self.error = cordic, error
        self.present, self.present_run = present, present_run
        self.proportional_1, self.delta_1 = proportional_1, delta_1
        self.compensation_1 = compensation_1
        self.integral, self.proportional = integral, proportional
        self.residual_pin, self.residual_term = residual_pin, residual_term
        self.residual_step, self.residual_filtered = residual_step, residual_filtered
        self.frequency, self.tone_phase = frequency, tone_phase
        self.tracked_phase, self.advance_filtered = tracked_phase, advance_filtered
        self.tracked_1, self.product_a, self.product_b = tracked_1, product_a, product_b
        self.correction, self.steps = correction, steps
        self.derotation_phase, self.derotation_step = derotation_phase, derotation_step
        self.rotator_phase, self.rotator_phasor = rotator_phase, rotator_phasor
        self.line_output, self.rotator_input = line_output, rotator_input
        self.rotator_products, self.rotator_sums = rotator_products, rotator_sums
        self.eq_data = eq_data
        self.cycle += 1
        return eq_data
