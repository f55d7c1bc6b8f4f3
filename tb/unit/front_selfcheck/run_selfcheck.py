#!/usr/bin/env python3
"""Self-check of cluster_front against model/mapper.py, with its planted bugs."""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import host  # noqa: E402
from model.content import (BPSK, CP_EXTENDED, CP_LONG, PI2_BPSK, QAM16,  # noqa: E402
                           QAM64, QAM256, QPSK, SIZE_CODES, Descriptor, Segment,
                           bytes_to_words, record_grid_length)
from model.fixed import from_twos  # noqa: E402
from model.mapper import map_symbol  # noqa: E402
from model.vectors import mapper_descriptors  # noqa: E402

BENCH = "front-selfcheck"
RTL = ["rtl/pkg/dursey_pkg.sv", "rtl/cluster/gray_sync.sv", "rtl/cluster/ring_overlap_check.sv",
       "rtl/cluster/ring_descriptor_loader.sv", "rtl/cluster/grid_rings.sv",
       "rtl/cluster/mapper.sv", "rtl/cluster/cluster_front.sv"]
TB = "tb/unit/front_selfcheck/front_selfcheck_tb.sv"

# Bugs the self-check must catch, each one edit of one file. The last one
# spoils the expected points instead of the design. unknown_params leaves the
# head parameters without reset, which only a four-state simulator can see.
PLANTS = {
    "pi2_parity": ("rtl/cluster/mapper.sv",
                   "level({ring_rd_byte[0] ^ odd12, 3'd0}, 2'd0)",
                   "level({ring_rd_byte[0], 3'd0}, 2'd0)"),
    "overlap_winner": ("rtl/cluster/mapper.sv",
                       "for (int j = 7; j >= 0; j--)", "for (int j = 0; j < 8; j++)"),
    "ring_base": ("rtl/cluster/grid_rings.sv",
                  "base[t] <= table_base + 10'(done_grid_words);",
                  "base[t] <= table_base + 10'(done_grid_words[8:1]);"),
    "ready_late": ("rtl/cluster/mapper.sv",
                   "ready_next <= hold[10:1] == 10'd0;", "ready_next <= hold == 11'd0;"),
    "window_rule": ("rtl/cluster/ring_descriptor_loader.sv",
                    "header.window == 3'd4 && header.size == SIZE_512",
                    "header.window == 3'd4 && header.size == SIZE_1024"),
    "release_gray": ("rtl/cluster/grid_rings.sv",
                     "grids_released_gray[t] <= (released[t] + 3'd1) ^ ((released[t] + 3'd1) >> 1);",
                     "grids_released_gray[t] <= released[t] + 3'd1;"),
    "early_release": ("rtl/cluster/mapper.sv",
                      "release_grid <= last_at[11];", "release_grid <= first_at[11];"),
    "overlap_class": ("rtl/cluster/ring_overlap_check.sv",
                      "& low_bits(class_stride)};", "& 3'd0};"),
    "unknown_params": ("rtl/cluster/grid_rings.sv",
                       "    if (rst_dp)\n      head_params <= '0;\n    else\n",
                       "    if (rst_dp)\n      ;\n    else\n"),
    "expected_point": (None, None, None),
}


def random_grid(descriptor, rng):
    return bytes(rng.integers(0, 256, record_grid_length(descriptor), dtype=np.uint8).tolist())


def extra_symbols(rng):
    """Cases on top of the model's mapper set."""
    symbols = []

    def add(descriptor):
        symbols.append((descriptor, random_grid(descriptor, rng)))

    def planned(size, blocks, allocations, **options):
        symbols.append(host.random_symbol(size, blocks, allocations, rng, **options))

    planned(2048, 100, host.dmrs_type1(0, 99, QAM256, comb=1))
    planned(1024, 60, host.dmrs_type2(2, 57, QAM16, 0x333))
    planned(512, 30, host.dmrs_type2(0, 29, QPSK, 0xCC0))
    planned(2048, 128, [host.Allocation(5, 61, QPSK, 0x080, 3), host.Allocation(64, 127, QAM64)])
    planned(512, 32, host.with_ptrs(0, 31, PI2_BPSK, stride=2, subcarrier=11))
    planned(2048, 1, host.data(0, 0, QAM256))
    planned(512, 32, host.data(31, 31, BPSK), cp_type=CP_EXTENDED)
    planned(1024, 64, host.data(0, 63, QAM64), cp_type=CP_LONG)

    # overlap of valid segments, with the lower one taking the shared bins
    first = Segment(3, 20, 0, QAM16, True, 0xFFF, 3000)
    second = Segment(10, 30, 1, QPSK, True, 0x0F0, 7000)
    count = len(first.subcarriers()) + len(second.subcarriers())
    add(Descriptor(size=SIZE_CODES[1024], window=4, stage_scale=0x3F, output_gain=900,
                   grid_bytes=count, carrier_blocks=40, segments=(first, second)))
    third = Segment(12, 12, 0, PI2_BPSK, True, 0x001, 5000)
    count += len(third.subcarriers())
    add(Descriptor(size=SIZE_CODES[2048], window=5, stage_scale=0x7F, output_gain=900,
                   grid_bytes=count, carrier_blocks=40, segments=(first, second, third)))

    # Strided segments that interleave without a common block, and others
    # that meet only past the start of the shared range.
    def pair(first, second):
        count = len(first.subcarriers()) + len(second.subcarriers())
        add(Descriptor(size=SIZE_CODES[512], window=3, stage_scale=0x3, output_gain=700,
                       grid_bytes=count, carrier_blocks=32, segments=(first, second)))

    pair(Segment(2, 4, 0, QPSK, True, 0x001, 4000), Segment(1, 21, 2, QAM16, True, 0x801, 3000))
    pair(Segment(2, 6, 0, QPSK, True, 0x001, 4000), Segment(1, 21, 2, QAM16, True, 0x801, 3000))
    pair(Segment(0, 30, 1, QPSK, True, 0x0F0, 4000), Segment(1, 31, 1, QAM64, True, 0x0F0, 2000))
    pair(Segment(3, 30, 3, QPSK, True, 0x300, 4000), Segment(7, 30, 2, BPSK, True, 0x100, 5000))
    pair(Segment(3, 30, 3, QPSK, True, 0x300, 4000), Segment(7, 10, 2, BPSK, True, 0x100, 5000))

    # window longer than the prefix, and an odd grid length
    planned(512, 32, host.data(4, 9, QAM16), window=4)
    planned(512, 32, [host.Allocation(2, 2, QPSK, 0x001)])
    return symbols


def stream_plan(rng):
    """Per-stream symbol lists and the start order."""
    streams = [[], [], []]

    model_set = mapper_descriptors(rng)
    for index, symbol in enumerate(model_set):
        streams[index % 3].append(symbol)
    for index, symbol in enumerate(extra_symbols(rng)):
        streams[(index + 1) % 3].append(symbol)

    # Full 1,536-byte grids wrap each ring several times, and the three sizes
    # follow each other from different streams.
    sizes = {0: 2048, 1: 1024, 2: 512}
    for round_index in range(9):
        for stream in range(3):
            size = sizes[(stream + round_index) % 3]
            blocks = {2048: 128, 1024: 64, 512: 32}[size]
            modulation = [QPSK, QAM16, QAM64, QAM256, PI2_BPSK, BPSK][(round_index + stream) % 6]
            allocation = host.data(0, blocks - 1, modulation)
            streams[stream].append(host.random_symbol(size, blocks, allocation, rng))

    order = []
    remaining = [len(symbols) for symbols in streams]
    stream = 0
    while sum(remaining):
        if remaining[stream]:
            order.append(stream)
            remaining[stream] -= 1
        stream = (stream + 1) % 3
    gaps = [0 if rng.random() < 0.8 else int(rng.integers(1, 40)) for _ in order]

    # Last, stream 0 runs 512-point symbols back to back while single grids
    # of streams 1 and 2 arrive at random times, so that their head passes
    # meet stream 0's starts and are abandoned.
    held = [set(), set(), set()]
    for _ in range(16):
        for stream in (1, 2):
            held[stream].add(len(streams[stream]))
            streams[stream].append(host.random_symbol(512, 32, host.data(0, 31, QAM16), rng))
            for _ in range(3):
                allocation = host.data(0, int(rng.integers(0, 32)), QPSK)
                streams[0].append(host.random_symbol(512, 32, allocation, rng))
                order.append(0)
                gaps.append(0)
            order.append(stream)
            gaps.append(0)
    return streams, order, gaps, held


def write_vectors(work, streams, order, gaps, held, rng):
    content, records = [], []
    for stream, symbols in enumerate(streams):
        for index, (descriptor, grid) in enumerate(symbols):
            frame_end = int(index % 5 == 4)
            words = descriptor.encode()
            padded = bytes(grid) + bytes(-len(grid) % 4)
            grid_words = bytes_to_words(padded)
            hold = int(index in held[stream])
            pause = int(rng.integers(0, 1500)) if hold else 0
            records.append((stream, len(content), len(grid_words), frame_end, hold, pause))
            content.extend(words + grid_words)
    with open(work / "content.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in content)
    with open(work / "records.txt", "w") as handle:
        handle.writelines(" ".join(str(v) for v in record) + "\n" for record in records)
    with open(work / "starts.txt", "w") as handle:
        handle.writelines(f"{s} {g}\n" for s, g in zip(order, gaps))


def expected_symbols(streams, order):
    position = [0, 0, 0]
    expected = []
    for stream in order:
        index = position[stream]
        position[stream] += 1
        descriptor, grid = streams[stream][index]
        mapped = map_symbol(descriptor, grid)
        parameters = mapped.parameters
        re, im = mapped.input_order()
        expected.append(dict(
            stream=stream,
            head=(SIZE_CODES[parameters.size], parameters.cp_len, parameters.window_len,
                  parameters.status, descriptor.output_gain, int(descriptor.phase_enable),
                  descriptor.phase_offset, int(index % 5 == 4)),
            size=SIZE_CODES[parameters.size], scale=descriptor.stage_scale,
            re=[int(v) for v in re], im=[int(v) for v in im]))
    return expected


def planted_sources(work, plant):
    """The RTL list, with one file replaced by a planted copy."""
    sources = list(RTL)
    path, old, new = PLANTS[plant] if plant else (None, None, None)
    if path:
        text = (ROOT / path).read_text()
        if text.count(old) != 1:
            raise SystemExit(f"{BENCH}: plant {plant} does not match {path}")
        copy = work / Path(path).name
        copy.write_text(text.replace(old, new))
        sources[sources.index(path)] = str(copy)
    return sources


def build_and_run(work, simulator, seed, sources):
    if simulator == "verilator":
        obj = work / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "3",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "front_selfcheck_tb",
                   "-Mdir", str(obj), "-o", "front_tb"] + sources + [TB]
        run = [str(obj / "front_tb")]
    else:
        command = ["iverilog", "-g2012", "-s", "front_selfcheck_tb", "-o",
                   str(work / "front_tb.vvp")] + sources + [TB]
        run = ["vvp", "-n", str(work / "front_tb.vvp")]
    try:
        build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError as error:
        print(f"{BENCH}: {error}")
        return False
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        return False
    try:
        result = subprocess.run(run + [f"+vectors={work}", f"+seed={seed}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print(f"{BENCH}: simulation timed out")
        return False
    (work / "run.log").write_text(result.stdout + result.stderr)
    return result.returncode == 0


def compare(work, expected):
    passed, failed = 0, 0
    messages = []

    def check(condition, message):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            if len(messages) < 30:
                messages.append(message)

    path = work / "front_out.txt"
    if not path.exists():
        return 0, 1, ["no output file"]
    starts, points, errors, done = [], [], [], None
    coverage = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S":
            starts.append([int(v) for v in fields[1:]])
        elif fields[0] == "P":
            points.append([int(v) for v in fields[1:6]] + [int(v, 16) for v in fields[6:8]])
        elif fields[0] == "E":
            errors.append(line)
        elif fields[0] == "D":
            done = [int(v) for v in fields[1:]]
        elif fields[0] == "C" and len(fields) == 3:
            coverage[fields[1]] = int(fields[2])
        elif fields[0] != "R":
            messages.append(f"unparsed line: {line}")
            failed += 1

    check(done is not None, "bench did not finish")
    check(coverage.get("aborts", 0) > 0, "no head pass was abandoned for a table pass")
    check(not errors, f"bench errors: {errors[:3]}")
    check(len(starts) == len(expected), f"{len(starts)} starts for {len(expected)} symbols")

    # split the point stream into symbols
    symbols = []
    for point in points:
        if point[1]:
            symbols.append([])
        if not symbols:
            check(False, f"point before any first point at cycle {point[0]}")
            continue
        symbols[-1].append(point)
    check(len(symbols) == len(expected), f"{len(symbols)} symbols out for {len(expected)}")

    latencies = set()
    for index, (want, start) in enumerate(zip(expected, starts)):
        cycle, stream, immediate = start[0:3]
        check(stream == want["stream"], f"start {index}: stream {stream}, want {want['stream']}")
        check(tuple(start[3:]) == want["head"],
              f"start {index}: head {tuple(start[3:])}, want {want['head']}")
        if index >= len(symbols):
            continue
        got = symbols[index]
        size = 512 << want["size"]
        latencies.add(got[0][0] - cycle)
        check(len(got) == size, f"symbol {index}: {len(got)} points, want {size}")
        check(got[-1][0] - got[0][0] == len(got) - 1, f"symbol {index}: points not consecutive")
        check(got[0][2:5] == [want["stream"], want["size"], want["scale"]],
              f"symbol {index}: stream, size, scale {got[0][2:5]}")
        re = [from_twos(p[5], 18) for p in got]
        im = [from_twos(p[6], 18) for p in got]
        bad = [p for p in range(min(size, len(got))) if (re[p], im[p]) != (want["re"][p], want["im"][p])]
        check(not bad, f"symbol {index} (stream {stream}, head {want['head']}): "
                       f"{len(bad)} points differ, first at {bad[:1]}: "
                       f"{[(re[p], im[p], want['re'][p], want['im'][p]) for p in bad[:2]]}")
        if immediate and index > 0 and index - 1 < len(symbols):
            check(got[0][0] == symbols[index - 1][-1][0] + 1,
                  f"symbol {index}: gap of {got[0][0] - symbols[index - 1][-1][0] - 1} cycles "
                  f"after an immediate start")
    check(len(latencies) == 1, f"start latencies {sorted(latencies)}")
    pairs = set()
    for index in range(1, min(len(symbols), len(expected))):
        if starts[index][2] and symbols[index][0][0] == symbols[index - 1][-1][0] + 1:
            pairs.add((expected[index - 1]["size"], expected[index]["size"]))
    cross = {(a, b) for a in range(3) for b in range(3) if a != b}
    check(cross <= pairs, f"size changes with no gap not all seen: {sorted(cross - pairs)}")
    immediate_count = sum(1 for start in starts[1:] if start[2])
    check(immediate_count > len(starts) // 2, f"only {immediate_count} immediate starts")
    return passed, failed, messages + [f"start latency {sorted(latencies)} cycles, "
                                       f"{immediate_count} immediate starts, "
                                       f"{coverage.get('aborts', 0)} head passes abandoned"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    streams, order, gaps, held = stream_plan(rng)
    write_vectors(work, streams, order, gaps, held, rng)
    expected = expected_symbols(streams, order)
    words = [sum(-(-len(grid) // 4) for _, grid in symbols) for symbols in streams]
    if min(words) <= 2048:
        raise SystemExit(f"{BENCH}: the plan wraps a ring less than twice ({words} words)")
    if args.plant == "expected_point":
        expected[5]["re"][7] += 1

    (work / "front_out.txt").unlink(missing_ok=True)
    ran = build_and_run(work, args.simulator, args.seed, planted_sources(work, args.plant))
    passed, failed, messages = compare(work, expected)
    if not ran:
        failed += 1
        messages.append(f"simulation failed, see {work / 'run.log'}")
    for message in messages:
        print(f"{BENCH}: {message}")
    print(f"{BENCH}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
