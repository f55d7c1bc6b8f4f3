"""Rounding, saturation and bit operations used across the model."""

import numpy as np


def R(value, shift):
    """Round half up: floor((v + 2^(k-1)) / 2^k), for ints or int64 arrays."""
    if shift <= 0:
        raise ValueError("shift must be positive")
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def saturates(value, bits):
    """True where value lies outside the bits-wide two's complement range."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return (value < low) | (value > high)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev_table(bits):
    return np.array([bitrev(i, bits) for i in range(1 << bits)], dtype=np.int64)


def log2_size(size):
    bits = int(size).bit_length() - 1
    if size not in (512, 1024, 2048):
        raise ValueError(f"unsupported size {size}")
    return bits


def to_twos(value, bits):
    return int(value) & ((1 << bits) - 1)


def from_twos(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def round_nearest(value):
    """Round a real table value to the nearest integer.

    Every table of the specification is built so that no value lies on a
    half, and the check below keeps it that way.
    """
    value = np.asarray(value, dtype=np.float64)
    fraction = np.abs(value - np.floor(value) - 0.5)
    if np.any(fraction < 1e-6):
        raise ValueError("table value too close to a rounding tie")
    return np.floor(value + 0.5).astype(np.int64)
