"""Vectors for the output-path unit benches (fp32_acc, bf16_divider, PV chain), from the model."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from seguidilla import normalize, o_update, pv_sum  # noqa: E402

HEAD_DIM = 64
ROWS = 16
WORDS = 32
P_ONE = 0x38
NAN_CODES = (0x7F, 0xFF)


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_fp32(rng, exponent_low, exponent_high, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    exponent = rng.randint(exponent_low, exponent_high)
    fraction = rng.getrandbits(23)
    shape = rng.random()
    if shape < 0.15:
        fraction = 0
    elif shape < 0.3:
        fraction = (1 << 23) - 1
    elif shape < 0.45:
        fraction &= ~((1 << rng.randrange(24)) - 1)
    return (sign << 31) | (exponent << 23) | fraction


def random_sum(rng):
    """SV in units of 2^-18, |SV| < 2^31, biased toward few significant bits."""
    shape = rng.random()
    if shape < 0.1:
        return 0
    if shape < 0.2:
        return rng.choice((1, -1, 2, -2, 3, -3))
    if shape < 0.5:
        value = rng.getrandbits(rng.randint(1, 8)) << rng.randrange(0, 23)
    else:
        value = rng.getrandbits(rng.randint(1, 30))
    if rng.getrandbits(1):
        value = -value
    return max(min(value, (1 << 31) - 1), -(1 << 31) + 1)


def acc_case(rng):
    """(old_zero, old_bits, shift, sum) for fp32_acc."""
    kind = rng.random()
    first = rng.random() < 0.05
    shift = rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(256), rng.randrange(32)))
    if kind < 0.35:
        old = random_fp32(rng, 100, 144)
        return first, old, shift, random_sum(rng)
    if kind < 0.5:
        # cancellation: the sum removes the old value exactly or nearly
        old = random_fp32(rng, 132, 144)
        sign, exponent, fraction = old >> 31, (old >> 23) & 255, old & 0x7FFFFF
        shift = rng.choice((0, 0, rng.randrange(exponent - 131)))
        scaled = exponent - shift
        units = ((1 << 23) | fraction) << (scaled - 132)
        value = -units if sign == 0 else units
        value += rng.choice((0, 0, 1, -1, rng.randrange(-300, 300)))
        if abs(value) >= 1 << 31:
            value = 0
        return False, old, shift, value
    if kind < 0.65:
        # ties: the sum adds exactly half a unit in the last place of the old value
        exponent = rng.randint(133, 144)
        old = random_fp32(rng, exponent, exponent)
        half_ulp = 1 << (exponent - 133)
        value = half_ulp * rng.choice((1, -1, 3, -3, 5, 2 * rng.randrange(64) + 1))
        return False, old, 0, value
    if kind < 0.8:
        # old value below the window: tiny old values against small sums
        old = random_fp32(rng, 1, 110)
        return False, old, rng.choice((0, 0, rng.randrange(8))), rng.choice((0, 1, -1, 2, -2, random_sum(rng)))
    if kind < 0.9:
        # old value just below one unit of the sum
        exponent = rng.randint(100, 127)
        old = random_fp32(rng, exponent, exponent)
        return False, old, 0, rng.choice((1, -1, 2, -2, 0))
    # flush boundary: the shift equals or nearly equals the exponent
    old = random_fp32(rng, 1, 144)
    exponent = (old >> 23) & 255
    shift = min(255, max(0, exponent + rng.choice((-2, -1, 0, 1, 5))))
    return False, old, shift, random_sum(rng)


def write_acc(path, count, rng):
    with open(path, "w") as out:
        out.write("// old_zero old_value shift sum expected\n")
        for _ in range(count):
            first, old, shift, value = acc_case(rng)
            expected = o_update(old, shift, value, first)
            out.write("%01x%08x%02x%08x%08x\n" % (int(first), old, shift, value & 0xFFFFFFFF, expected))


def div_case(rng):
    """(dividend, divisor) for bf16_divider."""
    divisor = random_fp32(rng, 126, 135, sign=0)
    if fp32_bits_value(divisor) > 432.0:
        divisor = fp32_bits(432.0)
    kind = rng.random()
    if kind < 0.05:
        return 0, divisor
    if kind < 0.4:
        return random_fp32(rng, 90, 144), divisor
    if kind < 0.7:
        # ties: the quotient's significand has exactly nine bits, the last one set
        half_way = ((rng.getrandbits(7) | 0x80) << 1) | 1
        product = ((1 << 23) | (divisor & 0x7FFFFF)) * half_way
        while product >= 1 << 24 and not product & 1:
            product >>= 1
        if product >= 1 << 24:
            return random_fp32(rng, 90, 144), divisor
        while product < 1 << 23:
            product <<= 1
        exponent = rng.randint(1, 144)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | (product & 0x7FFFFF), divisor
    if kind < 0.85:
        # equal significands and neighbours
        fraction = (divisor & 0x7FFFFF) + rng.choice((0, 1, -1, 2, -2))
        fraction &= 0x7FFFFF
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 144) << 23) | fraction, divisor
    # results near and below the BF16 normal range
    return random_fp32(rng, 1, 12), divisor


def fp32_bits_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def write_div(path, count, rng):
    with open(path, "w") as out:
        out.write("// dividend divisor expected, as the model's normalizer vectors\n")
        for _ in range(count):
            dividend, divisor = div_case(rng)
            expected = normalize(dividend, divisor)
            out.write("%08x %08x %04x\n" % (dividend, divisor, expected))


# PV chain: rows of key cubes for a sequence of queries

def p_vector(rng, mode):
    if mode == "zero":
        return [0] * 16
    codes = []
    for _ in range(16):
        choice = rng.random()
        if choice < 0.15:
            codes.append(0)
        elif choice < 0.25:
            codes.append(P_ONE)
        elif choice < 0.4:
            codes.append(rng.randrange(1, 8))
        else:
            codes.append(rng.randrange(0, P_ONE + 1))
    return codes


def v_cube(rng, mode):
    """32 words of 32 bytes; word j: bytes 0..15 dimension 2j, bytes 16..31 dimension 2j+1."""
    words = []
    for _ in range(WORDS):
        data = []
        for _ in range(32):
            choice = rng.random()
            if mode == "small" or choice < 0.1:
                data.append(rng.choice((0, 1, 2, 0x81, 0x82, 3, 0x83)))
            elif choice < 0.15:
                data.append(rng.choice(NAN_CODES))
            elif choice < 0.2:
                data.append(rng.choice((0x7E, 0xFE)))
            else:
                data.append(rng.randrange(256))
        words.append(data)
    return words


def v_column(words, dimension):
    data = words[dimension // 2]
    offset = 16 * (dimension % 2)
    return data[offset:offset + 16]


def word_hex(data):
    return bytes(reversed(data)).hex()


def random_row_sum(rng):
    while True:
        value = random_fp32(rng, 126, 135, sign=0)
        if fp32_bits_value(value) <= 432.0:
            return value


def write_chain(directory, queries, rng):
    rows_out = []
    v_out = []
    l_out = []
    writes = []
    beats = []
    for query in range(queries):
        cubes = rng.choice((1, 2, 3, 5, 8))
        o_rows = [[0] * HEAD_DIM for _ in range(ROWS)]
        for cube in range(cubes):
            first = cube == 0
            last = cube == cubes - 1
            cube_mode = rng.choice(("wide", "wide", "small"))
            words = v_cube(rng, cube_mode)
            for row in range(ROWS):
                if first:
                    delta = 0
                else:
                    delta = rng.choice((0, 0, 0, 1, 2, 5, 17, rng.randrange(256), 255))
                mode = "zero" if rng.random() < 0.03 else "random"
                p_codes = p_vector(rng, mode)
                o_new = [
                    o_update(o_rows[row][d], delta, pv_sum(p_codes, v_column(words, d)), first)
                    for d in range(HEAD_DIM)
                ]
                o_rows[row] = o_new
                for word in range(16):
                    value = 0
                    for j in range(4):
                        value |= o_new[4 * word + j] << (32 * j)
                    writes.append("%02x%032x" % (16 * row + word, value))
                flags = int(first) | (int(last) << 1) | (int(query == 0) << 2)
                rows_out.append("%02x%02x%02x%s" % (flags, delta, row, word_hex(p_codes)))
                v_out.extend(word_hex(w) for w in words)
                if last:
                    row_sum = random_row_sum(rng)
                    out = [normalize(o, row_sum) for o in o_new]
                    for beat in range(8):
                        value = 0
                        for lane in range(8):
                            value |= out[8 * beat + lane] << (16 * lane)
                        beats.append("%032x" % value)
                else:
                    row_sum = random_row_sum(rng)
                l_out.append("%08x" % row_sum)

    def dump(name, lines):
        with open(os.path.join(directory, name), "w") as out:
            out.write("\n".join(lines) + "\n")

    dump("rows.hex", rows_out)
    dump("v.hex", v_out)
    dump("l.hex", l_out)
    dump("writes.hex", writes)
    dump("beats.hex", beats)
    dump("counts.hex", ["%08x" % len(rows_out), "%08x" % len(beats), "%08x" % queries])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--acc", type=int, default=200000)
    parser.add_argument("--div", type=int, default=200000)
    parser.add_argument("--queries", type=int, default=12)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    write_acc(os.path.join(args.directory, "acc.hex"), args.acc, rng)
    write_div(os.path.join(args.directory, "div.hex"), args.div, rng)
    write_chain(args.directory, args.queries, rng)


if __name__ == "__main__":
    main()
