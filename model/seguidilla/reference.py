"""Block-level reference: result beats and request words of a whole walk."""

from operator import mul

from .arith import (
    E4M3_UNITS,
    cube_maximum,
    exp_lane,
    fp32_ceil,
    l_update,
    normalize,
    o_update,
    running_maximum,
    score_fixed,
    score_round,
)
from .walk import cube_index, key_order, requests, serpentine

CUBE_WORDS = 32
CUBE_ROWS = 16
HEAD_DIM = 64
BEATS_PER_ROW = 8


def word_bytes(word):
    """Bytes of a 256-bit word, byte i = bits [8i+7:8i]."""
    return word.to_bytes(32, "little")


def split_cubes(words):
    """Flat word list (hex-file order) to a list of 32-word cubes."""
    if len(words) % CUBE_WORDS:
        raise ValueError("word count %d is not a whole number of cubes" % len(words))
    return [list(words[start:start + CUBE_WORDS]) for start in range(0, len(words), CUBE_WORDS)]


def token_bytes(cube_words):
    """Q or K cube to 16 rows of 64 codes."""
    rows = []
    for row in range(CUBE_ROWS):
        rows.append(word_bytes(cube_words[2 * row]) + word_bytes(cube_words[2 * row + 1]))
    return rows


def value_bytes(cube_words):
    """Transposed V cube to 16 keys of 64 codes, V[k][d]."""
    keys = [bytearray(HEAD_DIM) for _ in range(CUBE_ROWS)]
    for word in range(CUBE_WORDS):
        data = word_bytes(cube_words[word])
        for key in range(CUBE_ROWS):
            keys[key][2 * word] = data[key]
            keys[key][2 * word + 1] = data[16 + key]
    return [bytes(key) for key in keys]


def units(codes):
    return [E4M3_UNITS[code] for code in codes]


class DecodedCube:
    """Q, K and V of one cube as integers in units of 2^-9."""

    def __init__(self, q_words, k_words, v_words):
        self.q = [units(row) for row in token_bytes(q_words)]
        self.k = [units(row) for row in token_bytes(k_words)]
        self.v = [units(key) for key in value_bytes(v_words)]


def query_row(q_row, key_cubes, trace=None):
    """One query row against its key cubes in order; returns (O, l) as FP32 patterns."""
    maximum = 0
    l_bits = 0
    o_bits = [0] * HEAD_DIM
    for position, cube in enumerate(key_cubes):
        first = position == 0

        # scores
        scores = [score_round(sum(map(mul, q_row, key))) for key in cube.k]

        # running maximum
        ceilings = [fp32_ceil(score) for score in scores]
        maximum, delta, delta_sat = running_maximum(maximum, cube_maximum(ceilings), first)

        # exponent lanes and row sum
        p_codes = [exp_lane(score_fixed(score), maximum) for score in scores]
        p_values = [E4M3_UNITS[code] for code in p_codes]
        sp = sum(p_values)
        l_bits = l_update(l_bits, delta_sat, sp, first)

        # P times V
        sv = [0] * HEAD_DIM
        for p_value, v_key in zip(p_values, cube.v):
            if p_value:
                sv = [total + p_value * v for total, v in zip(sv, v_key)]
        o_bits = [o_update(old, delta_sat, value, first) for old, value in zip(o_bits, sv)]

        if trace is not None:
            trace(dict(
                position=position, scores=scores, ceilings=ceilings, maximum=maximum,
                delta=delta, delta_sat=delta_sat, p=p_codes, sp=sp, l=l_bits, sv=sv, o=o_bits,
            ))
    return o_bits, l_bits


def row_beats(o_bits, l_bits):
    """Normalized row as eight 128-bit beats."""
    out = [normalize(o, l_bits) for o in o_bits]
    beats = []
    for beat in range(BEATS_PER_ROW):
        value = 0
        for lane in range(8):
            value |= out[8 * beat + lane] << (16 * lane)
        beats.append(value)
    return beats


def run_walk(extent, q_cubes, k_cubes, v_cubes, trace=None):
    """Result beats and request words of a walk over extent (X, Y, Z).

    q_cubes, k_cubes, v_cubes are indexed by the linear cube index and hold 32
    words of 256 bits each.  trace, if given, is called for every query row
    and key cube with the intermediate values (keys query, row, key_cube added).
    """
    order = serpentine(extent)
    decoded = {}

    def cube_at(position):
        index = cube_index(position, extent)
        if index not in decoded:
            decoded[index] = DecodedCube(q_cubes[index], k_cubes[index], v_cubes[index])
        return decoded[index]

    beats = []
    for query_number, position in enumerate(order):
        keys = key_order(order, query_number, extent)
        key_cubes = [cube_at(key) for key in keys]
        query = cube_at(position)
        for row in range(CUBE_ROWS):
            row_trace = None
            if trace is not None:
                def row_trace(record, row=row):
                    record.update(query=position, row=row, key_cube=keys[record["position"]])
                    trace(record)
            o_bits, l_bits = query_row(query.q[row], key_cubes, row_trace)
            beats.extend(row_beats(o_bits, l_bits))
    return beats, requests(extent)
