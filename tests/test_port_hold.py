import os
import stat
import subprocess
import sys
from pathlib import Path

import pytest
import test_flat_timing as toy

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "port_hold.py"
sys.path.insert(0, str(ROOT / "scripts"))
from port_hold import parse

GOOD = """\
block u_lane0 sondrio_lane 52214 cells
figure unannotated_loaded_drivers 0
hold dv_column[0] endpoint u_stream_in.in_column[0]$_DFF_P_/D slack_ns 0.3521 clock_ns 1.4301 library_hold_ns -0.1044 delay_cells 7 cell_delay_ns 1.6775 at_pin_ns -0.3471 without_cells_ns 1.3304
hold dv_valid endpoint u_stream_in.in_valid$_DFF_PN0_/D slack_ns 0.2960 clock_ns 1.4444 library_hold_ns -0.1031 delay_cells 7 cell_delay_ns 1.6726 at_pin_ns -0.2890 without_cells_ns 1.3836
unread dv_tag[3]
port hold done
"""


def test_canned_session_gives_rows():
    rows, unread, problems = parse(GOOD)
    assert problems == []
    assert [row["port"] for row in rows] == ["dv_column[0]", "dv_valid"]
    assert rows[1]["delay_cells"] == 7
    assert rows[1]["without_cells"] == 1.3836
    assert unread == ["dv_tag[3]"]


def test_canned_hold_miss_fails():
    text = GOOD.replace("slack_ns 0.2960", "slack_ns -0.0120")
    rows, unread, problems = parse(text)
    assert problems == ["dv_valid misses hold by 0.0120 ns at u_stream_in.in_valid$_DFF_PN0_/D"]


def test_canned_crash_fails():
    text = GOOD.split("hold dv_valid")[0] + "Error: port_hold.tcl, 26 port_hold: no port matches dv_*\n"
    rows, unread, problems = parse(text)
    assert "Error: port_hold.tcl, 26 port_hold: no port matches dv_*" in problems
    assert "the session did not reach the end of port_hold.tcl" in problems


def test_canned_silent_session_fails():
    assert parse("")[2] == ["the session printed nothing"]
    assert parse("block u_lane0 sondrio_lane 52214 cells\nport hold done\n")[2] == ["no input port has a hold path"]


def fake_sta(tmp_path, output, code):
    folder = tmp_path / "bin"
    folder.mkdir()
    sta = folder / "sta"
    sta.write_text(f"#!/bin/sh\ncat <<'END'\n{output}END\nexit {code}\n")
    sta.chmod(sta.stat().st_mode | stat.S_IEXEC)
    return {**os.environ, "PATH": f"{folder}{os.pathsep}{os.environ['PATH']}"}


def driver(tmp_path, environment=None, ports=("a",)):
    command = [sys.executable, str(SCRIPT), "--top-run", str(tmp_path / "top"), "--lane-run", str(tmp_path / "lane"),
               "--top", "toy_top", "--lanes", "u_lane0", "u_lane1", "--corners", "slow", "--sdc", str(tmp_path / "func.sdc"),
               "--ports", *ports, "--out", str(tmp_path / "hold")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300, env=environment)


def test_driver_fails_when_a_session_fails(tmp_path):
    toy.run(tmp_path)
    result = driver(tmp_path, fake_sta(tmp_path, GOOD, 1))
    assert result.returncode == 1
    assert "FAIL  slow: sta ended with 1" in result.stdout
    assert "PORT HOLD FAIL" in result.stdout


def test_driver_fails_when_a_session_prints_nothing(tmp_path):
    toy.run(tmp_path)
    result = driver(tmp_path, fake_sta(tmp_path, "", 0))
    assert result.returncode == 1
    assert "FAIL  slow: the session printed nothing" in result.stdout


def test_driver_passes_canned_session(tmp_path):
    toy.run(tmp_path)
    result = driver(tmp_path, fake_sta(tmp_path, GOOD, 0))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "port_hold_without_cells_slow_max=1.3836" in result.stdout
    assert "unread: dv_tag[3]" in result.stdout


def test_toy_input_through_a_delay_cell(tmp_path):
    toy.run(tmp_path)
    top = tmp_path / "top"
    netlist = toy.TOP.replace("wire one;", "wire one;\n  wire a_held;").replace(
        "sg13g2_dfrbp_1 r_a (.CLK(clk_root), .D(a)",
        "sg13g2_dlygate4sd3_1 hold1 (.A(a), .X(a_held));\n  sg13g2_dfrbp_1 r_a (.CLK(clk_root), .D(a_held)")
    nets = dict(toy.TOP_NETS, a=("a", ["hold1:A"], 0.001), a_held=("hold1:X", ["r_a:D"], 0.001))
    (top / "layout/final.v").write_text(netlist)
    (top / f"parasitics/{toy.CORNER}.spef").write_text(toy.spef("toy_top", [("clk", "I"), ("a", "I"), ("y", "O")], nets))
    result = driver(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows, unread, problems = parse((tmp_path / "hold/hold_slow.log").read_text())
    assert problems == []
    assert [(row["port"], row["endpoint"], row["delay_cells"]) for row in rows] == [("a", "r_a/D", 1)]
    assert rows[0]["cell_delay"] > 0.1
    assert rows[0]["without_cells"] - rows[0]["at_pin"] == pytest.approx(rows[0]["cell_delay"], abs=2e-4)


def test_toy_pattern_without_ports_fails(tmp_path):
    toy.run(tmp_path)
    result = driver(tmp_path, ports=("dv_*",))
    assert result.returncode == 1
    assert "port_hold: no port matches dv_*" in result.stdout
    assert "PORT HOLD FAIL" in result.stdout
