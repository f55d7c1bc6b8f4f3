#!/usr/bin/env python3
"""Self-check of the symbol scheduler, stream buffers and playout against model.playout."""

import argparse
import random
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.playout import Playout, PlayoutParameters  # noqa: E402
from model.tables import WINDOW_LENGTHS, sine_table, window_rise  # noqa: E402

HERE = Path(__file__).resolve().parent
LATENCY_PATTERN = r"(localparam int IFFT_LATENCY\s*=\s*)(\d+)"
IFFT_LATENCY = int(re.search(LATENCY_PATTERN,
                             (ROOT / "rtl/pkg/dursey_pkg.sv").read_text()).group(2))
OUTPUT_DELAY = 5
CODES = {512: 0, 1024: 1, 2048: 2}
WINDOW = {0: 0, 1: 8, 2: 16, 3: 32, 4: 64, 5: 128}

RTL = ["rtl/pkg/dursey_pkg.sv", "rtl/gen/sine_table.sv", "rtl/gen/window_table.sv",
       "rtl/cluster/playout_factor.sv", "rtl/cluster/playout.sv",
       "rtl/cluster/symbol_scheduler.sv", "rtl/cluster/stream_buffers.sv"]


@dataclass
class Symbol:
    size: int
    cp: int
    window: int
    gain: int
    phase_enable: int
    phase_offset: int
    frame_end: int = 0
    faults: int = 0
    shift: int = 3
    hold: int = 0


@dataclass
class Scenario:
    name: str
    streams: list
    enables: list
    increments: list
    end: int
    launch: int = 4
    mapper: int = 1
    frames: list = field(default_factory=list)
    reset: int = -1
    offset: int = 0
    expect_underrun: set = field(default_factory=set)
    expect_frame_error: set = field(default_factory=set)
    admissions: list = None
    primed_after: int = 0


# playlists

def half_subframe(size, extended=False, rng=None, gain=None, window=True):
    if extended:
        cps = [128] * 24
    else:
        normal = {2048: 144, 1024: 72, 512: 36}[size]
        cps = [normal + 16] + [normal] * (15360 // (size + normal) - 1)
    code = {2048: 5, 1024: 4, 512: 5 if extended else 3}[size] if window else 0
    symbols = []
    for cp in cps:
        shift = rng.randrange(2, 5)
        symbols.append(Symbol(size=size, cp=cp, window=WINDOW[code],
                              gain=gain if gain is not None else rng.randrange(2000, 9000) << (shift - 2),
                              phase_enable=int(rng.randrange(4) != 0),
                              phase_offset=rng.randrange(65536), shift=shift))
    assert sum(s.size + s.cp for s in symbols) == 15360
    return symbols


def frame_of(symbols):
    symbols[-1].frame_end = 1
    return symbols


def scenarios(seed):
    rng = random.Random(seed)
    increments = [rng.randrange(1 << 32) for _ in range(3)]
    out = []

    aligned = [[Symbol(2048, 144, 128, 6000, 1, rng.randrange(65536), shift=3)
                for _ in range(8)] for _ in range(3)]
    # the specification's worst case: with L = 2,100 the admissions fall at
    # 4,476, 6,524 and 8,572 cycles after launch
    first = 3 * (144 + 2048) - IFFT_LATENCY
    out.append(Scenario("aligned_2048", aligned, [1, 1, 1], increments, end=9000,
                        admissions=[(first, 0), (first + 2048, 1), (first + 4096, 2)]))

    mix = [frame_of(half_subframe(2048, rng=rng)), frame_of(half_subframe(512, rng=rng)),
           frame_of(half_subframe(512, rng=rng))]
    out.append(Scenario("mix_2048_512_512", mix, [1, 1, 1], increments, end=31400,
                        frames=[0, 15360, 30720]))

    mix = [half_subframe(2048, rng=rng), half_subframe(1024, rng=rng),
           half_subframe(512, rng=rng)]
    for stream in mix:
        for symbol in stream[::5]:
            symbol.faults = rng.randrange(1, 32)
    out.append(Scenario("mix_2048_1024_512", mix, [1, 1, 1], increments, end=16000))

    mix = [half_subframe(512, extended=True, rng=rng) for _ in range(3)]
    out.append(Scenario("all_512_extended", mix, [1, 1, 1], increments, end=16000))

    # one stream off, and a frame mark off the symbol grid on stream 0
    mix = [frame_of(half_subframe(1024, rng=rng)), [Symbol(2048, 144, 0, 1000, 0, 0)],
           frame_of(half_subframe(512, rng=rng))]
    out.append(Scenario("disabled_and_frame", mix, [1, 0, 1], increments, end=16000,
                        frames=[0, 15360 - 36, 15360], expect_frame_error={0, 2}))

    # grid of stream 1 held back after launch: it starves, then recovers late
    mix = [half_subframe(2048, rng=rng), half_subframe(512, rng=rng),
           half_subframe(1024, rng=rng)]
    mix[1][9].hold = 40000
    out.append(Scenario("underrun", mix, [1, 1, 1], increments, end=16000,
                        expect_underrun={1}))

    # gains far above nominal, so the rotation and output saturate
    mix = [half_subframe(1024, rng=rng, gain=60000), half_subframe(512, rng=rng, gain=30000),
           half_subframe(2048, rng=rng, gain=65535)]
    for stream in mix:
        for symbol in stream:
            symbol.shift = rng.randrange(0, 3)
    out.append(Scenario("saturation", mix, [1, 1, 1], increments, end=8000))

    # reset in mid-traffic, then prime and play again from the playlist start
    mix = [half_subframe(512, rng=rng), half_subframe(2048, rng=rng),
           half_subframe(1024, rng=rng)]
    out.append(Scenario("reset", mix, [1, 1, 1], increments, end=9000, reset=3000))

    # a head that arrives late during priming holds primed back
    mix = [half_subframe(2048, rng=rng), half_subframe(1024, rng=rng),
           half_subframe(512, rng=rng)]
    mix[2][7].hold = 30000
    out.append(Scenario("priming_wait", mix, [1, 1, 1], increments, end=3000,
                        primed_after=30000))

    # points reach the engine 14,000 cycles after their start, so every symbol
    # after priming is written late, plays as zeros, and is still being
    # written when the next one is due
    mix = [[Symbol(2048, 144, 128, 6000, 1, rng.randrange(65536)) for _ in range(8)]
           for _ in range(3)]
    out.append(Scenario("slow_mapper", mix, [1, 1, 1], increments, end=12000, mapper=14000,
                        expect_underrun={0, 1, 2}))

    # launch off a subframe start: every enabled stream flags frame length
    mix = [half_subframe(512, rng=rng), [Symbol(512, 36, 0, 1000, 0, 0)],
           half_subframe(1024, rng=rng)]
    out.append(Scenario("launch_offset", mix, [1, 0, 1], increments, end=2000, offset=1,
                        expect_frame_error={0, 2}))
    return out


# running

def write_scenario(scenario, path):
    lines = [f"end {scenario.end}", f"launch {scenario.launch}", f"mapper {scenario.mapper}",
             f"reset {scenario.reset}", f"offset {scenario.offset}"]
    lines += [f"frame {mark}" for mark in scenario.frames]
    for t in range(3):
        increment = scenario.increments[t]
        signed = increment - (1 << 32) if increment >= 1 << 31 else increment
        lines.append(f"stream {t} {scenario.enables[t]} {signed}")
        for s in scenario.streams[t]:
            lines.append(f"symbol {t} {CODES[s.size]} {s.cp} {s.window} {s.gain} "
                         f"{s.phase_enable} {s.phase_offset} {s.frame_end} {s.faults} "
                         f"{s.shift} {s.hold}")
    path.write_text("\n".join(lines) + "\n")


def build(work, simulator, rtl_root=ROOT):
    sources = [str(Path(rtl_root) / f) for f in RTL] + [str(HERE / "back_tb.sv")]
    if simulator == "verilator":
        obj = work / "obj"
        cmd = ["verilator", "--binary", "--timing", "-j", "4", "-O2", "--top-module", "back_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(obj), "-o", "back_tb"]
        compile_and_log(cmd + sources, work / "build.log")
        return [str(obj / "back_tb")]
    binary = work / "back_tb.vvp"
    compile_and_log(["iverilog", "-g2012", "-o", str(binary), "-s", "back_tb"] + sources,
                    work / "build.log")
    return ["vvp", "-n", str(binary)]


def compile_and_log(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.stderr.write(log.read_text()[-3000:])
        raise SystemExit(f"build failed, see {log}")


def run(command, scenario, work, timeout):
    scenario_path = work / f"{scenario.name}.txt"
    log_path = work / f"{scenario.name}.log"
    write_scenario(scenario, scenario_path)
    subprocess.run(command + [f"+scenario={scenario_path}", f"+log={log_path}"], check=True,
                   stdout=subprocess.DEVNULL, timeout=timeout)
    return log_path.read_text().split("\n")


# checking

def body(t, k, shift, size):
    n = np.arange(size, dtype=np.uint64)
    seed = (np.uint64(t) << np.uint64(28)) ^ (np.uint64(k) << np.uint64(12)) ^ n
    mask = np.uint64(0xFFFFFFFF)

    def mix(x):
        x = x & mask
        x = x ^ (x >> np.uint64(16))
        x = (x * np.uint64(0x7feb352d)) & mask
        x = x ^ (x >> np.uint64(15))
        x = (x * np.uint64(0x846ca68b)) & mask
        x = x ^ (x >> np.uint64(16))
        return x

    def component(x):
        value = (x & np.uint64(0x3FFFF)).astype(np.int64)
        value = np.where(value >= 1 << 17, value - (1 << 18), value)
        return value >> shift

    return component(mix(seed)), component(mix(seed ^ np.uint64(0x5bd1e995)))


class Failure(Exception):
    pass


def parse(lines):
    events = {"A": [], "B": [], "W": [], "U": [], "F": [], "O": [], "E": [], "L": [],
              "P": [], "Q": [], "R": [], "X": []}
    for line in lines:
        if not line.strip():
            continue
        key, *values = line.split()
        if key not in events:
            raise Failure(f"unparsed log line: {line}")
        if key == "E":
            events[key].append(values)
            continue
        try:
            events[key].append([int(v) for v in values])
        except ValueError:
            raise Failure(f"unparsed log line: {line}") from None
    return events


def last_run(events):
    """Keep the events that follow the last reset."""
    if not events["R"]:
        return events
    cut = events["R"][-1][0]
    kept = {key: [row for row in rows if int(row[0]) > cut] for key, rows in events.items()
            if key not in ("O", "R", "X")}
    kept["R"] = events["R"]
    kept["X"] = events["X"]
    # output lines carry tick indices, which restart at the second launch
    outputs = events["O"]
    restarts = [i for i in range(1, len(outputs)) if outputs[i][0] <= outputs[i - 1][0]]
    kept["O"] = outputs[restarts[-1]:] if restarts else outputs
    return kept


def expected_outputs(scenario, events):
    end = scenario.end
    out = np.zeros((3, 2, end + 16), dtype=np.int64)
    skipped = {t: [] for t in range(3)}
    for t in range(3):
        if not scenario.enables[t]:
            continue
        starts = [row for row in events["B"] if row[1] == t]
        playlist = scenario.streams[t]
        playout = Playout(scenario.increments[t])
        previous_end = None
        previous_played = False
        for k, (cycle, _, tick, ready, _) in enumerate(starts):
            s = playlist[k % len(playlist)]
            if not (previous_played and previous_end == tick):
                playout.suffix_re[:] = 0
                playout.suffix_im[:] = 0
            playout.position = tick
            length = s.cp + s.size
            if ready:
                re_, im_ = body(t, k, s.shift, s.size)
                played = playout.play(re_, im_, PlayoutParameters(
                    size=s.size, cp_len=s.cp, window_len=s.window, output_gain=s.gain,
                    phase_enable=bool(s.phase_enable), phase_offset=s.phase_offset,
                    frame_end=bool(s.frame_end)))
                stop = min(tick + length, out.shape[2])
                out[t, 0, tick:stop] = played.out_i[:stop - tick]
                out[t, 1, tick:stop] = played.out_q[:stop - tick]
            else:
                skipped[t].append(k)
            previous_end = tick + length
            previous_played = bool(ready)
    return out, skipped


def coverage(scenario, events, t):
    """Symbols of stream t as (first tick, length, ready, frame_end), in order."""
    playlist = scenario.streams[t]
    symbols = []
    for k, (_, _, tick, ready, _) in enumerate(row for row in events["B"] if row[1] == t):
        s = playlist[k % len(playlist)]
        symbols.append((tick, s.cp + s.size, ready, s.frame_end))
    return symbols


def expected_events(scenario, events, last_tick):
    """Underrun and frame-length pulses as sets of (tick, stream)."""
    underruns = set()
    frame_errors = set()
    for t in range(3):
        if not scenario.enables[t]:
            continue
        symbols = coverage(scenario, events, t)
        covered = np.zeros(last_tick + 1, dtype=bool)
        starts = {}
        for index, (tick, length, ready, frame_end) in enumerate(symbols):
            covered[tick:tick + length] = True
            previous = symbols[index - 1] if index else None
            closes = (tick == 0 if previous is None
                      else previous[0] + previous[1] == tick and bool(previous[3]))
            starts[tick] = closes
            if not ready and tick <= last_tick:
                underruns.add((tick, t))
        underruns |= {(int(tick), t) for tick in np.flatnonzero(~covered)}
        for mark in scenario.frames:
            if mark <= last_tick and not starts.get(mark, False):
                frame_errors.add((mark, t))
        if scenario.offset:
            frame_errors.add((0, t))
    return underruns, frame_errors


def check(scenario, lines):
    events = last_run(parse(lines))
    notes = []
    if events["E"]:
        raise Failure(f"bench errors: {events['E'][:3]}")
    if not events["L"]:
        raise Failure("no launch")
    if not events["X"]:
        raise Failure("bench did not reach its end")
    if not events["O"]:
        raise Failure("no output samples logged")
    launch = events["L"][-1][0]

    # symbol timing and written margin
    margins = []
    for t in range(3):
        starts = [row for row in events["B"] if row[1] == t]
        writes = [row[0] for row in events["W"] if row[1] == t]
        playlist = scenario.streams[t]
        for k, (cycle, _, tick, ready, _) in enumerate(starts):
            written_in_time = k < len(writes) and writes[k] < cycle
            if bool(ready) != written_in_time:
                raise Failure(f"stream {t} symbol {k}: ready flag {ready} but written "
                              f"{'in time' if written_in_time else 'late'}")
            if k < len(writes):
                margins.append(cycle - writes[k])
            if k and t not in scenario.expect_underrun:
                s = playlist[(k - 1) % len(playlist)]
                if tick != starts[k - 1][2] + s.cp + s.size:
                    raise Failure(f"stream {t} symbol {k} starts at {tick}, not contiguous")
    if margins:
        notes.append(f"min written-to-due margin {min(margins)} cycles")

    # samples
    expected, skipped = expected_outputs(scenario, events)
    mismatches = 0
    compared = 0
    first_bad = None
    for row in events["O"]:
        tick, values = row[0], row[1:]
        k = tick - OUTPUT_DELAY
        for t in range(3):
            want = (0, 0) if k < 0 else (expected[t, 0, k], expected[t, 1, k])
            got = (values[2 * t], values[2 * t + 1])
            compared += 1
            if got != tuple(int(v) for v in want):
                mismatches += 1
                if first_bad is None:
                    first_bad = (t, k, got, want)
    if mismatches:
        raise Failure(f"{mismatches} of {compared} samples differ, first (stream, sample, "
                      f"rtl, model) = {first_bad}")
    notes.append(f"{compared} samples match")

    # underrun and frame-length events, exactly
    last_tick = max(row[0] for row in events["O"]) - 2
    want_underrun, want_frame = expected_events(scenario, events, last_tick)
    got_underrun = {(row[2], row[1]) for row in events["U"] if row[2] <= last_tick}
    got_frame = {(row[2], row[1]) for row in events["F"] if row[2] <= last_tick}
    if got_underrun != want_underrun:
        extra = sorted(got_underrun - want_underrun)[:3]
        missing = sorted(want_underrun - got_underrun)[:3]
        raise Failure(f"underrun events differ, unexpected {extra}, missing {missing}")
    if {t for _, t in got_underrun} != scenario.expect_underrun:
        raise Failure(f"underrun on streams {sorted({t for _, t in got_underrun})}, "
                      f"expected {sorted(scenario.expect_underrun)}")
    if got_underrun:
        notes.append(f"{len(got_underrun)} underrun events")
    if any(skipped.values()):
        notes.append("skipped " + ", ".join(f"stream {t}: {v[:4]}" for t, v in skipped.items() if v))
    if got_frame != want_frame:
        raise Failure(f"frame-length events {sorted(got_frame)[:4]}, expected {sorted(want_frame)[:4]}")
    if {t for _, t in got_frame} != scenario.expect_frame_error:
        raise Failure(f"frame error on streams {sorted({t for _, t in got_frame})}, expected "
                      f"{sorted(scenario.expect_frame_error)}")

    # descriptor faults: one pulse, the cycle after the admission
    want = []
    for cycle, t, serial in events["A"]:
        playlist = scenario.streams[t]
        faults = playlist[serial % len(playlist)].faults
        if faults:
            want.append([cycle + 1, t, faults])
    if events["Q"] != want:
        raise Failure(f"fault pulses {events['Q'][:4]}, expected {want[:4]}")
    if want:
        notes.append(f"{len(want)} fault pulses")

    # admissions after launch
    if scenario.admissions:
        after = [(row[0] - launch, row[1]) for row in events["A"] if row[0] >= launch]
        got = after[:len(scenario.admissions)]
        if got != scenario.admissions:
            raise Failure(f"admissions {got}, expected {scenario.admissions}")
        notes.append("admissions " + ", ".join(f"{c} (stream {t})" for c, t in got))

    # priming: every enabled stream full, by the head-does-not-fit rule
    primed = events["P"][-1]
    if primed[0] < scenario.primed_after:
        raise Failure(f"primed at cycle {primed[0]}, before the held head at "
                      f"{scenario.primed_after}")
    rooms = primed[1:]
    for t in range(3):
        if not scenario.enables[t]:
            continue
        admitted = len([row for row in events["A"] if row[1] == t and row[0] <= primed[0]])
        playlist = scenario.streams[t]
        head = playlist[admitted % len(playlist)]
        if not (rooms[t] < 512 or rooms[t] < head.size):
            raise Failure(f"primed with stream {t} room {rooms[t]} and a head of {head.size}")
    notes.append("primed rooms " + "/".join(str(r) for r in rooms))
    return notes


def corruptions(lines):
    """Bad variants of a good log, one per check, each with the text its failure must carry."""
    def first(prefix):
        return next(i for i, line in enumerate(lines) if line.startswith(prefix))

    def edit(index, field, delta):
        bad = list(lines)
        parts = bad[index].split()
        parts[field] = str(int(parts[field]) + delta)
        bad[index] = " ".join(parts)
        return bad

    output = first("O ") + 40
    begin = [i for i, line in enumerate(lines) if line.startswith("B ")][4]
    tick = int(lines[output].split()[1])
    return [
        ("garbage line", lines[:3] + ["Z 1 2"] + lines[3:], "unparsed"),
        ("number that is not one", lines[:3] + ["A 1 x 2"] + lines[3:], "unparsed"),
        ("error line", lines + ["E 7 factor-late"], "bench errors"),
        ("no launch", [line for line in lines if not line.startswith("L ")], "no launch"),
        ("no end", [line for line in lines if not line.startswith("X ")], "did not reach"),
        ("no samples", [line for line in lines if not line.startswith("O ")], "no output"),
        ("ready flag flipped", edit(begin, 4, -1), "ready flag"),
        ("symbol moved", edit(begin, 3, 1), "not contiguous"),
        ("sample changed", edit(output, 2, 1), "samples differ"),
        ("extra underrun", lines + [f"U 99 0 {tick}"], "underrun events differ"),
        ("extra frame error", lines + [f"F 99 1 {tick}"], "frame-length events"),
        ("extra fault pulse", lines + ["Q 99 2 4"], "fault pulses"),
        ("admission moved", edit([i for i, line in enumerate(lines)
                                  if line.startswith("A ")][6], 1, 1), "admissions"),
        ("room left at priming", edit(first("P "), 2, 2048), "primed with"),
    ]


def self_test(command, work, timeout):
    """Every check must reject a log that breaks it."""
    scenario = next(s for s in scenarios(1) if s.name == "aligned_2048")
    lines = run(command, scenario, work, timeout)
    check(scenario, lines)
    missed = 0
    bad_logs = corruptions(lines)
    for name, bad, text in bad_logs:
        try:
            check(scenario, bad)
            verdict = "MISSED, the log passed"
        except Failure as error:
            verdict = "caught" if text in str(error) else f"MISSED, failed with: {error}"
        missed += not verdict.startswith("caught")
        print(f"{name}: {verdict}")
    print(f"{len(bad_logs) - missed} of {len(bad_logs)} bad logs rejected by the intended check")
    return 1 if missed else 0


def rom_values(path, width, depth):
    values = {}
    for index, value in re.findall(rf"rom\[(\d+)\] = {width}'d(\d+);", path.read_text()):
        values[int(index)] = int(value)
    if sorted(values) != list(range(depth)):
        raise Failure(f"{path} does not set each of its {depth} entries once")
    return [values[i] for i in range(depth)]


def check_tables(rtl_root):
    """The ROMs, read the way the playout reads them, against the model's tables."""
    quarter = rom_values(Path(rtl_root) / "rtl/gen/sine_table.sv", 18, 1024)
    model_sine = sine_table()
    for p in range(4096):
        angle = p % 2048
        index = angle if angle <= 1024 else 2048 - angle
        magnitude = 131072 if index == 1024 else quarter[index]
        value = -magnitude if p >= 2048 else min(magnitude, 131071)
        if value != model_sine[p]:
            raise Failure(f"sine table gives S({p}) = {value}, the model {model_sine[p]}")
    window = rom_values(Path(rtl_root) / "rtl/gen/window_table.sv", 16, 256)
    for length in WINDOW_LENGTHS.values():
        if length and window[length:2 * length] != [int(v) for v in window_rise(length)]:
            raise Failure(f"window table differs from the model at W = {length}")
    return "sine and window tables match the model"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "back" / "selfcheck"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--rtl-root", default=str(ROOT),
                        help="tree whose rtl/ is simulated, for planted-bug runs")
    parser.add_argument("--latency", type=int,
                        help="simulate with this IFFT_LATENCY in a patched copy of the package")
    parser.add_argument("--self-test", action="store_true",
                        help="feed each check a log that breaks it")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    global IFFT_LATENCY
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rtl_root = Path(args.rtl_root)
    package = (rtl_root / "rtl/pkg/dursey_pkg.sv").read_text()
    IFFT_LATENCY = int(re.search(LATENCY_PATTERN, package).group(2))
    if args.latency is not None:
        patched = work / "patched"
        shutil.rmtree(patched, ignore_errors=True)
        shutil.copytree(rtl_root / "rtl", patched / "rtl")
        (patched / "rtl/pkg/dursey_pkg.sv").write_text(
            re.sub(LATENCY_PATTERN, rf"\g<1>{args.latency}", package))
        rtl_root = patched
        IFFT_LATENCY = args.latency
    print(f"IFFT_LATENCY {IFFT_LATENCY}")
    try:
        print(f"PASS tables: {check_tables(rtl_root)}")
    except Failure as error:
        print(f"FAIL tables: {error}")
        return 1
    command = build(work, args.simulator, rtl_root)
    if args.self_test:
        return self_test(command, work, args.timeout)
    chosen = [s for s in scenarios(args.seed) if not args.names or s.name in args.names]
    if args.names and len(chosen) != len(args.names):
        print("unknown scenario name", file=sys.stderr)
        return 1
    failed = 0
    for scenario in chosen:
        try:
            notes = check(scenario, run(command, scenario, work, args.timeout))
            print(f"PASS {scenario.name}: " + "; ".join(notes))
        except (Failure, subprocess.SubprocessError) as error:
            failed += 1
            print(f"FAIL {scenario.name}: {error}")
    print(f"{len(chosen) - failed} of {len(chosen)} scenarios pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
