#!/usr/bin/env python3
"""Fail a flow run whose logs, or whose constraints on its last database, show a hole."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LOG_FINDINGS = [
    ("error", re.compile(r"^\[ERROR |^Error: ")),
    ("sdc matches nothing", re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")),
    ("unconnected supply", re.compile(r"\[(WARNING|ERROR) PSM-\d+\] .*[Uu]nconnected|[Uu]nconnected (instance|node|shape)")),
    ("illegal macro", re.compile(r"\[(WARNING|ERROR) (DPL|MPL|PDN|GPL|ODB)-\d+\] .*([Oo]verlap|outside|not legal|illegal|off grid)")),
]

SETUP_FINDINGS = LOG_FINDINGS[:2] + [
    ("outputs without a delay", re.compile(r"missing set_output_delay")),
    ("unclocked registers", re.compile(r"unclocked register")),
    ("loops", re.compile(r"combinational loop")),
    ("generated clocks", re.compile(r"generated clocks? that (is|are) not connected")),
]

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"


def scan(name, text, findings):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in findings:
            if pattern.search(line):
                found.append(f"{name}:{number}: {kind}: {line.strip()[:160]}")
    return found


def openroad(lines):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(lines + [""]))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", handle.name],
                             capture_output=True, text=True, timeout=900, cwd=ROOT)
    finally:
        os.unlink(handle.name)
    return run.returncode, run.stdout + run.stderr


def listed(text, heading):
    listing = re.search(heading + r"\.\n((?:  \S+\n?)*)", text)
    return listing[1].split() if listing else []


def asynchronous_inputs(level):
    """The level's reset ports, which the SDC bounds by set_max_delay and gives no input delay."""
    path = ROOT / "designs" / f"{level}.json"
    design = json.loads((path if path.is_file() else ROOT / "design.json").read_text())
    resets = [design.get("reset")] + list(design.get("more_resets") or [])
    return {reset["port"] for reset in resets if reset}


def check_setup(database, sdc, libraries, asynchronous):
    """check_setup on the database under one mode's SDC, in a session of its own."""
    name = Path(sdc).name
    setup = [f"read_db {database}", *[f"read_liberty {lib}" for lib in libraries], f"read_sdc {sdc}"]
    code, text = openroad(setup + ["check_setup -verbose"])
    if code:
        return [f"{name}: openroad exited with {code}: {text.strip()[-300:]}"]
    found = scan(name, text, SETUP_FINDINGS)

    undelayed = [port for port in listed(text, r"input ports? missing set_input_delay") if port not in asynchronous]
    if undelayed:
        found.append(f"{name}: {len(undelayed)} inputs without a delay: {', '.join(undelayed[:4])}")

    # scan pins stay undriven, and the lanes' scan outputs constant, until the chains are stitched
    endpoints = listed(text, r"unconstrained endpoints?")
    unstitched = [pin for pin in endpoints if re.search(r"/(SCD|SCE)$|^scan_out\[", pin)]
    others = [pin for pin in endpoints if pin not in unstitched]

    # an endpoint that a set_max_delay times alone, such as a lane's reset pin in scan shift, is bounded
    if others:
        probes = [f'puts "endpoint {pin}"\nreport_checks -to [concat [get_pins -quiet {{{pin}}}] '
                  f'[get_ports -quiet {{{pin}}}]] -path_delay max -format end' for pin in others]
        code, report = openroad(setup + probes)
        sections = dict(re.findall(r"^endpoint (\S+)\n(.*?)(?=^endpoint |\Z)", report, re.M | re.S)) if not code else {}
        bounded = [pin for pin in others if "group path delay" in sections.get(pin, "")]
        others = [pin for pin in others if pin not in bounded]
        if bounded:
            print(f"note  {name}: {len(bounded)} endpoints are timed by set_max_delay alone: {', '.join(bounded[:4])}")
    if others:
        found.append(f"{name}: {len(others)} unconstrained endpoints: {', '.join(others[:4])}")
    if unstitched:
        print(f"note  {name}: {len(unstitched)} scan pins are not stitched yet")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the level's build folder, such as build/sondrio_lane")
    parser.add_argument("stages", nargs="+", help="stage names, the last one being the database to judge")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block")
    parser.add_argument("--constraints", help="the constraints' level where the build folder has another name, "
                        "such as sondrio_lane for build/sondrio_lane_x8")
    args = parser.parse_args()

    build = Path(args.build)
    level = args.constraints or build.name
    problems = []
    for stage in args.stages:
        log = build / "logs" / f"{stage}.log"
        if not log.is_file():
            problems.append(f"{log}: missing")
            continue
        problems += scan(log.name, log.read_text(errors="replace"), LOG_FINDINGS)

    # constraints of every mode on the last database
    database = build / f"{args.stages[-1]}.odb"
    modes = sorted((ROOT / "flow" / "sdc").glob(f"{level}.*.sdc"))
    if not database.is_file():
        problems.append(f"{database}: missing")
    elif not modes:
        problems.append(f"flow/sdc/{level}.*.sdc: missing")
    else:
        libraries = [PLATFORM / "sg13g2_stdcell_slow_1p08V_125C.lib", SRAM_LIB, *args.lib]
        for sdc in modes:
            problems += check_setup(database.resolve(), sdc.relative_to(ROOT), libraries, asynchronous_inputs(level))

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"FLOW LOGS {'FAIL' if problems else 'PASS'} {build.name}: {', '.join(args.stages)}, {len(modes)} modes")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
