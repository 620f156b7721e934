import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_handoff.py"

VIEWS = ["blk.gds", "blk.lef", "blk_slow.lib", "blk_typ.lib", "blk_fast.lib", "blk_slow.spef", "blk.func.sdc"]
CLOCK_TO_OUTPUT = {"slow": 3.38, "typ": 2.26, "fast": 1.48}
GDS = b"\x00\x06\x00\x02\x02\x58"
SDC = "create_clock -name clk -period 8 [get_ports clk]\n# the chains hold in capture\nset_case_analysis 0 [get_ports scan_en]\n"


def liberty(delay):
    """A Liberty view with one output, its clock-to-output arc at the given delay, and a hold check."""
    return f"""library ("blk") {{
  cell ("blk") {{
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.00100,  0.30000");
          values("{delay:.5f},{delay + 0.5:.5f}");
        }}
        cell_fall(template_1) {{
          index_1("0.00100,  0.30000");
          values("{delay - 0.02:.5f},{delay + 0.4:.5f}");
        }}
      }}
    }}
    pin("d") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {{
          values("9.00000,9.00000");
        }}
      }}
    }}
  }}
}}
"""


def git(repo, *args):
    subprocess.run(["git", "-C", str(repo), *args], check=True, capture_output=True)


@pytest.fixture
def repo(tmp_path):
    git(tmp_path, "init", "-q")
    git(tmp_path, "config", "user.email", "flow@localhost")
    git(tmp_path, "config", "user.name", "flow")
    (tmp_path / "flow").mkdir()
    (tmp_path / "flow" / "blk.func.sdc").write_text(SDC)
    (tmp_path / ".gitignore").write_text("out/\nsignoff/\n")
    git(tmp_path, "add", ".")
    git(tmp_path, "commit", "-q", "-m", "constraints")

    folder = tmp_path / "out"
    folder.mkdir()
    for name in VIEWS:
        (folder / name).write_text(f"{name}\n")
    (folder / "blk.gds").write_bytes(GDS)
    for corner, delay in CLOCK_TO_OUTPUT.items():
        (folder / f"blk_{corner}.lib").write_text(liberty(delay))
    (folder / "blk.func.sdc").write_text(SDC)
    (tmp_path / "signoff").mkdir()
    report = {"verdict": "OPEN", "inputs": {"build/blk/6_final.gds": hashlib.sha256(GDS).hexdigest()}}
    (tmp_path / "signoff" / "report.json").write_text(json.dumps(report))
    return tmp_path


def run(repo, views=VIEWS, options=()):
    return subprocess.run([sys.executable, str(SCRIPT), "out", *views, "--signoff-report", "signoff/report.json",
                           "--signed-gds", "build/blk/6_final.gds", "--sdc", "flow/blk.func.sdc", *options],
                          cwd=repo, capture_output=True, text=True, timeout=60)


def test_complete_views_give_a_manifest(repo):
    result = run(repo)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "HANDOFF PASS 7 views" in result.stdout
    assert "clock-to-output ns fast 1.980 < typ 2.760 < slow 3.880" in result.stdout
    manifest = json.loads((repo / "out" / "manifest.json").read_text())
    head = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    assert manifest["commit"] == head
    assert manifest["tree"] == "clean"
    assert manifest["signoff"]["verdict"] == "OPEN"
    assert manifest["clock_to_output_ns"] == {"fast": 1.98, "typ": 2.76, "slow": 3.88}
    assert sorted(manifest["files"]) == sorted(VIEWS)
    for name in VIEWS:
        content = (repo / "out" / name).read_bytes()
        assert manifest["files"][name] == {"sha256": hashlib.sha256(content).hexdigest(), "bytes": len(content)}


def test_dirty_tree_is_noted(repo):
    (repo / "flow" / "setup.tcl").write_text("set corners {slow fast}\n")
    result = run(repo)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tree dirty" in result.stdout
    manifest = json.loads((repo / "out" / "manifest.json").read_text())
    assert manifest["tree"] == "dirty, differs from the commit in flow/setup.tcl"


def test_missing_view_fails(repo):
    (repo / "out" / "blk_slow.lib").unlink()
    result = run(repo)
    assert result.returncode == 1
    assert "HANDOFF FAIL blk_slow.lib: missing" in result.stdout
    assert not (repo / "out" / "manifest.json").exists()


def test_empty_view_fails(repo):
    (repo / "out" / "blk_slow.spef").write_text("")
    result = run(repo)
    assert result.returncode == 1
    assert "HANDOFF FAIL blk_slow.spef: empty" in result.stdout
    assert not (repo / "out" / "manifest.json").exists()


def test_gds_other_than_the_signed_one_fails(repo):
    (repo / "out" / "blk.gds").write_bytes(GDS + b"\x00\x04")
    result = run(repo)
    assert result.returncode == 1
    assert "blk.gds is not the GDS that sign-off checked" in result.stdout


def test_missing_signoff_report_fails(repo):
    (repo / "signoff" / "report.json").unlink()
    result = run(repo)
    assert result.returncode == 1
    assert "signoff/report.json: missing" in result.stdout


def test_lost_exception_reason_fails(repo):
    (repo / "out" / "blk.func.sdc").write_text(SDC.replace("# the chains hold in capture\n", ""))
    result = run(repo)
    assert result.returncode == 1
    assert "blk.func.sdc: comment at line 2 of flow/blk.func.sdc is lost" in result.stdout


def test_fast_view_with_slow_delays_fails(repo):
    # a view written with several corners loaded takes the slow corner's clock-to-output
    (repo / "out" / "blk_fast.lib").write_text(liberty(CLOCK_TO_OUTPUT["slow"]))
    result = run(repo)
    assert result.returncode == 1
    assert "HANDOFF FAIL clock-to-output at fast (3.8800 ns) is not below typ (2.7600 ns)" in result.stdout
    assert not (repo / "out" / "manifest.json").exists()


def test_view_without_clock_to_output_fails(repo):
    text = liberty(CLOCK_TO_OUTPUT["typ"]).replace("timing_type : rising_edge;", "timing_type : combinational;")
    (repo / "out" / "blk_typ.lib").write_text(text)
    result = run(repo)
    assert result.returncode == 1
    assert "HANDOFF FAIL blk_typ.lib: no clock-to-output arc (timing_type rising_edge) read" in result.stdout


def test_unparsed_clock_to_output_value_fails(repo):
    text = liberty(CLOCK_TO_OUTPUT["slow"]).replace('values("3.38000,', 'values("3.38ns,')
    (repo / "out" / "blk_slow.lib").write_text(text)
    result = run(repo)
    assert result.returncode == 1
    assert "HANDOFF FAIL blk_slow.lib: unparsed clock-to-output value '3.38ns'" in result.stdout


def with_limits(text):
    """A view as the limits generator leaves it, with the supply pins that it passes over."""
    text = text.replace("      direction : output;\n", "      direction : output;\n      max_capacitance : 0.06;\n")
    text = text.replace("      direction : input;\n", "      direction : input;\n      max_transition : 0.4;\n")
    supplies = '    pin("VSS") {\n      direction : input;\n    }\n    pin("VDD") {\n      direction : input;\n    }\n'
    return text.replace('    pin("d") {', supplies + '    pin("d") {')


def test_views_without_pin_limits_fail_only_when_asked(repo):
    result = run(repo, options=["--pin-limits"])
    assert result.returncode == 1
    for corner in CLOCK_TO_OUTPUT:
        assert f"HANDOFF FAIL blk_{corner}.lib: 1 of 1 input pins without max_transition (d)" in result.stdout
        assert f"HANDOFF FAIL blk_{corner}.lib: 1 of 1 output pins without max_capacitance (q)" in result.stdout
    assert not (repo / "out" / "manifest.json").exists()

    result = run(repo)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pin limits" not in result.stdout


def test_views_with_pin_limits_pass(repo):
    for corner, delay in CLOCK_TO_OUTPUT.items():
        (repo / "out" / f"blk_{corner}.lib").write_text(with_limits(liberty(delay)))
    result = run(repo, options=["--pin-limits"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("clock-to-output ns fast 1.980 < typ 2.760 < slow 3.880, "
                                           "pin limits in 3 timing views")


def test_one_view_without_pin_limits_fails(repo):
    for corner, delay in CLOCK_TO_OUTPUT.items():
        (repo / "out" / f"blk_{corner}.lib").write_text(with_limits(liberty(delay)))
    bus = "".join(f'    pin("a[{bit}]") {{\n      direction : input;\n    }}\n' for bit in range(7, -1, -1))
    text = with_limits(liberty(CLOCK_TO_OUTPUT["typ"])).replace('    pin("d") {', f'    bus("a") {{\n{bus}    }}\n    pin("d") {{')
    (repo / "out" / "blk_typ.lib").write_text(text)
    result = run(repo, options=["--pin-limits"])
    assert result.returncode == 1
    assert result.stdout.splitlines() == ["HANDOFF FAIL blk_typ.lib: 8 of 9 input pins without max_transition "
                                          "(a[7], a[6], a[5], a[4], a[3] and 3 more)"]


def test_pin_limits_without_timing_views_fail(repo):
    views = [name for name in VIEWS if not name.endswith(".lib")]
    result = run(repo, views, options=["--pin-limits"])
    assert result.returncode == 1
    assert "HANDOFF FAIL no timing view to check for pin limits" in result.stdout


def test_sdc_handed_off_under_another_name(repo):
    (repo / "out" / "blk.func.sdc").rename(repo / "out" / "top.func.sdc")
    views = [name.replace("blk.func.sdc", "top.func.sdc") for name in VIEWS]
    result = subprocess.run([sys.executable, str(SCRIPT), "out", *views, "--signoff-report", "signoff/report.json",
                             "--signed-gds", "build/blk/6_final.gds", "--sdc", "flow/blk.func.sdc=top.func.sdc"],
                            cwd=repo, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    (repo / "out" / "top.func.sdc").write_text(SDC.replace("# the chains hold in capture\n", ""))
    result = subprocess.run([sys.executable, str(SCRIPT), "out", *views, "--signoff-report", "signoff/report.json",
                             "--signed-gds", "build/blk/6_final.gds", "--sdc", "flow/blk.func.sdc=top.func.sdc"],
                            cwd=repo, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "top.func.sdc: comment at line 2 of flow/blk.func.sdc is lost" in result.stdout
