"""The own TopMetal2 wide-line deck (rules/topmetal2.drc) on small layouts: it must mark each case that the
rule names and leave the rest."""
import re
import subprocess
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

DECK = Path(__file__).resolve().parent.parent / "rules" / "topmetal2.drc"
TOPMETAL2 = (134, 0)


def layout(path, boxes, layer=TOPMETAL2):
    out = db.Layout()
    out.dbu = 0.001
    top = out.create_cell("t")
    index = out.layer(*layer)
    for box in boxes:
        top.shapes(index).insert(db.DBox(*box))
    out.write(str(path))
    return path


def markers(tmp_path, boxes, layer=TOPMETAL2):
    gds = layout(tmp_path / "t.gds", boxes, layer)
    report = tmp_path / "t.lyrdb"
    run = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "top_cell=t",
                          "-rd", f"report={report}"], capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr
    root = ET.parse(report).getroot()
    found = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category").strip("'")
        points = [tuple(map(float, p)) for p in re.findall(r"(-?[\d.]+),(-?[\d.]+)", item.find("values")[0].text)]
        found.append((rule, points))
    return found


def test_two_wide_lines_close_are_marked(tmp_path):
    # two 10 um lines 2 um apart over 100 um, as two ring sides of one rail pair
    found = markers(tmp_path, [(0, 0, 100, 10), (0, 12, 100, 22)])
    assert found and {rule for rule, _ in found} == {"TM2.bR"}
    for _, points in found:
        assert {y for _, y in points} == {10.0, 12.0}


def test_wide_beside_narrow_is_marked(tmp_path):
    found = markers(tmp_path, [(0, 0, 100, 10), (0, 12, 100, 14)])
    assert [rule for rule, _ in found] == ["TM2.bR"]


def test_space_of_the_rule_passes(tmp_path):
    assert markers(tmp_path, [(0, 0, 100, 10), (0, 15, 100, 25)]) == []


def test_short_run_passes(tmp_path):
    assert markers(tmp_path, [(0, 0, 50, 10), (0, 12, 50, 22)]) == []


def test_lines_of_the_width_pass(tmp_path):
    assert markers(tmp_path, [(0, 0, 100, 5), (0, 7, 100, 12)]) == []


def test_other_layer_is_not_read(tmp_path):
    # TopMetal1 at the same places
    assert markers(tmp_path, [(0, 0, 100, 10), (0, 12, 100, 22)], layer=(126, 0)) == []


def test_missing_rule_table_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("PDK_ROOT", str(tmp_path / "nowhere"))
    gds = layout(tmp_path / "t.gds", [(0, 0, 100, 10)])
    run = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", "top_cell=t",
                          "-rd", f"report={tmp_path / 't.lyrdb'}"], capture_output=True, text=True, timeout=300)
    assert run.returncode != 0
    assert "no rule table" in run.stdout + run.stderr
