"""Checking functions of the model tests; each raises AssertionError on a mismatch."""

import numpy as np

from model.cases import EVM_LIMIT_DB


def check_same(actual, expected, what):
    actual = np.asarray(actual)
    expected = np.asarray(expected)
    if actual.shape != expected.shape:
        raise AssertionError(f"{what}: shape {actual.shape} against {expected.shape}")
    different = np.flatnonzero((actual != expected).reshape(-1))
    if different.size:
        first = int(different[0])
        raise AssertionError(f"{what}: {different.size} mismatches, first at {first}: "
                             f"{actual.reshape(-1)[first]} against {expected.reshape(-1)[first]}")


def check_close(actual, expected, rms_limit, peak_limit, what):
    error = np.abs(np.asarray(actual) - np.asarray(expected))
    rms = float(np.sqrt(np.mean(error ** 2)))
    peak = float(np.max(error))
    if rms > rms_limit or peak > peak_limit:
        raise AssertionError(f"{what}: error {rms:.3f} RMS, {peak:.3f} peak")


def check_evm(case_result, limit=EVM_LIMIT_DB):
    values = case_result.judged_evm
    if not values:
        raise AssertionError(f"{case_result.case.name}: no symbol was judged")
    failing = [(index, value) for index, value in enumerate(case_result.evm)
               if value is not None and not value < limit]
    if failing:
        raise AssertionError(f"{case_result.case.name}: EVM above {limit} dB at symbols {failing}")
    return max(values)


def check_no_saturation(played_symbols, what):
    for index, played in enumerate(played_symbols):
        if played.rotated_saturations or played.window_saturations:
            raise AssertionError(f"{what}: symbol {index} saturates "
                                 f"({played.rotated_saturations} rotated, "
                                 f"{played.window_saturations} in the window)")


def check_no_clip(played_symbols, what):
    for index, played in enumerate(played_symbols):
        if played.clipped or played.window_saturations:
            raise AssertionError(f"{what}: symbol {index} clips "
                                 f"({played.rotated_saturations} rotated, "
                                 f"{played.output_saturations} at the output)")
