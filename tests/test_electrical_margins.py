import subprocess
import sys
from pathlib import Path

from test_flat_timing import CORNER, LANE, LANE_NETS, TOP, TOP_NETS, spef

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "electrical_margins.py"
sys.path.insert(0, str(ROOT / "scripts"))
import electrical_margins  # noqa: E402

SDC = """\
create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay -clock clk 0.2 [get_ports din]
set_output_delay -clock clk 0.2 [get_ports dout]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.005 [get_ports dout]
"""
LOG = " time 1ns\n capacitance 1pF\npins 3\nelectrical margins done\n"
HEADING = "{title}\n\nPin                                        Limit        {column}       Slack\n" + "-" * 72 + "\n"
SLEW = [("clkbuf/X", 2.5074, 0.1012), ("logic0/X", 2.5074, 0.2031), ("r_out/D", 2.5074, 0.2044)]
CAPACITANCE = [("clkbuf/X", 0.3, 0.0101), ("logic0/X", 0.3, 0.1200)]
PINS = [("clkbuf/X", "driver", 1, 0.1012, 0.0101), ("logic0/X", "driver", 0, 0.2031, 0.12),
        ("r_out/D", "load", 0, 0.2044, None)]


def report(kind, rows):
    title, column = ("max slew", "Slew") if kind == "slew" else ("max capacitance", "Cap")
    lines = [f"{pin:<40} {limit:10.6f} {value:10.6f} {limit - value:10.6f} ({'MET' if value <= limit else 'VIOLATED'})"
             for pin, limit, value in rows]
    return HEADING.format(title=title, column=column) + "\n".join(lines) + "\n"


def facts(rows):
    lines = ["\t".join(electrical_margins.FACTS)]
    for pin, role, clock, slew, load in rows:
        lines.append(f"{pin}\t{role}\t{clock}\t0\t0\t1\t1\t{slew:.6f}\t{'-' if load is None else f'{load:.6f}'}")
    return "\n".join(lines) + "\n"


def level(tmp_path, parasitics=True):
    run = tmp_path / "run"
    (run / "layout").mkdir(parents=True)
    (run / "parasitics").mkdir()
    (run / "layout/final.v").write_text(LANE)
    ports = [("clk", "I"), ("din", "I"), ("dout", "O")]
    if parasitics:
        (run / f"parasitics/{CORNER}.spef").write_text(spef("toy_lane", ports, LANE_NETS))
    (tmp_path / "func.sdc").write_text(SDC)
    return run


def canned(monkeypatch, tmp_path, code=0, log=LOG, slew=SLEW, capacitance=CAPACITANCE, pins=PINS, extra=()):
    """The script in process, with every sta session answered from the texts given."""
    library = tmp_path / "cells.lib"
    library.write_text("library (cells) {}\n")
    monkeypatch.setattr(electrical_margins, "CORNERS", {"slow": (CORNER, [library])})

    def session(job):
        corner, files = job[:2]
        files["log"].write_text(log)
        files["slew"].write_text(slew if isinstance(slew, str) else report("slew", slew))
        files["capacitance"].write_text(capacitance if isinstance(capacitance, str) else report("capacitance", capacitance))
        files["pins"].write_text(facts(pins))
        return corner, code, 0.1

    monkeypatch.setattr(electrical_margins, "session", session)
    run = level(tmp_path, parasitics=True)
    monkeypatch.setattr(sys, "argv", ["electrical_margins.py", "--run", str(run), "--top", "toy_lane", "--corners", "slow",
                                      "--sdc", str(tmp_path / "func.sdc"), "--out", str(tmp_path / "out"),
                                      "--report", str(tmp_path / "margins.rpt"), *extra])
    code = electrical_margins.main()
    return code, (tmp_path / "margins.rpt").read_text()


def test_canned_clean_corner_passes(monkeypatch, tmp_path):
    code, text = canned(monkeypatch, tmp_path)
    assert code == 0, text
    assert "corner slow (slow_1p08V_125C): 3 pins with a slew limit, 2 with a capacitance limit, 3 in all" in text
    assert "worst slew ratio 0.0815 at r_out/D: 0.2044 ns of 2.5074 ns" in text
    assert "worst clock capacitance ratio 0.0337 at clkbuf/X: 10.10 fF of 300.00 fF" in text
    assert "slow  PASS" in text
    assert text.rstrip().endswith("ELECTRICAL MARGINS PASS")


def test_slew_inside_the_margin_fails(monkeypatch, tmp_path):
    slew = SLEW + [("r_in/CLK", 0.5952, 0.5400)]
    pins = PINS + [("r_in/CLK", "load", 1, 0.54, None)]
    code, text = canned(monkeypatch, tmp_path, slew=slew, pins=pins)
    assert code == 1
    assert "slew: 1 pins above 0.90 of their limit, 0 over it" in text
    assert "  0.9073     0.5400     0.5952 ns  clock r_in/CLK" in text
    assert "FAIL  slow: 1 pins above 0.90 of their slew limit, worst r_in/CLK at 0.9073" in text
    assert "ELECTRICAL MARGINS FAIL" in text


def test_capacitance_inside_the_margin_fails(monkeypatch, tmp_path):
    capacitance = [("clkbuf/X", 0.3, 0.0101), ("logic0/X", 0.3, 0.2600)]
    code, text = canned(monkeypatch, tmp_path, capacitance=capacitance)
    assert code == 1
    assert "FAIL  slow: 1 pins above 0.85 of their capacitance limit, worst logic0/X at 0.8667" in text


def test_pin_over_its_limit_fails(monkeypatch, tmp_path):
    capacitance = [("clkbuf/X", 0.3, 0.0101), ("logic0/X", 0.3, 0.3100)]
    code, text = canned(monkeypatch, tmp_path, capacitance=capacitance)
    assert code == 1
    assert "capacitance: 1 pins above 0.85 of their limit, 1 over it" in text
    assert "FAIL  slow: 1 pins over their capacitance limit, worst logic0/X at 1.0333" in text


def test_more_pins_than_listed(monkeypatch, tmp_path):
    slew = [(f"u{index}/X", 1.0, 0.95) for index in range(5)]
    pins = [(f"u{index}/X", "driver", 0, 0.95, 0.001) for index in range(5)]
    capacitance = [(f"u{index}/X", 0.3, 0.001) for index in range(5)]
    code, text = canned(monkeypatch, tmp_path, slew=slew, capacitance=capacitance, pins=pins, extra=["--list", "2"])
    assert code == 1
    assert "    ... 3 more, 5 in all" in text


def test_unparsed_report_line_fails(monkeypatch, tmp_path):
    slew = report("slew", SLEW) + "logic0/X    2.507400    nan?    (MET)\n"
    code, text = canned(monkeypatch, tmp_path, slew=slew)
    assert code == 1
    assert "FAIL  slow: unparsed line 8 of toy_lane_slow.slew.rpt: logic0/X" in text


def test_zero_pins_fails(monkeypatch, tmp_path):
    code, text = canned(monkeypatch, tmp_path, slew=[], capacitance=[], pins=[])
    assert code == 1
    assert "FAIL  slow: no pin was checked" in text
    assert "slow  FAIL" in text


def test_sta_crash_fails(monkeypatch, tmp_path):
    code, text = canned(monkeypatch, tmp_path, code=1, log="Error: electrical_margins.tcl, 9 no liberty\n")
    assert code == 1
    assert "FAIL  slow: sta ended with 1" in text
    assert "FAIL  slow: the session did not reach the end of electrical_margins.tcl" in text
    assert "FAIL  slow: Error: electrical_margins.tcl, 9 no liberty" in text


def test_time_out_fails(monkeypatch, tmp_path):
    code, text = canned(monkeypatch, tmp_path, code="a time-out after 10 s", log="")
    assert code == 1
    assert "FAIL  slow: sta ended with a time-out after 10 s" in text


def test_driver_without_limit_fails(monkeypatch, tmp_path):
    capacitance = [("clkbuf/X", 0.3, 0.0101)]
    code, text = canned(monkeypatch, tmp_path, capacitance=capacitance)
    assert code == 1
    assert "FAIL  slow: 1 drivers of loaded nets have no capacitance limit, first logic0/X" in text


def test_missing_spef_fails(tmp_path):
    run = level(tmp_path, parasitics=False)
    command = [sys.executable, str(SCRIPT), "--run", str(run), "--top", "toy_lane", "--corners", "slow",
               "--sdc", str(tmp_path / "func.sdc"), "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert f"FAIL  slow: no parasitics {run.resolve()}/parasitics/{CORNER}.spef" in result.stdout
    assert "ELECTRICAL MARGINS FAIL" in result.stdout


def sta(tmp_path, nets=LANE_NETS, sdc=SDC):
    run = level(tmp_path)
    ports = [("clk", "I"), ("din", "I"), ("dout", "O")]
    (run / f"parasitics/{CORNER}.spef").write_text(spef("toy_lane", ports, nets))
    (tmp_path / "func.sdc").write_text(sdc)
    command = [sys.executable, str(SCRIPT), "--run", str(run), "--top", "toy_lane", "--corners", "slow",
               "--sdc", str(tmp_path / "func.sdc"), "--out", str(tmp_path / "out"), "--jobs", "1", "--threads", "1"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_toy_lane_in_sta_passes(tmp_path):
    result = sta(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ELECTRICAL MARGINS PASS" in result.stdout
    assert "worst clock slew ratio" in result.stdout
    assert "drivers without a capacitance check: 1 constant in this mode, 0 block pins, 0 others" in result.stdout


def test_heavy_net_in_sta_fails_on_the_liberty_limit(tmp_path):
    # 270 fF on the buffer's output, 0.9 of the library's default 300 fF
    nets = dict(LANE_NETS, mid=("logic0:X", ["r_out:D"], 0.27))
    result = sta(tmp_path, nets=nets)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "capacitance: 1 pins above 0.85 of their limit, 0 over it" in result.stdout
    assert "data  logic0/X" in result.stdout


def test_sdc_limit_in_sta_fails(tmp_path):
    result = sta(tmp_path, sdc=SDC + "set_max_transition 0.001 [current_design]\n")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pins over their slew limit" in result.stdout


def test_input_ports_without_a_driving_cell_fail_in_sta(tmp_path):
    result = sta(tmp_path, sdc=SDC.replace("set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]\n", ""))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  slow: 2 drivers of loaded nets have no slew limit, first clk" in result.stdout


def flat(tmp_path, top_nets=TOP_NETS):
    lane = level(tmp_path)
    top = tmp_path / "top"
    (top / "layout").mkdir(parents=True)
    (top / "parasitics").mkdir()
    (top / "layout/final.v").write_text(TOP)
    (top / f"parasitics/{CORNER}.spef").write_text(spef("toy_top", [("clk", "I"), ("a", "I"), ("y", "O")], top_nets))
    sdc = tmp_path / "top.sdc"
    sdc.write_text(SDC.replace("din", "a").replace("dout", "y"))
    command = [sys.executable, str(SCRIPT), "--run", str(top), "--top", "toy_top", "--lane-run", str(lane),
               "--lanes", "u_lane0", "u_lane1", "--corners", "slow", "--sdc", str(sdc), "--out", str(tmp_path / "out"),
               "--jobs", "1", "--threads", "1"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_flat_top_checks_the_lane_cells(tmp_path):
    result = flat(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_lane1/logic0/X" in (tmp_path / "out/toy_top_slow.capacitance.rpt").read_text()
    # the lane's output flip-flop drives a net that reaches its loads at the top only
    assert "u_lane0/r_out/Q\tdriver\t0\t0\t0\t1\t1\t" in (tmp_path / "out/toy_top_slow.pins.tsv").read_text()
    assert "block outputs" not in result.stdout


def test_flat_top_load_on_a_lane_output_fails(tmp_path):
    # the lane's output flip-flop drives 270 fF of top wiring, which the lane alone never sees
    nets = dict(TOP_NETS, from_lane0=("u_lane0:dout", ["r_b:D"], 0.27))
    result = flat(tmp_path, top_nets=nets)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  slow: 1 pins above 0.85 of their capacitance limit, worst u_lane0/r_out/Q" in result.stdout

