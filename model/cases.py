"""Symbol sequences on which the model's EVM is judged."""

from dataclasses import dataclass, field

import numpy as np

from . import host
from .content import CP_EXTENDED, CP_LONG, CP_NORMAL, BPSK, PI2_BPSK, QAM16, QAM64, QAM256, QPSK
from .reference import reference_stream, symbol_evm
from .stream import run_stream
from .tables import CP_LENGTHS, MAX_CARRIER_BLOCKS, WINDOW_LENGTHS

EVM_LIMIT_DB = -50.0
DATA_MODULATIONS = (QPSK, QAM16, QAM64, QAM256)
MODULATIONS = (BPSK, PI2_BPSK, QPSK, QAM16, QAM64, QAM256)
DMRS_TYPE2_MASKS = (0x333, 0x0CC, 0xCC0)
PARTIAL_SYMBOLS = 500
NR_CARRIER_BLOCKS = {512: 24, 1024: 51, 2048: 106}


@dataclass
class Case:
    name: str
    title: str
    symbols: list
    increment: int
    judged: bool = True


@dataclass
class CaseResult:
    case: Case
    result: object
    evm: list = field(default_factory=list)

    @property
    def judged_evm(self):
        return [value for value in self.evm if value is not None]

    @property
    def worst(self):
        return max(self.judged_evm)

    @property
    def clipped(self):
        return sum(1 for symbol in self.result.symbols if symbol.played.clipped)

    @property
    def worst_unclipped(self):
        values = [value for value, symbol in zip(self.evm, self.result.symbols)
                  if value is not None and not symbol.played.clipped]
        return max(values) if values else None

    @property
    def passed(self):
        return bool(self.judged_evm) and self.worst < EVM_LIMIT_DB


class Builder:
    """Random grids and phase offsets from one seed per case."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.symbols = []

    def add(self, size, carrier_blocks, allocations, cp_type=CP_NORMAL, **options):
        options.setdefault("phase_offset", int(self.rng.integers(0, 65536)))
        symbol = host.random_symbol(size, carrier_blocks, allocations, self.rng, cp_type, **options)
        self.symbols.append(symbol)
        return symbol[0]

    def increment(self):
        return int(self.rng.integers(1, 1 << 32))

    def block(self, carrier_blocks):
        return int(self.rng.integers(0, carrier_blocks))


def load_allocation(builder, size, load, modulation):
    blocks = MAX_CARRIER_BLOCKS[size]
    if load == "one block":
        first = builder.block(blocks)
        return blocks, host.data(first, first, modulation)
    if load == "quarter":
        width = blocks // 4
        first = int(builder.rng.integers(0, blocks - width + 1))
        return blocks, host.data(first, first + width - 1, modulation)
    return blocks, host.data(0, blocks - 1, modulation)


def size_case(size, load, seed, repeats=3):
    builder = Builder(seed)
    for index in range(repeats * len(DATA_MODULATIONS)):
        modulation = DATA_MODULATIONS[index % len(DATA_MODULATIONS)]
        blocks, allocation = load_allocation(builder, size, load, modulation)
        builder.add(size, blocks, allocation, CP_LONG if index == 0 else CP_NORMAL)
    slug = load.replace(" ", "-")
    return Case(f"size-{size}-{slug}", f"{size} points, {load}, QPSK to 256QAM",
                builder.symbols, builder.increment())


TRANSITION_SEQUENCE = [
    (2048, CP_LONG), (1024, CP_NORMAL), (512, CP_NORMAL), (2048, CP_NORMAL),
    (512, CP_NORMAL), (1024, CP_NORMAL), (2048, CP_NORMAL), (512, CP_EXTENDED),
    (512, CP_EXTENDED), (512, CP_NORMAL), (512, CP_EXTENDED), (2048, CP_NORMAL),
    (512, CP_EXTENDED), (1024, CP_LONG), (512, CP_EXTENDED), (1024, CP_NORMAL),
]


def transition_case(loads, name, title, seed):
    builder = Builder(seed)
    for index, (size, cp_type) in enumerate(TRANSITION_SEQUENCE):
        load = loads[index % len(loads)]
        modulation = DATA_MODULATIONS[index % len(DATA_MODULATIONS)]
        blocks, allocation = load_allocation(builder, size, load, modulation)
        builder.add(size, blocks, allocation, cp_type)
    return Case(name, title, builder.symbols, builder.increment())


def dmrs_ptrs_case(seed):
    """One slot of 14 symbols on a 106-block carrier at 2,048 points."""
    builder = Builder(seed)
    blocks = NR_CARRIER_BLOCKS[2048]
    last = blocks - 1
    plan = [
        host.data(0, last, QAM64),
        host.data(0, last, QAM64),
        host.dmrs_type1(0, last, QAM16, comb=0),
        host.with_ptrs(0, last, QAM64, stride=1),
        host.with_ptrs(0, last, QAM256, stride=2, subcarrier=7),
        host.dmrs_type2(0, last, QAM64, dmrs_mask=0x333),
        host.with_ptrs(0, last, QAM64, stride=1, subcarrier=1),
        host.dmrs_type1(10, 60, QPSK, comb=1, boost_db=3.0),
        host.dmrs_type2(20, 80, QAM16, dmrs_mask=0x0CC, boost_db=3.0),
        host.dmrs_type2(0, last, QAM256, dmrs_mask=0xCC0),
        host.with_ptrs(30, 90, QAM16, stride=2),
        host.dmrs_type2(0, last, QAM64, dmrs_mask=0x333),
        [host.Allocation(0, last, PI2_BPSK)],
        [host.Allocation(0, 49, BPSK), host.Allocation(50, last, QPSK)],
    ]
    for index, allocation in enumerate(plan):
        builder.add(2048, blocks, allocation, CP_LONG if index == 0 else CP_NORMAL)
    return Case("dmrs-ptrs-slot", "DMRS type 1 and 2 and PTRS in one 106-block slot",
                builder.symbols, builder.increment())


def edges_case(seed):
    builder = Builder(seed)
    blocks = NR_CARRIER_BLOCKS[2048]
    for modulation in DATA_MODULATIONS:
        builder.add(2048, blocks, [host.Allocation(0, 0, modulation),
                                   host.Allocation(blocks - 1, blocks - 1, modulation)])
    return Case("edges-106", "single blocks 0 and 105 of a 106-block carrier",
                builder.symbols, builder.increment())


def suffix_case(seed):
    """One block then the full 1,272 subcarriers, and the reverse."""
    builder = Builder(seed)
    blocks = NR_CARRIER_BLOCKS[2048]
    for modulation in (QPSK, QAM256, QAM64, QAM16):
        first = builder.block(blocks)
        builder.add(2048, blocks, host.data(first, first, modulation))
        builder.add(2048, blocks, host.data(0, blocks - 1, modulation))
    first = builder.block(blocks)
    builder.add(2048, blocks, host.data(first, first, QPSK))
    return Case("one-block-full", "one block and full 1,272 subcarriers, both orders",
                builder.symbols, builder.increment())


def low_level_case(seed):
    builder = Builder(seed)
    blocks = NR_CARRIER_BLOCKS[2048]
    for modulation in DATA_MODULATIONS:
        builder.add(2048, blocks, host.data(0, blocks - 1, modulation), level_db=-20.0)
    return Case("low-level-20db", "full load sent 20 dB below nominal (not judged)",
                builder.symbols, builder.increment(), judged=False)


def partial_allocation(rng, carrier_blocks):
    """Data, a DMRS comb, PTRS or mixed segments over a random range of blocks."""
    first = int(rng.integers(0, carrier_blocks))
    last = int(rng.integers(first, carrier_blocks))
    modulation = int(rng.choice(MODULATIONS))
    boost_db = float(rng.choice([0.0, 3.0]))
    kind = int(rng.integers(0, 6))
    if kind == 0:
        return host.data(first, last, modulation)
    if kind == 1:
        return host.dmrs_type1(first, last, modulation, comb=int(rng.integers(0, 2)),
                               boost_db=boost_db)
    if kind == 2:
        return host.dmrs_type2(first, last, modulation, int(rng.choice(DMRS_TYPE2_MASKS)),
                               boost_db=boost_db)
    if kind == 3:
        return host.with_ptrs(first, last, modulation, stride=int(rng.integers(1, 3)),
                              subcarrier=int(rng.integers(0, 12)))
    if kind == 4:
        # DMRS alone, with the other comb left empty
        mask = int(rng.choice((0x555, 0xAAA) + DMRS_TYPE2_MASKS))
        return [host.Allocation(first, last, QPSK, mask)]

    # adjacent segments, each with its own modulation
    pieces = int(rng.integers(2, 5))
    cuts = sorted(int(c) for c in rng.choice(np.arange(first + 1, last + 1),
                                             min(pieces - 1, last - first), replace=False))
    edges = [first] + cuts + [last + 1]
    return [host.Allocation(low, high - 1, int(rng.choice(MODULATIONS)))
            for low, high in zip(edges, edges[1:])]


def partial_symbol(rng):
    """A partly loaded symbol with a random grid, at the nominal output_gain only."""
    size = int(rng.choice([512, 1024, 2048]))
    blocks = int(rng.integers(1, MAX_CARRIER_BLOCKS[size] + 1))
    cp_types = [CP_NORMAL, CP_LONG] + ([CP_EXTENDED] if size == 512 else [])
    cp_type = int(rng.choice(cp_types))
    windows = [code for code, length in WINDOW_LENGTHS.items()
               if length <= CP_LENGTHS[(size, cp_type)]]
    descriptor = host.plan_symbol(size, blocks, partial_allocation(rng, blocks), cp_type,
                                  window=int(rng.choice(windows)),
                                  phase_offset=int(rng.integers(0, 65536)))
    return descriptor, host.random_grid(descriptor, rng)


def partial_case(seed, count=PARTIAL_SYMBOLS):
    rng = np.random.default_rng(seed)
    symbols = []
    for _ in range(count):
        descriptor, grid = partial_symbol(rng)
        symbols.append((host.limit_peak(descriptor, grid), grid))
    return Case("partial-load", "random partly loaded symbols of every size and content",
                symbols, int(rng.integers(0, 1 << 32)))


def all_cases():
    cases = []
    seed = 100
    for size in (512, 1024, 2048):
        for load in ("one block", "quarter", "full"):
            cases.append(size_case(size, load, seed))
            seed += 1
    cases.append(transition_case(["full"], "transitions-full",
                                 "every size and CP transition, full load", 200))
    cases.append(transition_case(["one block", "full", "quarter"], "transitions-mixed",
                                 "every size and CP transition, mixed loads", 201))
    cases.append(dmrs_ptrs_case(300))
    cases.append(edges_case(301))
    cases.append(suffix_case(302))
    cases.append(partial_case(304))
    cases.append(low_level_case(303))
    return cases


def run_case(case):
    result = run_stream(case.symbols, case.increment)
    reference = reference_stream(result, case.increment)
    return CaseResult(case, result, symbol_evm(result, reference))
