import filecmp
import os

import pytest

import make_cases
from seguidilla import read_case, run_walk, split_cubes

CASES_DIRECTORY = os.path.join(os.path.dirname(__file__), "..", "cases")
FILES = ("extent", "q", "k", "v", "res", "req")


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_matches_the_generator(name, tmp_path):
    make_cases.make_case(name, str(tmp_path))
    for stem in FILES:
        committed = os.path.join(CASES_DIRECTORY, name, stem + ".hex")
        assert os.path.exists(committed), committed
        assert filecmp.cmp(committed, str(tmp_path / name / (stem + ".hex")), shallow=False), committed


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_layout(name):
    directory = os.path.join(CASES_DIRECTORY, name)
    for stem in FILES:
        with open(os.path.join(directory, stem + ".hex")) as handle:
            assert handle.readline().startswith("// model/make_cases.py --case %s, seed " % name)
    extent, q_words, k_words, v_words, beats, request_words = read_case(directory)
    count = extent[0] * extent[1] * extent[2]
    assert len(q_words) == len(k_words) == len(v_words) == 32 * count
    assert len(beats) == 128 * count
    assert request_words[0] == 0


def test_arith_case_reaches_its_corners():
    extent, q_words, k_words, v_words, _, _ = read_case(os.path.join(CASES_DIRECTORY, "arith"))
    records = []
    run_walk(extent, split_cubes(q_words), split_cubes(k_words), split_cubes(v_words), records.append)
    deltas = {record["delta_sat"] for record in records}
    assert {0, 1, 3, 5, 8, 64, 117, 118, 255} <= deltas
    p_codes = {code for record in records for code in record["p"]}
    assert {0x00, 0x01, 0x02, 0x04, 0x08, 0x30, 0x33, 0x38} <= p_codes
    assert len(p_codes) >= 48
    assert any(record["o"].count(0) == 64 for record in records)
    assert any(min((bits >> 23) & 0xFF for bits in record["o"] if bits) == 1 for record in records)
    assert min(record["maximum"] for record in records) < 0
    assert max(record["maximum"] for record in records) > 200000
