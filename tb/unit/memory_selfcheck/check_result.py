#!/usr/bin/env python3
"""Checks the closing line of every memory self-check log.

A log counts as passed only if it ends with "memory_selfcheck <mode>: N passed,
0 failed" and N is not zero; a missing file, a crash or a time-out fails.
"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        print('usage: check_result.py MODE LOG...')
        return 2
    mode = sys.argv[1]
    pattern = re.compile(r'^memory_selfcheck %s: (\d+) passed, (\d+) failed$' % re.escape(mode))
    failures = 0
    for path in sys.argv[2:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print('FAIL %s: %s' % (path, error))
            failures += 1
            continue
        result = [pattern.match(line) for line in lines]
        result = [m for m in result if m]
        if not result:
            print('FAIL %s: no closing line' % path)
            failures += 1
            continue
        passed, failed = int(result[-1].group(1)), int(result[-1].group(2))
        for line in lines:
            if line.startswith('worst grid wait'):
                print('%s: %s' % (path, line))
        if failed or not passed:
            print('FAIL %s: %d passed, %d failed' % (path, passed, failed))
            failures += 1
        else:
            print('PASS %s: %d passed' % (path, passed))
    print('%d passed, %d failed' % (len(sys.argv) - 2 - failures, failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
