import collections
from fractions import Fraction

import unit_vectors
from seguidilla import e4m3_to_fraction, fp32_to_fraction, round_rational
from seguidilla.arith import from_twos_complement

FIELD_DIGITS = {
    "score": (128, 128, 11, 8),
    "softmax": (1, 7, 8, 128, 108, 7, 2, 32, 4, 8),
    "exp": (8, 7, 10, 2),
    "pv": (1, 2, 8, 32, 32, 8, 8),
    "normalizer": (8, 8, 4),
}


def parsed(unit, count=60, seed=5):
    rows = []
    for line in unit_vectors.vector_lines(unit, count, seed):
        fields = line.split(" ")
        assert tuple(len(field) for field in fields) == FIELD_DIGITS[unit]
        rows.append([int(field, 16) for field in fields])
    return rows


def unpack(value, width, count):
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(count)]


def fp32(value):
    return round_rational(value, 24, 127, 254)


def test_score_lines():
    for q, k, exact, score in parsed("score"):
        q_codes = unpack(q, 8, 64)
        k_codes = unpack(k, 8, 64)
        value = sum(e4m3_to_fraction(a) * e4m3_to_fraction(b) for a, b in zip(q_codes, k_codes))
        assert Fraction(from_twos_complement(exact, 43), 2 ** 18) == value
        assert score == fp32(value)


def test_softmax_lines_agree_with_exp_lines():
    deltas = collections.Counter()
    for first, maximum_old, l_old, scores, ceilings, maximum_new, delta_sat, p, sp, l_new in parsed("softmax"):
        scores = unpack(scores, 32, 16)
        ceilings = [from_twos_complement(value, 27) for value in unpack(ceilings, 27, 16)]
        maximum_new = from_twos_complement(maximum_new, 27)
        for score, ceiling in zip(scores, ceilings):
            value = fp32_to_fraction(score)
            assert ceiling - 1 < value <= ceiling
        if first:
            assert maximum_new == max(ceilings) and delta_sat == 0
        else:
            maximum_old = from_twos_complement(maximum_old, 27)
            assert maximum_new == max(maximum_old, *ceilings)
            assert delta_sat == min(maximum_new - maximum_old, 255)
        p_codes = unpack(p, 8, 16)
        for score, code in zip(scores, p_codes):
            line = unit_vectors.exp_line(score, maximum_new)
            assert int(line.split(" ")[3], 16) == code
        assert sp == sum(e4m3_to_fraction(code) for code in p_codes) * 512
        deltas[min(delta_sat, 9)] += 1
    assert len(deltas) >= 5


def test_pv_lines():
    for first, delta_sat, o_old, p, v, sv, o_new in parsed("pv"):
        products = sum(
            e4m3_to_fraction(a) * e4m3_to_fraction(b)
            for a, b in zip(unpack(p, 8, 16), unpack(v, 8, 16))
        )
        assert Fraction(from_twos_complement(sv, 32), 2 ** 18) == products
        old = Fraction(0)
        exponent = (o_old >> 23) & 0xFF
        if not first and exponent - delta_sat >= 1:
            old = fp32_to_fraction(o_old) / 2 ** delta_sat
        assert o_new == fp32(old + products)


def test_normalizer_lines_round_to_nearest_even():
    for o_bits, l_bits, out in parsed("normalizer"):
        quotient = fp32_to_fraction(o_bits) / fp32_to_fraction(l_bits)
        result = fp32_to_fraction(out << 16)
        assert result == fp32_to_fraction(round_rational(quotient, 8, 127, 254) << 16)


def test_vectors_are_seeded():
    assert unit_vectors.vector_lines("pv", 20, 9) == unit_vectors.vector_lines("pv", 20, 9)
    assert unit_vectors.vector_lines("pv", 20, 9) != unit_vectors.vector_lines("pv", 20, 10)
    assert len(unit_vectors.vector_lines("exp", 7, 1, corners=False)) == 7
