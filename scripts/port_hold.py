#!/usr/bin/env python3
"""Hold that the top's inputs need at the pin, flat, one sta session a corner, from the two levels' signoff runs."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, SCRIPTS
from port_clock_report import CORNERS

HOLD = re.compile(r"^hold (\S+) endpoint (\S+) slack_ns (\S+) clock_ns (\S+) library_hold_ns (\S+) delay_cells (\d+) "
                  r"cell_delay_ns (\S+) at_pin_ns (\S+) without_cells_ns (\S+)$")
FIELDS = ["slack", "clock", "library_hold", "delay_cells", "cell_delay", "at_pin", "without_cells"]


def parse(text):
    """Rows of one session's log, the unread ports, and the reasons it fails."""
    rows, unread, problems = [], [], []
    for line in text.splitlines():
        if found := HOLD.match(line):
            values = [float(value) for value in found.groups()[2:]]
            values[3] = int(values[3])
            rows.append({"port": found[1], "endpoint": found[2], **dict(zip(FIELDS, values))})
        elif line.startswith("unread "):
            unread.append(line.split()[1])
        elif line.startswith(("Error", "error:")):
            problems.append(line.strip())
    if not text.strip():
        problems.append("the session printed nothing")
    elif "port hold done" not in text:
        problems.append("the session did not reach the end of port_hold.tcl")
    if not rows and not problems:
        problems.append("no input port has a hold path")
    for row in rows:
        if row["slack"] < 0:
            problems.append(f"{row['port']} misses hold by {-row['slack']:.4f} ns at {row['endpoint']}")
    return rows, unread, problems


def session(job):
    out, corner, environment, threads, timeout = job
    log = out / f"hold_{corner}.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run(["sta", "-no_init", "-threads", str(threads), "-exit", str(SCRIPTS / "port_hold.tcl")],
                                 cwd=ROOT, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=timeout)
        code = run.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"could not start sta: {error}"
    return corner, code, log


def span(rows, field):
    values = [row[field] for row in rows]
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="signoff output folder of the top")
    parser.add_argument("--lane-run", required=True, help="signoff output folder of the lane")
    parser.add_argument("--top", default="sondrio_ref")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--ports", nargs="+", default=["dv_*"], help="input port patterns")
    parser.add_argument("--sdc", default="flow/sdc/sondrio_ref.func.sdc", help="SDC, from the project's root")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads over all sessions together")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one session")
    parser.add_argument("--out", default=str(ROOT / "build/port_hold"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top_run, lane_run = Path(args.top_run).resolve(), Path(args.lane_run).resolve()
    sdc = ROOT / args.sdc
    problems = []

    jobs = []
    for corner in args.corners:
        corner_name, libraries = CORNERS[corner]
        top_spef, lane_spef = top_run / f"parasitics/{corner_name}.spef", lane_run / f"parasitics/{corner_name}.spef"
        inputs = [top_run / "layout/final.v", lane_run / "layout/final.v", top_spef, lane_spef, sdc, *libraries]
        missing = [str(path) for path in inputs if not path.is_file()]
        if missing:
            problems += [f"{corner}: no {path}" for path in missing]
            continue
        environment = {
            "FLAT_TOP": args.top,
            "FLAT_TOP_NETLIST": str(top_run / "layout/final.v"),
            "FLAT_BLOCK_NETLISTS": str(lane_run / "layout/final.v"),
            "FLAT_TOP_SPEF": str(top_spef),
            "FLAT_BLOCK_SPEFS": " ".join(f"{lane}={lane_spef}" for lane in args.lanes),
            "FLAT_SDC": str(sdc),
            "FLAT_LIBERTY": " ".join(str(path) for path in libraries),
            "HOLD_PORTS": " ".join(args.ports),
        }
        jobs.append([out, corner, environment, 1, args.timeout])

    jobs_at_once = max(1, min(args.jobs, args.threads, len(jobs) or 1))
    for job in jobs:
        job[3] = max(1, args.threads // jobs_at_once)
    with ThreadPoolExecutor(max_workers=jobs_at_once) as pool:
        results = list(pool.map(session, jobs))

    lines = [f"hold at the pins {' '.join(args.ports)} of {args.top}, flat, from {top_run} and {lane_run}",
             "times in ns after the clock edge at the pin: the input must stay stable until at_pin; without_cells is the same "
             "with the delay cells on its path taken out; clock is the capture register's clock arrival", ""]
    lines.append(f"{'corner':<8}{'ports':>6}{'unread':>7}{'clock':>19}{'cells':>9}{'slack':>19}{'at_pin':>19}"
                 f"{'without_cells':>19}")
    figures = []
    for corner, code, log in results:
        text = log.read_text(errors="replace") if log.exists() else ""
        rows, unread, found = parse(text)
        if code != 0:
            found.insert(0, f"sta ended with {code}, see {log}")
        problems += [f"{corner}: {entry}" for entry in found]
        table = out / f"hold_{corner}.tsv"
        table.write_text("\t".join(["port", "endpoint", *FIELDS]) + "\n" + "".join(
            "\t".join([row["port"], row["endpoint"], *(str(row[field]) for field in FIELDS)]) + "\n" for row in rows))
        if not rows:
            continue
        line = f"{corner:<8}{len(rows):>6}{len(unread):>7}"
        for field in ("clock", "delay_cells", "slack", "at_pin", "without_cells"):
            low, high = span(rows, field)
            if field == "delay_cells":
                line += f"{low:>4} to{high:>2}"
                continue
            line += f"{low:>+9.4f} to{high:>+7.4f}"
            figures += [f"port_hold_{field}_{corner}_min={low:.4f}", f"port_hold_{field}_{corner}_max={high:.4f}"]
        lines.append(line)
        if unread:
            lines.append(f"{'':<8}unread: {' '.join(unread)}")
    lines.append("")
    lines.append("figures: " + " ".join(figures))
    for problem in problems:
        lines.append(f"FAIL  {problem}")
    verdict = not problems and len(results) == len(args.corners)
    lines.append("PORT HOLD " + ("PASS" if verdict else "FAIL"))
    text = "\n".join(lines) + "\n"
    (out / "port_hold.rpt").write_text(text)
    print(text, end="")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
