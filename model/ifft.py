"""Radix-2-squared decimation-in-time IFFT of the engine, stage by stage.

ifft_reference follows the arithmetic point by point in plain integers and
ifft is the same computation on NumPy arrays, which the tests prove equal.
Both take points in bit-reversed input order and return natural order.
"""

from functools import lru_cache

import numpy as np

from .fixed import R, log2_size, sat, saturates
from .tables import twiddle_table

TWIDDLE_ORDER = (0, 2, 1, 3)


@lru_cache(maxsize=1)
def _twiddles():
    return tuple(table.tolist() for table in twiddle_table())


def halvings(size, stage_scale):
    stages = log2_size(size)
    return bin(stage_scale & ((1 << stages) - 1)).count("1")


def stage_plan(size):
    """Stages of a size as ("radix2", s) for stage 1 and lone stages and
    ("pair", s) for the pair (s + 1, s + 2), with s stages done before."""
    stages = log2_size(size)
    plan = [("first", 0)]
    done = 1
    while done < stages:
        if done + 1 == stages:
            plan.append(("lone", done))
            done += 1
        else:
            plan.append(("pair", done))
            done += 2
    return plan


def twiddle_exponent(q, k, block):
    """Exponent on the 2,048-point circle for point k of block Pq, blocks of M."""
    return TWIDDLE_ORDER[q] * k * 2048 // (4 * block)


def ifft_reference(in_re, in_im, size, stage_scale, stop_after=None):
    """Point-by-point engine arithmetic; stop_after ends it after a stage group."""
    c_table, d_table = _twiddles()
    data = [(int(re), int(im)) for re, im in zip(in_re, in_im)]
    if len(data) != size:
        raise ValueError("point count does not match size")

    def scaled(value, stage):
        if stage_scale >> (stage - 1) & 1:
            return sat(R(value, 1), 18)
        return sat(value, 18)

    def butterfly(a, b, stage):
        top = (scaled(a[0] + b[0], stage), scaled(a[1] + b[1], stage))
        bottom = (scaled(a[0] - b[0], stage), scaled(a[1] - b[1], stage))
        return top, bottom

    def twiddle(point, exponent):
        c, d = c_table[exponent], d_table[exponent]
        re, im = point
        return sat(R(re * c - im * d, 16), 18), sat(R(re * d + im * c, 16), 18)

    for kind, done in stage_plan(size):
        if stop_after is not None and done >= stop_after:
            break
        if kind == "first":
            for base in range(0, size, 2):
                data[base], data[base + 1] = butterfly(data[base], data[base + 1], 1)
            continue

        block = 1 << done
        if kind == "lone":
            for base in range(0, size, 2 * block):
                for k in range(block):
                    upper = base + block + k
                    data[upper] = twiddle(data[upper], twiddle_exponent(1, k, block))
                    data[base + k], data[upper] = butterfly(data[base + k], data[upper], done + 1)
            continue

        for base in range(0, size, 4 * block):
            # twiddles ahead of stage s + 1
            for q in range(1, 4):
                for k in range(block):
                    index = base + q * block + k
                    data[index] = twiddle(data[index], twiddle_exponent(q, k, block))

            # stage s + 1
            for half in (base, base + 2 * block):
                for k in range(block):
                    data[half + k], data[half + block + k] = butterfly(
                        data[half + k], data[half + block + k], done + 1)

            # stage s + 2, t = j on the upper half of each block
            for k in range(2 * block):
                b = data[base + 2 * block + k]
                if k >= block:
                    b = (-b[1], b[0])
                data[base + k], data[base + 2 * block + k] = butterfly(
                    data[base + k], b, done + 2)

    return [point[0] for point in data], [point[1] for point in data]


class SaturationCount:
    """Saturation events per stage, for checking the host's scaling."""

    def __init__(self):
        self.butterfly = {}
        self.twiddle = {}

    def add(self, table, stage, flags):
        table[stage] = table.get(stage, 0) + int(np.count_nonzero(flags))

    @property
    def total(self):
        return sum(self.butterfly.values()) + sum(self.twiddle.values())


def ifft(in_re, in_im, size, stage_scale, count=None):
    """Vectorized engine arithmetic; count collects saturation events."""
    c_table, d_table = (np.asarray(table, dtype=np.int64) for table in _twiddles())
    re = np.array(in_re, dtype=np.int64)
    im = np.array(in_im, dtype=np.int64)
    if re.shape != (size,) or im.shape != (size,):
        raise ValueError("point count does not match size")

    def scaled(value, stage):
        if stage_scale >> (stage - 1) & 1:
            value = R(value, 1)
        if count is not None:
            count.add(count.butterfly, stage, saturates(value, 18))
        return sat(value, 18)

    def twiddle(part_re, part_im, exponents, stage):
        c = c_table[exponents]
        d = d_table[exponents]
        out_re = R(part_re * c - part_im * d, 16)
        out_im = R(part_re * d + part_im * c, 16)
        if count is not None:
            count.add(count.twiddle, stage, saturates(out_re, 18) | saturates(out_im, 18))
        return sat(out_re, 18), sat(out_im, 18)

    for kind, done in stage_plan(size):
        if kind == "first":
            pairs_re = re.reshape(-1, 2)
            pairs_im = im.reshape(-1, 2)
            re = np.stack([scaled(pairs_re[:, 0] + pairs_re[:, 1], 1),
                           scaled(pairs_re[:, 0] - pairs_re[:, 1], 1)], axis=1).reshape(-1)
            im = np.stack([scaled(pairs_im[:, 0] + pairs_im[:, 1], 1),
                           scaled(pairs_im[:, 0] - pairs_im[:, 1], 1)], axis=1).reshape(-1)
            continue

        block = 1 << done
        k = np.arange(block)
        if kind == "lone":
            blocks_re = re.reshape(-1, 2, block)
            blocks_im = im.reshape(-1, 2, block)
            lower_re, lower_im = blocks_re[:, 0], blocks_im[:, 0]
            upper_re, upper_im = twiddle(blocks_re[:, 1], blocks_im[:, 1],
                                         TWIDDLE_ORDER[1] * k * 2048 // (4 * block), done + 1)
            stage = done + 1
            re = np.concatenate([scaled(lower_re + upper_re, stage),
                                 scaled(lower_re - upper_re, stage)], axis=1).reshape(-1)
            im = np.concatenate([scaled(lower_im + upper_im, stage),
                                 scaled(lower_im - upper_im, stage)], axis=1).reshape(-1)
            continue

        # twiddles ahead of stage s + 1
        blocks_re = re.reshape(-1, 4, block).copy()
        blocks_im = im.reshape(-1, 4, block).copy()
        for q in range(1, 4):
            exponents = TWIDDLE_ORDER[q] * k * 2048 // (4 * block)
            blocks_re[:, q], blocks_im[:, q] = twiddle(blocks_re[:, q], blocks_im[:, q],
                                                       exponents, done + 1)

        # stage s + 1
        stage = done + 1
        p_re = [blocks_re[:, q] for q in range(4)]
        p_im = [blocks_im[:, q] for q in range(4)]
        a_re = np.concatenate([scaled(p_re[0] + p_re[1], stage), scaled(p_re[0] - p_re[1], stage)], axis=1)
        a_im = np.concatenate([scaled(p_im[0] + p_im[1], stage), scaled(p_im[0] - p_im[1], stage)], axis=1)
        b_re = np.concatenate([scaled(p_re[2] + p_re[3], stage), scaled(p_re[2] - p_re[3], stage)], axis=1)
        b_im = np.concatenate([scaled(p_im[2] + p_im[3], stage), scaled(p_im[2] - p_im[3], stage)], axis=1)

        # stage s + 2, t = j on the upper half of each block
        stage = done + 2
        t_re = b_re.copy()
        t_im = b_im.copy()
        t_re[:, block:] = -b_im[:, block:]
        t_im[:, block:] = b_re[:, block:]
        re = np.concatenate([scaled(a_re + t_re, stage), scaled(a_re - t_re, stage)], axis=1).reshape(-1)
        im = np.concatenate([scaled(a_im + t_im, stage), scaled(a_im - t_im, stage)], axis=1).reshape(-1)

    return re, im


def ifft_exact(bins, size, stage_scale):
    """Double-precision transform of natural-order bins with the same 2^-h."""
    return np.fft.ifft(np.asarray(bins, dtype=np.complex128)) * size / 2.0 ** halvings(size, stage_scale)
