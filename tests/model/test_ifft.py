import numpy as np
import pytest

from checks import check_close, check_same
from model import host
from model.fixed import bitrev_table, log2_size
from model.mapper import map_symbol
from model.ifft import SaturationCount, halvings, ifft, ifft_exact, ifft_reference
from model.tables import twiddle_table
from model.vectors import legal_ifft_symbol, saturating_ifft_symbol

SIZES = (512, 1024, 2048)

# c and d on the 2,048-point circle, typed from round(65536 cos) and round(65536 sin)
TYPED_TWIDDLES = {
    0: (65536, 0), 1: (65536, 201), 100: (62476, 19792), 255: (46483, 46199),
    256: (46341, 46341), 257: (46199, 46483), 511: (201, 65536), 512: (0, 65536),
    700: (-35738, 54934), 768: (-46341, 46341), 1023: (-65536, 201), 1024: (-65536, 0),
    1100: (-63763, -15143), 1535: (-201, -65536),
}


def check_twiddles(table, typed):
    cosine, sine = table
    for exponent, (c, d) in typed.items():
        if (cosine[exponent], sine[exponent]) != (c, d):
            raise AssertionError(f"twiddle {exponent}: ({cosine[exponent]}, {sine[exponent]}) "
                                 f"against ({c}, {d})")


def test_twiddles_typed():
    check_twiddles(twiddle_table(), TYPED_TWIDDLES)


def test_twiddle_check_catches_wrong_value():
    cosine, sine = twiddle_table()
    cosine = cosine.copy()
    cosine[256] = 46340
    with pytest.raises(AssertionError):
        check_twiddles((cosine, sine), TYPED_TWIDDLES)


def in_order(bins_re, bins_im, size):
    order = bitrev_table(log2_size(size))
    return bins_re[order], bins_im[order]


@pytest.mark.parametrize("size", SIZES)
def test_vectorized_equals_reference(size):
    rng = np.random.default_rng(size)
    for generator in (legal_ifft_symbol, saturating_ifft_symbol):
        for _ in range(3):
            bins_re, bins_im, scale = generator(size, rng)
            in_re, in_im = in_order(bins_re, bins_im, size)
            fast = ifft(in_re, in_im, size, scale)
            slow = ifft_reference(in_re, in_im, size, scale)
            check_same(fast[0], slow[0], f"{size} real")
            check_same(fast[1], slow[1], f"{size} imaginary")


def test_saturating_inputs_do_saturate():
    rng = np.random.default_rng(9)
    bins_re, bins_im, _ = saturating_ifft_symbol(2048, rng)
    count = SaturationCount()
    ifft(*in_order(bins_re, bins_im, 2048), 2048, 0, count)
    assert count.total > 0


def test_single_bins():
    size = 512
    for bin_index in (1, 2, 3, 64, 128, 255, 511):
        bins_re = np.zeros(size, dtype=np.int64)
        bins_im = np.zeros(size, dtype=np.int64)
        bins_re[bin_index] = 100000
        out_re, out_im = ifft(*in_order(bins_re, bins_im, size), size, 0)
        exact = ifft_exact(bins_re + 1j * bins_im, size, 0)
        check_close(out_re + 1j * out_im, exact, 2.0, 4.0, f"bin {bin_index}")


@pytest.mark.parametrize("size", SIZES)
def test_against_numpy(size):
    rng = np.random.default_rng(20 + size)
    for _ in range(20):
        bins_re, bins_im, scale = legal_ifft_symbol(size, rng)
        count = SaturationCount()
        out_re, out_im = ifft(*in_order(bins_re, bins_im, size), size, scale, count)
        assert count.total == 0
        check_close(out_re + 1j * out_im, ifft_exact(bins_re + 1j * bins_im, size, scale),
                    4.0, 16.0, f"{size} points")


def test_numpy_check_catches_corrupted_point():
    rng = np.random.default_rng(5)
    bins_re, bins_im, scale = legal_ifft_symbol(1024, rng)
    out_re, out_im = ifft(*in_order(bins_re, bins_im, 1024), 1024, scale)
    out_re[77] += 64
    with pytest.raises(AssertionError):
        check_close(out_re + 1j * out_im, ifft_exact(bins_re + 1j * bins_im, 1024, scale),
                    4.0, 16.0, "corrupted")


def test_reference_check_catches_flipped_bit():
    rng = np.random.default_rng(6)
    bins_re, bins_im, scale = legal_ifft_symbol(512, rng)
    in_re, in_im = in_order(bins_re, bins_im, 512)
    fast_re, _ = ifft(in_re, in_im, 512, scale)
    slow_re, _ = ifft_reference(in_re, in_im, 512, scale)
    fast_re[300] ^= 1
    with pytest.raises(AssertionError):
        check_same(fast_re, slow_re, "flipped")


@pytest.mark.parametrize("size", SIZES)
def test_stage_groups_hold_sub_transforms(size):
    """After stage s the blocks of 2^s points are transforms of one residue class."""
    rng = np.random.default_rng(40 + size)
    stages = log2_size(size)
    bins = rng.integers(-60000, 60000, size) + 1j * rng.integers(-60000, 60000, size)
    scale = 0x7FF
    in_re, in_im = in_order(bins.real.astype(np.int64), bins.imag.astype(np.int64), size)
    groups = [1, 3, 5, 7, 9] + ([10] if size == 1024 else []) + ([11] if size == 2048 else [])
    for stop in groups:
        re, im = ifft_reference(in_re, in_im, size, scale, stop_after=stop)
        data = np.array(re) + 1j * np.array(im)
        factor = 2.0 ** -bin(scale & ((1 << stop) - 1)).count("1")
        for block in range(size >> stop):
            residue = int(bitrev_table(stages - stop)[block]) if stop < stages else 0
            expected = np.fft.ifft(bins[residue::1 << (stages - stop)]) * (1 << stop) * factor
            check_close(data[block << stop:(block + 1) << stop], expected, 2.0, 8.0,
                        f"{size} points, stage {stop}, block {block}")


def test_absent_stage_bits_ignored():
    rng = np.random.default_rng(8)
    bins_re, bins_im, scale = legal_ifft_symbol(512, rng)
    in_re, in_im = in_order(bins_re, bins_im, 512)
    plain = ifft(in_re, in_im, 512, scale)
    extra = ifft(in_re, in_im, 512, scale | 0x600)
    check_same(plain[0], extra[0], "512 with bits 9 and 10")
    assert halvings(512, scale | 0x600) == halvings(512, scale)


def test_host_scaling_never_saturates():
    rng = np.random.default_rng(11)
    for size, blocks in ((512, 32), (1024, 64), (2048, 128), (2048, 106)):
        for allocation in (host.data(0, blocks - 1, 5), host.data(0, 0, 2),
                           [host.Allocation(0, 0, 5), host.Allocation(blocks - 1, blocks - 1, 5)],
                           host.dmrs_type1(0, blocks - 1, 5, boost_db=3.0)):
            descriptor = host.plan_symbol(size, blocks, allocation)
            for _ in range(3):
                mapped = map_symbol(descriptor, host.random_grid(descriptor, rng))
                count = SaturationCount()
                ifft(*mapped.input_order(), size, descriptor.stage_scale, count)
                assert count.total == 0
