"""Bit patterns and round-to-nearest-even conversions for FP32, BF16 and E4M3."""

from fractions import Fraction

FP32_PRECISION = 24
FP32_BIAS = 127
FP32_EXPONENT_MAX = 254
BF16_PRECISION = 8
BF16_BIAS = 127
BF16_EXPONENT_MAX = 254
E4M3_PRECISION = 4
E4M3_BIAS = 7


def rne_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even (value may be negative)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_divide(numerator, denominator):
    """numerator / denominator rounded to nearest, ties to even (denominator > 0)."""
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


# FP32 fields

def fp32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_to_dyadic(bits):
    """Exact value of a finite FP32 pattern as (integer, exponent): value = integer * 2^exponent."""
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 0xFF:
        raise ValueError("FP32 infinity or NaN: %08x" % bits)
    if exponent == 0:
        significand = fraction
        exponent = 1
    else:
        significand = fraction | 0x800000
    return (-significand if sign else significand), exponent - 150


def fp32_to_fraction(bits):
    integer, exponent = fp32_to_dyadic(bits)
    return Fraction(integer) * Fraction(2) ** exponent


def fp32_from_float(value):
    """Bit pattern of a Python float that is exactly representable in FP32."""
    bits = round_rational(Fraction(value), FP32_PRECISION, FP32_BIAS, FP32_EXPONENT_MAX)
    if fp32_to_fraction(bits) != Fraction(value):
        raise ValueError("%r is not an FP32 value" % value)
    return bits


def bf16_to_fraction(bits):
    return fp32_to_fraction(bits << 16)


# Rounding to binary formats

def round_rational(value, precision, bias, exponent_max, subnormal=True):
    """RNE of a Fraction to a binary format; returns the bit pattern.

    Every zero result is +0.  Overflow raises.  With subnormal=False a result
    below the normal range raises, so datapath steps that cannot underflow are
    checked rather than silently rounded.
    """
    numerator = value.numerator
    denominator = value.denominator
    if numerator == 0:
        return 0
    sign = 1 if numerator < 0 else 0
    magnitude = -numerator if sign else numerator
    exponent_min = 1 - bias

    # exponent of the leading bit
    exponent = magnitude.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if magnitude < denominator << exponent:
            exponent -= 1
    elif magnitude << -exponent < denominator:
        exponent -= 1
    exponent = max(exponent, exponent_min)

    # significand in units of the quantum of that binade
    quantum = exponent - (precision - 1)
    if quantum >= 0:
        significand = rne_divide(magnitude, denominator << quantum)
    else:
        significand = rne_divide(magnitude << -quantum, denominator)
    if significand == 1 << precision:
        significand >>= 1
        exponent += 1
    if significand == 0:
        return 0

    hidden = 1 << (precision - 1)
    fraction_bits = precision - 1
    sign_position = fraction_bits + (bias + 1).bit_length()
    if significand >= hidden:
        biased = exponent + bias
        if biased > exponent_max:
            raise OverflowError("rounding overflows the format")
        return (sign << sign_position) | (biased << fraction_bits) | (significand - hidden)
    if not subnormal:
        raise ArithmeticError("result below the normal range")
    return (sign << sign_position) | significand


def rne_fp32(integer, exponent=0):
    """RNE_FP32 of integer * 2^exponent, normal range only (raises otherwise)."""
    if integer == 0:
        return 0
    sign = 0
    if integer < 0:
        sign = 1
        integer = -integer
    length = integer.bit_length()
    if length > FP32_PRECISION:
        shift = length - FP32_PRECISION
        integer = rne_shift(integer, shift)
        exponent += shift
        if integer >> FP32_PRECISION:
            integer >>= 1
            exponent += 1
    else:
        shift = FP32_PRECISION - length
        integer <<= shift
        exponent -= shift
    biased = exponent + 150
    if biased < 1 or biased > FP32_EXPONENT_MAX:
        raise ArithmeticError("FP32 result outside the normal range")
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def rne_bf16_quotient(numerator_bits, denominator_bits):
    """RNE_BF16 of the exact quotient of two FP32 patterns, with BF16 subnormals."""
    numerator, numerator_exponent = fp32_to_dyadic(numerator_bits)
    denominator, denominator_exponent = fp32_to_dyadic(denominator_bits)
    if denominator <= 0:
        raise ZeroDivisionError("denominator must be positive")
    quotient = Fraction(numerator, denominator) * Fraction(2) ** (numerator_exponent - denominator_exponent)
    return round_rational(quotient, BF16_PRECISION, BF16_BIAS, BF16_EXPONENT_MAX)


# E4M3

def e4m3_is_nan(code):
    return code & 0x7F == 0x7F


def e4m3_to_fraction(code):
    """Value of an E4M3 code with NaN read as +0."""
    if e4m3_is_nan(code):
        return Fraction(0)
    sign = code >> 7
    exponent = (code >> 3) & 15
    mantissa = code & 7
    significand = (8 if exponent else 0) + mantissa
    value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 10)
    return -value if sign else value


def e4m3_round(value):
    """Generic RNE of a Fraction to E4M3 (saturation not needed: |value| <= 448)."""
    code = round_rational(value, E4M3_PRECISION, E4M3_BIAS, 15)
    if e4m3_is_nan(code):
        raise OverflowError("value rounds past 448")
    return code
