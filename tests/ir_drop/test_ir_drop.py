"""Tests of the IR drop check (flow/tcl/ir_drop.tcl, make ir-drop) on a small block.

tests/ir_drop/make_block.tcl builds the block (one fakeram7_64x256, 48 inverters, a grid in the
manner of flow/tcl/pdn.tcl) as final/seguidilla_attn.odb of a temporary build folder, and
`make ir-drop` runs on it with the power tables of tests/cases/ir_drop (see its README.txt).
Needs openroad and the ASAP7 platform of OpenROAD-flow-scripts (FLOW_HOME, by default
/opt/orfs/flow). The whole module takes about half a minute.
"""

import os
import re
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "ir_drop")
MAKE_BLOCK = os.path.join(ROOT, "tests", "ir_drop", "make_block.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

RAIL = re.compile(r"^(PASS|FAIL)  (VDD|VSS)  worst drop ([0-9.]+) mV  ([0-9.]+)%  limit 3\.0% \(21\.0 mV\); "
                  r"worst node (\S+) (VDD|VSS) at \(([0-9.]+), ([0-9.]+)\) um on (M\d)$", re.M)


def build_block(folder, open_rails):
    (folder / "final").mkdir(parents=True)
    env = dict(os.environ, PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"),
               BLOCK_OUT=str(folder / "final" / "seguidilla_attn.odb"), BLOCK_OPEN="1" if open_rails else "0")
    result = subprocess.run(["openroad", "-exit", "-no_init", MAKE_BLOCK], env=env, capture_output=True,
                            text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    return build_block(tmp_path_factory.mktemp("block"), open_rails=False)


@pytest.fixture(scope="module")
def open_block(tmp_path_factory):
    return build_block(tmp_path_factory.mktemp("open_block"), open_rails=True)


def run(build, table, mode=None):
    """make ir-estimate on the build folder; the result and the report's text ('' when there is none)."""
    command = ["make", "--no-print-directory", "-C", ROOT, "ir-estimate", "FLOW_BUILD=%s" % build,
               "FLOW_HOME=%s" % FLOW_HOME, "FLOW_THREADS=2", "IR_POWER=%s" % table]
    if mode:
        command.append("IR_MACRO_MODE=%s" % mode)
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    report = build / "pnr" / "reports" / "ir_estimate.txt"
    return result, report.read_text() if report.is_file() else ""


def case(name):
    return os.path.join(CASES, name)


def rails(report):
    return {match.group(2): match for match in RAIL.finditer(report)}


def test_good_table_passes(block):
    result, report = run(block, case("power_good.tsv"), mode="replace")
    assert result.returncode == 0, result.stdout + result.stderr
    assert report.endswith("ir drop: PASS\n"), report
    found = rails(report)
    assert sorted(found) == ["VDD", "VSS"], report
    for name, match in found.items():
        assert match.group(1) == "PASS"
        assert 1.0 < float(match.group(3)) < 21.0, match.group(0)
        assert match.group(5).startswith("g_cell"), match.group(0)
        assert match.group(9) == "M1", match.group(0)
    assert "supply       VDD fed at 3 block pin shapes on M9" in report
    assert "M8 0.3379, V8 6.3, M9 0.3558" in report
    # The macro draws the specification's 1.0 mW, not the table's 3.16 mW.
    assert "macro power  1.00 mW, the specification's figure: 1 x fakeram7_64x256 1.0 mW" in report
    assert "total power  1.48 mW (standard cells 0.48 mW), 49 instances" in report


def test_macro_draws_the_table_by_default(block):
    result, report = run(block, case("power_good.tsv"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "a grid-planning estimate, not sign-off's ir check" in report, report
    assert "macro power  3.16 mW, the table's: 1 x fakeram7_64x256" in report, report
    assert "total power  3.64 mW (standard cells 0.48 mW), 49 instances" in report, report


def test_unknown_macro_mode_fails(block):
    result, report = run(block, case("power_good.tsv"), mode="spec")
    assert result.returncode != 0, report
    assert "FAIL  IR_MACRO_MODE is 'spec', not table, replace or add" in report, report
    assert not rails(report), report


def test_macro_figure_added_to_the_table(block):
    result, report = run(block, case("power_good.tsv"), mode="add")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "macro power  4.16 mW, the table's plus the specification's figure" in report, report
    assert "total power  4.64 mW" in report, report


def test_drop_over_the_limit_fails(block):
    result, report = run(block, case("power_over_limit.tsv"))
    assert result.returncode != 0, report
    found = rails(report)
    assert found["VDD"].group(1) == "FAIL" and float(found["VDD"].group(4)) > 3.0, report
    assert "FAIL  VDD drops" in report
    assert report.endswith("ir drop: FAIL\n"), report


def test_unparsed_line_fails(block):
    result, report = run(block, case("power_unparsed.tsv"))
    assert result.returncode != 0, report
    assert "FAIL  power table line 33 not parsed: g_cell[30]/u_inv" in report, report
    assert "not analysed: every rail" in report
    assert not rails(report), report


def test_instance_without_power_fails(block):
    result, report = run(block, case("power_missing_instance.tsv"))
    assert result.returncode != 0, report
    assert "FAIL  no power for 1 of 49 instances, as g_cell[17]/u_inv" in report, report
    assert not rails(report), report


def test_missing_table_fails(block, tmp_path):
    result, report = run(block, str(tmp_path / "instances.tsv"))
    assert result.returncode != 0, report
    assert "FAIL  no power table" in report, report
    assert "not analysed: every rail (missing input)" in report


def test_open_rails_fail(open_block):
    result, report = run(open_block, case("power_good.tsv"))
    assert result.returncode != 0, report
    for name in ("VDD", "VSS"):
        assert "FAIL  %s is not fully connected, not analysed" % name in report, report
    assert not rails(report), report
