#!/usr/bin/env python3
"""Summary of the out-of-context LVDS output build: clocks, crossings, utilization."""
import argparse
import json
import re
import sys
from pathlib import Path

# Plan figure for the LVDS output framer, both sides together
LUT_BUDGET = 2400

# A pair written on a coinciding edge is judged eight edge-clock periods
# later and loaded ten periods later, and the next write comes eighteen
# periods after the first, so the worst clk_dp to clk_out path has eight
# periods and no hold concern.
EDGE_PERIOD = 1000.0 / 276.48
PAIR_BUDGET = 8 * EDGE_PERIOD

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
COMB = re.compile(r"TRELLIS_COMB:\s+(\d+)/")
FF = re.compile(r"TRELLIS_FF:\s+(\d+)/")
CROSS_DELAY = re.compile(r"Max delay posedge \$glbnet\$clk_dp\s+-> (posedge|negedge) \$glbnet\$(\S*clk_out)\s*:\s+([0-9.]+) ns")
STAT_CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF)\s*$")


def fail(message):
    print("output-ooc: " + message)
    sys.exit(1)


def read(path):
    path = Path(path)
    if not path.exists():
        fail(f"{path} is missing")
    return path.read_text()


def clocks(log_path):
    # nextpnr prints the table once after placement and once after routing
    lines = FREQUENCY.findall(read(log_path))
    if not lines:
        fail(f"no clock results in {log_path}")
    final = {}
    for name, achieved, verdict, target in lines:
        final[name] = (float(achieved), verdict, float(target))
    return final


def utilization(log_path):
    text = read(log_path)
    comb = COMB.findall(text)
    ff = FF.findall(text)
    if not comb or not ff:
        fail(f"no utilization in {log_path}")
    return int(comb[-1]), int(ff[-1])


def side_cells(stat_path):
    cells = {}
    for line in read(stat_path).splitlines():
        match = STAT_CELL.match(line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    if "LUT4" not in cells:
        fail(f"no LUT4 count in {stat_path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin-log", required=True)
    parser.add_argument("--crossings", nargs="+", required=True)
    parser.add_argument("--side-stats", nargs=2, required=True)
    parser.add_argument("--nominal-logs", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    print("Clocks at grade 8 with the reference at 41 MHz (a third above nominal)")
    print()
    print("| Clock | Achieved (MHz) | Target (MHz) | Result |")
    print("|---|---|---|---|")
    results = clocks(args.margin_log)
    for name, (achieved, verdict, target) in sorted(results.items()):
        print(f"| {name} | {achieved:.1f} | {target:.1f} | {verdict} |")
        if verdict != "PASS":
            problems.append(f"{name} fails at {target:.1f} MHz")
    if len(results) != 3:
        problems.append(f"expected clk_dp and two clk_out clocks, found {len(results)}")
    print()

    print("Crossings on the edge-clock grid, offsets against the capture clock")
    print()
    print("| Grade | Path | Side | Offset (ns) | Window (ns) | Margins (ns) |")
    print("|---|---|---|---|---|---|")
    for path in args.crossings:
        report = json.loads(read(path))
        if report.get("missing"):
            problems.append(f"{path}: paths not found: {', '.join(report['missing'])}")
        kinds = {}
        for entry in report["paths"]:
            key = (entry["kind"], entry["side"])
            kinds.setdefault(key, []).append(entry)
            if not entry["inside"]:
                problems.append(f"grade {report['grade']} {entry['kind']} side {entry['side']} "
                                f"{entry['sink']} outside its window")
        for (kind, side), entries in sorted(kinds.items()):
            low = min(e["offset"][0] for e in entries)
            high = max(e["offset"][1] for e in entries)
            window = entries[0]["window"]
            print(f"| {report['grade']} | {kind} ({len(entries)}) | {side} | {low:.3f} to {high:.3f} "
                  f"| {window[0]:.3f} to {window[1]:.3f} | {low - window[0]:.3f}, {window[1] - high:.3f} |")
    print()

    print(f"Pair register to clk_out, worst routed path against the {PAIR_BUDGET:.2f} ns it has")
    print()
    print("| Log | Capture | Worst delay (ns) | Margin (ns) |")
    print("|---|---|---|---|")
    for path in args.nominal_logs:
        # the routed figures are the last ones in the log
        rising = {}
        for edge, clock, delay in CROSS_DELAY.findall(read(path)):
            if edge == "posedge":
                rising[clock] = float(delay)
        if len(rising) != 2:
            problems.append(f"{path}: expected two clk_dp to clk_out delays, found {len(rising)}")
        for clock, delay in sorted(rising.items()):
            print(f"| {Path(path).name} | {clock} | {delay:.2f} | {PAIR_BUDGET - delay:.2f} |")
            if delay > PAIR_BUDGET:
                problems.append(f"{path}: {delay:.2f} ns from clk_dp to {clock}")
    print()

    comb, ff = utilization(args.margin_log)
    print("Utilization")
    print()
    print("| Item | LUT4 | CCU2C | PFUMX | L6MUX21 | Flip-flops |")
    print("|---|---|---|---|---|---|")
    total_luts = 0
    for side, stat in zip(("left", "right"), args.side_stats):
        cells = side_cells(stat)
        luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
        total_luts += luts
        print(f"| lvds_side {side} (synthesis) | {cells.get('LUT4', 0)} | {cells.get('CCU2C', 0)} "
              f"| {cells.get('PFUMX', 0)} | {cells.get('L6MUX21', 0)} | {cells.get('TRELLIS_FF', 0)} |")
    print(f"| harness, placed (TRELLIS_COMB) | {comb} | | | | {ff} |")
    print()
    print(f"Both sides use {total_luts} LUTs (LUT4 plus two per CCU2C) against a plan of {LUT_BUDGET}.")
    if total_luts > LUT_BUDGET:
        problems.append(f"{total_luts} LUTs exceed the plan of {LUT_BUDGET}")

    if problems:
        print()
        for problem in problems:
            print("FAIL: " + problem)
        sys.exit(1)
    print()
    print("output-ooc: PASS")


if __name__ == "__main__":
    main()
