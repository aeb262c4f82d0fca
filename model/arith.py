"""Bit-exact arithmetic of the Watrous-EQ data path."""

import math

import numpy as np

# number formats
SAMPLE_BITS = 6
TAP_BITS = 8
Y_BITS = 8
Z_BITS = 8
ES_BITS = 8
EY_BITS = 6
ACC_BITS = 27
PHASE_BITS = 28
PHASE_MASK = (1 << PHASE_BITS) - 1
TAP_SHIFT = 19
FIR_SHIFT = 5
PE_SHIFT = 16

# CTRL's MU is a signed step exponent, and the merged gradient is shifted left by STEP_BASE - MU
MU_BITS = 4
MU_MIN = -4
MU_MAX = 7
STEP_BASE = 7

# 64QAM rings for the radius-directed error
RDE_RADII = (128, 640, 1152, 1664, 2176, 3200, 3712, 4736, 6272)
RDE_THRESHOLDS = (384, 896, 1408, 1920, 2688, 3456, 4224, 5504)

MODE_CMA = 0
MODE_RDE = 1
MODE_MMA = 2
MODE_DD = 3


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# cos/sin table, 1.0 = 255, 256 entries per turn
COS_TABLE = np.array([_round_half_away(255 * math.cos(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)
SIN_TABLE = np.array([_round_half_away(255 * math.sin(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)


def table_index(phase):
    return ((phase + (1 << 19)) >> 20) & 0xFF


def cos_sin(phase):
    index = table_index(np.asarray(phase, dtype=np.int64))
    return COS_TABLE[index], SIN_TABLE[index]


def fir(taps, window):
    """taps (..., 4, 4, T) or (4, 4, T); window (..., 4, T). Returns y (..., 4)."""
    total = np.einsum("ijt,...jt->...i", taps, window)
    return sat(rnd(total, FIR_SHIFT), Y_BITS)


def derotate(y_i, y_q, c, s):
    z_i = sat((y_i * c + y_q * s + 128) >> 8, Z_BITS)
    z_q = sat((y_q * c - y_i * s + 128) >> 8, Z_BITS)
    return z_i, z_q


def decide(value):
    return np.clip(16 * (value // 16) + 8, -56, 56)


def rde_radius(r2):
    count = np.zeros_like(r2)
    for threshold in RDE_THRESHOLDS:
        count = count + (r2 >= threshold)
    return np.asarray(RDE_RADII, dtype=np.int64)[count]


def raw_error(z_i, z_q, mode, r2_cma, r_mma):
    if mode == MODE_CMA or mode == MODE_RDE:
        r2 = z_i * z_i + z_q * z_q
        radius = r2_cma if mode == MODE_CMA else rde_radius(r2)
        return z_i * (radius - r2), z_q * (radius - r2)
    if mode == MODE_MMA:
        return z_i * (r_mma - z_i * z_i), z_q * (r_mma - z_q * z_q)
    return decide(z_i) - z_i, decide(z_q) - z_q


def scale_error(error, shift):
    return sat(rnd(error, shift), ES_BITS)


def backrotate(e_i, e_q, c, s):
    ey_i = sat((e_i * c - e_q * s + 128) >> 8, EY_BITS)
    ey_q = sat((e_i * s + e_q * c + 128) >> 8, EY_BITS)
    return ey_i, ey_q


def upper_bits(sample):
    return sample >> 2


def partial_gradient(ey, x4):
    """ey (..., 4) outputs; x4 (..., 4, T) streams. Returns pg (..., 4, 4, T)."""
    return (ey[..., :, None, None] * x4[..., None, :, :] + 2) >> 2


def accumulate(accumulator, merged, mu):
    return sat(accumulator + (merged << (STEP_BASE - mu)), ACC_BITS)


def tap_value(accumulator):
    return np.clip((accumulator + (1 << (TAP_SHIFT - 1))) >> TAP_SHIFT, -128, 127)


def phase_error(z_i, z_q, pilot_i, pilot_q):
    return z_q * pilot_i - z_i * pilot_q


def pilot_lane(word, lane):
    byte = (word >> (8 * lane)) & 0xFF
    return to_signed(byte & 0xF, 4), to_signed(byte >> 4, 4)
