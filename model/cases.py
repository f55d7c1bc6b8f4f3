"""Symbol sequences on which the model's EVM is judged."""

from dataclasses import dataclass, field

import numpy as np

from . import host
from .content import CP_EXTENDED, CP_LONG, CP_NORMAL, BPSK, PI2_BPSK, QAM16, QAM64, QAM256, QPSK
from .reference import reference_stream, symbol_evm
from .stream import run_stream
from .tables import MAX_CARRIER_BLOCKS

EVM_LIMIT_DB = -50.0
DATA_MODULATIONS = (QPSK, QAM16, QAM64, QAM256)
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
        descriptor = host.plan_symbol(size, carrier_blocks, allocations, cp_type, **options)
        self.symbols.append((descriptor, host.random_grid(descriptor, self.rng)))
        return descriptor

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
    cases.append(low_level_case(303))
    return cases


def run_case(case):
    result = run_stream(case.symbols, case.increment)
    reference = reference_stream(result, case.increment)
    return CaseResult(case, result, symbol_evm(result, reference))
