"""Top-level vectors for a playlist swap and for stream settings changed at frame boundaries.

Playlist A is the one that the model's top vectors hold for the same seed.
Playlist B is the same scenario drawn with another seed, or a copy of A,
and is placed at SWAP_BASE. Every stream plays A up to the swap frame and B
from there on. A stream whose playlist entry has its flag clear plays
zeros and is not judged. A setting gives the STREAM_ENABLE mask and the
changed phase increments of the set in force from a frame. An enable taken
at a frame boundary applies from that frame's second sample, and a new
increment from the first symbol that begins in that frame. The files have
the formats of the model's top vectors.
"""

import argparse
import os
import sys

import numpy as np

from model import vectors as model_vectors
from model.content import STREAMS, Slot, StreamContent, build_image, expand_playlist, read_playlist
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


def stream_list(text):
    return [int(word) for word in text.split(",") if word]


def setting(text):
    """FRAME:MASK[:S=INCREMENT,...], the set in force from that frame."""
    parts = text.split(":")
    if len(parts) not in (2, 3):
        raise argparse.ArgumentTypeError(f"bad setting {text}")
    increments = {}
    if len(parts) == 3 and parts[2]:
        for item in parts[2].split(","):
            stream, value = item.split("=")
            increments[int(stream)] = int(value, 0)
    return int(parts[0]), int(parts[1], 0), increments


def playlist(scenario, seed, base, offset, unlisted=(), short_stream=None):
    rng = np.random.default_rng(seed)
    contents = model_vectors.scenario_content(scenario, rng)
    moved = []
    for stream, content in enumerate(contents):
        slots = content.slots
        # three records in one slot that closes the frame
        if stream == short_stream:
            slots = [Slot(slots[0].symbols[:3], frame_end=True)]
        moved.append(StreamContent(content.address + offset, slots, stream not in unlisted))
    return build_image(base, moved), rng


def enabled_samples(settings, stream, samples):
    enabled = np.ones(samples, dtype=bool)
    for frame, mask, _ in sorted(settings):
        first = 0 if frame == 0 else frame * FRAME_SAMPLES + 1
        enabled[first:] = bool(mask >> stream & 1)
    return enabled


def play(stream, first, second, increment, changes, swap_frame, samples):
    """One stream's samples and status, A up to the swap frame and B after it."""
    swap_sample = swap_frame * FRAME_SAMPLES
    out_i = np.zeros(samples, dtype=np.int64)
    out_q = np.zeros(samples, dtype=np.int64)
    status = 0
    if swap_sample >= samples:
        second = None
        if first is not None:
            result = run_stream(first, increment, samples, loop=True, increment_changes=changes)
            return result.out_i, result.out_q, result.status
        return out_i, out_q, 0
    if first is not None:
        result = run_stream(first * swap_frame, increment, increment_changes=changes)
        if len(result.out_i) != swap_sample:
            raise SystemExit(f"stream {stream}: playlist A is not frame-exact")
        out_i[:swap_sample] = result.out_i
        out_q[:swap_sample] = result.out_q
        status |= result.status
        if second is not None:
            frames_needed = -(-samples // FRAME_SAMPLES) + 1
            result = run_stream(first * swap_frame + second * max(1, frames_needed - swap_frame),
                                increment, samples, increment_changes=changes)
            return result.out_i, result.out_q, result.status
    if second is not None:
        result = run_stream(second, increment, samples - swap_sample, loop=True, start=swap_sample,
                            increment_changes=changes)
        out_i[swap_sample:] = result.out_i
        out_q[swap_sample:] = result.out_q
        status |= result.status
    return out_i, out_q, status


def main(argv=None):
    parser = argparse.ArgumentParser(prog="swap_vectors.py")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", choices=sorted(model_vectors.SCENARIOS), default="cluster-mix")
    parser.add_argument("--samples", type=int, default=2 * FRAME_SAMPLES + 20480)
    parser.add_argument("--swap-frame", type=int, default=2)
    parser.add_argument("--copy", action="store_true", help="playlist B is a copy of A")
    parser.add_argument("--unlisted-a", type=stream_list, default=[])
    parser.add_argument("--unlisted-b", type=stream_list, default=[])
    parser.add_argument("--short-stream", type=int)
    parser.add_argument("--setting", type=setting, action="append", default=[])
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)

    # Playlist A draws its phase increments after its content, as the model does.
    image_a, rng_a = playlist(args.scenario, args.seed, model_vectors.PLAYLIST_BASE, 0,
                              args.unlisted_a, args.short_stream)
    increments = [int(rng_a.integers(0, 1 << 32)) for _ in range(STREAMS)]
    image_b, _ = playlist(args.scenario, args.seed + (0 if args.copy else SEED_STEP), SWAP_BASE,
                          SWAP_OFFSET, args.unlisted_b, args.short_stream)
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
    stream_i, stream_q, statuses = [], [], []
    for stream in range(STREAMS):
        slots_a = read_playlist(image, model_vectors.PLAYLIST_BASE, stream)
        slots_b = read_playlist(image, SWAP_BASE, stream)
        first = None if slots_a is None else expand_playlist(slots_a)
        second = None if slots_b is None else expand_playlist(slots_b)
        changes = [(frame * FRAME_SAMPLES, values[stream])
                   for frame, _, values in args.setting if stream in values]
        out_i, out_q, status = play(stream, first, second, increments[stream], changes,
                                    args.swap_frame, args.samples)
        if len(out_i) < args.samples:
            raise SystemExit(f"stream {stream} produced {len(out_i)} samples")
        enabled = enabled_samples(args.setting, stream, args.samples)
        out_i = np.where(enabled, out_i, 0)
        out_q = np.where(enabled, out_q, 0)
        stream_i.append(out_i)
        stream_q.append(out_q)
        statuses.append(status)
        write_lines(os.path.join(args.outdir, f"stream_{stream:02d}.hex"),
                    [f"{to_twos(i, 12):03x} {to_twos(q, 12):03x}" for i, q in zip(out_i, out_q)])

    for side, side_name in enumerate(SIDES):
        for pair, bits in side_streams(stream_i, stream_q, side).items():
            write_lines(os.path.join(args.outdir, f"lvds_{side_name}_{pair}.txt"), bits)

    second_seed = args.seed + (0 if args.copy else SEED_STEP)
    summary = [f"scenario {args.scenario} swapped to seed {second_seed} in frame {args.swap_frame}",
               f"seed {args.seed}", f"samples {args.samples}"]
    for frame, mask, values in sorted(args.setting):
        changed = " ".join(f"{stream}={value:08x}" for stream, value in sorted(values.items()))
        summary.append(f"setting frame {frame} enable {mask:03x} {changed}".rstrip())
    for stream, numerologies in enumerate(model_vectors.SCENARIOS[args.scenario]):
        names = " ".join(f"{size}{'e' if extended else ''}" for size, extended in numerologies)
        summary.append(f"stream {stream:02d} {names} status {statuses[stream]:02x}")
    write_lines(os.path.join(args.outdir, "scenario.txt"), summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
