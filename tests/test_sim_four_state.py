import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sim_four_state.py"


def design_copy(folder, design_file="design.json"):
    design = json.loads((ROOT / design_file).read_text())
    for path in [design_file] + design["files"]:
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, folder / path)
    for path in design["inc"]:
        shutil.copytree(ROOT / path, folder / path)
    return [folder / path for path in design["files"]]


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=600)


def test_rtl_has_no_unknown_control_output():
    result = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  res_valid: 0 unknown" in result.stdout
    assert "PASS  tdo: 0 unknown" in result.stdout
    assert "PASS  traffic/jtag: IDCODE 15d0f001" in result.stdout
    assert "FOUR-STATE PASS" in result.stdout


def test_design_with_tdo_forced_unknown_fails(tmp_path):
    files = design_copy(tmp_path)
    top = tmp_path / "rtl" / "sondrio_ref.sv"
    text, found = re.subn(r"\.tdo(\s*)\(tdo\)", r".tdo\1(tdo_from_tap)", top.read_text())
    assert found == 1
    text = text.replace("\n);\n", "\n);\n\n  logic tdo_from_tap;\n", 1)
    top.write_text(text[:text.rindex("endmodule")] + "  assign tdo = 1'bx;\n\nendmodule\n")
    result = run("--netlist", *map(str, files))
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^FAIL  tdo: \d+ unknown in \d+ checked cycles", result.stdout, re.M)
    assert "PASS  res_valid: 0 unknown" in result.stdout
    assert "FOUR-STATE FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run("--netlist", str(tmp_path / "absent.v"))
    assert result.returncode == 1
    assert "FAIL  run: missing" in result.stdout


def test_eight_channel_rtl_has_no_unknown_control_output():
    result = run("--design", "designs/sondrio_ref_x8.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "simulated RTL of designs/sondrio_ref_x8.json" in result.stdout
    assert re.search(r"^PASS  traffic/stream: ([1-9]\d*) vectors accepted, 0 dropped in the second cycle of a slot, \1 results",
                     result.stdout, re.M)
    assert "PASS  traffic/jtag: IDCODE 15d0f001" in result.stdout
    assert "FOUR-STATE PASS" in result.stdout


def test_eight_channel_files_with_tdo_forced_unknown_fail(tmp_path):
    files = design_copy(tmp_path, "designs/sondrio_ref_x8.json")
    assert any(path.name == "lane_ring_x8.sv" for path in files)
    top = tmp_path / "rtl" / "sondrio_ref.sv"
    text, found = re.subn(r"\.tdo(\s*)\(tdo\)", r".tdo\1(tdo_from_tap)", top.read_text())
    assert found == 1
    text = text.replace("\n);\n", "\n);\n\n  logic tdo_from_tap;\n", 1)
    top.write_text(text[:text.rindex("endmodule")] + "  assign tdo = 1'bx;\n\nendmodule\n")
    result = run("--design", "designs/sondrio_ref_x8.json", "--netlist", *map(str, files))
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^FAIL  tdo: \d+ unknown in \d+ checked cycles", result.stdout, re.M)
    assert "0 dropped in the second cycle of a slot" in result.stdout
    assert "FOUR-STATE FAIL" in result.stdout


def test_missing_design_file_fails(tmp_path):
    result = run("--design", str(tmp_path / "absent.json"))
    assert result.returncode == 1
    assert "FAIL  run:" in result.stdout and "absent.json" in result.stdout


NETLIST = """\
module sondrio_lane (clk, d, q);
  input clk; input d; output q;
  sg13g2_sdfrbpq_1 \\u_ring.total[3]$_DFF_P_  (.Q(q), .CLK(clk), .D(d), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
endmodule
module sondrio_ref (clk, d, q);
  input clk; input d; output q;
  wire n1;
  sg13g2_sdfrbpq_2 \\u_stream_in.in_sample[0]$_DFF_P_  (.Q(n1), .CLK(clk), .D(d), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_buf_1 place1 (.X(q), .A(n1));
  sondrio_lane u_lane0 (.clk(clk), .d(n1), .q());
endmodule
"""


def flop_delays(tmp_path, text):
    sys.path.insert(0, str(ROOT / "scripts"))
    import sim_four_state
    netlist = tmp_path / "final.v"
    netlist.write_text(text)
    work = tmp_path / "work"
    work.mkdir()
    return sim_four_state.flop_delays(["-Ifoo", netlist], [netlist], work)


def test_netlist_flip_flops_get_a_delay_under_names_the_sdf_reader_follows(tmp_path):
    files, sdf, flops = flop_delays(tmp_path, NETLIST)
    assert flops == 2
    assert files[0] == "-Ifoo" and files[1] != tmp_path / "final.v"
    copy = files[1].read_text()
    assert re.search(r"sg13g2_sdfrbpq_2 ff\d+_u_stream_in_in_sample_0___DFF_P_ ", copy)
    assert "$_DFF_P_" not in copy and "place1 (" in copy
    text = sdf.read_text()
    assert re.search(r'\(INSTANCE ff\d+_u_stream_in_in_sample_0___DFF_P_\)', text)
    assert re.search(r'\(INSTANCE u_lane0\.ff\d+_u_ring_total_3___DFF_P_\)', text)
    assert text.count("(IOPATH (posedge CLK) Q (0.1) (0.1))") == 2
    assert "place1" not in text


def test_netlist_with_a_latch_fails(tmp_path):
    text = NETLIST.replace("sg13g2_buf_1 place1 (.X(q), .A(n1));", "sg13g2_dlhq_1 latch1 (.Q(q), .D(n1), .GATE(clk));")
    try:
        flop_delays(tmp_path, text)
    except RuntimeError as error:
        assert "latches" in str(error)
    else:
        raise AssertionError("a latch passed")


def test_sources_without_kit_flip_flops_run_as_they_are(tmp_path):
    files, sdf, flops = flop_delays(tmp_path, "module sondrio_ref (input clk);\n  logic q;\n  always_ff @(posedge clk) q <= ~q;\nendmodule\n")
    assert sdf is None and flops == 0 and files[1] == tmp_path / "final.v"
