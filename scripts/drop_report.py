#!/usr/bin/env python3
"""Static drop of signoff runs for the hand-off: each supply net's worst and mean drop, its worst nodes, and the power it was judged at."""

import argparse
import csv
import heapq
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# the specification's limit per rail, at 1.25 times the peak power that signoff simulates
PEAK_SCALE = 1.25
RAIL_LIMIT_PCT = 2.0
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOG_FIELDS = {
    "Net": None,
    "Corner": None,
    "Total power": "W",
    "Supply voltage": "V",
    "Worstcase voltage": "V",
    "Average voltage": "V",
    "Average IR drop": "V",
    "Worstcase IR drop": "V",
    "Percentage drop": "%",
    "Maximum current": "A",
    "Average current": "A",
    "Number of resistors": "",
}
DROP_ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+) \((-?[\d.]+), (-?[\d.]+)\)")
POWER_ITEM = re.compile(r"([\d.]+) mW on the run (.+)")
KIT_CELL = re.compile(r"sg13g2_")


class ReportError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def last_digit(text):
    """Half a unit in the last printed digit of a figure, such as 2.17e-03 or 0.98."""
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 0.5 * 10.0 ** (-decimals + (int(exponent) if exponent else 0))


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}") from None
    for key in ("name", "top", "verdict", "checks"):
        if key not in report:
            raise ReportError(f"{path} has no {key}")
    return report


def check_items(report, run, check):
    if check not in report["checks"]:
        raise ReportError(f"{run}/report.json has no {check} check")
    entry = report["checks"][check]
    if not entry.get("items"):
        raise ReportError(f"{run}/report.json: the {check} check has no items (status {entry.get('status')})")
    return entry, {item["name"]: item for item in entry["items"]}


def read_log(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    fields = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#####") or text.startswith("[INFO "):
            continue
        if text == "SCRIPT FINISHED":
            finished = True
            continue
        key, colon, value = (part.strip() for part in text.partition(":"))
        if not colon or key not in LOG_FIELDS:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
        unit = LOG_FIELDS[key]
        if unit is None:
            fields.setdefault(key, value)
            continue
        match = re.fullmatch(r"(-?[\d.]+(?:[eE][-+]?\d+)?)" + (r"\s*" + re.escape(unit) if unit else ""), value)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed value of {key}: {value}")
        # the EM part of the log repeats Net and Corner
        fields.setdefault(key, (float(match.group(1)), match.group(1)))
    if not finished:
        raise ReportError(f"{path}: the solver did not finish (no SCRIPT FINISHED)")
    missing = [key for key in ("Net", "Total power", "Supply voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop")
               if key not in fields]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    return fields


def read_solver_script(path):
    """The supply voltage, each instance's power and the feed points that signoff gave the solver."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    volts = watts = sources = None
    for line in path.read_text().splitlines():
        if line.startswith("set ::so::volts "):
            match = re.fullmatch(r'set ::so::volts "([-\d.eE+]+)"', line)
            if not match:
                raise ReportError(f"{path}: unparsed supply voltage: {line[:80]}")
            volts = float(match.group(1))
        elif line.startswith("set ::so::watts "):
            if not line.startswith("set ::so::watts [list ") or not line.endswith("]"):
                raise ReportError(f"{path}: unparsed power list")
            body = line[len("set ::so::watts [list "):-1]
            quoted = re.compile(r'"((?:[^"\\]|\\.)*)"')
            if quoted.sub("", body).strip():
                raise ReportError(f"{path}: unparsed power list: {quoted.sub('', body).strip()[:80]}")
            words = quoted.findall(body)
            if len(words) % 2:
                raise ReportError(f"{path}: the power list has an odd number of words")
            try:
                watts = {unescape(name): float(value) for name, value in zip(words[::2], words[1::2])}
                if not all(math.isfinite(value) for value in watts.values()):
                    raise ValueError("a power that is not a number")
            except ValueError as error:
                raise ReportError(f"{path}: unparsed power in the list: {error}") from None
        elif line.startswith("set ::so::sources "):
            sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            if not sources:
                raise ReportError(f"{path}: unparsed feed points: {line[:80]}")
    for name, value in (("supply voltage", volts), ("power list", watts), ("feed points", sources)):
        if value is None:
            raise ReportError(f"{path}: no {name}")
    return volts, watts, sources


def read_instances(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    cells = {}
    with path.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise ReportError(f"{path}: header {header}, expected {INSTANCE_HEADER}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(INSTANCE_HEADER):
                    raise ValueError(f"{len(row)} fields")
                cells[unescape(row[0])] = (row[1], float(row[5]))
                if not math.isfinite(cells[unescape(row[0])][1]):
                    raise ValueError(f"power {row[5]}")
            except ValueError as error:
                raise ReportError(f"{path}:{number}: unparsed row ({error})") from None
    if not cells:
        raise ReportError(f"{path} lists no instance")
    return cells


def read_voltages(path, reference, points):
    """The drop at every cell supply pin: count, worst, mean and the worst nodes, pins at one place taken together."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    count = 0
    total = 0.0
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(VOLTAGE_HEADER) or not row[0] or not row[2]:
                    raise ValueError(f"{len(row)} fields")
                voltage = float(row[5])
                if not math.isfinite(voltage):
                    raise ValueError(f"voltage {row[5]}")
                drop = abs(reference - voltage)
                rows.append((drop, row[2], float(row[3]), float(row[4]), unescape(row[0])))
            except ValueError as error:
                raise ReportError(f"{path}:{number}: unparsed row ({error})") from None
            count += 1
            total += drop
    if not count:
        raise ReportError(f"{path} holds no node")

    nodes = {}
    for drop, layer, x, y, instance in heapq.nlargest(max(200, 50 * points), rows):
        nodes.setdefault((layer, x, y), [drop, []])[1].append(instance)
    worst_nodes = sorted(((drop, key, sorted(names)) for key, (drop, names) in nodes.items()),
                         key=lambda entry: (-entry[0], entry[1]))[:points]
    worst = max(rows)[0]
    at_worst = {instance for drop, _, _, _, instance in rows if drop >= worst - 1.5e-6}
    return {"count": count, "worst": worst, "mean": total / count, "nodes": worst_nodes, "at_worst": at_worst}


def judge_run(run, points):
    report = read_report(run)
    ir, ir_items = check_items(report, run, "ir")
    power, power_items = check_items(report, run, "power")
    # a run limited by --only may leave the grid check out, and says so
    if "grid" in report.get("not_run", []) and "grid" not in report["checks"]:
        grid, grid_items = {"status": "not run"}, None
    else:
        grid, grid_items = check_items(report, run, "grid")
    if "total" not in power_items:
        raise ReportError(f"{run}/report.json: the power check has no total")
    match = POWER_ITEM.fullmatch(power_items["total"]["text"])
    if not match:
        raise ReportError(f"{run}/report.json: unparsed power total: {power_items['total']['text']}")
    power_mw = float(match.group(1))
    exact_power = report.get("figures", {}).get("power_mw")
    if not isinstance(exact_power, (int, float)):
        raise ReportError(f"{run}/report.json has no power_mw figure")

    nets = sorted(name.split("/", 1)[1] for name in ir_items if name.startswith("drop/"))
    if not nets:
        raise ReportError(f"{run}/report.json: the ir check has no drop item")
    cells = read_instances(run / "power" / "instances.tsv")

    level = {"run": run, "name": report["name"], "top": report["top"], "verdict": report["verdict"],
             "ir_status": ir["status"], "grid_status": grid["status"], "notes": ir.get("notes", []),
             "power_text": power_items["total"]["text"], "nets": {}}
    if abs(power_mw - exact_power) > last_digit(match.group(1)) + 1e-9:
        raise ReportError(f"{run}/report.json: the power total reads {power_mw} mW, the figure {exact_power}")

    solver_power = None
    for net in nets:
        item = ir_items[f"drop/{net}"]
        found = DROP_ITEM.fullmatch(item["text"])
        if not found:
            raise ReportError(f"{run}/report.json: unparsed drop/{net}: {item['text']}")
        for name in (f"fed/{net}", f"connected/{net}"):
            if grid_items is not None and name not in grid_items:
                raise ReportError(f"{run}/report.json: the grid check has no {name}")
        log = read_log(run / "ir" / f"{net}.log")
        if log["Net"] != net:
            raise ReportError(f"{run}/ir/{net}.log is the log of net {log['Net']}")
        volts, watts, sources = read_solver_script(run / "ir" / f"{net}.tcl")
        if solver_power is None:
            solver_power = watts
        elif watts != solver_power:
            raise ReportError(f"{run}/ir/{net}.tcl gives the solver other instance powers than {nets[0]}.tcl")
        reference = log["Supply voltage"][0]
        voltages = read_voltages(run / "ir" / f"{net}.voltage.csv", reference, points)

        # the files must be those of the report
        worst_mv = voltages["worst"] * 1e3
        checks = [
            ("the solver's worst drop", log["Worstcase IR drop"][0] * 1e3, last_digit(log["Worstcase IR drop"][1]) * 1e3),
            ("the report's worst drop", float(found.group(3)), last_digit(found.group(3))),
        ]
        for what, value, tolerance in checks:
            if abs(value - worst_mv) > tolerance + 1.5e-3:
                raise ReportError(f"{run}: {net}.voltage.csv gives {worst_mv:.3f} mV at worst, {what} is {value} mV")
        if unescape(found.group(4)) not in voltages["at_worst"]:
            raise ReportError(f"{run}: the report's worst {net} instance {found.group(4)} is not at the worst drop of {net}.voltage.csv")
        log_power_mw = log["Total power"][0] * 1e3
        if abs(log_power_mw - sum(watts.values()) * 1e3) > last_digit(log["Total power"][1]) * 1e3 + 1e-6:
            raise ReportError(f"{run}/ir/{net}.log: total power {log_power_mw} mW, the solver's input sums to "
                              f"{sum(watts.values()) * 1e3:.3f} mW")

        level["nets"][net] = {
            "volts": volts, "voltages": voltages, "log": log,
            "limit_pct": float(found.group(2)), "item_status": item["status"], "sources": sources,
            "grid": [(name, grid_items[name]["status"], grid_items[name]["text"]) for name in (f"fed/{net}", f"connected/{net}")]
                    if grid_items is not None else [("grid", "not run", "left out of this run")],
        }

    unknown = sorted(name for name in solver_power if name not in cells)
    if unknown:
        raise ReportError(f"{run}: {len(unknown)} instances of the solver's input are not in power/instances.tsv, "
                          f"for example {unknown[0]}")
    if abs(sum(solver_power.values()) * 1e3 - exact_power) > max(0.01, 1e-4 * exact_power):
        raise ReportError(f"{run}: the solver was given {sum(solver_power.values()) * 1e3:.3f} mW, "
                          f"the power check {exact_power:.3f} mW")
    blocks = defaultdict(list)
    for name, value in solver_power.items():
        cell, liberty = cells[name]
        if not KIT_CELL.match(cell):
            blocks[cell].append((name, value * 1e3, liberty * 1e3))
    level["solver_mw"] = sum(solver_power.values()) * 1e3
    level["solver_count"] = len(solver_power)
    level["blocks"] = {cell: sorted(entries) for cell, entries in blocks.items()}
    return level


def block_power_of(run):
    report = read_report(run)
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{run}/report.json has no power_mw figure")
    return report["top"], report["name"], value


def configured_powers(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: {error}") from None
    stated = config.get("power", {}).get("macro_mw", {})
    if not isinstance(stated, dict):
        raise ReportError(f"{path}: power.macro_mw is not a table")
    return stated


def describe_block(cell, entries, stated, own_runs):
    def amount(powers):
        if max(powers) - min(powers) < 5e-4:
            return f"{powers[0]:.3f} mW each"
        return f"{min(powers):.3f} to {max(powers):.3f} mW"

    values = [solver for _, solver, _ in entries]
    liberty = [value for _, _, value in entries]
    names = ", ".join(name for name, _, _ in entries)
    lines = [f"  {cell}: {len(entries)} instances ({names}), {amount(values)} in the solver's input, "
             f"{amount(liberty)} from Liberty"]
    if max(values) == 0.0:
        lines.append(f"    no power was given to {cell}, so its current is not in this drop")
    elif any(solver - kit > 5e-4 for _, solver, kit in entries):
        lines.append(f"    {max(values) - max(liberty):.3f} mW each above Liberty, from the block's own run or from "
                     "power.macro_mw (the lines below compare both)")
    if cell in stated:
        same = all(abs(solver - kit - stated[cell]) < 0.005 for _, solver, kit in entries)
        lines.append(f"    the configuration now states {stated[cell]} mW for {cell}; "
                     + ("this run took that figure" if same else "this run took another figure"))
    for top, name, run, own in own_runs:
        if top == cell:
            same = all(abs(solver - own) < 0.005 for solver in values)
            lines.append(f"    {cell}'s own run {name} ({run}) has {own:.3f} mW; "
                         + ("the drop took that power for each copy, to 0.01 mW" if same else "the drop took another power"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="signoff run folders (build/signoff/NAME), one a level")
    parser.add_argument("--points", type=int, default=10, help="worst nodes listed for each net (default 10)")
    parser.add_argument("--config", action="append", default=[],
                        help="signoff configuration whose power.macro_mw is compared with the power that the run took")
    parser.add_argument("--block-run", action="append", default=[], type=Path,
                        help="signoff run of a hardened block, whose power is compared with what the level's drop took")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        if args.points < 1:
            raise ReportError("--points must be at least 1")
        levels = [judge_run(run, args.points) for run in args.runs]
        stated = {}
        for path in args.config:
            stated.update(configured_powers(path))
        own_runs = []
        for run in args.block_run:
            top, name, own = block_power_of(run)
            own_runs.append((top, name, run, own))
    except ReportError as error:
        print(f"DROP REPORT FAIL: {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        print(f"DROP REPORT FAIL: a report.json entry is missing or of another form ({type(error).__name__}: {error})")
        return 1

    for level in levels:
        say(f"{level['name']} ({level['top']}), {level['run']}")
        say(f"verdict {level['verdict']}, ir check {level['ir_status']}, grid check {level['grid_status']}")
        say(f"power: {level['power_text']}")
        say(f"solver input: {level['solver_count']} instances, {level['solver_mw']:.3f} mW in all")
        for cell, entries in sorted(level["blocks"].items()):
            for text in describe_block(cell, entries, stated, own_runs):
                say(text)
        for note in level["notes"]:
            say(f"note: {note}")
        say("")
        say(f"{'net':<5}{'supply V':>9}{'worst mV':>10}{'worst %':>9}{'limit %':>9}{'mean mV':>9}{'pin mean mV':>13}{'pins':>9}  check")
        for net, facts in level["nets"].items():
            voltages = facts["voltages"]
            say(f"{net:<5}{facts['volts']:>9.3f}{voltages['worst'] * 1e3:>10.3f}{100 * voltages['worst'] / facts['volts']:>9.3f}"
                f"{facts['limit_pct']:>9.2f}{facts['log']['Average IR drop'][0] * 1e3:>9.3f}{voltages['mean'] * 1e3:>13.3f}"
                f"{voltages['count']:>9}  {facts['item_status']}")
        say("mean mV is the solver's average over the grid, pin mean mV the mean over the cells' supply pins")
        for net, facts in level["nets"].items():
            feeds = defaultdict(int)
            for layer, *_ in facts["sources"]:
                feeds[layer] += 1
            say(f"{net} fed at {', '.join(f'{count} {layer} shapes' for layer, count in sorted(feeds.items()))}; "
                + "; ".join(f"{name} {status} ({text})" for name, status, text in facts["grid"]))
        for net, facts in level["nets"].items():
            say("")
            say(f"worst {net} nodes")
            say(f"{'drop mV':>9}{'%':>8}  {'layer':<10}{'x um':>10}{'y um':>10}  instances")
            for drop, (layer, x, y), names in facts["voltages"]["nodes"]:
                shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
                say(f"{drop * 1e3:>9.3f}{100 * drop / facts['volts']:>8.3f}  {layer:<10}{x:>10.3f}{y:>10.3f}  {shown}")
        say("")

    if len(levels) > 1:
        nets = sorted(set.intersection(*(set(level["nets"]) for level in levels)))
        say("levels together, each level's worst drop added")
        say(f"{'net':<5}{'at peak %':>11}{f'x{PEAK_SCALE} %':>10}{'limit %':>9}")
        for net in nets:
            total = sum(100 * level["nets"][net]["voltages"]["worst"] / level["nets"][net]["volts"] for level in levels)
            say(f"{net:<5}{total:>11.3f}{total * PEAK_SCALE:>10.3f}{RAIL_LIMIT_PCT:>9.2f}  "
                + ("within" if total * PEAK_SCALE <= RAIL_LIMIT_PCT else "over"))
        unpowered = [f"{cell} in {level['name']}" for level in levels for cell, entries in level["blocks"].items()
                     if max(solver for _, solver, _ in entries) == 0.0]
        if unpowered:
            say(f"the sum leaves out the current of {', '.join(unpowered)}, which had no power in its level's drop")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
