"""One stream from its symbol list, and the twelve streams of the device."""

from dataclasses import dataclass, field

import numpy as np

from .content import STREAMS
from .ifft import ifft
from .mapper import FRAME_LENGTH, map_symbol
from .playout import Playout, PlayoutParameters
from .tables import FRAME_SAMPLES


@dataclass
class SymbolResult:
    descriptor: object
    mapped: object
    body_re: np.ndarray
    body_im: np.ndarray
    played: object
    frame_end: bool

    @property
    def parameters(self):
        return self.mapped.parameters

    @property
    def length(self):
        return self.parameters.cp_len + self.parameters.size


@dataclass
class StreamResult:
    out_i: np.ndarray
    out_q: np.ndarray
    symbols: list = field(default_factory=list)
    status: int = 0


def playout_parameters(descriptor, parameters, frame_end=False):
    return PlayoutParameters(size=parameters.size, cp_len=parameters.cp_len,
                             window_len=parameters.window_len,
                             output_gain=descriptor.output_gain,
                             phase_enable=descriptor.phase_enable,
                             phase_offset=descriptor.phase_offset, frame_end=frame_end)


def _entries(symbols):
    for entry in symbols:
        if len(entry) == 2:
            yield entry[0], entry[1], False
        else:
            yield entry


def run_stream(symbols, increment, samples=None, loop=False, start=0, increment_changes=()):
    """Play a list of (descriptor, grid[, frame_end]) from playout start.

    With loop set the list repeats, as a playlist does, until samples have
    been produced. The result is cut to samples when it is given. start is
    the sample at which the first symbol begins, counted from playout start.
    increment_changes holds (sample, increment) pairs, and a symbol that
    begins at or after such a sample is rotated with that increment.
    """
    symbols = list(_entries(symbols))
    if not symbols:
        raise ValueError("no symbols")
    playout = Playout(increment)
    playout.position = start
    changes = sorted(increment_changes)
    result = StreamResult(None, None)
    pieces_i, pieces_q = [], []
    produced = 0
    index = 0
    while True:
        if index == len(symbols):
            if not loop:
                break
            index = 0
        if samples is not None and produced >= samples:
            break
        descriptor, grid, frame_end = symbols[index]
        index += 1
        while changes and playout.position >= changes[0][0]:
            playout.increment = changes.pop(0)[1] % (1 << 32)

        mapped = map_symbol(descriptor, grid)
        input_re, input_im = mapped.input_order()
        body_re, body_im = ifft(input_re, input_im, mapped.size, descriptor.stage_scale)
        played = playout.play(body_re, body_im,
                              playout_parameters(descriptor, mapped.parameters, frame_end))
        result.symbols.append(SymbolResult(descriptor, mapped, body_re, body_im, played, frame_end))
        result.status |= mapped.parameters.status
        pieces_i.append(played.out_i)
        pieces_q.append(played.out_q)
        produced += len(played.out_i)

    result.status |= frame_length_status(result.symbols)
    result.out_i = np.concatenate(pieces_i)
    result.out_q = np.concatenate(pieces_q)
    if samples is not None:
        result.out_i = result.out_i[:samples]
        result.out_q = result.out_q[:samples]
    return result


def frame_length_status(symbols):
    """frame_length is set when a frame boundary is not the end of a frame-closing symbol."""
    ends = {}
    position = 0
    for symbol in symbols:
        position += symbol.length
        ends[position] = symbol.frame_end
    for boundary in range(FRAME_SAMPLES, position + 1, FRAME_SAMPLES):
        if not ends.get(boundary, False):
            return FRAME_LENGTH
    return 0


def run_device(streams, increments, samples):
    """Twelve streams; an entry of None is a disabled stream and plays zeros."""
    if len(streams) != STREAMS or len(increments) != STREAMS:
        raise ValueError("twelve streams expected")
    results = []
    for symbols, increment in zip(streams, increments):
        if symbols is None:
            zeros = np.zeros(samples, dtype=np.int64)
            results.append(StreamResult(zeros, zeros.copy()))
        else:
            results.append(run_stream(symbols, increment, samples, loop=True))
    return results
