#!/usr/bin/env python3
"""Clock insertion delay and skew at each lane copy's port registers, flat, at each corner, from the two levels' signoff runs."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import CELLS, CLOCK, CORNERS, ROOT, SCRIPTS, SRAM, SRAMS

CORNERS = {**CORNERS, "typ": ("typ_1p20V_25C", [CELLS / "sg13g2_stdcell_typ_1p20V_25C.lib", SRAMS / f"{SRAM}_typ_1p20V_25C.lib"])}


def session(job):
    out, corner, environment, threads, timeout = job
    log = out / f"ports_{corner}.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-no_init", "-threads", str(threads), "-exit", str(SCRIPTS / "port_clock_report.tcl")],
                                 cwd=ROOT, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"could not start sta: {error}"
    return corner, code, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="signoff output folder of the top")
    parser.add_argument("--lane-run", required=True, help="signoff output folder of the lane")
    parser.add_argument("--top", default="sondrio_ref")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--groups", nargs="+", default=["input=pix_*", "result=out_*"],
                        help="port groups of the lane as NAME=PATTERN[,PATTERN]; inputs give the registers that "
                             "capture from them, outputs those that launch onto them")
    parser.add_argument("--sdc", default="flow/sdc/sondrio_ref.func.sdc", help="SDC, from the project's root")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads over all sessions together")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    parser.add_argument("--out", default=str(ROOT / "build/port_clocks"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top_run, lane_run = Path(args.top_run).resolve(), Path(args.lane_run).resolve()
    sdc = ROOT / args.sdc
    group_names = [group.split("=", 1)[0] for group in args.groups]
    problems = []

    jobs = []
    for corner in args.corners:
        corner_name, libraries = CORNERS[corner]
        inputs = {"top netlist": top_run / "layout/final.v", "lane netlist": lane_run / "layout/final.v",
                  "top parasitics": top_run / f"parasitics/{corner_name}.spef",
                  "lane parasitics": lane_run / f"parasitics/{corner_name}.spef", "SDC": sdc}
        inputs.update({f"Liberty {path.name}": path for path in libraries})
        missing = [f"{label} {path}" for label, path in inputs.items() if not path.is_file()]
        if missing:
            problems += [f"{corner}: no {entry}" for entry in missing]
            continue
        environment = {
            "FLAT_TOP": args.top,
            "FLAT_TOP_NETLIST": str(inputs["top netlist"]),
            "FLAT_BLOCK_NETLISTS": str(inputs["lane netlist"]),
            "FLAT_TOP_SPEF": str(inputs["top parasitics"]),
            "FLAT_BLOCK_SPEFS": " ".join(f"{lane}={inputs['lane parasitics']}" for lane in args.lanes),
            "FLAT_SDC": str(sdc),
            "FLAT_LIBERTY": " ".join(str(path) for path in libraries),
            "FLAT_CLOCK": args.clock,
            "FLAT_SINKS": str(out / f"clock_{corner}.sinks.tsv"),
            "FLAT_PORT_GROUPS": " ".join(args.groups),
        }
        jobs.append([out, corner, environment, 1, args.timeout])

    jobs_at_once = max(1, min(args.jobs, args.threads, len(jobs)))
    for job in jobs:
        job[3] = max(1, args.threads // jobs_at_once)
    with ThreadPoolExecutor(max_workers=jobs_at_once) as pool:
        results = list(pool.map(session, jobs))

    # every lane's groups, its ports together and all its registers, the groups over all lanes, and the top's
    # registers; a level without macros has its registers under its own name
    wanted = [(f"{lane}_{name}",) for lane in args.lanes for name in group_names + ["ports"]]
    wanted += [(f"{lane}_registers", lane) for lane in args.lanes]
    wanted += [(f"blocks_{name}",) for name in group_names] + [("top_registers", "top")]
    rows = []
    for corner, code, log in results:
        text = log.read_text(errors="replace") if log.exists() else ""
        clocks = {found[1]: found for found in map(CLOCK.match, text.splitlines()) if found}
        if code != 0:
            problems.append(f"{corner}: sta ended with {code}, see {log}")
        if "port clock report done" not in text:
            problems.append(f"{corner}: the session did not reach the end of port_clock_report.tcl")
        for names in wanted:
            found = next((clocks[name] for name in names if name in clocks), None)
            if found is None:
                problems.append(f"{corner}: no arrivals of {names[0]}")
                continue
            rows.append((corner, names[0], int(found[2]), *map(float, found.groups()[2:6])))

    lines = [f"insertion delay of {args.clock} at the port registers of {', '.join(args.lanes)}, flat, from {top_run} and {lane_run}",
             f"port groups: {', '.join(args.groups)}; arrivals in ns from the {args.clock} pin edge, each the mean of its early and "
             "late arrival; spread is the skew within the group", ""]
    lines.append(f"{'corner':<8}{'group':<24}{'registers':>10}{'min':>9}{'max':>9}{'mean':>9}{'spread':>9}")
    for corner, name, count, low, high, mean, spread in rows:
        lines.append(f"{corner:<8}{name:<24}{count:>10}{low:>9.4f}{high:>9.4f}{mean:>9.4f}{spread:>9.4f}")
    lines.append("")
    figures = [f"port_clock_{name}_{corner}_{field}={value:.4f}" for corner, name, count, low, high, mean, spread in rows
               if name.startswith("blocks_") for field, value in (("min", low), ("max", high), ("spread", spread))]
    lines.append("figures: " + " ".join(figures))
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    lines.append("PORT CLOCKS " + ("FAIL" if problems or not rows else "PASS"))
    text = "\n".join(lines) + "\n"
    (out / "port_clocks.rpt").write_text(text)
    print(text, end="")
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
