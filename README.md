# Sondrio-REF

Sondrio-REF is the robust reference builder of a patterned-wafer inspection
image processor, in IHP SG13G2 at 118 MHz. For every pixel position of a
swath it takes the samples of eight dies and builds a defect-free reference
with an iteratively reweighted M-estimator (median start, four Huber or Tukey
reweighting iterations with a per-column scale), and returns the reference,
the eight final weights and the column's scale. Four hardened lanes
(`sondrio_lane`) do the estimation, and the top level (`sondrio_ref`) deals
the die vectors to them, keeps the 4,096-column scale map and merges the
results. Each lane holds three 512x32 two-port SRAMs as a ping-pong tile
buffer, and the top four more for the scale map: 16 macros in all.

![Sondrio-REF routed at 118 MHz](runs/top_routed.png)

*The top level after detailed routing and fill (run 32 of runs/README.rst):
the four lanes stacked north to south as hardened blocks, the west strip
with the input, deal, register and TAP logic, and the four scale-map SRAMs
in the east strip. The routed lane alone is in runs/lane_routed.png
(run 24).*

## Status

The design is **not signed off**. The lane has its full sign-off run to the
verdict: run 30, on the layout of run 24 (flow of commit 248fdb7), prints
SIGNOFF OPEN with every check passed, DRC with all its rules and LVS
included, and only the mutant count open (25 of 30 against 26, the
survivors explained in `signoff/pending`). The top's last sign-off run is
run 27, on the layout of run 25 (flow of commit 2d0eeb9); its misses
(port budgets, port skew, fanout, shift-mode hold, LVS waiting on the lane)
stand in `signoff/pending`. The flow of commit ea16108 changes what caused
most of them: every top budget now counts from the clock pin, the result
registers have an early clock branch, and the repair stage balances the
clock branches again on each extraction (`runs/top_clock.rst`). Run 32 built
the top to GDS with it: on its last extraction the flow reads setup
+0.519 ns and hold +0.118 ns, and the branches sit within 0.05 ns of the
lanes, but the result branch got no tree (fanout 73), which the commit
after run 32 fixes, and run 32 has had no sign-off run. The top's DRC on
run 25's GDS (run 33) found no marker in the main decks, and its extra deck
did not finish in 180 minutes. The RTL is frozen at commit a7dc1a3. The
figures below come from runs 26, 27, 30 and 32 as each row names; the
layout picture is run 32's.

| target (customer's specification) | measured | run |
|---|---|---|
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, every mode | lane: setup, hold and recovery met in all three modes at all corners; top (on the lane's Liberty): met in func and mbist at all corners, shift-mode hold at the die-vector inputs -3.265 ns (111 ports) | runs 26 and 27 |
| port budgets (die vectors 3.8 ns in, results 3.4 ns out, register port and JTAG at 40%) | run 27: met as constrained from the mean clock arrival, which sign-off's sdc check refused (it holds them from the pin edge); since commit ea16108 the constraints count from the pin edge (early sdc check 34 of 34), and run 32 meets them in the flow, not yet in sign-off | runs 27 and 32 |
| flat timing across the lane boundary | func and mbist met at both corners (setup +0.504 ns, hold +0.079 ns slow and +0.019 ns fast); into the lanes setup +0.521 ns, hold inside the lanes +0.121 ns fast; shift hold -3.265 ns at the die-vector inputs | `scripts/flat_timing.py` on runs 26 and 27 |
| top tree balanced to the lanes' insertion | registers 2.70 to 4.06 ns (mean 3.66) against the lanes' 3.27 to 3.76 ns (mean 3.51) at the slow corner; the east strip's registers are early by about 1 ns, so the result registers miss sign-off's port skew (0.956 ns against 0.5) | `scripts/flat_timing.py`, run 27 |
| throughput, one pixel every two cycles at four channels | 0.5 results per cycle | bench run `workload` |
| fixed latency, at most 2,200 cycles at four channels | 2,104 cycles for every one of 233 vectors | `scripts/latency_count.py`, bench run `workload` |
| about 86,000 cells, channels 4 to 8 | 108,274 cells without mapping buffers at four channels; after routing 39,736 cells a lane and 9,306 at the top, 168,250 in all with tie, repair and tree cells | runs/trial_synthesis.rst, `scripts/check_targets.py` on runs 24 and 25 |
| 53% flat utilization, outline twice as wide as tall | 52.54% after routing; aspect ratio 2.000 on a 4,717.44 by 2,358.72 µm die | `scripts/check_targets.py` on runs 24 and 25 |
| channels between lanes at most 40 µm | 37.8 µm | `scripts/check_targets.py` |
| lanes on Metal1 to Metal5 with their grid on Metal5 and TopMetal1; top on Metal1 to TopMetal1 with power on TopMetal1 and TopMetal2 | met at both levels | `scripts/check_targets.py` |
| static IR drop within 2% at 1.25 times peak power (lane 0.6%, top 1.0% at peak) | lane passes its 0.6%; top passes its 1.0% without the lanes' current, since the lane's run had not finished (an estimate) | runs 26 and 27 |
| supply current density under 0.7 × 0.5 of the DC limit at 1.25 times peak | lane worst 0.788 of the limit; top worst 0.670 without the lanes' current (an estimate); each tap listed | `scripts/check_em.py` on runs 26 and 27 |
| clock trunks at double width under the same limit | worst 0.442 of the limit; drawn 0.40 µm, the longest stretches on Metal3, not on Metal5 and TopMetal1 as planned | `scripts/check_trunk.py` on run 27 |
| full scan, at most about 1,700 flip-flops a chain | 22 chains shift through the final netlists: 20 lane chains of 1,419 to 1,420, the top's clk chain of 1,280 and cfg_clk chain of 54 | `scripts/scan_shift.py` on runs 26 and 27 |
| no control output unknown after reset | passes on the RTL and on both final netlists | `scripts/sim_four_state.py` on runs 26 and 27 |
| memory BIST and JTAG shown on the final netlists | all bench runs, `mbist` and `jtag` among them, pass on each level's synthesized and final netlists from four starts (the top's with the lanes as RTL) | runs 26 and 27 (`gatesim`) |
| DRC and LVS clean | lane: DRC (all rules) and LVS pass in run 30; top (run 33, on run 25's GDS): the main DRC decks find no marker, the extra deck did not finish in 180 minutes; top of run 27: LVS matches in 11 of 12 items and takes the lanes as clean only after the lane's whole run has signed them off, DRC not run; the stricter antenna deck finds two gates at ratios of 203.7 and 200.4 against 200 in the top's GDS | runs 27, 30 and 33, `runs/reports/strict_antenna_run25.txt` |
| register comparison with the RTL | lane: every register proved but three, which 64 random runs of 20,000 cycles match; top: every register proved | run 26, and run 27's check run |
| mutants, coverage | coverage 100% of lines, 99.48% (top) and 99.55% (lane) of branches; mutants 25 of 30 at both levels against 26 | CI, runs 26 and 27 |

## What the project needs

- `signoff`, the sign-off command installed on the machine, which judges
  every check (only SIGNOFF PASS is signed off).
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
  Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
  `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model and own-check tests, `signoff run --only lock,design,bench` on both levels, mutants and coverage, the lane through global placement with its log and floorplan checks, and `signoff run --early` on both levels |
| `make final-lane`, `make views-lane`, `make final-top` | each level to GDS; the lane's LEF and Liberty views (one corner a session) feed the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `scripts/own_checks.sh`, ending with every verdict |
| `make synth-lane`, `make gpl-lane`, ... | single stages; each stage saves `build/LEVEL/N_stage.odb` and is redone when its inputs' content changes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The flow stages are synthesis, floorplan, power grid, global placement
(with scan stitching), detailed placement, clock tree, global route,
detailed route with antenna repair, repair on extracted parasitics (ECO),
and fill with GDS. `build/` may be a link to a cache folder; every result is
rebuilt from the committed files. The sign-off runs go one at a time, the
lane's first, since the top reads the lane's result. The top's runs on two
cores (`TOP_SIGNOFF_CORES`), because its DRC decks take 7 to 17 GB each and
four at once came to about 45 GB.

The project's own checks (`scripts/`), each with a test that shows it
failing on a bad input: scan shift through every chain of a netlist set,
a four-state reset simulation in Icarus, the latency count, flat
utilization with the outline, channels and routing layers, flat timing
across the lane boundary with the flat clock arrivals, supply current
density at 1.25 times peak power, and the clock trunk's current density.

## Documents

- `doc/specification.rst`: the function bit for bit, pipeline and latency,
  clocks, resets, modes, scan, floorplan, power, size and the RTL freeze.
- `doc/interface.rst`: ports, registers, JTAG instructions and the outcome
  where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/verification.rst`: the testbench runs, the model tests and the
  mutants that no test reaches.
- `doc/constraints.rst`: the timing constraints, budgets and exceptions.
- `runs/`: the table of runs, the trial synthesis, the placement and routing
  records, the sign-off runs, report excerpts and layout pictures.

## Open

- The top of the current flow has no sign-off run. Run 32 (flow of commit
  ea16108) reached GDS with pin-edge budgets and the branches balanced on
  extracted wires, but left the result branch without a tree (73 registers
  on one buffer) and two map SRAM BIST write-enable pins 0.05 ns over the
  slew limit, with four register outputs at fanouts of 9 to 12. The branch
  is listed to the tree builder since the commit after run 32; the next
  build runs from the tree stage, then the top's sign-off run.
- The top's DRC: the main decks are clean on run 25's GDS, and the extra
  deck, which sign-off runs below 10,000 cells (the top had 9,314), did not
  finish in 180 minutes (run 33). It needs a run alone with more patience.
- The tree stage misjudges the east and result branches by about 1.3 ns
  (placement estimates), so its hold repair sizes the die-vector inputs for
  a clock 0.75 ns later than the routed one; the repair stage corrects the
  balance, and setup at those inputs has room for the excess delay.
- The GDS writer puts the date into the file, so a GDS streamed again from
  an identical database differs from the signed one in its date fields.
- Mutants: 25 of 30 at both levels against 26; the survivors and why no
  input reaches them are in `signoff/pending`.
- The stricter antenna deck finds two gates in run 25's GDS at ratios of
  203.7 and 200.4 against 200, one in the west strip and one inside a
  lane; sign-off's antenna check passes both levels. Not yet run on run 32.
- The top's IR drop and current density (runs 27) leave out the lanes'
  current; the lane's run 30 now gives it to the next top run.
- The trunk is routed on Metal2 to TopMetal1 at double width: with every
  clock net held to Metal5 and TopMetal1, global routing did not converge.
- The EM check does not judge segments inside standard-cell supply pins,
  where the solver puts a cell's whole current on one node; on the lane the
  worst of those reads 1.27 times the limit.
- `flow/common/final.tcl` reports the fast corner without extracted
  parasitics, so its hold figure is not to be read; sign-off's is.
- The repair stage runs a second round at the top every time, because the
  clk chain's scan output is held to the func period there (0.37 ns short);
  sign-off times it in shift, where it is met.
