import math
from pathlib import Path

import numpy as np
import pytest

from checks import check_evm, check_no_clip
from model import host
from model.cases import Case, EVM_LIMIT_DB, run_case
from model.content import CP_LONG, CP_NORMAL, PI2_BPSK, SEGMENTS, Descriptor, bytes_to_words

FIXTURE = Path(__file__).resolve().parents[1] / "fixtures" / "clipped-pi2bpsk-2048.txt"
HALF_SUBFRAME = 7
COPIES = 2 * HALF_SUBFRAME


def fixture():
    lines = [line for line in FIXTURE.read_text().splitlines() if not line.startswith("#")]
    if len(lines) != 2:
        raise ValueError(f"{FIXTURE.name}: descriptor and grid lines expected")
    data = bytes.fromhex(lines[0])
    return Descriptor.decode(bytes_to_words(data)), data, bytes.fromhex(lines[1])


def looped(descriptor, grid):
    """Half subframes of one symbol, increment 0, the first of each with the long CP."""
    symbols = [(descriptor.with_fields(cp_type=CP_LONG if index % HALF_SUBFRAME == 0
                                       else CP_NORMAL), grid)
               for index in range(COPIES)]
    return Case("fixture", "clipped pi/2-BPSK symbol", symbols, 0)


def test_fixture_is_the_host_plan():
    _, data, grid = fixture()
    planned = host.plan_symbol(2048, 82, [host.Allocation(52, 71, PI2_BPSK)], CP_NORMAL,
                               window=1, phase_offset=0x533E)
    assert len(grid) == planned.grid_bytes

    # Unused slots of the fixture carry modulation 2 where the model writes 0,
    # and nothing reads a slot whose valid bit is clear.
    words = bytes_to_words(data)
    for slot in range(len(planned.segments), SEGMENTS):
        assert not words[4 + 2 * slot] >> 31
        words[4 + 2 * slot] &= ~(7 << 24)
    assert words == planned.encode()


def test_fixture_clips_at_the_nominal_gain():
    descriptor, _, grid = fixture()
    outcome = run_case(looped(descriptor, grid))
    assert all(value > EVM_LIMIT_DB for value in outcome.judged_evm)
    assert all(symbol.played.output_saturations == 1 for symbol in outcome.result.symbols)
    with pytest.raises(AssertionError):
        check_evm(outcome)
    with pytest.raises(AssertionError):
        check_no_clip([symbol.played for symbol in outcome.result.symbols], "fixture")


def test_fixture_meets_limit_under_host_rule():
    descriptor, _, grid = fixture()
    limited = host.limit_peak(descriptor, grid)
    outcome = run_case(looped(limited, grid))
    assert len(outcome.judged_evm) == COPIES
    check_evm(outcome)
    check_no_clip([symbol.played for symbol in outcome.result.symbols], "fixture")
    assert limited.output_gain < descriptor.output_gain


def test_limit_lowers_only_peaks_above_it():
    descriptor, _, grid = fixture()
    peak = host.body_peak(descriptor, grid)
    assert peak > host.PEAK_LIMIT
    limited = host.limit_peak(descriptor, grid)
    assert limited.output_gain == math.floor(descriptor.output_gain * host.PEAK_LIMIT / peak)
    assert host.body_peak(limited, grid) <= host.PEAK_LIMIT
    assert host.limit_peak(limited, grid) == limited

    rng = np.random.default_rng(9)
    calm = host.plan_symbol(2048, 82, host.data(0, 81))
    calm_grid = host.random_grid(calm, rng)
    assert host.body_peak(calm, calm_grid) <= host.PEAK_LIMIT
    assert host.limit_peak(calm, calm_grid) == calm
