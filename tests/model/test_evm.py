import subprocess

import pytest

from checks import check_evm, check_no_clip, check_no_saturation
from model import evm_report
from model import playout as playout_module
from model.cases import CaseResult, all_cases, run_case
from model.reference import reference_stream, symbol_evm
from model.stream import run_stream

CASES = {case.name: case for case in all_cases()}
JUDGED = [name for name, case in CASES.items() if case.judged]


@pytest.fixture(scope="module")
def results():
    return {}


def result_of(results, name):
    if name not in results:
        results[name] = run_case(CASES[name])
    return results[name]


@pytest.mark.parametrize("name", JUDGED)
def test_evm_below_limit(results, name):
    check_evm(result_of(results, name))


def test_cases_cover_every_transition():
    pairs = set()
    for name in ("transitions-full", "transitions-mixed"):
        symbols = CASES[name].symbols
        keys = [(d.size, d.cp_type == 2) for d, _ in symbols]
        pairs |= set(zip(keys, keys[1:]))
    numerologies = {(0, False), (1, False), (2, False), (0, True)}
    for before in numerologies:
        for after in numerologies:
            if before != after:
                assert (before, after) in pairs, (before, after)


def test_one_block_next_to_full_never_saturates(results):
    result = result_of(results, "one-block-full").result
    sizes = [len(s.mapped.point_re.nonzero()[0]) for s in result.symbols]
    assert 12 in sizes and 1272 in sizes
    check_no_saturation([s.played for s in result.symbols], "one-block-full")


def test_partial_load_never_clips(results):
    result = result_of(results, "partial-load").result
    check_no_clip([s.played for s in result.symbols], "partial-load")


def test_low_level_meets_interface_floor(results):
    # 36.1 LSB RMS against 1/sqrt(12) LSB of quantization gives about -41.9 dB
    result = result_of(results, "low-level-20db")
    assert all(-44.0 < value < -40.0 for value in result.judged_evm)


def corrupted(case_result, change):
    result = case_result.result
    out_i, out_q = result.out_i.copy(), result.out_q.copy()
    change(out_i, out_q)
    copy = type(result)(out_i, out_q, result.symbols, result.status)
    reference = reference_stream(copy, case_result.case.increment)
    return CaseResult(case_result.case, copy, symbol_evm(copy, reference))


def test_evm_check_catches_flipped_bit(results):
    original = result_of(results, "size-2048-quarter")
    check_evm(original)

    def flip(out_i, out_q):
        out_i[3000] ^= 1 << 10

    with pytest.raises(AssertionError):
        check_evm(corrupted(original, flip))


def test_evm_check_catches_missing_symbol_part(results):
    original = result_of(results, "transitions-mixed")

    def clear_window(out_i, out_q):
        start = original.result.symbols[3].played.start
        out_q[start:start + 32] = 0

    with pytest.raises(AssertionError):
        check_evm(corrupted(original, clear_window))


def test_evm_check_catches_reversed_rotation(monkeypatch):
    original = playout_module.rotation_factor

    def reversed_rotation(gain, index):
        fc, fs = original(gain, index)
        return fc, -fs

    monkeypatch.setattr(playout_module, "rotation_factor", reversed_rotation)
    with pytest.raises(AssertionError):
        check_evm(run_case(CASES["edges-106"]))


def test_saturation_check_catches_hot_symbol(results):
    case = CASES["one-block-full"]
    descriptor, grid = case.symbols[1]
    hot = [case.symbols[0], (descriptor.with_fields(output_gain=min(65535, descriptor.output_gain * 8)), grid)]
    result = run_stream(hot, case.increment)
    with pytest.raises(AssertionError):
        check_no_saturation([s.played for s in result.symbols], "hot")


def test_evm_needs_judged_symbols():
    empty = CaseResult(CASES["edges-106"], None, [None, None])
    with pytest.raises(AssertionError):
        check_evm(empty)


def test_report_fails_outside_a_checkout(monkeypatch, tmp_path):
    monkeypatch.setattr(evm_report, "ROOT", str(tmp_path))
    with pytest.raises(subprocess.CalledProcessError):
        evm_report.main([str(tmp_path / "record.md")])
    assert not (tmp_path / "record.md").exists()
