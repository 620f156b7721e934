import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_trunk.py"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# the clk pin, a root buffer, and 168 um of Metal5 at the double width of its non-default rule to one load
LAYOUT = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
NONDEFAULTRULES 1 ;
- trunk
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 200 SPACING 210
  + LAYER Metal5 WIDTH 420 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal5 ( -210 -210 ) ( 210 210 ) + PLACED ( 0 20000 ) N ;
END PINS
COMPONENTS 2 ;
- u_root sg13g2_buf_16 + PLACED ( 10080 11340 ) N ;
- u_leaf sg13g2_buf_1 + PLACED ( 180000 11340 ) N ;
END COMPONENTS
NETS 2 ;
- clk ( PIN clk ) ( u_root A ) + ROUTED Metal5 ( 0 20000 ) ( 10500 20000 ) ;
- clk_trunk ( u_root X ) ( u_leaf A ) + NONDEFAULTRULE trunk
  + ROUTED Metal5 ( 12000 20000 ) ( 180000 20000 ) ;
END NETS
END DESIGN
"""


def parasitics(picofarads):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"', '*DESIGN "trunk"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"', '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
        "*T_UNIT 1 NS", "*C_UNIT 1.12 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP", "*1 clk_trunk", "*2 clk", "",
        "*PORTS", "clk I", "", f"*D_NET *1 {picofarads}", "*CONN", "*I u_root:X O", "*I u_leaf:A I", "*END", "",
        "*D_NET *2 0.01", "*CONN", "*P clk I", "*I u_root:A I", "*END", ""])


def run(tmp_path, spef_text, nets=("--nets", "clk_trunk")):
    (tmp_path / "trunk.def").write_text(LAYOUT)
    (tmp_path / "trunk.spef").write_text(spef_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--layout", str(tmp_path / "trunk.def"), "--spef", str(tmp_path / "trunk.spef"),
                           *nets, "--liberty", str(LIBERTY), "--report", str(tmp_path / "trunk.rpt")],
                          capture_output=True, text=True, timeout=300)


def test_big_capacitance_fails(tmp_path):
    # 5 pF scaled by 1.12 gives 1.09 mA at 1.25 times, over 0.35 x 2 mA/um x 0.42 um = 0.294 mA
    result = run(tmp_path, parasitics(5.0))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "TRUNK FAIL" in result.stdout
    assert "clk_trunk: 1.09" in result.stdout
    assert "over 0.2940 mA on Metal5 0.420 um" in result.stdout


def test_small_capacitance_passes(tmp_path):
    result = run(tmp_path, parasitics(0.5))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TRUNK PASS" in result.stdout
    assert "trunk_worst_ratio=0.37" in result.stdout
    assert "Metal5 0.420 um" in result.stdout
    assert (tmp_path / "trunk.rpt").exists()


def test_net_missing_from_the_parasitics_fails(tmp_path):
    result = run(tmp_path, parasitics(0.5).replace("*1 clk_trunk", "*1 other_net"))
    assert result.returncode == 1
    assert "clk_trunk has no *D_NET" in result.stdout


def test_trunk_traced_back_from_the_clock_pin(tmp_path):
    result = run(tmp_path, parasitics(0.5), nets=("--lane-master", "sg13g2_buf_1", "--lane-pin", "A"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "trunk_nets=2" in result.stdout
    assert "driver PIN/clk" in result.stdout
    assert "driver u_root/sg13g2_buf_16/X" in result.stdout


# the same trunk ending on a lane's clock pin, whose capacitance comes from the lane's own Liberty view
LANE_LEF = """\
VERSION 5.8 ;
MACRO sondrio_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal5 ;
        RECT 9.8 0 10.2 1 ;
    END
  END clk
END sondrio_lane
END LIBRARY
"""

LANE_LIBERTY = """\
library (sondrio_lane_fast) {
  capacitive_load_unit (1, pf);
  cell (sondrio_lane) {
    pin (clk) {
      direction : input;
      capacitance : 0.157;
    }
  }
}
"""


def run_to_lane(tmp_path, liberty_text):
    layout = LAYOUT.replace("u_leaf sg13g2_buf_1 + PLACED ( 180000 11340 ) N", "u_lane0 sondrio_lane + FIXED ( 170000 20000 ) N")
    layout = layout.replace("( u_leaf A )", "( u_lane0 clk )")
    (tmp_path / "trunk.def").write_text(layout)
    (tmp_path / "trunk.spef").write_text(parasitics(0.5).replace("*I u_leaf:A I", "*I u_lane0:clk I"))
    (tmp_path / "lane.lef").write_text(LANE_LEF)
    (tmp_path / "lane_fast.lib").write_text(liberty_text)
    cell_lef = LIBERTY.parent.parent / "lef/sg13g2_stdcell.lef"
    return subprocess.run([sys.executable, str(SCRIPT), "--layout", str(tmp_path / "trunk.def"), "--spef", str(tmp_path / "trunk.spef"),
                           "--nets", "clk_trunk", "--extra-lef", str(cell_lef), str(tmp_path / "lane.lef"),
                           "--lane-liberty", str(tmp_path / "lane_fast.lib"), "--report", str(tmp_path / "trunk.rpt")],
                          capture_output=True, text=True, timeout=300)


def test_lane_clock_pin_from_the_lane_liberty_given(tmp_path):
    # 0.56 pF of wire and 0.157 pF of lane pin give 0.1396 mA at 1.25 times, 0.475 of 0.294 mA
    result = run_to_lane(tmp_path, LANE_LIBERTY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  0.5600   0.1570   0.7170   0.1396" in result.stdout
    assert "trunk_worst_ratio=0.47" in result.stdout
    assert "TRUNK PASS" in result.stdout


def test_lane_liberty_without_the_clock_pin_fails(tmp_path):
    result = run_to_lane(tmp_path, LANE_LIBERTY.replace("pin (clk)", "pin (clock)"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no Liberty capacitance for sondrio_lane/clk (u_lane0)" in result.stdout
    assert "TRUNK FAIL" in result.stdout


# an arm from a root buffer to a tap buffer: Metal2 stubs of 6.5 um at both pins and 162.48 um of Metal5 between,
# in routing cells of 7.2 um
ARM_LAYOUT = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
GCELLGRID X 0 DO 28 STEP 7200 ;
GCELLGRID Y 0 DO 6 STEP 7200 ;
COMPONENTS 2 ;
- u_root sg13g2_buf_16 + PLACED ( 10080 11340 ) N ;
- u_tap sg13g2_buf_1 + PLACED ( 180000 11340 ) N ;
END COMPONENTS
NETS 1 ;
- clk_arm_north ( u_root X ) ( u_tap A )
  + ROUTED Metal2 ( 18000 13500 ) ( 18000 20000 )
    NEW Metal5 ( 18000 20000 ) ( 180480 20000 )
    NEW Metal2 ( 180480 20000 ) ( 180480 13500 ) ;
END NETS
END DESIGN
"""

ARM_SPEF = "\n".join([
    '*SPEF "IEEE 1481-1998"', '*DESIGN "trunk"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
    "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "", "*NAME_MAP", "*1 clk_arm_north", "",
    "*D_NET *1 0.05", "*CONN", "*I u_root:X O", "*I u_tap:A I", "*END", ""])


def run_arm(tmp_path, layout=ARM_LAYOUT, settings="set trunk_layers {Metal5 TopMetal1}\n", extra=(), source=None):
    (tmp_path / "arm.def").write_text(layout)
    (tmp_path / "arm.spef").write_text(ARM_SPEF)
    options = list(extra)
    if settings is not None:
        (tmp_path / "settings.tcl").write_text(settings)
        options += ["--settings", str(tmp_path / "settings.tcl")]
    if source is None:
        options += ["--layout", str(tmp_path / "arm.def"), "--spef", str(tmp_path / "arm.spef")]
    else:
        options += source
    return subprocess.run([sys.executable, str(SCRIPT), "--nets", "clk_arm_north", "--liberty", str(LIBERTY),
                           "--report", str(tmp_path / "trunk.rpt"), *options],
                          capture_output=True, text=True, timeout=300)


def test_arm_on_the_trunk_layers_passes(tmp_path):
    result = run_arm(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "a pin stub within 7.20 um of a pin of its net" in result.stdout
    assert "clk_arm_north               Metal5           162.48          planned" in result.stdout
    assert "clk_arm_north               Metal2            13.00             0.00" in result.stdout
    assert "arm_off_layer_um=0.00" in result.stdout
    assert "PASS  layers: every arm stays on Metal5 and TopMetal1 outside its pin stubs" in result.stdout
    assert "TRUNK PASS" in (tmp_path / "trunk.rpt").read_text()


def test_arm_on_a_lower_layer_fails(tmp_path):
    # 7.45 um next to the root's output pin and 7.395 um next to the tap's input are stubs
    result = run_arm(tmp_path, ARM_LAYOUT.replace("NEW Metal5", "NEW Metal3"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PASS  current" in result.stdout
    assert "FAIL  layers: arm wire off Metal5 and TopMetal1 outside the pin stubs" in result.stdout
    assert "FAIL  clk_arm_north has no wire on Metal5 or TopMetal1" in result.stdout
    assert "FAIL  clk_arm_north: 147.64 um on Metal3 beyond the pin stubs" in result.stdout
    assert "TRUNK FAIL" in result.stdout


def test_short_jog_away_from_the_pins_fails(tmp_path):
    layout = ARM_LAYOUT.replace("NEW Metal5 ( 18000 20000 ) ( 180480 20000 )",
                                "NEW Metal5 ( 18000 20000 ) ( 90000 20000 ) NEW Metal4 ( 90000 20000 ) ( 90000 16640 ) "
                                "NEW Metal5 ( 90000 16640 ) ( 180480 16640 )")
    result = run_arm(tmp_path, layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  clk_arm_north: 3.36 um on Metal4 beyond the pin stubs, the longest piece on the segment " \
           "(90.00, 20.00) to (90.00, 16.64)" in result.stdout
    assert "arm_off_layer_um=3.36" in result.stdout


def test_stub_radius_given(tmp_path):
    # 2 um above the root's output pin (top at 14.5 um) and the tap's input pin (top at 13.6 um) leaves 3.5 and 4.4 um
    result = run_arm(tmp_path, extra=["--stub-radius", "2.0"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clk_arm_north: 7.90 um on Metal2 beyond the pin stubs" in result.stdout


def test_layout_without_a_routing_grid_fails(tmp_path):
    layout = "".join(line for line in ARM_LAYOUT.splitlines(keepends=True) if not line.startswith("GCELLGRID"))
    result = run_arm(tmp_path, layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  the layout has no global-routing grid; give --stub-radius" in result.stdout


def test_unreadable_layout_fails(tmp_path):
    result = run_arm(tmp_path, ARM_LAYOUT.replace("NETS 1 ;", "NETS 1 ;\n- clk_arm_north ( u_root X ) + ROUTED Metal9 ( 0"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "openroad could not read" in result.stdout
    assert "TRUNK FAIL" in result.stdout


def test_settings_without_trunk_layers_fail(tmp_path):
    result = run_arm(tmp_path, settings="set trunk_width {Metal5 0.40}\n")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "gives no trunk_layers" in result.stdout


def test_no_arm_among_the_trunk_nets_fails(tmp_path):
    result = run_arm(tmp_path, extra=["--arms", "clk_branch_*"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  no trunk net is an arm (clk_branch_*)" in result.stdout


def signoff_run(tmp_path, name):
    folder = tmp_path / "run"
    folder.mkdir()
    (folder / "report.json").write_text(f'{{"name": "{name}"}}')
    return ["--run", str(folder), "--layout", str(tmp_path / "arm.def"), "--spef", str(tmp_path / "arm.spef")]


def test_eight_channel_run_takes_its_flow_settings(tmp_path):
    result = run_arm(tmp_path, ARM_LAYOUT.replace("NEW Metal5", "NEW Metal3"), settings=None,
                     source=signoff_run(tmp_path, "sondrio_ref_x8"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "arm layers: Metal5 and TopMetal1 planned" in result.stdout
    assert "on Metal3 beyond the pin stubs" in result.stdout


def test_released_run_is_not_held_to_layers(tmp_path):
    result = run_arm(tmp_path, ARM_LAYOUT.replace("NEW Metal5", "NEW Metal3"), settings=None,
                     source=signoff_run(tmp_path, "sondrio_ref"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flow/sondrio_ref/settings.tcl plans no trunk_layers" in result.stdout
    assert "TRUNK PASS" in result.stdout
