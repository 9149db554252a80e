# Focsani-SDC reference model

import math
from dataclasses import dataclass, field

TABLE_STEPS = 1024
PHASE_BITS = 16
REFERENCE_BITS = 40
ACCUMULATOR_BITS = 40
CORDIC_BITS = 42
CORDIC_ITERATIONS = 18
ANGLE_BITS = 24
WEIGHT_COUNT = 63
MAX_SYMBOLS = 8


# Narrowing rules

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def round_shift(value, bits):
    if bits == 0:
        return value
    half = 1 << (bits - 1)
    if value >= 0:
        return (value + half) >> bits
    return -((-value + half) >> bits)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Sine and cosine table

def _table_entry(function, step):
    return min(2047, round_half_away(2048 * function(2 * math.pi * step / TABLE_STEPS)))


_COSINE = [_table_entry(math.cos, step) for step in range(TABLE_STEPS)]
_SINE = [_table_entry(math.sin, step) for step in range(TABLE_STEPS)]


def sine_table(step):
    return _COSINE[step], _SINE[step]


def table_step_16(phase16):
    return ((wrap(phase16, 16) + 32) >> 6) % TABLE_STEPS


def table_step_40(phase40):
    return ((wrap(phase40, 40) + (1 << 29)) >> 30) % TABLE_STEPS
