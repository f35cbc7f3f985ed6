# ============================================================================
# tables.py: rotation and twiddle tables, integer helpers
# ============================================================================

import math

import numpy as np

ROTATION_SIZE = 128
DRIFT_STEP = 9          # 9/128 of a turn per subcarrier and preamble position
PRACH_SIZE = 139
PUCCH_SIZE = 12
SEGMENT_STARTS = (0, 35, 70, 105, 139)


def unit_table(size, scale=512):
    """Return (cos, sin) of every step m / size of a turn, round(scale x).

    Python's round() is used. No entry of the 128-, 139- or 12-point table
    falls on a half, so the rounding rule for ties never matters here.
    """
    cos = [round(scale * math.cos(2 * math.pi * m / size)) for m in range(size)]
    sin = [round(scale * math.sin(2 * math.pi * m / size)) for m in range(size)]
    return np.array(cos, dtype=np.int64), np.array(sin, dtype=np.int64)


ROT_COS, ROT_SIN = unit_table(ROTATION_SIZE)
TW139_COS, TW139_SIN = unit_table(PRACH_SIZE)
TW12_COS, TW12_SIN = unit_table(PUCCH_SIZE)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    """Two's complement wrap of a Python or numpy integer to sN."""
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotation_index(subcarriers, position, constant=0):
    """q = (9 k p + c_o p) mod 128 of the drift rotation."""
    return (DRIFT_STEP * subcarriers * position + constant * position) % ROTATION_SIZE


def twiddle_index(subcarriers, shift, size):
    return (subcarriers * shift) % size
