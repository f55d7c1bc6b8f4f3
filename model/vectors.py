"""Test vectors for the RTL testbenches.

Usage: python3 -m model.vectors KIND OUTDIR [--seed N] [--scenario NAME] [--samples N]
with KIND one of ifft, mapper, playout, top.
"""

import argparse
import itertools
import os
import sys

import numpy as np

from . import host
from .content import (BPSK, CP_EXTENDED, CP_LONG, CP_NORMAL, PI2_BPSK, QAM16, QAM64, QAM256,
                      QPSK, SIZE_CODES, SIZES, STREAMS, Descriptor, Segment, Slot, StreamContent,
                      build_image, expand_playlist, read_playlist, record_grid_length)
from .fixed import bitrev_table, log2_size, to_twos
from .ifft import ifft
from .lvds import SIDES, side_streams
from .mapper import map_symbol
from .playout import Playout
from .stream import playout_parameters, run_device
from .tables import CP_LENGTHS, MAX_CARRIER_BLOCKS, RECOMMENDED_WINDOW

SIZE_LIST = (512, 1024, 2048)


def hex_point(re, im):
    return f"{to_twos(re, 18):05x} {to_twos(im, 18):05x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


# ifft

def size_order():
    """Ascending sizes, then a sequence holding every ordered pair of sizes."""
    order = list(SIZE_LIST)
    cycle = [512, 512, 1024, 512, 2048, 1024, 1024, 2048, 2048, 512]
    return order + cycle


def legal_ifft_symbol(size, rng):
    """Random occupied bins and points, and a stage scale that cannot overflow."""
    fraction = rng.choice([0.005, 0.05, 0.25, 0.75, 1.0])
    occupied = rng.random(size) < fraction
    occupied[rng.integers(0, size)] = True
    peak_component = int(rng.integers(1, 131072))
    bins_re = np.where(occupied, rng.integers(-peak_component, peak_component + 1, size), 0)
    bins_im = np.where(occupied, rng.integers(-peak_component, peak_component + 1, size), 0)
    peak = float(np.max(np.hypot(bins_re, bins_im)))
    counts = host.stage_counts(occupied)
    feasible = all(count * peak <= host.BOUND_LIMIT * 2 ** stage
                   for stage, count in enumerate(counts, start=1))
    if not feasible:
        factor = min(host.BOUND_LIMIT * 2 ** stage / (count * peak)
                     for stage, count in enumerate(counts, start=1))
        bins_re = np.trunc(bins_re * factor).astype(np.int64)
        bins_im = np.trunc(bins_im * factor).astype(np.int64)
        peak = float(np.max(np.hypot(bins_re, bins_im)))
    scale = host.choose_stage_scale(counts, peak)
    scale |= int(rng.integers(0, 1 << log2_size(size))) & int(rng.integers(0, 1 << 11))
    return bins_re, bins_im, scale & (size - 1)


def saturating_ifft_symbol(size, rng):
    bins_re = rng.integers(-131072, 131072, size)
    bins_im = rng.integers(-131072, 131072, size)
    return bins_re, bins_im, int(rng.integers(0, 1 << 11))


def ifft_vectors(outdir, seed):
    rng = np.random.default_rng(seed)
    inputs, outputs = [], []
    for generator in (legal_ifft_symbol, saturating_ifft_symbol):
        for size in size_order():
            bins_re, bins_im, scale = generator(size, rng)
            order = bitrev_table(log2_size(size))
            in_re, in_im = bins_re[order], bins_im[order]
            out_re, out_im = ifft(in_re, in_im, size, scale)
            code = SIZE_CODES[size]
            for p in range(size):
                inputs.append(f"{int(p == 0):x} {code:x} {scale:03x} {hex_point(in_re[p], in_im[p])}")
            outputs.extend(f"{code:x} {hex_point(re, im)}" for re, im in zip(out_re, out_im))
    write_lines(os.path.join(outdir, "ifft_in.hex"), inputs)
    write_lines(os.path.join(outdir, "ifft_out.hex"), outputs)


# mapper

def mapper_descriptors(rng):
    symbols = []

    def planned(size, blocks, allocations):
        descriptor = host.plan_symbol(size, blocks, allocations)
        grid_length = record_grid_length(descriptor)
        grid = bytes(rng.integers(0, 256, grid_length, dtype=np.uint8).tolist())
        symbols.append((host.limit_peak(descriptor, grid), grid))

    # every modulation and size
    for size in SIZE_LIST:
        blocks = MAX_CARRIER_BLOCKS[size]
        for modulation in (BPSK, PI2_BPSK, QPSK, QAM16, QAM64, QAM256):
            first = int(rng.integers(0, blocks // 2))
            last = int(rng.integers(first, blocks))
            planned(size, blocks, host.data(first, last, modulation))

    # combs, strides and several segments
    planned(2048, 106, host.dmrs_type1(0, 105, QAM64))
    planned(2048, 106, host.dmrs_type2(3, 90, QAM256, 0x0CC))
    planned(1024, 51, host.with_ptrs(0, 50, QAM16, stride=2, subcarrier=9))
    planned(512, 24, host.with_ptrs(1, 23, PI2_BPSK, stride=1, subcarrier=0))
    planned(2048, 128, [host.Allocation(0, 0, QPSK), host.Allocation(127, 127, QAM256)])

    # saturating gains
    segment = Segment(0, 31, 0, QAM256, True, 0xFFF, 65535)
    symbols.append((Descriptor(size=0, window=3, stage_scale=0x1FF, output_gain=1000,
                               grid_bytes=384, carrier_blocks=32, segments=(segment,)),
                    bytes(rng.integers(0, 256, 384, dtype=np.uint8).tolist())))

    # descriptor faults, on a base of 32 + 36 grid bytes
    base = host.plan_symbol(1024, 64, [host.Allocation(2, 9, QAM16, 0xF0F, 1),
                                       host.Allocation(10, 12, QPSK)])
    first = base.segments[0]
    faults = [
        base.with_fields(size=3),
        base.with_fields(cp_type=3),
        base.with_fields(cp_type=CP_EXTENDED),
        base.with_fields(grid_bytes=base.grid_bytes + 1),
        base.with_fields(grid_bytes=2000),
        base.with_fields(carrier_blocks=65),
        base.with_fields(carrier_blocks=0),
        base.with_fields(window=6),
        base.with_fields(window=5),
        base.with_fields(segments=(first, Segment(20, 70, 0, QPSK, True, 0xFFF, 900)), grid_bytes=32),
        base.with_fields(segments=(first, Segment(20, 70, 0, QPSK, True, 0xFFF, 900))),
        base.with_fields(segments=(first, Segment(30, 31, 0, 6, True, 0xFFF, 900)), grid_bytes=32),
        base.with_fields(segments=(first, Segment(40, 39, 0, QPSK, True, 0xFFF, 900)), grid_bytes=32),
        base.with_fields(segments=(first, Segment(8, 8, 0, QPSK, True, 0x00F, 900)), grid_bytes=36),
        base.with_fields(segments=(Segment(4, 5, 0, PI2_BPSK, True, 0x0FF, 900), first), grid_bytes=48),
        base.with_fields(segments=(Segment(0, 0, 0, QPSK, False, 0xFFF, 1),) + base.segments),
    ]
    for descriptor in faults:
        grid_length = record_grid_length(descriptor)
        symbols.append((descriptor, bytes(rng.integers(0, 256, grid_length, dtype=np.uint8).tolist())))
    return symbols


def mapper_vectors(outdir, seed):
    rng = np.random.default_rng(seed)
    desc_lines, grid_lines, point_lines, symbol_lines = [], [], [], []
    for descriptor, grid in mapper_descriptors(rng):
        mapped = map_symbol(descriptor, grid)
        parameters = mapped.parameters
        desc_lines.extend(f"{word:08x}" for word in descriptor.encode())
        grid_lines.extend(f"{value:02x}" for value in grid)
        in_re, in_im = mapped.input_order()
        point_lines.extend(hex_point(re, im) for re, im in zip(in_re, in_im))
        symbol_lines.append(f"{SIZE_CODES[parameters.size]:x} {parameters.cp_len:02x} "
                            f"{parameters.window_len:02x} {parameters.status:02x} {len(grid):03x}")
    write_lines(os.path.join(outdir, "mapper_desc.hex"), desc_lines)
    write_lines(os.path.join(outdir, "mapper_grid.hex"), grid_lines)
    write_lines(os.path.join(outdir, "mapper_points.hex"), point_lines)
    write_lines(os.path.join(outdir, "mapper_symbols.hex"), symbol_lines)


# playout

PLAYOUT_STREAMS = [
    [(2048, CP_LONG), (2048, CP_NORMAL), (512, CP_NORMAL), (512, CP_NORMAL), (1024, CP_NORMAL),
     (2048, CP_NORMAL), (512, CP_EXTENDED)],
    [(512, CP_LONG)] + [(512, CP_NORMAL)] * 5 + [(512, CP_EXTENDED)] * 3 + [(1024, CP_NORMAL)],
    [(1024, CP_LONG), (1024, CP_NORMAL), (2048, CP_NORMAL), (1024, CP_NORMAL), (512, CP_EXTENDED),
     (512, CP_NORMAL), (2048, CP_NORMAL)],
]
PLAYOUT_SAMPLES = 32768


def playout_symbols(pattern, rng):
    """Endless symbols along a pattern: mostly nominal, some hot and some raw."""
    for count in itertools.count():
        size, cp_type = pattern[count % len(pattern)]
        blocks = MAX_CARRIER_BLOCKS[size]
        first = int(rng.integers(0, blocks))
        last = int(rng.integers(first, blocks))
        modulation = int(rng.choice([QPSK, QAM16, QAM64, QAM256]))
        window = int(rng.integers(0, 6)) if count % 3 == 2 else RECOMMENDED_WINDOW[(size, cp_type)]
        descriptor = host.plan_symbol(size, blocks, host.data(first, last, modulation), cp_type,
                                      window=window, phase_enable=bool(count % 5),
                                      phase_offset=int(rng.integers(0, 65536)))
        grid = host.random_grid(descriptor, rng)
        descriptor = host.limit_peak(descriptor, grid)
        mapped = map_symbol(descriptor, grid)
        body = ifft(*mapped.input_order(), size, descriptor.stage_scale)
        if count % 7 == 4:
            descriptor = descriptor.with_fields(output_gain=min(65535, descriptor.output_gain * 4))
        if count % 11 == 6:
            body = (rng.integers(-131072, 131072, size), rng.integers(-131072, 131072, size))
            descriptor = descriptor.with_fields(output_gain=int(rng.integers(20000, 65536)))
        parameters = playout_parameters(descriptor, mapped.parameters, frame_end=count % 9 == 8)
        yield parameters, body


def playout_vectors(outdir, seed):
    rng = np.random.default_rng(seed)
    increments = [int(rng.integers(0, 1 << 32)) for _ in PLAYOUT_STREAMS]
    write_lines(os.path.join(outdir, "playout_config.hex"), [f"{f:08x}" for f in increments])
    for local, (pattern, increment) in enumerate(zip(PLAYOUT_STREAMS, increments)):
        playout = Playout(increment)
        param_lines, buffer_lines, out_lines = [], [], []
        for parameters, (body_re, body_im) in playout_symbols(pattern, rng):
            if playout.position >= PLAYOUT_SAMPLES:
                break
            played = playout.play(body_re, body_im, parameters)
            param_lines.append(
                f"{SIZE_CODES[parameters.size]:x} {parameters.cp_len:02x} {parameters.window_len:02x} "
                f"{parameters.output_gain:04x} {int(parameters.phase_enable):x} "
                f"{parameters.phase_offset:04x} {int(parameters.frame_end):x} {played.index:03x}")
            buffer_lines.extend(hex_point(re, im) for re, im in zip(body_re, body_im))
            out_lines.extend(f"{to_twos(i, 12):03x} {to_twos(q, 12):03x}"
                             for i, q in zip(played.out_i, played.out_q))
        write_lines(os.path.join(outdir, f"playout_params_{local}.hex"), param_lines)
        write_lines(os.path.join(outdir, f"playout_buffer_{local}.hex"), buffer_lines)
        write_lines(os.path.join(outdir, f"playout_out_{local}.hex"), out_lines)


# top

PLAYLIST_BASE = 0x100
STREAM_REGION = 0x40000
HALF_SUBFRAMES_PER_FRAME = 20
CARRIER_BLOCKS = {512: 24, 1024: 51, 2048: 106}


class ContentMaker:
    def __init__(self, rng):
        self.rng = rng

    def symbol(self, size, cp_type, allocations, blocks):
        return host.random_symbol(size, blocks, allocations, self.rng, cp_type,
                                  phase_offset=int(self.rng.integers(0, 65536)))

    def half_subframe(self, numerology, allocation_for):
        """Slots of one half subframe (15,360 samples) of one numerology."""
        size, extended = numerology
        blocks = CARRIER_BLOCKS[size]
        if extended:
            counts, first_cp = (12, 12), CP_EXTENDED
        else:
            counts = {2048: (7,), 1024: (14,), 512: (14, 14)}[size]
            first_cp = CP_LONG
        slots = []
        index = 0
        for count in counts:
            symbols = []
            for _ in range(count):
                cp_type = first_cp if index == 0 else (CP_EXTENDED if extended else CP_NORMAL)
                symbols.append(self.symbol(size, cp_type, allocation_for(index, blocks), blocks))
                index += 1
            slots.append(symbols)
        return slots


def full_data(index, blocks):
    return host.data(0, blocks - 1, [QPSK, QAM16, QAM64, QAM256][index % 4])


def dmrs_ptrs(index, blocks):
    last = blocks - 1
    choices = [host.data(0, last, QAM64), host.dmrs_type1(0, last, QAM16),
               host.with_ptrs(0, last, QAM64, stride=1), host.dmrs_type2(0, last, QAM64),
               host.with_ptrs(0, last, QAM256, stride=2, subcarrier=7)]
    return choices[index % len(choices)]


def one_block(index, blocks):
    if index % 2:
        return host.data(0, blocks - 1, QAM64)
    block = (index * 7) % blocks
    return host.data(block, block, QPSK)


N2048, N1024, N512, N512E = (2048, False), (1024, False), (512, False), (512, True)

SCENARIOS = {
    "cluster-mix": [[N2048], [N512], [N512], [N2048], [N1024], [N512],
                    [N512E], [N512E], [N512E], [N2048], [N2048], [N2048]],
    "numerology-change": [[N2048, N512], [N512, N2048], [N1024, N512E], [N512E, N1024],
                          [N2048, N1024], [N1024, N2048], [N512, N512E], [N512E, N512],
                          [N2048, N512E], [N512E, N2048], [N1024, N512], [N512, N1024]],
    "dmrs-ptrs": [[N2048], [N1024], [N512]] * 4,
    "one-block": [[N2048], [N1024], [N512], [N512E]] * 3,
    "worst-mix": [[N2048], [N512], [N512]] * 4,
    "all-512": [[N512]] * 12,
    "all-512e": [[N512E]] * 12,
}
SCENARIO_ALLOCATION = {"cluster-mix": full_data, "numerology-change": full_data,
                       "dmrs-ptrs": dmrs_ptrs, "one-block": one_block, "worst-mix": full_data,
                       "all-512": full_data, "all-512e": full_data}
REGISTER_NAMES = ["PLAYLIST_BASE"] + [f"PHASE_INCREMENT_{s:02d}" for s in range(STREAMS)] + ["RUN"]


# launch backlog

LAUNCH_BACKLOG = "launch-backlog"
SCENARIO_NAMES = sorted(SCENARIOS) + [LAUNCH_BACKLOG]
HALF_SUBFRAME_SAMPLES = 15360
OPENING_WORDS = 2560
BACKLOG_TAIL = [2048] * 5 + [512] * 3


def openings():
    """Every ordered split of OPENING_WORDS into 512- and 1,024-point symbols."""
    found = []

    def extend(prefix, left):
        if left == 0:
            found.append(tuple(prefix))
        for size in (512, 1024):
            if size <= left:
                extend(prefix + [size], left - size)

    extend([], OPENING_WORDS)
    return found


def backlog_half_subframe(maker, opening):
    """One slot: the opening, then five 2,048-point and three 512-point symbols."""
    sizes = list(opening) + BACKLOG_TAIL
    symbols = []
    samples = 0
    for index, size in enumerate(sizes):
        cp_type = CP_LONG if index == 0 else CP_NORMAL
        blocks = CARRIER_BLOCKS[size]
        symbols.append(maker.symbol(size, cp_type, full_data(index, blocks), blocks))
        samples += CP_LENGTHS[(size, cp_type)] + size
    if samples != HALF_SUBFRAME_SAMPLES:
        raise ValueError(f"half subframe {sizes} holds {samples} samples, "
                         f"{HALF_SUBFRAME_SAMPLES} expected")
    return symbols


def launch_backlog_content(rng):
    """Openings of 2,560 words ahead of a 2,048-point head, distinct within each cluster.

    Priming stops every stream with its opening in the buffer, because the
    2,048-point head behind it does not fit, so all three heads of a
    cluster are waiting at the launch with the same deadline.
    """
    maker = ContentMaker(rng)
    choices = openings()
    drawn = [[None, None] for _ in range(STREAMS)]
    for cluster in range(STREAMS // 3):
        for variant in range(2):
            picks = rng.choice(len(choices), size=3, replace=False)
            for local, pick in enumerate(picks):
                drawn[3 * cluster + local][variant] = choices[int(pick)]

    contents = []
    for stream in range(STREAMS):
        variants = [backlog_half_subframe(maker, opening) for opening in drawn[stream]]
        slots = [Slot(variants[half % 2]) for half in range(HALF_SUBFRAMES_PER_FRAME)]
        slots[-1] = Slot(slots[-1].symbols, frame_end=True)
        contents.append(StreamContent(STREAM_REGION * (stream + 1), slots))
    return contents


def stream_label(name, stream, content):
    if name != LAUNCH_BACKLOG:
        return " ".join(f"{size}{'e' if extended else ''}"
                        for size, extended in SCENARIOS[name][stream])
    labels = []
    for slot in content.slots[:2]:
        sizes = [SIZES[descriptor.size] for descriptor, _ in slot.symbols]
        labels.append("+".join(str(size) for size in sizes[:len(sizes) - len(BACKLOG_TAIL)]))
    return "opening " + " then ".join(labels)


def scenario_content(name, rng):
    """Each stream's playlist: one frame of half subframes cycling its numerologies."""
    if name == LAUNCH_BACKLOG:
        return launch_backlog_content(rng)
    maker = ContentMaker(rng)
    contents = []
    for stream, numerologies in enumerate(SCENARIOS[name]):
        variants = [maker.half_subframe(numerology, SCENARIO_ALLOCATION[name])
                    for numerology in numerologies for _ in range(2)]
        slots = []
        for half in range(HALF_SUBFRAMES_PER_FRAME):
            numerology_index = half % len(numerologies)
            variant = variants[2 * numerology_index + (half // len(numerologies)) % 2]
            for symbols in variant:
                slots.append(Slot(symbols))
        slots[-1] = Slot(slots[-1].symbols, frame_end=True)
        contents.append(StreamContent(STREAM_REGION * (stream + 1), slots))
    return contents


def top_vectors(outdir, seed, scenario, samples):
    rng = np.random.default_rng(seed)
    contents = scenario_content(scenario, rng)
    image = build_image(PLAYLIST_BASE, contents)
    increments = [int(rng.integers(0, 1 << 32)) for _ in range(STREAMS)]

    # SDRAM image in runs of consecutive words
    lines = []
    previous = None
    for address, value in sorted(image.words().items()):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:x}")
        lines.append(f"{value:016x}")
        previous = address
    write_lines(os.path.join(outdir, "sdram.hex"), lines)

    registers = [f"PLAYLIST_BASE {PLAYLIST_BASE:08x}"]
    registers += [f"PHASE_INCREMENT_{s:02d} {f:08x}" for s, f in enumerate(increments)]
    registers.append("RUN 00000001")
    write_lines(os.path.join(outdir, "registers.txt"), registers)

    # the streams as the fetch would walk the image
    streams = []
    for stream in range(STREAMS):
        slots = read_playlist(image, PLAYLIST_BASE, stream)
        streams.append(None if slots is None else expand_playlist(slots))
    results = run_device(streams, increments, samples)
    for stream, result in enumerate(results):
        write_lines(os.path.join(outdir, f"stream_{stream:02d}.hex"),
                    [f"{to_twos(i, 12):03x} {to_twos(q, 12):03x}"
                     for i, q in zip(result.out_i, result.out_q)])

    stream_i = [result.out_i for result in results]
    stream_q = [result.out_q for result in results]
    for side, side_name in enumerate(SIDES):
        for pair, bits in side_streams(stream_i, stream_q, side).items():
            write_lines(os.path.join(outdir, f"lvds_{side_name}_{pair}.txt"), bits)

    summary = [f"scenario {scenario}", f"seed {seed}", f"samples {samples}"]
    for stream, content in enumerate(contents):
        summary.append(f"stream {stream:02d} {stream_label(scenario, stream, content)} "
                       f"status {results[stream].status:02x}")
    write_lines(os.path.join(outdir, "scenario.txt"), summary)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("kind", choices=["ifft", "mapper", "playout", "top"])
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=SCENARIO_NAMES, default="cluster-mix")
    parser.add_argument("--samples", type=int, default=20480)
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    if args.kind == "ifft":
        ifft_vectors(args.outdir, args.seed)
    elif args.kind == "mapper":
        mapper_vectors(args.outdir, args.seed)
    elif args.kind == "playout":
        playout_vectors(args.outdir, args.seed)
    else:
        top_vectors(args.outdir, args.seed, args.scenario, args.samples)
    return 0


if __name__ == "__main__":
    sys.exit(main())
