import random
from fractions import Fraction

from seguidilla import (
    e4m3_round,
    e4m3_to_fraction,
    fp32_to_fraction,
    round_rational,
    run_walk,
)
from seguidilla.reference import DecodedCube, query_row

BF16_ONE = 0x3F80


def pack_bytes(values):
    return int.from_bytes(bytes(values), "little")


def token_cube(rows):
    """16 rows of 64 codes to 32 words."""
    words = []
    for row in rows:
        words.append(pack_bytes(row[:32]))
        words.append(pack_bytes(row[32:]))
    return words


def value_cube(keys):
    """V[k][d] codes to 32 transposed words."""
    words = []
    for word in range(32):
        low = [keys[key][2 * word] for key in range(16)]
        high = [keys[key][2 * word + 1] for key in range(16)]
        words.append(pack_bytes(low + high))
    return words


def beat_lanes(beats):
    return [(beat >> (16 * lane)) & 0xFFFF for beat in beats for lane in range(8)]


def test_uniform_attention_gives_the_mean():
    q_words = token_cube([[0x7F if d % 2 else 0x00 for d in range(64)]] * 16)
    k_words = token_cube([[0x38] * 64] * 16)
    v_words = value_cube([[0x38] * 64] * 16)
    beats, request_words = run_walk((1, 1, 1), [q_words], [k_words], [v_words])
    assert len(beats) == 128
    assert beat_lanes(beats) == [BF16_ONE] * 1024
    assert request_words == [0x00000000, 0x01000000, 0x02000000]


def test_powers_of_two_row():
    # score of key k is -k, so P = 2^-k for k <= 9 and 0 from k = 10 (tie at -10);
    # l = 2 - 2^-9 and V picks P of key d % 16, so out = 2^-k * 512/1023 -> 2^-(k+1)
    q_row = [0x38] + [0x00] * 63
    k_rows = [[e4m3_round(Fraction(-key))] + [0x00] * 63 for key in range(16)]
    v_keys = [[0x38 if d % 16 == key else 0x00 for d in range(64)] for key in range(16)]
    beats, _ = run_walk((1, 1, 1), [token_cube([q_row] * 16)], [token_cube(k_rows)], [value_cube(v_keys)])
    expected = [((126 - d % 16) << 7) if d % 16 <= 9 else 0 for d in range(64)]
    assert beat_lanes(beats) == expected * 16


# Independent evaluation from exact fractions

def slow_row(q_codes, key_cubes):
    """One row from exact fractions and generic rounding; key_cubes = [(K codes, V codes)]."""
    fp32 = dict(precision=24, bias=127, exponent_max=254)
    maximum = None
    l_value = None
    o_values = None
    for k_rows, v_rows in key_cubes:
        scores = []
        for k_row in k_rows:
            exact = sum(e4m3_to_fraction(q) * e4m3_to_fraction(k) for q, k in zip(q_codes, k_row))
            scores.append(fp32_to_fraction(round_rational(exact, **fp32)))
        cube_max = max(-((-score.numerator) // score.denominator) for score in scores)
        if maximum is None:
            maximum_new, delta = cube_max, 0
        else:
            maximum_new = max(maximum, cube_max)
            delta = maximum_new - maximum
        maximum = maximum_new
        p_values = []
        for score in scores:
            sx = score * 4096
            floor = sx.numerator // sx.denominator
            remainder = sx - floor
            if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor % 2):
                floor += 1
            x = floor - maximum * 4096
            power, fraction = divmod(x, 4096)
            if power <= -11:
                p_values.append(Fraction(0))
                continue
            table = [round(2 ** 14 * 2 ** (index / 32)) for index in range(33)]
            index, step = divmod(fraction, 128)
            slope = table[index + 1] - table[index]
            interpolation = Fraction(slope * step, 128)
            rounded = int(interpolation)
            if interpolation - rounded > Fraction(1, 2) or (interpolation - rounded == Fraction(1, 2) and rounded % 2):
                rounded += 1
            mantissa = table[index] + rounded
            p_values.append(e4m3_to_fraction(e4m3_round(Fraction(mantissa) * Fraction(2) ** (power - 14))))

        def scaled(value):
            if value == 0:
                return Fraction(0)
            exponent = value.numerator.bit_length() - value.denominator.bit_length()
            if abs(value) < Fraction(2) ** exponent:
                exponent -= 1
            if exponent + 127 - min(delta, 255) < 1:
                return Fraction(0)
            return value / Fraction(2) ** delta

        sums = [sum(p * e4m3_to_fraction(v_row[d]) for p, v_row in zip(p_values, v_rows)) for d in range(64)]
        if l_value is None:
            l_value = fp32_to_fraction(round_rational(sum(p_values), **fp32))
            o_values = [fp32_to_fraction(round_rational(value, **fp32)) for value in sums]
        else:
            l_value = fp32_to_fraction(round_rational(scaled(l_value) + sum(p_values), **fp32))
            o_values = [fp32_to_fraction(round_rational(scaled(o) + value, **fp32)) for o, value in zip(o_values, sums)]
    return l_value, o_values


def random_code(generator, low_exponent, high_exponent):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice((0x00, 0x80, 0x7F, 0xFF))
    exponent = generator.randint(low_exponent, high_exponent)
    return generator.randint(0, 1) << 7 | exponent << 3 | generator.randint(0, 7 if exponent < 15 else 6)


def test_fast_row_matches_exact_evaluation():
    generator = random.Random(11)
    for trial in range(12):
        low, high = ((2, 6), (4, 7), (5, 8), (0, 10))[trial % 4]
        q_codes = [random_code(generator, low, high) for _ in range(64)]
        cubes = []
        for _ in range(3):
            k_rows = [[random_code(generator, low, high) for _ in range(64)] for _ in range(16)]
            v_rows = [[random_code(generator, 0, 15) for _ in range(64)] for _ in range(16)]
            cubes.append((k_rows, v_rows))
        decoded = []
        for k_rows, v_rows in cubes:
            cube = DecodedCube([0] * 32, token_cube(k_rows), value_cube(v_rows))
            decoded.append(cube)
        q_units = DecodedCube(token_cube([q_codes] * 16), [0] * 32, [0] * 32).q[0]
        o_bits, l_bits = query_row(q_units, decoded)
        l_value, o_values = slow_row(q_codes, cubes)
        assert fp32_to_fraction(l_bits) == l_value
        assert [fp32_to_fraction(bits) for bits in o_bits] == o_values
