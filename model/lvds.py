"""Bit streams of each side's LVDS pairs, one 18-bit group per sample period."""

import numpy as np

from .tables import FRAME_SAMPLES

DATA_PAIRS = 8
BITS_PER_SAMPLE = 18
STREAMS_PER_SIDE = 6
SIDES = ("left", "right")

FRAME_PATTERN = "111111111000000000"
FRAME_START_PATTERN = "111000000000000000"
CLOCK_PATTERN = "10" * 9


def side_streams(stream_i, stream_q, side):
    """Per pair name, the list of 18-character bit strings, one per sample period.

    stream_i and stream_q hold all twelve streams; side 0 is the left
    connector with streams 0 to 5 and side 1 the right one with 6 to 11.
    """
    first = STREAMS_PER_SIDE * side
    periods = len(stream_i[first])
    bits = np.zeros((periods, 24 * STREAMS_PER_SIDE), dtype=np.uint8)
    for local in range(STREAMS_PER_SIDE):
        i = np.asarray(stream_i[first + local], dtype=np.int64) & 0xFFF
        q = np.asarray(stream_q[first + local], dtype=np.int64) & 0xFFF
        sample = (i << 12) | q
        for bit in range(24):
            bits[:, 24 * local + bit] = (sample >> bit) & 1

    pairs = {}
    characters = bits + ord("0")
    for d in range(DATA_PAIRS):
        columns = characters[:, BITS_PER_SAMPLE * d:BITS_PER_SAMPLE * (d + 1)][:, ::-1]
        text = np.ascontiguousarray(columns).tobytes().decode("ascii")
        pairs[f"data{d}"] = [text[BITS_PER_SAMPLE * k:BITS_PER_SAMPLE * (k + 1)]
                             for k in range(periods)]
    pairs["frame"] = [FRAME_START_PATTERN if index % FRAME_SAMPLES == 0 else FRAME_PATTERN
                      for index in range(periods)]
    pairs["clock"] = [CLOCK_PATTERN] * periods
    return pairs


def gearing_nibbles(bits):
    """Split a pair's bit string into the 4-bit groups of the gearing cell, first bit first."""
    text = "".join(bits)
    if len(text) % 36:
        raise ValueError("gearing needs whole pairs of sample periods")
    return [text[i:i + 4] for i in range(0, len(text), 4)]
