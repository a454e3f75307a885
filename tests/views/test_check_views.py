"""Tests of scripts/check_views.py on the hand-written views in tests/cases/views."""

import importlib.util
import os
import shutil
import struct

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "views")
NAME = "seguidilla_attn"

spec = importlib.util.spec_from_file_location("check_views", os.path.join(ROOT, "scripts", "check_views.py"))
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)


def gds_record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def write_gds(path):
    """A GDSII stream of one empty cell: HEADER, BGNLIB, LIBNAME, UNITS, BGNSTR, STRNAME, ENDSTR, ENDLIB."""
    dates = struct.pack(">12H", *([2026, 1, 1, 0, 0, 0] * 2))
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    with open(path, "wb") as handle:
        handle.write(gds_record(0x00, 0x02, struct.pack(">H", 600)))
        handle.write(gds_record(0x01, 0x02, dates))
        handle.write(gds_record(0x02, 0x06, b"views\0"))
        handle.write(gds_record(0x03, 0x05, units))
        handle.write(gds_record(0x05, 0x02, dates))
        handle.write(gds_record(0x06, 0x06, NAME.encode()))
        handle.write(gds_record(0x07, 0x00))
        handle.write(gds_record(0x04, 0x00))


@pytest.fixture
def views(tmp_path):
    """The good case in a folder of its own, with its GDS and a copy of its netlist as the final one."""
    folder = tmp_path / "views"
    shutil.copytree(os.path.join(CASES, "good"), folder)
    write_gds(folder / f"{NAME}.gds")
    shutil.copy(folder / f"{NAME}.v", tmp_path / "final.v")
    return folder


def run_check(views, capsys, final=None):
    final = final or os.path.join(os.path.dirname(views), "final.v")
    status = check_views.main(["--views", str(views), "--name", NAME, "--final-netlist", str(final),
                               "--config", os.path.join(CASES, "allow.toml")])
    return status, capsys.readouterr().out


def test_good_views_pass(views, capsys):
    status, out = run_check(views, capsys)
    assert status == 0, out
    assert out.rstrip().endswith("views-check: PASS")
    # figures of the good case: fill_valid setup 889 - 25 + 80 - (300 + 400) at SS
    assert "fill_valid" in out
    assert "clk: insertion delay rise 250.0 to 340.0 ps; fall 260.0 to 350.0 ps; mean arrival at the registers 300.0 ps" in out


def test_pin_on_the_wrong_edge_fails(views, capsys):
    shutil.copy(os.path.join(CASES, "bad", "wrong_edge.lef"), views / f"{NAME}.lef")
    status, out = run_check(views, capsys)
    assert status == 1
    assert "FAIL res_data[0] on south, not north" in out
    assert out.rstrip().endswith("problems")


def test_missing_supply_pin_fails(views, capsys):
    shutil.copy(os.path.join(CASES, "bad", "missing_supply.lef"), views / f"{NAME}.lef")
    status, out = run_check(views, capsys)
    assert status == 1
    assert "FAIL VSS (GROUND) has 0 straps on M8" in out


def test_missing_view_fails(views, capsys):
    os.remove(views / f"{NAME}_FF.lib")
    status, out = run_check(views, capsys)
    assert status == 1
    assert f"FAIL {NAME}_FF.lib missing or empty" in out


def test_unparsed_lef_line_fails(views, capsys):
    lef = views / f"{NAME}.lef"
    lef.write_text(lef.read_text().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  PROPERTY width 20 ;"))
    status, out = run_check(views, capsys)
    assert status == 1
    assert "unparsed line: PROPERTY width 20 ;" in out


def test_unparsed_sdc_command_fails(views, capsys):
    sdc = views / f"{NAME}_shift.sdc"
    sdc.write_text(sdc.read_text() + "set_multicycle_path 2 -setup -from [get_ports {fill_valid}]\n")
    status, out = run_check(views, capsys)
    assert status == 1
    assert "set_multicycle_path is not read by this check" in out


def test_clock_away_from_the_corner_fails(views, capsys):
    lef = views / f"{NAME}.lef"
    lef.write_text(lef.read_text().replace("RECT  0 3.984 0.084 4.008 ;", "RECT  0 11.904 0.084 11.928 ;"))
    status, out = run_check(views, capsys)
    assert status == 1
    assert "FAIL clk at the south-west corner" in out


def test_setup_over_budget_fails(views, capsys):
    lib = views / f"{NAME}_SS.lib"
    # fill_valid's setup from -80 to +200 ps: 889 - 25 - 200 - (300 + 400) = -36 ps
    lib.write_text(lib.read_text().replace('values("-80.00000");', 'values("200.00000");'))
    status, out = run_check(views, capsys)
    assert status == 1
    assert "miss their budgets, the worst fill_valid (input setup) by 36.0 ps" in out


def test_missing_mean_arrival_fails(views, capsys):
    lib = views / f"{NAME}_FF.lib"
    lib.write_text(lib.read_text().replace("Port budgets count from", "Budgets count from"))
    status, out = run_check(views, capsys)
    assert status == 1
    assert "the FF model's comment gives no mean arrival of clk" in out


def test_other_netlist_fails(views, capsys, tmp_path):
    final = tmp_path / "other.v"
    final.write_text((views / f"{NAME}.v").read_text().replace("u0", "u1"))
    status, out = run_check(views, capsys, final=final)
    assert status == 1
    assert "FAIL seguidilla_attn.v is the final database's netlist" in out


def test_truncated_gds_fails(views, capsys):
    gds = views / f"{NAME}.gds"
    gds.write_bytes(gds.read_bytes()[:-4])
    status, out = run_check(views, capsys)
    assert status == 1
    assert "no ENDLIB record at the end" in out
