import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_em.py"

# a TopMetal2 strap 5 um wide, a TopMetal1 strap 4 um wide and one TopVia2 cut between them
GRID = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 1 ;
- top_via + RECT TopMetal1 ( -2000 -2000 ) ( 2000 2000 ) + RECT TopVia2 ( -450 -450 ) ( 450 450 )
  + RECT TopMetal2 ( -2000 -2000 ) ( 2000 2000 ) ;
END VIAS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -2500 -2500 ) ( 2500 2500 ) + FIXED ( 10000 2500 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 0 2500 ) ( 100000 2500 )
    NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60000 )
    NEW TopMetal2 0 + SHAPE STRIPE ( 50000 2500 ) top_via ;
END SPECIALNETS
END DESIGN
"""
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def run(tmp_path, strap_amperes, extra_row="", taps=("--tap", "VDD", "TopMetal2", "10", "2.5")):
    (tmp_path / "grid.def").write_text(GRID)
    (tmp_path / "run/ir").mkdir(parents=True, exist_ok=True)
    rows = [
        "TopMetal2,10.0000,2.5000,TopMetal2,50.0000,2.5000,1.000e-03",
        "TopMetal2,50.0000,2.5000,TopMetal1,50.0000,2.5000,1.000e-03",
        f"TopMetal1,50.0000,2.5000,TopMetal1,50.0000,40.0000,{strap_amperes:.3e}",
    ]
    if extra_row:
        rows.append(extra_row)
    (tmp_path / "run/ir/VDD.current.csv").write_text(HEADER + "\n".join(rows) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "run"), "--layout", str(tmp_path / "grid.def"),
                           *taps, "--report", str(tmp_path / "em.rpt")],
                          capture_output=True, text=True, timeout=300)


def test_strap_over_the_limit_fails(tmp_path):
    # 19 mA at 1.25 times is 5.94 mA/um on 4 um of TopMetal1, over 0.35 x 15 = 5.25
    result = run(tmp_path, 19e-3)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "EM FAIL: 1 items over the limit, worst TopMetal1" in result.stdout
    assert "5.9375" in result.stdout
    assert (tmp_path / "em.rpt").read_text().endswith(result.stdout.splitlines()[-1] + "\n")


def test_strap_within_the_limit_passes(tmp_path):
    result = run(tmp_path, 10e-3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "EM PASS" in result.stdout
    assert "TopVia2        10.000     3.500  mA/cut" in result.stdout
    assert "VDD   TopMetal2      10.00     2.50     1.250  100.0%" in result.stdout


def test_unparsed_row_fails(tmp_path):
    result = run(tmp_path, 10e-3, "TopMetal1,50.0000,oops,TopMetal1,50.0000,40.0000,1.0e-03")
    assert result.returncode == 1
    assert "unparsed row" in result.stdout


def test_unknown_layer_fails(tmp_path):
    result = run(tmp_path, 10e-3, "Metal9,50.0000,2.5000,Metal9,50.0000,40.0000,1.0e-03")
    assert result.returncode == 1
    assert "layer Metal9 has no DCCURRENTDENSITY" in result.stdout


def test_block_pin_stands_for_the_tap(tmp_path):
    result = run(tmp_path, 10e-3, taps=("--taps-from-pins",))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VDD   TopMetal2      10.00     2.50     1.250  100.0%" in result.stdout


def test_no_tap_fails(tmp_path):
    result = run(tmp_path, 10e-3, taps=())
    assert result.returncode == 1
    assert "EM FAIL: no supply taps" in result.stdout


def test_via_just_outside_the_nodes_carries_them(tmp_path):
    result = run(tmp_path, 1.0e-3, "TopMetal2,50.0000,5.2000,TopMetal1,50.0000,5.2000,1.000e-04")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "EM PASS" in result.stdout


def test_via_beyond_reach_of_the_nodes_fails(tmp_path):
    result = run(tmp_path, 1.0e-3, "TopMetal2,50.0000,8.0000,TopMetal1,50.0000,8.0000,1.000e-04")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no TopVia2 via joins the nodes" in result.stdout
