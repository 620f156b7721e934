#!/usr/bin/env python3
"""Average current of the clock trunk nets, from their extracted capacitance, against the derated DC limit of their drawn wires,
and the layers of the trunk's arms against the flow settings' trunk_layers."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_em import DERATE, PEAK_SCALE, TECH_LEF, CELL_LEF, read_tech_lef
from check_floorplan import read_settings

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# the fast corner's 1.32 V is the highest supply of the corners, and the charge moved per cycle grows with it
SUPPLY_V = 1.32
FREQUENCY_HZ = 1.0 / 8.474e-9
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}
# the tree stage names the nets from the root's arm buffers to the tap buffers clk_arm_north and clk_arm_south
ARM_PATTERNS = ["clk_arm_*"]
# one database unit, below which a length is rounding
LENGTH_TOLERANCE_UM = 0.001


def extract(layout, out, names, patterns, lane_master, lane_pin, lefs):
    """Runs under openroad -python: each trunk net's pins, drawn segments and vias as JSON."""
    from openroad import Design, Tech
    import odb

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
    problems = []

    # global-routing cell pitch, which bounds the guides at each pin
    grid = block.getGCellGrid()
    pitches = []
    for lines in ((grid.getGridX(), grid.getGridY()) if grid is not None else ()):
        steps = [second - first for first, second in zip(lines, lines[1:])]
        if steps:
            pitches.append(max(set(steps), key=steps.count) / dbu)

    # the trunk: from each lane's clock pin back through its buffers to the port
    nets = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            problems.append(f"no net {name}")
        else:
            nets.append(net)
    if patterns:
        nets += [net for net in block.getNets() if any(fnmatch.fnmatchcase(net.getName(), pattern) for pattern in patterns)
                 and net.getName() not in names]
    if not names and not patterns:
        lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == lane_master]
        if not lanes:
            problems.append(f"no instance of {lane_master}")
        for lane in lanes:
            iterm = lane.findITerm(lane_pin)
            net = iterm.getNet() if iterm else None
            while net is not None:
                if net.getName() not in [known.getName() for known in nets]:
                    nets.append(net)
                driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
                if driver is None:
                    break
                inputs = [term for term in driver.getInst().getITerms()
                          if term.isInputSignal() and term.getNet() is not None and term.getSigType() != "POWER"]
                net = inputs[0].getNet() if len(inputs) == 1 else None
                if len(inputs) != 1:
                    problems.append(f"{driver.getInst().getName()} drives the trunk but has {len(inputs)} signal inputs")

    facts = {"nets": [], "problems": problems, "grid_pitch": max(pitches) if pitches else None}
    for net in nets:
        entry = {"name": net.getName(), "ndr": net.getNonDefaultRule().getName() if net.getNonDefaultRule() else None,
                 "loads": [], "driver": None, "segments": [], "vias": [], "pin_boxes": []}
        for term in net.getITerms():
            pin = [term.getInst().getName(), term.getInst().getMaster().getName(), term.getMTerm().getName()]
            box = term.getBBox()
            entry["pin_boxes"].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
            if term.isOutputSignal():
                entry["driver"] = pin
            else:
                entry["loads"].append(pin)
        for term in net.getBTerms():
            box = term.getBBox()
            entry["pin_boxes"].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
            if term.getIoType() == "INPUT":
                entry["driver"] = ["PIN", None, term.getName()]
            else:
                entry["loads"].append(["PIN", None, term.getName()])
        wire = net.getWire()
        if wire is None:
            entry["unrouted"] = True
            facts["nets"].append(entry)
            continue
        ndr = net.getNonDefaultRule()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer, width, ruled, last = None, None, False, None
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                width, ruled, last = layer.getWidth(), False, None
            elif code == odb.dbWireDecoder.RULE:
                width, ruled = decoder.getRule().getWidth(), True
            elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None and tuple(point[:2]) != tuple(last[:2]):
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    entry["segments"].append([layer.getName(), width / dbu, length / dbu, last[0] / dbu, last[1] / dbu,
                                              point[0] / dbu, point[1] / dbu])
                last = point
            elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if code == odb.dbWireDecoder.VIA else decoder.getTechVia()
                cuts = [box.getTechLayer().getName() for box in via.getBoxes()
                        if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
                where = last if last is not None else (0, 0)
                entry["vias"].append([cuts[0] if cuts else None, len(cuts), via.getName(), where[0] / dbu, where[1] / dbu])
                # the path goes on in the via's other layer, at that layer's width of the same rule
                layer = decoder.getLayer()
                width = layer.getWidth()
                if ruled and ndr is not None and ndr.getLayerRule(layer) is not None:
                    width = ndr.getLayerRule(layer).getWidth()
        facts["nets"].append(entry)
    Path(out).write_text(json.dumps(facts))


def read_layout(layout, names, patterns, lane_master, lane_pin, lefs):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "trunk.json"
        command = ["openroad", "-python", "-threads", "1", "-exit", __file__, "--extract", str(layout), str(out),
                   ",".join(names), ",".join(patterns), lane_master, lane_pin, *lefs]
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if run.returncode or not out.exists():
            raise RuntimeError(f"openroad could not read {layout}: {(run.stderr.strip() or run.stdout.strip())[-400:]}")
        return json.loads(out.read_text())


def plain(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total capacitance in farads of the wanted nets, from their *D_NET lines."""
    names, totals, scale = {}, {}, None
    wanted = {plain(name) for name in wanted}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise ValueError(f"{path}: unreadable {line.strip()}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] in ("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            if section == "map" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = plain(words[1])
            if words[0] == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"{path}: unparsed {line.strip()}")
                name = names.get(words[1], plain(words[1]))
                if name in wanted:
                    try:
                        totals[name] = float(words[2])
                    except ValueError:
                        raise ValueError(f"{path}: unparsed {line.strip()}") from None
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT")
    return {name: value * scale for name, value in totals.items()}


def read_liberty_caps(path):
    """Input pin capacitance in farads of every cell of a Liberty file, the largest of its figures."""
    caps, unit = {}, None
    depth, cell, pin, cell_depth, pin_depth = 0, None, None, None, None
    group = re.compile(r'^\s*(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    attribute = re.compile(r"^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE+]+)\s*;")
    load_unit = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if unit is None and (found := load_unit.search(line)):
                unit = float(found[1]) * UNITS[found[2].upper()]
            if found := group.match(line):
                if found[1] == "cell":
                    cell, cell_depth = found[2], depth
                elif cell is not None:
                    pin, pin_depth = found[2], depth
            elif pin is not None and depth == pin_depth + 1 and (found := attribute.match(line)):
                key = (cell, pin)
                caps[key] = max(caps.get(key, 0.0), float(found[2]))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if unit is None:
        raise ValueError(f"{path}: no capacitive_load_unit")
    return {key: value * unit for key, value in caps.items()}


def stub_length(segment, boxes, radius):
    """Length of an axis-parallel segment that lies within radius of any of the boxes."""
    x0, y0, x1, y1 = segment
    if x0 != x1 and y0 != y1:
        return 0.0
    along_x = y0 == y1
    start, end = sorted((x0, x1) if along_x else (y0, y1))
    spans = []
    for left, bottom, right, top in boxes:
        low, high, across_low, across_high = (left, right, bottom, top) if along_x else (bottom, top, left, right)
        across = y0 if along_x else x0
        if across_low - radius <= across <= across_high + radius:
            low, high = max(start, low - radius), min(end, high + radius)
            if high > low:
                spans.append((low, high))
    covered, reach = 0.0, start
    for low, high in sorted(spans):
        if high > reach:
            covered += high - max(low, reach)
            reach = high
    return covered


def arm_layers(nets, trunk_layers, arm_patterns, radius):
    """Drawn length of every trunk net on each layer and, for the arms, the part off the trunk layers beyond the pin stubs."""
    rows, problems = [], []
    arms = {plain(entry["name"]) for entry in nets if any(fnmatch.fnmatchcase(plain(entry["name"]), pattern) for pattern in arm_patterns)}
    if not arms:
        problems.append(f"no trunk net is an arm ({', '.join(arm_patterns)})")
    for entry in nets:
        name = plain(entry["name"])
        judged = name in arms
        drawn, beyond, longest = {}, {}, {}
        for layer, width, length, x0, y0, x1, y1 in entry["segments"]:
            drawn[layer] = drawn.get(layer, 0.0) + length
            if judged and layer not in trunk_layers:
                outside = max(length - stub_length((x0, y0, x1, y1), entry["pin_boxes"], radius), 0.0)
                beyond[layer] = beyond.get(layer, 0.0) + outside
                if outside > longest.get(layer, (0.0,))[0]:
                    longest[layer] = (outside, x0, y0, x1, y1)
        for layer in sorted(drawn, key=lambda layer: (layer not in trunk_layers, layer)):
            rows.append((name, layer, drawn[layer], beyond.get(layer, 0.0) if judged else None))
        if not judged:
            continue
        if entry.get("unrouted") or not entry["segments"]:
            problems.append(f"{name} has no routed segment")
        elif not any(layer in trunk_layers for layer in drawn):
            problems.append(f"{name} has no wire on {' or '.join(trunk_layers)}")
        for layer, length in sorted(beyond.items()):
            if length > LENGTH_TOLERANCE_UM:
                _, x0, y0, x1, y1 = longest[layer]
                problems.append(f"{name}: {length:,.2f} um on {layer} beyond the pin stubs, "
                                f"the longest piece on the segment ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    return rows, problems


def run_settings(run):
    """The flow settings of the level that a signoff run judged, found by the run's configuration name."""
    name = run.name
    try:
        name = json.loads((run / "report.json").read_text())["name"]
    except (OSError, ValueError, KeyError, TypeError):
        pass
    return ROOT / "flow" / name / "settings.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", help="signoff output folder of the top; gives the layout and the slow corner's SPEF")
    parser.add_argument("--layout", help="database or DEF (default RUN/layout/final.odb)")
    parser.add_argument("--spef", help="extracted SPEF (default RUN/parasitics/slow_1p08V_125C.spef, the largest capacitance)")
    parser.add_argument("--nets", nargs="*", default=[], help="trunk nets by name")
    parser.add_argument("--pattern", nargs="*", default=[], help="trunk nets by glob pattern")
    parser.add_argument("--lane-master", default="sondrio_lane", help="block whose clock pins end the trunk, when no net is named")
    parser.add_argument("--lane-pin", default="clk")
    parser.add_argument("--liberty", nargs="*",
                        help="Liberty files for the load pins' capacitance (default the fast cell library and the lane's "
                             "fast view, build/sondrio_lane/views/sondrio_lane_fast.lib)")
    parser.add_argument("--lane-liberty", help="the lane's fast view, in place of the default one or beside --liberty, "
                                               "for example build/sondrio_lane_x8/views/sondrio_lane_fast.lib")
    parser.add_argument("--volts", type=float, default=SUPPLY_V)
    parser.add_argument("--frequency", type=float, default=FREQUENCY_HZ, help="clock frequency in Hz")
    parser.add_argument("--scale", type=float, default=PEAK_SCALE)
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--extra-lef", nargs="*", default=[str(CELL_LEF)], help="further LEF files for a DEF layout")
    parser.add_argument("--settings", help="flow settings whose trunk_layers the arms are held to (default "
                                           "flow/NAME/settings.tcl of the run's configuration; a level without "
                                           "trunk_layers there is not held to layers)")
    parser.add_argument("--arms", nargs="*", default=ARM_PATTERNS, help="trunk nets held to the trunk layers, by glob pattern")
    parser.add_argument("--stub-radius", type=float,
                        help="reach of a pin stub around each pin of an arm in um (default the layout's global-routing cell)")
    parser.add_argument("--report", help="report file (default RUN/trunk.rpt, or trunk.rpt)")
    args = parser.parse_args()
    if args.liberty is None:
        args.liberty = [str(CELL_LIBERTY), args.lane_liberty or str(ROOT / "build/sondrio_lane/views/sondrio_lane_fast.lib")]
    elif args.lane_liberty:
        args.liberty.append(args.lane_liberty)

    run = Path(args.run) if args.run else None
    report = Path(args.report) if args.report else (run / "trunk.rpt" if run else Path("trunk.rpt"))
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(passed, reason=""):
        say(f"TRUNK {'PASS' if passed else 'FAIL'}{': ' + reason if reason else ''}")
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        return 0 if passed else 1

    layout = Path(args.layout) if args.layout else (run / "layout/final.odb" if run else None)
    spef = Path(args.spef) if args.spef else (run / "parasitics/slow_1p08V_125C.spef" if run else None)
    if layout is None or spef is None:
        return finish(False, "give --run, or --layout and --spef")
    for label, path in (("layout", layout), ("SPEF", spef)):
        if not path.is_file():
            return finish(False, f"no {label} {path}")

    # planned trunk layers
    settings = Path(args.settings) if args.settings else (run_settings(run) if run else None)
    trunk_layers = None
    if settings is not None:
        if not settings.is_file():
            return finish(False, f"no flow settings {settings}")
        trunk_layers = read_settings(settings).get("trunk_layers")
        if isinstance(trunk_layers, str):
            trunk_layers = [trunk_layers]
        if args.settings and not trunk_layers:
            return finish(False, f"{settings} gives no trunk_layers")

    try:
        layers, _ = read_tech_lef(args.lef)
    except (OSError, ValueError) as error:
        return finish(False, f"technology LEF: {error}")
    unknown = [layer for layer in trunk_layers or [] if layer not in layers]
    if unknown:
        return finish(False, f"trunk layers {', '.join(unknown)} of {settings} are not in {args.lef}")
    try:
        facts = read_layout(layout, args.nets, args.pattern, args.lane_master, args.lane_pin, [args.lef, *args.extra_lef])
    except (RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        return finish(False, str(error))
    if facts["problems"]:
        return finish(False, "; ".join(facts["problems"]))
    if not facts["nets"]:
        return finish(False, "no trunk net found")

    try:
        wire_caps = read_spef(spef, [entry["name"] for entry in facts["nets"]])
        pin_caps = {}
        for path in args.liberty:
            for key, value in read_liberty_caps(path).items():
                pin_caps[key] = max(pin_caps.get(key, 0.0), value)
    except (OSError, ValueError) as error:
        return finish(False, str(error))

    say(f"clock trunk current at {args.volts:g} V, {args.frequency / 1e6:.2f} MHz and {args.scale:g} times, I = C V f")
    say(f"C is the SPEF's *D_NET total ({spef}) plus the Liberty capacitance of every load pin; the driver's own pin is left out.")
    say("Every segment and via is taken to carry the whole net's current, which holds next to the driver.")
    say(f"limit: {DERATE:.2f} of DCCURRENTDENSITY times the drawn width, or per cut")
    say("")
    say(f"{'net':<28}{'rule':<12}{'wire pF':>9}{'pins pF':>9}{'C pF':>9}{'I mA':>9}  "
        f"{'narrowest segment':<20}{'limit mA':>10}{'ratio':>7}  {'worst via':<16}{'limit mA':>10}{'ratio':>7}{'margin':>8}")

    problems, worst_ratio = [], 0.0
    for entry in facts["nets"]:
        name = plain(entry["name"])
        if entry.get("unrouted") or not entry["segments"]:
            problems.append(f"{name} has no routed segment")
            continue
        if name not in wire_caps:
            problems.append(f"{name} has no *D_NET in {spef}")
            continue
        pins = 0.0
        for instance, master, pin in entry["loads"]:
            if instance == "PIN":
                continue
            if (master, pin) not in pin_caps:
                problems.append(f"{name}: no Liberty capacitance for {master}/{pin} ({instance})")
                continue
            pins += pin_caps[(master, pin)]
        total = wire_caps[name] + pins
        milliamperes = total * args.volts * args.frequency * args.scale * 1000.0

        # every segment against its layer's limit at its drawn width, and every via per cut
        segments, vias = [], []
        for layer, width, length, x, y, *_ in entry["segments"]:
            if layer not in layers or layers[layer]["dc"] is None:
                problems.append(f"{name}: layer {layer} has no DCCURRENTDENSITY")
                continue
            limit = DERATE * layers[layer]["dc"] * width
            segments.append((milliamperes / limit, f"{layer} {width:.3f} um", limit, x, y))
        for cut_layer, cuts, via_name, x, y in entry["vias"]:
            if cut_layer not in layers or layers[cut_layer]["dc"] is None or cuts == 0:
                problems.append(f"{name}: via {via_name} has no rated cut layer")
                continue
            limit = DERATE * layers[cut_layer]["dc"] * cuts
            vias.append((milliamperes / limit, f"{cut_layer} {cuts} cuts", limit, x, y))
        if not segments:
            continue
        narrowest = max(segments)
        via = max(vias) if vias else None
        ratio = max(narrowest[0], via[0] if via else 0.0)
        worst_ratio = max(worst_ratio, ratio)
        via_text = f"{via[1]:<16}{via[2]:>10.4f}{via[0]:>7.3f}" if via else f"{'-':<16}{'':>17}"
        say(f"{name:<28}{entry['ndr'] or '-':<12}{wire_caps[name] * 1e12:>9.4f}{pins * 1e12:>9.4f}{total * 1e12:>9.4f}"
            f"{milliamperes:>9.4f}  {narrowest[1]:<20}{narrowest[2]:>10.4f}{narrowest[0]:>7.3f}  {via_text}"
            f"{100.0 * (1.0 - ratio):>7.1f}%")
        driver = "/".join(part for part in entry["driver"] if part) if entry["driver"] else "-"
        say(f"{'':<28}{len(entry['segments'])} segments, {len(entry['vias'])} vias, driver {driver}, "
            f"narrowest at ({narrowest[3]:.3f}, {narrowest[4]:.3f})")
        drawn = {}
        for layer, width, length, *_ in entry["segments"]:
            drawn[(layer, width)] = drawn.get((layer, width), 0.0) + length
        say(f"{'':<28}drawn: " + ", ".join(f"{layer} {width:.3f} um over {length:.1f} um"
                                            for (layer, width), length in sorted(drawn.items())))
        for worst in (narrowest, via):
            if worst and worst[0] > 1.0:
                problems.append(f"{name}: {milliamperes:.4f} mA over {worst[2]:.4f} mA on {worst[1]} at ({worst[3]:.3f}, {worst[4]:.3f})")

    # arm layers
    # an arm leaves its trunk layers only for the via stack and short wires at each pin; the routing and repair
    # stages guide the lower layers in the routing cell of each pin alone, so one cell's pitch is the stub's reach
    layer_problems, off_layers = [], 0.0
    say("")
    if settings is None:
        say("arm layers: not judged, neither --settings nor --run names the level's flow settings")
    elif trunk_layers is None:
        say(f"arm layers: not judged, {settings} plans no trunk_layers")
    else:
        radius = args.stub_radius if args.stub_radius is not None else facts.get("grid_pitch")
        if radius is None:
            layer_problems.append("the layout has no global-routing grid; give --stub-radius")
        else:
            rows, layer_problems = arm_layers(facts["nets"], trunk_layers, args.arms, radius)
            say(f"arm layers: {' and '.join(trunk_layers)} planned; arms are {', '.join(args.arms)}; wire on another layer "
                f"is a pin stub within {radius:.2f} um of a pin of its net")
            column = max([28] + [len(row[0]) + 2 for row in rows])
            say(f"{'net':<{column}}{'layer':<12}{'drawn um':>11}{'beyond stubs um':>17}")
            for name, layer, drawn, beyond in rows:
                outside = "-" if beyond is None else ("planned" if layer in trunk_layers else f"{beyond:,.2f}")
                say(f"{name:<{column}}{layer:<12}{drawn:>11,.2f}{outside:>17}")
                off_layers += beyond or 0.0

    say("")
    figures = f"figures: trunk_nets={len(facts['nets'])} trunk_worst_ratio={worst_ratio:.4f}"
    if trunk_layers is not None:
        figures += f" arm_off_layer_um={off_layers:.2f}"
    say(figures)
    say(f"{'PASS' if not problems else 'FAIL'}  current: worst ratio {worst_ratio:.4f} of the derated limit")
    for problem in problems:
        say(f"FAIL  {problem}")
    if trunk_layers is not None:
        planned = " and ".join(trunk_layers)
        say(f"FAIL  layers: arm wire off {planned} outside the pin stubs" if layer_problems
            else f"PASS  layers: every arm stays on {planned} outside its pin stubs")
        for problem in layer_problems:
            say(f"FAIL  {problem}")
    return finish(not problems and not layer_problems)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--extract":
        names, patterns = [part for part in sys.argv[4].split(",") if part], [part for part in sys.argv[5].split(",") if part]
        extract(sys.argv[2], sys.argv[3], names, patterns, sys.argv[6], sys.argv[7], sys.argv[8:])
        sys.exit(0)
    sys.exit(main())
