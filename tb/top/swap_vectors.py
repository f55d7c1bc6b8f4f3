"""Top-level vectors for a playlist swap: playlist A, then playlist B from a given frame.

Playlist A is the one that the model's top vectors hold for the same seed.
Playlist B is the same scenario drawn with another seed and placed at
SWAP_BASE. The files have the formats of the model's top vectors.
"""

import argparse
import os
import sys

import numpy as np

from model import vectors as model_vectors
from model.content import STREAMS, StreamContent, build_image, expand_playlist, read_playlist
from model.fixed import to_twos
from model.lvds import SIDES, side_streams
from model.stream import run_stream
from model.tables import FRAME_SAMPLES

SWAP_BASE = 0x4000100
SWAP_OFFSET = 0x4000000
SEED_STEP = 1000


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def playlist(scenario, seed, base, offset):
    rng = np.random.default_rng(seed)
    contents = model_vectors.scenario_content(scenario, rng)
    moved = [StreamContent(content.address + offset, content.slots, content.enabled)
             for content in contents]
    return build_image(base, moved), rng


def main(argv=None):
    parser = argparse.ArgumentParser(prog="swap_vectors.py")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=sorted(model_vectors.SCENARIOS), default="cluster-mix")
    parser.add_argument("--samples", type=int, default=2 * FRAME_SAMPLES + 20480)
    parser.add_argument("--swap-frame", type=int, default=2)
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)

    # Playlist A draws its phase increments after its content, as the model does.
    image_a, rng_a = playlist(args.scenario, args.seed, model_vectors.PLAYLIST_BASE, 0)
    increments = [int(rng_a.integers(0, 1 << 32)) for _ in range(STREAMS)]
    image_b, _ = playlist(args.scenario, args.seed + SEED_STEP, SWAP_BASE, SWAP_OFFSET)
    overlap = set(image_a.data) & set(image_b.data)
    if overlap:
        raise SystemExit(f"playlists A and B overlap at {min(overlap):#x}")
    image = image_a
    image.data.update(image_b.data)

    lines = []
    previous = None
    for address, value in sorted(image.words().items()):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:x}")
        lines.append(f"{value:016x}")
        previous = address
    write_lines(os.path.join(args.outdir, "sdram.hex"), lines)

    registers = [f"PLAYLIST_BASE {model_vectors.PLAYLIST_BASE:08x}"]
    registers += [f"PHASE_INCREMENT_{s:02d} {f:08x}" for s, f in enumerate(increments)]
    registers.append("RUN 00000001")
    write_lines(os.path.join(args.outdir, "registers.txt"), registers)
    write_lines(os.path.join(args.outdir, "swap.txt"),
                [f"SWAP_BASE {SWAP_BASE:08x}", f"SWAP_FRAME {args.swap_frame}"])

    # every stream plays A up to the swap frame and B from there on
    results = []
    for stream in range(STREAMS):
        first = expand_playlist(read_playlist(image, model_vectors.PLAYLIST_BASE, stream))
        second = expand_playlist(read_playlist(image, SWAP_BASE, stream))
        frames_needed = -(-args.samples // FRAME_SAMPLES) + 1
        sequence = first * args.swap_frame + second * max(1, frames_needed - args.swap_frame)
        result = run_stream(sequence, increments[stream], args.samples)
        if len(result.out_i) < args.samples:
            raise SystemExit(f"stream {stream} produced {len(result.out_i)} samples")
        results.append(result)
        write_lines(os.path.join(args.outdir, f"stream_{stream:02d}.hex"),
                    [f"{to_twos(i, 12):03x} {to_twos(q, 12):03x}"
                     for i, q in zip(result.out_i, result.out_q)])

    stream_i = [result.out_i for result in results]
    stream_q = [result.out_q for result in results]
    for side, side_name in enumerate(SIDES):
        for pair, bits in side_streams(stream_i, stream_q, side).items():
            write_lines(os.path.join(args.outdir, f"lvds_{side_name}_{pair}.txt"), bits)

    summary = [f"scenario {args.scenario} swapped to seed {args.seed + SEED_STEP} "
               f"in frame {args.swap_frame}", f"seed {args.seed}", f"samples {args.samples}"]
    for stream, numerologies in enumerate(model_vectors.SCENARIOS[args.scenario]):
        names = " ".join(f"{size}{'e' if extended else ''}" for size, extended in numerologies)
        summary.append(f"stream {stream:02d} {names} status {results[stream].status:02x}")
    write_lines(os.path.join(args.outdir, "scenario.txt"), summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
