import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "own_checks.sh"

# python3 stands in for every check: it prints its command line, and fails for the script named in FAIL_SCRIPT
STUB = """\
#!/bin/sh
echo "python3 $*"
case "$1" in
  *"$FAIL_SCRIPT") [ -n "$FAIL_SCRIPT" ] && exit 1 ;;
esac
exit 0
"""


def run(tmp_path, *arguments, fail=""):
    (tmp_path / "bin").mkdir(exist_ok=True)
    stub = tmp_path / "bin" / "python3"
    stub.write_text(STUB)
    stub.chmod(0o755)
    environment = {**os.environ, "PATH": f"{tmp_path / 'bin'}:{os.environ['PATH']}", "FAIL_SCRIPT": fail, "NUM_THREADS": "4"}
    return subprocess.run(["sh", str(SCRIPT), *arguments], cwd=tmp_path, env=environment, capture_output=True, text=True,
                          timeout=60)


def commands(output):
    return [line for line in output.splitlines() if line.startswith("python3 ")]


def test_released_call_runs_the_released_set(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    ran = commands(result.stdout)
    assert len(ran) == 10
    assert "python3 scripts/latency_count.py" in ran
    assert ("python3 scripts/check_targets.py build/sondrio_ref/7_eco.odb build/sondrio_lane/6_final.odb" in ran)
    assert ("python3 scripts/check_trunk.py --run build/signoff/sondrio_ref --report build/own_checks/trunk.rpt" in ran)
    assert (tmp_path / "build/own_checks/verdicts.txt").read_text().count("PASS") == 10
    assert not (tmp_path / "build/own_checks_x8").exists()


def test_eight_channel_set_takes_the_eight_channel_inputs(tmp_path):
    result = run(tmp_path, "x8")
    assert result.returncode == 0, result.stdout + result.stderr
    ran = commands(result.stdout)
    assert len(ran) == 14
    netlists = "build/signoff/sondrio_ref_x8/layout/final.v build/signoff/sondrio_lane_x8/layout/final.v"
    assert f"python3 scripts/scan_shift.py {netlists} --top sondrio_ref --jobs 4" in ran
    assert f"python3 scripts/sim_four_state.py --design designs/sondrio_ref_x8.json --netlist {netlists}" in ran
    assert f"python3 scripts/latency_count.py --design designs/sondrio_ref_x8.json --netlist {netlists}" in ran
    assert ("python3 scripts/check_targets.py build/signoff/sondrio_ref_x8/layout/final.odb build/signoff/sondrio_lane_x8/layout/final.odb "
            "--settings flow/sondrio_ref_x8/settings.tcl flow/sondrio_lane_x8/settings.tcl") in ran
    assert ("python3 scripts/check_trunk.py --run build/signoff/sondrio_ref_x8 --lane-liberty "
            "build/sondrio_lane_x8/views/sondrio_lane_slow.lib --report build/own_checks_x8/trunk.rpt") in ran
    assert ("python3 scripts/check_lane_budget.py build/sondrio_lane_x8/views --budget flow/sondrio_lane_x8/budget.tcl "
            "--report build/own_checks_x8/lane_budget.rpt") in ran
    assert not [command for command in ran if re.search(r"build/(signoff/)?sondrio_(lane|ref)[/ ]", command + " ")]
    assert (tmp_path / "build/own_checks_x8/verdicts.txt").read_text().count("PASS") == 14
    assert not (tmp_path / "build/own_checks").exists()


def test_eight_channel_set_with_runs_given(tmp_path):
    result = run(tmp_path, "x8", "runs/lane", "runs/top")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "python3 scripts/check_em.py runs/lane --no-taps --report build/own_checks_x8/em_lane.rpt" in commands(result.stdout)


def test_eight_channel_set_fails_on_a_failing_check(tmp_path):
    result = run(tmp_path, "x8", fail="latency_count.py")
    assert result.returncode == 1, result.stdout + result.stderr
    verdicts = (tmp_path / "build/own_checks_x8/verdicts.txt").read_text().splitlines()
    assert "FAIL latency" in verdicts and "FAIL latency_netlist" in verdicts
    assert "PASS trunk" in verdicts
