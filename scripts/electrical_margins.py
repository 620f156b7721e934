#!/usr/bin/env python3
"""Slew and load capacitance of every pin against its own limit, as OpenSTA's limit checks see them, at each corner
of one level's signoff run, held to the planned margins."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, SCRIPTS
from port_clock_report import CORNERS

KINDS = {"slew": ("max slew", ["Pin", "Limit", "Slew", "Slack"], "ns", 1.0, 4),
         "capacitance": ("max capacitance", ["Pin", "Limit", "Cap", "Slack"], "fF", 1000.0, 2)}
CHECK = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$")
FACTS = ["pin", "role", "clock", "constant", "block", "loaded", "annotated", "slew_ns", "load_pf"]
UNITS = ["time 1ns", "capacitance 1pF"]
DONE = "electrical margins done"


def session(job):
    corner, files, environment, threads, timeout = job
    start = time.monotonic()
    command = ["sta", "-no_init", "-threads", str(threads), "-exit", str(SCRIPTS / "electrical_margins.tcl")]
    try:
        with open(files["log"], "w") as handle:
            code = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {timeout} s"
    except OSError as error:
        code = f"could not start sta: {error}"
    return corner, code, time.monotonic() - start


def read_checks(path, kind):
    """Every pin of one limit report as {pin: (limit, value, violated)}, and the lines that do not parse."""
    title, columns = KINDS[kind][:2]
    if not path.is_file():
        return {}, [f"no {kind} report {path}"]
    checks, problems, titled = {}, [], False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if line.strip() == title:
            titled = True
            continue
        if line.split() == columns:
            continue
        found = CHECK.match(line)
        try:
            limit, value = float(found[2]), float(found[3])
        except (TypeError, ValueError):
            problems.append(f"unparsed line {number} of {path.name}: {line.strip()}")
            continue
        if limit <= 0:
            problems.append(f"{kind} limit {limit} at {found[1]}")
            continue
        checks[found[1]] = (limit, value, found[5] == "VIOLATED")
    if checks and not titled:
        problems.append(f"{path.name} has no '{title}' heading")
    return checks, problems


def read_facts(path):
    """Every pin of the session as {pin: row}, and the rows that do not parse."""
    if not path.is_file():
        return {}, [f"no pin list {path}"]
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != FACTS:
        return {}, [f"{path.name} does not start with the pin list's heading"]
    facts, problems = {}, []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, role, clock, constant, block, loaded, annotated, slew, load = fields
            if role not in ("driver", "load"):
                raise ValueError(role)
            facts[name] = {"role": role, "clock": clock == "1", "constant": constant == "1", "block": block == "1",
                           "loaded": loaded == "1", "annotated": annotated == "1", "slew": float(slew),
                           "load": None if load == "-" else float(load)}
        except ValueError:
            problems.append(f"unparsed line {number} of {path.name}: {line.strip()}")
    return facts, problems


def judge(corner, files, code, seconds, limits, args):
    """Report lines, figures and the reasons that one corner fails."""
    log = files["log"]
    text = log.read_text(errors="replace") if log.exists() else ""
    problems = []
    if code != 0:
        problems.append(f"sta ended with {code}, see {log}")
    if DONE not in text:
        problems.append(f"the session did not reach the end of electrical_margins.tcl, see {log}")
    problems += [line.strip() for line in text.splitlines() if line.startswith(("Error", "error:"))]
    if DONE in text and not all(re.search(rf"^\s*{unit}$", text, re.M) for unit in UNITS):
        problems.append("the session's units are not ns and pF")

    checks = {}
    for kind in KINDS:
        checks[kind], found = read_checks(files[kind], kind)
        problems += found
    facts, found = read_facts(files["pins"])
    problems += found
    for kind in KINDS:
        unknown = [pin for pin in checks[kind] if pin not in facts]
        if facts and unknown:
            problems.append(f"{len(unknown)} pins of the {kind} report are not in the pin list, first {unknown[0]}")
    checked = set(checks["slew"]) | set(checks["capacitance"])
    if not checked:
        problems.append("no pin was checked")

    lines = [f"corner {corner} ({CORNERS[corner][0]}): {len(checks['slew'])} pins with a slew limit, "
             f"{len(checks['capacitance'])} with a capacitance limit, {len(checked)} in all, sta {seconds:.1f} s"]
    figures = {}
    row = {"corner": corner, "checked": len(checked), "seconds": seconds}

    # worst ratio, and the pins inside the margin
    for kind, (title, columns, unit, scale, digits) in KINDS.items():
        margin = limits[kind]
        entries = sorted(((value / limit, pin, value, limit, violated)
                          for pin, (limit, value, violated) in checks[kind].items()), reverse=True)
        clock = [entry for entry in entries if facts.get(entry[1], {}).get("clock")]
        for label, group in (("", entries), (" clock", clock)):
            if group:
                ratio, pin, value, limit, violated = group[0]
                lines.append(f"  worst{label} {kind} ratio {ratio:.4f} at {pin}: {value * scale:.{digits}f} {unit} "
                             f"of {limit * scale:.{digits}f} {unit}")
        if entries:
            figures[f"electrical_{kind}_ratio_{corner}"] = entries[0][0]
        over = [entry for entry in entries if entry[0] > 1.0 or entry[4]]
        inside = [entry for entry in entries if entry[0] > margin]
        row.update({kind: entries[0][0] if entries else None, f"{kind}_inside": len(inside), f"{kind}_over": len(over)})
        lines.append(f"  {kind}: {len(inside)} pins above {margin:.2f} of their limit, {len(over)} over it")
        for ratio, pin, value, limit, violated in inside[:args.list]:
            mark = "clock" if facts.get(pin, {}).get("clock") else "data"
            lines.append(f"    {ratio:8.4f} {value * scale:10.{digits}f} {limit * scale:10.{digits}f} {unit}  {mark:<6}{pin}")
        if len(inside) > args.list:
            lines.append(f"    ... {len(inside) - args.list} more, {len(inside)} in all")
        if over:
            problems.append(f"{len(over)} pins over their {kind} limit, worst {over[0][1]} at {over[0][0]:.4f}")
        if inside:
            problems.append(f"{len(inside)} pins above {margin:.2f} of their {kind} limit, "
                            f"worst {inside[0][1]} at {inside[0][0]:.4f}")

    # pins that no limit covers
    drivers = [(pin, fact) for pin, fact in facts.items() if fact["role"] == "driver"]
    lines.append(f"  drivers: {len(drivers)}, {sum(pin in checks['slew'] for pin, fact in drivers)} with a slew check, "
                 f"{sum(pin in checks['capacitance'] for pin, fact in drivers)} with a capacitance check")
    unannotated = [pin for pin, fact in drivers if fact["loaded"] and not fact["annotated"]]
    if unannotated:
        problems.append(f"{len(unannotated)} drivers of loaded nets have no parasitics, first {unannotated[0]}")
    for kind in KINDS:
        missing = [pin for pin, fact in drivers if pin not in checks[kind] and fact["loaded"]]
        constant = [pin for pin in missing if facts[pin]["constant"]]
        block = [pin for pin in missing if facts[pin]["block"] and not facts[pin]["constant"]]
        bare = [pin for pin in missing if not facts[pin]["constant"] and not facts[pin]["block"]]
        lines.append(f"  drivers without a {kind} check: {len(constant)} constant in this mode, {len(block)} block pins, "
                     f"{len(bare)} others")
        if bare:
            problems.append(f"{len(bare)} drivers of loaded nets have no {kind} limit, first {bare[0]}")
    for label, role in (("block outputs", "driver"), ("block inputs", "load")):
        pins = [pin for pin, fact in facts.items() if fact["block"] and fact["role"] == role and not fact["constant"]
                and (fact["loaded"] or role == "load")]
        if pins:
            slew = max(pins, key=lambda pin: facts[pin]["slew"])
            line = f"  {label} without limits, not constant: {len(pins)}, worst slew {facts[slew]['slew']:.4f} ns at {slew}"
            loads = [pin for pin in pins if facts[pin]["load"] is not None]
            if loads:
                load = max(loads, key=lambda pin: facts[pin]["load"])
                line += f", worst load {facts[load]['load'] * 1000:.2f} fF at {load}"
            lines.append(line)
    loads = [pin for pin, fact in facts.items()
             if fact["role"] == "load" and pin not in checks["slew"] and not fact["constant"] and not fact["block"]]
    if loads:
        worst = max(loads, key=lambda pin: facts[pin]["slew"])
        lines.append(f"  loads without a slew limit: {len(loads)}, worst {facts[worst]['slew']:.4f} ns at {worst}")

    lines.append(f"{corner:<6}{'FAIL' if problems else 'PASS'}")
    row["verdict"] = "FAIL" if problems else "PASS"
    return lines, figures, problems, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="signoff output folder of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--lane-views", help="folder of the lane's Liberty views, read as a black box at the top")
    parser.add_argument("--lane-cell", default="sondrio_lane", help="cell of the lane's views")
    parser.add_argument("--lane-run", help="signoff output folder of the lane, whose netlist and parasitics are linked "
                                           "into each lane copy for a flat check, in place of --lane-views")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--sdc", default="flow/sdc/{top}.func.sdc", help="SDC of the functional mode, from the project's root")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--slew-ratio", type=float, default=0.90, help="highest slew as a share of its limit")
    parser.add_argument("--capacitance-ratio", type=float, default=0.85, help="highest load as a share of its limit")
    parser.add_argument("--list", type=int, default=50, help="pins listed per kind and corner")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads over all sessions together")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", default=str(ROOT / "build/electrical_margins"))
    parser.add_argument("--report", help="report file (default OUT/TOP.rpt)")
    args = parser.parse_args()
    if args.lane_run and args.lane_views:
        parser.error("give --lane-views or --lane-run, not both")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    run = Path(args.run).resolve()
    sdc = ROOT / args.sdc.format(top=args.top)
    limits = {"slew": args.slew_ratio, "capacitance": args.capacitance_ratio}
    problems = []

    # one session per corner, the threads shared among those that run at once
    at_once = max(1, min(args.jobs, args.threads, len(args.corners)))
    threads = max(1, args.threads // at_once)
    jobs = []
    for corner in args.corners:
        corner_name, libraries = CORNERS[corner]
        libraries = list(libraries)
        if args.lane_views:
            libraries.append(Path(args.lane_views).resolve() / f"{args.lane_cell}_{corner}.lib")
        inputs = {"netlist": run / "layout/final.v", "parasitics": run / f"parasitics/{corner_name}.spef", "SDC": sdc}
        if args.lane_run:
            lane_run = Path(args.lane_run).resolve()
            inputs.update({"lane netlist": lane_run / "layout/final.v",
                           "lane parasitics": lane_run / f"parasitics/{corner_name}.spef"})
        inputs.update({f"Liberty {path.name}": path for path in libraries})
        missing = [f"{label} {path}" for label, path in inputs.items() if not path.is_file()]
        if missing:
            problems += [f"{corner}: no {entry}" for entry in missing]
            continue
        stem = out / f"{args.top}_{corner}"
        files = {"log": stem.with_suffix(".log"), "slew": stem.with_suffix(".slew.rpt"),
                 "capacitance": stem.with_suffix(".capacitance.rpt"), "pins": stem.with_suffix(".pins.tsv")}
        for path in files.values():
            path.unlink(missing_ok=True)
        environment = {"FLAT_TOP": args.top, "FLAT_TOP_NETLIST": str(inputs["netlist"]),
                       "FLAT_TOP_SPEF": str(inputs["parasitics"]), "FLAT_SDC": str(sdc),
                       "FLAT_LIBERTY": " ".join(str(path) for path in libraries),
                       "ELECTRICAL_BLOCKS": args.lane_cell if args.lane_views else "", "FLAT_BLOCK_NETLISTS": ""}
        if args.lane_run:
            environment["FLAT_BLOCK_NETLISTS"] = str(inputs["lane netlist"])
            environment["FLAT_BLOCK_SPEFS"] = " ".join(f"{lane}={inputs['lane parasitics']}" for lane in args.lanes)
        environment.update({f"ELECTRICAL_{kind.upper()}": str(path) for kind, path in files.items() if kind != "log"})
        jobs.append((corner, files, environment, threads, args.timeout))
    with ThreadPoolExecutor(max_workers=at_once) as pool:
        results = list(pool.map(session, jobs))

    lines = [f"slew and load capacitance of {args.top} against each pin's own limit, from {run}",
             f"SDC {sdc}, margins {limits['slew']:.2f} of the slew limit and {limits['capacitance']:.2f} of the "
             "capacitance limit; ratio, value, limit and unit follow each pin", ""]
    figures = {}
    files_of = {job[0]: job[1] for job in jobs}
    rows = []
    for corner, code, seconds in results:
        found_lines, found_figures, found, row = judge(corner, files_of[corner], code, seconds, limits, args)
        lines += found_lines + [""]
        figures.update(found_figures)
        problems += [f"{corner}: {entry}" for entry in found]
        rows.append(row)

    # summary
    lines.append(f"{'corner':<8}{'checked':>9}{'slew':>9}{'above':>7}{'over':>6}{'load':>9}{'above':>7}{'over':>6}"
                 f"{'sta s':>8}  verdict")
    for row in rows:
        line = f"{row['corner']:<8}{row['checked']:>9}"
        for kind in KINDS:
            ratio = row.get(kind)
            line += (f"{ratio:>9.4f}" if ratio is not None else f"{'-':>9}")
            line += f"{row.get(kind + '_inside', 0):>7}{row.get(kind + '_over', 0):>6}"
        lines.append(line + f"{row['seconds']:>8.1f}  {row['verdict']}")
    lines.append(f"slew and load are the worst ratios to the limit; above counts the pins over {limits['slew']:.2f} and "
                 f"{limits['capacitance']:.2f} of it")
    lines.append("")
    lines.append("figures: " + " ".join(f"{name}={value:.4f}" for name, value in figures.items()))
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    passed = not problems and len(results) == len(args.corners)
    lines.append(f"ELECTRICAL MARGINS {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    report = Path(args.report) if args.report else out / f"{args.top}.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
