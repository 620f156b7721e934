import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drop_report.py"

# two cells and a hardened block at 1 mW each, with u_cell2 and a filler on the worst node of each net
VOLTAGES = {
    "VDD": ["u_cell1,VDD,Metal1,10.0000,5.0000,1.199000",
            "u_cell2,VDD,Metal1,20.0000,5.0000,1.197000",
            "FILLER_1,VDD,Metal1,20.0000,5.0000,1.197000",
            "u_block,VDD,Metal1,40.0000,9.0000,1.198500"],
    "VSS": ["u_cell1,VSS,Metal1,10.0000,1.0000,0.001000",
            "u_cell2,VSS,Metal1,20.0000,1.0000,0.002400",
            "FILLER_1,VSS,Metal1,20.0000,1.0000,0.002400",
            "u_block,VSS,Metal1,40.0000,3.0000,0.001500"],
}
LOG = """\
[INFO PSM-0040] All shapes on net {net} are connected.
########## IR report #################
Net              : {net}
Corner           : default
Total power      : {power:.2e} W
Supply voltage   : {supply} V
Worstcase voltage: {worst_voltage} V
Average voltage  : 1.20e+00 V
Average IR drop  : {mean} V
Worstcase IR drop: {worst} V
Percentage drop  : {percent} %
######################################
########## EM analysis ###############
Net                : {net}
Corner             : default
Maximum current    : 1.00e-03 A
Average current    : 1.00e-05 A
Number of resistors: 120
######################################
SCRIPT FINISHED
"""
FIGURES = {"VDD": ("1.20e+00", "1.20e+00", "1.50e-03", "3.00e-03", "0.25", "3.00", "u_cell2 (20.0, 5.0)"),
           "VSS": ("0.00e+00", "2.40e-03", "1.60e-03", "2.40e-03", "0.20", "2.40", "u_cell2 (20.0, 1.0)")}


def make_run(folder, block_watts=0.001, name="toy_top"):
    ir = folder / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    (folder / "power").mkdir(exist_ok=True)
    watts = {"u_cell1": 0.001, "u_cell2": 0.001, "u_block": block_watts}
    power_mw = sum(watts.values()) * 1e3
    (folder / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "u_cell1\tsg13g2_buf_1\t0.0008\t0.0002\t0.0\t0.001\n"
        "u_cell2\tsg13g2_inv_1\t0.0008\t0.0002\t0.0\t0.001\n"
        "u_block\ttoy_block\t0.0\t0.0\t0.0\t0.0\n")
    items = []
    for net, (supply, worst_voltage, mean, worst, percent, millivolts, place) in FIGURES.items():
        (ir / f"{net}.voltage.csv").write_text(
            "Instance,Terminal,Layer,X location,Y location,Voltage\n" + "\n".join(VOLTAGES[net]) + "\n")
        (ir / f"{net}.log").write_text(LOG.format(net=net, power=power_mw / 1e3, supply=supply, worst_voltage=worst_voltage,
                                                  mean=mean, worst=worst, percent=percent))
        (ir / f"{net}.tcl").write_text(
            f'set ::so::net "{net}"\n'
            'set ::so::volts "1.2"\n'
            "set ::so::watts [list " + " ".join(f'"{key}" "{value}"' for key, value in watts.items()) + "]\n"
            'set ::so::sources [list [list "TopMetal2" [list "0" "0" "10000" "10000"]] '
            '[list "TopMetal2" [list "50000" "0" "60000" "10000"]]]\n')
        items.append({"name": f"drop/{net}", "status": "pass", "text": f"{percent} % (at most 1), {millivolts} mV at {place}"})
    grid = [{"name": f"{kind}/{net}", "status": "pass", "text": text}
            for net in FIGURES for kind, text in (("fed", "has a way in"), ("connected", "0 pins and shapes are cut off"))]
    report = {
        "name": name, "top": "toy", "verdict": "PASS", "not_run": [], "figures": {"power_mw": power_mw},
        "checks": {
            "power": {"status": "pass", "items": [
                {"name": "total", "status": "pass", "text": f"{power_mw:.2f} mW on the run test=workload, mode func, corner typ"}]},
            "ir": {"status": "pass", "items": items, "notes": ["static, with ideal supplies"]},
            "grid": {"status": "pass", "items": grid},
        },
    }
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True, timeout=300)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def assert_fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DROP REPORT FAIL" in result.stdout
    assert message in result.stdout
    # nothing of the report is printed, so no figure can stand in for a missing one
    assert "worst VDD nodes" not in result.stdout


def test_drop_of_each_net_with_its_worst_nodes(tmp_path):
    result = run(make_run(tmp_path / "top"), "--points", "2", "--report", tmp_path / "drop.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert any(line.split() == ["VDD", "1.200", "3.000", "0.250", "1.00", "1.500", "2.125", "4", "pass"] for line in lines)
    assert any(line.split() == ["VSS", "1.200", "2.400", "0.200", "1.00", "1.600", "1.825", "4", "pass"] for line in lines)
    assert any(line.split() == ["3.000", "0.250", "Metal1", "20.000", "5.000", "FILLER_1,", "u_cell2"] for line in lines)
    assert any(line.split() == ["1.500", "0.125", "Metal1", "40.000", "9.000", "u_block"] for line in lines)
    assert not any("u_cell1" in line and "Metal1" in line for line in lines)
    assert "power: 3.00 mW on the run test=workload, mode func, corner typ" in result.stdout
    assert "toy_block: 1 instances (u_block), 1.000 mW each in the solver's input" in result.stdout
    assert "1.000 mW each above Liberty, from the block's own run or from power.macro_mw" in result.stdout
    assert "VDD fed at 2 TopMetal2 shapes" in result.stdout
    assert (tmp_path / "drop.txt").read_text() == result.stdout


def test_block_without_power_is_named(tmp_path):
    result = run(make_run(tmp_path / "top", block_watts=0.0))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "toy_block: 1 instances (u_block), 0.000 mW each in the solver's input" in result.stdout
    assert "no power was given to toy_block, so its current is not in this drop" in result.stdout


def test_power_of_the_block_compared_with_its_own_run_and_configuration(tmp_path):
    block = tmp_path / "block"
    block.mkdir()
    (block / "report.json").write_text(json.dumps({"name": "toy_block_run", "top": "toy_block", "verdict": "PASS",
                                                   "checks": {}, "figures": {"power_mw": 1.0012}}))
    (tmp_path / "top.toml").write_text('[power]\nmacro_mw = { toy_block = 2.5 }\n')
    result = run(make_run(tmp_path / "top"), "--block-run", block, "--config", tmp_path / "top.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "toy_block's own run toy_block_run" in result.stdout
    assert "has 1.001 mW; the drop took that power for each copy, to 0.01 mW" in result.stdout
    assert "the configuration now states 2.5 mW for toy_block; this run took another figure" in result.stdout


def test_levels_added_per_net(tmp_path):
    result = run(make_run(tmp_path / "lane", name="toy_lane"), make_run(tmp_path / "top"))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert any(line.split() == ["VDD", "0.500", "0.625", "2.00", "within"] for line in lines)
    assert any(line.split() == ["VSS", "0.400", "0.500", "2.00", "within"] for line in lines)


def test_missing_voltage_file_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    (folder / "ir" / "VSS.voltage.csv").unlink()
    assert_fails(run(folder), "VSS.voltage.csv is missing")


def test_unparsed_voltage_row_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VDD.voltage.csv", "10.0000,5.0000,1.199000", "10.0000,5.0000,oops")
    assert_fails(run(folder), "VDD.voltage.csv:2: unparsed row")


def test_voltage_that_is_not_a_number_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VSS.voltage.csv", "40.0000,3.0000,0.001500", "40.0000,3.0000,nan")
    assert_fails(run(folder), "VSS.voltage.csv:5: unparsed row (voltage nan)")


def test_unparsed_log_line_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VDD.log", "SCRIPT FINISHED", "[WARNING PSM-0030] VDD has no way in\nSCRIPT FINISHED")
    assert_fails(run(folder), "VDD.log:20: unparsed line: [WARNING PSM-0030]")


def test_unfinished_solver_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VSS.log", "SCRIPT FINISHED\n", "")
    assert_fails(run(folder), "the solver did not finish")


def test_log_without_worst_drop_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VDD.log", "Worstcase IR drop: 3.00e-03 V\n", "")
    assert_fails(run(folder), "VDD.log: no Worstcase IR drop")


def test_report_without_ir_check_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    report = json.loads((folder / "report.json").read_text())
    del report["checks"]["ir"]
    (folder / "report.json").write_text(json.dumps(report))
    assert_fails(run(folder), "report.json has no ir check")


def test_unparsed_drop_item_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "report.json", "2.40 mV at", "2.40 millivolts at")
    assert_fails(run(folder), "unparsed drop/VSS")


def test_voltages_of_another_run_fail(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "ir" / "VDD.voltage.csv", "1.197000", "1.196000")
    assert_fails(run(folder), "VDD.voltage.csv gives 4.000 mV at worst, the solver's worst drop is 3.0 mV")


def test_worst_place_elsewhere_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    edit(folder / "report.json", "u_cell2 (20.0, 1.0)", "u_cell1 (10.0, 1.0)")
    assert_fails(run(folder), "the report's worst VSS instance u_cell1 is not at the worst drop")


def test_missing_instance_powers_fail(tmp_path):
    folder = make_run(tmp_path / "top")
    (folder / "power" / "instances.tsv").unlink()
    assert_fails(run(folder), "instances.tsv is missing")


def test_solver_power_other_than_the_report_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    for net in ("VDD", "VSS"):
        edit(folder / "ir" / f"{net}.tcl", '"u_block" "0.001"', '"u_block" "0.0015"')
    assert_fails(run(folder), "total power 3.0 mW, the solver's input sums to 3.500 mW")


def test_missing_power_list_fails(tmp_path):
    folder = make_run(tmp_path / "top")
    text = (folder / "ir" / "VDD.tcl").read_text()
    (folder / "ir" / "VDD.tcl").write_text("".join(line for line in text.splitlines(True) if "::so::watts" not in line))
    assert_fails(run(folder), "VDD.tcl: no power list")
