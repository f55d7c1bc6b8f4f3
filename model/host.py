"""Reference host: descriptors, gains and stage scaling for an allocation."""

import math
from dataclasses import dataclass

import numpy as np

from .content import (BPSK, CP_NORMAL, PI2_BPSK, QAM16, QAM64, QAM256, QPSK, SIZE_CODES,
                      Descriptor, Segment)
from .fixed import log2_size
from .mapper import implied_grid_bytes, map_symbol
from .reference import OUTPUT_SCALE, exact_body
from .tables import RECOMMENDED_WINDOW

NOMINAL_RMS = 11552
PEAK_LIMIT = 2000
POINT_LIMIT = 131071
GAIN_LIMIT = 65535

# The bound leaves room for the rounding of eleven stages, which adds less
# than 1,000 LSB to any output even with no halving at all.
BOUND_LIMIT = POINT_LIMIT - 1536

MEAN_POWER = {BPSK: 2, PI2_BPSK: 2, QPSK: 2, QAM16: 10, QAM64: 42, QAM256: 170}
PEAK_LEVEL = {BPSK: 1, PI2_BPSK: 1, QPSK: 1, QAM16: 3, QAM64: 7, QAM256: 15}


@dataclass(frozen=True)
class Allocation:
    """One segment as the host asks for it, amplitude relative to data."""
    first_block: int
    last_block: int
    modulation: int = QPSK
    mask: int = 0xFFF
    stride: int = 0
    amplitude: float = 1.0

    def segment(self, gain):
        return Segment(self.first_block, self.last_block, self.stride, self.modulation,
                       True, self.mask, gain)


def occupied_bins(size, carrier_blocks, allocations):
    occupied = np.zeros(size, dtype=bool)
    carrier = 12 * carrier_blocks
    for allocation in allocations:
        for k in allocation.segment(0).subcarriers():
            occupied[(k - carrier // 2) % size] = True
    return occupied


def stage_counts(occupied):
    """Largest number of occupied bins that one output of stage s sums, s = 1 .. n.

    After stage s a block holds the bins of one residue class modulo
    2^(n - s), so the count is the fullest such class.
    """
    size = len(occupied)
    stages = log2_size(size)
    return [int(occupied.reshape(-1, 1 << (stages - s)).sum(axis=0).max())
            for s in range(1, stages + 1)]


def choose_stage_scale(counts, peak):
    """Halve at every stage, and only there, where the bound would pass the limit."""
    scale = 0
    halved = 0
    for stage, count in enumerate(counts, start=1):
        if count * peak > BOUND_LIMIT * 2 ** halved:
            scale |= 1 << (stage - 1)
            halved += 1
        if count * peak > BOUND_LIMIT * 2 ** halved:
            raise ValueError(f"stage {stage} overflows even when halved")
    return scale


def span_bins(size, carrier_blocks, allocations):
    """Every bin from the lowest to the highest occupied subcarrier, for a span-only rule."""
    carrier = 12 * carrier_blocks
    used = [k for a in allocations for k in a.segment(0).subcarriers()]
    span = np.zeros(size, dtype=bool)
    for k in range(min(used), max(used) + 1):
        span[(k - carrier // 2) % size] = True
    return span


def plan_symbol(size, carrier_blocks, allocations, cp_type=CP_NORMAL, window=None,
                phase_enable=True, phase_offset=0, level_db=0.0, bound_bins=None):
    """Descriptor for one symbol, with gains, stage_scale and output_gain set.

    bound_bins replaces the occupied bins in the overflow bound, so that the
    tests can compare the span-only rule.
    """
    allocations = list(allocations)
    if not allocations:
        raise ValueError("an empty symbol needs no planning")
    if bound_bins is None:
        bound_bins = occupied_bins(size, carrier_blocks, allocations)
    counts = stage_counts(bound_bins)

    # relative gains with normalization folded in
    relative = [a.amplitude / math.sqrt(MEAN_POWER[a.modulation]) for a in allocations]
    peak_relative = max(r * math.sqrt(2) * PEAK_LEVEL[a.modulation]
                        for r, a in zip(relative, allocations))

    # largest common scale the point and gain fields allow
    scale = min(min(POINT_LIMIT / (r * PEAK_LEVEL[a.modulation]), GAIN_LIMIT / r)
                for r, a in zip(relative, allocations))
    peak = scale * peak_relative
    for stage, count in enumerate(counts, start=1):
        peak = min(peak, BOUND_LIMIT * 2 ** stage / count)

    # Lower the points until the last stage's bound fills the limit after a
    # whole number of halvings, so the transform output keeps its full range.
    fill = counts[-1] * peak / BOUND_LIMIT
    if fill > 1:
        halvings = math.floor(math.log2(fill))
        peak = BOUND_LIMIT * 2 ** halvings / counts[-1]
    scale = peak / peak_relative

    gains = [max(1, math.floor(scale * r)) for r in relative]
    segments = tuple(a.segment(g) for a, g in zip(allocations, gains))
    peak_actual = max(g * math.sqrt(2) * PEAK_LEVEL[a.modulation]
                      for g, a in zip(gains, allocations))
    stage_scale = choose_stage_scale(counts, peak_actual)
    halvings = bin(stage_scale).count("1")

    # output gain for the nominal level
    power = sum(g * g * MEAN_POWER[a.modulation] * len(a.segment(0).subcarriers())
                for g, a in zip(gains, allocations))
    sigma = math.sqrt(power / 2) / 2 ** halvings
    output_gain = round(NOMINAL_RMS * 4096 / sigma * 10 ** (level_db / 20))
    if not 1 <= output_gain <= GAIN_LIMIT:
        raise ValueError(f"output gain {output_gain} is out of range")

    if window is None:
        window = RECOMMENDED_WINDOW[(size, cp_type)]
    return Descriptor(size=SIZE_CODES[size], cp_type=cp_type, window=window,
                      phase_enable=phase_enable, stage_scale=stage_scale,
                      output_gain=output_gain, phase_offset=phase_offset,
                      grid_bytes=implied_grid_bytes(segments),
                      carrier_blocks=carrier_blocks, segments=segments)


def body_peak(descriptor, grid):
    """Largest body sample magnitude in output LSB, in double precision."""
    mapped = map_symbol(descriptor, grid)
    body = exact_body(mapped, descriptor.stage_scale)
    return float(np.max(np.abs(body))) * descriptor.output_gain * OUTPUT_SCALE


def limit_peak(descriptor, grid):
    """The descriptor with output_gain lowered so that no body sample passes PEAK_LIMIT.

    The magnitude bounds both components at every phase, and the prefix and
    the window blend only copy and mix body samples, so the whole symbol
    stays inside the bound.
    """
    peak = body_peak(descriptor, grid)
    if peak <= PEAK_LIMIT:
        return descriptor
    output_gain = max(1, math.floor(descriptor.output_gain * PEAK_LIMIT / peak))
    return descriptor.with_fields(output_gain=output_gain)


def random_grid(descriptor, rng):
    return bytes(rng.integers(0, 256, descriptor.grid_bytes, dtype=np.uint8).tolist())


def random_symbol(size, carrier_blocks, allocations, rng, cp_type=CP_NORMAL, **options):
    """A planned symbol with a random grid, as the host uploads it."""
    descriptor = plan_symbol(size, carrier_blocks, allocations, cp_type, **options)
    grid = random_grid(descriptor, rng)
    return limit_peak(descriptor, grid), grid


# allocations

def data(first, last, modulation=QPSK):
    return [Allocation(first, last, modulation)]


def dmrs_type1(first, last, data_modulation, comb=0, boost_db=0.0):
    """Type-1 DMRS comb on one half of the subcarriers, data on the other."""
    dmrs_mask = 0x555 if comb == 0 else 0xAAA
    amplitude = 10 ** (boost_db / 20)
    return [Allocation(first, last, QPSK, dmrs_mask, 0, amplitude),
            Allocation(first, last, data_modulation, 0xFFF ^ dmrs_mask)]


def dmrs_type2(first, last, data_modulation, dmrs_mask=0x333, boost_db=0.0):
    amplitude = 10 ** (boost_db / 20)
    return [Allocation(first, last, QPSK, dmrs_mask, 0, amplitude),
            Allocation(first, last, data_modulation, 0xFFF ^ dmrs_mask)]


def with_ptrs(first, last, data_modulation, stride=1, subcarrier=4):
    """PTRS on one subcarrier of every 2^stride-th block, data around it."""
    bit = 1 << subcarrier
    allocations = [Allocation(first, last, QPSK, bit, stride),
                   Allocation(first, last, data_modulation, 0xFFF ^ bit, stride)]
    for offset in range(1, 1 << stride):
        if first + offset <= last:
            allocations.append(Allocation(first + offset, last, data_modulation, 0xFFF, stride))
    return allocations
