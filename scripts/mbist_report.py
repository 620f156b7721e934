#!/usr/bin/env python3
"""Memory BIST and JTAG on the netlists of signoff runs, from their gatesim logs, for the hand-off."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# signoff's gatesim runs every bench run from three random starts and from all ones
STARTS = ("seed1", "seed2", "seed3", "ones")
MACRO_PLACES = ("west", "middle", "east")
LANES = 4

BENCH_PASS = re.compile(r"BENCH PASS")
BENCH_COUNT = re.compile(r"BENCH FAIL: (\d+) errors in test (.*)")
BENCH_ERROR = re.compile(r"BENCH FAIL: (.+) \((.+), clk cycle (-?\d+), (-?[\d.]+) ns\)")
TOP_MBIST = re.compile(r"MBIST done (.+), status ([0-9a-fA-FxXzZ]{5}), about (-?\d+) clk cycles")
LANE_MBIST = re.compile(r"mbist (.+): bist_done after (-?\d+) cycles, bist_fail ([01xXzZ]{3})")
LANE_TRAFFIC = re.compile(r"(.+): (\d+) slots, (\d+) vectors, (\d+) requests, (\d+) results, (\d+) compared, (\d+) map writes")
LANE_CASE = re.compile(r"case (\S+): (\d+) slots, (\d+) settings, (\d+) segments")
# lines that claim a result of the memory test or the TAP, which must be read
CLAIMS = re.compile(r"bench|mbist|bist_|status|idcode|bypass|tdo|stuck|fail|pass", re.I)
LANE_LABEL = re.compile(r"(?:macro (\d)|every macro) port ([AB]) bit (\d+)")
TOP_LABEL = re.compile(r"with (?:lane (\d)'s (west|middle|east) macro|map bank (\d)|every macro) stuck")


class ReportError(Exception):
    pass


def literal(text, width):
    """Value of a SystemVerilog integer literal such as 16'h0001, 2'b10, '1, '0 or 7."""
    text = text.strip().replace("_", "")
    if text in ("'0", "'1"):
        return 0 if text == "'0" else (1 << width) - 1
    match = re.fullmatch(r"(?:\d+)?'([hbd])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(2), {"h": 16, "b": 2, "d": 10}[match.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ReportError(f"literal {text!r} is not read")


def macro_name(number):
    if number < 3 * LANES:
        return f"lane {number // 3} {MACRO_PLACES[number % 3]} macro"
    return f"map bank {number - 3 * LANES}"


def read_bench(path):
    """The stuck bit that the bench sets before each MBIST run, by the run's label, in the order of the source."""
    text = re.sub(r"//.*", "", path.read_text())
    task = re.search(r"task automatic stick\(([^)]*)\);(.*?)endtask", text, re.S)
    if not task:
        raise ReportError(f"{path} has no stick task")
    parameters = [part.split()[-1] for part in task.group(1).split(",")]
    fixed_value = re.search(r"macro_fault_pkg::stuck_value = (\S+);", task.group(2))
    if not fixed_value:
        raise ReportError(f"{path}: the stick task sets no stuck_value")
    value_source = fixed_value.group(1)

    body = text[:task.start()] + text[task.end():]
    faults = {}
    fault = None
    for call in re.finditer(r"\b(stick|run_mbist)\((.*?)\);", body, re.S):
        if call.group(1) == "stick":
            arguments = dict(zip(parameters, (part.strip() for part in call.group(2).split(","))))
            if len(arguments) != len(parameters) or len(call.group(2).split(",")) != len(parameters):
                raise ReportError(f"{path}: unread stick call: {call.group(0)}")
            macros = literal(arguments[parameters[0]], 16)
            ports = literal(arguments[parameters[1]], 2)
            value = literal(arguments.get(value_source, value_source), 1)
            fault = None if macros == 0 or ports == 0 else (macros, ports, literal(arguments[parameters[2]], 32), value)
            continue
        label = re.match(r'\s*"([^"]*)"', call.group(2))
        if not label:
            continue
        if label.group(1) in faults:
            raise ReportError(f"{path}: two MBIST runs are labelled {label.group(1)!r}")
        faults[label.group(1)] = fault
    if not faults:
        raise ReportError(f"{path} has no run_mbist call")
    idcode = re.search(r"localparam logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f_]+);", text)
    return faults, idcode.group(1).replace("_", "").lower() if idcode else None


def describe_fault(fault, macros_present):
    if fault is None:
        return "none"
    macros, ports, bit, value = fault
    stuck = [number for number in range(16) if macros >> number & 1 and number < macros_present]
    where = "every macro" if len(stuck) == macros_present else ", ".join(
        macro_name(number) if macros_present > 3 else f"macro {number} ({MACRO_PLACES[number]})" for number in stuck)
    sides = " and ".join(f"port {port}" for index, port in enumerate("AB") if ports >> index & 1)
    return f"{where}, {sides} bit {bit} at {value}"


def decode_status(status):
    if re.search(r"[^0-9a-fA-F]", status):
        return None, "unknown bits"
    value = int(status, 16)
    failing = [number for number in range(16) if value >> (number + 2) & 1]
    parts = ["done" if value & 1 else "not done"]
    if value & 2:
        parts.append("any fail")
    if len(failing) == 16:
        parts.append("all 16 macros")
    elif failing:
        parts.append(", ".join(macro_name(number) for number in failing))
    return failing, ", ".join(parts)


def decode_lane(bits):
    if re.search(r"[^01]", bits):
        return None, "unknown bits"
    failing = [number for number in range(3) if bits[2 - number] == "1"]
    if len(failing) == 3:
        return failing, "all 3 macros"
    return failing, ("no fail" if not failing else ", ".join(f"macro {number} ({MACRO_PLACES[number]})" for number in failing))


def read_log(path, detailed):
    """Verdict of one bench run, and its MBIST readings where the run is a memory test or a TAP run."""
    verdicts, errors, readings = [], [], []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        if BENCH_PASS.fullmatch(text):
            verdicts.append("PASS")
        elif text.startswith("BENCH FAIL"):
            if BENCH_COUNT.fullmatch(text):
                verdicts.append("FAIL")
            elif BENCH_ERROR.fullmatch(text):
                errors.append(text[len("BENCH FAIL: "):])
            else:
                raise ReportError(f"{path}:{number}: unparsed verdict: {text}")
        elif text.startswith("BENCH"):
            raise ReportError(f"{path}:{number}: unparsed verdict: {text}")
        elif not detailed:
            continue
        elif match := TOP_MBIST.fullmatch(text):
            readings.append(("MBIST_STATUS", match.group(1), match.group(2).lower(), int(match.group(3))))
        elif match := LANE_MBIST.fullmatch(text):
            readings.append(("bist_fail", match.group(1), match.group(3).lower(), int(match.group(2))))
        elif LANE_TRAFFIC.fullmatch(text) or LANE_CASE.fullmatch(text):
            continue
        elif text.startswith(("SIGNOFF ", "- ")) or text == "SIGNOFF netlist":
            continue
        elif CLAIMS.search(text):
            raise ReportError(f"{path}:{number}: unparsed result: {text}")
    if len(verdicts) > 1 or (verdicts == ["PASS"] and errors):
        raise ReportError(f"{path}: {len(verdicts)} verdicts and {len(errors)} errors, which do not agree")
    if not verdicts:
        raise ReportError(f"{path}: no verdict, so the run did not finish")
    return verdicts[0], errors, readings


def bench_of(report, run, root):
    inputs = report.get("inputs", {})
    benches = []
    for name, digest in sorted(inputs.items()):
        if not name.startswith("tb/") or not name.endswith(".sv"):
            continue
        path = root / name
        if not path.is_file():
            raise ReportError(f"{path}, an input of {run}, is missing")
        content = path.read_bytes()
        if b"run_mbist(" in content:
            if hashlib.sha256(content).hexdigest() != digest:
                raise ReportError(f"{path} is not the file that {run} read (SHA-256 {digest[:12]}...)")
            benches.append((name, path, digest))
    if len(benches) != 1:
        raise ReportError(f"{run}/report.json names {len(benches)} benches with MBIST runs among its inputs")
    return benches[0]


def judge_run(run, root):
    path = run / "report.json"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}") from None
    gatesim = report.get("checks", {}).get("gatesim")
    if not gatesim or not gatesim.get("items"):
        raise ReportError(f"{path} has no gatesim check with items")
    name, bench_path, digest = bench_of(report, run, root)
    faults, idcode = read_bench(bench_path)

    runs = defaultdict(dict)
    for item in gatesim["items"]:
        netlist, _, test = item["name"].partition("/")
        if not test:
            raise ReportError(f"{path}: unread gatesim item {item['name']}")
        runs[netlist][test] = item["status"]
    folder = run / "gatesim"
    listed = {(netlist, test) for netlist, tests in runs.items() for test in tests}
    for command in sorted(folder.glob("*/run.*.log.cmd")):
        stem = command.name[len("run."):-len(".log.cmd")]
        test, _, start = stem.rpartition(".")
        if (command.parent.name, test) not in listed or start not in STARTS:
            raise ReportError(f"{command} is a run that the report does not list")
        if not command.with_suffix("").is_file():
            raise ReportError(f"{command.with_suffix('')} is missing")

    level = {"run": run, "name": report.get("name"), "top": report.get("top"), "status": gatesim["status"],
             "bench": name, "digest": digest, "idcode": idcode, "faults": faults, "netlists": {}}
    for netlist, tests in runs.items():
        results = {}
        for test, status in tests.items():
            detailed = re.match(r"test=(mbist|jtag)\b", test) is not None
            starts = {}
            for start in STARTS:
                log = folder / netlist / f"run.{test}.{start}.log"
                if not log.is_file():
                    raise ReportError(f"{log} is missing")
                starts[start] = read_log(log, detailed)
            passed = all(verdict == "PASS" for verdict, _, _ in starts.values())
            if passed != (status == "pass"):
                raise ReportError(f"{path}: {netlist}/{test} is {status}, its logs say {'pass' if passed else 'fail'}")
            results[test] = starts
        level["netlists"][netlist] = results
    return level


def check_label(label, fault, macros_present):
    """A step whose label names the stuck macro, port or bit must agree with what the bench source sets."""
    if fault is None:
        return
    macros, ports, bit, _ = fault
    every = (1 << macros_present) - 1
    if match := LANE_LABEL.fullmatch(label):
        named = every if match.group(1) is None else 1 << int(match.group(1))
        agrees = named == macros & every and ports == 1 << "AB".index(match.group(2)) and bit == int(match.group(3))
    elif match := TOP_LABEL.fullmatch(label):
        if match.group(1) is not None:
            named = 1 << (3 * int(match.group(1)) + MACRO_PLACES.index(match.group(2)))
        elif match.group(3) is not None:
            named = 1 << (3 * LANES + int(match.group(3)))
        else:
            named = every
        agrees = named == macros & every
    else:
        return
    if not agrees:
        raise ReportError(f"step {label!r} names another fault than the bench sets ({describe_fault(fault, macros_present)})")


def mbist_rows(level, starts):
    """One row for each MBIST step, or one for each start where the starts read it differently."""
    order = []
    by_step = defaultdict(dict)
    for start, (_, _, readings) in starts.items():
        for register, label, value, cycles in readings:
            if label not in by_step:
                order.append(label)
            by_step[label][start] = (register, value, cycles)
    rows = []
    for label in order:
        if label not in level["faults"]:
            raise ReportError(f"the bench {level['bench']} has no MBIST run labelled {label!r}")
        seen = by_step[label]
        register = next(iter(seen.values()))[0]
        check_label(label, level["faults"][label], 16 if register == "MBIST_STATUS" else 3)
        groups = defaultdict(list)
        for start in STARTS:
            if start in seen:
                groups[seen[start][1]].append(start)
        for group in groups.values():
            register, value, _ = seen[group[0]]
            cycles = sorted(seen[start][2] for start in group)
            missing = [start for start in STARTS if start not in seen]
            rows.append((label, register, value, cycles, group, missing))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="signoff run folders (build/signoff/NAME)")
    parser.add_argument("--root", type=Path, default=ROOT, help="project folder that holds the runs' benches (default: this checkout)")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text.rstrip())
        print(text.rstrip())

    try:
        levels = [judge_run(run, args.root) for run in args.runs]
        for level in levels:
            for netlist, results in level["netlists"].items():
                for test, starts in results.items():
                    if test.startswith("test=mbist"):
                        level.setdefault("rows", {})[(netlist, test)] = mbist_rows(level, starts)
    except (ReportError, OSError) as error:
        print(f"MBIST REPORT FAIL: {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        print(f"MBIST REPORT FAIL: a report.json entry is missing or of another form ({type(error).__name__}: {error})")
        return 1

    total = failed = 0
    for level in levels:
        macros_present = 16 if any(register == "MBIST_STATUS" for rows in level.get("rows", {}).values()
                                   for _, register, *_ in rows) else 3
        netlists = sorted(level["netlists"], key=lambda name: (name != "synth", name))
        say(f"{level['name']} ({level['top']}), {level['run']}")
        say(f"gatesim check {level['status']}; bench {level['bench']}, SHA-256 {level['digest'][:16]}, the file that the run read")
        say("")
        say(f"{'run':<44}" + "".join(f"{netlist:<24}" for netlist in netlists))
        tests = sorted({test for results in level["netlists"].values() for test in results})
        for test in tests:
            cells = []
            for netlist in netlists:
                starts = level["netlists"][netlist].get(test)
                if starts is None:
                    cells.append("not run")
                    continue
                failing = [start for start, (verdict, _, _) in starts.items() if verdict != "PASS"]
                total += len(starts)
                failed += len(failing)
                cells.append(f"{len(starts) - len(failing)} of {len(starts)} pass" + (f" ({' '.join(failing)} fail)" if failing else ""))
            say(f"{test:<44}" + "".join(f"{cell:<24}" for cell in cells))
        say(f"starts: {', '.join(STARTS)}")

        for netlist in netlists:
            for test, starts in sorted(level["netlists"][netlist].items()):
                if not re.match(r"test=(mbist|jtag)\b", test):
                    continue
                say("")
                verdicts = " ".join(f"{start} {verdict}" for start, (verdict, _, _) in starts.items())
                say(f"{test} on the {netlist} netlist: {verdicts}")
                for start, (_, errors, _) in starts.items():
                    for error in errors[:5]:
                        say(f"  {start}: {error}")
                if test.startswith("test=jtag"):
                    if level["idcode"]:
                        say(f"  IDCODE that the bench expects: {level['idcode']}")
                    say("  the bench prints only its verdict for this run")
                    continue
                rows = level["rows"][(netlist, test)]
                if not rows:
                    say("  no MBIST reading printed")
                    continue
                register = rows[0][1]
                say(f"  {'step':<38}{'stuck bit (bench source)':<40}{register:<14}{'read as':<36}{'fault seen':<12}{'clk cycles':<12}starts")
                for label, _, value, cycles, group, missing in rows:
                    fault = level["faults"][label]
                    failing, meaning = decode_status(value) if register == "MBIST_STATUS" else decode_lane(value)
                    expected = [] if fault is None else [number for number in range(macros_present) if fault[0] >> number & 1]
                    if failing is None:
                        seen = "unknown"
                    elif fault is None:
                        seen = "clean" if not failing else "false fail"
                    else:
                        seen = "yes" if failing == expected else "no"
                    span = f"{cycles[0]}" if cycles[0] == cycles[-1] else f"{cycles[0]} to {cycles[-1]}"
                    who = "all" if len(group) == len(STARTS) else " ".join(group)
                    if missing:
                        who += f" (not printed in {' '.join(missing)})"
                    say(f"  {label:<38}{describe_fault(fault, macros_present):<40}{value:<14}{meaning:<36}{seen:<12}{span:<12}{who}")
        say("")

    say(f"{total - failed} of {total} bench starts pass")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
