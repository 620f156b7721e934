#!/usr/bin/env python3
"""Give the pins of a Liberty timing view the lane boundary budget's limits: max_transition on every signal
input and max_capacitance on every output, with the rest of the view unchanged."""

import argparse
import bisect
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

NAME = re.compile(r"[A-Za-z_][\w.]*")
BLANK = re.compile(r"(?:\s+|/\*.*?\*/|\\\n)*", re.DOTALL)
SPACES = re.compile(r"[ \t]*")
VALUE = re.compile(r'(?:"(?:[^"\\\n]|\\.)*"|[^";\n])*')
ARGUMENTS = re.compile(r'(?:"(?:[^"\\]|\\.)*"|[^"()])*')
PIN_HEADER = re.compile(r'\s*(?:"([^"\s,]+)"|([^"\s,]+))\s*')
DIRECTION = re.compile(r'"?([a-z]+)"?')
LOAD = "total_output_net_capacitance"
TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")


class LibertyError(ValueError):
    pass


@dataclass
class Statement:
    name: str
    kind: str
    value: str
    line: int
    start: int
    end: int = 0
    children: list = field(default_factory=list)

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def attributes(self, name):
        return [child for child in self.children if child.kind != "group" and child.name == name]


def parse(text):
    """The statements of a Liberty file as a tree under one root group, each with its offsets in the text.
    A statement that is neither an attribute nor a group is kept as kind malformed."""
    newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line_of(offset):
        return bisect.bisect_left(newlines, offset) + 1

    root = Statement("", "group", "", 0, 0, len(text))
    stack = [root]
    position = 0
    while True:
        position = BLANK.match(text, position).end()
        if position >= len(text):
            break
        char = text[position]
        if char == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line_of(position)}: a closing brace outside every group")
            stack.pop().end = position + 1
            position += 1
            continue
        if char == ";":
            position += 1
            continue
        name = NAME.match(text, position)
        if not name:
            raise LibertyError(f"line {line_of(position)}: unexpected {text[position:position + 20]!r}")
        statement = Statement(name.group(), "malformed", "", line_of(position), position)
        after = SPACES.match(text, name.end()).end()
        following = text[after:after + 1]

        # simple attribute, ended by a semicolon or by the end of its line
        if following == ":":
            end = VALUE.match(text, after + 1).end()
            statement.kind, statement.value = "simple", text[after + 1:end].strip()
            statement.end = end + 1 if text[end:end + 1] == ";" else end

        # complex attribute or group
        elif following == "(":
            close = ARGUMENTS.match(text, after + 1).end()
            if text[close:close + 1] != ")":
                raise LibertyError(f"line {statement.line}: {statement.name}( is not closed")
            statement.value = text[after + 1:close]
            opening = BLANK.match(text, close + 1).end()
            if text[opening:opening + 1] == "{":
                statement.kind = "group"
                stack[-1].children.append(statement)
                stack.append(statement)
                position = opening + 1
                continue
            statement.kind = "complex"
            semicolon = SPACES.match(text, close + 1).end()
            statement.end = semicolon + 1 if text[semicolon:semicolon + 1] == ";" else close + 1

        else:
            end = VALUE.match(text, after).end()
            statement.value = text[after:end].strip()
            statement.end = end + 1 if text[end:end + 1] == ";" else end
        stack[-1].children.append(statement)
        position = max(statement.end, name.end())
    if len(stack) > 1:
        raise LibertyError(f"line {stack[-1].line}: {stack[-1].name}({stack[-1].value}) is not closed")
    return root


@dataclass
class Pin:
    name: str
    direction: str
    group: Statement
    bus: Statement = None

    def carries(self, attribute):
        return any(group.attributes(attribute) for group in (self.group, self.bus) if group is not None)


def pin_name(group):
    match = PIN_HEADER.fullmatch(group.value)
    return match and (match.group(1) or match.group(2))


def read_pins(root):
    """Every pin group of every cell, bus members with their bus, and a problem for each pin whose header
    or direction does not parse."""
    pins, problems = [], []
    for library in root.groups("library"):
        for cell in library.groups("cell"):
            members = []
            for item in cell.children:
                if item.kind == "group" and item.name == "pin":
                    members.append((item, None))
                elif item.kind == "group" and item.name == "bus":
                    if not item.groups("pin"):
                        problems.append(f"line {item.line}: bus({item.value}) has no pin groups of its own")
                    members += [(pin, item) for pin in item.groups("pin")]
            for group, bus in members:
                name = pin_name(group)
                if not name:
                    problems.append(f"line {group.line}: pin header does not parse: pin({group.value})")
                    continue
                lines = group.attributes("direction") or (bus.attributes("direction") if bus else [])
                if len(lines) != 1:
                    problems.append(f"line {group.line}: pin {name} has {len(lines) or 'no'} direction lines")
                    continue
                direction = DIRECTION.fullmatch(lines[0].value)
                if lines[0].kind != "simple" or not direction:
                    problems.append(f"line {lines[0].line}: pin {name}: direction line does not parse")
                    continue
                pins.append(Pin(name, direction.group(1), group, bus))
    return pins, problems


def numbers(statement):
    values = []
    for token in re.split(r'[\s,"\\]+', statement.value):
        if token:
            try:
                values.append(float(token))
            except ValueError:
                raise LibertyError(f"{statement.name} value {token!r} does not parse") from None
    if not values:
        raise LibertyError(f"{statement.name} is empty")
    return values


def table_axes(table, templates):
    """Each variable of a table with its index, the table's own index in place of its template's."""
    template_name = table.value.strip().strip('"')
    if template_name == "scalar":
        return {}
    if template_name not in templates:
        raise LibertyError(f"uses template {template_name}, which is not defined")
    template = templates[template_name]
    axes = {}
    for number in (1, 2, 3):
        variable = template.attributes(f"variable_{number}")
        if not variable:
            continue
        index = table.attributes(f"index_{number}") or template.attributes(f"index_{number}")
        if not index:
            raise LibertyError(f"has no index_{number} ({variable[0].value})")
        axes[variable[0].value.strip('"')] = numbers(index[0])
    return axes


def insert_after(text, statement, line):
    """The offset just past the line of a statement, and the line indented as that one."""
    start = text.rfind("\n", 0, statement.start) + 1
    indent = SPACES.match(text, start).group()
    end = text.find("\n", statement.end)
    if end < 0:
        raise LibertyError(f"line {statement.line}: {statement.name} is on the last line")
    newline = "\r\n" if text[end - 1:end] == "\r" else "\n"
    return end + 1, f"{indent}{line}{newline}"


def limited(text, args):
    """The view with the limits in place, and the summary line; raises LibertyError with the problems."""
    root = parse(text)
    pins, problems = read_pins(root)
    templates = {group.value.strip().strip('"'): group
                 for library in root.groups("library") for group in library.children
                 if group.kind == "group" and group.name.endswith("_template")}

    # pins given a limit
    supplies = set(args.supply)
    clocks = set(args.clock_pins)
    signals = [pin for pin in pins if pin.name not in supplies]
    by_name = {pin.name: pin for pin in signals}
    for clock in args.clock_pins:
        if clock not in by_name:
            problems.append(f"clock pin {clock} is missing")
        elif by_name[clock].direction != "input":
            problems.append(f"clock pin {clock} is an {by_name[clock].direction}, not an input")
    limits = []
    for pin in signals:
        where = f"line {pin.group.line}: pin {pin.name}"
        if pin.direction not in ("input", "output"):
            problems.append(f"{where}: direction {pin.direction}, neither input nor output")
            continue
        marked = any(line.value.strip('"') == "true" for line in pin.group.attributes("clock"))
        if marked and pin.direction == "input" and pin.name not in clocks:
            problems.append(f"{where} is a clock (clock : true) not named in --clock-pins")
            continue
        attribute = "max_transition" if pin.direction == "input" else "max_capacitance"
        if pin.carries(attribute):
            problems.append(f"{where} already carries {attribute}")
            continue
        capacitance = pin.group.attributes("capacitance")
        if len(capacitance) != 1:
            problems.append(f"{where} has {len(capacitance) or 'no'} capacitance lines")
            continue
        try:
            if capacitance[0].kind != "simple":
                raise ValueError
            float(capacitance[0].value)
        except ValueError:
            problems.append(f"line {capacitance[0].line}: pin {pin.name}: capacitance line does not parse")
            continue
        if pin.direction == "output":
            value = args.output_load
        elif pin.name in clocks:
            value = args.clock_transition
        else:
            value = args.input_transition
        limits.append((pin, attribute, value, capacitance[0]))
    inputs = [pin for pin in signals if pin.direction == "input"]
    outputs = [pin for pin in signals if pin.direction == "output"]
    if not inputs:
        problems.append("no signal input pin found")
    if not outputs:
        problems.append("no output pin found")

    # table indices against the limits, so that the level above never extrapolates a table
    transition_limit = {pin.name: args.clock_transition if pin.name in clocks else args.input_transition
                        for pin in inputs}
    load_ends, scalar, indexed = [], 0, 0
    for pin in signals:
        if pin.direction not in ("input", "output"):
            continue
        for timing in pin.group.groups("timing"):
            related = [name.strip('"') for line in timing.attributes("related_pin") for name in line.value.split()]
            for table in (child for child in timing.children if child.kind == "group"):
                where = f"line {table.line}: pin {pin.name}: {table.name}"
                try:
                    axes = table_axes(table, templates)
                except LibertyError as error:
                    problems.append(f"{where} {error}")
                    continue
                constraint = pin.direction == "input" and table.name.endswith("_constraint")
                if constraint and not axes:
                    scalar += 1
                if pin.direction == "output":
                    if LOAD not in axes:
                        problems.append(f"{where} has no load index")
                        continue
                    load_ends.append(max(axes[LOAD]))
                    if max(axes[LOAD]) < args.output_load:
                        problems.append(f"{where}: load index ends at {max(axes[LOAD]):g} pF, "
                                        f"below the output load limit {args.output_load:g} pF")
                indexed += constraint and any(variable in axes for variable in TRANSITIONS)
                for variable in TRANSITIONS:
                    if variable not in axes:
                        continue
                    owners = [pin.name] if variable == "constrained_pin_transition" else related
                    for owner in owners:
                        if owner not in transition_limit:
                            problems.append(f"{where}: {variable} belongs to {owner}, not a signal input of the cell")
                        elif max(axes[variable]) < transition_limit[owner]:
                            problems.append(f"{where}: {variable} index ends at {max(axes[variable]):g} ns, "
                                            f"below the limit {transition_limit[owner]:g} ns of {owner}")
    if outputs and not load_ends:
        problems.append("no output timing table read")
    if problems:
        raise LibertyError("\n".join(problems))

    # limits after each pin's capacitance line
    insertions = sorted(insert_after(text, line, f"{attribute} : {value:g};") for _, attribute, value, line in limits)
    pieces, previous = [], 0
    for offset, line in insertions:
        pieces += [text[previous:offset], line]
        previous = offset
    pieces.append(text[previous:])

    given = [pin.name for pin, attribute, _, _ in limits if attribute == "max_transition"]
    clock_given = [name for name in given if name in clocks]
    summary = (f"max_transition on {len(given) - len(clock_given)} inputs ({args.input_transition:g} ns) and on "
               f"{' '.join(clock_given)} ({args.clock_transition:g} ns), max_capacitance on {len(limits) - len(given)} "
               f"outputs ({args.output_load:g} pF), {len(pins) - len(signals)} supply pins left out, smallest largest "
               f"load index {min(load_ends):g} pF over {len(load_ends)} output tables, {scalar} of {scalar + indexed} "
               f"input constraints scalar, so characterised at the one input transition that the view was written with")
    return "".join(pieces), summary


def positive(text):
    value = float(text)
    if not value > 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive number")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_lib", type=Path)
    parser.add_argument("out_lib", type=Path)
    parser.add_argument("--input-transition", type=positive, required=True, help="data inputs (ns)")
    parser.add_argument("--clock-pins", nargs="+", required=True)
    parser.add_argument("--clock-transition", type=positive, required=True, help="clock pins (ns)")
    parser.add_argument("--output-load", type=positive, required=True, help="outputs (pF)")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"], help="pins left without limits")
    args = parser.parse_args()

    if args.out_lib.resolve() == args.model_lib.resolve():
        print(f"lane_view_limits: {args.model_lib.name}: the output would overwrite the model", file=sys.stderr)
        return 1

    # a failed run leaves no view behind, so that no later step takes an old one for this one
    try:
        text = args.model_lib.read_bytes().decode("latin-1")
        view, summary = limited(text, args)
    except (OSError, LibertyError) as error:
        args.out_lib.unlink(missing_ok=True)
        for problem in str(error).splitlines():
            print(f"lane_view_limits: {args.model_lib.name}: {problem}", file=sys.stderr)
        return 1
    partial = args.out_lib.with_name(args.out_lib.name + ".partial")
    partial.write_bytes(view.encode("latin-1"))
    os.replace(partial, args.out_lib)
    print(f"lane_view_limits: {args.out_lib.name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
