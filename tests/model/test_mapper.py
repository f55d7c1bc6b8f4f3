import numpy as np
import pytest

from checks import check_same
from model import host
from model.content import (BPSK, CP_EXTENDED, PI2_BPSK, QAM16, QAM64, QAM256, QPSK,
                           MODULATION_BITS, Descriptor, Segment)
from model.fixed import bitrev
from model.mapper import (BAD_GRID, BAD_SEGMENT, BAD_SIZE, BAD_WINDOW, OVERLAP, levels,
                          map_symbol)

# Modulation mapper of 3GPP TS 38.211, section 5.1, without the
# normalization factor, keyed by the bits b(0) b(1) ... as written there.
BPSK_TABLE = {"0": (1, 1), "1": (-1, -1)}
QPSK_TABLE = {"00": (1, 1), "01": (1, -1), "10": (-1, 1), "11": (-1, -1)}
QAM16_TABLE = {
    "0000": (1, 1), "0001": (1, 3), "0010": (3, 1), "0011": (3, 3),
    "0100": (1, -1), "0101": (1, -3), "0110": (3, -1), "0111": (3, -3),
    "1000": (-1, 1), "1001": (-1, 3), "1010": (-3, 1), "1011": (-3, 3),
    "1100": (-1, -1), "1101": (-1, -3), "1110": (-3, -1), "1111": (-3, -3),
}
# 64QAM and 256QAM levels of one component from its own bits
# (b0 b2 b4 for I and b1 b3 b5 for Q, and likewise with b6 and b7).
QAM64_LEVEL = {"000": 3, "001": 1, "010": 5, "011": 7,
               "100": -3, "101": -1, "110": -5, "111": -7}
QAM256_LEVEL = {"0000": 5, "0001": 7, "0010": 3, "0011": 1,
                "0100": 11, "0101": 9, "0110": 13, "0111": 15,
                "1000": -5, "1001": -7, "1010": -3, "1011": -1,
                "1100": -11, "1101": -9, "1110": -13, "1111": -15}


def typed_level(modulation, index, position, tables):
    bpsk, qpsk, qam16, qam64, qam256 = tables
    bits = format(index & ((1 << MODULATION_BITS[modulation]) - 1),
                  f"0{MODULATION_BITS[modulation]}b")
    if modulation == BPSK:
        return bpsk[bits]
    if modulation == PI2_BPSK:
        i, q = bpsk[bits]
        return (-i, q) if position % 2 else (i, q)
    if modulation == QPSK:
        return qpsk[bits]
    if modulation == QAM16:
        return qam16[bits]
    if modulation == QAM64:
        return qam64[bits[0::2]], qam64[bits[1::2]]
    return qam256[bits[0::2]], qam256[bits[1::2]]


def check_levels(tables):
    for modulation in (BPSK, PI2_BPSK, QPSK, QAM16, QAM64, QAM256):
        for index in range(256):
            for position in (0, 1):
                expected = typed_level(modulation, index, position, tables)
                actual = levels(modulation, index, position)
                if actual != expected:
                    raise AssertionError(f"modulation {modulation} index {index:#x} "
                                         f"position {position}: {actual} against {expected}")


TABLES = (BPSK_TABLE, QPSK_TABLE, QAM16_TABLE, QAM64_LEVEL, QAM256_LEVEL)


def test_levels_against_typed_tables():
    check_levels(TABLES)


def test_level_check_catches_wrong_entry():
    wrong = dict(QAM16_TABLE)
    wrong["0110"] = (3, 1)
    with pytest.raises(AssertionError):
        check_levels((BPSK_TABLE, QPSK_TABLE, wrong, QAM64_LEVEL, QAM256_LEVEL))


def test_mean_power_matches_normalization():
    for modulation, power in host.MEAN_POWER.items():
        count = 1 << MODULATION_BITS[modulation]
        total = sum(i * i + q * q for i, q in (levels(modulation, v) for v in range(count)))
        assert total / count == power


def single(block, bit, modulation=QPSK, gain=1000, blocks=106, size=2, **fields):
    segment = Segment(block, block, 0, modulation, True, 1 << bit, gain)
    return Descriptor(size=size, grid_bytes=1, carrier_blocks=blocks, segments=(segment,), **fields)


def test_bin_placement_typed():
    # K = 1,272: subcarrier 636 on DC, subcarrier 0 in bin 1,412, 1,271 in bin 635
    for block, bit, expected_bin in ((53, 0, 0), (0, 0, 1412), (105, 11, 635)):
        mapped = map_symbol(single(block, bit), bytes([0]))
        assert np.flatnonzero(mapped.point_re).tolist() == [expected_bin]
        assert mapped.point_re[expected_bin] == 1000
        input_re, _ = mapped.input_order()
        assert np.flatnonzero(input_re).tolist() == [bitrev(expected_bin, 11)]


def test_512_point_placement():
    # K = 384 on 512 points: subcarrier 0 in bin 320
    mapped = map_symbol(single(0, 0, size=0, blocks=32), bytes([3]))
    assert mapped.point_re[320] == -1000 and mapped.point_im[320] == -1000
    assert np.count_nonzero(mapped.point_re) == 1


def test_grid_in_segment_order():
    high = Segment(5, 5, 0, QPSK, True, 0xFFF, 10)
    low = Segment(2, 2, 0, QPSK, True, 0xFFF, 20)
    descriptor = Descriptor(size=1, grid_bytes=24, carrier_blocks=10, segments=(high, low))
    grid = bytes([0] * 12 + [3] * 12)
    mapped = map_symbol(descriptor, grid)
    carrier = 120
    for k in range(60, 72):
        assert mapped.point_re[(k - carrier // 2) % 1024] == 10
    for k in range(24, 36):
        assert mapped.point_re[(k - carrier // 2) % 1024] == -20
    assert np.count_nonzero(mapped.gain) == 24


def test_pi2_bpsk_alternates_over_all_segments():
    first = Segment(0, 0, 0, PI2_BPSK, True, 0x007, 7)
    second = Segment(1, 1, 0, PI2_BPSK, True, 0x003, 7)
    descriptor = Descriptor(size=0, grid_bytes=5, carrier_blocks=2, segments=(first, second))
    mapped = map_symbol(descriptor, bytes(5))
    ks = [0, 1, 2, 12, 13]
    expected = [(7, 7), (-7, 7), (7, 7), (-7, 7), (7, 7)]
    for k, point in zip(ks, expected):
        m = (k - 12) % 512
        assert (mapped.point_re[m], mapped.point_im[m]) == point


def test_points_saturate_to_18_bits():
    segment = Segment(0, 0, 0, QAM256, True, 0x003, 65535)
    descriptor = Descriptor(size=0, grid_bytes=2, carrier_blocks=1, segments=(segment,))
    mapped = map_symbol(descriptor, bytes([0xFF, 0x00]))
    assert (mapped.point_re[506], mapped.point_im[506]) == (-131072, -131072)
    assert (mapped.point_re[507], mapped.point_im[507]) == (131071, 131071)


BASE = Descriptor(size=1, cp_type=0, window=4, grid_bytes=68, carrier_blocks=64, segments=(
    Segment(2, 9, 1, QAM16, True, 0xF0F, 300), Segment(10, 12, 0, QPSK, True, 0xFFF, 400)))

FAULTS = [
    (dict(size=3), BAD_SIZE, 2048, True),
    (dict(cp_type=3), BAD_SIZE, 2048, True),
    (dict(cp_type=CP_EXTENDED), BAD_SIZE, 2048, True),
    (dict(grid_bytes=69), BAD_GRID, 1024, True),
    (dict(grid_bytes=2000), BAD_GRID, 1024, True),
    (dict(carrier_blocks=65), BAD_GRID, 1024, True),
    (dict(carrier_blocks=0), BAD_GRID | BAD_SEGMENT, 1024, True),
    (dict(window=6), BAD_WINDOW, 1024, False),
    (dict(window=5), BAD_WINDOW, 1024, False),
    (dict(segments=(BASE.segments[0], Segment(20, 70, 0, QPSK, True, 0xFFF, 9))), BAD_SEGMENT | BAD_GRID, 1024, True),
    (dict(segments=(BASE.segments[0], Segment(20, 70, 0, QPSK, True, 0xFFF, 9)), grid_bytes=32), BAD_SEGMENT, 1024, False),
    (dict(segments=(BASE.segments[0], Segment(30, 31, 0, 7, True, 0xFFF, 9)), grid_bytes=32), BAD_SEGMENT, 1024, False),
    (dict(segments=(BASE.segments[0], Segment(40, 39, 0, QPSK, True, 0xFFF, 9)), grid_bytes=32), BAD_SEGMENT, 1024, False),
    (dict(segments=(BASE.segments[0], Segment(8, 8, 0, QPSK, True, 0x00F, 9)), grid_bytes=36), OVERLAP, 1024, False),
    (dict(segments=(Segment(0, 0, 0, QPSK, False, 0xFFF, 9),) + BASE.segments), 0, 1024, False),
]


@pytest.mark.parametrize("changes,status,size,null", FAULTS)
def test_descriptor_faults(changes, status, size, null):
    descriptor = BASE.with_fields(**changes)
    grid = bytes(i % 251 for i in range(min(descriptor.grid_bytes, 1536)))
    mapped = map_symbol(descriptor, grid)
    assert mapped.parameters.status == status
    assert mapped.size == size
    assert mapped.parameters.null == null
    assert (np.count_nonzero(mapped.gain) == 0) == null
    if status & BAD_WINDOW:
        assert mapped.parameters.window_len == 0


def test_overlap_lower_segment_wins():
    # Segment 1 repeats block 8, subcarriers 0 to 3, which segment 0 owns.
    # Its four bytes keep their grid slots (32 to 35) and are not used.
    overlap = Segment(8, 8, 0, QPSK, True, 0x00F, 9)
    descriptor = BASE.with_fields(segments=(BASE.segments[0], overlap), grid_bytes=36)
    grid = bytes([0] * 32 + [3] * 4)
    mapped = map_symbol(descriptor, grid)
    for k in range(96, 100):
        m = (k - 384) % 1024
        assert mapped.gain[m] == 300
        assert (mapped.level_re[m], mapped.level_im[m]) == (1, 1)


def test_point_check_catches_flipped_bit():
    mapped = map_symbol(single(53, 0), bytes([0]))
    corrupted = mapped.point_re.copy()
    corrupted[0] ^= 1 << 4
    with pytest.raises(AssertionError):
        check_same(corrupted, map_symbol(single(53, 0), bytes([0])).point_re, "points")
