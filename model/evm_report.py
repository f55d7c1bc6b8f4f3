"""Write the EVM record of every model case: python3 -m model.evm_report OUTPUT."""

import argparse
import math
import multiprocessing
import os
import subprocess
import sys
import time
from dataclasses import dataclass

import numpy as np

from . import host
from .cases import EVM_LIMIT_DB, all_cases, partial_symbol, run_case
from .content import QAM256, QPSK
from .reference import reference_stream, symbol_evm
from .stream import run_stream

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SURVEY_SYMBOLS = 200
SURVEY_LEVELS_DB = (0, 2)
PARTIAL_SEED = 11
PARTIAL_STREAMS = 10000
PARTIAL_LENGTH = 20
JOBS = 12


def git(*arguments):
    return subprocess.run(["git", "-C", ROOT, *arguments], check=True, capture_output=True,
                          text=True).stdout


@dataclass
class Tally:
    """Outcome of one rule over a set of symbols."""
    symbols: int = 0
    misses: int = 0
    clipped: int = 0
    worst: float = -math.inf
    worst_unclipped: float = -math.inf
    largest_reference: float = 0.0
    largest_error: float = 0.0

    def add(self, result, increment):
        reference = reference_stream(result, increment)
        measured = result.out_i + 1j * result.out_q
        position = 0
        for value, symbol in zip(symbol_evm(result, reference), result.symbols):
            span = slice(position, position + symbol.length)
            position += symbol.length
            if value is None:
                continue
            self.symbols += 1
            self.misses += int(value >= EVM_LIMIT_DB)
            self.worst = max(self.worst, value)
            wanted = reference[span]
            self.largest_reference = max(self.largest_reference, float(np.max(
                np.maximum(np.abs(wanted.real), np.abs(wanted.imag)))))
            if symbol.played.clipped:
                self.clipped += 1
                continue
            self.worst_unclipped = max(self.worst_unclipped, value)
            error = measured[span] - wanted
            self.largest_error = max(self.largest_error, float(np.max(
                np.maximum(np.abs(error.real), np.abs(error.imag)))))

    def merge(self, other):
        self.symbols += other.symbols
        self.misses += other.misses
        self.clipped += other.clipped
        self.worst = max(self.worst, other.worst)
        self.worst_unclipped = max(self.worst_unclipped, other.worst_unclipped)
        self.largest_reference = max(self.largest_reference, other.largest_reference)
        self.largest_error = max(self.largest_error, other.largest_error)


def clipping_survey(level_db, limit=False):
    """Full-load symbols of every size at one output level, random data."""
    rng = np.random.default_rng(7)
    tally = Tally()
    for size, blocks in ((512, 32), (1024, 64), (2048, 128)):
        for modulation in (QPSK, QAM256):
            descriptor = host.plan_symbol(size, blocks, host.data(0, blocks - 1, modulation),
                                          level_db=level_db)
            symbols = []
            for _ in range(SURVEY_SYMBOLS):
                grid = host.random_grid(descriptor, rng)
                symbols.append((host.limit_peak(descriptor, grid) if limit else descriptor, grid))
            tally.add(run_stream(symbols, 12345), 12345)
    return tally


def partial_stream(index):
    """One stream of partly loaded symbols under both rules, and the gains the limit lowered."""
    rng = np.random.default_rng([PARTIAL_SEED, index])
    nominal = [partial_symbol(rng) for _ in range(PARTIAL_LENGTH)]
    limited = [(host.limit_peak(descriptor, grid), grid) for descriptor, grid in nominal]
    increment = int(rng.integers(0, 1 << 32))
    lowered = [20 * math.log10(before.output_gain / after.output_gain)
               for (before, _), (after, _) in zip(nominal, limited) if after != before]

    tallies = (Tally(), Tally())
    result = run_stream(nominal, increment)
    tallies[0].add(result, increment)
    if lowered:
        result = run_stream(limited, increment)
    tallies[1].add(result, increment)
    return tallies, lowered


def partial_survey(jobs):
    tallies = (Tally(), Tally())
    lowered = []
    with multiprocessing.Pool(jobs) as pool:
        for stream_tallies, stream_lowered in pool.imap_unordered(
                partial_stream, range(PARTIAL_STREAMS), chunksize=25):
            for total, part in zip(tallies, stream_tallies):
                total.merge(part)
            lowered += stream_lowered
    return tallies, lowered


def db(value):
    return "n/a" if value is None or value == -math.inf else f"{value:.1f}"


def tally_row(label, tally):
    return (f"| {label} | {tally.symbols:,} | {tally.misses} | {tally.clipped} | "
            f"{db(tally.worst)} | {db(tally.worst_unclipped)} | {tally.largest_reference:,.1f} | "
            f"{tally.largest_error:.2f} |")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.evm_report")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=JOBS)
    args = parser.parse_args(argv)

    revision = git("rev-parse", "--short", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"not clean ({len(changes)} changed or untracked paths)"
    started = time.time()

    rows = []
    failures = []
    failing_clipped = failing_unclipped = 0
    for case in all_cases():
        outcome = run_case(case)
        if not outcome.judged_evm:
            raise RuntimeError(f"{case.name}: no symbol was judged")
        verdict = ("not judged" if not case.judged
                   else "pass" if outcome.passed else "FAIL")
        if verdict == "FAIL":
            failures.append(case.name)
            for value, symbol in zip(outcome.evm, outcome.result.symbols):
                if value is not None and value >= EVM_LIMIT_DB:
                    if symbol.played.clipped:
                        failing_clipped += 1
                    else:
                        failing_unclipped += 1
        rows.append(f"| {case.name} | {case.title} | {len(outcome.judged_evm)} | "
                    f"{db(outcome.worst)} | {db(outcome.worst_unclipped)} | {outcome.clipped} | "
                    f"{verdict} |")

    survey = []
    for level_db, limit in [(level, False) for level in SURVEY_LEVELS_DB] + [(0, True)]:
        rms = host.NOMINAL_RMS / 32 * 10 ** (level_db / 20)
        rule = "peak limit" if limit else "nominal gain"
        survey.append(tally_row(f"{level_db:+.0f} dB ({rms:.0f} LSB RMS, clip at "
                                f"{2047 / rms:.1f} sigma), {rule}",
                                clipping_survey(level_db, limit)))

    partial_started = time.time()
    (nominal, limited), lowered = partial_survey(args.jobs)
    partial_elapsed = time.time() - partial_started
    if limited.misses or limited.clipped:
        failures.append("partly loaded symbols under the peak limit")
    elapsed = time.time() - started

    columns = ("| Symbols | At or above the limit | Clipped | Worst EVM (dB) | "
               "Worst without clipping (dB) | Largest reference component (LSB) | "
               "Largest error without clipping (LSB) |")
    lines = [
        "# Model EVM against double precision",
        "",
        f"Made by `python3 -m model.evm_report {args.output}` on checkout `{revision}`, "
        f"working tree {tree}, in {elapsed:.0f} s with {args.jobs} processes.",
        "",
        "Every symbol of each case is played by the bit-exact model and by the double-precision "
        "reference, and the EVM is taken per symbol over its N + CP output samples at the "
        f"symbol's own output level. The limit is {EVM_LIMIT_DB:.0f} dB on every symbol. A "
        "symbol counts as clipped when its rotated sample or its 12-bit output saturates. "
        "The cases are scaled by the reference host, peak limit included.",
        "",
        "| Case | Content | Symbols | Worst EVM (dB) | Worst without clipping (dB) | Clipped symbols | Result |",
        "|---|---|---|---|---|---|---|",
        *rows,
        "",
        "The low-level case sends full load 20 dB below nominal. Its EVM is set by the 12-bit "
        "interface and is not judged against the limit.",
        "",
        "## Clipping at the nominal level",
        "",
        f"Full-load symbols of random data ({SURVEY_SYMBOLS} per size for QPSK and for 256QAM, "
        "seed 7) were played at the nominal level and 2 dB above it, the level first planned, "
        f"with the nominal output_gain alone, and at the nominal level under the peak limit of "
        f"{host.PEAK_LIMIT:,} LSB.",
        "",
        "| Output level and rule " + columns,
        "|---|---|---|---|---|---|---|---|",
        *survey,
        "",
        "## Partly loaded symbols",
        "",
        f"{PARTIAL_STREAMS:,} streams of {PARTIAL_LENGTH} random partly loaded symbols (seed "
        f"{PARTIAL_SEED}, one stream per seed index) were played once with the nominal "
        f"output_gain alone and once under the peak limit of {host.PEAK_LIMIT:,} LSB, on the "
        "same grids. The symbols mix sizes of 512, 1,024 and 2,048 points, every legal CP and "
        "window, data of every modulation over a random range of blocks on a carrier of random "
        "width, DMRS combs of type 1 and 2 with and without data and boost, PTRS and adjacent "
        "segments of mixed modulation. Every symbol has a random phase_offset and every stream "
        f"a random phase increment. This part took {partial_elapsed:.0f} s.",
        "",
        "| Rule " + columns,
        "|---|---|---|---|---|---|---|---|",
        tally_row("nominal output_gain", nominal),
        tally_row(f"peak limit of {host.PEAK_LIMIT:,} LSB", limited),
        "",
        f"The limit lowered output_gain on {len(lowered)} of {limited.symbols:,} symbols, "
        f"by at most {max(lowered, default=0.0):.2f} dB.",
        "",
    ]
    if failures:
        failing = failing_clipped + failing_unclipped
        lines += [f"Failed: {', '.join(failures)}, with {failing} case symbol(s) at or above the "
                  f"limit, {failing_clipped} of them clipped.", ""]
        if not failing_unclipped:
            lines += ["Every failing symbol is clipped while every unclipped symbol stays below "
                      "the limit, so the failures come from the 12-bit clip and not from the "
                      "datapath arithmetic.", ""]
    lines += ["Not covered here: the RTL itself, which the testbenches compare with the model "
              "sample for sample.", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
