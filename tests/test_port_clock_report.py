import subprocess
import sys
from pathlib import Path

from test_flat_timing import run

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "port_clock_report.py"


def report(tmp_path, groups):
    run(tmp_path)
    command = [sys.executable, str(SCRIPT), "--top-run", str(tmp_path / "top"), "--lane-run", str(tmp_path / "lane"),
               "--top", "toy_top", "--lanes", "u_lane0", "u_lane1", "--corners", "slow", "--sdc", str(tmp_path / "func.sdc"),
               "--groups", *groups, "--out", str(tmp_path / "ports")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_port_registers_of_each_lane(tmp_path):
    result = report(tmp_path, ["input=din", "result=dout"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PORT CLOCKS PASS" in result.stdout
    lines = result.stdout.splitlines()
    for name in ("u_lane0_input", "u_lane0_result", "u_lane1_input", "u_lane1_result"):
        assert any(line.split()[:3] == ["slow", name, "1"] for line in lines), name
    assert any(line.split()[:3] == ["slow", "blocks_input", "2"] for line in lines)
    assert any(line.split()[:3] == ["slow", "u_lane0_registers", "2"] for line in lines)
    assert "port_clock_blocks_result_slow_spread=" in result.stdout


def test_group_without_pins_fails(tmp_path):
    result = report(tmp_path, ["input=nosuch_*"])
    assert result.returncode == 1
    assert "PORT CLOCKS FAIL" in result.stdout
