#!/usr/bin/env python3
"""Planted RTL faults that a top-level case must fail on, each with its own check's message."""
import argparse
import csv
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FIELDS = ["id", "case", "bench", "file", "line", "replacement", "message"]


def read_table(path):
    if not path.exists():
        raise SystemExit(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {FIELDS}")
        table = list(reader)
    if not table:
        raise SystemExit(f"{path} holds no plants")
    return table


def copy_tree(target):
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split("\0")
    if target.exists():
        shutil.rmtree(target)
    for name in filter(None, tracked):
        source = ROOT / name
        if source.is_file():
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)


def plant(copy, row):
    path = copy / row["file"]
    if not path.is_file():
        return f"{row['file']} is not in the tree"
    if row["replacement"].strip() == row["line"].strip():
        return "the replacement is the line itself"
    lines = path.read_text().splitlines(True)
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"].strip()]
    if len(hits) != 1:
        return f"line found {len(hits)} times in {row['file']}, once expected: {row['line']!r}"
    original = lines[hits[0]]
    indent = original[:len(original) - len(original.lstrip())]
    ending = original[len(original.rstrip("\r\n")):]
    lines[hits[0]] = indent + row["replacement"].strip() + ending
    path.write_text("".join(lines))
    print(f"  {row['file']} line {hits[0] + 1}\n  - {original.strip()}\n  + {row['replacement'].strip()}",
          flush=True)
    return None


# BUILD=build keeps the copy's build inside the copy, whatever the calling
# make was given, so a faulted bench never lands in the checkout's build.
def make(copy, target, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        code = subprocess.run(["make", "-s", "BUILD=build", target], cwd=copy, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    return code, time.monotonic() - start


def tail(path, count):
    text = path.read_text(errors="replace").splitlines() if path.exists() else []
    return "\n".join("    " + line for line in text[-count:])


def judge(copy, row, code):
    logs = sorted(copy.glob(f"build/tb/*/{row['case']}/run.log"))
    if len(logs) != 1:
        return f"{len(logs)} run logs of {row['case']} found, one expected"
    text = logs[0].read_text(errors="replace").splitlines()
    summary = [line for line in text if re.fullmatch(rf"{re.escape(row['case'])}: \d+ passed, \d+ failed", line)]
    failures = [line for line in text if line.startswith("FAIL")]
    if code == 0:
        return "the case passed"
    if not summary:
        return "the case ended with no summary (time-out or crash)"
    if summary[-1].endswith(" 0 failed"):
        return f"the case failed outside its checks ({summary[-1]})"
    pattern = re.compile(row["message"])
    caught = [line for line in failures if pattern.search(line)]
    if not caught:
        shown = "\n".join("    " + line for line in failures[:5])
        return f"the case failed, but not with its check's message ({summary[-1]}):\n{shown}"
    print(f"  {caught[0]}\n  {summary[-1]}", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=str(ROOT / "tests" / "faults" / "top_cases.csv"))
    parser.add_argument("--work", default=str(ROOT / "build" / "top-case-plants"))
    args = parser.parse_args()

    table = read_table(Path(args.table))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    missed = []
    for row in table:
        print(f"{row['id']} {row['case']}", flush=True)
        copy = work / row["id"]
        copy_tree(copy)
        problem = plant(copy, row)

        if problem is None:
            code, seconds = make(copy, row["bench"], copy / "bench.log")
            print(f"  {row['bench']}: exit status {code}, {seconds:.0f} s", flush=True)
            if code != 0:
                problem = f"the bench did not build:\n{tail(copy / 'bench.log', 10)}"

        if problem is None:
            code, seconds = make(copy, row["case"], copy / "case.log")
            print(f"  {row['case']}: exit status {code}, {seconds:.0f} s", flush=True)
            problem = judge(copy, row, code)

        print(f"{row['id']}: {'caught' if problem is None else 'FAILED, ' + problem}", flush=True)
        if problem is not None:
            missed.append(row["id"])

    print(f"top-case plants: {len(table) - len(missed)} caught of {len(table)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
