import sys
from pathlib import Path

import pytest
import test_flat_timing as toy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import port_timing

GOOD = """\
block u_lane0 toy_lane 5 cells
block u_lane1 toy_lane 5 cells
figure unannotated_loaded_drivers 0
ports in 1 input
group in setup 1.4598 ends 1 from a to r_a/D clock clk
group in hold 0.0871 ends 1 from a to r_a/D clock clk
ports out 1 output
group out setup 1.1331 ends 1 from r_y/Q to y clock clk
group out hold none
clkport clk pin_ff 15.610 16.240 wire_ff 14.000 14.000
Net clk
 Pin capacitance: 0.01561-0.01624
clkport clk slew_ns rise 0.1091 fall 0.0926
lanepin u_lane0 u_lane0/clkbuf/A sg13g2_buf_4 early_ns 0.7183 late_ns 0.7939 mean_ns 0.7561 slew_ns 0.1730
lanepin u_lane1 u_lane1/clkbuf/A sg13g2_buf_4 early_ns 0.7192 late_ns 0.7949 mean_ns 0.7571 slew_ns 0.1732
port timing done
"""


@pytest.fixture
def runs(tmp_path, monkeypatch):
    # the toy's files alone, without its flat timing run
    with monkeypatch.context() as patch:
        patch.setattr(toy.subprocess, "run", lambda *args, **kwargs: None)
        toy.run(tmp_path)
    return tmp_path


def check(runs, monkeypatch, capsys, groups=("in=a", "out=y"), output=None, code=0):
    """The script's exit code and report, with a canned session unless output is None."""
    if output is not None:
        def canned(job):
            job[0].write_text(output)
            return code, 0.1
        monkeypatch.setattr(port_timing, "session", canned)
    monkeypatch.setattr(sys, "argv", [
        "port_timing.py", "--top-run", str(runs / "top"), "--lane-run", str(runs / "lane"), "--top", "toy_top",
        "--lanes", "u_lane0", "u_lane1", "--modes", "func", "--corners", "slow", "--sdc", str(runs / "{mode}.sdc"),
        "--groups", *groups, "--out", str(runs / "out"), "--threads", "1", "--timeout", "120"])
    result = port_timing.main()
    assert capsys.readouterr().out == (runs / "out/port_timing.rpt").read_text()
    return result, (runs / "out/port_timing.rpt").read_text()


def test_canned_session_passes(runs, monkeypatch, capsys):
    result, report = check(runs, monkeypatch, capsys, output=GOOD)
    assert result == 0, report
    assert "func   slow   in             1  +1.4598     1  +0.0871     1  a to r_a/D (clk); a to r_a/D (clk)" in report
    assert "func   slow   out            1  +1.1331     1     none        r_y/Q to y (clk); -" in report
    assert "load 30.24 fF (15.61 to 16.24 fF of pins, 14.00 fF of wire)" in report
    assert "transition 0.1091 ns rising and 0.0926 ns falling" in report
    assert "u_lane1/clkbuf/A" in report and "0.7571" in report
    assert "port_timing_hold_func_slow=0.0871" in report
    assert report.endswith("PORT TIMING PASS\n")


def test_canned_negative_slack_fails(runs, monkeypatch, capsys):
    result, report = check(runs, monkeypatch, capsys, output=GOOD.replace("setup 1.1331", "setup -0.0420"))
    assert result == 1
    assert "FAIL  func/slow: group out setup -0.0420 ns, r_y/Q to y" in report
    assert report.endswith("PORT TIMING FAIL\n")


def test_canned_crash_fails(runs, monkeypatch, capsys):
    output = GOOD.split("ports out")[0] + "Error: port_timing.tcl, 27 port_timing: group out mixes input and output ports\n"
    result, report = check(runs, monkeypatch, capsys, output=output, code=1)
    assert result == 1
    assert "FAIL  func/slow: sta ended with 1" in report
    assert "FAIL  func/slow: the session did not reach the end of port_timing.tcl" in report
    assert "FAIL  func/slow: group out: no port" in report


@pytest.mark.parametrize("code", ["a time-out after 120 s", 0])
def test_canned_empty_session_fails(runs, monkeypatch, capsys, code):
    result, report = check(runs, monkeypatch, capsys, output="", code=code)
    assert result == 1
    assert "FAIL  func/slow: the session printed nothing" in report
    assert ("sta ended with a time-out" in report) == bool(code)


@pytest.mark.parametrize("line", ["group in hold 0.0871 ends 1 from a", "lanepin u_lane0 u_lane0/clkbuf/A slew_ns 0.1730",
                                  "clkport clk slew_ns rise nan fall 0.0926"])
def test_canned_unparsed_line_fails(runs, monkeypatch, capsys, line):
    result, report = check(runs, monkeypatch, capsys, output=GOOD.replace("port timing done", f"{line}\nport timing done"))
    assert result == 1
    assert f"FAIL  func/slow: unparsed line: {line}" in report


def test_canned_session_without_a_timed_path_fails(runs, monkeypatch, capsys):
    output = GOOD.replace("setup 1.4598 ends 1 from a to r_a/D clock clk", "setup none")
    output = output.replace("hold 0.0871 ends 1 from a to r_a/D clock clk", "hold none")
    result, report = check(runs, monkeypatch, capsys, output=output.replace("setup 1.1331 ends 1 from r_y/Q to y clock clk",
                                                                            "setup none"))
    assert result == 1
    assert "FAIL  func/slow: no port group has a timed path" in report


def test_toy_pattern_without_ports_fails(runs, monkeypatch, capsys):
    result, report = check(runs, monkeypatch, capsys, groups=("in=a", "out=y", "scan=a,scan_in*"))
    assert result == 1
    problems = [line for line in report.splitlines() if line.startswith("FAIL")]
    assert problems == ["FAIL  func/slow: group scan: no port matches scan_in*"]
    found, session_problems = port_timing.parse((runs / "out/func_slow.log").read_text(), ["in", "out", "scan"],
                                                ["u_lane0", "u_lane1"], "clk")
    assert found["ports"] == {"in": (1, "input"), "out": (1, "output"), "scan": (1, "input")}
    assert found["slack"]["in", "setup"]["to"] == "r_a/D"
    assert found["slack"]["out", "hold"]["from"] == "r_y/Q"
    assert [(lane, pin) for lane, pin, *rest in found["lanes"]] == [("u_lane0", "u_lane0/clkbuf/A"),
                                                                    ("u_lane1", "u_lane1/clkbuf/A")]
    pin_low, pin_high, wire_low, wire_high = found["load"]
    assert wire_high == pytest.approx(2.0)
    assert 0 < pin_low <= pin_high
