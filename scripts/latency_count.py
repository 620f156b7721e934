#!/usr/bin/env python3
"""Latency count of the top level: cycles from each accepted vector's dv_valid to its res_valid."""

import argparse
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import sim_four_state as icarus

# latency_at_channels = latency * channels / 8 is held to 1,100, so 2,200 cycles at 4 channels
LIMIT_AT_EIGHT = 1100

BODY = """\
  logic [@WIDTH@-1:0] stream [0:@LENGTH@-1];

  initial $readmemh("@STREAM_FILE@", stream);

  // drive one word a cycle, away from the sampling edge
  initial begin
    wait (released);
    repeat (@LEAD@) @(posedge clk);
    for (int step = 0; step < @LENGTH@; step++) begin
      @(negedge clk);
      {dv_valid, dv_tag, dv_column, dv_sample} = stream[step];
    end
    @(negedge clk);
    dv_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (released && dv_valid !== 1'b0) $display("DV %0d %b %0d", cycle, dv_valid, dv_sample[11:0]);
    if (released && res_valid !== 1'b0) $display("RES %0d %b %0d", cycle, res_valid, res_reference);
  end

  initial begin
    wait (released);
    wait (cycle == @CYCLES@);
    $display("END cycles %0d", cycle);
    $finish;
  end
"""


def make_stream(seed, slot):
    """Words of {valid, tag, column, samples}, one a cycle.

    Every sample of a vector holds its identity, so its reference is that value and results can be
    matched to vectors whatever their order."""
    generator = random.Random(seed)

    # the first vector comes in an odd cycle after reset, and the slot phase must be taken from it
    start = 4
    steps = [False] * start
    for _ in range(8):
        for _ in range(generator.randrange(40, 120)):
            in_phase = (len(steps) - start) % slot == 0
            steps.append(len(steps) == start or generator.random() < (0.8 if in_phase else 0.15))
        steps += [False] * generator.choice([1, 2, 7, 30, 61])

    words = []
    vectors = 0
    for valid in steps:
        identity = 1 + vectors % 4095 if valid else 0
        vectors += valid
        tag = 0b0001 | (generator.randrange(2) << 1)
        column = generator.randrange(4096)
        samples = sum(identity << (12 * die) for die in range(8))
        words.append((int(valid) << 112) | (tag << 108) | (column << 96) | samples)
    return words


def count(output, slot, limit):
    if not re.search(r"^END cycles \d+", output, re.M):
        return [(False, "run", "the simulation ended without its summary")], None

    driven = [(int(found[1]), found[2], int(found[3])) for found in re.finditer(r"^DV (\d+) (\S+) (\d+)$", output, re.M)]
    results = [(int(found[1]), found[2], int(found[3])) for found in re.finditer(r"^RES (\d+) (\S+) (\d+)$", output, re.M)]
    unknown = [cycle for cycle, valid, _ in driven + results if valid != "1"]
    if unknown:
        return [(False, "valid", f"dv_valid or res_valid unknown in cycles {unknown[:5]}")], None
    if not driven:
        return [(False, "stream", "no vector was driven")], None

    # slot rule: the first valid vector starts slot 0, and a vector in a later cycle of its slot is dropped
    first = driven[0][0]
    accepted = [(cycle, identity) for cycle, _, identity in driven if (cycle - first) % slot == 0]
    dropped = len(driven) - len(accepted)

    verdicts = []
    latencies = []
    misplaced = []
    for index, (cycle, reference) in enumerate((cycle, reference) for cycle, _, reference in results):
        if index >= len(accepted):
            misplaced.append(f"an extra result in cycle {cycle} (reference {reference})")
            continue
        vector_cycle, identity = accepted[index]
        if reference != identity:
            misplaced.append(f"result {index} in cycle {cycle} carries {reference}, the vector of cycle {vector_cycle} is {identity}")
            continue
        latencies.append(cycle - vector_cycle)
    # with one-cycle slots every vector must come back
    if slot == 1:
        counted = f"{len(results)} results for {len(accepted)} vectors, every vector accepted"
    else:
        counted = f"{len(results)} results for {len(accepted)} accepted vectors, {dropped} dropped in a later cycle of a slot"
    verdicts.append((len(results) == len(accepted) and not misplaced, "results",
                     counted + (f"; {'; '.join(misplaced[:3])}" if misplaced else ", every result in pixel order")))
    if not latencies:
        return verdicts + [(False, "latency", "no result matched a vector")], None
    low, high = min(latencies), max(latencies)
    spread = sorted(set(latencies))
    verdicts.append((low == high, "constant", f"min {low}, max {high} cycles over {len(latencies)} vectors"
                     + ("" if low == high else f" (values {', '.join(map(str, spread[:6]))})")))
    verdicts.append((high <= limit, "limit", f"max {high} cycles, at most {limit}"))
    return verdicts, (low, high, len(latencies))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog=(
        "The top level's RTL, or with --netlist its netlists with the kit's SRAM and cell models, is simulated in Icarus; "
        "in a netlist every flip-flop gets 0.1 ns from clock to output by SDF, and the tree and the other cells none, "
        "so that no register takes its input a cycle early behind a deeper branch of the clock tree. It is driven "
        "with a stream of die vectors in bursts with gaps, starting in an odd cycle. Where a slot lasts two cycles (four "
        "channels) the stream has vectors in the second cycle of a slot, which must be dropped, and with one-cycle slots "
        "(eight channels) every vector must give a result. Every vector carries its identity in all eight samples, so its "
        "reference is that value. The latency must be the same for every accepted vector and at most 8,800 / MAC_CHANNELS "
        "cycles (2,200 at four channels, 1,100 at eight), and with --netlist the RTL runs the same stream and the "
        "netlists must give its latency."))
    parser.add_argument("--root", type=Path, default=icarus.ROOT, help="project folder with design.json (default: this checkout)")
    parser.add_argument("--design", help="design file of the top, from the project folder unless absolute "
                        "(default design.json; designs/sondrio_ref_x8.json for eight channels)")
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="top netlist with the lane netlist in place of the RTL, for example "
                             "build/signoff/sondrio_ref/layout/final.v build/signoff/sondrio_lane/layout/final.v")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stream (default 1)")
    parser.add_argument("--work", type=Path, help="folder for the bench, stream and log (default: a temporary folder)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
    args = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as scratch:
            work = args.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            files, clocks = icarus.sources(args.netlist, args.root.resolve(), args.design)
            channels = icarus.mac_channels(args.root.resolve(), args.design)
            slot = 8 // channels
            limit = LIMIT_AT_EIGHT * 8 // channels
            words = make_stream(args.seed, slot)
            (work / "stream.hex").write_text("".join(f"{word:029x}\n" for word in words))
            ports = icarus.top_ports(files, work, args.timeout)
            width = sum(ports[name][1] for name in ("dv_valid", "dv_tag", "dv_column", "dv_sample"))
            if width != 113:
                raise RuntimeError(f"the dv_ ports are {width} bits, the stream words 113")
            lead = 8
            body = icarus.fill(BODY, {"WIDTH": width, "LENGTH": len(words), "STREAM_FILE": work / "stream.hex",
                                      "LEAD": lead, "CYCLES": lead + len(words) + limit + 100})
            text = icarus.bench("latency_tb", ports, clocks, body)
            # a netlist's flip-flops get a clock-to-output delay, without which registers deeper in the tree take
            # their input a cycle early (378 results for 451 vectors on the final netlists, run 156)
            files, sdf, flops = icarus.flop_delays(files, args.netlist, work) if args.netlist else (files, None, 0)
            output, widths, compile_seconds, run_seconds = icarus.simulate("latency_tb", text, files, work, args.timeout,
                                                                           sdf=sdf)
            # a netlist must give the RTL's latency, so the RTL runs the same stream beside it
            rtl_output = None
            if args.netlist:
                rtl_work = work / "rtl"
                rtl_work.mkdir(exist_ok=True)
                rtl_files, _ = icarus.sources(None, args.root.resolve(), args.design)
                rtl_output, _, _, _ = icarus.simulate("latency_tb", text, rtl_files, rtl_work, args.timeout)
        what = "netlists " + " ".join(args.netlist) if args.netlist else "RTL"
        if flops:
            what += f" ({flops:,} flip-flops with {icarus.FLOP_DELAY_NS} ns from clock to output)"
        print(f"simulated {what} at {channels} channels: {len(words)} stream cycles, compile {compile_seconds:.1f} s, run {run_seconds:.1f} s")
        verdicts, figures = count(output, slot, limit)
        if widths:
            verdicts.insert(0, (False, "ports", "; ".join(widths[:4])))
        if figures:
            print(f"latency min {figures[0]} max {figures[1]} count {figures[2]}")
        if rtl_output is not None:
            _, rtl_figures = count(rtl_output, slot, limit)
            if not rtl_figures:
                verdicts.append((False, "rtl", "the RTL's run of the same stream gave no latency"))
            else:
                verdicts.append((figures is not None and figures[:2] == rtl_figures[:2], "rtl",
                                 f"the RTL gives {rtl_figures[0]} to {rtl_figures[1]} cycles on the same stream"
                                 + (f", the netlists {figures[0]} to {figures[1]}" if figures else ", the netlists none")))
    except (RuntimeError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        verdicts = [(False, "run", str(error))]
    return icarus.report(verdicts, "LATENCY")


if __name__ == "__main__":
    sys.exit(main())
