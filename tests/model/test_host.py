import math

import numpy as np
import pytest

from model import host
from model.content import QAM16, QAM64, QAM256, QPSK
from model.ifft import SaturationCount, ifft
from model.mapper import map_symbol
from model.reference import reference_stream, symbol_evm
from model.stream import run_stream

ALLOCATIONS = [
    ("one block 512", 512, 32, host.data(5, 5, QPSK)),
    ("full 512", 512, 32, host.data(0, 31, QAM256)),
    ("quarter 1024", 1024, 64, host.data(10, 25, QAM64)),
    ("full 2048", 2048, 128, host.data(0, 127, QAM256)),
    ("edges 106", 2048, 106, [host.Allocation(0, 0, QAM16), host.Allocation(105, 105, QAM16)]),
    ("dmrs boosted", 2048, 106, host.dmrs_type1(0, 105, QAM64, boost_db=3.0)),
    ("ptrs", 1024, 51, host.with_ptrs(0, 50, QAM256, stride=2)),
]


def test_stage_counts_typed():
    # one block of 12 subcarriers around DC of 512 points: bins 506..511 and 0..5
    occupied = host.occupied_bins(512, 1, host.data(0, 0))
    assert np.flatnonzero(occupied).tolist() == [0, 1, 2, 3, 4, 5, 506, 507, 508, 509, 510, 511]
    assert host.stage_counts(occupied) == [1, 1, 1, 1, 1, 2, 3, 6, 12]


def bound_violations(counts, peak, stage_scale):
    halved = 0
    failing = []
    for stage, count in enumerate(counts, start=1):
        halved += stage_scale >> (stage - 1) & 1
        if count * peak > host.BOUND_LIMIT * 2 ** halved:
            failing.append(stage)
    return failing


def peak_of(descriptor):
    return max(s.gain * math.sqrt(2) * host.PEAK_LEVEL[s.modulation] for s in descriptor.segments)


@pytest.mark.parametrize("name,size,blocks,allocation", ALLOCATIONS)
def test_every_halving_is_needed(name, size, blocks, allocation):
    descriptor = host.plan_symbol(size, blocks, allocation)
    counts = host.stage_counts(host.occupied_bins(size, blocks, allocation))
    peak = peak_of(descriptor)
    assert bound_violations(counts, peak, descriptor.stage_scale) == []
    for stage in range(len(counts)):
        if descriptor.stage_scale >> stage & 1:
            assert bound_violations(counts, peak, descriptor.stage_scale & ~(1 << stage))


def test_bound_check_catches_missing_halving():
    size, blocks, allocation = 2048, 128, host.data(0, 127, QAM256)
    descriptor = host.plan_symbol(size, blocks, allocation)
    counts = host.stage_counts(host.occupied_bins(size, blocks, allocation))
    assert bound_violations(counts, peak_of(descriptor), descriptor.stage_scale & ~(1 << 10))


@pytest.mark.parametrize("name,size,blocks,allocation", ALLOCATIONS)
def test_no_saturation_and_nominal_level(name, size, blocks, allocation):
    rng = np.random.default_rng(len(name))
    descriptor = host.plan_symbol(size, blocks, allocation)
    power = []
    for _ in range(4):
        grid = host.random_grid(descriptor, rng)
        mapped = map_symbol(descriptor, grid)
        assert np.array_equal(mapped.point_re, mapped.level_re * mapped.gain)
        count = SaturationCount()
        ifft(*mapped.input_order(), size, descriptor.stage_scale, count)
        assert count.total == 0
        result = run_stream([(descriptor, grid)], 0)
        body = slice(result.symbols[0].parameters.cp_len, None)
        power.append(np.mean(result.out_i[body].astype(float) ** 2 + result.out_q[body] ** 2) / 2)
    level_db = 10 * np.log10(np.mean(power) / (host.NOMINAL_RMS / 32) ** 2)
    assert abs(level_db) < 0.5


def test_span_rule_costs_sparse_wide_allocations():
    rng = np.random.default_rng(7)
    allocation = [host.Allocation(0, 0, QPSK), host.Allocation(105, 105, QPSK)]
    span = host.span_bins(2048, 106, allocation)
    occupied = host.plan_symbol(2048, 106, allocation)

    # The span rule halves so often that no output gain reaches the nominal level.
    with pytest.raises(ValueError):
        host.plan_symbol(2048, 106, allocation, bound_bins=span)

    span_scale = host.choose_stage_scale(host.stage_counts(span), peak_of(occupied))
    extra = bin(span_scale).count("1") - bin(occupied.stage_scale).count("1")
    assert extra >= 4
    span_descriptor = occupied.with_fields(
        stage_scale=span_scale, output_gain=min(host.GAIN_LIMIT, occupied.output_gain << extra))

    grids = [host.random_grid(occupied, rng) for _ in range(4)]
    evm = []
    for descriptor in (occupied, span_descriptor):
        result = run_stream([(descriptor, grid) for grid in grids], 77)
        evm.append(max(symbol_evm(result, reference_stream(result, 77))))
    assert evm[0] < -50
    assert evm[1] > evm[0] + 3


def test_output_gain_range_checked():
    with pytest.raises(ValueError):
        host.plan_symbol(2048, 128, host.data(0, 127, QAM256), level_db=20.0)
