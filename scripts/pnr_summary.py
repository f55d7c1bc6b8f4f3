#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 report: utilization and each clock's achieved frequency."""
import json
import sys

report = json.load(open(sys.argv[1]))
for section in ("utilization", "fmax"):
    if section not in report:
        raise SystemExit(f"report has no {section} section")

print("| Resource | Used | Available |")
print("|---|---|---|")
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF"):
    entry = report["utilization"].get(name)
    if entry:
        print(f"| {name} | {entry['used']} | {entry['available']} |")
print()
print("| Clock | Achieved (MHz) | Target (MHz) | Met |")
print("|---|---|---|---|")
failed = 0
for clock, entry in sorted(report["fmax"].items()):
    met = entry["achieved"] >= entry["constraint"]
    failed += not met
    print(f"| {clock} | {entry['achieved']:.2f} | {entry['constraint']:.2f} | {'yes' if met else 'no'} |")
sys.exit(0)
