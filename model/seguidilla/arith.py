"""Datapath arithmetic of one query row against one key cube, step by step."""

from .fp import fp32_fields, fp32_to_dyadic, rne_bf16_quotient, rne_fp32, rne_shift

# 2^(i/32) in units of 2^-14 for i = 0..31, and the slope to the next entry
EXP_BASE = (
    16384, 16743, 17109, 17484, 17867, 18258, 18658, 19066,
    19484, 19911, 20347, 20792, 21247, 21713, 22188, 22674,
    23170, 23678, 24196, 24726, 25268, 25821, 26386, 26964,
    27554, 28158, 28774, 29405, 30048, 30706, 31379, 32066,
)
EXP_SLOPE = tuple(
    (EXP_BASE[index + 1] if index < 31 else 32768) - EXP_BASE[index]
    for index in range(32)
)

P_ONE = 0x38
DELTA_MAX = 255


# E4M3 inputs

def e4m3_decode(code):
    """(sign, significand 0..15, exponent 1..15); NaN reads as +0."""
    exponent = (code >> 3) & 15
    mantissa = code & 7
    if exponent == 15 and mantissa == 7:
        return 0, 0, 1
    return code >> 7, (8 if exponent else 0) + mantissa, max(exponent, 1)


def e4m3_units(code):
    """Signed value in units of 2^-9."""
    sign, significand, exponent = e4m3_decode(code)
    value = significand << (exponent - 1)
    return -value if sign else value


E4M3_UNITS = tuple(e4m3_units(code) for code in range(256))


def e4m3_product(a, b):
    """Exact product in units of 2^-18."""
    sign_a, significand_a, exponent_a = e4m3_decode(a)
    sign_b, significand_b, exponent_b = e4m3_decode(b)
    product = (significand_a * significand_b) << (exponent_a + exponent_b - 2)
    return -product if sign_a ^ sign_b else product


# Score

def score_sum(q_bytes, k_bytes):
    """S: exact dot product over the head dimension in units of 2^-18."""
    return sum(e4m3_product(q, k) for q, k in zip(q_bytes, k_bytes))


def score_round(score):
    """s = RNE_FP32(S * 2^-18)."""
    return rne_fp32(score, -18)


def twos_complement(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise OverflowError("%d does not fit %d bits" % (value, width))
    return value & ((1 << width) - 1)


def from_twos_complement(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Row maximum

def fp32_ceil(bits):
    """ceil(s) as an integer."""
    integer, exponent = fp32_to_dyadic(bits)
    if exponent >= 0:
        return integer << exponent
    return -((-integer) >> -exponent)


def cube_maximum(ceilings):
    return max(ceilings)


def running_maximum(maximum_old, cube_max, first):
    """(M_new, delta, delta_sat) for one key cube."""
    if first:
        return cube_max, 0, 0
    maximum_new = max(maximum_old, cube_max)
    delta = maximum_new - maximum_old
    return maximum_new, delta, min(delta, DELTA_MAX)


# Exponent lane

def score_fixed(bits):
    """sx = RNE(s * 2^12)."""
    integer, exponent = fp32_to_dyadic(bits)
    return rne_shift(integer, -(exponent + 12))


def rne_div128(value):
    return rne_shift(value, 7)


def exp_mantissa(fraction):
    """mant = T[i] + RNE_DIV128(D[i] * t) with i = f >> 7 and t = f & 127."""
    index = fraction >> 7
    step = fraction & 127
    return EXP_BASE[index] + rne_div128(EXP_SLOPE[index] * step)


def p_round(power, mantissa):
    """RNE_E4M3(mant * 2^(n - 14)) for -10 <= n <= 0."""
    if power >= -6:
        significand = rne_shift(mantissa, 11)
        if significand == 16:
            power += 1
            significand = 8
        return ((power + 7) << 3) | (significand - 8)
    return rne_shift(mantissa, 5 - power)


def exp_lane(sx, maximum):
    """P code for one key: RNE_E4M3(2^x) with x = sx - M_new * 2^12."""
    x = sx - (maximum << 12)
    if x > 0:
        raise ValueError("score above the running maximum")
    power = x >> 12
    if power <= -11:
        return 0
    return p_round(power, exp_mantissa(x & 4095))


# Row sum and running sum

def row_sum(p_codes):
    """SP in units of 2^-9."""
    return sum(E4M3_UNITS[code] for code in p_codes)


def rescale(bits, delta_sat):
    """v * 2^-delta by exponent subtraction; +0 when the exponent would leave the normal range."""
    sign, exponent, fraction = fp32_fields(bits)
    exponent -= delta_sat
    if exponent < 1:
        return 0
    return (sign << 31) | (exponent << 23) | fraction


def accumulate(old_bits, delta_sat, addend, addend_exponent, first):
    """RNE_FP32(old * 2^-delta + addend * 2^addend_exponent) with one rounding."""
    if first:
        return rne_fp32(addend, addend_exponent)
    integer, exponent = fp32_to_dyadic(rescale(old_bits, delta_sat))
    if integer == 0:
        return rne_fp32(addend, addend_exponent)
    if exponent < addend_exponent:
        return rne_fp32(integer + (addend << (addend_exponent - exponent)), exponent)
    return rne_fp32((integer << (exponent - addend_exponent)) + addend, addend_exponent)


def l_update(l_old, delta_sat, sp, first):
    """l_new = RNE_FP32(l_old * 2^-delta + SP * 2^-9)."""
    return accumulate(l_old, delta_sat, sp, -9, first)


# Output accumulation

def pv_sum(p_codes, v_bytes):
    """SV for one dimension: exact sum of P[k] * V[k, d] in units of 2^-18."""
    return sum(E4M3_UNITS[p] * E4M3_UNITS[v] for p, v in zip(p_codes, v_bytes))


def o_update(o_old, delta_sat, sv, first):
    """O_new = RNE_FP32(O_old * 2^-delta + SV * 2^-18)."""
    return accumulate(o_old, delta_sat, sv, -18, first)


# Normalizer

def normalize(o_bits, l_bits):
    """out = RNE_BF16(O / l) from the exact quotient."""
    return rne_bf16_quotient(o_bits, l_bits)
