#!/usr/bin/env python3
"""The standard cells of a routed level by class, from its layout and its synthesized netlist."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CELL_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

CLASSES = (
    "synthesized logic",
    "clock tree",
    "hold cells on the die-vector inputs",
    "hold cells elsewhere",
    "repair buffers",
    "tie cells",
    "scan stitching",
    "antenna diodes",
    "taps and well cells",
    "other",
)

# names that the flow scripts and the resizer give to the cells they insert, tried in order
CLOCK_NAMES = (
    ("trunk root, arm and tap buffers", r"clk_(trunk_root|arm_\w+|tap_\w+)_buffer"),
    ("branch balance delay cells", r"clk_\w+_buffer_delay_\w+_buffer"),
    ("branch head buffers", r"clk_top_\w+_buffer"),
    ("twin buffers of wide tree buffers", r"clkbuf_twin_.*"),
    ("leaf buffers of registers on branch nets", r"clkbuf_register_\d+"),
    ("tree buffers", r"clkbuf_.*"),
    ("dummy loads", r"clkload\d+"),
    ("tree delay buffers", r"delaybuf_.*"),
)
DIODE_NAMES = (
    ("diodes at the lane pins", r"lane_diode_\d+"),
    ("diodes at the input pins", r"input_diode_\d+"),
    ("diodes at the trunk taps", r"clk_arm_\w+_diode"),
    ("diodes beside gates left over the ratio", r"(eco|electrical)_gate_diode_\w+"),
    ("antenna repair diodes", r"ANTENNA_.*"),
)
REPAIR_NAMES = (
    ("input port buffers", r"input\d+"),
    ("output port buffers", r"output\d+"),
    ("scan output port buffers", r".*_port_buffer"),
    ("map macro pin buffers", r"map_pin_buffer_\d+"),
    ("lane pin buffers", r"lane_(input|output)_buffer_\d+"),
    ("weak driver buffers", r"(eco|electrical)_driver_buffer\w*"),
    ("placement repair buffers", r"place\d+"),
    ("fanout buffers", r"fanout\d+"),
    ("long wire buffers", r"wire\d+"),
    ("slew buffers", r"load_slew\d+"),
    ("capacitance buffers", r"max_cap\d+"),
    ("length buffers", r"max_length\d+"),
    ("setup rebuffers", r"rebuffer\d+"),
    ("load splitting buffers", r"split\d+"),
    ("gain buffers", r"gain\d+"),
    ("gate clones", r"clone_?\d+"),
    ("electrical stage buffers", r"electrical_buffer_\d+"),
)
SCAN_NAMES = (
    ("chain output gates", r"scan_out\w*_gate"),
    ("chain tie", r"scan_tie_low"),
)


def extract(layout, out, lefs):
    """Runs under openroad -python: each cell's master, class, area and signal pins, and the ports, as JSON."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    if layout.endswith(".def"):
        for lef in lefs:
            tech.readLef(lef)
        design.readDef(layout)
    else:
        design.readDb(layout)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    facts = {"instances": [], "spacers": {}, "ports": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "CORE_SPACER":
            count, total = facts["spacers"].get(master.getName(), (0, 0.0))
            facts["spacers"][master.getName()] = (count + 1, total + area)
            continue
        pins = [[term.getMTerm().getName(), term.getIoType(), term.getNet().getName() if term.getNet() else None]
                for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        facts["instances"].append([inst.getName(), master.getName(), master.getType(), area, pins])
    for term in block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            facts["ports"].append([term.getName(), term.getIoType(), term.getNet().getName() if term.getNet() else None])
    Path(out).write_text(json.dumps(facts))


def read_layout(layout, lefs):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "cells.json"
        command = ["openroad", "-python", "-threads", "1", "-exit", __file__, "--extract", str(layout), str(out), *lefs]
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if run.returncode or not out.exists():
            raise RuntimeError(f"openroad could not read {layout}: {(run.stderr.strip() or run.stdout.strip())[-400:]}")
        return json.loads(out.read_text())


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Flat instance names and masters of a gate-level netlist's cells, through any hierarchy of its modules."""
    modules = {}
    contents = None
    header = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        if match := header.match(line):
            contents = modules.setdefault(plain(match.group(1)), [])
        elif line.strip().startswith("endmodule"):
            contents = None
        elif contents is not None and (match := statement.match(line)):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                contents.append((plain(match.group(1)), plain(match.group(2))))
    used = {master for contents in modules.values() for master, _ in contents}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")

    cells = {}
    def expand(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{name}/")
            else:
                cells[prefix + name] = master
    expand(tops[0], "")
    if not cells:
        raise ValueError(f"{path}: no cell instances read")
    return cells


# a repair cell inside a kept unit carries the unit's path, and a tree buffer the name of its clock net
def first_match(name, rules):
    for candidate in (name, name.rsplit("/", 1)[-1]):
        for label, pattern in rules:
            if re.fullmatch(pattern, candidate):
                return label
    return None


def synthesized_kind(master):
    if re.match(r"sg13g2_s?df", master):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    return "combinational"


def classify(facts, netlist, vector_ports, clock_ports):
    cells = {plain(name): (name, master, kind, area, pins) for name, master, kind, area, pins in facts["instances"]}
    loads = defaultdict(list)
    for name, (_, _, _, _, pins) in cells.items():
        for pin, direction, net in pins:
            if net is not None and direction == "INPUT":
                loads[net].append((name, pin))

    def outputs(name):
        return [net for pin, direction, net in cells[name][4] if direction == "OUTPUT" and net is not None]

    def inserted_repeater(name):
        master, pins = cells[name][1], cells[name][4]
        directions = [direction for _, direction, _ in pins]
        return (name not in netlist and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1
                and not master.startswith(("sg13g2_inv", "sg13g2_tie")))

    # inserted repeaters reached from a port, each under the first port that reaches it
    def reached_from(port_names, through):
        owner = {}
        for port in port_names:
            queue = [net for name, direction, net in facts["ports"] if name == port and net is not None]
            while queue:
                net = queue.pop()
                for name, pin in loads.get(net, []):
                    if name in owner or not through(name, pin):
                        continue
                    owner[name] = port
                    queue.extend(outputs(name))
        return owner

    inputs = sorted(name for name, direction, _ in facts["ports"] if direction == "INPUT")
    vector_inputs = [name for name in inputs if any(fnmatch.fnmatchcase(name, pattern) for pattern in vector_ports)]
    clock_inputs = [name for name in inputs if name in clock_ports]
    clock_network = reached_from(clock_inputs, lambda name, pin: inserted_repeater(name)
                                 or (cells[name][1].startswith("sg13g2_slgcp") and pin == "CLK"))
    port_chains = reached_from(vector_inputs + [name for name in inputs if name not in vector_inputs + clock_inputs],
                               lambda name, pin: inserted_repeater(name))

    drivers = {}
    for name, (_, _, _, _, pins) in cells.items():
        for pin, direction, net in pins:
            if net is not None and direction == "OUTPUT":
                drivers[net] = name

    # a chain of inserted repeaters inside the level, told by the block or macro pins at either end
    def chain_ends(name):
        head = name
        while True:
            net = next((net for _, direction, net in cells[head][4] if direction == "INPUT"), None)
            if net not in drivers or not inserted_repeater(drivers[net]):
                break
            head = drivers[net]
        source = drivers.get(net)
        queue, seen, sinks = outputs(name), set(), set()
        while queue:
            net = queue.pop()
            for load, pin in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                if inserted_repeater(load):
                    queue.extend(outputs(load))
                elif cells[load][2] == "BLOCK":
                    # the block's pins by group: the name up to its first underscore or bit index
                    group = re.sub(r"(_|\[).*", "", pin) + "*" if re.search(r"_|\[", pin) else pin
                    sinks.add(f"{cells[load][1]} {group}")
        if source is not None and cells[source][2] == "BLOCK":
            return f"behind {cells[source][1]} outputs"
        if sinks:
            return f"into {' and '.join(sorted(sinks))} inputs"
        return "between the level's own cells"

    rows = defaultdict(lambda: [0, 0.0])
    vector_holds = defaultdict(int)
    blocks = defaultdict(lambda: [0, 0.0])
    for name, (_, master, kind, area, _) in sorted(cells.items()):
        if kind in ("BLOCK", "PAD") or kind.startswith("PAD_"):
            blocks[master][0] += 1
            blocks[master][1] += area
            continue
        if kind in ("CORE_WELLTAP", "ENDCAP") or kind.startswith("ENDCAP_"):
            cell_class, label = "taps and well cells", master
        elif kind == "CORE_ANTENNACELL":
            cell_class, label = "antenna diodes", first_match(name, DIODE_NAMES) or "diodes of another name"
        elif name in netlist:
            cell_class, label = "synthesized logic", synthesized_kind(netlist[name])
        elif first_match(name, CLOCK_NAMES):
            cell_class, label = "clock tree", first_match(name, CLOCK_NAMES)
        elif name in clock_network:
            cell_class, label = "clock tree", "repair buffers on clock nets"
        elif re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]):
            port = port_chains.get(name)
            if port in vector_inputs:
                cell_class, label = "hold cells on the die-vector inputs", master
                vector_holds[port] += 1
            else:
                cell_class = "hold cells elsewhere"
                label = "behind input " + port.split("[")[0] if port else chain_ends(name)
        elif master in ("sg13g2_tiehi", "sg13g2_tielo") and first_match(name, SCAN_NAMES) is None:
            cell_class, label = "tie cells", "one a load, after tie fanout repair"
        elif first_match(name, SCAN_NAMES):
            cell_class, label = "scan stitching", first_match(name, SCAN_NAMES)
        elif first_match(name, REPAIR_NAMES):
            cell_class, label = "repair buffers", first_match(name, REPAIR_NAMES)
        else:
            cell_class, label = "other", f"{name} ({master})"
        row = rows[(cell_class, label)]
        row[0] += 1
        row[1] += area

    missing = defaultdict(int)
    for name, master in netlist.items():
        if name not in cells:
            missing["buffers" if master.startswith("sg13g2_buf") else
                    "ties" if master.startswith("sg13g2_tie") else master] += 1
    return rows, blocks, missing, vector_inputs, vector_holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final database (.odb) or DEF")
    parser.add_argument("netlist", help="the level's synthesized netlist (1_synth.v)")
    parser.add_argument("--vector-ports", nargs="+", default=["dv_*"],
                        help="input ports whose hold cells are counted apart (default the die vector, dv_*)")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "cfg_clk", "tck"])
    parser.add_argument("--lef", nargs="*", default=[str(TECH_LEF), str(CELL_LEF), str(SRAM_LEF)],
                        help="LEF files for a DEF layout; the top's also needs the lane's abstract")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--json", help="the counts as JSON")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        netlist = read_netlist(args.netlist)
        facts = read_layout(args.layout, args.lef)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"CELLS FAIL {error}")
        return 1
    rows, blocks, missing, vector_inputs, vector_holds = classify(facts, netlist, args.vector_ports, set(args.clock_ports))

    say(f"layout {args.layout}")
    say(f"netlist {args.netlist}: {len(netlist)} cells")
    say(f"die-vector inputs: {len(vector_inputs)} ports matching {' '.join(args.vector_ports)}, {len(vector_holds)} with hold cells"
        + (f", {min(vector_holds.values())} to {max(vector_holds.values())} a port" if vector_holds else ""))
    say("")
    say(f"{'class':<46}{'cells':>8}{'area um2':>12}")
    totals = {}
    for cell_class in CLASSES:
        members = sorted((label, row) for (owner, label), row in rows.items() if owner == cell_class)
        count = sum(row[0] for _, row in members)
        area = sum(row[1] for _, row in members)
        totals[cell_class] = {"cells": count, "area_um2": round(area, 2),
                              "parts": {label: {"cells": row[0], "area_um2": round(row[1], 2)} for label, row in members}}
        say(f"{cell_class:<46}{count:>8}{area:>12.1f}")
        if cell_class != "other":
            for label, row in members:
                say(f"  {label:<44}{row[0]:>8}{row[1]:>12.1f}")
    cells = sum(entry["cells"] for entry in totals.values())
    area = sum(entry["area_um2"] for entry in totals.values())
    say(f"{'standard cells without fill':<46}{cells:>8}{area:>12.1f}")
    spacers = facts["spacers"]
    say(f"{'fill and decap cells':<46}{sum(count for count, _ in spacers.values()):>8}"
        f"{sum(total for _, total in spacers.values()):>12.1f}")
    for master, (count, total) in sorted(spacers.items()):
        say(f"  {master:<44}{count:>8}{total:>12.1f}")
    say(f"{'macros and blocks':<46}{sum(count for count, _ in blocks.values()):>8}"
        f"{sum(total for _, total in blocks.values()):>12.1f}")
    for master, (count, total) in sorted(blocks.items()):
        say(f"  {master:<44}{count:>8}{total:>12.1f}")

    say("")
    say("synthesized cells not in the layout: " +
        (", ".join(f"{count} {kind}" for kind, count in sorted(missing.items())) if missing else "none"))
    others = [(label, row) for (owner, label), row in rows.items() if owner == "other"]
    say(f"other cells: {len(others)}")
    for label, _ in sorted(others):
        say(f"  {label}")
    say(f"figures: cells={cells} synthesized={totals['synthesized logic']['cells']} "
        f"vector_hold_cells={totals['hold cells on the die-vector inputs']['cells']} "
        f"vector_hold_area_um2={totals['hold cells on the die-vector inputs']['area_um2']:.1f} other={len(others)}")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps({
            "layout": args.layout, "netlist": args.netlist, "classes": totals, "cells": cells,
            "fill": {master: {"cells": count, "area_um2": round(total, 2)} for master, (count, total) in spacers.items()},
            "blocks": {master: {"cells": count, "area_um2": round(total, 2)} for master, (count, total) in blocks.items()},
            "missing_from_synthesis": dict(missing)}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3], sys.argv[4:])
        sys.exit(0)
    sys.exit(main())
