"""Fixed-point primitives"""

import math


def shift_round(value, shift):
    # Right shifts round half up; a negative shift is an exact left shift
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    if shift < 0:
        return value << -shift
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def magnitude_bits(values):
    # OR of the ones' complement magnitudes, as a leading-zero counter sees them
    merged = 0
    for value in values:
        merged |= value if value >= 0 else ~value
    return merged.bit_length()


def normalize(values, target_bits):
    shift = magnitude_bits(values) - target_bits
    return [shift_round(value, shift) for value in values], shift


def reciprocal(value):
    # 1/value ~= mantissa * 2^-(31 + exponent), mantissa = floor(2^31 / m), m in [2^15, 2^16)
    if value < 1:
        raise ValueError("reciprocal of a non-positive value")
    exponent = value.bit_length() - 16
    divisor = value >> exponent if exponent >= 0 else value << -exponent
    return (1 << 31) // divisor, exponent


def square_root(value):
    return math.isqrt(value)


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_multiply_conj(a, b):
    # a * conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
