#!/usr/bin/env python3
"""Run the project's checks, compare the failures with the known-miss list, summarize."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from checks import CHECKS  # noqa: E402


def load_known_misses(path):
    misses = {}
    if not path.exists():
        raise SystemExit(f"known-miss list {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, sep, reason = line.partition(" ")
        if not sep or not reason.strip():
            raise SystemExit(f"{path}:{number}: a listed miss needs a reason")
        misses[name] = reason.strip()
    return misses


def run_one(check, log_dir):
    log = log_dir / f"{check['name']}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(check["cmd"], shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=check["timeout"])
            status = "pass" if result.returncode == 0 else f"fail (exit {result.returncode})"
        except subprocess.TimeoutExpired:
            status = f"fail (time-out after {check['timeout']} s)"
    return check["name"], status, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of checks to run")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_JOBS", "6")))
    parser.add_argument("--logs", default=str(ROOT / "build" / "checks"))
    args = parser.parse_args()

    misses = load_known_misses(ROOT / "tests" / "known_misses.txt")
    names = {c["name"] for c in CHECKS}
    for name in misses:
        if name not in names:
            raise SystemExit(f"known miss '{name}' names no check")
    selected = [c for c in CHECKS if not args.only or c["name"] in args.only]
    if args.only and len(selected) != len(args.only):
        raise SystemExit("unknown check in --only")
    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)

    results = {}
    stages = sorted({c["stage"] for c in selected})
    for stage in stages:
        batch = [c for c in selected if c["stage"] == stage]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for name, status, seconds, log in pool.map(lambda c: run_one(c, log_dir), batch):
                results[name] = (status, seconds, log)
                print(f"{name:28s} {status:32s} {seconds:7.1f} s", flush=True)

    passed = [n for n, r in results.items() if r[0] == "pass"]
    failed = [n for n, r in results.items() if r[0] != "pass"]
    unexpected = [n for n in failed if n not in misses]
    fixed = [n for n in passed if n in misses]
    print()
    for name in failed:
        tag = "listed miss" if name in misses else "UNEXPECTED FAILURE"
        print(f"{tag}: {name}: {misses.get(name, results[name][2])}")
        if name not in misses:
            print("".join(Path(results[name][2]).read_text().splitlines(True)[-30:]))
    for name in fixed:
        print(f"listed miss now passes, remove it from tests/known_misses.txt: {name}")
    print(f"checks: {len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected or fixed else 0


if __name__ == "__main__":
    sys.exit(main())
