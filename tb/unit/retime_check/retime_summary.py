"""One line per lockstep bench from its seed logs, and the retime-check result.

Usage: python3 tb/unit/retime_check/retime_summary.py --dir DIR --seeds 1 2 ...
           --bench NAME:UNIT:CYCLES ...

A bench passes when every seed's log ends with exit status 0 and its result line
reports the cycles asked for. A missing log, a crash, a time-out or a result line
that is not there is a failure, and so is an output that differs.
"""

import argparse
import os
import re
import sys


def read_seed(path, unit, seed, cycles):
    """Counts of one seed, or the reason it failed."""
    if not os.path.exists(path):
        return None, f"no log {path}"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    differing = [line for line in lines if re.match(rf"^{unit} seed {seed} cycle \d+: ", line)]
    if differing:
        return None, differing[0]

    status = [line for line in lines if line.startswith("exit status ")]
    if not status:
        return None, f"seed {seed}: the log has no exit status"
    if status[-1] != "exit status 0":
        code = status[-1].split()[-1]
        reason = "time-out" if code == "124" else f"exit status {code}"
        detail = [line for line in lines if "%Error" in line or "%Fatal" in line]
        return None, f"seed {seed}: {reason}" + (f", {detail[0].strip()}" if detail else "")

    result = [line for line in lines if re.match(rf"^{unit} seed {seed}: \d+ cycles, no output differs$", line)]
    if len(result) != 1:
        return None, f"seed {seed}: no result line"
    done = int(result[0].split(": ")[1].split()[0])
    if done != cycles:
        return None, f"seed {seed}: {done} cycles compared of {cycles}"

    counts = {}
    for line in lines:
        match = re.match(rf"^{unit} seed {seed} count (.+): (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if not counts:
        return None, f"seed {seed}: no counts"
    return counts, None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    args = parser.parse_args(argv)

    passed = failed = 0
    for bench in args.bench:
        name, unit, cycles = bench.split(":")
        cycles = int(cycles)
        totals = {}
        reasons = []
        for seed in args.seeds:
            counts, reason = read_seed(os.path.join(args.dir, name, f"seed{seed}.log"), unit, seed, cycles)
            if reason:
                reasons.append(reason)
                continue
            for key, value in counts.items():
                totals[key] = totals.get(key, 0) + value

        if reasons:
            failed += 1
            build_log = os.path.join(args.dir, name, "build.log")
            if not os.path.exists(os.path.join(args.dir, name, "obj", "tb")) and os.path.exists(build_log):
                reasons.insert(0, f"build failed, see {build_log}")
            print(f"{unit}: FAILED, {reasons[0]}")
            for reason in reasons[1:]:
                print(f"{unit}:   {reason}")
            continue

        passed += 1
        seeds = " ".join(str(seed) for seed in args.seeds)
        figures = ", ".join(f"{key} {value:,}" for key, value in totals.items())
        print(f"{unit}: {cycles * len(args.seeds):,} cycles on seeds {seeds}, no output differs; {figures}")

    print(f"retime-check: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
