#!/usr/bin/env python3
"""SDRAM content and expected grid sequences for the memory self-check.

The playlist walk here is the reference for the grid fetch: for every enabled
stream it lists the grids in fetch order, each with its 20 descriptor queue words
(word 3 set by the fetch) and its ring words.
"""
import argparse
import os

import numpy as np

ROW_BYTES = 4096
SAMPLES = {(0, 0): 548, (0, 1): 564, (0, 2): 640, (1, 0): 1096, (1, 1): 1112,
           (2, 0): 2192, (2, 1): 2208}


class Image:
    """Byte image of the 128 MiB channel, kept sparse in 4 KiB pages."""

    def __init__(self):
        self.pages = {}

    def write(self, addr, data):
        data = np.asarray(data, dtype=np.uint8)
        for i in range(0, len(data)):
            page = self.pages.setdefault((addr + i) // ROW_BYTES, np.zeros(ROW_BYTES, np.uint8))
            page[(addr + i) % ROW_BYTES] = data[i]

    def read(self, addr, length):
        out = np.zeros(length, np.uint8)
        for i in range(length):
            page = self.pages.get((addr + i) // ROW_BYTES)
            if page is not None:
                out[i] = page[(addr + i) % ROW_BYTES]
        return out

    def u32(self, addr):
        return int(self.read(addr, 4).view('<u4')[0])

    def write_hex(self, path):
        with open(path, 'w') as f:
            for number in sorted(self.pages):
                words = self.pages[number].view('<u8')
                f.write('@%06x\n' % (number * ROW_BYTES // 8))
                for w in words:
                    f.write('%016x\n' % int(w))


def u32_bytes(value):
    return np.array([value], dtype='<u4').view(np.uint8)


class Builder:
    def __init__(self, seed):
        self.image = Image()
        self.rng = np.random.default_rng(seed)
        self.cursor = 0x0100000

    def place(self, length, offset_in_row=None):
        """Reserves length bytes, optionally at a given offset inside a row."""
        if offset_in_row is not None:
            base = (self.cursor + ROW_BYTES - 1) // ROW_BYTES * ROW_BYTES
            addr = base + offset_in_row
        else:
            addr = (self.cursor + 7) // 8 * 8
        self.cursor = addr + (length + 7) // 8 * 8
        return addr

    def record(self, size, cp, grid_bytes, offset_in_row=None):
        padded = (grid_bytes + 7) // 8 * 8
        addr = self.place(80 + padded, offset_in_row)
        words = self.rng.integers(0, 1 << 32, 20, dtype=np.uint64).astype(np.uint32)
        words[0] = (int(words[0]) & ~0xF) | size | (cp << 2)
        words[2] = (int(words[2]) & ~0xFFF) | grid_bytes
        self.image.write(addr, words.view(np.uint8))
        grid = self.rng.integers(0, 256, grid_bytes, dtype=np.uint8)
        self.image.write(addr + 80, grid)
        self.image.write(addr + 80 + grid_bytes, np.zeros(padded - grid_bytes, np.uint8))
        return addr

    def slots(self, slots):
        """slots: list of (end_of_frame, [record addresses])."""
        addr = self.place(8 * len(slots))
        for i, (eof, records) in enumerate(slots):
            entry = np.zeros(8, np.uint8)
            entry[0:4] = u32_bytes(records[0])
            entry[4] = len(records) & 0xFF
            entry[5] = 1 if eof else 0
            self.image.write(addr + 8 * i, entry)
        return addr

    def table(self, addr, streams):
        """streams: dict stream -> (slot list address, slot count, enabled)."""
        for s in range(12):
            entry = np.zeros(16, np.uint8)
            if s in streams:
                slot_list, count, enabled = streams[s]
                entry[0:4] = u32_bytes(slot_list)
                entry[4:6] = np.array([count], '<u2').view(np.uint8)
                entry[6] = 1 if enabled else 0
            self.image.write(addr + 16 * s, entry)


def grid_of(image, record, frame_end):
    desc = [image.u32(record + 4 * i) for i in range(20)]
    desc[3] = 1 if frame_end else 0
    grid_bytes = desc[2] & 0xFFF
    ring_words = (min(grid_bytes, 1536) + 3) // 4
    ring = [image.u32(record + 80 + 4 * i) for i in range(ring_words)]
    samples = SAMPLES.get((desc[0] & 3, (desc[0] >> 2) & 3), 2192)
    return desc, ring, grid_bytes, samples


def walk(image, stream, bases, swap_frame, frames):
    """Grids of one stream in fetch order. The walk takes bases[1] at the first
    symbol of swap_frame, and a walk parked on a disabled entry takes it then too."""
    out = []
    frame = 0
    base_index = 0
    while frame < frames:
        table = bases[base_index] + 16 * stream
        slot_list = image.u32(table)
        count = image.u32(table + 4) & 0xFFFF
        enabled = image.read(table + 6, 1)[0] & 1
        if not enabled or count == 0:
            if base_index == 0 and len(bases) > 1:
                base_index = 1
                frame = max(frame, swap_frame)
                continue
            break
        slot = 0
        switched = False
        while frame < frames and not switched:
            entry = slot_list + 8 * slot
            record = image.u32(entry) & 0x7FFFFF8
            symbols = image.read(entry + 4, 1)[0] or 1
            eof = image.read(entry + 5, 1)[0] & 1
            for k in range(symbols):
                desc, ring, grid_bytes, samples = grid_of(image, record, eof and k == symbols - 1)
                out.append((frame, desc, ring, samples))
                record += 80 + (grid_bytes + 7) // 8 * 8
            slot = (slot + 1) % count
            if eof:
                frame += 1
                if base_index == 0 and len(bases) > 1 and frame >= swap_frame:
                    base_index = 1
                    switched = True
    return out


def write_expected(path, image, bases, swap_frame, frames):
    with open(path, 'w') as f:
        for s in range(12):
            grids = walk(image, s, bases, swap_frame, frames)
            f.write('stream %d %d\n' % (s, len(grids)))
            for frame, desc, ring, samples in grids:
                f.write('grid %d %d %d\n' % (frame, len(ring), samples))
                f.write(' '.join('%08x' % w for w in desc) + '\n')
                if ring:
                    f.write(' '.join('%08x' % w for w in ring) + '\n')


def functional(out_dir):
    b = Builder(seed=1)
    base_a, base_b = 0x0001000, 0x0002000

    # playlist A
    s0 = b.slots([(0, [b.record(0, 0, 384), b.record(0, 0, 384), b.record(0, 0, 13)]),
                  (1, [b.record(0, 0, 0), b.record(0, 1, 200)])])
    s1 = b.slots([(1, [b.record(2, 0, 1536), b.record(2, 1, 1600)])])
    # stream 4: a record across a row end and one starting on the last word of a row
    r4a = b.record(1, 0, 768, offset_in_row=ROW_BYTES - 200)
    r4b = b.record(1, 1, 100, offset_in_row=ROW_BYTES - 8)
    r4c = b.record(1, 0, 768)
    s4 = b.slots([(0, [r4a]), (0, [r4b]), (1, [r4c])])
    # stream 7: one short symbol a frame, so its walk runs ahead of playout
    s7 = b.slots([(1, [b.record(0, 0, 40)])])
    b.table(base_a, {0: (s0, 2, 1), 1: (s1, 1, 1), 4: (s4, 3, 1), 5: (0, 0, 0), 7: (s7, 1, 1)})

    # playlist B
    t0 = b.slots([(1, [b.record(0, 2, 384)] + [b.record(0, 2, 96) for _ in range(3)])])
    t4 = b.slots([(0, [b.record(2, 0, 1200)]), (1, [b.record(2, 0, 2000)])])
    t5 = b.slots([(1, [b.record(0, 1, 40), b.record(0, 0, 7)])])
    t7 = b.slots([(1, [b.record(1, 0, 24)])])
    b.table(base_b, {0: (t0, 1, 1), 1: (s1, 1, 0), 4: (t4, 2, 1), 5: (t5, 1, 1), 7: (t7, 1, 1)})

    b.image.write_hex(os.path.join(out_dir, 'content.hex'))
    write_expected(os.path.join(out_dir, 'expected_swap.txt'), b.image, [base_a, base_b], 3, 12)
    write_expected(os.path.join(out_dir, 'expected_restart.txt'), b.image, [base_b], 0, 12)
    write_expected(os.path.join(out_dir, 'expected_old.txt'), b.image, [base_a], 0, 12)
    with open(os.path.join(out_dir, 'config.txt'), 'w') as f:
        f.write('base_a %x\nbase_b %x\nswap_frame 3\n' % (base_a, base_b))


def load(out_dir, mix):
    """Full-load playlists: every stream loops over a half subframe of full grids.
    The records keep the host's row rule, so a record that would cross a row end
    starts a new slot entry at the next row. In the rows mix every record of twelve
    512-point streams has a slot entry of its own and starts 232 bytes before a row
    end, so each one breaks the rule."""
    b = Builder(seed=2)
    base = 0x0001000
    streams = {}
    for s in range(12):
        if mix == 'mixed' and s % 3 == 0:
            size, symbols, grid_bytes = 2, 7, 1536
        else:
            size, symbols, grid_bytes = 0, 28, 384
        length = 80 + (grid_bytes + 7) // 8 * 8
        slots = []
        records = []
        for k in range(symbols):
            cp = 1 if k == 0 else 0
            if mix == 'rows':
                slots.append((k == symbols - 1, [b.record(size, cp, grid_bytes, ROW_BYTES - 232)]))
                continue
            start = (b.cursor + 7) // 8 * 8
            if start % ROW_BYTES + length > ROW_BYTES:
                if records:
                    slots.append((False, records))
                    records = []
                records.append(b.record(size, cp, grid_bytes, offset_in_row=0))
            else:
                records.append(b.record(size, cp, grid_bytes))
        if records:
            slots.append((True, records))
        streams[s] = (b.slots(slots), len(slots), 1)
    b.table(base, streams)
    b.image.write_hex(os.path.join(out_dir, 'content.hex'))
    write_expected(os.path.join(out_dir, 'expected_swap.txt'), b.image, [base], 0, 6)
    with open(os.path.join(out_dir, 'config.txt'), 'w') as f:
        f.write('base_a %x\nbase_b %x\nswap_frame 0\n' % (base, base))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mode', choices=['functional', 'load-512', 'load-mixed', 'load-rows'], required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.mode == 'functional':
        functional(args.out)
    else:
        load(args.out, args.mode.split('-')[1])


if __name__ == '__main__':
    main()
