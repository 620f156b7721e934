#!/usr/bin/env python3
"""Four-state reset simulation of the top level in Icarus: no control output is unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_FOLDER = PDK / "sg13g2_sram/verilog"
SRAM_CORE = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
TOP = "sondrio_ref"

# top-level ports; their widths are read from the design
INPUTS = ["clk", "rst_n", "dv_valid", "dv_sample", "dv_column", "dv_tag", "cfg_clk", "cfg_rst_n", "cfg_req", "cfg_write",
          "cfg_addr", "cfg_wdata", "tck", "trst_n", "tms", "tdi", "test_mode", "scan_en", "scan_in"]
OUTPUTS = ["res_valid", "res_reference", "res_weight", "res_scale", "cfg_ack", "cfg_rdata", "tdo", "scan_out"]

# control outputs, with the condition under which each must be known
CONTROL = [
    ("res_valid", "1'b1", "result valid, every cycle"),
    ("cfg_ack", "1'b1", "register port acknowledge, every cycle"),
    ("cfg_rdata", "cfg_ack === 1'b1", "read data (ID, STATUS, SLOT_DROPS, SCALE_INIT) while cfg_ack is high"),
    ("tdo", "1'b1", "test data out, every cycle (0 outside Shift-IR and Shift-DR)"),
    ("scan_out", "test_mode === 1'b0", "scan chain outputs in func mode"),
    ("res_reference", "res_valid === 1'b0", "zero while res_valid is low"),
    ("res_weight", "res_valid === 1'b0", "zero while res_valid is low"),
    ("res_scale", "res_valid === 1'b0", "zero while res_valid is low"),
]

# minimum reset lengths, ns
RESET_NS = {"rst_n": 300.0, "cfg_rst_n": 120.0, "trst_n": 300.0}
IDLE_HIGH = ("rst_n", "cfg_rst_n", "trst_n", "tms")

IDCODE = 0x15D0F001
ID_BLOCK = 0x5D0F
REGISTER_READS = [0x0000, 0x0001, 0x0005, 0x0003]

FRAME = """\
`timescale 1ns/1ps
module @BENCH@;

  localparam real CLK_PERIOD = @CLK@;
  localparam real CFG_PERIOD = @CFG@;
  localparam real TCK_PERIOD = @TCK@;
  localparam real RESET_AT = 5.0;

  longint cycle = -1;
  bit released = 1'b0;

@DECLARATIONS@

  // clocks, asynchronous to each other
  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #7.9;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    #31.7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  @TOP@ dut (
@CONNECTIONS@
  );

  // resets together, each for its minimum length
  initial begin
    #(RESET_AT);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    #(RESET_AT + @CFG_RESET@);
    cfg_rst_n = 1'b1;
  end

  initial begin
    #(RESET_AT + @TRST@);
    trst_n = 1'b1;
  end

  initial begin
    #(RESET_AT + @RST@);
    rst_n = 1'b1;
  end

  initial begin
    #(RESET_AT + @LONGEST@);
    released = 1'b1;
  end

  always @(posedge clk) if (released) cycle <= cycle + 1;

@BODY@
endmodule
"""

BODY = """\
  localparam int REPORTS = 5;
  longint cycles = @CYCLES@;

  // unknown outputs, from the end of the longest reset
@CHECKS@

  // stream with gaps and now and then a vector in the second cycle of a slot
  int accepted = 0;
  int dropped = 0;
  int results = 0;
  longint first_valid = -1;

  initial begin
    wait (released);
    repeat (8) @(posedge clk);
    for (int step = 0; step < @STREAM@; step++) begin
      @(negedge clk);
      dv_valid = (step % 64 < 40 && step % 2 == 0) || step % 64 == 45;
      for (int die = 0; die < 8; die++) dv_sample[12 * die +: 12] = 12'($urandom);
      dv_column = 12'($urandom);
      dv_tag = {2'b00, 1'($urandom), 1'b1};
      if (dv_valid) begin
        if (first_valid < 0) first_valid = cycle;
        if ((cycle - first_valid) % @SLOT@ == 0) accepted++;
        else dropped++;
      end
    end
    @(negedge clk);
    dv_valid = 1'b0;
  end

  always @(posedge clk) if (released && res_valid === 1'b1) results++;

  // register port, four-phase in cfg_clk
  int transfers = 0;
  int acknowledged = 0;
  logic [31:0] id_value = 'x;

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(posedge cfg_clk);
    #1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    transfers++;
    while (cfg_ack !== 1'b1 && waited < 40) begin
      @(posedge cfg_clk);
      waited++;
    end
    rdata = cfg_rdata;
    if (cfg_ack === 1'b1) acknowledged++;
    #1;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 40) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    wait (released);
    repeat (20) @(posedge cfg_clk);
    transfer(1'b1, 16'h0003, 32'd20, rdata);
@READS@
  end

  // TAP: tms and tdi for each tck cycle, set at the falling edge, and tdo taken at the rising one
  localparam int TAP_STEPS = @TAP_STEPS@;
  logic [TAP_STEPS-1:0] tap_tms = TAP_STEPS'(@TAP_TMS@);
  logic [TAP_STEPS-1:0] tap_tdi = TAP_STEPS'(@TAP_TDI@);
  logic [TAP_STEPS-1:0] tap_tdo = 'x;

  initial begin
    wait (released);
    for (int step = 0; step < TAP_STEPS; step++) begin
      @(negedge tck);
      tms = tap_tms[step];
      tdi = tap_tdi[step];
      @(posedge tck);
      tap_tdo[step] = tdo;
    end
  end

  // end of run
  initial begin
    wait (released);
    wait (cycle == cycles);
    $display("TRAFFIC accepted %0d dropped %0d results %0d", accepted, dropped, results);
    $display("TRAFFIC transfers %0d acknowledged %0d id %h", transfers, acknowledged, id_value);
    $display("TRAFFIC tdo %b", tap_tdo);
@SUMMARY@
    $display("END cycles %0d", cycle);
    $finish;
  end
"""

CHECK = """\
  longint checked_{name} = 0;
  longint unknown_{name} = 0;
  longint first_{name} = -1;

  always @(negedge clk) begin
    if (released && ({condition})) begin
      checked_{name}++;
      if (^{name} === 1'bx) begin
        unknown_{name}++;
        if (first_{name} < 0) first_{name} = cycle;
        if (unknown_{name} <= REPORTS) $display("UNKNOWN {name} cycle %0d value %b", cycle, {name});
      end
    end
  end
"""


def fill(template, values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    return template


def design_file(root=ROOT, design=None):
    """The design file given, taken from the project folder when relative, or the folder's design.json."""
    path = Path(design) if design else Path("design.json")
    return path if path.is_absolute() else root / path


def sources(netlists=None, root=ROOT, design=None):
    """The top's design files, or the netlists given, with the kit's SRAM and cell models."""
    design = json.loads(design_file(root, design).read_text())
    sram = [SRAM_FOLDER / f"{name}.v" for name in design["macros"] if (SRAM_FOLDER / f"{name}.v").is_file()]
    if not sram:
        raise RuntimeError(f"no SRAM model of {', '.join(design['macros'])} in {SRAM_FOLDER}")
    sram.append(SRAM_FOLDER / SRAM_CORE)
    design_files = [Path(path).resolve() for path in netlists] if netlists else [root / path for path in design["files"]]
    files = design_files + sram + CELL_MODELS
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    includes = [f"-I{root / folder}" for folder in design["inc"]]
    return includes + files, clocks


# flip-flop families of the kit, whose models give the clock-to-output path as (posedge CLK => (Q : D))
FLOP_MASTER = re.compile(r"sg13g2_s?df\w*")
FLOP_OUTPUTS = ("Q", "Q_N")
# clock-to-output delay given to every flip-flop of a netlist, ns
FLOP_DELAY_NS = 0.1


def flop_delays(files, netlists, work):
    """Copies of the netlists, and an SDF file that gives each of their flip-flops a clock-to-output delay.

    The kit's cell models have no delay, so in a netlist a register whose clock passes more buffers of the
    tree samples its input after the register that feeds it has already changed, in the same time step, and
    takes the next cycle's value. With FLOP_DELAY_NS after the clock edge every register samples what the
    cycle before left, as in the layout; the buffers of the tree, the clock gates and the hold cells keep no
    delay. Icarus's SDF reader splits an instance name at every '.', escaped or not, so in the copies each
    flip-flop is named ff<n>_ and its name with every other character than a letter, digit or underscore
    made an underscore; nothing else of the netlists changes.

    Gives the source list with the copies in place of the netlists, the SDF file and the number of
    flip-flops, or the sources as they are, no file and 0 where no flip-flop of the kit is reached from the
    top (RTL given in place of a netlist). Fails on a latch, on sources without the top, and on a module
    instance whose name the SDF reader cannot follow."""
    flop = re.compile(r"^(\s*)(sg13g2_s?df\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
    modules = {}
    copies = {}
    counter = 0
    for number, path in enumerate(netlists):
        text = Path(path).read_text(errors="replace")

        def rename(found):
            nonlocal counter
            counter += 1
            name = f"ff{counter}_" + re.sub(r"\W", "_", found[4].lstrip("\\"))
            return f"{found[1]}{found[2]}{found[3]}{name}{found[5]}"

        text = flop.sub(rename, text)
        copy = work / f"netlist{number}_{Path(path).name}"
        copy.write_text(text)
        copies[Path(path).resolve()] = copy
        for found in re.finditer(r"^\s*module\s+([A-Za-z_][\w$]*)\b(.*?)^\s*endmodule\b", text, re.M | re.S):
            cells = re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found[2], re.M)
            modules[found[1]] = [(master, name) for master, name in cells if master not in ("input", "output", "wire", "inout")]
    if TOP not in modules:
        raise RuntimeError(f"no module {TOP} in the netlists")
    latches = sorted({master for cells in modules.values() for master, _ in cells
                      if re.match(r"sg13g2_(dl[^y]|sdl)", master)})
    if latches:
        raise RuntimeError(f"latches in the netlists ({', '.join(latches[:3])}), which get no delay")
    entries = []

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                if not re.fullmatch(r"[A-Za-z_]\w*", name):
                    raise RuntimeError(f"the instance {name} of {master} has a name that the SDF reader cannot follow")
                walk(master, prefix + [name])
            elif FLOP_MASTER.fullmatch(master):
                outputs = FLOP_OUTPUTS if master.startswith(("sg13g2_dfrbp_", "sg13g2_sdfbbp_", "sg13g2_sdfrbp_")) else ("Q",)
                paths = " ".join(f"(IOPATH (posedge CLK) {pin} ({FLOP_DELAY_NS}) ({FLOP_DELAY_NS}))" for pin in outputs)
                entries.append(f'(CELL (CELLTYPE "{master}") (INSTANCE {".".join(prefix + [name])}) (DELAY (ABSOLUTE {paths})))')

    walk(TOP, [])
    if not entries:
        # sources without a flip-flop of the kit (RTL given in place of a netlist) have no clock tree of cells
        # to race behind, and run as they are
        return files, None, 0
    sdf = work / "flop_delays.sdf"
    sdf.write_text('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "%s")\n(TIMESCALE 1ns)\n%s\n)\n' % (TOP, "\n".join(entries)))
    return [copies.get(Path(str(item)).resolve(), item) if not str(item).startswith("-") else item for item in files], sdf, len(entries)


def iverilog(files, top, output, work, timeout, specify=False):
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", top, "-o", str(output)]
    if specify:
        command.insert(1, "-gspecify")
    build = subprocess.run(command + [str(path) for path in files], capture_output=True, text=True, timeout=timeout, cwd=work)
    if build.returncode or not output.exists():
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        raise RuntimeError(f"iverilog failed: {' / '.join(errors[:5]) or build.stderr.strip()[-400:]}")
    return build.stderr


def top_ports(files, work, timeout):
    """Widths of the top's ports, printed by a bench that only elaborates it."""
    names = [(name, "input") for name in INPUTS] + [(name, "output") for name in OUTPUTS]
    probe = work / "port_probe.sv"
    probe.write_text("module port_probe;\n  %s dut ();\n  initial begin\n%s\n  end\nendmodule\n" % (
        TOP, "\n".join(f'    $display("WIDTH {name} %0d", $bits(dut.{name}));' for name, _ in names)))
    image = work / "port_probe.vvp"
    iverilog([probe] + files, "port_probe", image, work, timeout)
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout, cwd=work)
    widths = {found[1]: int(found[2]) for found in re.finditer(r"^WIDTH (\w+) (\d+)$", run.stdout, re.M)}
    missing = [name for name, _ in names if not widths.get(name)]
    if missing:
        raise RuntimeError(f"no width read for the ports {', '.join(missing)}")
    return {name: (direction, widths[name]) for name, direction in names}


def bench(name, ports, clocks, body):
    lines = []
    for port, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        else:
            idle = "'1" if port in IDLE_HIGH else "'0"
            lines.append(f"  logic {vector}{port} = {idle};")
    return fill(FRAME, {
        "BENCH": name, "TOP": TOP, "CLK": clocks["clk"], "CFG": clocks["cfg_clk"], "TCK": clocks["tck"],
        "RST": RESET_NS["rst_n"], "CFG_RESET": RESET_NS["cfg_rst_n"], "TRST": RESET_NS["trst_n"],
        "LONGEST": max(RESET_NS.values()),
        "DECLARATIONS": "\n".join(lines),
        "CONNECTIONS": ",\n".join(f"    .{port} ({port})" for port in ports),
        "BODY": body,
    })


def simulate(name, text, files, work, timeout, sdf=None):
    """Compile and run a bench; gives its output, the width warnings and the seconds of each step.

    With an SDF file (flop_delays) the bench annotates its dut with it, and an error or warning of the
    annotation (an instance or path not found) stops the run."""
    if sdf:
        at = text.rindex("endmodule")
        text = text[:at] + f'  initial $sdf_annotate("{sdf}", dut);\n\n' + text[at:]
    source = work / f"{name}.sv"
    source.write_text(text)
    image = work / f"{name}.vvp"
    started = time.monotonic()
    warnings = iverilog([source] + files, name, image, work, timeout, specify=bool(sdf))
    compiled = time.monotonic()
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout, cwd=work)
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        raise RuntimeError(f"vvp stopped with {run.returncode}: {run.stderr.strip()[-400:]}")
    if sdf:
        faults = [line for line in (run.stdout + run.stderr).splitlines() if re.search(r"SDF (ERROR|WARNING)", line)]
        if faults:
            raise RuntimeError(f"the flip-flop delays were not annotated in full ({len(faults)} lines): "
                               + " / ".join(faults[:3]))
    widths = sorted(set(re.findall(r"warning: (Port \d+ \(\w+\) of module \S+ expects \d+ bit\(s\), given \d+)", warnings)))
    return run.stdout, widths, compiled - started, time.monotonic() - compiled


def mac_channels(root=ROOT, design=None):
    design = json.loads(design_file(root, design).read_text())
    included = [path for folder in design["inc"] for path in sorted((root / folder).glob("*.svh"))]
    for path in design["files"] + included:
        found = re.search(r"localparam\s+int\s+MAC_CHANNELS\s*=\s*(\d+)\s*;", (root / path).read_text(errors="replace"))
        if found:
            return int(found[1])
    raise RuntimeError("no MAC_CHANNELS in the design files")


def tap_sequence():
    """Tms and tdi for each tck cycle, and where IDCODE and MBIST_STATUS appear on tdo."""
    steps = [(1, 0)] * 5 + [(0, 0)]
    fields = {}

    def scan(instruction, length, data=0, field=None):
        steps.extend([(1, 0)] * (2 if instruction else 1) + [(0, 0), (0, 0)])
        if field:
            fields[field] = (len(steps), length)
        steps.extend((int(bit == length - 1), (data >> bit) & 1) for bit in range(length))
        steps.extend([(1, 0), (0, 0)])

    scan(False, 32, field="IDCODE")
    scan(True, 4, data=0b1001)
    scan(False, 18, field="MBIST_STATUS")
    return steps, fields


def four_state_body(cycles, slot):
    reads = []
    for address in REGISTER_READS:
        reads.append(f"    transfer(1'b0, 16'h{address:04x}, 32'h0, rdata);")
        if address == 0:
            reads.append("    id_value = rdata;")
        reads.append("    repeat (10) @(posedge cfg_clk);")
    steps, _ = tap_sequence()
    return fill(BODY, {
        "CYCLES": cycles, "STREAM": min(cycles - 200, 600), "SLOT": slot, "TAP_STEPS": len(steps),
        "TAP_TMS": f"{len(steps)}'b" + "".join(str(tms) for tms, _ in reversed(steps)),
        "TAP_TDI": f"{len(steps)}'b" + "".join(str(tdi) for _, tdi in reversed(steps)),
        "CHECKS": "\n".join(CHECK.format(name=name, condition=condition) for name, condition, _ in CONTROL),
        "READS": "\n".join(reads),
        "SUMMARY": "\n".join(f'    $display("CHECKED {name} %0d %0d %0d", checked_{name}, unknown_{name}, first_{name});'
                             for name, _, _ in CONTROL),
    })


def judge(output):
    if not re.search(r"^END cycles \d+", output, re.M):
        return [(False, "run", "the simulation ended without its summary")]

    verdicts = []
    checked = {found[1]: tuple(int(value) for value in found.groups()[1:])
               for found in re.finditer(r"^CHECKED (\w+) (-?\d+) (-?\d+) (-?\d+)$", output, re.M)}
    for name, _, meaning in CONTROL:
        if name not in checked:
            verdicts.append((False, name, "no summary line"))
            continue
        count, unknown, first = checked[name]
        detail = f"{unknown} unknown in {count} checked cycles" + (f", first in cycle {first}" if unknown else "")
        verdicts.append((count > 0 and unknown == 0, name, f"{detail} ({meaning})" if count else f"never checked ({meaning})"))

    # the ports must have been exercised, or a quiet output proves little
    stream = re.search(r"^TRAFFIC accepted (\d+) dropped (\d+) results (\d+)$", output, re.M)
    port = re.search(r"^TRAFFIC transfers (\d+) acknowledged (\d+) id (\S+)$", output, re.M)
    tap = re.search(r"^TRAFFIC tdo ([01xz]+)$", output, re.M)
    if not (stream and port and tap):
        return verdicts + [(False, "traffic", "no traffic summary")]
    accepted, dropped, results = (int(value) for value in stream.groups())
    verdicts.append((accepted > 0, "traffic/stream",
                     f"{accepted} vectors accepted, {dropped} dropped in the second cycle of a slot, {results} results"))
    transfers, acknowledged = int(port[1]), int(port[2])
    id_good = re.fullmatch(r"[0-9a-f]{8}", port[3]) and int(port[3], 16) >> 16 == ID_BLOCK
    verdicts.append((transfers == len(REGISTER_READS) + 1 and acknowledged == transfers and bool(id_good),
                     "traffic/registers", f"{acknowledged} of {transfers} transfers acknowledged, ID reads {port[3]}"))

    # $display gives the last step first
    sampled = tap[1][::-1]
    _, fields = tap_sequence()
    values = {}
    for name, (start, length) in fields.items():
        bits = sampled[start:start + length][::-1]
        values[name] = f"{int(bits, 2):0{(length + 3) // 4}x}" if re.fullmatch(r"[01]+", bits) else bits
    verdicts.append((values["IDCODE"] == f"{IDCODE:08x}" and not re.search("[xz]", values["MBIST_STATUS"]), "traffic/jtag",
                     f"IDCODE {values['IDCODE']} (expected {IDCODE:08x}), MBIST_STATUS {values['MBIST_STATUS']}"))
    return verdicts


def report(verdicts, title):
    failed = 0
    for passed, name, detail in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failed += not passed
    print(f"{title} FAIL: {failed} of {len(verdicts)} items failed" if failed else f"{title} PASS: {len(verdicts)} items")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog=(
        "The top level is simulated from the files of its design file, or with --netlist from the files given, with the kit's "
        "SRAM and standard-cell models, and in a netlist every flip-flop gets 0.1 ns from clock to output by SDF "
        "(flop_delays). The three resets are asserted together for their minimum lengths (rst_n and "
        "trst_n 300 ns, cfg_rst_n 120 ns), and from the end of the longest every control output is sampled at each falling "
        "edge of clk, under traffic on the stream, the register port and the TAP."))
    parser.add_argument("--netlist", nargs="+", metavar="FILE",
                        help="top netlist with the lane netlist, for example build/sondrio_ref/1_synth.v build/sondrio_lane/1_synth.v")
    parser.add_argument("--root", type=Path, default=ROOT, help="project folder with design.json (default: this checkout)")
    parser.add_argument("--design", help="design file of the top, from the project folder unless absolute "
                        "(default design.json; designs/sondrio_ref_x8.json for eight channels)")
    parser.add_argument("--cycles", type=int, default=2400, help="clk cycles after reset (default 2400, past the first results)")
    parser.add_argument("--work", type=Path, help="folder for the bench, image and log (default: a temporary folder)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        if args.cycles < 1000:
            raise RuntimeError("the traffic needs at least 1,000 cycles")
        with tempfile.TemporaryDirectory() as scratch:
            work = args.work or Path(scratch)
            work.mkdir(parents=True, exist_ok=True)
            files, clocks = sources(args.netlist, args.root.resolve(), args.design)
            ports = top_ports(files, work, args.timeout)
            slot = 8 // mac_channels(args.root.resolve(), args.design)
            text = bench("four_state_tb", ports, clocks, four_state_body(args.cycles, slot))
            files, sdf, flops = flop_delays(files, args.netlist, work) if args.netlist else (files, None, 0)
            output, widths, compile_seconds, run_seconds = simulate("four_state_tb", text, files, work, args.timeout,
                                                                    sdf=sdf)
        what = "netlists " + " ".join(args.netlist) if args.netlist else "RTL"
        if flops:
            what += f" ({flops:,} flip-flops with {FLOP_DELAY_NS} ns from clock to output)"
        if args.design:
            what += f" of {args.design}"
        print(f"simulated {what}: {args.cycles} cycles, compile {compile_seconds:.1f} s, run {run_seconds:.1f} s, "
              f"{time.monotonic() - started:.1f} s in all")
        for line in output.splitlines():
            if line.startswith("UNKNOWN"):
                print(f"  {line}")
        verdicts = [(not widths, "ports", "every port connection matches in width" if not widths else "; ".join(widths[:4]))]
        verdicts += judge(output)
    except (RuntimeError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        verdicts = [(False, "run", str(error))]
    return report(verdicts, "FOUR-STATE")


if __name__ == "__main__":
    sys.exit(main())
