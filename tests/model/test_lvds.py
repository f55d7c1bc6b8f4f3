import numpy as np
import pytest

from checks import check_same
from model.lvds import gearing_nibbles, side_streams

FRAME = 307200


def streams_with(values, periods=3):
    stream_i = [np.zeros(periods, dtype=np.int64) for _ in range(12)]
    stream_q = [np.zeros(periods, dtype=np.int64) for _ in range(12)]
    for stream, (i, q) in values.items():
        stream_i[stream][:] = i
        stream_q[stream][:] = q
    return stream_i, stream_q


def check_pairs(pairs, typed, period=0):
    for name, bits in typed.items():
        if pairs[name][period] != bits:
            raise AssertionError(f"{name}: {pairs[name][period]} against {bits}")


def test_stream_0_on_pairs_0_and_1():
    # stream 0 I = 0xABC, Q = 0x123 is word bits 23..0 = 0xABC123
    pairs = side_streams(*streams_with({0: (0xABC, 0x123)}), 0)
    check_pairs(pairs, {"data0": "111100000100100011", "data1": "000000000000101010",
                        "data2": "0" * 18})


def test_negative_sample_and_right_side():
    # stream 11 is local stream 5, bits 143..120, so pair 7 bits 17..0 are
    # bits 143..126 and pair 6 ends with bits 125..120.
    pairs = side_streams(*streams_with({11: (-1, 0x001)}), 1)
    check_pairs(pairs, {"data7": "111111111111000000", "data6": "000001" + "0" * 12})
    left = side_streams(*streams_with({11: (-1, 0x001)}), 0)
    check_pairs(left, {f"data{d}": "0" * 18 for d in range(8)})


def test_frame_and_clock_pairs():
    stream_i, stream_q = streams_with({}, periods=3)
    stream_i = [np.zeros(FRAME + 2, dtype=np.int64) for _ in range(12)]
    stream_q = [np.zeros(FRAME + 2, dtype=np.int64) for _ in range(12)]
    pairs = side_streams(stream_i, stream_q, 0)
    assert pairs["frame"][0] == "111000000000000000"
    assert pairs["frame"][1] == "111111111000000000"
    assert pairs["frame"][FRAME - 1] == "111111111000000000"
    assert pairs["frame"][FRAME] == "111000000000000000"
    assert set(pairs["clock"]) == {"101010101010101010"}


def test_gearing_takes_four_bits_first_first():
    bits = ["111100000100100011", "000000000000101010"]
    nibbles = gearing_nibbles(bits)
    assert len(nibbles) == 9
    assert nibbles == ["1111", "0000", "0100", "1000", "1100", "0000", "0000", "0010", "1010"]


def test_pair_check_catches_swapped_components():
    pairs = side_streams(*streams_with({0: (0x123, 0xABC)}), 0)
    with pytest.raises(AssertionError):
        check_pairs(pairs, {"data0": "111100000100100011"})


def test_bit_strings_rebuild_samples():
    rng = np.random.default_rng(4)
    stream_i = [rng.integers(-2048, 2048, 10) for _ in range(12)]
    stream_q = [rng.integers(-2048, 2048, 10) for _ in range(12)]
    for side in (0, 1):
        pairs = side_streams(stream_i, stream_q, side)
        for period in range(10):
            word = int("".join(pairs[f"data{d}"][period] for d in reversed(range(8))), 2)
            for local in range(6):
                sample = (word >> (24 * local)) & 0xFFFFFF
                check_same([sample >> 12, sample & 0xFFF],
                           [stream_i[6 * side + local][period] & 0xFFF,
                            stream_q[6 * side + local][period] & 0xFFF], "sample")
