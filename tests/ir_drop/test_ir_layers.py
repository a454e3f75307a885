"""Tests of scripts/ir_layers.py on the hand-written grids of tests/cases/ir_layers."""

import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "ir_layers.py")
CASES = os.path.join(ROOT, "tests", "cases", "ir_layers")
ENV = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")


def run(*names, out=None):
    command = [sys.executable, SCRIPT, "--nodes", "3"]
    for name in names:
        command += ["--spice", os.path.join(CASES, name)]
    if out:
        command += ["--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120, env=ENV)


def test_chain_splits_the_drop_by_layer(tmp_path):
    result = run("chain.sp", "chain_vss.sp", out=tmp_path / "layers.txt")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "layers.txt").read_text()
    assert text == result.stdout
    assert "VDD: " in text and "VSS: " in text
    assert "1 sinks (2.00 mA), 1 source nodes at 0.700 V" in text
    assert "1 sinks (2.00 mA), 1 source nodes at 0.000 V" in text
    # 2 mA through 2 + 1 + (6 || 6) + 0.5 ohm
    assert text.count("worst terminal drop 13.00 mV (1.86% of 0.7 V)") == 2
    parts = re.findall(r"terminal at \(15\.036, 0\.000\) um: 13\.00 mV = (.*) \(mV\)", text)
    assert parts == ["via M1-M2 1.00, M2 6.00, via M2-M5 2.00, M5 4.00"] * 2, text


def test_unparsed_line_fails():
    result = run("unparsed.sp")
    assert result.returncode == 1
    assert "unparsed.sp line 11 not parsed: R3 Node_M2_13000_0 Node_M2_15000_0 3.0" in result.stderr
    assert result.stdout == ""


def test_rail_without_source_fails():
    result = run("no_source.sp")
    assert result.returncode == 1
    assert "no_source.sp: no source" in result.stderr


def test_sink_cut_off_from_the_sources_fails():
    result = run("island.sp")
    assert result.returncode == 1
    assert "island.sp: 1 current sinks are not connected to a source" in result.stderr


def test_missing_file_fails():
    result = run("absent.sp")
    assert result.returncode == 1
    assert "absent.sp" in result.stderr
