#!/usr/bin/env python3
"""Clock arrivals at the lane's port registers, as its timing views give them at each corner, against the
lane boundary budget."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUDGET = ROOT / "flow/sondrio_lane_x8/budget.tcl"
LEVEL = "sondrio_lane"
CORNERS = ("slow", "typ", "fast")
ENTRIES = {
    "inputs": ("boundary_input_registers_after_mean", "boundary_input_registers_spread"),
    "results": ("boundary_result_registers_from_mean", "boundary_result_registers_spread"),
}

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
SET_LIST = re.compile(r"\s*set\s+(\w+)\s+\{([^{}]*)\}\s*")
SET_VALUE = re.compile(r"\s*set\s+(\w+)\s+([^\s{}\[\]$;\"\\]+)\s*")
PORT_LINE = re.compile(r"\s*(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*")


def decimal(token):
    return Decimal(token) if NUMBER.fullmatch(token) else None


def read_lines(path, problems):
    try:
        return path.read_text().splitlines()
    except FileNotFoundError:
        problems.append(f"{path.name} is missing")
    except (OSError, UnicodeDecodeError) as error:
        problems.append(f"{path.name} cannot be read ({error})")
    return None


def unparsed(path, number, line):
    return f"{path.name} line {number} does not parse: {line.strip()[:60]!r}"


def read_budget(path, problems):
    entries = {}
    for number, line in enumerate(read_lines(path, problems) or [], 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        listed = SET_LIST.fullmatch(line)
        plain = SET_VALUE.fullmatch(line)
        if listed:
            words = listed[2].split()
            value = dict(zip(words[0::2], map(decimal, words[1::2])))
            if not words or len(words) % 2 or len(value) * 2 != len(words) or None in value.values():
                problems.append(unparsed(path, number, line))
                continue
            name = listed[1]
        elif plain:
            name, value = plain[1], plain[2]
        else:
            problems.append(unparsed(path, number, line))
            continue
        if name in entries:
            problems.append(f"{path.name} line {number} sets {name} a second time")
        entries[name] = value
    return entries


def budget_figures(entries, path, problems):
    """Each entry's figure by corner, None where the budget does not give a usable one."""
    figures = {}
    for name in (name for pair in ENTRIES.values() for name in pair):
        value = entries.get(name)
        figures[name] = dict.fromkeys(CORNERS)
        if value is None:
            problems.append(f"{path.name} has no {name}")
            continue
        if not isinstance(value, dict):
            problems.append(f"{path.name}: {name} is not a list of corners and figures")
            continue
        for corner in value:
            if corner not in CORNERS:
                problems.append(f"{path.name}: {name} gives corner {corner}, which the lane has no views for")
        for corner in CORNERS:
            if corner not in value:
                problems.append(f"{path.name}: {name} has no {corner} figure")
            elif value[corner] <= 0:
                problems.append(f"{path.name}: {name} {corner} figure {value[corner]} is not positive")
            else:
                figures[name][corner] = value[corner]
    return figures


def read_insertion(path, problems):
    lines = read_lines(path, problems)
    if lines is None:
        return None
    values = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        value = decimal(line.strip())
        if value is None:
            problems.append(unparsed(path, number, line))
        else:
            values.append(value)
    if len(values) != 1:
        problems.append(f"{path.name} holds {len(values)} numbers, not one")
        return None
    return values[0]


def read_port_insertion(path, problems):
    """Mean, earliest, latest and count of each group, and the groups whose figures are not usable."""
    lines = read_lines(path, problems)
    groups, bad = {}, set()
    if lines is None:
        return groups, set(ENTRIES)
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = PORT_LINE.fullmatch(line)
        values = [decimal(token) for token in found.groups()[1:4]] if found else [None]
        if not found or found[1] not in ENTRIES or None in values:
            problems.append(unparsed(path, number, line))
            continue
        group = found[1]
        if group in groups:
            problems.append(f"{path.name} line {number} gives {group} a second time")
            bad.add(group)
        mean, earliest, latest = values
        count = int(found[5])
        groups[group] = (mean, earliest, latest, count)
        if count == 0:
            problems.append(f"{path.name} line {number}: {group} counts no register")
            bad.add(group)
        if earliest > mean or mean > latest:
            problems.append(f"{path.name} line {number}: {group} mean {mean} lies outside "
                            f"its earliest {earliest} and latest {latest}")
            bad.add(group)
    for group in ENTRIES:
        if group not in groups:
            problems.append(f"{path.name} has no {group} line")
            bad.add(group)
    return groups, bad


def judge(group, corner, offset, spread, offset_limit, spread_limit):
    reasons = []
    where = f"{corner} {group}"
    if offset is not None and offset_limit is not None:
        if group == "inputs" and offset < 0:
            reasons.append(f"{where}: mean {-offset} before the lane's mean, where the budget allows none")
        elif group == "inputs" and offset > offset_limit:
            reasons.append(f"{where}: mean {offset} after the lane's mean, over {offset_limit}")
        elif group == "results" and abs(offset) > offset_limit:
            reasons.append(f"{where}: mean {offset:+} from the lane's mean, outside +-{offset_limit}")
    if spread is not None and spread_limit is not None and spread > spread_limit:
        reasons.append(f"{where}: spread {spread} over {spread_limit}")
    return reasons


def check(views, budget):
    problems = []
    figures = budget_figures(read_budget(budget, problems), budget, problems)
    header = ("corner", "group", "count", "lane", "mean", "offset", "spread", "offset budget", "spread budget",
              "verdict")
    rows = [header]
    for corner in CORNERS:
        lane = read_insertion(views / f"{LEVEL}_{corner}.insertion", problems)
        groups, bad = read_port_insertion(views / f"{LEVEL}_{corner}.port_insertion", problems)
        for group, (offset_name, spread_name) in ENTRIES.items():
            offset_limit = figures[offset_name][corner]
            spread_limit = figures[spread_name][corner]
            mean, earliest, latest, count = groups.get(group, (None,) * 4)

            # differences in decimal, so that a figure on its limit is not failed by binary rounding
            offset = mean - lane if mean is not None and lane is not None else None
            spread = latest - earliest if mean is not None else None
            reasons = judge(group, corner, offset, spread, offset_limit, spread_limit)
            problems += reasons
            usable = None not in (offset, spread, offset_limit, spread_limit) and group not in bad
            if offset_limit is None:
                offset_text = "-"
            elif group == "inputs":
                offset_text = f"0 to {offset_limit}"
            else:
                offset_text = f"+-{offset_limit}"
            rows.append((corner, group, "-" if count is None else str(count),
                         "-" if lane is None else f"{lane:.4f}", "-" if mean is None else f"{mean:.4f}",
                         "-" if offset is None else f"{offset:+.4f}", "-" if spread is None else f"{spread:.4f}",
                         offset_text, "-" if spread_limit is None else f"at most {spread_limit}",
                         "PASS" if usable and not reasons else "FAIL"))

    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(f"LANE BUDGET FAIL: {'; '.join(problems)}" if problems else "LANE BUDGET PASS")
    return "\n".join(lines) + "\n", not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the lane's timing views")
    parser.add_argument("--budget", type=Path, default=BUDGET)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    text, passed = check(args.views, args.budget)
    sys.stdout.write(text)
    if args.report:
        try:
            args.report.write_text(text)
        except OSError as error:
            print(f"check_lane_budget: the report cannot be written ({error})", file=sys.stderr)
            return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
