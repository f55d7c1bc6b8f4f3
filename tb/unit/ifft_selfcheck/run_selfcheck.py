#!/usr/bin/env python3
"""Random self-check of ifft_engine against the bit-exact model."""
import argparse
import importlib.util
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
SIZES = {0: 512, 1: 1024, 2: 2048}
RTL = ['rtl/cluster/ifft_engine.sv', 'rtl/cluster/ifft_stage.sv',
       'rtl/cluster/ifft_eighth_multiplier.sv', 'rtl/cluster/ifft_twiddle_multiplier.sv',
       'rtl/cluster/ifft_delay.sv', 'rtl/cluster/ifft_tag_delay.sv',
       'rtl/cluster/ifft_position.sv', 'rtl/gen/ifft_twiddle_32.sv',
       'rtl/gen/ifft_twiddle_128.sv', 'rtl/gen/ifft_twiddle_512.sv',
       'rtl/gen/ifft_twiddle_2048.sv']


def fail(message, passed=0, failed=1):
    print('ifft selfcheck: ' + message)
    print('ifft-selfcheck: %d passed, %d failed' % (passed, failed))
    sys.exit(1)


def load_reference(path):
    """The model's engine arithmetic, or ifft(points, scale) from another file."""
    if path is None:
        sys.path.insert(0, ROOT)
        try:
            from model.ifft import ifft
        except ImportError as error:
            fail('model.ifft cannot be imported: %s' % error)

        def reference(points, scale):
            re, im = ifft([p[0] for p in points], [p[1] for p in points], len(points), scale)
            return list(zip(re.tolist(), im.tolist()))
        return reference
    if not os.path.exists(path):
        fail('reference %s does not exist' % path)
    spec = importlib.util.spec_from_file_location('ifft_reference', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if not hasattr(module, 'ifft'):
        fail('%s has no ifft()' % path)
    return module.ifft


def read_latency(package):
    with open(package) as handle:
        match = re.search(r'localparam\s+int\s+IFFT_LATENCY\s*=\s*(\d+)\s*;', handle.read())
    if not match:
        fail('IFFT_LATENCY not found in %s' % package)
    return int(match.group(1))


def symbol_points(rng, size):
    kind = rng.choice(['full', 'moderate', 'sparse', 'impulse', 'extreme'])
    if kind == 'full':
        return kind, [(rng.randint(-131072, 131071), rng.randint(-131072, 131071))
                      for _ in range(size)]
    if kind == 'moderate':
        level = rng.choice([300, 3000, 30000])
        return kind, [(rng.randint(-level, level), rng.randint(-level, level))
                      for _ in range(size)]
    if kind == 'sparse':
        points = [(0, 0)] * size
        for _ in range(rng.randint(1, 60)):
            points[rng.randrange(size)] = (rng.choice([-1, 1]) * rng.randint(1, 131071),
                                           rng.choice([-1, 1]) * rng.randint(1, 131071))
        return kind, points
    if kind == 'impulse':
        points = [(0, 0)] * size
        points[rng.randrange(size)] = (rng.choice([-131072, 131071]), rng.choice([-131072, 131071]))
        return kind, points
    value = rng.choice([-131072, 131071])
    return kind, [(value, rng.choice([-131072, 131071])) for _ in range(size)]


def scale_for(rng, size, kind):
    stages = size.bit_length() - 1
    if kind == 'moderate' and rng.random() < 0.5:
        return (1 << stages) - 1 | rng.getrandbits(11) & ~((1 << stages) - 1)
    return rng.getrandbits(11)


def build(rng, symbols):
    # Every ordered pair of sizes back to back at least once, then random.
    pairs = [(a, b) for a in SIZES for b in SIZES]
    rng.shuffle(pairs)
    order = [code for pair in pairs for code in pair]
    order += [rng.choice(list(SIZES)) for _ in range(max(0, symbols - len(order)))]
    lines = [(1, 0, 0, 0, 0, 0, 0, 0)] * 4
    expected = []
    reset_marks = []
    for index, code in enumerate(order):
        gap = 0 if index < len(pairs) * 2 or rng.random() < 0.6 else rng.choice(
            [1, 2, 3, rng.randint(4, 600), rng.randint(600, 4000)])
        if index > len(pairs) * 2 and rng.random() < 0.05:
            # reset somewhere in the traffic, next symbol right after it or later
            lines += [(0, 0, 0, 0, 0, 0, 0, 0)] * rng.randint(0, 2500)
            reset_marks.append(len(lines))
            lines += [(1, 0, 0, 0, 0, 0, 0, 0)] * rng.randint(1, 3)
            gap = rng.choice([0, 0, 1, rng.randint(2, 100)])
        idle_re, idle_im = rng.getrandbits(18), rng.getrandbits(18)
        lines += [(0, 0, 0, 0, 0, 0, idle_re, idle_im)] * gap
        size = SIZES[code]
        kind, points = symbol_points(rng, size)
        scale = scale_for(rng, size, kind)
        stream = rng.randrange(3)
        start = len(lines)
        for position, (re_value, im_value) in enumerate(points):
            lines.append((0, 1, int(position == 0), code, scale, stream,
                          re_value & 0x3ffff, im_value & 0x3ffff))
        expected.append(dict(start=start, size=size, code=code, scale=scale, stream=stream,
                             kind=kind, points=points))
    return lines, expected, reset_marks


def simulate(simulator, work, rtl_root, package, stimulus, response):
    sources = [package] + [os.path.join(rtl_root, path) for path in RTL] + \
        [os.path.join(ROOT, 'tb/unit/ifft_selfcheck/ifft_selfcheck_tb.sv')]
    if simulator == 'icarus':
        binary = os.path.join(work, 'ifft_selfcheck.vvp')
        subprocess.run(['iverilog', '-g2012', '-s', 'ifft_selfcheck_tb', '-o', binary] + sources,
                       check=True)
        command = ['vvp', '-n', binary]
    else:
        objects = os.path.join(work, 'verilator')
        subprocess.run(['verilator', '--binary', '-Wno-lint', '-Wno-style',
                        '--top-module', 'ifft_selfcheck_tb', '-Mdir', objects,
                        '-o', 'ifft_selfcheck', '-j', '2'] + sources,
                       check=True, stdout=subprocess.DEVNULL)
        command = [os.path.join(objects, 'ifft_selfcheck')]
    subprocess.run(command + ['+stimulus=' + stimulus, '+response=' + response], check=True,
                   stdout=subprocess.DEVNULL, timeout=3600)


def parse(response):
    rows = []
    pattern = re.compile(r'^([01]) ([01]) ([01]{2}) ([01]{2}) (-?\d+) (-?\d+)$')
    with open(response) as handle:
        for number, text in enumerate(handle):
            match = pattern.match(text.strip())
            if not match:
                # data may be unknown outside a symbol, control never
                fields = text.split()
                if len(fields) == 6 and all(set(f) <= {'0', '1'} for f in fields[:4]) \
                        and fields[0] == '0':
                    rows.append((0, int(fields[1], 2), 0, 0, None, None))
                    continue
                fail('response line %d unparsed: %r' % (number, text))
            rows.append((int(match.group(1)), int(match.group(2)), int(match.group(3), 2),
                         int(match.group(4), 2), int(match.group(5)), int(match.group(6))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--work', required=True)
    parser.add_argument('--reference', help='file with ifft(points, scale) instead of the model')
    parser.add_argument('--package', default=os.path.join(ROOT, 'rtl', 'pkg', 'dursey_pkg.sv'))
    parser.add_argument('--rtl-root', default=ROOT, help='checkout whose RTL is simulated')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--symbols', type=int, default=40)
    args = parser.parse_args()

    reference = load_reference(args.reference)
    latency = read_latency(args.package)
    os.makedirs(args.work, exist_ok=True)

    rng = random.Random(args.seed)
    lines, expected, reset_marks = build(rng, args.symbols)
    tail = latency + 2048 + 16
    lines += [(0, 0, 0, 0, 0, 0, 0, 0)] * tail
    stimulus = os.path.join(args.work, 'stimulus_%d.txt' % args.seed)
    response = os.path.join(args.work, 'response_%d.txt' % args.seed)
    with open(stimulus, 'w') as handle:
        for line in lines:
            handle.write(' '.join(str(value) for value in line) + '\n')
    try:
        simulate(args.simulator, args.work, args.rtl_root, os.path.abspath(args.package), stimulus,
                 response)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        fail('simulation did not run: %s' % error)
    rows = parse(response)
    if len(rows) != len(lines) + 1:
        fail('%d response lines for %d stimulus lines' % (len(rows), len(lines)))

    # Expected output windows. A symbol whose flight a reset cuts is dropped,
    # and its cycles before the reset are not checked.
    valid = [0] * len(rows)
    care = [True] * len(rows)
    checked = 0
    bad_symbols = 0
    errors = []
    for symbol in expected:
        begin = symbol['start'] + latency
        end = begin + symbol['size']
        cut = [mark for mark in reset_marks if symbol['start'] <= mark < end]
        if cut:
            for cycle in range(begin, min(end, cut[0] + 1)):
                care[cycle] = False
            continue
        checked += 1
        got = []
        for offset, cycle in enumerate(range(begin, end)):
            row = rows[cycle]
            valid[cycle] = 1
            if row[0] != 1 or row[1] != int(offset == 0) or row[2] != symbol['code'] \
                    or row[3] != symbol['stream']:
                errors.append('symbol at %d: control wrong at output %d: %r'
                              % (symbol['start'], offset, row[:4]))
                bad_symbols += 1
                break
            got.append((row[4], row[5]))
        else:
            want = reference(symbol['points'], symbol['scale'])
            bad = [k for k in range(symbol['size']) if tuple(want[k]) != got[k]]
            if bad:
                bad_symbols += 1
                errors.append('symbol at %d (%d points, %s, scale %03x): %d samples differ, '
                              'first at %d: got %r want %r'
                              % (symbol['start'], symbol['size'], symbol['kind'], symbol['scale'],
                                 len(bad), bad[0], got[bad[0]], tuple(want[bad[0]])))
    stray = [cycle for cycle in range(len(rows))
             if care[cycle] and rows[cycle][0] != valid[cycle]]
    if stray:
        errors.append('out_valid wrong in %d cycles, first at %d' % (len(stray), stray[0]))
    stray_first = [cycle for cycle in range(len(rows))
                   if care[cycle] and rows[cycle][1] and not valid[cycle]]
    if stray_first:
        errors.append('out_first outside a symbol at %d' % stray_first[0])
    sizes = sorted(set(symbol['size'] for symbol in expected))
    print('ifft selfcheck: seed %d, %s, %d symbols checked (sizes %s), %d resets, latency %d'
          % (args.seed, args.simulator, checked, sizes, len(reset_marks), latency))
    for error in errors[:10]:
        print('  ' + error)
    if checked == 0:
        fail('no symbol was checked')
    if errors:
        fail('%d errors' % len(errors), checked - bad_symbols, max(1, bad_symbols))
    print('ifft-selfcheck: %d passed, 0 failed' % checked)


if __name__ == '__main__':
    main()
