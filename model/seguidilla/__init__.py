"""Bit-exact reference model of the Seguidilla-ATTN datapath and walk."""

from .arith import (
    EXP_BASE,
    EXP_SLOPE,
    cube_maximum,
    e4m3_decode,
    e4m3_product,
    e4m3_units,
    exp_lane,
    exp_mantissa,
    fp32_ceil,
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
from .casefiles import read_case, read_hex, write_case, write_hex
from .fp import (
    bf16_to_fraction,
    e4m3_round,
    e4m3_to_fraction,
    fp32_fields,
    fp32_from_float,
    fp32_to_dyadic,
    fp32_to_fraction,
    rne_bf16_quotient,
    rne_fp32,
    rne_shift,
    round_rational,
)
from .reference import run_walk, split_cubes
from .walk import (
    cube_index,
    extent_from_word,
    extent_word,
    key_groups,
    key_order,
    request_word,
    requests,
    serpentine,
    window,
)
