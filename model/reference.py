"""Double-precision reference of a stream and the EVM per symbol."""

import numpy as np

from .playout import phase_word

OUTPUT_SCALE = 2.0 ** -17


def exact_window(length):
    n = np.arange(length, dtype=np.float64)
    return (1 - np.cos(np.pi * (n + 0.5) / length)) / 2


def exact_bins(mapped):
    """Bins as level times gain in real numbers, with no saturation."""
    return (mapped.level_re + 1j * mapped.level_im) * mapped.gain.astype(np.float64)


def exact_body(mapped, stage_scale):
    """Transform output of one symbol in double precision, in stream-buffer units."""
    size = mapped.size
    halvings = bin(stage_scale & (size - 1)).count("1")
    return np.fft.ifft(exact_bins(mapped)) * size / 2.0 ** halvings


def reference_stream(result, increment):
    """Reference samples, in output LSB, of a stream that the model has played.

    The reference takes the symbols' levels, gains and parameters from the
    model run and redoes everything after them in double precision: the
    transform, the exact phase, the gain, the window and no rounding.
    """
    pieces = []
    suffix = np.zeros(128, dtype=np.complex128)
    position = 0
    for symbol in result.symbols:
        parameters = symbol.parameters
        descriptor = symbol.descriptor
        size, cp_len, window_len = parameters.size, parameters.cp_len, parameters.window_len

        body = exact_body(symbol.mapped, descriptor.stage_scale)

        theta = phase_word(increment, position + cp_len, descriptor.phase_offset,
                           descriptor.phase_enable)
        body = body * np.exp(-2j * np.pi * theta / 2.0 ** 32) * descriptor.output_gain * OUTPUT_SCALE

        out = np.concatenate([body[size - cp_len:], body])
        if window_len:
            w = exact_window(window_len)
            out[:window_len] = suffix[:window_len] + w * (out[:window_len] - suffix[:window_len])
        suffix = body[:128].copy()
        pieces.append(out)
        position += cp_len + size
    return np.concatenate(pieces)


def symbol_evm(result, reference):
    """EVM in dB of every symbol over its N + CP samples; None for a null symbol."""
    values = []
    position = 0
    measured = result.out_i + 1j * result.out_q
    for symbol in result.symbols:
        span = slice(position, position + symbol.length)
        position += symbol.length
        wanted = reference[span]
        power = np.sum(np.abs(wanted) ** 2)
        if not np.any(symbol.mapped.occupied) or power == 0:
            values.append(None)
            continue
        if span.stop > len(measured):
            raise ValueError("model output is shorter than the reference")
        error = np.sum(np.abs(measured[span] - wanted) ** 2)
        values.append(10 * np.log10(error / power) if error else -np.inf)
    return values
