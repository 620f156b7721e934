import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "lane_view_limits.py"

VIEW = """library (blk_slow) {
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.18720,  2.40000");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01000,  1.00000");
    index_2("0.00100,  0.30000");
  }
  type ("a") {
    base_type : array;
    bit_width : 2;
  }

  cell ("blk") {
    area : 2088.125 
    is_macro_cell : true;
    pin("q") {
      direction : output;
      capacitance : 0.0098;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("3.53337,3.64281,3.71064");
        }
        rise_transition(template_1) {
          values("0.04325,0.16439,0.25953");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.0036;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.43400");
        }
        fall_constraint(scalar) {
          values("-1.43092");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1843;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.83226");
        }
      }
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("a") {
      bus_type : a;
      direction : input;
      capacitance : 0.0000;
    pin("a[1]") {
      direction : input;
      capacitance : 0.0021;
    }
    pin("a[0]") {
      direction : input;
      capacitance : 0.0020;
    }
    }
    bus("y") {
      bus_type : a;
      direction : output;
      capacitance : 0.0000;
    pin("y[0]") {
      direction : output;
      capacitance : 0.0011;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_fall(template_2) {
          values("1.0,1.1", \\
                 "1.2,1.3");
        }
      }
    }
    }
  }

}
"""

LIMITS = ["--input-transition", "0.40", "--clock-pins", "clk", "--clock-transition", "0.20", "--output-load", "0.060"]


def run(tmp_path, text, options=LIMITS):
    model = tmp_path / "blk_slow.model.lib"
    model.write_text(text)
    out = tmp_path / "blk_slow.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), str(model), str(out), *options],
                            capture_output=True, text=True, timeout=60)
    return result, out


def test_limits_follow_each_capacitance_line(tmp_path):
    result, out = run(tmp_path, VIEW)
    assert result.returncode == 0, result.stderr
    lines = out.read_text().splitlines()
    expected = {'pin("q")': "max_capacitance : 0.06;", 'pin("d")': "max_transition : 0.4;",
                'pin("clk")': "max_transition : 0.2;", 'pin("a[1]")': "max_transition : 0.4;",
                'pin("a[0]")': "max_transition : 0.4;", 'pin("y[0]")': "max_capacitance : 0.06;"}
    for header, limit in expected.items():
        start = next(number for number, line in enumerate(lines) if line.strip() == header + " {")
        capacitance = next(number for number in range(start, len(lines)) if "capacitance :" in lines[number])
        assert lines[capacitance + 1] == "      " + limit
    assert len(lines) == len(VIEW.splitlines()) + len(expected)
    kept = [line for line in out.read_text().splitlines(keepends=True) if not line.strip().startswith("max_")]
    assert "".join(kept) == VIEW
    assert "max_" not in "".join(lines[lines.index('    pin("VSS") {'):lines.index('    bus("a") {') + 4])
    assert result.stdout == ("lane_view_limits: blk_slow.lib: max_transition on 3 inputs (0.4 ns) and on clk (0.2 ns), "
                             "max_capacitance on 2 outputs (0.06 pF), 2 supply pins left out, smallest largest load "
                             "index 0.3 pF over 3 output tables, 2 of 2 input constraints scalar, so characterised at "
                             "the one input transition that the view was written with\n")


def test_same_model_gives_the_same_bytes(tmp_path):
    first, out = run(tmp_path, VIEW)
    written = out.read_bytes()
    second, out = run(tmp_path, VIEW)
    assert first.returncode == second.returncode == 0
    assert out.read_bytes() == written


def test_template_index_serves_a_table_without_its_own(tmp_path):
    # rise_transition of q takes template_1's index, up to 2.4 pF, and y[0]'s table its variable_2
    text = VIEW.replace('index_2("0.00100,  0.30000");', 'index_2("0.00100,  0.60000");')
    text = text.replace('index_1("0.00100,  0.02340,  0.30000");\n', "")
    result, out = run(tmp_path, text, LIMITS[:-1] + ["0.5"])
    assert result.returncode == 0, result.stderr
    assert "smallest largest load index 0.6 pF over 3 output tables" in result.stdout


def test_input_constraint_with_a_transition_index_passes(tmp_path):
    text = VIEW.replace("  type (", """  lu_table_template(template_3) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1("0.01000,  0.50000");
    index_2("0.01000,  0.25000");
  }
  type (""", 1).replace("rise_constraint(scalar) {", "rise_constraint(template_3) {")
    result, out = run(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert "1 of 2 input constraints scalar" in result.stdout


FAILURES = {
    "limit present": (VIEW.replace("capacitance : 0.0036;", "capacitance : 0.0036;\n      max_transition : 0.5;"),
                      LIMITS, "line 37: pin d already carries max_transition"),
    "limit on the bus": (VIEW.replace("bus_type : a;\n      direction : output;",
                                      "bus_type : a;\n      direction : output;\n      max_capacitance : 0.1;"),
                         LIMITS, "pin y[0] already carries max_capacitance"),
    "inout": (VIEW.replace('pin("d") {\n      direction : input;', 'pin("d") {\n      direction : inout;'),
              LIMITS, "line 37: pin d: direction inout, neither input nor output"),
    "header": (VIEW.replace('pin("d") {', 'pin("d" "e") {'), LIMITS, 'line 37: pin header does not parse: pin("d" "e")'),
    "direction": (VIEW.replace('pin("d") {\n      direction : input;', 'pin("d") {\n      direction input;'),
                  LIMITS, "line 38: pin d: direction line does not parse"),
    "no direction": (VIEW.replace('pin("d") {\n      direction : input;\n', 'pin("d") {\n'),
                     LIMITS, "line 37: pin d has no direction lines"),
    "capacitance": (VIEW.replace("capacitance : 0.0036;", "capacitance : 3.6fF;"),
                    LIMITS, "line 39: pin d: capacitance line does not parse"),
    "no capacitance": (VIEW.replace("      capacitance : 0.0036;\n", ""), LIMITS, "line 37: pin d has no capacitance lines"),
    "no input": (VIEW[:VIEW.index('    pin("d") {')] + "  }\n}\n", LIMITS, "no signal input pin found"),
    "no output": (VIEW.replace('pin("q") {\n      direction : output;', 'pin("q") {\n      direction : input;')
                  .replace('bus("y") {\n      bus_type : a;\n      direction : output;',
                           'bus("y") {\n      bus_type : a;\n      direction : input;')
                  .replace('pin("y[0]") {\n      direction : output;', 'pin("y[0]") {\n      direction : input;'),
                  LIMITS, "no output pin found"),
    "clock missing": (VIEW, LIMITS[:3] + ["ck"] + LIMITS[4:], "clock pin ck is missing"),
    "clock unnamed": (VIEW.replace('pin("clk")', 'pin("ck")'), LIMITS[:3] + ["ck2"] + LIMITS[4:],
                      "pin ck is a clock (clock : true) not named in --clock-pins"),
    "load index short": (VIEW, LIMITS[:-1] + ["0.5"],
                         "line 28: pin q: cell_rise: load index ends at 0.3 pF, below the output load limit 0.5 pF"),
    "load index short through variable_2": (VIEW, LIMITS[:-1] + ["0.5"],
                                            "pin y[0]: cell_fall: load index ends at 0.3 pF, below the output load limit 0.5 pF"),
    "no load index": (VIEW.replace("cell_rise(template_1) {", "cell_rise(scalar) {"),
                      LIMITS, "line 28: pin q: cell_rise has no load index"),
    "unknown template": (VIEW.replace("cell_rise(template_1) {", "cell_rise(template_9) {"),
                         LIMITS, "line 28: pin q: cell_rise uses template template_9, which is not defined"),
    "transition index short": (VIEW.replace("  type (", """  lu_table_template(template_3) {
    variable_1 : constrained_pin_transition;
    index_1("0.01000,  0.30000");
  }
  type (""", 1).replace("rise_constraint(scalar) {", "rise_constraint(template_3) {"),
        LIMITS, "pin d: rise_constraint: constrained_pin_transition index ends at 0.3 ns, below the limit 0.4 ns of d"),
    "clock transition index short": (VIEW.replace("1.00000\");\n    index_2", "0.15000\");\n    index_2"),
                                     LIMITS, "pin y[0]: cell_fall: input_net_transition index ends at 0.15 ns, "
                                             "below the limit 0.2 ns of clk"),
    "index value": (VIEW.replace('index_1("0.00100,  0.02340,  0.30000");', 'index_1("0.00100,  0.02340,  0.3pF");'),
                    LIMITS, "line 28: pin q: cell_rise index_1 value '0.3pF' does not parse"),
    "no index": (VIEW.replace('    index_1("0.00100,  0.18720,  2.40000");\n', ""),
                 LIMITS, "pin q: rise_transition has no index_1 (total_output_net_capacitance)"),
    "bus without pins": (VIEW.replace('    bus("y") {', '    bus("z") {\n      direction : output;\n    }\n    bus("y") {'),
                         LIMITS, 'bus("z") has no pin groups of its own'),
    "group not closed": (VIEW[:VIEW.rindex("}")], LIMITS, "line 1: library(blk_slow) is not closed"),
}


@pytest.mark.parametrize("case", FAILURES)
def test_failure_gives_its_reason_and_no_view(tmp_path, case):
    text, options, reason = FAILURES[case]
    (tmp_path / "blk_slow.lib").write_text("an earlier view\n")
    result, out = run(tmp_path, text, options)
    assert result.returncode == 1
    assert any(line.startswith("lane_view_limits: blk_slow.model.lib: ") and line.endswith(reason)
               for line in result.stderr.splitlines()), result.stderr
    assert not out.exists()
    assert result.stdout == ""


def test_output_over_the_model_is_refused(tmp_path):
    model = tmp_path / "blk_slow.lib"
    model.write_text(VIEW)
    result = subprocess.run([sys.executable, str(SCRIPT), str(model), str(model), *LIMITS],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "the output would overwrite the model" in result.stderr
    assert model.read_text() == VIEW
