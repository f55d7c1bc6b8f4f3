"""Prefix insertion, upconversion phase, gain, window and 12-bit output."""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .fixed import R, sat, saturates
from .tables import SUBFRAME_SAMPLES, SUFFIX_SAMPLES, sine_table, window_rise


@lru_cache(maxsize=1)
def _sine():
    return sine_table()


@lru_cache(maxsize=8)
def _window(length):
    return window_rise(length)


def phase_word(increment, first_body, phase_offset, enable):
    if not enable:
        return 0
    return (increment * (first_body % SUBFRAME_SAMPLES) + phase_offset * 65536) % (1 << 32)


def phase_index(theta):
    return R(theta, 20) % 4096


def rotation_factor(gain, index):
    sine = _sine()
    return R(gain * int(sine[(index + 1024) % 4096]), 17), R(gain * int(sine[index]), 17)


@dataclass
class PlayoutParameters:
    """What the playout stage needs of one symbol (playout_params_t)."""
    size: int
    cp_len: int
    window_len: int
    output_gain: int
    phase_enable: bool
    phase_offset: int
    frame_end: bool = False


@dataclass
class PlayedSymbol:
    start: int
    first_body: int
    theta: int
    index: int
    out_i: np.ndarray
    out_q: np.ndarray
    rotated_saturations: int
    output_saturations: int
    window_saturations: int

    @property
    def clipped(self):
        return bool(self.rotated_saturations or self.output_saturations)


class Playout:
    """One stream's playout stage, from playout start."""

    def __init__(self, increment):
        self.increment = increment % (1 << 32)
        self.position = 0
        self.suffix_re = np.zeros(SUFFIX_SAMPLES, dtype=np.int64)
        self.suffix_im = np.zeros(SUFFIX_SAMPLES, dtype=np.int64)

    def play(self, body_re, body_im, parameters):
        size, cp_len, window_len = parameters.size, parameters.cp_len, parameters.window_len
        body_re = np.asarray(body_re, dtype=np.int64)
        body_im = np.asarray(body_im, dtype=np.int64)
        if body_re.shape != (size,):
            raise ValueError("body length does not match size")

        # phase and rotation factor
        first_body = self.position + cp_len
        theta = phase_word(self.increment, first_body, parameters.phase_offset,
                           parameters.phase_enable)
        index = phase_index(theta)
        fc, fs = rotation_factor(parameters.output_gain, index)

        # rotate with gain
        rot_re = R(body_re * fc + body_im * fs, 12)
        rot_im = R(body_im * fc - body_re * fs, 12)
        rotated_saturations = int(np.count_nonzero(saturates(rot_re, 17) | saturates(rot_im, 17)))
        rot_re = sat(rot_re, 17)
        rot_im = sat(rot_im, 17)

        # prefix first, then body
        o_re = np.concatenate([rot_re[size - cp_len:], rot_re])
        o_im = np.concatenate([rot_im[size - cp_len:], rot_im])

        # blend with the previous suffix
        window_saturations = 0
        if window_len:
            w = _window(window_len)
            s_re = self.suffix_re[:window_len]
            s_im = self.suffix_im[:window_len]
            o_re[:window_len] = s_re + R(w * (o_re[:window_len] - s_re), 16)
            o_im[:window_len] = s_im + R(w * (o_im[:window_len] - s_im), 16)
            region_re = R(o_re[:window_len], 5)
            region_im = R(o_im[:window_len], 5)
            window_saturations = int(np.count_nonzero(saturates(region_re, 12)
                                                      | saturates(region_im, 12)))

        self.suffix_re = rot_re[:SUFFIX_SAMPLES].copy()
        self.suffix_im = rot_im[:SUFFIX_SAMPLES].copy()

        # 12-bit output
        out_re = R(o_re, 5)
        out_im = R(o_im, 5)
        output_saturations = int(np.count_nonzero(saturates(out_re, 12) | saturates(out_im, 12)))
        played = PlayedSymbol(self.position, first_body, theta, index, sat(out_re, 12),
                              sat(out_im, 12), rotated_saturations, output_saturations,
                              window_saturations)
        self.position += cp_len + size
        return played
