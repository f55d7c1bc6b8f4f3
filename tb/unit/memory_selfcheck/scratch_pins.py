#!/usr/bin/env python3
"""Scratch LPF for the I/O-cell packing check of memory_phy_probe.

SDRAM A goes to banks 7 and 0, SDRAM B to banks 2 and 1, and the four other ports
to bank 4, taking the first free pins of the Trellis database in ball order. The
pins are a stand-in for the project's pin plan and are used for nothing else.
"""
import json
import os
import sys

DATABASE = ('/usr/local/share/trellis/database', '/usr/share/trellis/database')


def chip_ports(side):
    ports = ['sdram_%s_%s' % (side, name) for name in ('clk', 'cke', 'cs_n', 'ras_n', 'cas_n', 'we_n')]
    ports += ['sdram_%s_ba[%d]' % (side, i) for i in range(2)]
    ports += ['sdram_%s_addr[%d]' % (side, i) for i in range(13)]
    ports += ['sdram_%s_dqm[%d]' % (side, i) for i in range(4)]
    ports += ['sdram_%s_dq[%d]' % (side, i) for i in range(32)]
    return ports


def main():
    root = os.environ.get('TRELLIS_DB')
    roots = [root] if root else list(DATABASE)
    for base in roots:
        path = os.path.join(base, 'ECP5', 'LFE5U-85F', 'iodb.json')
        if os.path.exists(path):
            break
    else:
        sys.stderr.write('no Trellis database in %s\n' % ', '.join(roots))
        return 1
    iodb = json.load(open(path))
    banks = {(m['row'], m['col'], m['pio']): m for m in iodb['pio_metadata']}
    pins = {}
    for ball, place in sorted(iodb['packages']['CABGA554'].items()):
        meta = banks.get((place['row'], place['col'], place['pio']))
        if meta is None:
            continue
        pins.setdefault(meta['bank'], []).append(ball)

    plan = [(chip_ports('a'), [7, 0]), (chip_ports('b'), [2, 1]),
            (['clk_sys', 'clk_mem_read', 'rst_sys', 'probe'], [4])]
    for ports, bank_list in plan:
        free = [ball for bank in bank_list for ball in pins.get(bank, [])]
        if len(free) < len(ports):
            sys.stderr.write('banks %s have %d pins for %d ports\n' % (bank_list, len(free), len(ports)))
            return 1
        for port, ball in zip(ports, free):
            print('LOCATE COMP "%s" SITE "%s";' % (port, ball))
            print('IOBUF PORT "%s" IO_TYPE=LVCMOS33;' % port)
    return 0


if __name__ == '__main__':
    sys.exit(main())
