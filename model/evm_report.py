"""Write the EVM record of every model case: python3 -m model.evm_report OUTPUT."""

import argparse
import os
import subprocess
import sys
import time

import numpy as np

from . import host
from .cases import EVM_LIMIT_DB, all_cases, run_case
from .content import QAM256, QPSK
from .reference import reference_stream, symbol_evm
from .stream import run_stream

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SURVEY_SYMBOLS = 200
SURVEY_LEVELS_DB = (0, 2)


def git(*arguments):
    return subprocess.run(["git", "-C", ROOT, *arguments], check=True, capture_output=True,
                          text=True).stdout


def clipping_survey(level_db):
    """Full-load symbols of every size at one output level, random data."""
    rng = np.random.default_rng(7)
    evm, clipped = [], []
    for size, blocks in ((512, 32), (1024, 64), (2048, 128)):
        for modulation in (QPSK, QAM256):
            descriptor = host.plan_symbol(size, blocks, host.data(0, blocks - 1, modulation),
                                          level_db=level_db)
            symbols = [(descriptor, host.random_grid(descriptor, rng)) for _ in range(SURVEY_SYMBOLS)]
            result = run_stream(symbols, 12345)
            evm += symbol_evm(result, reference_stream(result, 12345))
            clipped += [symbol.played.clipped for symbol in result.symbols]
    evm = np.array(evm)
    clipped = np.array(clipped)
    return (len(evm), int(np.sum(evm >= EVM_LIMIT_DB)), int(np.sum(clipped)), float(evm.max()),
            float(evm[~clipped].max()))


def db(value):
    return "n/a" if value is None else f"{value:.1f}"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.evm_report")
    parser.add_argument("output")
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
    for level_db in SURVEY_LEVELS_DB:
        count, above, clipped, worst, worst_unclipped = clipping_survey(level_db)
        rms = host.NOMINAL_RMS / 32 * 10 ** (level_db / 20)
        survey.append(f"| {level_db:+.0f} dB ({rms:.0f} LSB RMS, clip at {2047 / rms:.1f} sigma) | "
                      f"{count} | {above} | {clipped} | {worst:.1f} | {worst_unclipped:.1f} |")
    elapsed = time.time() - started

    lines = [
        "# Model EVM against double precision",
        "",
        f"Made by `python3 -m model.evm_report {args.output}` on checkout `{revision}`, "
        f"working tree {tree}, in {elapsed:.0f} s.",
        "",
        "Every symbol of each case is played by the bit-exact model and by the double-precision "
        "reference, and the EVM is taken per symbol over its N + CP output samples at the "
        f"nominal level. The limit is {EVM_LIMIT_DB:.0f} dB on every symbol. A symbol counts as "
        "clipped when its rotated sample or its 12-bit output saturates.",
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
        "seed 7) were played at the nominal level and 2 dB above it, the level first planned.",
        "",
        "| Output level | Symbols | At or above the limit | Clipped | Worst EVM (dB) | Worst without clipping (dB) |",
        "|---|---|---|---|---|---|",
        *survey,
        "",
    ]
    if failures:
        failing = failing_clipped + failing_unclipped
        lines += [f"Failed: {', '.join(failures)}, with {failing} symbol(s) at or above the "
                  f"limit, {failing_clipped} of them clipped.", ""]
        if not failing_unclipped:
            lines += ["Every failing symbol is clipped while every unclipped symbol stays below "
                      "the limit, so the failures come from the 12-bit clip at the nominal level "
                      "and not from the datapath arithmetic.", ""]
    lines += ["Not covered here: the RTL itself, which the testbenches compare with the model "
              "sample for sample.", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
