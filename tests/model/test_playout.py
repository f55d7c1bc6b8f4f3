import math

import numpy as np
import pytest

from checks import check_same
from model.content import CP_EXTENDED, CP_LONG, CP_NORMAL
from model.playout import Playout, PlayoutParameters, phase_index, phase_word
from model.tables import CP_LENGTHS, WINDOW_LENGTHS, sine_table, window_rise

# typed from the specification's tables
TYPED_CP = {(2048, CP_NORMAL): 144, (2048, CP_LONG): 160, (1024, CP_NORMAL): 72,
            (1024, CP_LONG): 88, (512, CP_NORMAL): 36, (512, CP_LONG): 52,
            (512, CP_EXTENDED): 128}
TYPED_WINDOW_LENGTHS = {0: 0, 1: 8, 2: 16, 3: 32, 4: 64, 5: 128}
TYPED_WINDOW_8 = [630, 5522, 14563, 26375, 39161, 50973, 60014, 64906]
TYPED_WINDOW_SPOTS = {32: {0: 39, 1: 355, 15: 31160, 16: 34376, 31: 65497},
                      128: {0: 2, 1: 22, 63: 32366, 64: 33170, 126: 65514, 127: 65534}}
TYPED_SINE = {0: 0, 1: 201, 2: 402, 100: 20027, 511: 92540, 512: 92682, 1000: 130983,
              1023: 131071, 1024: 131071, 1025: 131071, 2047: 201, 2048: 0, 2049: -201,
              3072: -131072, 4095: -201}


def check_table(actual, typed, what):
    for key, value in typed.items():
        if actual[key] != value:
            raise AssertionError(f"{what}[{key}] is {actual[key]}, expected {value}")


def test_cp_table():
    assert set(CP_LENGTHS) == set(TYPED_CP)
    check_table(CP_LENGTHS, TYPED_CP, "CP")


def test_half_subframe_sums():
    assert 160 + 2048 + 6 * (144 + 2048) == 15360
    for size, count in ((2048, 7), (1024, 14), (512, 28)):
        total = (CP_LENGTHS[(size, CP_LONG)] + (count - 1) * CP_LENGTHS[(size, CP_NORMAL)]
                 + count * size)
        assert total == 15360
    assert 24 * (CP_LENGTHS[(512, CP_EXTENDED)] + 512) == 15360


def test_window_lengths():
    check_table(WINDOW_LENGTHS, TYPED_WINDOW_LENGTHS, "window length")
    assert 6 not in WINDOW_LENGTHS and 7 not in WINDOW_LENGTHS


def test_window_values():
    check_table(window_rise(8), dict(enumerate(TYPED_WINDOW_8)), "w8")
    for length, spots in TYPED_WINDOW_SPOTS.items():
        check_table(window_rise(length), spots, f"w{length}")
    for length in (8, 16, 32, 64, 128):
        w = window_rise(length)
        check_same(w + w[::-1], np.full(length, 65536), f"w{length} halves")


def test_window_check_catches_wrong_sample():
    w = window_rise(8).copy()
    w[3] += 1
    with pytest.raises(AssertionError):
        check_table(w, dict(enumerate(TYPED_WINDOW_8)), "w8")


def test_sine_table():
    table = sine_table()
    check_table(table, TYPED_SINE, "S")
    assert table.max() == 131071 and table.min() == -131072


# Direct transcription of the playout formulas, one sample at a time.

def direct_round(value, shift):
    return (value + (1 << (shift - 1))) // (1 << shift)


def direct_sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def direct_sine(p):
    return min(131071, int(math.floor(131072 * math.sin(2 * math.pi * p / 4096) + 0.5)))


def direct_window(n, length):
    return int(math.floor(65536 * (1 - math.cos(math.pi * (n + 0.5) / length)) / 2 + 0.5))


def direct_playout(symbols, increment):
    """symbols: list of (body list of (x, y), size, cp, window, gain, enable, offset)."""
    out = []
    phases = []
    suffix = [(0, 0)] * 128
    start = 0
    for body, size, cp, window, gain, enable, offset in symbols:
        n = (start + cp) % 30720
        theta = (increment * n + offset * 2 ** 16) % 2 ** 32 if enable else 0
        p = direct_round(theta, 20) % 4096
        phases.append((theta, p))
        fc = direct_round(gain * direct_sine((p + 1024) % 4096), 17)
        fs = direct_round(gain * direct_sine(p), 17)

        def rotate(x, y):
            return (direct_sat(direct_round(x * fc + y * fs, 12), 17),
                    direct_sat(direct_round(y * fc - x * fs, 12), 17))

        rotated = [rotate(x, y) for x, y in body]
        sequence = rotated[size - cp:] + rotated
        for index, (r_i, r_q) in enumerate(sequence):
            if index < window:
                w = direct_window(index, window)
                s_i, s_q = suffix[index]
                o_i = s_i + direct_round(w * (r_i - s_i), 16)
                o_q = s_q + direct_round(w * (r_q - s_q), 16)
            else:
                o_i, o_q = r_i, r_q
            out.append((direct_sat(direct_round(o_i, 5), 12), direct_sat(direct_round(o_q, 5), 12)))
        suffix = rotated[:128]
        start += cp + size
    return out, phases


def random_symbols(rng, count):
    plan = [(2048, 160, 128), (512, 36, 32), (1024, 72, 64), (512, 128, 128), (2048, 144, 0),
            (512, 36, 8), (1024, 88, 16), (2048, 144, 128)]
    symbols = []
    for index in range(count):
        size, cp, window = plan[index % len(plan)]
        scale = int(rng.choice([3000, 40000, 131071]))
        body = list(zip(rng.integers(-scale, scale + 1, size).tolist(),
                        rng.integers(-scale, scale + 1, size).tolist()))
        symbols.append((body, size, cp, window, int(rng.integers(0, 65536)),
                        bool(index % 4), int(rng.integers(0, 65536))))
    return symbols


def model_playout(symbols, increment):
    playout = Playout(increment)
    out_i, out_q, phases = [], [], []
    for body, size, cp, window, gain, enable, offset in symbols:
        body = np.array(body)
        played = playout.play(body[:, 0], body[:, 1],
                              PlayoutParameters(size, cp, window, gain, enable, offset))
        out_i.append(played.out_i)
        out_q.append(played.out_q)
        phases.append((played.theta, played.index))
    return np.concatenate(out_i), np.concatenate(out_q), phases


def test_playout_against_direct_formulas():
    rng = np.random.default_rng(12)
    symbols = random_symbols(rng, 20)
    increment = int(rng.integers(0, 1 << 32))
    expected, expected_phases = direct_playout(symbols, increment)
    out_i, out_q, phases = model_playout(symbols, increment)
    check_same(out_i, [i for i, _ in expected], "I")
    check_same(out_q, [q for _, q in expected], "Q")
    check_same(phases, expected_phases, "phase")


def test_playout_check_catches_flipped_bit():
    rng = np.random.default_rng(13)
    symbols = random_symbols(rng, 3)
    expected, _ = direct_playout(symbols, 12345)
    out_i, _, _ = model_playout(symbols, 12345)
    out_i[1000] ^= 1 << 2
    with pytest.raises(AssertionError):
        check_same(out_i, [i for i, _ in expected], "I")


def test_phase_against_formula():
    # n(l) wraps at the subframe: symbol starts pass 30,720 in this sequence
    increment = 0x9E3779B9
    playout = Playout(increment)
    position = 0
    for index in range(60):
        size, cp = [(2048, 144), (1024, 72), (512, 128)][index % 3]
        offset = (index * 7919) % 65536
        played = playout.play(np.zeros(size, dtype=np.int64), np.zeros(size, dtype=np.int64),
                              PlayoutParameters(size, cp, 0, 1000, True, offset))
        n = (position + cp) % 30720
        theta = (increment * n + offset * 65536) % 2 ** 32
        assert played.first_body == position + cp
        assert played.theta == theta
        assert played.index == ((theta + 2 ** 19) >> 20) % 4096
        position += cp + size
    assert position > 2 * 30720


def check_phase(indices, thetas):
    for index, theta in zip(indices, thetas):
        if index != ((theta + 2 ** 19) >> 20) % 4096:
            raise AssertionError(f"phase index {index} for theta {theta:#x}")


def test_phase_check_catches_one_step():
    thetas = [phase_word(0x12345678, n, 77, True) for n in (36, 2000, 29000, 30700)]
    indices = [phase_index(theta) for theta in thetas]
    check_phase(indices, thetas)
    indices[2] = (indices[2] + 1) % 4096
    with pytest.raises(AssertionError):
        check_phase(indices, thetas)


def test_phase_disabled_is_zero():
    assert phase_word(0xFFFFFFFF, 1234, 999, False) == 0


def test_rotation_direction():
    # A quarter turn p = 1024 takes x + j0 to 0 - jx (rotation by exp(-j pi/2)).
    playout = Playout(0)
    body = np.full(512, 1000, dtype=np.int64)
    played = playout.play(body, np.zeros(512, dtype=np.int64),
                          PlayoutParameters(512, 36, 0, 32768, True, 1024 << 4))
    assert played.index == 1024
    assert np.all(played.out_i == 0)
    fs = (32768 * 131071 + 2 ** 16) >> 17
    r_q = (-1000 * fs + 2 ** 11) >> 12
    assert r_q == -8000
    assert np.all(played.out_q == (r_q + 16) >> 5)


def test_first_symbol_has_zero_suffix():
    playout = Playout(0)
    body = np.full(512, 2000, dtype=np.int64)
    played = playout.play(body, body, PlayoutParameters(512, 36, 32, 20000, False, 0))
    w = window_rise(32)
    fc = (20000 * 131071 + 2 ** 16) >> 17
    r = (2000 * fc + 2 ** 11) >> 12
    assert played.rotated_saturations == 0
    expected = (((w * r + 2 ** 15) >> 16) + 16) >> 5
    check_same(played.out_i[:32], expected, "faded start")
    assert np.all(played.out_i[32:] == (r + 16) >> 5)
