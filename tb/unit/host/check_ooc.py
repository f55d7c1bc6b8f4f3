#!/usr/bin/env python3
"""Check the out-of-context run of the host port core against its clock targets."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--mhz", type=float, required=True)
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
        fmax = report["fmax"]
        utilization = report["utilization"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL report {arguments.report}: {error}")
        return 1

    failures = 0
    for clock in arguments.clock:
        if clock not in fmax:
            print(f"FAIL {clock}: not in the report (clocks: {', '.join(sorted(fmax))})")
            failures += 1
            continue
        achieved = fmax[clock]["achieved"]
        verdict = "PASS" if achieved >= arguments.mhz else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {clock}: {achieved:.1f} MHz against {arguments.mhz:.1f} MHz")

    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        used = utilization.get(cell, {}).get("used", 0)
        print(f"     {cell} {used}")

    try:
        log = open(arguments.log).read()
    except OSError as error:
        print(f"FAIL log {arguments.log}: {error}")
        return 1
    if "ERROR" in log:
        print("FAIL nextpnr reported an error")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
