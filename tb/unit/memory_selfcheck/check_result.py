#!/usr/bin/env python3
"""Checks the memory self-check logs and the grid fetch's out-of-context run.

A log counts as passed only if it ends with "memory_selfcheck <mode>: N passed,
0 failed" and N is not zero; a missing file, a crash or a time-out fails. With
--wait-bound every log must also report its worst grid wait within the bound, and
with --row-crossings its count of records read across a row end as some or none.

In the ooc mode the nextpnr report must meet the clock and the synthesis log must
stay within the allowed growth over the release-1.0 figures of the unit.
"""
import argparse
import json
import re
import sys

WAIT_LINE = re.compile(r'^worst grid wait (\d+) cycles')
ROW_LINE = re.compile(r'^row crossings (\d+)$')

# release 1.0 out of context, synth_ecp5 -nowidelut of grid_fetch alone
FETCH_BASELINE = {'LUT4': 4892, 'FF': 3514, 'EBR': 2, 'MULT': 0}


def check_log(path, args):
    """Returns a list of failure messages for one self-check log."""
    pattern = re.compile(r'^memory_selfcheck %s: (\d+) passed, (\d+) failed$' % re.escape(args.mode))
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return ['%s' % error]
    result = [m for m in (pattern.match(line) for line in lines) if m]
    if not result:
        return ['no closing line']
    problems = []
    passed, failed = int(result[-1].group(1)), int(result[-1].group(2))
    if failed or not passed:
        problems.append('%d passed, %d failed' % (passed, failed))

    # Icarus reports an $error and carries on, so its lines are counted here.
    errors = [line for line in lines if line.startswith('ERROR:') or '%Error' in line]
    if errors:
        problems.append('%d simulation error lines, the first: %s' % (len(errors), errors[0]))

    waits = [int(m.group(1)) for m in (WAIT_LINE.match(line) for line in lines) if m]
    for line in lines:
        if WAIT_LINE.match(line) or ROW_LINE.match(line):
            print('%s: %s' % (path, line))
    if args.wait_bound is not None:
        if not waits:
            problems.append('no worst grid wait line')
        elif max(waits) > args.wait_bound:
            problems.append('worst grid wait %d above the bound of %d' % (max(waits), args.wait_bound))

    if args.row_crossings is not None:
        rows = [int(m.group(1)) for m in (ROW_LINE.match(line) for line in lines) if m]
        if not rows:
            problems.append('no row crossings line')
        elif args.row_crossings == 'some' and rows[-1] == 0:
            problems.append('no record reported across a row end')
        elif args.row_crossings == 'none' and rows[-1] != 0:
            problems.append('%d records reported across a row end, none expected' % rows[-1])
    return problems


def synth_counts(path, top):
    text = open(path).read()
    marker = '=== %s ===' % top
    if marker not in text:
        raise ValueError('no statistics of %s' % top)
    block = text[text.rfind(marker):]
    counts = {}
    for cell in ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D'):
        found = re.findall(r'^\s+(\d+)\s+%s\s*$' % cell, block, re.M)
        counts[cell] = int(found[0]) if found else 0
    if not counts['LUT4'] or not counts['TRELLIS_FF']:
        raise ValueError('no LUT4 or flip-flop count in %s' % path)
    return {'LUT4': counts['LUT4'] + 2 * counts['CCU2C'] + 4 * counts['TRELLIS_DPR16X4'],
            'FF': counts['TRELLIS_FF'], 'EBR': counts['DP16KD'], 'MULT': counts['MULT18X18D']}


def check_ooc(args):
    failures = 0
    try:
        report = json.load(open(args.report))
        achieved = report['fmax'][args.clock]['achieved']
    except (OSError, ValueError, KeyError, TypeError) as error:
        print('FAIL report %s: %s' % (args.report, error))
        return 1
    verdict = 'PASS' if achieved >= args.mhz else 'FAIL'
    failures += verdict == 'FAIL'
    print('%s %s: %.2f MHz against %.1f MHz' % (verdict, args.clock, achieved, args.mhz))

    try:
        counts = synth_counts(args.synth_log, 'grid_fetch')
    except (OSError, ValueError) as error:
        print('FAIL synthesis log: %s' % error)
        return 1
    for name, base in FETCH_BASELINE.items():
        limit = int(base * (1 + args.growth))
        verdict = 'PASS' if counts[name] <= limit else 'FAIL'
        failures += verdict == 'FAIL'
        print('%s %s %d against %d at release 1.0, at most %d' % (verdict, name, counts[name], base, limit))
    print('%d failed' % failures)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mode')
    parser.add_argument('logs', nargs='*')
    parser.add_argument('--wait-bound', type=int)
    parser.add_argument('--row-crossings', choices=['some', 'none'])
    parser.add_argument('--report')
    parser.add_argument('--synth-log')
    parser.add_argument('--clock', default='clk_sys')
    parser.add_argument('--mhz', type=float, default=166.0)
    parser.add_argument('--growth', type=float, default=0.10)
    args = parser.parse_args()

    if args.mode == 'ooc':
        if not args.report or not args.synth_log:
            print('FAIL ooc needs --report and --synth-log')
            return 2
        return check_ooc(args)
    if not args.logs:
        print('usage: check_result.py MODE LOG... [--wait-bound N] [--row-crossings some|none]')
        return 2

    failures = 0
    for path in args.logs:
        problems = check_log(path, args)
        if problems:
            failures += 1
            print('FAIL %s: %s' % (path, '; '.join(problems)))
        else:
            print('PASS %s' % path)
    print('%d passed, %d failed' % (len(args.logs) - failures, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
