"""Vectors for the qk_array, softmax and qk_array-to-softmax unit benches."""

import argparse
import os
import random
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
sys.path.insert(0, MODEL)

import unit_vectors  # noqa: E402
from seguidilla import (  # noqa: E402
    exp_lane,
    fp32_ceil,
    fp32_from_float,
    l_update,
    row_sum,
    running_maximum,
    score_fixed,
    score_round,
    score_sum,
)

KEYS = 16
NAN_CODES = (0x7F, 0xFF)
MAX_CODES = (0x7E, 0xFE)
ONE = fp32_from_float(1.0)


def unpack(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def model_tests(unit, count, seed):
    """Tests of one unit from the model's unit vector printer, as lists of integers."""
    return [[int(field, 16) for field in line.split()] for line in unit_vectors.vector_lines(unit, count, seed)]


def word_hex(data):
    """32 bytes, byte i in bits [8i+7:8i], as 64 hex digits."""
    return bytes(reversed(data)).hex()


def control_word(row, first, last, gap=0, preload=False):
    """[3:0] row, [4] first key cube, [5] last key cube, [15:8] idle cycles before the
    row, [16] the bench writes M_old and l_old into the row's state first."""
    return row | (int(first) << 4) | (int(last) << 5) | (gap << 8) | (int(preload) << 16)


# Score rows

def power_of_two_code(rng):
    """A code whose significand is a power of two (exact, tie-prone sums)."""
    if rng.random() < 0.3:
        code = rng.choice((1, 2, 4))
    else:
        code = rng.randrange(1, 16) << 3
    return code | (rng.getrandbits(1) << 7)


def small_normal_code(rng):
    exponent = rng.randrange(3, 10)
    return (rng.getrandbits(1) << 7) | (exponent << 3) | rng.randrange(8)


def vector_of(kind, rng):
    if kind == "uniform":
        return [rng.randrange(256) for _ in range(64)]
    if kind == "normal":
        return [small_normal_code(rng) for _ in range(64)]
    if kind == "sparse":
        values = [0] * 64
        for _ in range(rng.randrange(1, 6)):
            values[rng.randrange(64)] = power_of_two_code(rng)
        if rng.random() < 0.5:
            values[rng.randrange(64)] = rng.randrange(256)
        return values
    choice = rng.randrange(6)
    if choice == 0:
        return [MAX_CODES[0]] * 64
    if choice == 1:
        return [rng.choice(MAX_CODES) for _ in range(64)]
    if choice == 2:
        return [rng.choice(NAN_CODES) for _ in range(64)]
    if choice == 3:
        return [rng.randrange(8) | (rng.getrandbits(1) << 7) for _ in range(64)]
    if choice == 4:
        return [0x00 if rng.random() < 0.5 else 0x80 for _ in range(64)]
    return [rng.choice((0x7E, 0xFE, 0x7F, 0x00, 0x01, 0x81, 0x08, 0x38)) for _ in range(64)]


def random_rows(rng, count):
    """Q row and 16 keys per row: uniform codes, small normals, sparse powers of two, extremes."""
    rows = []
    for _ in range(count):
        kind = rng.choice(("uniform", "normal", "sparse", "extreme"))
        if kind == "sparse":
            query = [power_of_two_code(rng) if rng.random() < 0.7 else rng.randrange(256) for _ in range(64)]
        else:
            query = vector_of(kind, rng)
        keys = []
        for _ in range(KEYS):
            key_kind = kind if rng.random() < 0.8 else rng.choice(("uniform", "normal", "sparse", "extreme"))
            keys.append(vector_of(key_kind, rng))
        rows.append((query, keys))
    return rows


def model_score_rows(count, seed):
    """Each model score test as a row: its Q against its K and the next 15 tests' K."""
    tests = model_tests("score", count, seed)
    queries = [unpack(test[0], 8, 64) for test in tests]
    keys = [unpack(test[1], 8, 64) for test in tests]
    rows = []
    for index, test in enumerate(tests):
        if score_round(score_sum(queries[index], keys[index])) != test[3]:
            raise ValueError("model score test %d disagrees with the model functions" % index)
        rows.append((queries[index], [keys[(index + key) % len(tests)] for key in range(KEYS)]))
    return rows


def crafted_rows():
    """Sums of 2^41 and more whose rounding depends on the lowest bits alone."""
    big = [(0x7E, 0x7E)] * 41 + [(0x7C, 0x7D)]               # (41 * 196 + 156) << 28 = 2^41
    half = [(0x30, 0x38)]                                    # 2^17, the round bit
    lsb = [(0x38, 0x40)]                                     # 2^18, the lowest kept bit
    one = [(0x01, 0x01)]                                     # 1, the lowest sticky bit
    sums = (big + half + one, big + half, big + lsb + half, big + one)
    rows = []
    for terms in sums:
        for sign in (0x00, 0x80):
            query = [0] * 64
            key = [0] * 64
            for dimension, (q_code, k_code) in enumerate(terms):
                query[dimension] = q_code | sign
                key[dimension] = k_code
            rows.append((query, [key] * KEYS))
    return rows


def product_rows():
    """Every pair of codes once: row a holds Q = a in all dimensions, key k one nonzero byte."""
    rows = []
    for a in range(256):
        for block in range(16):
            keys = []
            for index in range(KEYS):
                b = 16 * block + index
                key = [0] * 64
                key[(a + b) % 64] = b
                keys.append(key)
            rows.append(([a] * 64, keys))
    return rows


def write_qk(path, rows, rng):
    """qk_records.hex: per row a control word, Q words 0 and 1, K words 0..31;
    qk_scores.hex: per key the FP32 score."""
    records = []
    scores = []
    for number, (query, keys) in enumerate(rows):
        gap = rng.choice((0, 1, 2, 7)) if rng.random() < 0.1 else 0
        control = control_word(number % 16, rng.getrandbits(1), rng.getrandbits(1), gap)
        records.append("%064x" % control)
        records.append(word_hex(query[:32]))
        records.append(word_hex(query[32:]))
        for key in keys:
            records.append(word_hex(key[:32]))
            records.append(word_hex(key[32:]))
            scores.append("%08x" % score_round(score_sum(query, key)))
    write_lines(path, "qk_records.hex", records)
    write_lines(path, "qk_scores.hex", scores)
    return len(rows)


# Softmax rows: (row, first, last, scores, M_old, l_old, preload) with expected results

class SoftmaxRow:
    def __init__(self, row, first, last, scores, maximum_old=0, l_old=0, preload=False):
        self.row = row
        self.first = first
        self.last = last
        self.scores = scores
        self.maximum_old = maximum_old
        self.l_old = l_old
        self.preload = preload


def model_softmax_rows(count, seed):
    """Model softmax tests; rows after the first key cube start from the test's M_old and l_old."""
    rows = []
    for test in model_tests("softmax", count, seed):
        first = bool(test[0])
        scores = unpack(test[3], 32, KEYS)
        row = SoftmaxRow(len(rows) % 16, first, True, scores, signed(test[1], 27), test[2], not first)
        row.expected = (unpack(test[7], 8, KEYS), signed(test[5], 27), test[6], test[9])
        rows.append(row)
    return rows


def model_exp_rows(count, seed):
    """Model exponent tests: 16 copies of the score against M_old = M_new, l_old = 1."""
    rows = []
    for test in model_tests("exp", count, seed):
        score = test[0]
        maximum = signed(test[1], 27)
        if fp32_ceil(score) > maximum:
            raise ValueError("exponent test with a score above its maximum")
        row = SoftmaxRow(len(rows) % 16, False, True, [score] * KEYS, maximum, ONE, True)
        codes = [test[3]] * KEYS
        row.expected = (codes, maximum, 0, l_update(ONE, 0, row_sum(codes), False))
        rows.append(row)
    return rows


def random_score_sum(rng, centre, style):
    """An exact dot product S (|S| < 2^42) near centre (in units of 2^-18)."""
    limit = (1 << 42) - 1
    if style == "spread":
        value = centre + rng.randrange(-(12 << 18), 1 << 18)
    elif style == "fine":
        # within a few units of the lane boundaries x = -11, -10, -9.5, -7, -6, 0
        offset = rng.choice((-10 << 18, -(19 << 17), -(11 << 18), -(6 << 18), -(7 << 18), 0, -(1 << 18)))
        value = centre + offset + rng.randrange(-96, 97)
    elif style == "wide":
        value = rng.randrange(-limit, limit + 1) >> rng.randrange(0, 42)
    else:
        value = centre - rng.randrange(0, 1 << rng.randrange(1, 42))
    return max(-limit, min(limit, value))


def random_softmax_rows(rng, queries):
    """Queries of 1 to 7 key cubes with rising, falling and jumping maxima."""
    rows = []
    for _ in range(queries):
        cube_count = rng.randrange(1, 8)
        centre = rng.randrange(-(1 << 41), 1 << 41) >> rng.randrange(0, 40)
        centres = [centre] * 16
        for cube in range(cube_count):
            for row in range(16):
                style = rng.choice(("spread", "fine", "wide", "tail"))
                jump = rng.random()
                if jump < 0.1:
                    centres[row] += rng.randrange(0, 1 << 40) >> rng.randrange(0, 30)
                elif jump < 0.2:
                    centres[row] -= rng.randrange(0, 1 << 40) >> rng.randrange(0, 30)
                elif jump < 0.6:
                    # moderate rise of the maximum: deltas of 1 to 40
                    centres[row] += rng.randrange(0, 40 << 18)
                centres[row] = max(-(1 << 41), min((1 << 41), centres[row]))
                sums = [random_score_sum(rng, centres[row], style) for _ in range(KEYS)]
                if rng.random() < 0.05:
                    sums = [0] * KEYS
                rows.append(SoftmaxRow(row, cube == 0, cube == cube_count - 1, [score_round(total) for total in sums]))
    return rows


def sweep_rows(maximum, tie):
    """Every x = sx - M * 4096 in [-12 * 4096, 0] once, with key 0 at s = M.

    With tie set, s * 4096 lies halfway between x - 1 and x, so RNE picks the even one."""
    points = list(range(-12 * 4096, 1))
    rows = []
    for start in range(0, len(points), 15):
        sums = [maximum << 18]
        for x in points[start:start + 15]:
            sums.append((((maximum << 12) + x) << 6) - (32 if tie else 0))
        while len(sums) < KEYS:
            sums.append(maximum << 18)
        rows.append(SoftmaxRow(len(rows) % 16, True, True, [score_round(total) for total in sums]))
    return rows


def expected_row(row, state_maximum, state_l):
    """(P codes, M_new, delta_sat, l_new) from the model functions, updating the row state."""
    if row.preload:
        state_maximum[row.row] = row.maximum_old
        state_l[row.row] = row.l_old
    cube_max = max(fp32_ceil(score) for score in row.scores)
    maximum_new, _, delta_sat = running_maximum(state_maximum[row.row], cube_max, row.first)
    codes = [exp_lane(score_fixed(score), maximum_new) for score in row.scores]
    l_new = l_update(state_l[row.row], delta_sat, row_sum(codes), row.first)
    state_maximum[row.row] = maximum_new
    state_l[row.row] = l_new
    return codes, maximum_new, delta_sat, l_new


def expected_lines(row, result):
    codes, maximum_new, delta_sat, l_new = result
    vector = sum(code << (8 * key) for key, code in enumerate(codes))
    fields = delta_sat | (int(row.first) << 8) | (row.row << 12) | (l_new << 32) | ((maximum_new & 0x7FFFFFF) << 64)
    return ["%032x" % vector, "%032x" % fields]


def write_softmax(path, rows, rng):
    """softmax_scores.hex: per row a control word, 16 scores, M_old, l_old;
    softmax_expected.hex: per row the P vector, then M_new, l_new, row, first and
    delta_sat in bits [90:64], [63:32], [15:12], [8], [7:0]."""
    state_maximum = [0] * 16
    state_l = [0] * 16
    inputs = []
    expected = []
    for row in rows:
        gap = rng.choice((0, 1, 3, 9)) if rng.random() < 0.2 else 0
        inputs.append("%08x" % control_word(row.row, row.first, row.last, gap, row.preload))
        inputs.extend("%08x" % score for score in row.scores)
        inputs.append("%08x" % (row.maximum_old & 0xFFFFFFFF))
        inputs.append("%08x" % row.l_old)
        result = expected_row(row, state_maximum, state_l)
        if hasattr(row, "expected") and row.expected != result:
            raise ValueError("model unit test disagrees with the model functions")
        expected.extend(expected_lines(row, result))
    write_lines(path, "softmax_scores.hex", inputs)
    write_lines(path, "softmax_expected.hex", expected)
    return len(rows)


# Chain rows: Q and K cubes of random queries

def chain_code(rng, scale):
    """A query or key byte of moderate magnitude, sometimes a special code."""
    if rng.random() < 0.03:
        return rng.choice((0x7F, 0xFF, 0x7E, 0xFE, 0x00, 0x80, 0x01, 0x81))
    exponent = max(0, min(15, scale + rng.randrange(-2, 3)))
    mantissa = rng.randrange(8)
    if exponent == 15 and mantissa == 7:
        mantissa = 6
    return (rng.getrandbits(1) << 7) | (exponent << 3) | mantissa


def write_chain(path, rng, queries):
    """chain_records.hex as qk_records.hex, rows in key-cube order per query;
    chain_expected.hex as softmax_expected.hex."""
    records = []
    expected = []
    state_maximum = [0] * 16
    state_l = [0] * 16
    for _ in range(queries):
        scale = rng.randrange(2, 9)
        query_cube = [[chain_code(rng, scale) for _ in range(64)] for _ in range(16)]
        cube_count = rng.randrange(1, 6)
        for cube in range(cube_count):
            key_cube = [[chain_code(rng, scale) for _ in range(64)] for _ in range(KEYS)]
            for row_index in range(16):
                gap = rng.choice((1, 2, 7, 40)) if rng.random() < 0.1 else 0
                row = SoftmaxRow(row_index, cube == 0, cube == cube_count - 1,
                                 [score_round(score_sum(query_cube[row_index], key)) for key in key_cube])
                records.append("%064x" % control_word(row.row, row.first, row.last, gap))
                records.append(word_hex(query_cube[row_index][:32]))
                records.append(word_hex(query_cube[row_index][32:]))
                for key in key_cube:
                    records.append(word_hex(key[:32]))
                    records.append(word_hex(key[32:]))
                expected.extend(expected_lines(row, expected_row(row, state_maximum, state_l)))
    write_lines(path, "chain_records.hex", records)
    write_lines(path, "chain_expected.hex", expected)
    return len(expected) // 2


def write_lines(path, name, lines):
    with open(os.path.join(path, name), "w") as handle:
        handle.write("// make_vectors.py\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model-tests", type=int, default=2000, help="random tests per model unit")
    parser.add_argument("--qk-rows", type=int, default=1000, help="further random score rows")
    parser.add_argument("--products", action="store_true", help="add every pair of codes")
    parser.add_argument("--queries", type=int, default=200, help="random softmax queries")
    parser.add_argument("--sweep", action="store_true", help="add exponent lane sweeps")
    parser.add_argument("--chain-queries", type=int, default=40)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    qk_rows = model_score_rows(arguments.model_tests, arguments.seed) + crafted_rows()
    qk_rows += random_rows(rng, arguments.qk_rows)
    if arguments.products:
        qk_rows += product_rows()
    qk_count = write_qk(arguments.out, qk_rows, rng)

    # Single rows take consecutive row numbers, as the sequencer issues them, and are
    # padded to whole key cubes before the random queries
    softmax_list = model_softmax_rows(arguments.model_tests, arguments.seed)
    softmax_list += model_exp_rows(arguments.model_tests, arguments.seed)
    if arguments.sweep:
        softmax_list += sweep_rows(0, False) + sweep_rows(3, True) + sweep_rows(-1000, False)
    while len(softmax_list) % 16:
        softmax_list.append(SoftmaxRow(0, True, True, [0] * KEYS))
    for number, row in enumerate(softmax_list):
        row.row = number % 16
    softmax_list += random_softmax_rows(rng, arguments.queries)
    softmax_count = write_softmax(arguments.out, softmax_list, rng)

    chain_count = write_chain(arguments.out, rng, arguments.chain_queries)
    with open(os.path.join(arguments.out, "counts"), "w") as handle:
        handle.write("%d %d %d\n" % (qk_count, softmax_count, chain_count))
    print("qk rows %d, softmax rows %d, chain rows %d" % (qk_count, softmax_count, chain_count))


if __name__ == "__main__":
    main()
