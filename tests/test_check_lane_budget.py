import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_lane_budget.py"
BUDGET = ROOT / "flow" / "sondrio_lane_x8" / "budget.tcl"

BUDGET_TEXT = """\
# transitions at the pins
set boundary_input_transition {slow 0.40 typ 0.25 fast 0.17}
set boundary_output_load 0.060

  # clock arrival at the port registers
set boundary_input_registers_after_mean {slow 0.25 typ 0.15 fast 0.10}
set boundary_input_registers_spread {slow 0.35 typ 0.22 fast 0.15}
set boundary_result_registers_from_mean {slow 0.10 typ 0.06 fast 0.04}
set boundary_result_registers_spread {slow 0.10 typ 0.06 fast 0.04}
"""

INSERTION = {"slow": "3.3290\n", "typ": "2.0000\n", "fast": "1.1110\n"}
PORT_INSERTION = {
    "slow": "inputs 3.4780 3.3500 3.6000 112\nresults 3.3000 3.2600 3.3400 102\n",
    "typ": "inputs 2.0800 2.0000 2.1800 112\nresults 2.0100 1.9900 2.0300 102\n",
    "fast": "inputs 1.1600 1.1200 1.2400 112\nresults 1.1200 1.1050 1.1250 102\n",
}

# the fast corner's views of an earlier eight-channel layout, typed in as written
SAMPLE_INSERTION = "1.1110\n"
SAMPLE_PORT_INSERTION = "inputs 1.1670 1.1211 1.2495 112\nresults 1.1093 1.1011 1.1222 102\n"


def write_views(tmp_path, insertion=None, port_insertion=None, budget=BUDGET_TEXT):
    views = tmp_path / "views"
    views.mkdir()
    for corner, text in {**INSERTION, **(insertion or {})}.items():
        if text is not None:
            (views / f"sondrio_lane_{corner}.insertion").write_text(text)
    for corner, text in {**PORT_INSERTION, **(port_insertion or {})}.items():
        if text is not None:
            (views / f"sondrio_lane_{corner}.port_insertion").write_text(text)
    (tmp_path / "budget.tcl").write_text(budget)
    return views


def run(views, budget, *arguments):
    return subprocess.run([sys.executable, str(SCRIPT), str(views), "--budget", str(budget), *arguments],
                          capture_output=True, text=True, timeout=60)


def run_views(tmp_path, **changes):
    return run(write_views(tmp_path, **changes), tmp_path / "budget.tcl")


def verdict(result):
    return result.stdout.splitlines()[-1]


def row(result, corner, group):
    return next(line.split() for line in result.stdout.splitlines() if line.split()[:2] == [corner, group])


def assert_fails(result, *reasons):
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdict(result).startswith("LANE BUDGET FAIL: ")
    for reason in reasons:
        assert reason in verdict(result)


def test_views_inside_the_budget_pass(tmp_path):
    views = write_views(tmp_path)
    report = tmp_path / "lane_budget.rpt"
    result = run(views, tmp_path / "budget.tcl", "--report", str(report))
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result) == "LANE BUDGET PASS"
    lines = result.stdout.splitlines()
    assert len(lines) == 8
    assert [line.split()[-1] for line in lines[1:7]] == ["PASS"] * 6
    assert row(result, "slow", "inputs") == ["slow", "inputs", "112", "3.3290", "3.4780", "+0.1490", "0.2500",
                                             "0", "to", "0.25", "at", "most", "0.35", "PASS"]
    assert row(result, "fast", "results")[5:7] == ["+0.0090", "0.0200"]
    assert report.read_text() == result.stdout


def test_figures_on_their_limits_pass(tmp_path):
    # in binary floating point 3.65 - 3.30 exceeds 0.35 and 3.229 - 3.329 lies below -0.10
    result = run_views(tmp_path, port_insertion={
        "slow": "inputs 3.5790 3.3000 3.6500 112\nresults 3.2290 3.2000 3.3000 102\n"})
    assert result.returncode == 0, result.stdout
    assert row(result, "slow", "inputs")[5:7] == ["+0.2500", "0.3500"]
    assert row(result, "slow", "results")[5:7] == ["-0.1000", "0.1000"]


def test_sample_views_of_an_earlier_layout(tmp_path):
    result = run(write_views(tmp_path, insertion={"fast": SAMPLE_INSERTION},
                             port_insertion={"fast": SAMPLE_PORT_INSERTION}), BUDGET)
    print(result.stdout)
    assert result.returncode == 0, result.stdout
    assert row(result, "fast", "inputs")[2:7] == ["112", "1.1110", "1.1670", "+0.0560", "0.1284"]
    assert row(result, "fast", "inputs")[7:] == ["0", "to", "0.10", "at", "most", "0.15", "PASS"]
    assert row(result, "fast", "results")[2:7] == ["102", "1.1110", "1.1093", "-0.0017", "0.0211"]
    assert row(result, "fast", "results")[7:] == ["+-0.04", "at", "most", "0.04", "PASS"]


def test_committed_budget_parses_whole():
    result = run(Path("/nonexistent"), BUDGET)
    assert_fails(result)
    assert "budget.tcl" not in verdict(result)


@pytest.mark.parametrize("kind", ["insertion", "port_insertion"])
def test_missing_view_file_fails(tmp_path, kind):
    result = run_views(tmp_path, **{kind: {"typ": None}})
    assert_fails(result, f"sondrio_lane_typ.{kind} is missing")
    assert row(result, "typ", "inputs")[-1] == "FAIL"
    assert row(result, "typ", "results")[-1] == "FAIL"
    assert row(result, "slow", "inputs")[-1] == "PASS"


def test_missing_views_folder_fails(tmp_path):
    (tmp_path / "budget.tcl").write_text(BUDGET_TEXT)
    result = run(tmp_path / "views", tmp_path / "budget.tcl")
    assert_fails(result, "sondrio_lane_slow.insertion is missing", "sondrio_lane_fast.port_insertion is missing")
    assert [line.split()[-1] for line in result.stdout.splitlines()[1:7]] == ["FAIL"] * 6


def test_missing_budget_fails(tmp_path):
    views = write_views(tmp_path)
    result = run(views, tmp_path / "other.tcl")
    assert_fails(result, "other.tcl is missing", "other.tcl has no boundary_input_registers_spread")


def test_missing_corner_in_budget_fails(tmp_path):
    budget = BUDGET_TEXT.replace("{slow 0.10 typ 0.06 fast 0.04}\nset boundary_result_registers_spread",
                                 "{slow 0.10 fast 0.04}\nset boundary_result_registers_spread")
    result = run_views(tmp_path, budget=budget)
    assert_fails(result, "boundary_result_registers_from_mean has no typ figure")
    assert row(result, "typ", "results")[-1] == "FAIL"
    assert row(result, "typ", "inputs")[-1] == "PASS"


def test_missing_entry_in_budget_fails(tmp_path):
    budget = "".join(line + "\n" for line in BUDGET_TEXT.splitlines() if "input_registers_spread" not in line)
    assert_fails(run_views(tmp_path, budget=budget), "has no boundary_input_registers_spread")


@pytest.mark.parametrize("change, reason", [
    ("{slow 0.25 typ 0.15 fast 0.10 ff 0.08}", "gives corner ff, which the lane has no views for"),
    ("{slow 0.25 typ 0 fast 0.10}", "typ figure 0 is not positive"),
    ("0.25", "boundary_input_registers_after_mean is not a list of corners and figures"),
])
def test_unusable_budget_entry_fails(tmp_path, change, reason):
    budget = BUDGET_TEXT.replace("{slow 0.25 typ 0.15 fast 0.10}", change)
    assert_fails(run_views(tmp_path, budget=budget), reason)


@pytest.mark.parametrize("line", [
    "source common.tcl",
    "set boundary_output_load 0.060 ;# pF",
    "set boundary_clock_transition {slow 0.20 typ 0.13 fast}",
    "set boundary_clock_transition {slow 0.20 typ 0.13 fast fast}",
    "set boundary_clock_transition {slow 0.20 slow 0.13}",
    "set boundary_clock_transition [list slow 0.20]",
    "set boundary_clock_transition {slow 0.20 typ 0.13",
    "set boundary_clock_transition",
])
def test_unparsed_budget_line_fails(tmp_path, line):
    result = run_views(tmp_path, budget=BUDGET_TEXT + line + "\n")
    assert_fails(result, f"budget.tcl line 10 does not parse: {line!r}")


def test_budget_entry_set_twice_fails(tmp_path):
    budget = BUDGET_TEXT + "set boundary_input_registers_spread {slow 0.50 typ 0.22 fast 0.15}\n"
    assert_fails(run_views(tmp_path, budget=budget), "budget.tcl line 10 sets boundary_input_registers_spread a second time")


@pytest.mark.parametrize("text, reason", [
    ("1.1110 ns\n", "sondrio_lane_fast.insertion line 1 does not parse: '1.1110 ns'"),
    ("1.1110\n1.2000\n", "sondrio_lane_fast.insertion holds 2 numbers, not one"),
    ("\n", "sondrio_lane_fast.insertion holds 0 numbers, not one"),
    ("nan\n", "sondrio_lane_fast.insertion line 1 does not parse: 'nan'"),
])
def test_unparsed_insertion_fails(tmp_path, text, reason):
    result = run_views(tmp_path, insertion={"fast": text})
    assert_fails(result, reason)
    assert row(result, "fast", "inputs")[-1] == "FAIL"


@pytest.mark.parametrize("line", [
    "inputs 1.1600 1.1200 1.2400",
    "inputs 1.1600 1.1200 1.2400 112 extra",
    "inputs 1.1600 1.1200 inf 112",
    "inputs 1.1600 1.1200 1.2400 -3",
    "outputs 1.1600 1.1200 1.2400 112",
    "# inputs and results",
])
def test_unparsed_port_line_fails(tmp_path, line):
    result = run_views(tmp_path, port_insertion={"fast": PORT_INSERTION["fast"] + line + "\n"})
    assert_fails(result, f"sondrio_lane_fast.port_insertion line 3 does not parse: {line!r}")


@pytest.mark.parametrize("group", ["inputs", "results"])
def test_missing_group_fails(tmp_path, group):
    text = "".join(line + "\n" for line in PORT_INSERTION["slow"].splitlines() if not line.startswith(group))
    result = run_views(tmp_path, port_insertion={"slow": text})
    assert_fails(result, f"sondrio_lane_slow.port_insertion has no {group} line")
    assert row(result, "slow", group)[-1] == "FAIL"


def test_group_given_twice_fails(tmp_path):
    text = PORT_INSERTION["slow"] + "results 3.3000 3.2600 3.3400 102\n"
    result = run_views(tmp_path, port_insertion={"slow": text})
    assert_fails(result, "sondrio_lane_slow.port_insertion line 3 gives results a second time")
    assert row(result, "slow", "results")[-1] == "FAIL"


def test_count_of_zero_fails(tmp_path):
    text = PORT_INSERTION["typ"].replace(" 112\n", " 0\n")
    result = run_views(tmp_path, port_insertion={"typ": text})
    assert_fails(result, "sondrio_lane_typ.port_insertion line 1: inputs counts no register")
    assert row(result, "typ", "inputs")[-1] == "FAIL"


@pytest.mark.parametrize("line", ["results 1.1000 1.1050 1.1250 102", "results 1.1300 1.1050 1.1250 102"])
def test_mean_outside_earliest_and_latest_fails(tmp_path, line):
    text = PORT_INSERTION["fast"].splitlines()[0] + "\n" + line + "\n"
    result = run_views(tmp_path, port_insertion={"fast": text})
    assert_fails(result, "sondrio_lane_fast.port_insertion line 2: results mean")
    assert "lies outside its earliest 1.1050 and latest 1.1250" in verdict(result)
    assert row(result, "fast", "results")[-1] == "FAIL"


@pytest.mark.parametrize("corner, line, reason", [
    ("slow", "inputs 3.5800 3.4000 3.6000 112", "slow inputs: mean 0.2510 after the lane's mean, over 0.25"),
    ("typ", "inputs 1.9990 1.9000 2.1000 112", "typ inputs: mean 0.0010 before the lane's mean, where the budget allows none"),
    ("fast", "inputs 1.1600 1.1000 1.2501 112", "fast inputs: spread 0.1501 over 0.15"),
    ("slow", "results 3.4300 3.4000 3.4500 102", "slow results: mean +0.1010 from the lane's mean, outside +-0.10"),
    ("typ", "results 1.9390 1.9300 1.9500 102", "typ results: mean -0.0610 from the lane's mean, outside +-0.06"),
    ("fast", "results 1.1100 1.0800 1.1201 102", "fast results: spread 0.0401 over 0.04"),
])
def test_figure_outside_its_budget_fails(tmp_path, corner, line, reason):
    group = line.split()[0]
    kept = [kept for kept in PORT_INSERTION[corner].splitlines() if not kept.startswith(group)]
    result = run_views(tmp_path, port_insertion={corner: "\n".join(kept + [line]) + "\n"})
    assert_fails(result, reason)
    assert verdict(result).count(";") == 0
    assert row(result, corner, group)[-1] == "FAIL"
    other = "results" if group == "inputs" else "inputs"
    assert row(result, corner, other)[-1] == "PASS"


def test_failing_run_still_writes_its_report(tmp_path):
    views = write_views(tmp_path, insertion={"slow": None})
    report = tmp_path / "lane_budget.rpt"
    result = run(views, tmp_path / "budget.tcl", "--report", str(report))
    assert_fails(result)
    assert report.read_text() == result.stdout


def test_unwritable_report_fails(tmp_path):
    views = write_views(tmp_path)
    result = run(views, tmp_path / "budget.tcl", "--report", str(tmp_path / "missing" / "lane_budget.rpt"))
    assert result.returncode == 1
    assert verdict(result) == "LANE BUDGET PASS"
    assert "the report cannot be written" in result.stderr
