#!/usr/bin/env python3
"""Print unit-level test vectors for the score, softmax, exponent, PV and normalizer datapaths.

One test per line, fields as hexadecimal numbers separated by one space, in
the order below. A packed vector holds element k in bits [w*k + w-1 : w*k],
so element 0 is the rightmost group of digits. Signed fields are two's
complement of the stated width. Corner cases come first, then COUNT random
tests drawn from SEED.

score       Q K S s
              Q, K   512 bits: byte d = E4M3 code of dimension d (the row's two
                     256-bit words, word 1 in the upper half)
              S      43-bit exact dot product in units of 2^-18
              s      FP32 RNE_FP32(S * 2^-18)
softmax     first M_old l_old scores ceilings M_new delta_sat P SP l_new
              first  1 for the first key cube of a query (M_old, l_old then 0)
              M_old  27-bit running maximum
              l_old  FP32 row sum
              scores 16 x 32-bit FP32 scores
              ceilings 16 x 27-bit ceil(s)
              M_new  27-bit, delta_sat 8 bits
              P      16 x 8-bit E4M3 codes
              SP     14-bit sum of P in units of 2^-9
              l_new  FP32
exp         s M_new sx P
              s      FP32 score, M_new 27 bits, sx 38-bit RNE(s * 2^12), P E4M3 code
pv          first delta_sat O_old P V SV O_new
              first  1 for the first key cube (O_old then 0)
              delta_sat 8 bits, O_old FP32
              P      16 x 8-bit E4M3 codes, V 16 x 8-bit E4M3 codes (key k)
              SV     32-bit exact sum of P[k] * V[k] in units of 2^-18
              O_new  FP32
normalizer  O l out
              O, l   FP32, out BF16 RNE_BF16(O / l)
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from seguidilla import (  # noqa: E402
    exp_lane,
    fp32_ceil,
    fp32_from_float,
    l_update,
    normalize,
    o_update,
    pv_sum,
    row_sum,
    running_maximum,
    score_fixed,
    score_round,
    score_sum,
)
from seguidilla.arith import twos_complement  # noqa: E402

KEYS = 16
HEAD_DIM = 64
P_CODES = tuple(range(0x39))


def pack(values, width):
    packed = 0
    for index, value in enumerate(values):
        packed |= (value & ((1 << width) - 1)) << (width * index)
    return packed


def hex_field(value, bits):
    return "%0*x" % ((bits + 3) // 4, value)


# Unit functions

def score_vector(q_codes, k_codes):
    """(S, s) of one query row against one key."""
    exact = score_sum(q_codes, k_codes)
    return exact, score_round(exact)


def softmax_vector(scores, maximum_old, l_old, first):
    """(ceilings, M_new, delta_sat, P codes, SP, l_new) of one row against one key cube."""
    ceilings = [fp32_ceil(score) for score in scores]
    maximum_new, _, delta_sat = running_maximum(maximum_old, max(ceilings), first)
    p_codes = [exp_lane(score_fixed(score), maximum_new) for score in scores]
    sp = row_sum(p_codes)
    return ceilings, maximum_new, delta_sat, p_codes, sp, l_update(l_old, delta_sat, sp, first)


def exp_vector(score, maximum):
    """(sx, P code) of one exponent lane."""
    sx = score_fixed(score)
    return sx, exp_lane(sx, maximum)


def pv_vector(p_codes, v_codes, o_old, delta_sat, first):
    """(SV, O_new) of one output element."""
    sv = pv_sum(p_codes, v_codes)
    return sv, o_update(o_old, delta_sat, sv, first)


def normalizer_vector(o_bits, l_bits):
    return normalize(o_bits, l_bits)


# Line formats

def score_line(q_codes, k_codes):
    exact, score = score_vector(q_codes, k_codes)
    return " ".join((
        hex_field(pack(q_codes, 8), 512), hex_field(pack(k_codes, 8), 512),
        hex_field(twos_complement(exact, 43), 43), hex_field(score, 32),
    ))


def softmax_line(scores, maximum_old, l_old, first):
    if first:
        maximum_old, l_old = 0, 0
    ceilings, maximum_new, delta_sat, p_codes, sp, l_new = softmax_vector(scores, maximum_old, l_old, first)
    return " ".join((
        hex_field(int(first), 1), hex_field(twos_complement(maximum_old, 27), 27), hex_field(l_old, 32),
        hex_field(pack(scores, 32), 512), hex_field(pack(ceilings, 27), 432),
        hex_field(twos_complement(maximum_new, 27), 27), hex_field(delta_sat, 8),
        hex_field(pack(p_codes, 8), 128), hex_field(sp, 14), hex_field(l_new, 32),
    ))


def exp_line(score, maximum):
    sx, code = exp_vector(score, maximum)
    return " ".join((
        hex_field(score, 32), hex_field(twos_complement(maximum, 27), 27),
        hex_field(twos_complement(sx, 38), 38), hex_field(code, 8),
    ))


def pv_line(p_codes, v_codes, o_old, delta_sat, first):
    if first:
        o_old = 0
    sv, o_new = pv_vector(p_codes, v_codes, o_old, delta_sat, first)
    return " ".join((
        hex_field(int(first), 1), hex_field(delta_sat, 8), hex_field(o_old, 32),
        hex_field(pack(p_codes, 8), 128), hex_field(pack(v_codes, 8), 128),
        hex_field(twos_complement(sv, 32), 32), hex_field(o_new, 32),
    ))


def normalizer_line(o_bits, l_bits):
    return " ".join((hex_field(o_bits, 32), hex_field(l_bits, 32), hex_field(normalizer_vector(o_bits, l_bits), 16)))


# Random inputs

def random_code(generator, low=0, high=15, nan_rate=0.03, zero_rate=0.05):
    draw = generator.random()
    if draw < nan_rate:
        return generator.choice((0x7F, 0xFF))
    if draw < nan_rate + zero_rate:
        return generator.choice((0x00, 0x80))
    exponent = generator.randint(low, high)
    return generator.randint(0, 1) << 7 | exponent << 3 | generator.randint(0, 6 if exponent == 15 else 7)


def random_fp32(generator, low_exponent, high_exponent, negative=True):
    """Normal FP32 pattern with unbiased exponent in [low, high]."""
    sign = generator.randint(0, 1) if negative else 0
    exponent = generator.randint(low_exponent, high_exponent) + 127
    return sign << 31 | exponent << 23 | generator.getrandbits(23)


def random_l(generator):
    """Row sum in [0.5, 432], as every l is."""
    while True:
        bits = random_fp32(generator, -1, 8, negative=False)
        if bits <= fp32_from_float(432.0):
            return bits


def random_score_near(generator, maximum, spread):
    """FP32 score that an exact 43-bit S rounds to, within spread units below maximum + 1."""
    exact = int((maximum + 1 - generator.random() * spread) * 2 ** 18) + generator.randint(-3, 3)
    if generator.random() < 0.2:
        exact &= ~((1 << generator.randint(8, 18)) - 1)
    return score_round(exact)


def random_score_test(generator):
    low = generator.randint(0, 12)
    high = generator.randint(low, 15)
    return (
        [random_code(generator, low, high) for _ in range(HEAD_DIM)],
        [random_code(generator, low, high) for _ in range(HEAD_DIM)],
    )


def random_softmax_test(generator):
    first = generator.random() < 0.25
    center = generator.choice((0, 0, 3, -7, 200, -5000, 12000000)) + generator.randint(-20, 20)
    spread = generator.choice((2, 6, 12, 40))
    scores = [random_score_near(generator, center, spread) for _ in range(KEYS)]
    maximum_old = center + generator.choice((0, 0, -1, -3, -10, -200, -300, 5))
    return scores, maximum_old, random_l(generator), first


def random_exp_test(generator):
    maximum = generator.randint(-300, 300)
    score = random_score_near(generator, maximum, 12)
    return score, max(maximum, fp32_ceil(score))


def random_pv_test(generator):
    first = generator.random() < 0.25
    p_codes = [generator.choice(P_CODES) if generator.random() < 0.5 else 0 for _ in range(KEYS)]
    v_codes = [random_code(generator) for _ in range(KEYS)]
    o_old = random_fp32(generator, -30, 14) if generator.random() < 0.95 else 0
    delta_sat = generator.choice((0, 0, 0, 1, 2, 5, 20, 126, 127, 200, 255))
    return p_codes, v_codes, o_old, delta_sat, first


def random_normalizer_test(generator):
    if generator.random() < 0.05:
        o_bits = random_fp32(generator, -126, -120)
    else:
        o_bits = random_fp32(generator, -40, 16)
    return o_bits, random_l(generator)


# Corner inputs

def score_corners():
    zeros = [0x00] * HEAD_DIM
    corners = [
        (zeros, zeros),
        ([0x7F, 0xFF] * 32, [0x7E] * HEAD_DIM),
        ([0x7E] * HEAD_DIM, [0x7F] * HEAD_DIM),
        ([0x7E] * HEAD_DIM, [0x7E] * HEAD_DIM),
        ([0x7E] * HEAD_DIM, [0xFE] * HEAD_DIM),
        ([0x01] * HEAD_DIM, [0x01] * HEAD_DIM),
        ([0x80] * HEAD_DIM, [0x38] * HEAD_DIM),
        ([0x38, 0xB8] * 32, [0x38] * HEAD_DIM),
    ]

    # S = 2^24 + 1, 2^24 + 3, 2^25 + 2, 2^25 + 6, -(2^24 + 1): RNE_FP32 ties
    for big, small, sign in ((0x68, 0x01, 0), (0x68, 0x03, 0), (0x70, 0x02, 0), (0x70, 0x06, 0), (0x68, 0x01, 0x80)):
        q_codes = [big | sign, small | sign] + zeros[2:]
        k_codes = [0x38, 0x01] + zeros[2:]
        corners.append((q_codes, k_codes))
    return corners


def softmax_corners():
    one = fp32_from_float(1.0)
    zero = fp32_from_float(0.0)

    def scores_of(values):
        return [fp32_from_float(value) for value in values]

    ladder = scores_of([0, -9.5, -10, -10.5, -11, -0.5, -1, -6, -6.5, -7, -7.5, -0.25, -3.75, -12, -100, -1e6])
    tiny = scores_of([2.0 ** -18, -(2.0 ** -18), 2.0 ** -13, -(2.0 ** -13), 3 * 2.0 ** -13, -3 * 2.0 ** -13] + [-40] * 10)
    return [
        (ladder, 0, 0, True),
        (ladder, 0, one, False),
        (ladder, 3, one, False),
        (ladder, -3, one, False),
        (scores_of([1.5] * KEYS), 2, fp32_from_float(11.0), False),
        ([zero] * KEYS, 0, 0, True),
        (tiny, 0, one, False),
        (scores_of([300] + [0] * 15), 0, one, False),
        (scores_of([255] + [0] * 15), 0, one, False),
        (scores_of([126] + [0] * 15), 0, one, False),
        (scores_of([127] + [0] * 15), 0, one, False),
        (scores_of([-50 - key for key in range(KEYS)]), -55, fp32_from_float(3.25), False),
        (scores_of([12845056.0] + [-12845056.0] * 15), -200, fp32_from_float(432.0), False),
        (scores_of([-12845056.0] * KEYS), 0, 0, True),
    ]


def exp_corners():
    corners = []
    for value in (0, -0.5, -1, -6, -7, -9, -9.5, -10, -10.25, -11, -300):
        corners.append((fp32_from_float(float(value)), 0))
    for x in (-6 * 4096 + 358, -1 * 4096 + 3908, -2 * 4096 + 3908, -1 * 4096 + 64, -3 * 4096 + 224):
        corners.append((fp32_from_float(x / 4096), 0))
    corners.append((fp32_from_float(2.0 ** -13), 1))
    corners.append((fp32_from_float(3 * 2.0 ** -13), 1))
    corners.append((fp32_from_float(12845056.0), 12845056))
    return corners


def pv_corners():
    one = fp32_from_float(1.0)
    sixty_four = fp32_from_float(64.0)
    ones = [0x38] * KEYS
    return [
        (ones, [0x7E] * KEYS, 0, 0, True),
        (ones, [0xFE] * KEYS, 0, 0, True),
        (ones, [0x7F, 0xFF] * 8, one, 0, False),
        ([0x38, 0x38] + [0] * 14, [0x40, 0xC0] + [0x7E] * 14, 0, 0, True),
        ([0x38] + [0] * 15, [0xB8] + [0] * 15, one, 0, False),
        ([0x38] + [0] * 15, [0x38] + [0] * 15, fp32_from_float(-1.0), 0, False),
        ([0x01] + [0] * 15, [0x01] + [0] * 15, sixty_four, 0, False),
        ([0x01] + [0] * 15, [0x01] + [0] * 15, sixty_four + 1, 0, False),
        ([0x01] + [0] * 15, [0x03] + [0] * 15, sixty_four, 0, False),
        ([0] * KEYS, [0x38] * KEYS, one, 126, False),
        ([0] * KEYS, [0x38] * KEYS, one, 127, False),
        ([0] * KEYS, [0x38] * KEYS, fp32_from_float(-3.0), 128, False),
        (ones, [0x38] * KEYS, one, 255, False),
        (list(P_CODES[:KEYS]), [0x07] * KEYS, fp32_from_float(2.0 ** -9), 117, False),
    ]


def normalizer_corners():
    def bits(value):
        return fp32_from_float(value)

    return [
        (bits(1.0), bits(1.0)),
        (bits(1.0), bits(3.0)),
        (bits(1 + 2 ** -8), bits(1.0)),
        (bits(1 + 3 * 2 ** -8), bits(1.0)),
        (bits(2 + 2 ** -7), bits(2.0)),
        (bits(-3 * (1 + 3 * 2 ** -8)), bits(3.0)),
        (0, bits(1.0)),
        (0x80000000, bits(7.0)),
        (bits(7168.0), bits(0.5)),
        (bits(-7168.0 * 27), bits(0.5)),
        (bits(2.0 ** -41), bits(432.0)),
        (0x00800000, bits(1.0)),
        (0x00800000, bits(2.0)),
        (0x00800000, bits(3.0)),
        (0x80800000, bits(432.0)),
        (0x00FFFFFF, bits(1.0)),
    ]


UNITS = {
    "score": (score_corners, random_score_test, score_line),
    "softmax": (softmax_corners, random_softmax_test, softmax_line),
    "exp": (exp_corners, random_exp_test, exp_line),
    "pv": (pv_corners, random_pv_test, pv_line),
    "normalizer": (normalizer_corners, random_normalizer_test, normalizer_line),
}


def vector_lines(unit, count, seed, corners=True):
    make_corners, make_random, make_line = UNITS[unit]
    generator = random.Random(seed)
    tests = list(make_corners()) if corners else []
    tests += [make_random(generator) for _ in range(count)]
    return [make_line(*test) for test in tests]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--count", type=int, default=100, help="random tests after the corner cases (default 100)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--no-corners", action="store_true", help="random tests only")
    parser.add_argument("--out", help="write to this file instead of standard output")
    arguments = parser.parse_args()
    lines = vector_lines(arguments.unit, arguments.count, arguments.seed, not arguments.no_corners)
    text = "".join(line + "\n" for line in lines)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
