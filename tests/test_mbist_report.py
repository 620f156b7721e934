import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mbist_report.py"
STARTS = ("seed1", "seed2", "seed3", "ones")

TOP_BENCH = """\
module toy_tb;
  localparam logic [31:0] IDCODE = 32'h1234_5001;

  task automatic run_mbist(string when, logic [17:0] expected = 18'h1);
  endtask

  task automatic stick(logic [15:0] macros, logic [1:0] ports, int bit_number, logic value);
    macro_fault_pkg::stuck_macros = macros;
    macro_fault_pkg::stuck_ports = ports;
    macro_fault_pkg::stuck_bit = bit_number;
    macro_fault_pkg::stuck_value = value;
  endtask

  task automatic test_mbist();
    run_mbist("after reset");
    stick(16'h0002, 2'b10, 5, 1'b1);
    run_mbist("with lane 0's middle macro stuck", 18'h0000b);
    stick('0, '0, 0, 1'b0);
    run_mbist("after the fault is released");
  endtask
endmodule
"""
LANE_BENCH = """\
module toy_lane_tb;
  task automatic stick(logic [15:0] macros, logic [1:0] ports, int bit_number);
    macro_fault_pkg::stuck_macros = macros;
    macro_fault_pkg::stuck_ports = ports;
    macro_fault_pkg::stuck_bit = bit_number;
    macro_fault_pkg::stuck_value = 1'b0;
  endtask

  task automatic run_mbist(string when, logic [2:0] expected);
  endtask

  task automatic test_mbist();
    run_mbist("clean", 3'b000);
    stick(16'h0004, 2'b01, 3);
    run_mbist("macro 2 port A bit 3", 3'b100);
    stick('0, '0, 0);
    run_mbist("released", 3'b000);
  endtask
endmodule
"""
TAIL = """\
- /work/tb/toy_tb.sv:40: Verilog $finish

SIGNOFF netlist

SIGNOFF clock clk 8.474000 1200
- Verilator: $finish at 104us; walltime 0.2 s
"""
TOP_MBIST = """\
MBIST done after reset, status 00001, about 10467 clk cycles
MBIST done with lane 0's middle macro stuck, status 0000b, about 10467 clk cycles
MBIST done after the fault is released, status 00001, about 10468 clk cycles
BENCH PASS
"""
LANE_MBIST = """\
case tests/cases/lane_mbist.txt: 48 slots, 0 settings, 1 segments
mbist: 317 slots, 48 vectors, 48 requests, 48 results, 48 compared, 48 map writes
mbist clean: bist_done after 10245 cycles, bist_fail 000
mbist macro 2 port A bit 3: bist_done after 10245 cycles, bist_fail 100
mbist released: bist_done after 10245 cycles, bist_fail 000
traffic after mbist: 634 slots, 96 vectors, 96 requests, 96 results, 96 compared, 96 map writes
BENCH PASS
"""


def make_run(tmp_path, lane=False):
    """A project with its bench and a signoff run folder whose gatesim ran workload, mbist and jtag on both netlists."""
    project = tmp_path / "project"
    (project / "tb").mkdir(parents=True, exist_ok=True)
    bench_name = "tb/toy_lane_tb.sv" if lane else "tb/toy_tb.sv"
    (project / bench_name).write_text(LANE_BENCH if lane else TOP_BENCH)
    (project / "tb/macro_fault_pkg.sv").write_text("package macro_fault_pkg;\nendpackage\n")
    run = tmp_path / "run"
    logs = {"test=workload,case=workload.txt": "case workload.txt: 40 vectors\nFIGURE throughput_ppc 1.0000\nBENCH PASS\n"}
    if lane:
        logs["test=mbist,case=lane_mbist.txt"] = LANE_MBIST
    else:
        logs["test=mbist"] = TOP_MBIST
        logs["test=jtag"] = "BENCH PASS\n"
    items = []
    for netlist in ("synth", "final"):
        (run / "gatesim" / netlist).mkdir(parents=True, exist_ok=True)
        for test, text in logs.items():
            items.append({"name": f"{netlist}/{test}", "status": "pass", "text": "passes from seed1, seed2, seed3, ones"})
            for start in STARTS:
                log = run / "gatesim" / netlist / f"run.{test}.{start}.log"
                log.write_text(text + TAIL)
                log.with_name(log.name + ".cmd").write_text(f"obj/bench +{test.replace(',', ' +')}\n")
    inputs = {name: hashlib.sha256((project / name).read_bytes()).hexdigest() for name in (bench_name, "tb/macro_fault_pkg.sv")}
    (run / "report.json").write_text(json.dumps({
        "name": "toy_lane" if lane else "toy_ref", "top": "toy", "verdict": "PASS", "inputs": inputs,
        "checks": {"gatesim": {"status": "pass", "items": items}}}))
    return project, run


def run_report(project, run):
    return subprocess.run([sys.executable, str(SCRIPT), str(run), "--root", str(project)],
                          capture_output=True, text=True, timeout=300)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def set_status(run, name, status):
    report = json.loads((run / "report.json").read_text())
    for item in report["checks"]["gatesim"]["items"]:
        if item["name"] == name:
            item["status"] = status
    (run / "report.json").write_text(json.dumps(report))


def assert_fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MBIST REPORT FAIL" in result.stdout
    assert message in result.stdout


def row(result, step):
    return next(line.split() for line in result.stdout.splitlines() if line.strip().startswith(step))


def test_top_memory_test_through_mbist_status(tmp_path):
    result = run_report(*make_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "test=mbist on the final netlist: seed1 PASS seed2 PASS seed3 PASS ones PASS" in result.stdout
    stuck = " ".join(row(result, "with lane 0's middle macro stuck"))
    assert "lane 0 middle macro, port B bit 5 at 1 0000b done, any fail, lane 0 middle macro yes 10467 all" in stuck
    assert row(result, "after reset")[2:] == ["none", "00001", "done", "clean", "10467", "all"]
    assert "IDCODE that the bench expects: 12345001" in result.stdout
    assert "24 of 24 bench starts pass" in result.stdout


def test_lane_memory_test_through_bist_fail(tmp_path):
    result = run_report(*make_run(tmp_path, lane=True))
    assert result.returncode == 0, result.stdout + result.stderr
    stuck = " ".join(row(result, "macro 2 port A bit 3"))
    assert "macro 2 (east), port A bit 3 at 0 100 macro 2 (east) yes 10245 all" in stuck
    assert row(result, "released")[1:] == ["none", "000", "no", "fail", "clean", "10245", "all"]


def test_fault_not_seen_is_marked(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/final/run.test=mbist.seed3.log", "status 0000b", "status 00001")
    result = run_report(project, run)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = [line.split() for line in result.stdout.splitlines() if line.strip().startswith("with lane 0's middle")]
    # one row on the synthesized netlist, two on the final one, where seed3 reads otherwise
    assert len(lines) == 3
    assert lines[0][-3:] == ["yes", "10467", "all"]
    assert lines[1][-5:] == ["yes", "10467", "seed1", "seed2", "ones"]
    assert lines[2][-5:] == ["00001", "done", "no", "10467", "seed3"]


def test_failing_start_is_reported(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/synth/run.test=mbist.seed2.log", "BENCH PASS\n",
         "BENCH FAIL: MBIST_STATUS 00003 with lane 0's middle macro stuck, expected 0000b (mbist, clk cycle 31000, 262694.0 ns)\n"
         "BENCH FAIL: 1 errors in test mbist\n")
    set_status(run, "synth/test=mbist", "fail")
    result = run_report(project, run)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 of 4 pass (seed2 fail)" in result.stdout
    assert "seed2: MBIST_STATUS 00003 with lane 0's middle macro stuck, expected 0000b" in result.stdout
    assert "23 of 24 bench starts pass" in result.stdout


def test_missing_log_fails(tmp_path):
    project, run = make_run(tmp_path)
    (run / "gatesim/final/run.test=jtag.ones.log").unlink()
    assert_fails(run_report(project, run), "run.test=jtag.ones.log is missing")


def test_start_missing_with_its_command_fails(tmp_path):
    project, run = make_run(tmp_path)
    for name in ("run.test=mbist.seed3.log", "run.test=mbist.seed3.log.cmd"):
        (run / "gatesim/synth" / name).unlink()
    assert_fails(run_report(project, run), "synth/run.test=mbist.seed3.log is missing")


def test_run_that_the_report_does_not_list_fails(tmp_path):
    project, run = make_run(tmp_path)
    (run / "gatesim/final/run.test=phase.seed1.log.cmd").write_text("obj/bench +test=phase\n")
    assert_fails(run_report(project, run), "is a run that the report does not list")


def test_unparsed_status_line_fails(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/final/run.test=mbist.seed1.log", "status 00001, about 10467", "status 0001, about 10467")
    assert_fails(run_report(project, run), "run.test=mbist.seed1.log:1: unparsed result: MBIST done after reset, status 0001")


def test_unparsed_lane_reading_fails(tmp_path):
    project, run = make_run(tmp_path, lane=True)
    edit(run / "gatesim/synth/run.test=mbist,case=lane_mbist.txt.ones.log", "bist_fail 100", "bist_fail 4")
    assert_fails(run_report(project, run), "unparsed result: mbist macro 2 port A bit 3")


def test_unparsed_verdict_fails(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/synth/run.test=workload,case=workload.txt.seed1.log", "BENCH PASS", "BENCH PASSED")
    assert_fails(run_report(project, run), "unparsed verdict: BENCH PASSED")


def test_log_without_verdict_fails(tmp_path):
    project, run = make_run(tmp_path)
    (run / "gatesim/final/run.test=jtag.seed2.log").write_text("- Verilator: stopped\n")
    assert_fails(run_report(project, run), "run.test=jtag.seed2.log: no verdict")


def test_report_and_logs_that_disagree_fail(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/final/run.test=jtag.seed2.log", "BENCH PASS", "BENCH FAIL: 1 errors in test jtag")
    assert_fails(run_report(project, run), "final/test=jtag is pass, its logs say fail")


def test_other_bench_than_the_run_read_fails(tmp_path):
    project, run = make_run(tmp_path)
    edit(project / "tb/toy_tb.sv", "2'b10, 5, 1'b1", "2'b10, 6, 1'b1")
    assert_fails(run_report(project, run), "tb/toy_tb.sv is not the file that")


def test_step_that_the_bench_does_not_have_fails(tmp_path):
    project, run = make_run(tmp_path)
    edit(run / "gatesim/final/run.test=mbist.ones.log", "after the fault is released", "after the fault is gone")
    assert_fails(run_report(project, run), "has no MBIST run labelled 'after the fault is gone'")


def test_step_naming_another_macro_than_the_bench_sets_fails(tmp_path):
    project, run = make_run(tmp_path)
    edit(project / "tb/toy_tb.sv", "stick(16'h0002", "stick(16'h0004")
    edit(run / "report.json", json.loads((run / "report.json").read_text())["inputs"]["tb/toy_tb.sv"],
         hashlib.sha256((project / "tb/toy_tb.sv").read_bytes()).hexdigest())
    assert_fails(run_report(project, run), "names another fault than the bench sets (lane 0 east macro")


def test_run_without_gatesim_fails(tmp_path):
    project, run = make_run(tmp_path)
    report = json.loads((run / "report.json").read_text())
    del report["checks"]["gatesim"]
    (run / "report.json").write_text(json.dumps(report))
    assert_fails(run_report(project, run), "has no gatesim check")
