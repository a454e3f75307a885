"""Tests of scripts/check_limits.py on the inputs in tests/cases/checks (see its README.txt)."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_limits.py")
CASES = os.path.join(ROOT, "tests", "cases", "checks")

INSERTION = ["clk insertion delay SS", "clk insertion delay TT", "clk insertion delay FF"]
SKEW = ["clk skew SS", "clk skew TT", "clk skew FF"]
SLVT = ["SLVT share of cells"]
UTILIZATION = ["starting utilization"]
ITEMS = INSERTION + SKEW + SLVT + UTILIZATION


def case(name):
    return os.path.join(CASES, name)


def run(clock_tree="clock_tree_good.txt", vt_mix="vt_mix_good.txt", floorplan="floorplan_good.txt",
        out=None, root=CASES):
    command = [sys.executable, SCRIPT,
               "--clock-tree", os.path.join(root, clock_tree),
               "--vt-mix", os.path.join(root, vt_mix),
               "--floorplan", os.path.join(root, floorplan)]
    if out:
        command += ["--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    verdicts = {}
    for line in result.stdout.splitlines():
        for item in ITEMS:
            if line[:4] in ("PASS", "FAIL") and line[6:].startswith(item + " "):
                assert item not in verdicts, "item printed twice: " + item
                verdicts[item] = (line[:4], line)
    return result, verdicts


def failing(verdicts):
    return sorted(item for item, (verdict, _) in verdicts.items() if verdict == "FAIL")


def test_good_reports_pass():
    result, verdicts = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(verdicts) == sorted(ITEMS)
    assert failing(verdicts) == []
    assert "project checks PASS: 8 pass, 0 fail" in result.stdout
    assert "342.3 ps" in verdicts["clk insertion delay SS"][1]
    assert "68.4 ps" in verdicts["clk skew TT"][1]
    assert "20.14%" in verdicts["SLVT share of cells"][1]
    assert "45.74%" in verdicts["starting utilization"][1]


def test_limits_are_inclusive():
    result, verdicts = run(clock_tree="clock_tree_at_limits.txt", vt_mix="vt_mix_at_limit.txt",
                           floorplan="floorplan_edge_low.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert failing(verdicts) == []
    assert "350.0 ps" in verdicts["clk insertion delay SS"][1]
    assert "80.0 ps" in verdicts["clk skew SS"][1]


def test_output_names_limit_and_tolerance():
    _, verdicts = run()
    assert "limit <= 350 ps" in verdicts["clk insertion delay FF"][1]
    assert "limit <= 80 ps" in verdicts["clk skew FF"][1]
    assert "limit <= 32%" in verdicts["SLVT share of cells"][1]
    line = verdicts["starting utilization"][1]
    assert "46% +/- 0.5 point" in line
    assert "rows and sites" in line


def test_insertion_351_at_ff_fails():
    result, verdicts = run(clock_tree="clock_tree_insertion_351_ff.txt")
    assert result.returncode == 1
    assert failing(verdicts) == ["clk insertion delay FF"]
    assert "351.0 ps" in verdicts["clk insertion delay FF"][1]


def test_skew_81_at_tt_fails():
    result, verdicts = run(clock_tree="clock_tree_skew_81_tt.txt")
    assert result.returncode == 1
    assert failing(verdicts) == ["clk skew TT"]
    assert "81.0 ps" in verdicts["clk skew TT"][1]


def test_missing_corner_fails_that_corner():
    result, verdicts = run(clock_tree="clock_tree_missing_corner.txt")
    assert result.returncode == 1
    assert failing(verdicts) == ["clk insertion delay TT", "clk skew TT"]
    assert "no clk rows at corner TT" in verdicts["clk skew TT"][1]


@pytest.mark.parametrize("name, message", [
    ("clock_tree_missing_clock.txt", "no rows of clock clk"),
    ("clock_tree_garbled.txt", "unparsed line"),
    ("clock_tree_inconsistent.txt", "is not max"),
    ("clock_tree_estimated.txt", "parasitics 'placement'"),
    ("clock_tree_truncated.txt", "no section 'Registers on port paths'"),
    ("clock_tree_empty.txt", "empty"),
    ("clock_tree_absent.txt", "file missing"),
])
def test_bad_clock_tree_fails_every_clock_item(name, message):
    result, verdicts = run(clock_tree=name)
    assert result.returncode == 1
    assert failing(verdicts) == sorted(INSERTION + SKEW)
    for item in INSERTION + SKEW:
        assert message in verdicts[item][1]


def test_clock_tree_without_macro_rows_fails():
    result, verdicts = run(clock_tree="clock_tree_no_macro.txt")
    assert result.returncode == 1
    assert failing(verdicts) == sorted(INSERTION + SKEW)
    assert "flops and macros together" in verdicts["clk skew SS"][1]


@pytest.mark.parametrize("name, message", [
    ("vt_mix_slvt_32p5.txt", "32.50%"),
    ("vt_mix_one_over.txt", "25601 of 80000"),
    ("vt_mix_no_slvt.txt", "no SLVT line"),
    ("vt_mix_garbled.txt", "unparsed line"),
    ("vt_mix_count_mismatch.txt", "add up to 74108"),
    ("vt_mix_empty.txt", "empty"),
    ("vt_mix_absent.txt", "file missing"),
])
def test_bad_vt_mix_fails(name, message):
    result, verdicts = run(vt_mix=name)
    assert result.returncode == 1
    assert failing(verdicts) == SLVT
    assert message in verdicts["SLVT share of cells"][1]


@pytest.mark.parametrize("name, message", [
    ("floorplan_low.txt", "45.40%"),
    ("floorplan_high.txt", "46.60%"),
    ("floorplan_misprinted.txt", "is not 10514.7 / 22989.5"),
    ("floorplan_missing_line.txt", "ends before the 'utilization' line"),
    ("floorplan_garbled.txt", "unparsed line"),
    ("floorplan_empty.txt", "empty"),
    ("floorplan_absent.txt", "file missing"),
])
def test_bad_floorplan_fails(name, message):
    result, verdicts = run(floorplan=name)
    assert result.returncode == 1
    assert failing(verdicts) == UTILIZATION
    assert message in verdicts["starting utilization"][1]


def test_all_reports_missing_fail_every_item(tmp_path):
    result, verdicts = run("none.txt", "none.txt", "none.txt", root=str(tmp_path))
    assert result.returncode == 1
    assert failing(verdicts) == sorted(ITEMS)
    assert "project checks FAIL: 0 pass, 8 fail" in result.stdout


def test_out_file_holds_the_printed_result(tmp_path):
    out = tmp_path / "reports" / "project_checks.txt"
    result, _ = run(clock_tree="clock_tree_skew_81_tt.txt", out=out)
    assert result.returncode == 1
    assert out.read_text() == result.stdout


def test_unwritable_out_file_fails(tmp_path):
    blocker = tmp_path / "file"
    blocker.write_text("")
    result, _ = run(out=blocker / "project_checks.txt")
    assert result.returncode == 1
    assert "cannot write" in result.stderr


def test_missing_argument_is_a_usage_error():
    result = subprocess.run([sys.executable, SCRIPT, "--clock-tree", case("clock_tree_good.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2


def test_release_2_excerpts_parse_and_fail_skew():
    # The committed excerpts of run release_2 (runs/flow): the reports' real formats.
    result, verdicts = run("release_2_clock_tree.txt", "release_2_vt_mix.txt", "floorplan.txt",
                           root=os.path.join(ROOT, "runs", "flow"))
    assert result.returncode == 1
    assert failing(verdicts) == sorted(SKEW)
    assert "96.7 ps" in verdicts["clk skew SS"][1]
