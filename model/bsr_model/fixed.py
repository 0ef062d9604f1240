# ---------------------------------------------------------------------------
# fixed.py : two's complement helpers for scalars and arrays
# ---------------------------------------------------------------------------
import numpy as np


def wrap(value, bits):
    """Wrap to the signed range of the given width."""
    half = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        return ((value + half) & ((1 << bits) - 1)) - half
    return ((value + half) & ((1 << bits) - 1)) - half


def sat(value, bits):
    """Clamp to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
