#!/usr/bin/env python3
"""Write the block-level test cases (tests/cases/NAME/*.hex)."""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from seguidilla import run_walk, score_fixed, score_round, write_case  # noqa: E402
from seguidilla.arith import E4M3_UNITS  # noqa: E402

GENERATOR = "model/make_cases.py"
CUBE_ROWS = 16
HEAD_DIM = 64
FINITE_CODES = [code for code in range(256) if code & 0x7F != 0x7F]
ZERO_CODES = (0x00, 0x7F, 0x80, 0xFF)


# Cube packing

def pack_bytes(values):
    return int.from_bytes(bytes(values), "little")


def token_cube(rows):
    """16 rows (Q) or keys (K) of 64 codes to 32 words."""
    words = []
    for row in rows:
        words.append(pack_bytes(row[:32]))
        words.append(pack_bytes(row[32:]))
    return words


def value_cube(keys):
    """V[k][d] codes to the 32 transposed words."""
    words = []
    for word in range(32):
        low = [keys[key][2 * word] for key in range(CUBE_ROWS)]
        high = [keys[key][2 * word + 1] for key in range(CUBE_ROWS)]
        words.append(pack_bytes(low + high))
    return words


def e4m3_code(value):
    """Code of an exactly representable value."""
    for code in FINITE_CODES:
        if Fraction(E4M3_UNITS[code], 512) == value:
            return code
    raise ValueError("%s is not an E4M3 value" % value)


# Random data

def random_code(generator, low_exponent, high_exponent, zero_rate=0.08, nan_rate=0.0):
    draw = generator.random()
    if draw < nan_rate:
        return generator.choice((0x7F, 0xFF))
    if draw < nan_rate + zero_rate:
        return generator.choice((0x00, 0x80))
    exponent = generator.randint(low_exponent, high_exponent)
    mantissa = generator.randint(0, 6 if exponent == 15 else 7)
    return generator.randint(0, 1) << 7 | exponent << 3 | mantissa


def random_volume(extent, seed, nan_rate=0.0):
    """Q and K of magnitude 0.125..1.875 (scores spread over a few units), V of 2^-4..15."""
    generator = random.Random(seed)
    count = extent[0] * extent[1] * extent[2]
    q_cubes, k_cubes, v_cubes = [], [], []
    for _ in range(count):
        q_cubes.append(token_cube([
            [random_code(generator, 4, 7, nan_rate=nan_rate) for _ in range(HEAD_DIM)]
            for _ in range(CUBE_ROWS)
        ]))
        k_cubes.append(token_cube([
            [random_code(generator, 4, 7, nan_rate=nan_rate) for _ in range(HEAD_DIM)]
            for _ in range(CUBE_ROWS)
        ]))
        v_cubes.append(value_cube([
            [random_code(generator, 3, 10, nan_rate=nan_rate) for _ in range(HEAD_DIM)]
            for _ in range(CUBE_ROWS)
        ]))
    return q_cubes, k_cubes, v_cubes


# Crafted data for a 2x1x1 volume: key g = 16 * cube + k owns dimensions g and g + 32

UNIT = (0x38, 0x38)
FINE = (0x38, 0x01)
FINE_WIDE = (0x38, 0x07)
BIG_POSITIVE = (0x7E, 0x38)
BIG_NEGATIVE = (0xFE, 0x38)


def key_class(key):
    if key == 5:
        return BIG_POSITIVE
    if key == 21:
        return BIG_NEGATIVE
    if key in (8, 9, 10, 11, 24, 25, 26, 27):
        return FINE
    if key in (12, 28):
        return FINE_WIDE
    return UNIT


class ScoreSolver:
    """Q code pairs (a, b) that give a key an exact score a * ka + b * kb."""

    def __init__(self):
        self.by_score = {}
        self.by_fixed = {}
        self.zero_turn = 0
        for weights in (UNIT, FINE, FINE_WIDE, BIG_POSITIVE, BIG_NEGATIVE):
            by_score = {}
            by_fixed = {}
            weight_a = E4M3_UNITS[weights[0]]
            weight_b = E4M3_UNITS[weights[1]]
            for a in FINITE_CODES:
                product_a = E4M3_UNITS[a] * weight_a
                for b in FINITE_CODES:
                    score = product_a + E4M3_UNITS[b] * weight_b
                    if score not in by_score:
                        by_score[score] = (a, b)
                        by_fixed.setdefault(score_fixed(score_round(score)), (a, b))
            self.by_score[weights] = by_score
            self.by_fixed[weights] = by_fixed

    def zero_code(self):
        """Zeros cycle through +0, NaN, -0 and the other NaN."""
        self.zero_turn += 1
        return ZERO_CODES[self.zero_turn % 4]

    def codes(self, key, target):
        """target: ("score", S in units of 2^-18), ("fixed", sx), ("near", sx) or ("fraction", ...)."""
        kind, value = target
        table = self.by_score if kind == "score" else self.by_fixed
        if kind == "fraction":
            fraction, powers, maximum = value
            candidates = [(maximum + power) * 4096 + fraction for power in powers]
            value = next((sx for sx in candidates if sx in table[key_class(key)]), candidates[0])
        pair = table[key_class(key)].get(value)
        step = 1
        while pair is None and kind == "near" and step < 4096:
            pair = table[key_class(key)].get(value - step) or table[key_class(key)].get(value + step)
            step += 1
        if pair is None:
            raise ValueError("key %d cannot reach %s %d" % (key, kind, value))
        return tuple(self.zero_code() if E4M3_UNITS[code] == 0 else code for code in pair)


def score(value):
    units = Fraction(value) * 2 ** 18
    if units.denominator != 1:
        raise ValueError("score %s is not a multiple of 2^-18" % value)
    return ("score", int(units))


def fixed(power, fraction, maximum=0):
    """Score whose sx gives x = power * 4096 + fraction below the running maximum."""
    return ("fixed", (maximum + power) * 4096 + fraction)


def fraction_at(fraction, powers, maximum=0):
    """Score with x = n * 4096 + fraction for the first reachable n of powers."""
    return ("fraction", (fraction, tuple(powers), maximum))


def near(power, fraction, maximum=0):
    """Reachable score closest to fixed(power, fraction, maximum)."""
    return ("near", fixed(power, fraction, maximum)[1])


def crafted_row(solver, targets, default):
    """Q row (64 codes) from {key: target}; every other key gets the default score."""
    row = [0] * HEAD_DIM
    for key in range(32):
        a, b = solver.codes(key, targets.get(key, score(default)))
        row[key] = a
        row[key + 32] = b
    return row


def crafted_keys(cube):
    """K cube of the crafted volume: only dimensions g and g + 32 of key g are nonzero."""
    rows = []
    turn = 0
    for k in range(CUBE_ROWS):
        key = 16 * cube + k
        row = []
        for dimension in range(HEAD_DIM):
            if dimension == key:
                row.append(key_class(key)[0])
            elif dimension == key + 32:
                row.append(key_class(key)[1])
            else:
                row.append(ZERO_CODES[turn % 4])
                turn += 1
        rows.append(row)
    return rows


def alternate(positive, negative, dimension):
    return positive if dimension % 2 == 0 else negative


def crafted_values(generator):
    """V of both key cubes; each key has one purpose."""
    base = [random_code(generator, 3, 12, zero_rate=0.0) for _ in range(HEAD_DIM)]
    negated = [code ^ 0x80 for code in base]
    zeros = [alternate(0x00, 0x80, d) for d in range(HEAD_DIM)]
    nan_or_max = [(0x7F, 0x7E, 0xFF, 0xFE)[d % 4] for d in range(HEAD_DIM)]
    subnormal = [(d % 2) << 7 | (d % 7 + 1) for d in range(HEAD_DIM)]
    maximum = [alternate(0x7E, 0xFE, d) for d in range(HEAD_DIM)]

    # two keys whose sum over 2 is a BF16 tie: (v + w) / 2 has nine significant bits
    tie_pairs = [
        (2, Fraction(1, 128)), (2, Fraction(3, 128)), (3, Fraction(1, 128)),
        (Fraction(3, 2), Fraction(1, 256)), (-2, Fraction(-1, 128)),
        (-3, Fraction(-3, 128)), (6, Fraction(1, 64)), (Fraction(-3, 2), Fraction(-3, 256)),
    ]
    tie_large = [e4m3_code(Fraction(tie_pairs[d % 8][0])) for d in range(HEAD_DIM)]
    tie_small = [e4m3_code(Fraction(tie_pairs[d % 8][1])) for d in range(HEAD_DIM)]

    def random_key():
        return [random_code(generator, 0, 15, zero_rate=0.05) for _ in range(HEAD_DIM)]

    cube0 = [base, negated, zeros, nan_or_max, subnormal, maximum, tie_large, tie_small]
    cube0 += [random_key() for _ in range(8)]
    cube1 = [zeros, negated, random_key(), [alternate(0x7F, 0xFF, d) for d in range(HEAD_DIM)]]
    cube1 += [[(d % 2) << 7 | (7 - d % 7) for d in range(HEAD_DIM)]]
    cube1 += [random_key() for _ in range(11)]
    return cube0, cube1


def arith_rows(solver, generator):
    """Targets of the 32 crafted rows (query cube 0 rows 0..15, then query cube 1)."""
    rows = []
    low = -40

    # exponent-lane points at M = 0: -9.5 -> 2^-9, -10 -> 0 (tie), -10.5 and -11 -> 0;
    # E4M3 normal ties at n = -1 (f = 3092, 3514, 358; f = 3908 rounds up to 1.0);
    # RNE_DIV128 ties (D[i] * t = 64 mod 128) at f = 64, 160, 224, 320, 448, 1088
    rows.append(({
        0: score(0), 1: score(-9.5), 2: score(-10), 3: score(-10.5), 4: score(-11),
        6: score(-0.5), 7: score(-1), 13: score(-6), 14: score(-6.5), 15: score(-7),
        8: fraction_at(3092, (-1,)), 9: fraction_at(3514, (-1,)), 10: fraction_at(3908, (-1,)),
        11: fraction_at(64, range(-1, -11, -1)), 12: fraction_at(358, (-1,)),
        16: score(-9.5), 17: score(-8), 18: score(-7.5), 19: score(-3.25), 20: score(-2),
        22: score(-0.25), 23: score(-12), 29: score(-5), 30: score(-9), 31: score(-1.5),
        24: fraction_at(160, range(-1, -11, -1)), 25: fraction_at(320, range(-2, -11, -1)),
        26: fraction_at(448, range(-3, -11, -1)), 27: fraction_at(1088, range(-4, -11, -1)),
        28: fraction_at(224, range(-5, -11, -1)),
    }, low))

    # the same ties further down at M = 4: normal ties at n = -2..-6 (f = 3908 carries into
    # the next exponent), RNE_DIV128 ties in the subnormal range (n = -7..-10)
    rows.append(({
        0: score(4), 16: score(4),
        8: fraction_at(3092, range(-6, -1), 4), 10: fraction_at(3908, range(-6, -1), 4),
        12: fraction_at(358, range(-6, -1), 4), 28: fraction_at(3514, range(-6, -1), 4),
        9: fraction_at(64, range(-7, -11, -1), 4), 11: fraction_at(224, range(-7, -11, -1), 4),
        24: fraction_at(320, range(-7, -11, -1), 4), 25: fraction_at(1088, range(-7, -11, -1), 4),
        1: score(-5.5), 2: score(-6), 17: score(-14), 18: score(-13.5),
    }, low))

    # every score equal (1.5) in both key cubes
    rows.append(({key: score(1.5) for key in range(32)}, low))

    # Q row all NaN: every score is +0, every P is 1 (row filled in separately)
    rows.append(None)

    # rescale by 3
    rows.append(({0: score(0.75), 6: score(-0.5), 7: score(-2.25), 13: score(0.125),
                  18: score(3.5), 20: score(2), 22: score(1)}, low))

    # M jumps by 300: l and O flushed (delta_sat = 255)
    rows.append(({0: score(0), 8: score(-3), 18: score(300), 20: score(296)}, low))

    # O from subnormal V rescaled by 117: the smallest keeps exponent 1 (2^-126)
    rows.append(({4: score(0), 16: score(117)}, low))

    # the same with 118: 2^-9 flushes, 2^-8 and above keep
    rows.append(({4: score(0), 16: score(118)}, low))

    # O = +0 from V and -V with equal P in one key cube
    rows.append(({0: score(0), 1: score(0)}, low))

    # O = +0 from V in the first key cube and -V in the second
    rows.append(({0: score(0), 17: score(0)}, low))

    # 448 * 448 score, V of +-448
    rows.append(({5: score(200704.5), 21: score(200704)}, low))

    # -448 * 448 score, then a jump of 200744 in the second key cube
    rows.append(({5: score(-200704), 21: score(200704)}, low))

    # scores of +-2^-18 and +-2^-17: ceil gives 1 and 0
    rows.append(({8: score(Fraction(1, 2 ** 18)), 9: score(Fraction(-1, 2 ** 18)), 0: score(0),
                  24: score(Fraction(-1, 2 ** 17)), 25: score(Fraction(3, 2 ** 18))}, low))

    # sx ties: s * 4096 = k + 0.5
    rows.append(({
        8: score(Fraction(1, 2 ** 13)), 9: score(Fraction(3, 2 ** 13)),
        10: score(Fraction(-1, 2 ** 13)), 11: score(Fraction(-3, 2 ** 13)),
        12: score(Fraction(5, 2 ** 13)),
        24: score(1 + Fraction(1, 2 ** 13)), 25: score(1 + Fraction(3, 2 ** 13)),
        26: score(-1 - Fraction(1, 2 ** 13)), 27: score(Fraction(-5, 2 ** 13)),
        0: score(1), 16: score(-2),
    }, low))

    # RNE_FP32 ties of S: 2^24 + 1, 2^24 + 3, 2^25 + 2, 2^25 + 6 (units of 2^-18)
    rows.append(({
        8: ("score", 2 ** 24 + 1), 9: ("score", 2 ** 24 + 3), 10: ("score", -(2 ** 24 + 1)),
        11: ("score", 2 ** 24 - 1),
        24: ("score", 2 ** 25 + 2), 25: ("score", 2 ** 25 + 6), 26: ("score", 2 ** 25 + 3),
        27: ("score", 2 ** 25 + 1),
    }, low))

    # two keys with P = 1 whose V sum to 2 * (BF16 tie): every output is a tie
    rows.append(({6: score(0), 7: score(0)}, low))

    # all scores negative, M = -1
    rows.append(({0: score(-1.25), 1: score(-2), 6: score(-1), 7: score(-1.75),
                  18: score(-3.5), 20: score(-1.75), 22: score(-1.125)}, -44))

    # negative M (-50) then a rescale by 5
    rows.append(({0: score(-50), 6: score(-52.5), 7: score(-55), 18: score(-45), 20: score(-46.25)}, -96))

    # delta exactly 255
    rows.append(({0: score(0), 18: score(255)}, low))

    # V with NaN and +-448 at P = 0.5, then the all-NaN V key dominates after a rescale by 8
    rows.append(({0: score(0), 3: score(-1), 19: score(8)}, low))

    # many distinct P in both key cubes, rescale by 1
    spread = {}
    for k in range(16):
        spread[k] = score(Fraction(-5 * k, 8))
        spread[16 + k] = score(1 - Fraction(11 * k, 16))
    for key in (8, 9, 10, 11, 12, 24, 25, 26, 27, 28):
        spread[key] = near(-(key % 7) - 1, (key * 397) % 4096, 1 if key >= 16 else 0)
    del spread[5], spread[21]
    rows.append((spread, low))

    # subnormal V keys dominate in both key cubes
    rows.append(({4: score(0), 20: score(0)}, low))

    # every score equal (-2.75) in both key cubes
    rows.append(({key: score(-2.75) for key in range(32)}, low))

    # random quarter-step scores within a few units
    while len(rows) < 28:
        targets = {}
        for key in range(32):
            if key_class(key) in (BIG_POSITIVE, BIG_NEGATIVE):
                targets[key] = score(Fraction(generator.randint(-48, 8), 4))
            elif key_class(key) == UNIT:
                targets[key] = score(Fraction(generator.randint(-48, 16), 4))
            else:
                targets[key] = near(generator.randint(-9, 0), generator.randint(0, 4095), 2)
        rows.append((targets, low))
    return rows


def arith_volume(seed):
    """2x1x1 volume with crafted rows; each row's purpose is stated in arith_rows."""
    generator = random.Random(seed)
    solver = ScoreSolver()
    q_rows = []
    for entry in arith_rows(solver, generator):
        if entry is None:
            q_rows.append([alternate(0x7F, 0xFF, d) for d in range(HEAD_DIM)])
        else:
            q_rows.append(crafted_row(solver, *entry))

    # random Q rows against the crafted K
    while len(q_rows) < 2 * CUBE_ROWS:
        q_rows.append([random_code(generator, 2, 9, zero_rate=0.1, nan_rate=0.05) for _ in range(HEAD_DIM)])

    v_cube0, v_cube1 = crafted_values(generator)
    q_cubes = [token_cube(q_rows[:CUBE_ROWS]), token_cube(q_rows[CUBE_ROWS:])]
    k_cubes = [token_cube(crafted_keys(0)), token_cube(crafted_keys(1))]
    v_cubes = [value_cube(v_cube0), value_cube(v_cube1)]
    return q_cubes, k_cubes, v_cubes


def underflow_volume(seed):
    """2x1x1: O rescaled to about 2^-126 and divided by l = 2..9 gives BF16 subnormals."""
    generator = random.Random(seed)
    solver = ScoreSolver()

    # key cube 0: small V (subnormal or just above); key cube 1: V zero for keys 0..8
    v_cube0 = [
        [(d % 2) << 7 | generator.randint(1, 15) for d in range(HEAD_DIM)]
        for _ in range(CUBE_ROWS)
    ]
    v_cube1 = [[alternate(0x00, 0x80, d) for d in range(HEAD_DIM)] for _ in range(9)]
    v_cube1 += [[random_code(generator, 3, 10) for _ in range(HEAD_DIM)] for _ in range(7)]

    q_rows = []
    for row in range(2 * CUBE_ROWS):
        jump = 117 + row % 3
        targets = {row % 8: score(0)}
        for k in range(2 + row % 8):
            if key_class(16 + k) == UNIT:
                targets[16 + k] = score(jump)
        q_rows.append(crafted_row(solver, targets, -40))
    q_cubes = [token_cube(q_rows[:CUBE_ROWS]), token_cube(q_rows[CUBE_ROWS:])]
    k_cubes = [token_cube(crafted_keys(0)), token_cube(crafted_keys(1))]
    v_cubes = [value_cube(v_cube0), value_cube(v_cube1)]
    return q_cubes, k_cubes, v_cubes


# Case list: name -> (extent, seed, data generator)

CASES = {
    "workload": ((3, 3, 3), 101, lambda extent, seed: random_volume(extent, seed)),
    "x1y1z1": ((1, 1, 1), 201, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "x2y1z1": ((2, 1, 1), 202, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "x1y2z1": ((1, 2, 1), 203, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "x1y1z2": ((1, 1, 2), 204, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "x2y2z2": ((2, 2, 2), 205, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "x2y3z2": ((2, 3, 2), 206, lambda extent, seed: random_volume(extent, seed, 0.01)),
    "arith": ((2, 1, 1), 301, lambda extent, seed: arith_volume(seed)),
    "underflow": ((2, 1, 1), 302, lambda extent, seed: underflow_volume(seed)),
}


def flatten(cubes):
    return [word for cube in cubes for word in cube]


def make_case(name, out_directory):
    extent, seed, make_data = CASES[name]
    q_cubes, k_cubes, v_cubes = make_data(extent, seed)
    beats, request_words = run_walk(extent, q_cubes, k_cubes, v_cubes)
    header = "%s --case %s, seed %d" % (GENERATOR, name, seed)
    write_case(
        os.path.join(out_directory, name), header, extent,
        flatten(q_cubes), flatten(k_cubes), flatten(v_cubes), beats, request_words,
    )
    return len(beats), len(request_words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--case", action="append", choices=sorted(CASES), help="case to write (repeatable)")
    choice.add_argument("--all", action="store_true", help="write every case")
    choice.add_argument("--list", action="store_true", help="print the case names with their extents")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"),
                        help="output folder (default: tests/cases)")
    arguments = parser.parse_args()
    if arguments.list:
        for name, (extent, seed, _) in CASES.items():
            print("%-10s %dx%dx%d seed %d" % (name, extent[0], extent[1], extent[2], seed))
        return
    names = list(CASES) if arguments.all else arguments.case
    for name in names:
        beats, request_count = make_case(name, arguments.out)
        print("%-10s %5d beats %4d requests" % (name, beats, request_count))


if __name__ == "__main__":
    main()
