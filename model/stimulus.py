# ----------------------------------------------------------------------
# stimulus.py    Quiet word, tone payloads and equalizer model
# ----------------------------------------------------------------------

import itertools
import math

import numpy as np

from tru_model import MIXER_TABLE, phase_detector, phasor, signed

SAMPLE_RATE = 4.5e9


# ----------------------------------------------------------------------
# Quiet word
# ----------------------------------------------------------------------

def quiet_error(x_in_phase, x_quadrature):
    c, s = phasor(0, MIXER_TABLE, 6)
    x = sum(i * c + q * s for i, q in zip(x_in_phase, x_quadrature))
    y = sum(q * c - i * s for i, q in zip(x_in_phase, x_quadrature))
    return phase_detector(x, y)


def find_quiet_word(y_in_phase=64, y_quadrature=-32):
    """X samples of I = 127 and Q near 2 that give e = 0 at NCO phase 0."""
    candidates = sorted(
        itertools.product(range(-1, 8), repeat=4),
        key=lambda quadrature: (sum(abs(q - 3) for q in quadrature),
                                max(abs(q - 3) for q in quadrature),
                                [-q for q in quadrature]))
    for quadrature in candidates:
        if quiet_error((127,) * 4, quadrature) == 0:
            return (127,) * 4 + quadrature + (y_in_phase,) * 4 + (y_quadrature,) * 4
    raise ValueError("no X samples with I = 127 and Q from -1 to 7 give e = 0")


# ----------------------------------------------------------------------
# Payloads
# ----------------------------------------------------------------------

def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(int)


def tone_payload(count, offset_hz, rng, amplitude=100.0, start_phase=0.0,
                 phase_noise=0.0, noise=0.0, y_words=None):
    """Payload words with a tone on the X lanes.

    The phase of the tone takes a random walk of phase_noise radians per
    sample, and noise is the deviation of the additive noise in LSB. y_words
    gives the 8 Y samples of every word, or random data when it is None.
    """
    samples = 4 * count
    t = np.arange(samples)
    walk = np.cumsum(rng.normal(0.0, phase_noise, samples)) if phase_noise else 0.0
    phase = start_phase + 2 * math.pi * offset_hz / SAMPLE_RATE * t + walk
    x_i = amplitude * np.cos(phase)
    x_q = amplitude * np.sin(phase)
    if noise:
        x_i = x_i + rng.normal(0.0, noise, samples)
        x_q = x_q + rng.normal(0.0, noise, samples)
    x_i = quantize(x_i).reshape(count, 4)
    x_q = quantize(x_q).reshape(count, 4)
    if y_words is None:
        y = rng.integers(-128, 128, size=(count, 8))
    else:
        y = np.broadcast_to(np.asarray(y_words), (count, 8))
    return [tuple(int(v) for v in row) for row in np.concatenate((x_i, x_q, y), axis=1)]


def x_angle(word):
    """Angle of the sum of the four X samples, in 2^-12 turn."""
    real = sum(word[0:4])
    imaginary = sum(word[4:8])
    return math.atan2(imaginary, real) / (2 * math.pi) * 4096


def wrap_turn(value, full=4096):
    return (value + full / 2) % full - full / 2


# ----------------------------------------------------------------------
# Equalizer model
# ----------------------------------------------------------------------

class RotationEqualizer:
    """Returns r0 plus the rotation of eq_data against a reference angle.

    The reference is the mean X angle of the last 256 words before the
    residual starts, so the first residual is close to r0.
    """

    def __init__(self, r0, start):
        self.r0 = r0
        self.start = start
        self.reference = None
        self.angles = []

    def __call__(self, index, word):
        angle = x_angle(word)
        if index < self.start:
            self.angles.append(angle)
            return False, 0
        if self.reference is None:
            recent = np.array(self.angles[-256:]) * (2 * math.pi / 4096)
            mean = math.atan2(np.sin(recent).mean(), np.cos(recent).mean())
            self.reference = mean / (2 * math.pi) * 4096
        rotation = wrap_turn(angle - self.reference)
        return True, max(-2048, min(2047, self.r0 + round(rotation)))


# ----------------------------------------------------------------------
# Runs from the quiet state
# ----------------------------------------------------------------------

def run_payload(model, words, quiet, residual_source=None, trace=None):
    """Output words 0..N-1 for payload words at deskew cycles 0..N-1.

    The quiet word follows the payload. residual_source(i, word) gives the
    residual driven while eq_data carries the output of payload word i.
    trace(model) is called once a cycle before the clock edge.
    """
    first = model.delay + 5
    outputs = []
    residuals = []
    model.deskew = tuple(words[0])
    cycle = 0
    while len(outputs) < len(words):
        index = cycle - first
        valid, residual = False, 0
        if index >= 0:
            outputs.append(model.eq_data)
            if residual_source is not None:
                valid, residual = residual_source(index, model.eq_data)
            residuals.append((valid, signed(residual, 12)))
        if trace is not None:
            trace(model)
        following = words[cycle + 1] if cycle + 1 < len(words) else quiet
        model.step(following, valid, residual)
        cycle += 1
    return outputs, residuals
