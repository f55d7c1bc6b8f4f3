#!/usr/bin/env python3
"""Checks the out-of-context run of the memory core and the I/O-cell packing.

Fails when a report or log is missing, when the clock misses its frequency, or
when the packer did not place every SDRAM register in an IOLOGIC.
"""
import argparse
import json
import re
import sys

IO_CELLS = 114


def synth_counts(path):
    counts = {}
    text = open(path).read()
    block = text[text.rfind('=== memory_core ==='):] if '=== memory_core ===' in text else text
    for cell in ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD'):
        found = re.findall(r'^\s+(\d+)\s+%s\s*$' % cell, block, re.M)
        if not found:
            raise ValueError('no %s count in %s' % (cell, path))
        counts[cell] = int(found[-1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True)
    parser.add_argument('--synth-log', required=True)
    parser.add_argument('--pack-log', required=True)
    parser.add_argument('--clock', required=True)
    parser.add_argument('--mhz', type=float, required=True)
    args = parser.parse_args()
    failures = 0

    try:
        report = json.load(open(args.report))
        achieved = report['fmax'][args.clock]['achieved']
        utilization = report['utilization']
    except (OSError, ValueError, KeyError) as error:
        print('FAIL report %s: %s' % (args.report, error))
        return 1
    verdict = 'PASS' if achieved >= args.mhz else 'FAIL'
    failures += verdict == 'FAIL'
    print('%s %s: %.1f MHz against %.1f MHz' % (verdict, args.clock, achieved, args.mhz))
    for cell in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD'):
        used = utilization.get(cell, {}).get('used', 0)
        print('     %s %d' % (cell, used))

    try:
        counts = synth_counts(args.synth_log)
    except (OSError, ValueError) as error:
        print('FAIL synthesis log: %s' % error)
        return 1
    luts = counts['LUT4'] + 2 * counts['CCU2C'] + 4 * counts['TRELLIS_DPR16X4']
    print('     LUT4 %d, CCU2C %d, DPR16X4 %d: %d LUTs in all, %d EBRs (plan: 3,500 LUTs, 6 EBRs)'
          % (counts['LUT4'], counts['CCU2C'], counts['TRELLIS_DPR16X4'], luts, counts['DP16KD']))

    try:
        pack = open(args.pack_log).read()
    except OSError as error:
        print('FAIL pack log: %s' % error)
        return 1
    io_logic = len(re.findall(r'IOLOGIC component .* connected to PIO Bel', pack))
    errors = re.findall(r'^ERROR:.*$', pack, re.M)
    if errors or io_logic != IO_CELLS:
        print('FAIL packing: %d IOLOGIC cells of %d, %s' % (io_logic, IO_CELLS, errors[:1]))
        failures += 1
    else:
        print('PASS packing: %d IOLOGIC cells' % io_logic)
    print('%d passed, %d failed' % (2 - failures, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
