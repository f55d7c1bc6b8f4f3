"""Grid bytes and a descriptor to the engine's input points."""

from dataclasses import dataclass

import numpy as np

from .content import (CP_EXTENDED, CP_NORMAL, MAX_GRID_BYTES, MODULATION_BITS,
                      PI2_BPSK, SIZES, BPSK, QPSK, QAM16, QAM64, QAM256)
from .fixed import bitrev_table, log2_size, sat
from .tables import CP_LENGTHS, MAX_CARRIER_BLOCKS, WINDOW_LENGTHS

BAD_SIZE, BAD_GRID, BAD_SEGMENT, OVERLAP, BAD_WINDOW = (1 << bit for bit in range(5))
FRAME_LENGTH = 1 << 5


def levels(modulation, index, position=0):
    """Integer I and Q levels of one index byte (no normalization)."""
    q_bits = MODULATION_BITS[modulation]
    u = [1 - 2 * ((index >> (q_bits - 1 - i)) & 1) for i in range(q_bits)]
    if modulation == BPSK:
        return u[0], u[0]
    if modulation == PI2_BPSK:
        return (-u[0] if position % 2 else u[0]), u[0]
    if modulation == QPSK:
        return u[0], u[1]
    if modulation == QAM16:
        return u[0] * (2 - u[2]), u[1] * (2 - u[3])
    if modulation == QAM64:
        return u[0] * (4 - u[2] * (2 - u[4])), u[1] * (4 - u[3] * (2 - u[5]))
    if modulation == QAM256:
        return (u[0] * (8 - u[2] * (4 - u[4] * (2 - u[6]))),
                u[1] * (8 - u[3] * (4 - u[5] * (2 - u[7]))))
    raise ValueError(f"modulation {modulation} is invalid")


@dataclass
class SymbolParameters:
    """Effective size, prefix and window after the fault rules."""
    size: int
    cp_type: int
    cp_len: int
    window_len: int
    null: bool
    status: int
    segments: list


def effective_parameters(descriptor):
    status = 0
    size = SIZES.get(descriptor.size)
    cp_type = descriptor.cp_type
    bad_size = (size is None or cp_type == 3
                or (cp_type == CP_EXTENDED and size != 512))
    if bad_size:
        status |= BAD_SIZE
        size, cp_type = 2048, CP_NORMAL
    cp_len = CP_LENGTHS[(size, cp_type)]

    window_len = WINDOW_LENGTHS.get(descriptor.window)
    if window_len is None or window_len > cp_len:
        status |= BAD_WINDOW
        window_len = 0

    if bad_size:
        return SymbolParameters(size, cp_type, cp_len, window_len, True, status, [])

    # segment checks
    blocks = descriptor.carrier_blocks
    segments = []
    for index, segment in enumerate(descriptor.segment_list()):
        if not segment.valid:
            continue
        if (segment.modulation > 5 or segment.first_block > segment.last_block
                or segment.last_block >= blocks):
            status |= BAD_SEGMENT
            continue
        segments.append((index, segment))

    # grid check
    implied = sum(len(segment.subcarriers()) for _, segment in segments)
    null = False
    if (descriptor.grid_bytes != implied or descriptor.grid_bytes > MAX_GRID_BYTES
            or not 1 <= blocks <= MAX_CARRIER_BLOCKS[size]):
        status |= BAD_GRID
        null = True

    # overlap
    seen = set()
    for _, segment in segments:
        used = set(segment.subcarriers())
        if used & seen:
            status |= OVERLAP
        seen |= used

    return SymbolParameters(size, cp_type, cp_len, window_len, null, status, segments)


@dataclass
class MappedSymbol:
    parameters: SymbolParameters
    level_re: np.ndarray
    level_im: np.ndarray
    gain: np.ndarray
    point_re: np.ndarray
    point_im: np.ndarray

    @property
    def size(self):
        return self.parameters.size

    @property
    def occupied(self):
        return self.gain > 0

    def input_order(self):
        """Points as the engine receives them: input p is bin bitrev(p)."""
        order = bitrev_table(log2_size(self.size))
        return self.point_re[order], self.point_im[order]


def map_symbol(descriptor, grid):
    """Map one symbol. Arrays are indexed by IFFT bin in natural order."""
    parameters = effective_parameters(descriptor)
    size = parameters.size
    level_re = np.zeros(size, dtype=np.int64)
    level_im = np.zeros(size, dtype=np.int64)
    gain = np.zeros(size, dtype=np.int64)

    if not parameters.null:
        carrier = 12 * descriptor.carrier_blocks
        position = 0
        taken = set()
        for _, segment in parameters.segments:
            for k in segment.subcarriers():
                if k not in taken:
                    taken.add(k)
                    m = (k - carrier // 2) % size
                    level_re[m], level_im[m] = levels(segment.modulation, grid[position], position)
                    gain[m] = segment.gain
                # A subcarrier taken by a lower segment keeps its byte slot here.
                position += 1

    point_re = sat(level_re * gain, 18)
    point_im = sat(level_im * gain, 18)
    return MappedSymbol(parameters, level_re, level_im, gain, point_re, point_im)


def implied_grid_bytes(segments):
    return sum(len(segment.subcarriers()) for segment in segments if segment.valid)
