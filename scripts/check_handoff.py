#!/usr/bin/env python3
"""Checks a level's hand-off views and writes their manifest."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lane_view_limits import LibertyError, parse, read_pins


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


CORNER_ORDER = ("fast", "typ", "slow")


def clock_to_output(path):
    """Largest clock-to-output delay (ns) of a Liberty view: every cell_rise and cell_fall value of the
    timing groups of type rising_edge. Raises ValueError if the view has no such value."""
    text = path.read_text()
    largest = None
    for start in (match.end() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text)):
        depth, end = 1, start
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        if not re.search(r"timing_type\s*:\s*\"?rising_edge\"?\s*;", body):
            continue
        for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{([^}]*)\}", body):
            values = re.search(r"values\s*\(([^)]*)\)", table.group(1))
            if not values:
                raise ValueError(f"{path.name}: a clock-to-output table without values")
            for token in re.split(r"[\s,\"\\\\]+", values.group(1)):
                if not token:
                    continue
                try:
                    number = float(token)
                except ValueError:
                    raise ValueError(f"{path.name}: unparsed clock-to-output value {token!r}") from None
                largest = number if largest is None else max(largest, number)
    if largest is None:
        raise ValueError(f"{path.name}: no clock-to-output arc (timing_type rising_edge) read")
    return largest


def pin_limit_problems(path, supplies, shown=5):
    """A problem for each kind of pin limit that a Liberty view leaves out, naming the first few pins."""
    try:
        pins, problems = read_pins(parse(path.read_text()))
    except LibertyError as error:
        return [f"{path.name}: {error}"]
    problems = [f"{path.name}: {problem}" for problem in problems]
    if not pins:
        problems.append(f"{path.name}: no pin read")
    for direction, attribute in (("input", "max_transition"), ("output", "max_capacitance")):
        checked = [pin for pin in pins if pin.direction == direction and pin.name not in supplies]
        missing = [pin.name for pin in checked if not pin.carries(attribute)]
        if missing:
            listed = ", ".join(missing[:shown]) + (f" and {len(missing) - shown} more" if len(missing) > shown else "")
            problems.append(f"{path.name}: {len(missing)} of {len(checked)} {direction} pins without {attribute} "
                            f"({listed})")
    return problems


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("views", nargs="+", help="file names in the folder, exactly one of them a GDS")
    parser.add_argument("--signoff-report", type=Path, required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--signed-gds", required=True, help="the GDS as the sign-off report names it")
    parser.add_argument("--sdc", action="append", default=[],
                        help="a mode's source SDC, handed off under its own name or as SOURCE=VIEW under the view's")
    parser.add_argument("--pin-limits", action="store_true",
                        help="timing views must carry max_transition on inputs and max_capacitance on outputs")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="pins that --pin-limits leaves out")
    args = parser.parse_args()
    problems = []

    # every view present and not empty
    for name in args.views:
        path = args.folder / name
        if not path.is_file():
            problems.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: empty")

    # the GDS is the one that sign-off checked
    gds = [name for name in args.views if name.endswith(".gds")]
    verdict = None
    if len(gds) != 1:
        problems.append(f"{len(gds)} GDS files among the views, not one")
    elif not args.signoff_report.is_file():
        problems.append(f"{args.signoff_report}: missing")
    else:
        report = json.loads(args.signoff_report.read_text())
        verdict = report.get("verdict")
        signed = report.get("inputs", {}).get(args.signed_gds)
        if signed is None:
            problems.append(f"{args.signoff_report} names no input {args.signed_gds}")
        elif (args.folder / gds[0]).is_file() and sha256(args.folder / gds[0]) != signed:
            problems.append(f"{gds[0]} is not the GDS that sign-off checked ({args.signed_gds}, {signed[:12]})")

    # the timing views differ by corner: each is written in a session with its corner alone, and a view
    # written with several corners loaded takes the slow corner's clock-to-output at the fast corner too,
    # which hides hold misses at the level above
    corner_views = {}
    for name in args.views:
        match = re.fullmatch(r".*_(fast|typ|slow)\.lib", name)
        if match and (args.folder / name).is_file():
            try:
                corner_views[match.group(1)] = clock_to_output(args.folder / name)
            except ValueError as error:
                problems.append(str(error))
    present = [corner for corner in CORNER_ORDER if corner in corner_views]
    for faster, slower in zip(present, present[1:]):
        if not corner_views[faster] < corner_views[slower]:
            problems.append(f"clock-to-output at {faster} ({corner_views[faster]:.4f} ns) is not below "
                            f"{slower} ({corner_views[slower]:.4f} ns): a view mixes corners")

    # pin limits, without which the level above cannot judge this level's pins
    limited = []
    if args.pin_limits:
        limited = [name for name in args.views
                   if re.fullmatch(r".*_(fast|typ|slow)\.lib", name) and (args.folder / name).is_file()]
        if not limited:
            problems.append("no timing view to check for pin limits")
        for name in limited:
            problems += pin_limit_problems(args.folder / name, set(args.supply))

    # every comment of the source constraints, the exceptions' reasons among them, handed on
    for given in args.sdc:
        source, _, view_name = given.partition("=")
        source = Path(source)
        view = args.folder / (view_name or source.name)
        if not source.is_file() or not view.is_file():
            problems.append(f"{source.name}: no source or no view to compare")
            continue
        kept = {line.strip() for line in view.read_text().splitlines()}
        for number, line in enumerate(source.read_text().splitlines(), 1):
            if line.strip().startswith("#") and line.strip() not in kept:
                problems.append(f"{view.name}: comment at line {number} of {source} is lost")

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    except (OSError, RuntimeError) as error:
        problems.append(f"no commit to record: {error}")

    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {problem}")
        return 1

    manifest = {
        "commit": commit,
        "tree": f"dirty, differs from the commit in {', '.join(changed)}" if changed else "clean",
        "signoff": {"report": str(args.signoff_report), "verdict": verdict, "gds": args.signed_gds},
        "clock_to_output_ns": {corner: corner_views[corner] for corner in present},
        "files": {name: {"sha256": sha256(args.folder / name), "bytes": (args.folder / name).stat().st_size}
                  for name in args.views},
    }
    (args.folder / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    order = " < ".join(f"{corner} {corner_views[corner]:.3f}" for corner in present)
    print(f"HANDOFF PASS {len(args.views)} views in {args.folder}, commit {commit[:12]}, tree {'dirty' if changed else 'clean'}"
          + (f", clock-to-output ns {order}" if order else "")
          + (f", pin limits in {len(limited)} timing views" if limited else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
