"""Ring-writer feed for one cluster, walked from the model's top-level vectors.

Usage: python3 tb/unit/cluster/ring_feed.py VECTORS CLUSTER OUTDIR [--extra N]
"""

import argparse
import os
import shutil
import sys

from model.content import SdramImage, expand_playlist, read_playlist, record_grid_length
from model.mapper import effective_parameters

STREAMS_PER_CLUSTER = 3


def read_sdram(path):
    """Byte image from sdram.hex, bytes 0 to 3 of each word in SDRAM A."""
    image = SdramImage()
    address = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                raise ValueError(f"{path} line {number} is empty")
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            if address is None or len(text) != 16:
                raise ValueError(f"{path} line {number} does not parse")
            image.write(8 * address, int(text, 16).to_bytes(8, "little"))
            address += 1
    return image


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path} line {number} does not parse")
            registers[fields[0]] = int(fields[1], 16)
    return registers


def read_status(path):
    """Expected status bits per stream from scenario.txt."""
    status = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "stream":
                if fields[-2] != "status":
                    raise ValueError(f"{path}: {line.strip()} does not parse")
                status[int(fields[1])] = int(fields[-1], 16)
    return status


def count_lines(path):
    with open(path) as handle:
        return sum(1 for _ in handle)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ring_feed.py")
    parser.add_argument("vectors")
    parser.add_argument("cluster", type=int)
    parser.add_argument("outdir")
    parser.add_argument("--extra", type=int, default=16384,
                        help="samples of content beyond the compared ones")
    args = parser.parse_args(argv)

    image = read_sdram(os.path.join(args.vectors, "sdram.hex"))
    registers = read_registers(os.path.join(args.vectors, "registers.txt"))
    base = registers["PLAYLIST_BASE"]
    status = read_status(os.path.join(args.vectors, "scenario.txt"))
    os.makedirs(args.outdir, exist_ok=True)

    config = []
    for local in range(STREAMS_PER_CLUSTER):
        stream = STREAMS_PER_CLUSTER * args.cluster + local
        expected = os.path.join(args.vectors, f"stream_{stream:02d}.hex")
        samples = count_lines(expected)
        slots = read_playlist(image, base, stream)
        if slots is None:
            raise ValueError(f"stream {stream} is disabled in the playlist table")
        sequence = expand_playlist(slots)

        # Symbols in playlist order, looped, until the content runs past the
        # compared samples by the margin the cluster can buffer ahead.
        feed, starts = [], []
        position = 0
        index = 0
        while position < samples + args.extra:
            descriptor, grid, frame_end = sequence[index % len(sequence)]
            index += 1
            words = descriptor.encode()
            words[3] = int(frame_end)
            grid = bytes(grid) + bytes(-len(grid) % 4)
            if len(grid) != 4 * -(-record_grid_length(descriptor) // 4):
                raise ValueError("grid length does not match its descriptor")
            feed.extend(f"{word:08x}" for word in words)
            feed.extend(f"{int.from_bytes(grid[k:k + 4], 'little'):08x}"
                        for k in range(0, len(grid), 4))
            parameters = effective_parameters(descriptor)
            starts.append(f"{position} {parameters.cp_len} {parameters.size}")
            position += parameters.cp_len + parameters.size

        with open(os.path.join(args.outdir, f"feed_{local}.hex"), "w") as handle:
            handle.write("\n".join(feed) + "\n")
        with open(os.path.join(args.outdir, f"starts_{local}.txt"), "w") as handle:
            handle.write("\n".join(starts) + "\n")
        shutil.copyfile(expected, os.path.join(args.outdir, f"expect_{local}.hex"))
        config.append(f"{registers[f'PHASE_INCREMENT_{stream:02d}']:08x} {status[stream]:02x}")
        print(f"cluster {args.cluster} stream {stream}: {index} symbols, {len(feed)} feed words, "
              f"{samples} samples compared")

    with open(os.path.join(args.outdir, "config.hex"), "w") as handle:
        handle.write("\n".join(config) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
