import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

SETTINGS = """\
set macro_halo 6.0
set routing_layers Metal2-Metal5
"""


def lane_def(pix_side):
    """A lane outline with its macros along the north edge, a row of cells and a few pins."""
    width, height, margin = 3200000, 520000, 3780
    rows = [f"ROW ROW_{index} CoreSite {margin} {margin + index * 3780} {'N' if index % 2 == 0 else 'FS'} "
            f"DO 6650 BY 1 STEP 480 0 ;" for index in range(4)]
    rows.append(f"ROW ROW_TOP CoreSite {margin} {height - margin - 3780} N DO 6650 BY 1 STEP 480 0 ;")
    sram_y = height - margin - 219770
    parts = [f"- u_tile_buffer.u_ram{index}.u_macro {SRAM} + FIXED ( {margin + index * 705490} {sram_y} ) N ;"
             for index in range(3)]
    parts += [f"- filler_{index} sg13g2_buf_2 + PLACED ( {margin + 2400000 + index * 9600} {margin} ) N ;"
              for index in range(40)]
    pins = {
        "pix_valid": {"west": (0, 200000), "east": (width - 300, 200000)}[pix_side],
        "tbl_write": (0, 210000),
        "ctl_scale_min": (0, 220000),
        "bist_mode": (0, 230000),
        "scan_en": (0, 240000),
        "out_valid": (width - 300, 200000),
        "scale_req_valid": (width - 300, 210000),
    }
    pin_lines = [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                 f"  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( {x + 150} {y} ) N ;"
                 for name, (x, y) in pins.items()]
    pin_lines.append(f"- clk + NET clk + DIRECTION INPUT + USE CLOCK\n"
                     f"  + LAYER Metal2 ( -150 0 ) ( 150 1000 ) + PLACED ( {width // 2} 0 ) N ;")
    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN sondrio_lane ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", *rows,
        f"COMPONENTS {len(parts)} ;", *parts, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        f"NETS {len(pins) + 1} ;", *[f"- {name} ( PIN {name} ) ;" for name in [*pins, "clk"]], "END NETS",
        "END DESIGN", ""])


def run(tmp_path, pix_side):
    database = tmp_path / "lane.def"
    database.write_text(lane_def(pix_side))
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS)
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "sondrio_lane", "--settings", str(settings), str(database)],
                          capture_output=True, text=True, timeout=300)


def test_pin_on_the_wrong_edge_fails(tmp_path):
    result = run(tmp_path, "east")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  side/pix_*: 0 of 1 pins on the west edge, not pix_valid" in result.stdout
    assert "FLOORPLAN FAIL" in result.stdout


def test_same_outline_with_the_pin_moved_west_passes_the_side_rule(tmp_path):
    result = run(tmp_path, "west")
    assert "PASS  side/pix_*" in result.stdout, result.stdout + result.stderr
    assert "PASS  macro_overlap" in result.stdout
    assert "PASS  pins_face_logic/u_tile_buffer.u_ram0.u_macro" in result.stdout


def test_missing_database_fails(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS)
    result = subprocess.run([sys.executable, str(SCRIPT), "--settings", str(settings), str(tmp_path / "absent.odb")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL  read" in result.stdout
