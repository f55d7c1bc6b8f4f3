import shutil

import numpy as np
import pytest

from checks import check_same
from model import vectors
from model.content import (CP_LONG, CP_NORMAL, DESCRIPTOR_WORDS, Descriptor, SdramImage,
                           expand_playlist, read_playlist)
from model.fixed import from_twos
from model.ifft import ifft
from model.mapper import map_symbol
from model.playout import Playout, PlayoutParameters
from model.stream import run_device
from model.tables import CP_LENGTHS
from model.vectors import REGISTER_NAMES, SCENARIO_NAMES, main

SIZES = {0: 512, 1: 1024, 2: 2048}
TOP_SAMPLES = 3000


def read(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def point(fields):
    return from_twos(int(fields[0], 16), 18), from_twos(int(fields[1], 16), 18)


def check_ifft_files(directory):
    inputs = read(directory / "ifft_in.hex")
    outputs = read(directory / "ifft_out.hex")
    if len(inputs) != len(outputs):
        raise AssertionError("input and output line counts differ")
    sizes = []
    position = 0
    while position < len(inputs):
        first, code, scale = inputs[position][:3]
        size = SIZES[int(code, 16)]
        block = inputs[position:position + size]
        if first != "1" or any(line[0] != "0" for line in block[1:]):
            raise AssertionError(f"first flags wrong in symbol at line {position}")
        if any(line[1:3] != [code, scale] for line in block):
            raise AssertionError(f"size or scale changes inside symbol at line {position}")
        points = [point(line[3:5]) for line in block]
        out_re, out_im = ifft([p[0] for p in points], [p[1] for p in points], size, int(scale, 16))
        expected = [point(line[1:3]) for line in outputs[position:position + size]]
        check_same(list(zip(out_re, out_im)), expected, f"ifft symbol at line {position}")
        check_same([line[0] for line in outputs[position:position + size]], [code] * size, "size tag")
        sizes.append(size)
        position += size
    return sizes


def check_mapper_files(directory):
    words = [int(line[0], 16) for line in read(directory / "mapper_desc.hex")]
    grid = bytes(int(line[0], 16) for line in read(directory / "mapper_grid.hex"))
    points = read(directory / "mapper_points.hex")
    symbols = read(directory / "mapper_symbols.hex")
    if len(words) != DESCRIPTOR_WORDS * len(symbols):
        raise AssertionError("descriptor count does not match the symbol list")
    grid_position = point_position = 0
    for index, (code, cp_len, window_len, status, length) in enumerate(symbols):
        descriptor = Descriptor.decode(words[DESCRIPTOR_WORDS * index:DESCRIPTOR_WORDS * (index + 1)])
        length = int(length, 16)
        mapped = map_symbol(descriptor, grid[grid_position:grid_position + length])
        grid_position += length
        parameters = mapped.parameters
        check_same([SIZES[int(code, 16)], int(cp_len, 16), int(window_len, 16), int(status, 16)],
                   [parameters.size, parameters.cp_len, parameters.window_len, parameters.status],
                   f"mapper symbol {index} parameters")
        in_re, in_im = mapped.input_order()
        expected = [point(line) for line in points[point_position:point_position + mapped.size]]
        check_same(list(zip(in_re, in_im)), expected, f"mapper symbol {index} points")
        point_position += mapped.size
    if grid_position != len(grid) or point_position != len(points):
        raise AssertionError("files hold more lines than the symbols use")
    return len(symbols)


def check_playout_files(directory):
    increments = [int(line[0], 16) for line in read(directory / "playout_config.hex")]
    for local, increment in enumerate(increments):
        params = read(directory / f"playout_params_{local}.hex")
        buffer = read(directory / f"playout_buffer_{local}.hex")
        outputs = read(directory / f"playout_out_{local}.hex")
        playout = Playout(increment)
        buffer_position = out_position = 0
        for index, fields in enumerate(params):
            code, cp_len, window_len, gain, enable, offset, frame_end, phase = (int(f, 16) for f in fields)
            size = SIZES[code]
            body = [point(line) for line in buffer[buffer_position:buffer_position + size]]
            buffer_position += size
            played = playout.play(np.array([b[0] for b in body]), np.array([b[1] for b in body]),
                                  PlayoutParameters(size, cp_len, window_len, gain, bool(enable),
                                                    offset, bool(frame_end)))
            if played.index != phase:
                raise AssertionError(f"stream {local} symbol {index}: phase {played.index} against {phase}")
            expected = [(from_twos(int(i, 16), 12), from_twos(int(q, 16), 12))
                        for i, q in outputs[out_position:out_position + cp_len + size]]
            check_same(list(zip(played.out_i, played.out_q)), expected,
                       f"stream {local} symbol {index} output")
            out_position += cp_len + size
        if buffer_position != len(buffer) or out_position != len(outputs):
            raise AssertionError(f"stream {local}: files hold more lines than the symbols use")
        if out_position <= 30720:
            raise AssertionError(f"stream {local} does not cross a subframe")


def load_sdram(path):
    image = SdramImage()
    address = None
    for (field,) in read(path):
        if field.startswith("@"):
            address = int(field[1:], 16)
            continue
        image.write(8 * address, int(field, 16).to_bytes(8, "little"))
        address += 1
    return image


def check_top_files(directory):
    registers = read(directory / "registers.txt")
    names = [name for name, _ in registers]
    if names != REGISTER_NAMES:
        raise AssertionError(f"register writes {names}")
    values = {name: int(value, 16) for name, value in registers}
    image = load_sdram(directory / "sdram.hex")
    streams = []
    for stream in range(12):
        slots = read_playlist(image, values["PLAYLIST_BASE"], stream)
        streams.append(None if slots is None else expand_playlist(slots))
    increments = [values[f"PHASE_INCREMENT_{s:02d}"] for s in range(12)]
    samples = len(read(directory / "stream_00.hex"))
    results = run_device(streams, increments, samples)

    for stream, result in enumerate(results):
        expected = [(from_twos(int(i, 16), 12), from_twos(int(q, 16), 12))
                    for i, q in read(directory / f"stream_{stream:02d}.hex")]
        check_same(list(zip(result.out_i, result.out_q)), expected, f"stream {stream}")

    # bit strings back to samples
    for side, name in enumerate(("left", "right")):
        data = [[line[0] for line in read(directory / f"lvds_{name}_data{d}.txt")] for d in range(8)]
        frame = [line[0] for line in read(directory / f"lvds_{name}_frame.txt")]
        clock = [line[0] for line in read(directory / f"lvds_{name}_clock.txt")]
        for period in range(samples):
            word = int("".join(data[d][period] for d in reversed(range(8))), 2)
            for local in range(6):
                result = results[6 * side + local]
                sample = (word >> (24 * local)) & 0xFFFFFF
                if (sample >> 12, sample & 0xFFF) != (int(result.out_i[period]) & 0xFFF,
                                                      int(result.out_q[period]) & 0xFFF):
                    raise AssertionError(f"{name} period {period} stream {6 * side + local}")
        check_same(frame, ["111000000000000000"] + ["111111111000000000"] * (samples - 1), "frame")
        check_same(clock, ["10" * 9] * samples, "clock")
    return samples


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    root = tmp_path_factory.mktemp("vectors")
    for kind in ("ifft", "mapper", "playout"):
        assert main([kind, str(root / kind), "--seed", "3"]) == 0
    for scenario in SCENARIO_NAMES:
        assert main(["top", str(root / scenario), "--seed", "3", "--scenario", scenario,
                     "--samples", str(TOP_SAMPLES)]) == 0
    return root


def test_ifft_vectors(generated):
    sizes = check_ifft_files(generated / "ifft")
    assert sizes[:3] == [512, 1024, 2048]
    half = sizes[:len(sizes) // 2]
    pairs = set(zip(half, half[1:]))
    assert pairs == {(a, b) for a in SIZES.values() for b in SIZES.values()}


def test_mapper_vectors(generated):
    assert check_mapper_files(generated / "mapper") > 30


def test_playout_vectors(generated):
    check_playout_files(generated / "playout")


@pytest.mark.parametrize("scenario", SCENARIO_NAMES)
def test_top_vectors(generated, scenario):
    assert check_top_files(generated / scenario) == TOP_SAMPLES


def first_grid_word_of_stream_0(lines):
    # stream 0's region starts at 0x40000 (word 0x8000) with 20 slot entries,
    # so its first record's grid starts at word 0x8000 + (160 + 80) / 8
    return lines.index("@8000") + 1 + 30 + 5


def corrupt(source, target, name, line_number, replace):
    shutil.copytree(source, target)
    path = target / name
    lines = path.read_text().splitlines()
    if callable(line_number):
        line_number = line_number(lines)
    lines[line_number] = replace(lines[line_number])
    path.write_text("\n".join(lines) + "\n")
    return target


def flip_last_digit(line):
    return line[:-1] + ("0" if line[-1] != "0" else "1")


@pytest.mark.parametrize("kind,name,line_number,check", [
    ("ifft", "ifft_out.hex", 700, check_ifft_files),
    ("mapper", "mapper_points.hex", 900, check_mapper_files),
    ("mapper", "mapper_symbols.hex", -3, check_mapper_files),
    ("playout", "playout_out_1.hex", 5000, check_playout_files),
    ("playout", "playout_params_2.hex", 3, check_playout_files),
    ("cluster-mix", "stream_07.hex", 2000, check_top_files),
    ("cluster-mix", "lvds_right_data3.txt", 1500, check_top_files),
    ("cluster-mix", "sdram.hex", first_grid_word_of_stream_0, check_top_files),
])
def test_checks_catch_corrupted_line(generated, tmp_path, kind, name, line_number, check):
    target = corrupt(generated / kind, tmp_path / kind, name, line_number, flip_last_digit)
    with pytest.raises(AssertionError):
        check(target)



def half_subframe_sizes(slot):
    return [SIZES[descriptor.size] for descriptor, _ in slot.symbols]


def test_launch_backlog_openings():
    contents = vectors.launch_backlog_content(np.random.default_rng(3))
    for content in contents:
        assert len(content.slots) == 20
        for slot in content.slots:
            sizes = half_subframe_sizes(slot)
            assert sum(sizes[:-8]) == 2560 and set(sizes[:-8]) <= {512, 1024}
            assert sizes[-8:] == [2048] * 5 + [512] * 3
            cp_types = [descriptor.cp_type for descriptor, _ in slot.symbols]
            assert cp_types == [CP_LONG] + [CP_NORMAL] * (len(sizes) - 1)
            assert sum(CP_LENGTHS[(size, cp_type)] + size
                       for size, cp_type in zip(sizes, cp_types)) == 15360
        assert [slot.frame_end for slot in content.slots] == [False] * 19 + [True]

    # three different openings in each cluster, in every half subframe
    for cluster in range(4):
        for half in range(20):
            openings = {tuple(half_subframe_sizes(contents[stream].slots[half])[:-8])
                        for stream in range(3 * cluster, 3 * cluster + 3)}
            assert len(openings) == 3


def test_launch_backlog_rejects_a_short_half_subframe(monkeypatch):
    monkeypatch.setattr(vectors, "BACKLOG_TAIL", [2048] * 5 + [512] * 2)
    with pytest.raises(ValueError, match="15360 expected"):
        vectors.launch_backlog_content(np.random.default_rng(3))
