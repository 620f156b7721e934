#!/usr/bin/env python3
"""Worst setup and hold at each port group of the top, flat, one sta session a mode and corner, with the clock pin's load
and transition and the clock at each lane's first buffers, from the two levels' signoff runs."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import FIGURE, ROOT, SCRIPTS
from port_clock_report import CORNERS

GROUPS = ["dv_in=dv_*", "res_out=res_*", "cfg_in=cfg_req,cfg_write,cfg_addr*,cfg_wdata*", "cfg_out=cfg_ack,cfg_rdata*",
          "jtag_in=tms,tdi", "jtag_out=tdo", "scan_in=scan_in*", "scan_out=scan_out*", "resets=rst_n,cfg_rst_n,trst_n"]
NUMBER = r"([-+]?\d+\.\d+)"
LINES = {
    "group": re.compile(rf"^group (\w+) (setup|hold) (?:none|{NUMBER} ends (\d+) from (\S+) to (\S+) clock (\S+))$"),
    "ports": re.compile(r"^ports (\w+) (\d+) (input|output)$"),
    "pattern": re.compile(r"^pattern (\w+) (\S+) matches nothing$"),
    "clkport": re.compile(rf"^clkport (\S+) (?:pin_ff {NUMBER} {NUMBER} wire_ff {NUMBER} {NUMBER}|"
                          rf"slew_ns rise {NUMBER} fall {NUMBER})$"),
    "lanepin": re.compile(rf"^lanepin (\S+) (\S+) (\S+) early_ns {NUMBER} late_ns {NUMBER} mean_ns {NUMBER} slew_ns {NUMBER}$"),
}


def parse(text, groups, lanes, clock):
    """What one session measured, and the reasons it fails."""
    found = {"slack": {}, "ports": {}, "load": None, "slew": None, "lanes": []}
    problems = []
    for line in text.splitlines():
        keyword = line.split(" ", 1)[0]
        if line.startswith(("Error", "error:")):
            problems.append(line.strip())
            continue
        if keyword not in LINES:
            continue
        match = LINES[keyword].match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
        elif keyword == "group":
            found["slack"][match[1], match[2]] = None if match[3] is None else {
                "slack": float(match[3]), "ends": int(match[4]), "from": match[5], "to": match[6], "clock": match[7]}
        elif keyword == "ports":
            found["ports"][match[1]] = (int(match[2]), match[3])
        elif keyword == "pattern":
            problems.append(f"group {match[1]}: no port matches {match[2]}")
        elif keyword == "clkport" and match[2] is not None:
            found["load"] = [float(value) for value in match.groups()[1:5]]
        elif keyword == "clkport":
            found["slew"] = [float(match[6]), float(match[7])]
        else:
            found["lanes"].append((match[1], match[2], match[3], *map(float, match.groups()[3:])))

    if not text.strip():
        return found, problems + ["the session printed nothing"]
    if "port timing done" not in text:
        problems.append("the session did not reach the end of port_timing.tcl")
    unannotated = [match[2] for match in map(FIGURE.match, text.splitlines())
                   if match and match[1] == "unannotated_loaded_drivers"]
    if unannotated != ["0"]:
        problems.append(f"drivers of loaded nets without parasitics: {unannotated[0] if unannotated else 'not counted'}")

    # every group and check reported, no negative slack, and at least one timed path
    for group in groups:
        if group not in found["ports"]:
            problems.append(f"group {group}: no port")
            continue
        for check in ("setup", "hold"):
            if (group, check) not in found["slack"]:
                problems.append(f"group {group}: no {check} result")
                continue
            path = found["slack"][group, check]
            if path and path["slack"] < 0:
                problems.append(f"group {group} {check} {path['slack']:+.4f} ns, {path['from']} to {path['to']}")
    if found["slack"] and not any(found["slack"].values()):
        problems.append("no port group has a timed path")

    if clock:
        if found["load"] is None or found["slew"] is None:
            problems.append(f"no load or transition of the {clock} pin")
        problems += [f"no clock arrival in {lane}" for lane in lanes if lane not in {row[0] for row in found["lanes"]}]
    return found, problems


def session(job):
    """One sta session, its exit code or why it has none, and its time in seconds."""
    log, environment, threads, timeout = job
    started = time.monotonic()
    command = ["sta", "-no_init", "-threads", str(threads), "-exit", str(SCRIPTS / "port_timing.tcl")]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {timeout} s"
        except OSError as error:
            code = f"sta could not start: {error}"
    return code, time.monotonic() - started


def slack_cell(path):
    return f"{'none':>9}{'':>6}" if path is None else f"{path['slack']:>+9.4f}{path['ends']:>6}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="signoff output folder of the top")
    parser.add_argument("--lane-run", required=True, help="signoff output folder of the lane")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--groups", nargs="+", default=GROUPS, help="port groups of the top as NAME=PATTERN[,PATTERN]")
    parser.add_argument("--top", default="sondrio_ref")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--sdc", default="flow/sdc/sondrio_ref.{mode}.sdc", help="SDC of each mode, from the project's root")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-mode", default="func", help="mode whose sessions also measure the clock pin and lanes")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads over all sessions together")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    parser.add_argument("--out", default=str(ROOT / "build/port_timing"))
    parser.add_argument("--report", help="report file, port_timing.rpt in --out unless given")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = Path(args.report).resolve() if args.report else out / "port_timing.rpt"
    top_run, lane_run = Path(args.top_run).resolve(), Path(args.lane_run).resolve()
    groups = [entry.split("=", 1)[0] for entry in args.groups]
    problems = []

    # sessions, each after its inputs are found
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            corner_name, libraries = CORNERS[corner]
            netlists = [top_run / "layout/final.v", lane_run / "layout/final.v"]
            top_spef, lane_spef = top_run / f"parasitics/{corner_name}.spef", lane_run / f"parasitics/{corner_name}.spef"
            sdc = ROOT / args.sdc.format(mode=mode)
            absent = [path for path in [*netlists, top_spef, lane_spef, sdc, *libraries] if not path.is_file()]
            problems += [f"{mode}/{corner}: no {path}" for path in absent]
            if not absent:
                sessions.append((mode, corner, {
                    "FLAT_TOP": args.top, "FLAT_TOP_NETLIST": str(netlists[0]), "FLAT_BLOCK_NETLISTS": str(netlists[1]),
                    "FLAT_TOP_SPEF": str(top_spef), "FLAT_SDC": str(sdc),
                    "FLAT_BLOCK_SPEFS": " ".join(f"{lane}={lane_spef}" for lane in args.lanes),
                    "FLAT_LIBERTY": " ".join(map(str, libraries)), "PORT_GROUPS": " ".join(args.groups),
                    "PORT_CLOCK": args.clock if mode == args.clock_mode else ""}))

    # sessions within the thread budget
    at_once = max(1, min(args.jobs, args.threads, len(sessions)))
    jobs = [(out / f"{mode}_{corner}.log", environment, max(1, args.threads // at_once), args.timeout)
            for mode, corner, environment in sessions]
    outcomes = list(ThreadPoolExecutor(max_workers=at_once).map(session, jobs))

    # slack table
    lines = [f"worst slack at the port groups of {args.top}, flat with {', '.join(args.lanes)}, from {top_run} and {lane_run}",
             "slacks in ns with 5% early and late derates and propagated clocks; ends counts the timed endpoints, none "
             "means that no path is timed", ""]
    lines.append(f"{'mode':<7}{'corner':<7}{'group':<10}{'ports':>6}{'setup':>9}{'ends':>6}{'hold':>9}{'ends':>6}  "
                 "worst setup path; worst hold path")
    clock_rows, times, figures = [], [], []
    for (mode, corner, environment), (code, seconds), (log, *_) in zip(sessions, outcomes, jobs):
        clock = environment["PORT_CLOCK"]
        found, session_problems = parse(log.read_text(errors="replace") if log.exists() else "", groups, args.lanes, clock)
        if code != 0:
            session_problems.insert(0, f"sta ended with {code}, see {log}")
        problems += [f"{mode}/{corner}: {problem}" for problem in session_problems]
        times.append(f"{mode}/{corner} {seconds:.0f} s")
        for group in groups:
            count = found["ports"].get(group, (0, ""))[0]
            setup, hold = (found["slack"].get((group, check)) for check in ("setup", "hold"))
            paths = "; ".join(f"{path['from']} to {path['to']} ({path['clock']})" if path else "-" for path in (setup, hold))
            lines.append(f"{mode:<7}{corner:<7}{group:<10}{count:>6}{slack_cell(setup)}{slack_cell(hold)}  {paths}")
        for check in ("setup", "hold"):
            slacks = [path["slack"] for (group, side), path in found["slack"].items() if side == check and path]
            if slacks:
                figures.append(f"port_timing_{check}_{mode}_{corner}={min(slacks):.4f}")
        if clock:
            clock_rows.append((corner, found))
    lines.append("")

    # clock pin and lanes
    for corner, found in clock_rows:
        if found["load"] and found["slew"]:
            pin_low, pin_high, wire_low, wire_high = found["load"]
            lines.append(f"{args.clock} pin at {corner}: load {pin_high + wire_high:.2f} fF ({pin_low:.2f} to {pin_high:.2f} fF "
                         f"of pins, {wire_high:.2f} fF of wire), transition {found['slew'][0]:.4f} ns rising and "
                         f"{found['slew'][1]:.4f} ns falling")
            figures += [f"port_timing_clk_pin_ff_{corner}={pin_high:.2f}", f"port_timing_clk_wire_ff_{corner}={wire_high:.2f}",
                        f"port_timing_clk_slew_rise_{corner}={found['slew'][0]:.4f}",
                        f"port_timing_clk_slew_fall_{corner}={found['slew'][1]:.4f}"]
    if clock_rows:
        lines += ["", f"{args.clock} rising at the first buffers behind each lane's pin (ns from the {args.clock} pin edge)",
                  f"{'corner':<8}{'lane':<10}{'pin':<34}{'cell':<16}{'early':>9}{'late':>9}{'mean':>9}{'slew':>9}"]
    for corner, found in clock_rows:
        for lane, pin, cell, early, late, mean, slew in found["lanes"]:
            lines.append(f"{corner:<8}{lane:<10}{pin:<34}{cell:<16}{early:>9.4f}{late:>9.4f}{mean:>9.4f}{slew:>9.4f}")
    lines += ["", "sessions: " + ", ".join(times), "figures: " + " ".join(figures)]
    lines += [f"FAIL  {problem}" for problem in problems]
    verdict = not problems and len(outcomes) == len(args.modes) * len(args.corners)
    lines.append("PORT TIMING " + ("PASS" if verdict else "FAIL"))
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("".join(f"{line}\n" for line in lines))
    print(report.read_text(), end="")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
