#!/usr/bin/env python3
"""Draw a small PNG of a placed design, one pixel block per tile, coloured by top-level unit."""
import argparse
import json
import re
import struct
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (128, 128, 0), (0, 128, 128),
]


def unit_of(cell_name, units):
    for index, pattern in enumerate(units):
        if re.search(pattern, cell_name):
            return index
    return len(units)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--units", nargs="+", required=True, help="regex per unit, first match wins")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    counts = {}
    max_x = max_y = 0
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise SystemExit(f"unparsed BEL {bel!r} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        max_x, max_y = max(max_x, x), max(max_y, y)
        counts.setdefault((x, y), {}).setdefault(unit_of(name, args.units), 0)
        counts[(x, y)][unit_of(name, args.units)] += 1
        placed += 1
    if placed == 0:
        raise SystemExit("no placed cells found")
    width, height = (max_x + 1) * args.scale, (max_y + 1) * args.scale
    pixels = [[(16, 16, 16)] * width for _ in range(height)]
    for (x, y), units in counts.items():
        unit = max(units, key=units.get)
        colour = PALETTE[unit % len(PALETTE)] if unit < len(args.units) else (160, 160, 160)
        for dy in range(args.scale):
            for dx in range(args.scale):
                pixels[y * args.scale + dy][x * args.scale + dx] = colour
    write_png(args.png, width, height, pixels)
    for index, pattern in enumerate(args.units):
        print(f"unit {index} {pattern}: colour {PALETTE[index % len(PALETTE)]}")
    print(f"{placed} placed cells on {len(counts)} tiles")


if __name__ == "__main__":
    main()
