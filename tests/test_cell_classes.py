import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_classes.py"

# a port with its buffer and two hold cells to a flop, a tree buffer, a tie copy, a diode, fill, and one
# cell of a name that no rule knows
LAYOUT = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) N ;
- dv_valid + NET dv_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 10000 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 10000 ) N ;
END PINS
COMPONENTS 10 ;
- input1 sg13g2_buf_1 + PLACED ( 10080 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 20160 3780 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 30240 3780 ) N ;
- in_valid_reg sg13g2_dfrbpq_1 + PLACED ( 40320 3780 ) N ;
- _10_ sg13g2_inv_1 + PLACED ( 60480 3780 ) N ;
- clkbuf_0_clk sg13g2_buf_8 + PLACED ( 10080 11340 ) N ;
- in_valid_reg_7 sg13g2_tiehi + PLACED ( 40320 11340 ) N ;
- ANTENNA_1 sg13g2_antennanp + PLACED ( 30240 11340 ) N ;
- FILLER_0 sg13g2_fill_2 + PLACED ( 60480 11340 ) N ;
- mystery1 sg13g2_buf_2 + PLACED ( 70560 3780 ) N ;
END COMPONENTS
NETS 10 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) ;
- clk_leaf ( clkbuf_0_clk X ) ( in_valid_reg CLK ) ;
- dv_valid ( PIN dv_valid ) ( input1 A ) ;
- n1 ( input1 X ) ( hold1 A ) ( ANTENNA_1 A ) ;
- n2 ( hold1 X ) ( hold2 A ) ;
- n3 ( hold2 X ) ( in_valid_reg D ) ;
- n4 ( in_valid_reg Q ) ( _10_ A ) ;
- n5 ( _10_ Y ) ( mystery1 A ) ;
- res_valid ( mystery1 X ) ( PIN res_valid ) ;
- high ( in_valid_reg_7 L_HI ) ( in_valid_reg RESET_B ) ;
END NETS
END DESIGN
"""

NETLIST = """\
module top(clk, dv_valid, res_valid);
  input clk;
  input dv_valid;
  output res_valid;
  sg13g2_dfrbpq_1 in_valid_reg (
    .CLK(clk),
    .D(dv_valid),
    .Q(q),
    .RESET_B(one)
  );
  sg13g2_inv_1 _10_ (
    .A(q),
    .Y(res_valid)
  );
  sg13g2_tiehi _11_ (
    .L_HI(one)
  );
endmodule
"""


def run(tmp_path, layout=LAYOUT):
    (tmp_path / "top.def").write_text(layout)
    (tmp_path / "top.v").write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.def"), str(tmp_path / "top.v"),
                             "--report", str(tmp_path / "cells.rpt"), "--json", str(tmp_path / "cells.json")],
                            capture_output=True, text=True, timeout=300)
    return result, (json.loads((tmp_path / "cells.json").read_text()) if (tmp_path / "cells.json").exists() else None)


def test_every_cell_has_one_class(tmp_path):
    result, counts = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    classes = counts["classes"]
    assert classes["synthesized logic"]["cells"] == 2
    assert classes["hold cells on the die-vector inputs"]["cells"] == 2
    assert classes["hold cells elsewhere"]["cells"] == 0
    assert classes["clock tree"]["cells"] == 1
    assert classes["repair buffers"]["parts"]["input port buffers"]["cells"] == 1
    assert classes["tie cells"]["cells"] == 1
    assert classes["antenna diodes"]["cells"] == 1
    assert counts["fill"]["sg13g2_fill_2"]["cells"] == 1
    assert counts["cells"] == 9
    assert counts["missing_from_synthesis"] == {"ties": 1}


def test_an_unknown_cell_is_listed_as_other(tmp_path):
    result, counts = run(tmp_path)
    assert counts["classes"]["other"]["cells"] == 1
    assert "mystery1 (sg13g2_buf_2)" in result.stdout
    assert "other=1" in result.stdout


def test_an_unreadable_layout_fails(tmp_path):
    (tmp_path / "top.def").write_text("not a layout\n")
    (tmp_path / "top.v").write_text(NETLIST)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.def"), str(tmp_path / "top.v")],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "CELLS FAIL" in result.stdout


def test_an_electrical_stage_buffer_is_a_repair_buffer(tmp_path):
    result, counts = run(tmp_path, LAYOUT.replace("mystery1", "electrical_buffer_1"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert counts["classes"]["repair buffers"]["parts"]["electrical stage buffers"]["cells"] == 1
    assert counts["classes"]["other"]["cells"] == 0
