#!/usr/bin/env python3
"""Supply current density of a signoff run at 1.25 times peak power, against the derated DC limits of the technology LEF."""

import argparse
import csv
import json
import math
import os
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CELL_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# 70% of the DC limit, halved for a 125 C junction over fifteen years
DERATE = 0.7 * 0.5
PEAK_SCALE = 1.25
TOLERANCE_UM = 0.002
# the solver can join an array's outer cut row to a node just outside the array: 0.7 um below a
# 20-cut TopVia2 array was seen on the eight-channel top, so a via this near the nodes still carries them
VIA_REACH_UM = 1.0
BUCKET_UM = 10.0
# a feed point takes the grid nodes of its layer within a box of this half width, or else the nearest one
TAP_REACH_UM = 2.5
TAP_SEARCH_UM = 20.0


def extract(layout, out, nets, lefs):
    """Runs under openroad -python: the supply shapes and vias of each net as JSON."""
    import odb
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

    def um(value):
        return value / dbu

    def rect(layer, x0, y0, x1, y1, kind="grid"):
        return [layer, kind, um(min(x0, x1)), um(min(y0, y1)), um(max(x0, x1)), um(max(y0, y1))]

    facts = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            facts[name] = None
            continue
        shapes, vias = [], []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shapes.append(rect(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                origin_x, origin_y = box.getViaXY()
                cuts, cut_layer = 0, None
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is None:
                        continue
                    if layer.getType() == "CUT":
                        cuts += 1
                        cut_layer = layer.getName()
                    else:
                        shapes.append(rect(layer.getName(), origin_x + part.xMin(), origin_y + part.yMin(),
                                           origin_x + part.xMax(), origin_y + part.yMax()))
                vias.append([cut_layer, cuts, *rect(None, box.xMin(), box.yMin(), box.xMax(), box.yMax())[2:]])
        pins = []
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    shapes.append(rect(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    pins.append(rect(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())[:1] +
                                rect(None, box.xMin(), box.yMin(), box.xMax(), box.yMax())[2:])
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            kind = "macro" if iterm.getInst().getMaster().isBlock() else "cell"
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    shapes.append(rect(layer.getName(), corners[0].x(), corners[0].y(), corners[1].x(), corners[1].y(), kind))
        facts[name] = {"shapes": shapes, "vias": vias, "pins": pins}
    Path(out).write_text(json.dumps(facts))


def read_layout(layout, nets, lefs):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "shapes.json"
        command = ["openroad", "-python", "-threads", "1", "-exit", __file__, "--extract", str(layout), str(out), ",".join(nets), *lefs]
        run = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        if run.returncode or not out.exists():
            raise RuntimeError(f"openroad could not read {layout}: {(run.stderr.strip() or run.stdout.strip())[-400:]}")
        return json.loads(out.read_text())


def read_tech_lef(path):
    """Layer order, type, minimum width and DC current density of the technology LEF.

    The kit states a cut layer's figure per cut (Via1 0.4 mA) and a routing layer's per um of width."""
    layers = {}
    order = []
    current = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if words[0] == "LAYER" and current is None and len(words) == 2:
            current = {"name": words[1], "type": None, "dc": None, "width": None}
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
            layers[current["name"]] = current
            order.append(current["name"])
            current = None
        elif words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" and current["width"] is None:
            current["width"] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) >= 4 and words[1] == "AVERAGE" and words[3] == ";":
                current["dc"] = float(words[2])
            else:
                # a width table would need the segment's width class; none is expected in this kit
                raise ValueError(f"{path}: DCCURRENTDENSITY of {current['name']} is not a single value: {line}")
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = {}
    for below, above in zip(routing, routing[1:]):
        between = order[order.index(below) + 1:order.index(above)]
        found = [name for name in between if layers[name]["type"] == "CUT"]
        if len(found) == 1:
            cuts[(below, above)] = found[0]
    return layers, cuts


def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                amperes = float(row[6])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed row {','.join(row)}") from None
            if not (first[0] and second[0]) or not math.isfinite(amperes):
                raise ValueError(f"{path}:{number}: unparsed row {','.join(row)}")
            rows.append((first, second, abs(amperes)))
    return rows


def read_taps(config):
    """power.sources of a signoff configuration and the files that it includes."""
    config = Path(config)
    root = config.resolve().parent.parent
    pending = [config]
    taps = []
    while pending:
        path = pending.pop(0)
        data = tomllib.loads(path.read_text())
        for net, points in data.get("power", {}).get("sources", {}).items():
            for layer, x, y in points:
                taps.append((net, layer, float(x), float(y)))
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(root / name)
    return taps


class Index:
    """Rectangles of one layer, bucketed on a square grid."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, item, box):
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.buckets[(i, j)].append(item)

    def near(self, x0, y0, x1, y1):
        found = []
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                found.extend(self.buckets.get((i, j), ()))
        return found


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def touches(first, second):
    return (first[0] <= second[2] + TOLERANCE_UM and second[0] <= first[2] + TOLERANCE_UM
            and first[1] <= second[3] + TOLERANCE_UM and second[1] <= first[3] + TOLERANCE_UM)


class Grid:
    def __init__(self, facts):
        self.shapes = defaultdict(Index)
        self.vias = defaultdict(Index)
        for layer, kind, *box in facts["shapes"]:
            self.shapes[layer].add((*box, kind), box)
        for cut_layer, cuts, *box in facts["vias"]:
            self.vias[cut_layer].add((cuts, tuple(box)), box)

    def width(self, layer, first, second):
        """Drawn width of the metal that carries a segment, and whether that metal is only a standard cell's pin."""
        index = self.shapes.get(layer)
        if index is None:
            return None, None
        (x0, y0), (x1, y1) = first, second
        candidates = index.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        # shapes of one net on one layer are merged metal, so the widest that holds both nodes carries the
        # segment; one that passes from a shape into another is held to the narrower of the two
        both = [box for box in candidates if inside(box, x0, y0) and inside(box, x1, y1)]
        if both:
            options = [(narrow(box), box[4]) for box in both]
        else:
            at_first = [box for box in candidates if inside(box, x0, y0)]
            at_second = [box for box in candidates if inside(box, x1, y1)]
            options = [(min(narrow(a), narrow(b)), "cell" if a[4] == b[4] == "cell" else "grid")
                       for a in at_first for b in at_second if touches(a, b)]
        if not options:
            return None, None
        width = max(option[0] for option in options)
        kind = "cell" if all(option[1] == "cell" for option in options) else "wire"
        return width, kind

    def via(self, cut_layer, first, second):
        """The via that joins two nodes: the one nearest the rectangle they span, fewest cuts on a tie."""
        index = self.vias.get(cut_layer)
        if index is None:
            return None
        (x0, y0), (x1, y1) = first, second
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        best = None
        for cuts, box in index.near(*span):
            if not touches(box, span):
                continue
            contains = inside(box, x0, y0) + inside(box, x1, y1)
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            gap = math.hypot(max(span[0] - centre_x, 0, centre_x - span[2]), max(span[1] - centre_y, 0, centre_y - span[3]))
            key = (-contains, round(gap, 4), cuts)
            if best is None or key < best[0]:
                best = (key, cuts, box)
        if best is None:
            reach = (span[0] - VIA_REACH_UM, span[1] - VIA_REACH_UM, span[2] + VIA_REACH_UM, span[3] + VIA_REACH_UM)
            for cuts, box in index.near(*reach):
                edge_gap = math.hypot(max(box[0] - span[2], 0, span[0] - box[2]), max(box[1] - span[3], 0, span[1] - box[3]))
                if edge_gap > VIA_REACH_UM:
                    continue
                key = (round(edge_gap, 4), cuts)
                if best is None or key < best[0]:
                    best = (key, cuts, box)
        return None if best is None else (best[1], best[2])


def judge_net(net, rows, grid, layers, cuts_between, scale):
    """Every row of one net as an item: kind, layer, current, width or cuts, density, limit and ratio."""
    items, unmatched = [], []
    via_rows = defaultdict(list)
    for number, (first, second, amperes) in enumerate(rows):
        milliamperes = amperes * 1000.0 * scale
        if first[0] == second[0]:
            layer = first[0]
            if layer not in layers or layers[layer]["dc"] is None:
                raise ValueError(f"{net}: layer {layer} has no DCCURRENTDENSITY in the technology LEF")
            width, kind = grid.width(layer, first[1:], second[1:])
            if width is None or width <= 0:
                unmatched.append((first, second, "no drawn shape carries it"))
                continue
            limit = DERATE * layers[layer]["dc"]
            density = milliamperes / width
            items.append({"row": number, "net": net, "kind": kind, "layer": layer, "first": first, "second": second,
                          "current_ma": milliamperes, "size": width, "density": density, "limit": limit,
                          "ratio": density / limit})
            continue
        pair = (first[0], second[0]) if (first[0], second[0]) in cuts_between else (second[0], first[0])
        cut_layer = cuts_between.get(pair)
        if cut_layer is None:
            raise ValueError(f"{net}: no cut layer joins {first[0]} and {second[0]}")
        if layers[cut_layer]["dc"] is None:
            raise ValueError(f"{net}: layer {cut_layer} has no DCCURRENTDENSITY in the technology LEF")
        found = grid.via(cut_layer, first[1:], second[1:])
        if found is None or found[0] <= 0:
            unmatched.append((first, second, f"no {cut_layer} via joins the nodes"))
            continue
        via_rows[(cut_layer, *found)].append((number, first, second, milliamperes))

    # the solver splits a wide via array over several node pairs, so each pair is given its share of the cuts
    for (cut_layer, cuts, box), shares in via_rows.items():
        cuts_each = cuts / len(shares)
        for number, first, second, milliamperes in shares:
            limit = DERATE * layers[cut_layer]["dc"]
            density = milliamperes / cuts_each
            items.append({"row": number, "net": net, "kind": "via", "layer": cut_layer, "first": first, "second": second,
                          "current_ma": milliamperes, "size": cuts_each, "density": density, "limit": limit,
                          "ratio": density / limit})
    return items, unmatched


def judge_tap(tap, rows, items_by_row, scale):
    """Current into the grid at one feed point, and the worst item that leaves its nodes."""
    net, layer, box = tap
    nodes = {(node[1], node[2]) for first, second, _ in rows for node in (first, second) if node[0] == layer}
    if not nodes:
        return None
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distance = {node: math.hypot(node[0] - x, node[1] - y) for node in nodes}
    nearest = min(distance, key=distance.get)
    fed = {node for node in nodes if inside(box, *node)} or {nearest}
    if min(distance[node] for node in fed) > TAP_SEARCH_UM:
        return None
    total, worst = 0.0, None
    for number, (first, second, amperes) in enumerate(rows):
        ends = [node[0] == layer and (node[1], node[2]) in fed for node in (first, second)]
        if sum(ends) != 1:
            continue
        total += amperes * 1000.0 * scale
        item = items_by_row.get(number)
        if item is not None and (worst is None or item["ratio"] > worst["ratio"]):
            worst = item
    return {"net": net, "layer": layer, "x": x, "y": y, "nodes": sorted(fed), "current_ma": total, "worst": worst}


def describe(node):
    return f"{node[0]} ({node[1]:.3f}, {node[2]:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a signoff output folder (signoff run ... --out RUN)")
    parser.add_argument("--config", help="signoff configuration whose power.sources are the supply taps")
    parser.add_argument("--tap", nargs=4, action="append", default=[], metavar=("NET", "LAYER", "X", "Y"),
                        help="a supply tap in um, in place of or beside --config")
    parser.add_argument("--taps-from-pins", action="store_true", help="the supplies' block pins are the taps, where signoff fed the grid over them")
    parser.add_argument("--no-taps", action="store_true", help="the level is fed over its block pins and has no taps")
    parser.add_argument("--layout", help="database or DEF of the run (default RUN/layout/final.odb)")
    parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    parser.add_argument("--extra-lef", nargs="*", default=[], help="further LEF files for a DEF layout")
    parser.add_argument("--scale", type=float, default=PEAK_SCALE, help="factor on signoff's currents")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--report", help="report file (default RUN/em.rpt)")
    args = parser.parse_args()

    run = Path(args.run)
    report = Path(args.report) if args.report else run / "em.rpt"
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(passed, reason=""):
        say(f"EM {'PASS' if passed else 'FAIL'}{': ' + reason if reason else ''}")
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        return 0 if passed else 1

    say(f"supply current density of {run} at {args.scale:g} times signoff's power")

    # limits
    try:
        layers, cuts_between = read_tech_lef(args.lef)
    except (OSError, ValueError) as error:
        return finish(False, f"technology LEF: {error}")
    say(f"limit: {DERATE:.2f} of DCCURRENTDENSITY in {args.lef}, read as mA/um on routing layers and mA per cut on cut layers")
    say("")
    say(f"{'layer':<11}{'DC limit':>10}{'derated':>10}  unit")
    for name, layer in layers.items():
        if layer["dc"] is not None:
            unit = "mA/cut" if layer["type"] == "CUT" else "mA/um"
            say(f"{name:<11}{layer['dc']:>10.3f}{DERATE * layer['dc']:>10.3f}  {unit}")
    say("")

    # currents
    files = sorted((run / "ir").glob("*.current.csv"))
    if not files:
        return finish(False, f"no supply current file in {run / 'ir'}")
    currents = {}
    try:
        for path in files:
            currents[path.name.removesuffix(".current.csv")] = read_currents(path)
    except (OSError, ValueError) as error:
        return finish(False, str(error))
    for net, rows in currents.items():
        if not rows:
            return finish(False, f"{net}: the current file has no rows")

    # taps
    points = [(net, layer, float(x), float(y)) for net, layer, x, y in args.tap]
    if args.config:
        try:
            points += read_taps(args.config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            return finish(False, f"configuration {args.config}: {error}")
    if not points and not args.no_taps and not args.taps_from_pins:
        return finish(False, "no supply taps: give --config with power.sources, --tap, --taps-from-pins, "
                             "or --no-taps for a level fed over its pins")
    for net, *_ in points:
        if net not in currents:
            return finish(False, f"tap on {net}, which has no current file in {run / 'ir'}")
    taps = [(net, layer, (x - TAP_REACH_UM, y - TAP_REACH_UM, x + TAP_REACH_UM, y + TAP_REACH_UM))
            for net, layer, x, y in points]

    # shapes
    layout = Path(args.layout) if args.layout else run / "layout" / "final.odb"
    if not layout.exists():
        return finish(False, f"no layout {layout}")
    try:
        facts = read_layout(layout, list(currents), [args.lef, *args.extra_lef])
    except (RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        return finish(False, str(error))

    # with no sources the grid is fed over its block pins on their highest layer
    if args.taps_from_pins and not points:
        order = list(layers)
        for net in currents:
            pins = facts.get(net, {}).get("pins", []) if facts.get(net) else []
            if not pins:
                return finish(False, f"{net} has no block pins to feed it")
            highest = max((pin[0] for pin in pins), key=order.index)
            taps += [(net, highest, tuple(pin[1:])) for pin in pins if pin[0] == highest]

    # segments and vias
    items, unmatched, by_net = [], [], {}
    items_by_row = {}
    for net, rows in currents.items():
        if facts.get(net) is None:
            return finish(False, f"net {net} is not in {layout}")
        try:
            judged, missed = judge_net(net, rows, Grid(facts[net]), layers, cuts_between, args.scale)
        except ValueError as error:
            return finish(False, str(error))
        items_by_row[net] = {item["row"]: item for item in judged}
        items += judged
        unmatched += [(net, *entry) for entry in missed]
        by_net[net] = judged

    grid_items = [item for item in items if item["kind"] != "cell"]
    cell_items = [item for item in items if item["kind"] == "cell"]
    say(f"{'net':<6}{'rows':>9}{'wires':>9}{'vias':>8}{'cell pins':>11}{'worst ratio':>13}  worst item")
    for net, judged in by_net.items():
        counted = [item for item in judged if item["kind"] != "cell"]
        worst = max(counted, key=lambda item: item["ratio"]) if counted else None
        counts = {kind: sum(item["kind"] == kind for item in judged) for kind in ("wire", "via", "cell")}
        say(f"{net:<6}{len(currents[net]):>9}{counts['wire']:>9}{counts['via']:>8}{counts['cell']:>11}"
            f"{worst['ratio'] if worst else 0:>13.3f}  {worst['layer'] + ' at ' + describe(worst['first']) if worst else '-'}")
    say("")

    # worst items
    columns = (f"{'rank':>4}  {'net':<5}{'kind':<6}{'layer':<10}{'from':<34}{'to':<34}"
               f"{'current':>9}{'size':>8}{'density':>9}{'limit':>8}{'ratio':>7}")

    def row(rank, item):
        return (f"{rank:>4}  {item['net']:<5}{item['kind']:<6}{item['layer']:<10}{describe(item['first']):<34}"
                f"{describe(item['second']):<34}{item['current_ma']:>9.4f}{item['size']:>8.3f}{item['density']:>9.4f}"
                f"{item['limit']:>8.3f}{item['ratio']:>7.3f}")

    ranked = sorted(grid_items, key=lambda item: item["ratio"], reverse=True)
    say(f"worst {min(args.worst, len(ranked))} of {len(ranked)} grid wires and vias "
        f"(current in mA, size as width in um or cuts, density in mA/um or mA per cut)")
    say(columns)
    for rank, item in enumerate(ranked[:args.worst], start=1):
        say(row(rank, item))
    say("")

    say("worst item on each layer")
    say(columns)
    by_layer = {}
    for item in ranked:
        by_layer.setdefault(item["layer"], item)
    for layer in [name for name in layers if name in by_layer]:
        say(row("-", by_layer[layer]))
    say("")

    # the solver puts each cell's whole current into one node of its pin, so the density in the
    # pin's own fingers is overstated and is listed apart; the cell's metal is the library's to rate
    cell_ranked = sorted(cell_items, key=lambda item: item["ratio"], reverse=True)
    if cell_ranked:
        say(f"worst 5 of {len(cell_ranked)} segments inside standard-cell supply pins, not judged")
        say(columns)
        for rank, item in enumerate(cell_ranked[:5], start=1):
            say(row(rank, item))
        say("")

    # taps
    failed_taps = []
    if taps:
        say("supply taps (current into the grid at the tap, and the worst item leaving its node)")
        say(f"{'net':<6}{'layer':<11}{'x':>9}{'y':>9}{'current':>10}{'share':>8}  {'worst layer':<11}{'density':>9}{'limit':>8}{'ratio':>7}")
        results = []
        for tap in taps:
            net, layer, box = tap
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            result = judge_tap(tap, currents[net], items_by_row[net], args.scale)
            if result is None or result["worst"] is None:
                failed_taps.append(f"{net} {layer} ({x:g}, {y:g})")
                say(f"{net:<6}{layer:<11}{x:>9.2f}{y:>9.2f}  no grid node of {layer} within {TAP_SEARCH_UM:g} um")
                continue
            results.append(result)
        for result in results:
            rail = sum(other["current_ma"] for other in results if other["net"] == result["net"])
            worst = result["worst"]
            say(f"{result['net']:<6}{result['layer']:<11}{result['x']:>9.2f}{result['y']:>9.2f}{result['current_ma']:>10.3f}"
                f"{100.0 * result['current_ma'] / rail if rail else 0:>7.1f}%  {worst['layer']:<11}{worst['density']:>9.4f}"
                f"{worst['limit']:>8.3f}{worst['ratio']:>7.3f}")
        for net in sorted({result["net"] for result in results}):
            rail = sum(result["current_ma"] for result in results if result["net"] == net)
            say(f"{net}: {rail:.3f} mA over {sum(result['net'] == net for result in results)} taps")
        say("")
    else:
        say("supply taps: none, the level is fed over its block pins")
        say("")

    # unmatched rows
    if unmatched:
        say(f"{len(unmatched)} rows match no drawn shape or via, for example:")
        for net, first, second, why in unmatched[:10]:
            say(f"  {net} {describe(first)} to {describe(second)}: {why}")
        say("")

    over = [item for item in grid_items if item["ratio"] > 1.0]
    worst_ratio = ranked[0]["ratio"] if ranked else 0.0
    cell_ratio = cell_ranked[0]["ratio"] if cell_ranked else 0.0
    say(f"figures: em_worst_ratio={worst_ratio:.4f} em_items={len(grid_items)} em_items_over_limit={len(over)} "
        f"em_unmatched_rows={len(unmatched)} em_cell_pin_worst_ratio={cell_ratio:.4f}")
    if not ranked:
        return finish(False, "no grid wire or via was judged")
    if over:
        return finish(False, f"{len(over)} items over the limit, worst {ranked[0]['layer']} at {describe(ranked[0]['first'])} "
                             f"with {ranked[0]['density']:.4f} against {ranked[0]['limit']:.3f}")
    if unmatched:
        return finish(False, f"{len(unmatched)} rows that match no drawn shape or via")
    if failed_taps:
        return finish(False, f"no grid node at the taps {', '.join(failed_taps)}")
    return finish(True)


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3], sys.argv[4].split(","), sys.argv[5:])
        sys.exit(0)
    sys.exit(main())
