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

*The top level after its last repair stage and fill (run 50 of
runs/README.rst): the four lanes stacked north to south as hardened blocks,
the west strip with the input, deal, register and TAP logic, and the four
scale-map SRAMs in the east strip. The routed lane alone is in
runs/lane_routed.png (run 24).*

## Status

The design is **not signed off**. The lane's full sign-off, run 51 (layout
of run 24, commit 10cbf77 with the fault-injection bench), prints SIGNOFF
OPEN with every check passed, DRC with all rules and LVS included, and only
the mutant count open (25 of 30 against 26). The top's full sign-off, run
52 (layout of run 50, flow of commit 8cac34e with the kept-guides change of
the commit after it), passes timing in every mode and corner, the port
budgets and skew, LVS with the signed lanes, the DRC main decks, the static
drop (0.65% against 1.0%, 4.42% before the new grid), the gate-level runs
with the memory BIST seen to fail and recover, and the mutants (27 of 30).
It printed SIGNOFF FAIL only because it read a pending row for the static
drop that no longer fails; that row is removed, and run 53 (``--only
ir,electrical,levels`` on the same layout) shows the verdict with the
current list. Open at the top are one driver 0.3 fF over its capacitance
limit (300.3 fF against 300, a buffer driving 420 µm to a map pin-group
buffer) and, through the level check, the lane's mutant count. Every miss
is listed with its figure in `signoff/pending`. No `make signoff` from a
clean checkout has been run at this commit, so the release run is still to
come. The RTL is frozen at commit a7dc1a3.

| target (customer's specification) | measured | run |
|---|---|---|
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, every mode | lane: met in all three modes at all corners (setup +0.497 ns, hold +0.103 ns); top (on the lane's Liberty): met in all three modes at all corners (setup +0.314 ns, hold +0.099 ns) | runs 51 and 52 |
| port budgets (die vectors 3.8 ns in, results 3.4 ns out, register port and JTAG at 40%) | met in every mode, counted from the clock pins as the limits hold them (sdc 34 of 34), port skew 0.311 ns | run 52 |
| flat timing across the lane boundary | met in all three modes at both corners: setup +0.314 ns slow, hold +0.332 ns slow and +0.099 ns fast | `scripts/flat_timing.py` on runs 51 and 52, `runs/reports/flat_timing_runs51_52.txt` |
| throughput, one pixel every two cycles at four channels | 0.5 results per cycle | bench run `workload` |
| fixed latency, at most 2,200 cycles at four channels | 2,104 cycles for every one of 233 vectors | `scripts/latency_count.py`, bench run `workload` |
| about 86,000 cells, channels 4 to 8 | 108,274 cells without mapping buffers at four channels; after routing 39,736 cells a lane and 10,077 at the top | runs/trial_synthesis.rst, runs 51 and 52 |
| 53% flat utilization (die-area goal 52.5% to 53.5%), outline twice as wide as tall | 52.67% flat after routing; die 4,717.44 by 2,358.72 µm, 11.127 mm², inside the goal; aspect 2.000 | run 52 (`goals`), `scripts/check_targets.py` on runs 51 and 52 |
| channels between lanes at most 40 µm | 37.8 µm | `scripts/check_targets.py` |
| static IR drop within 2% at 1.25 times peak power (lane 0.6%, top 1.0% at peak) | lane 0.13% and top 0.65% (VDD) at the peak workload, 0.78% together, 0.98% at 1.25 times peak against 2% | runs 51 and 52 |
| supply current density under 0.7 × 0.5 of the DC limit at 1.25 times peak, each tap | lane worst 0.788 of the limit; top worst 0.752 with no item over (615 over before the new grid), each tap 12.4% to 25.4% of its rail and at most 0.60 of its limit | `scripts/check_em.py` on runs 51 and 52, `runs/reports/em_top_run52.txt` |
| map macro input slew 5% under the macro's 0.595 ns | worst 0.409 ns on the flow's extraction (0.592 before the pin drivers) | `make pins-top` on run 50 |
| clock trunks at double width under the same limit | worst 0.442 of the limit; drawn 0.40 µm on Metal2 to TopMetal1, not on Metal5 and TopMetal1 as planned | `scripts/check_trunk.py` on run 52 |
| full scan, at most about 1,700 flip-flops a chain | 22 chains, 29,730 flip-flops, shift through the final netlists at 40 ns (each lane 7,099 flip-flops in five chains), the TAP's 97 flip-flops left out by design | `scripts/scan_shift.py` on runs 51 and 52 |
| no control output unknown after reset | RTL and both final netlists | `scripts/sim_four_state.py` on runs 51 and 52 |
| memory BIST and JTAG shown on the final netlists | every bench run passes on each level's synthesized and final netlists from four starts; run `mbist` sees a stuck bit in a lane macro, a map macro and every macro through `MBIST_STATUS` (0x00007, 0x10003, 0x3FFFF) and a clean run after release | runs 48, 51 and 52 (`gatesim`) |
| DRC and LVS clean | lane: DRC (all rules) and LVS pass; top: DRC main decks and LVS pass with the lanes as signed blocks, the extra rules left out over 10,000 cells; the stricter antenna reading finds only the lane 3 input gate at 200.4 against 200 (220 may stand) | runs 51 and 52, `runs/reports/strict_antenna_run50.txt` |
| mutants, coverage | coverage 100% of lines, 99.48% (top) and 99.55% (lane) of branches; mutants 27 of 30 at the top and 25 of 30 in the lane, against 26 | runs 51 and 52 |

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
| `make handoff` | the hand-off views of both levels, from the final databases as they stand, into `build/handoff/LEVEL/` (`HANDOFF_DIR`): the signed GDS, the LEF abstract with antenna areas, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, the SDC of each mode, and `manifest.json` with each file's SHA-256 and the commit; it fails on a missing or empty view, or a GDS other than the one in `build/signoff/LEVEL/report.json` (`SIGNOFF_DIR`) |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the lane's while the top is built), then `scripts/own_checks.sh`, ending with every verdict |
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
- `doc/integration.rst`: for chip integration, the outline, pins, supply
  taps, clocks and insertion delay, port budgets, resets, test access and
  the latency count for the detector.
- `runs/`: the table of runs, the trial synthesis, the placement and routing
  records, the sign-off runs, report excerpts and layout pictures.

## Open

- One driver of the top (`place2368/X`) is 0.3 fF over its capacitance
  limit at the slow corner (300.3 fF against 300, run 52): an `sg13g2_buf_1`
  that the design repair left driving 420 µm to a map pin-group buffer.
  Stage `7_eco` read it just under the limit on its own slow extraction, so
  the stage is to treat a pin over 95% of its limit as over.
- Mutants: the lane catches 25 of 30 against 26 (run 51); the fault-injection
  runs do not reach its survivors, and why no allowed input does is in
  `signoff/pending`. The top's level check stays open on the lane's count.
  The top catches 27 of 30 (run 52).
- No `make signoff` from a clean checkout has run at this commit. The
  synthesis stamps hash the design files whole, bench section included, so a
  bench change there rebuilds both levels; the stamp is to take only the
  RTL part, which itself rebuilds everything once, so it waits for the clean
  run.
- The flow's lane LEF leaves the `clk` pin's antenna gate area out (its net
  is a clock net); the hand-off LEF includes it (2.90 µm²).
- The repair stage's second round at the top ran on the clock branch
  balance both times (spread over 0.1 ns after round 1), not on slack: round
  1 left +0.382/+0.093 ns (run 36) and +0.521/+0.070 ns (run 46). It still
  repairs with one SDC in which the test inputs are free, so shift paths
  are timed at the func period there.
- The stricter antenna reading finds the lane 3 input gate at 200.4 against
  200, inside the lane's layout (220 may stand); sign-off's antenna check
  passes both levels.
- The kit's extra DRC rules are not run on the top, which has over 10,000
  cells; on run 25's smaller top they had not finished in 180 minutes.
- The trunk is routed on Metal2 to TopMetal1 at double width: with every
  clock net held to Metal5 and TopMetal1, global routing did not converge.
- The EM check does not judge segments inside standard-cell supply pins,
  where the solver puts a cell's whole current on one node.
- `make handoff` builds every view of both levels from these layouts (run
  54, `runs/reports/handoff_run54.txt`); the release run (`signoff run
  --release`) and the v1.0 tag wait for the clean run.
