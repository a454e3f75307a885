import random
from fractions import Fraction

import pytest

from seguidilla import (
    bf16_to_fraction,
    EXP_BASE,
    EXP_SLOPE,
    e4m3_decode,
    e4m3_product,
    e4m3_round,
    e4m3_to_fraction,
    exp_lane,
    exp_mantissa,
    fp32_ceil,
    fp32_from_float,
    fp32_to_fraction,
    l_update,
    normalize,
    o_update,
    p_round,
    pv_sum,
    rescale,
    rne_div128,
    row_sum,
    running_maximum,
    score_fixed,
    score_round,
    score_sum,
)

ONE = 0x3F800000


def p_of(score, maximum=0):
    return exp_lane(score_fixed(fp32_from_float(score)), maximum)


# Exponent table

def test_table_matches_powers_of_two():
    for index in range(33):
        entry = EXP_BASE[index] if index < 32 else 32768
        assert entry == round(2 ** 14 * 2 ** (index / 32))
    assert EXP_SLOPE[31] == 702
    assert len(EXP_BASE) == len(EXP_SLOPE) == 32


# Exponent lane, worked values

def test_p_at_zero_is_one():
    assert p_of(0.0) == 0x38
    assert p_of(5.0, 5) == 0x38


def test_p_at_minus_9_5_is_2_pow_minus_9():
    assert exp_mantissa(2048) == 23170
    assert p_of(-9.5) == 0x01


def test_p_at_minus_10_is_zero_by_tie():
    assert exp_mantissa(0) == 16384
    assert p_of(-10.0) == 0x00


def test_p_below_minus_10():
    assert p_of(-10.25) == 0x00
    assert p_of(-10.5) == 0x00
    assert p_of(-200.0) == 0x00


def test_p_normal_and_subnormal_points():
    assert p_of(-1.0) == 0x30
    assert p_of(-0.5) == 0x33
    assert p_of(-6.0) == 0x08
    assert p_of(-7.0) == 0x04
    assert p_of(-9.0) == 0x01
    assert p_of(-8.0) == 0x02


def test_p_agrees_with_generic_rounding_for_every_x():
    for x in range(-11 * 4096, 1):
        power = x >> 12
        code = exp_lane(x, 0)
        if power <= -11:
            assert code == 0
            continue
        mantissa = exp_mantissa(x & 4095)
        assert 16384 <= mantissa <= 32767
        assert code == e4m3_round(Fraction(mantissa) * Fraction(2) ** (power - 14))
        assert 0 <= code <= 0x38


def test_exp_lane_rejects_score_above_maximum():
    with pytest.raises(ValueError):
        exp_lane(1, 0)


# Rounding ties of each step

def test_div128_ties():
    assert rne_div128(64) == 0
    assert rne_div128(192) == 2
    assert rne_div128(63) == 0
    assert rne_div128(65) == 1
    # D[0] * 64 = 22976 = 179.5 * 128 rounds up to the even 180
    assert exp_mantissa(64) == 16384 + 180
    # D[1] * 96 = 35136 = 274.5 * 128 rounds down to the even 274
    assert exp_mantissa(128 + 96) == 16743 + 274


def test_e4m3_normal_ties():
    assert p_round(-3, 8 * 2048 + 1024) == 0x20
    assert p_round(-3, 9 * 2048 + 1024) == 0x22
    assert p_round(-3, 9 * 2048 + 1023) == 0x21
    # 15.5 rounds to 16, so the exponent steps up
    assert p_round(-3, 15 * 2048 + 1024) == 0x28
    assert p_round(-1, 15 * 2048 + 1024) == 0x38


def test_e4m3_normal_ties_reached_by_the_lane():
    # f = 358 gives mant = 17408 (8.5 * 2048), f = 3908 gives 31744 (15.5 * 2048)
    assert exp_mantissa(358) == 17408
    assert exp_mantissa(3908) == 31744
    assert exp_lane(-6 * 4096 + 358, 0) == 0x08
    assert exp_lane(-2 * 4096 + 3908, 0) == 0x38 - 8
    assert exp_lane(-1 * 4096 + 3908, 0) == 0x38


def test_e4m3_subnormal_ties():
    assert p_round(-10, 16384) == 0
    assert p_round(-10, 24576) == 1
    assert p_round(-7, 4 * 4096 + 2048) == 4
    assert p_round(-7, 5 * 4096 + 2048) == 6
    assert p_round(-7, 7 * 4096 + 2048) == 8
    assert p_round(-8, 5 * 8192 // 2 * 2 + 4096) == 6


def test_score_rounding_ties():
    assert score_round(0) == 0
    assert score_round(1) == 0x36800000
    assert score_round(2 ** 24 + 1) == 0x42800000
    assert score_round(2 ** 24 + 3) == 0x42800002
    assert score_round(-(2 ** 24 + 1)) == 0xC2800000
    assert score_round(2 ** 25 + 2) == 0x43000000
    assert score_round(2 ** 25 + 6) == 0x43000002
    assert score_round(2 ** 25 + 3) == 0x43000001


def test_fixed_point_score_ties():
    assert score_fixed(fp32_from_float(2.0 ** -13)) == 0
    assert score_fixed(fp32_from_float(3 * 2.0 ** -13)) == 2
    assert score_fixed(fp32_from_float(5 * 2.0 ** -13)) == 2
    assert score_fixed(fp32_from_float(-(2.0 ** -13))) == 0
    assert score_fixed(fp32_from_float(-3 * 2.0 ** -13)) == -2
    assert score_fixed(fp32_from_float(-1.25)) == -5120
    assert score_fixed(fp32_from_float(2.0 ** 23)) == 2 ** 35


def test_ceiling():
    assert fp32_ceil(0xBE99999A) == 0
    assert fp32_ceil(0) == 0
    assert fp32_ceil(fp32_from_float(2.0)) == 2
    assert fp32_ceil(fp32_from_float(2.0 ** -18)) == 1
    assert fp32_ceil(fp32_from_float(-(2.0 ** -18))) == 0
    assert fp32_ceil(fp32_from_float(-1.5)) == -1
    assert fp32_ceil(fp32_from_float(-2.0)) == -2
    assert fp32_ceil(fp32_from_float(2.0 ** 23 + 1)) == 2 ** 23 + 1


def test_running_maximum():
    assert running_maximum(123, -4, True) == (-4, 0, 0)
    assert running_maximum(-4, -7, False) == (-4, 0, 0)
    assert running_maximum(-4, 3, False) == (3, 7, 7)
    assert running_maximum(0, 300, False) == (300, 300, 255)


# Inputs

def test_nan_inputs_read_as_zero():
    for nan in (0x7F, 0xFF):
        assert e4m3_decode(nan) == (0, 0, 1)
        assert e4m3_to_fraction(nan) == 0
        assert e4m3_product(nan, 0x7E) == 0
        assert e4m3_product(0x38, nan) == 0
    assert score_sum([0x7F] * 64, [0x38] * 64) == 0
    assert pv_sum([0x38] * 16, [0xFF] * 16) == 0


def test_products():
    assert e4m3_product(0x38, 0x38) == 2 ** 18
    assert e4m3_product(0x7E, 0x7E) == 448 * 448 * 2 ** 18
    assert e4m3_product(0xFE, 0x7E) == -448 * 448 * 2 ** 18
    assert e4m3_product(0x01, 0x01) == 1
    assert e4m3_product(0x80, 0x38) == 0
    for a in range(256):
        for b in (0x01, 0x08, 0x3C, 0x87, 0xF5):
            assert Fraction(e4m3_product(a, b), 2 ** 18) == e4m3_to_fraction(a) * e4m3_to_fraction(b)


def test_row_sum():
    assert row_sum([0x38] * 16) == 8192
    assert row_sum([0x01, 0x08, 0x30, 0x00]) == 1 + 8 + 256


# Rescale and accumulation

def test_rescale_flush_rule():
    assert rescale(ONE, 0) == ONE
    assert rescale(ONE, 126) == 0x00800000
    assert rescale(ONE, 127) == 0
    assert rescale(0xBFC00000, 3) == 0xBE400000
    assert rescale(0x80000000, 0) == 0
    assert rescale(0x7F000000, 255) == 0


def test_l_update():
    assert l_update(0, 0, 512, True) == ONE
    assert l_update(ONE, 1, 512, False) == 0x3FC00000
    assert l_update(ONE, 127, 512, False) == ONE
    assert l_update(ONE, 30, 512, False) == ONE
    assert l_update(fp32_from_float(432.0), 0, 0, False) == fp32_from_float(432.0)


def test_o_update_single_rounding_and_zero():
    assert o_update(0x12345678, 5, 0, True) == 0
    assert o_update(ONE, 0, -(2 ** 18), False) == 0
    assert o_update(0xBF800000, 0, 2 ** 18, False) == 0
    # 64 plus half an ulp: tie to even
    sixty_four = fp32_from_float(64.0)
    assert o_update(sixty_four, 0, 1, False) == sixty_four
    assert o_update(sixty_four + 1, 0, 1, False) == sixty_four + 2
    assert o_update(sixty_four, 0, 3, False) == sixty_four + 2
    # old value flushed by a large delta
    assert o_update(sixty_four, 255, 2 ** 18, False) == ONE


# Normalizer

def test_normalize_basic():
    assert normalize(ONE, ONE) == 0x3F80
    assert normalize(ONE, fp32_from_float(3.0)) == 0x3EAB
    assert normalize(fp32_from_float(-2.0), fp32_from_float(0.5)) == 0xC080
    assert normalize(0, ONE) == 0
    assert normalize(0x80000000, ONE) == 0


def test_normalize_ties_are_possible():
    # Ties do occur: O = l * (1 + 2^-8) is exact in FP32 whenever l has at most
    # 15 significant bits, e.g. l = 2 from two keys with P = 1 and
    # O = 2 + 2^-7 from V values 2.0 and 2^-7 (both exact in E4M3).
    assert normalize(fp32_from_float(1 + 2 ** -8), ONE) == 0x3F80
    assert normalize(fp32_from_float(1 + 3 * 2 ** -8), ONE) == 0x3F82
    assert normalize(fp32_from_float(2 + 2 ** -7), fp32_from_float(2.0)) == 0x3F80
    assert normalize(fp32_from_float(3 * (1 + 2 ** -8)), fp32_from_float(3.0)) == 0x3F80
    assert normalize(fp32_from_float(-3 * (1 + 3 * 2 ** -8)), fp32_from_float(3.0)) == 0xBF82


def test_normalize_below_the_normal_range():
    # O rescaled down to 2^-126 and divided by l > 1 lands in the BF16 subnormals
    smallest = 0x00800000
    assert normalize(smallest, ONE) == 0x0080
    assert normalize(smallest, fp32_from_float(2.0)) == 0x0040
    assert normalize(smallest, fp32_from_float(3.0)) == 0x002B
    assert normalize(smallest | 0x80000000, fp32_from_float(3.0)) == 0x802B
    # below half the smallest subnormal: +0 even for negative O
    assert normalize(smallest | 0x80000000, fp32_from_float(432.0)) == 0


def test_normalize_is_nearest_even():
    generator = random.Random(7)
    for _ in range(3000):
        o_bits = generator.getrandbits(32) & 0x80FFFFFF | generator.randint(100, 140) << 23
        l_bits = generator.getrandbits(23) | generator.randint(126, 135) << 23
        quotient = fp32_to_fraction(o_bits) / fp32_to_fraction(l_bits)
        result = normalize(o_bits, l_bits)
        assert result >> 15 == o_bits >> 31
        magnitude = result & 0x7FFF
        error = abs(bf16_to_fraction(magnitude) - abs(quotient))
        for neighbour in (magnitude - 1, magnitude + 1):
            other = abs(bf16_to_fraction(neighbour) - abs(quotient))
            assert error < other or (error == other and magnitude % 2 == 0)
