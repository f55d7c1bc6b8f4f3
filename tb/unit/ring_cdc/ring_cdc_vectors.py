"""Random grids for the ring crossing testbench, with the mapper output the model expects.

Usage: python3 tb/unit/ring_cdc/ring_cdc_vectors.py OUTDIR [--seed N] [--symbols N]
"""

import argparse
import math
import os
import sys

import numpy as np

from model import host
from model.content import (CP_EXTENDED, CP_LONG, CP_NORMAL, QAM16, QAM64, QAM256, QPSK,
                           SIZE_CODES, record_grid_length)
from model.fixed import to_twos
from model.mapper import map_symbol
from model.tables import MAX_CARRIER_BLOCKS
from model.vectors import mapper_descriptors

STREAMS_PER_CLUSTER = 3
MODULATIONS = (QPSK, QAM16, QAM64, QAM256)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def allocation(size, blocks, rng):
    """One of the host's usual allocations, from one block to the whole carrier."""
    last = blocks - 1
    modulation = int(rng.choice(MODULATIONS))
    kind = int(rng.integers(0, 6))
    if kind == 0:
        block = int(rng.integers(0, blocks))
        return host.data(block, block, modulation)
    if kind == 1:
        return host.data(0, last, modulation)
    if kind == 2:
        first = int(rng.integers(0, blocks))
        return host.data(first, int(rng.integers(first, blocks)), modulation)
    if kind == 3:
        return host.dmrs_type1(0, last, modulation, comb=int(rng.integers(0, 2)))
    if kind == 4:
        return host.dmrs_type2(0, last, modulation)
    return host.with_ptrs(0, last, modulation, stride=int(rng.integers(1, 3)),
                          subcarrier=int(rng.integers(0, 12)))


def random_symbol(rng, pool):
    """A planned symbol, or now and then one of the mapper vectors' odd and faulty ones."""
    if rng.random() < 0.05:
        descriptor, grid = pool[int(rng.integers(0, len(pool)))]
        return descriptor, grid
    size = int(rng.choice([512, 1024, 2048], p=[0.55, 0.25, 0.20]))
    widest = MAX_CARRIER_BLOCKS[size]
    blocks = widest if rng.random() < 0.4 else int(rng.integers(1, widest + 1))
    if size == 512 and rng.random() < 0.3:
        cp_type = CP_EXTENDED
    else:
        cp_type = CP_LONG if rng.random() < 0.2 else CP_NORMAL
    return host.random_symbol(size, blocks, allocation(size, blocks, rng), rng, cp_type,
                              phase_enable=bool(rng.integers(0, 2)),
                              phase_offset=int(rng.integers(0, 65536)))


def ring_words(grid):
    padded = bytes(grid) + bytes(-len(grid) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ring_cdc_vectors.py")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=400, help="symbols per local stream")
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    pool = mapper_descriptors(rng)

    summary = []
    for stream in range(STREAMS_PER_CLUSTER):
        desc_lines, grid_lines, symbol_lines, point_lines = [], [], [], []
        points_total = 0
        words_total = 0
        for _ in range(args.symbols):
            descriptor, grid = random_symbol(rng, pool)
            grid = bytes(grid)[:record_grid_length(descriptor)]
            mapped = map_symbol(descriptor, grid)
            parameters = mapped.parameters
            frame_end = int(rng.integers(0, 2))

            # word 3 is the fetch's own end-of-frame word
            words = descriptor.encode()
            words[3] = frame_end
            desc_lines.extend(f"{word:08x}" for word in words)
            grid_words = ring_words(grid)
            if len(grid_words) != math.ceil(record_grid_length(descriptor) / 4):
                raise SystemExit("grid length does not follow the descriptor")
            grid_lines.extend(f"{word:08x}" for word in grid_words)
            words_total += len(grid_words)

            symbol_lines.append(
                f"{SIZE_CODES[parameters.size]:x} {parameters.cp_len:02x} "
                f"{parameters.window_len:02x} {descriptor.output_gain:04x} "
                f"{int(descriptor.phase_enable):x} {descriptor.phase_offset:04x} {frame_end:x} "
                f"{parameters.status:02x} {descriptor.stage_scale:03x}")
            in_re, in_im = mapped.input_order()
            point_lines.extend(f"{to_twos(int(re), 18):05x} {to_twos(int(im), 18):05x}"
                               for re, im in zip(in_re, in_im))
            points_total += parameters.size
        write_lines(os.path.join(args.outdir, f"desc_{stream}.hex"), desc_lines)
        write_lines(os.path.join(args.outdir, f"grid_{stream}.hex"), grid_lines)
        write_lines(os.path.join(args.outdir, f"symbols_{stream}.hex"), symbol_lines)
        write_lines(os.path.join(args.outdir, f"points_{stream}.hex"), point_lines)
        summary.append(f"stream {stream} symbols {args.symbols} ring_words {words_total} "
                       f"points {points_total}")
    write_lines(os.path.join(args.outdir, "summary.txt"), [f"seed {args.seed}"] + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
