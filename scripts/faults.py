#!/usr/bin/env python3
"""Planted faults: draw them into the committed table, and check that CI catches each."""
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "occurrence", "operator"]

# fixed operator list, tried in this order of preference per drawn line
RTL_OPERATORS = [
    ("relational-flip", r"(==|!=|<=|>=)", {"==": "!=", "!=": "==", "<=": ">", ">=": "<"}),
    ("logic-flip", r"(&&|\|\|)", {"&&": "||", "||": "&&"}),
    ("constant-off-by-one", r"(?<![\w'.])(\d+)(?![\w.'])", None),
    ("arith-flip", r"(?<=\w|\))\s(\+|-)\s(?=\w|\()", {"+": "-", "-": "+"}),
    ("drop-negation", r"(~|!)(?!=)", {"~": "", "!": ""}),
]
CONSTRAINT_OPERATORS = [
    ("frequency-halve", r"FREQUENCY\s+(?:PORT|NET)\s+\S+\s+([\d.]+)\s+MHz", None),
    ("iotype-change", r"IO_TYPE=(LVDS)\b", {"LVDS": "LVCMOS25"}),
]


def nonblocking_arrow(text):
    depth = 0
    for index, char in enumerate(text):
        depth += (char == "(") - (char == ")")
        if depth == 0 and text.startswith("<=", index):
            return index
    return None


def mutate(text, operator):
    for name, pattern, table in RTL_OPERATORS + CONSTRAINT_OPERATORS:
        if name != operator:
            continue
        skip = nonblocking_arrow(text) if name == "relational-flip" else None
        match = next((m for m in re.finditer(pattern, text) if m.start(1) != skip), None)
        if not match:
            return None
        token = match.group(1)
        if name == "constant-off-by-one":
            new = str(int(token) + 1)
        elif name == "frequency-halve":
            new = f"{float(token) / 2:g}"
        else:
            new = table[token]
        return text[:match.start(1)] + new + text[match.end(1):]
    raise SystemExit(f"unknown operator {operator}")


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith("//") and not stripped.startswith("#")


def rows():
    if not TABLE.exists():
        raise SystemExit(f"{TABLE} is missing")
    with open(TABLE) as handle:
        return list(csv.DictReader(handle))


def locate(root, row):
    path = root / row["file"]
    if not path.exists():
        raise SystemExit(f"fault {row['id']}: {row['file']} is gone")
    lines = path.read_text().splitlines(True)
    hits = [i for i, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        raise SystemExit(f"fault {row['id']}: line not found in {row['file']}: {row['line']!r}")
    return path, lines, hits[occurrence]


def draw(args):
    existing = rows() if TABLE.exists() else []
    generator = random.Random(args.seed)
    candidates = []
    tracked = subprocess.run(["git", "ls-files", "rtl"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    for pattern, operators in (("rtl/*/*.sv", RTL_OPERATORS),):
        for path in sorted(ROOT / name for name in tracked if Path(name).match(pattern)):
            if path.parts[-2] in ("gen", "pkg"):
                continue
            seen = {}
            for text in path.read_text().splitlines():
                stripped = text.strip()
                occurrence = seen.get(stripped, 0)
                seen[stripped] = occurrence + 1
                if code_line(text):
                    usable = [op[0] for op in operators if mutate(stripped, op[0]) not in (None, stripped)]
                    if usable:
                        candidates.append((path, stripped, usable, occurrence))
    constraint_lines = []
    for path in [ROOT / "constraints" / "dursey.lpf"]:
        for text in path.read_text().splitlines():
            usable = [op[0] for op in CONSTRAINT_OPERATORS if mutate(text.strip(), op[0]) not in (None, text.strip())]
            if usable and code_line(text):
                constraint_lines.append((path, text.strip(), usable, 0))
    picks = generator.sample(candidates, args.count - 1) + [generator.choice(constraint_lines)]
    next_id = len(existing) + 1
    new_rows = []
    for path, text, usable, occurrence in picks:
        relative = str(path.relative_to(ROOT))
        new_rows.append({"id": f"F{next_id}", "file": relative, "line": text,
                         "occurrence": str(occurrence), "operator": generator.choice(usable)})
        next_id += 1
    with open(TABLE, "a" if existing else "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS)
        if not existing:
            writer.writeheader()
        writer.writerows(new_rows)
    for row in new_rows:
        print(row)


def plant(root, row):
    path, lines, index = locate(root, row)
    original = lines[index]
    changed = mutate(original, row["operator"])
    if changed is None or changed == original:
        raise SystemExit(f"fault {row['id']}: operator {row['operator']} does not apply to {row['line']!r}")
    lines[index] = changed
    path.write_text("".join(lines))
    return original.strip(), changed.strip()


def run(args):
    table = rows()
    if not table:
        raise SystemExit("no planted faults in the table")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    base = Path(args.work)
    caught_all = True
    procs = []
    for row in table:
        copy = base / row["id"]
        if copy.exists():
            shutil.rmtree(copy)
        for name in tracked:
            source = ROOT / name
            if source.is_file():
                target = copy / name
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, target)
        before, after = plant(copy, row)
        print(f"{row['id']} {row['file']} [{row['operator']}]\n  - {before}\n  + {after}", flush=True)
        command = [sys.executable, "scripts/run_checks.py", "--jobs", str(args.jobs),
                   "--logs", str(copy / "build" / "checks"), "--only", *args.checks]
        log = open(copy / "fault.log", "w")
        procs.append((row, subprocess.Popen(command, cwd=copy, stdout=log, stderr=subprocess.STDOUT)))
    for row, proc in procs:
        code = proc.wait()
        verdict = "caught" if code != 0 else "NOT CAUGHT"
        caught_all &= code != 0
        print(f"{row['id']}: {verdict}")
    print(f"faults: {sum(1 for _ in table) if caught_all else 0} caught of {len(table)}")
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default=str(ROOT / "build" / "faults"))
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--checks", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
