#!/usr/bin/env python3
"""Print the cell counts of a Yosys synth_ecp5 stat report."""
import re
import sys
from pathlib import Path

stat = Path(sys.argv[1]).with_name("stat.txt")
if not stat.exists():
    raise SystemExit(f"{stat} is missing")
text = stat.read_text()
counts = {}
for name in ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "EHXPLLL", "ODDRX2F"):
    found = re.findall(rf"^\s+(\d+)\s+.*\b{name}\b|^\s+{name}\s+(\d+)", text, re.M)
    counts[name] = sum(int(a or b) for a, b in found[-1:]) if found else 0
if counts["LUT4"] == 0:
    raise SystemExit("no LUT4 count found in the stat report")
for name, value in counts.items():
    print(f"{name:18s} {value}")
