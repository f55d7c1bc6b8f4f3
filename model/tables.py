"""Prefix, window, sine and twiddle tables."""

import numpy as np

from .content import CP_EXTENDED, CP_LONG, CP_NORMAL
from .fixed import round_nearest

CP_LENGTHS = {
    (512, CP_NORMAL): 36, (512, CP_LONG): 52, (512, CP_EXTENDED): 128,
    (1024, CP_NORMAL): 72, (1024, CP_LONG): 88,
    (2048, CP_NORMAL): 144, (2048, CP_LONG): 160,
}

WINDOW_LENGTHS = {0: 0, 1: 8, 2: 16, 3: 32, 4: 64, 5: 128}

RECOMMENDED_WINDOW = {
    (512, CP_NORMAL): 3, (512, CP_LONG): 3, (512, CP_EXTENDED): 5,
    (1024, CP_NORMAL): 4, (1024, CP_LONG): 4,
    (2048, CP_NORMAL): 5, (2048, CP_LONG): 5,
}

MAX_CARRIER_BLOCKS = {512: 32, 1024: 64, 2048: 128}

SUFFIX_SAMPLES = 128
SUBFRAME_SAMPLES = 30720
FRAME_SAMPLES = 307200


def window_rise(length):
    """Rising raised-cosine half w(n) for n = 0 .. W-1, in units of 2^-16."""
    if length == 0:
        return np.zeros(0, dtype=np.int64)
    n = np.arange(length, dtype=np.float64)
    return round_nearest(65536 * (1 - np.cos(np.pi * (n + 0.5) / length)) / 2)


def sine_table():
    """S(p) for p = 0 .. 4095, 18-bit, clipped at +131071."""
    p = np.arange(4096, dtype=np.float64)
    return np.minimum(131071, _round_table(131072 * np.sin(2 * np.pi * p / 4096)))


def twiddle_table():
    """c and d of W^e' = exp(+j 2 pi e' / 2048) for e' = 0 .. 2047, scaled by 65536."""
    e = np.arange(2048, dtype=np.float64)
    cosine = 65536 * np.cos(2 * np.pi * e / 2048)
    sine = 65536 * np.sin(2 * np.pi * e / 2048)
    return _round_table(cosine), _round_table(sine)


def _round_table(values):
    # Values at multiples of a quarter circle are exact integers in theory and
    # land within 1e-11 of them in floating point, so they are rounded apart
    # from the tie check that the irrational entries get.
    nearest = np.floor(values + 0.5)
    exact = np.abs(values - nearest) < 1e-6
    result = nearest.astype(np.int64)
    result[~exact] = round_nearest(values[~exact])
    return result
