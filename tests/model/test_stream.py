import numpy as np

from model import host
from model.content import CP_LONG, QAM16, QPSK
from model.mapper import BAD_SIZE, FRAME_LENGTH
from model.stream import run_device, run_stream


def symbol(size, blocks, rng, cp_type=0, allocation=None, **options):
    allocation = allocation or host.data(0, blocks - 1, QAM16)
    return host.random_symbol(size, blocks, allocation, rng, cp_type, **options)


def test_lengths_and_loop():
    rng = np.random.default_rng(1)
    symbols = [symbol(2048, 106, rng, CP_LONG), symbol(512, 24, rng)]
    once = run_stream(symbols, 1234)
    assert len(once.out_i) == 2208 + 548
    looped = run_stream(symbols, 1234, samples=6000, loop=True)
    assert len(looped.out_i) == 6000
    assert len(looped.symbols) == 5
    # the loop continues the window and phase, so only the first pass matches
    assert np.array_equal(looped.out_i[:2208], once.out_i[:2208])


def test_null_symbol_after_bad_size():
    rng = np.random.default_rng(2)
    good = symbol(1024, 51, rng)
    bad = (good[0].with_fields(size=3), good[1])
    result = run_stream([good, bad, good], 99)
    assert result.status == BAD_SIZE
    played = result.symbols[1].played
    window = result.symbols[1].parameters.window_len
    assert result.symbols[1].length == 2048 + 144
    assert np.all(played.out_i[window:] == 0)


def test_frame_length_status():
    rng = np.random.default_rng(3)
    # 2,048 points: a frame is 20 half subframes of 7 symbols
    one_block = host.data(7, 7, QPSK)
    half = ([symbol(2048, 106, rng, CP_LONG, one_block)]
            + [symbol(2048, 106, rng, allocation=one_block) for _ in range(6)])
    frame = [(d, g, False) for d, g in half] * 20
    closed = frame[:-1] + [(frame[-1][0], frame[-1][1], True)]
    assert run_stream(closed, 5, samples=310000, loop=True).status == 0
    assert run_stream(frame, 5, samples=310000, loop=True).status == FRAME_LENGTH
    # one long prefix replaced by a normal one leaves the frame 16 samples short
    short = closed[1:] + [closed[1]]
    assert run_stream(short, 5, samples=310000, loop=True).status == FRAME_LENGTH


def test_disabled_stream_plays_zeros():
    rng = np.random.default_rng(4)
    streams = [None] * 12
    streams[3] = [symbol(512, 24, rng)]
    results = run_device(streams, [0] * 12, 1000)
    assert not np.any(results[0].out_i) and not np.any(results[11].out_q)
    assert np.any(results[3].out_i)
    assert all(len(result.out_i) == 1000 for result in results)
