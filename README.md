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

*The signed-off top level after its last repair stage and fill (run 61 of
runs/README.rst, the same picture as run 58): the four lanes stacked north
to south as hardened blocks, the west strip with the input, deal, register
and TAP logic, and the four scale-map SRAMs in the east strip. The routed
lane alone is in runs/lane_routed.png (run 24, whose layout runs 57 and 61
built again byte for byte; run 61 drew the same picture).*

## Status

Both levels are **signed off** by `signoff run`: the lane (`sondrio_lane`)
and the top (`sondrio_ref`) each print SIGNOFF PASS, with every check
passed and the pending list empty, and every own check passes. The figures
come from run 61: one uninterrupted `make -j2 signoff` at commit f5a2640
(tag `v1.0`), in a new clone with `build/` linked to a new, empty folder.
It built both levels from the RTL, signed off the lane while the top was
built, signed off the top, ran the own checks and ended with exit status 0
after 3 hours 18 minutes (`runs/reports/confirmation_run61.txt`). The
lane's GDS is byte for byte the one of runs 24, 40 and 57 and passes DRC
with all rules; the top's GDS and databases are byte for byte those of run
58. The commits after f5a2640 change the hand-off check, its tests, the
documents and the run records, none of which a stage or a sign-off run
reads.

Release 1.0 is commit f5a2640, recorded with its runs, verdicts and hashes in
`RELEASES.rst` (the tag `v1.0` exists only in the repository where it was made). The top meets the release bars
(`signoff run --release`, run 60, on the layout that run 61 built again).
The lane meets all of them but one: a release counts the mutants of the
design's own testbench alone, and for the lane that is the top-level
testbench, which catches 25 of 30 against 26. The lane testbench `lane_tb`,
which reaches three more through the lane's own ports, counts only outside
a release, so the lane's release run (run 57) ends SIGNOFF FAIL on that bar
alone. The release goes on with these routed layouts. The RTL is frozen at
commit a7dc1a3.

| target (customer's specification) | measured | run |
|---|---|---|
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, every mode | lane: met in all three modes at all corners (setup +0.497 ns, hold +0.103 ns); top (on the lane's Liberty): met in all three modes at all corners (setup +0.323 ns, hold +0.028 ns) | run 61 |
| port budgets (die vectors 3.8 ns in, results 3.4 ns out, register port and JTAG at 40%) | met in every mode, counted from the clock pins as the limits hold them (sdc 34 of 34), port skew 0.313 ns | run 61 |
| flat timing across the lane boundary | met in all three modes at both corners: setup +0.323 ns slow, hold +0.332 ns slow and +0.028 ns fast | `scripts/flat_timing.py` in run 61, `runs/reports/confirmation_run61.txt` |
| throughput, one pixel every two cycles at four channels | 0.5 results per cycle | bench run `workload` |
| fixed latency, at most 2,200 cycles at four channels | 2,104 cycles for every one of 233 vectors | `scripts/latency_count.py`, bench run `workload` |
| about 86,000 cells, channels 4 to 8 | 108,274 cells without mapping buffers at four channels; after routing 39,736 cells a lane and 10,089 at the top (109,268 in all) | runs/trial_synthesis.rst, run 61 |
| 53% flat utilization (die-area goal 52.5% to 53.5%), outline twice as wide as tall | 52.67% flat after routing; die 4,717.44 by 2,358.72 µm, 11.127 mm², inside the goal; aspect 2.000 | run 61 (`goals`, `scripts/check_targets.py`) |
| channels between lanes at most 40 µm | 37.8 µm | `scripts/check_targets.py` in run 61 |
| static IR drop within 2% at 1.25 times peak power (lane 0.6%, top 1.0% at peak) | lane 0.13% and top 0.65% (VDD) at the peak workload, 0.78% together, 0.98% at 1.25 times peak against 2% | run 61 |
| supply current density under 0.7 × 0.5 of the DC limit at 1.25 times peak, each tap | lane worst 0.788 of the limit; top worst 0.753 with no item over, each tap 12.4% to 25.4% of its rail and at most 0.60 of its limit | `scripts/check_em.py` in run 61; taps in `runs/reports/em_top_run58.txt` (the same layout) |
| map macro input slew 5% under the macro's 0.595 ns | worst 0.411 ns on the flow's extraction, 0.427 ns at sign-off | `make pins-top` on run 58 (the layout that run 61 built again), `runs/reports/map_pins_run58.txt` |
| clock trunks at double width under the same limit | worst 0.442 of the limit; drawn 0.40 µm on Metal2 to TopMetal1, not on Metal5 and TopMetal1 as planned | `scripts/check_trunk.py` in run 61 |
| full scan, at most about 1,700 flip-flops a chain | 22 chains, 29,730 flip-flops, shift through the final netlists at 40 ns (each lane 7,099 flip-flops in five chains), the TAP's 97 flip-flops left out by design | `scripts/scan_shift.py` in run 61 |
| no control output unknown after reset | RTL and both final netlists | `scripts/sim_four_state.py` in run 61 |
| memory BIST and JTAG shown on the final netlists | every bench run passes on each level's synthesized and final netlists from four starts; run `mbist` sees a stuck bit in a lane macro, a map macro and every macro through `MBIST_STATUS` (0x00007, 0x10003, 0x3FFFF) and a clean run after release | run 61 (`gatesim`) |
| DRC and LVS clean | lane: DRC (all rules) and LVS pass; top: DRC main decks and LVS pass with the lanes as signed blocks, the extra rules left out over 10,000 cells; the stricter antenna reading finds only the lane 3 input gate at 200.4 against 200 (220 may stand) | run 61; the stricter reading on run 58's GDS, which run 61 streamed again byte for byte (`runs/reports/strict_antenna_run58.txt`) |
| mutants, coverage | coverage 100% of lines, 99.48% (top) and 99.55% (lane) of branches; mutants 27 of 30 at the top and 28 of 30 in the lane with the lane testbench (25 by the top-level testbench alone, which is what a release counts), against 26 | run 61 |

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
| `make handoff` | the hand-off views of both levels, from the final databases as they stand, into `build/handoff/LEVEL/` (`HANDOFF_DIR`): the signed GDS, the LEF abstract with antenna areas, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, the SDC of each mode, and `manifest.json` with each file's SHA-256 and the commit; it fails on a missing or empty view, a GDS other than the one in `build/signoff/LEVEL/report.json` (`SIGNOFF_DIR`), or Liberty views whose largest clock-to-output delay does not rise from fast to typical to slow |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the lane's while the top is built), then `scripts/own_checks.sh`, ending with every verdict |
| `make release` | after `make signoff`, `signoff run --release` on each level into `build/release/LEVEL/`, passing only if both print SIGNOFF PASS |
| `make synth-lane`, `make gpl-lane`, ... | single stages; each stage saves `build/LEVEL/N_stage.odb` and is redone when its inputs' content changes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The flow stages are synthesis, floorplan, power grid, global placement
(with scan stitching), detailed placement, clock tree, global route,
detailed route with antenna repair, repair on extracted parasitics (ECO),
and fill with GDS. `build/` may be a link to a cache folder; every result is
rebuilt from the committed files. The top's sign-off reads the lane's
result, so it follows the lane's, which runs while the top is built. The
top's runs on two cores unless given more (`TOP_SIGNOFF_CORES`), because
its DRC decks take 7 to 17 GB each and four at once beside other work came
to about 45 GB; alone at four cores it took 21 minutes (run 58). With the
lane signed off, `make -o signoff-lane signoff` signs off the top alone.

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

- Release bar for the lane's mutants: the top-level testbench alone catches
  25 of 30 lane mutants against 26, and a release counts no other bench
  (run 57, `signoff run --release`, SIGNOFF FAIL on this bar alone). The
  lane testbench catches 28 of 30 outside a release. Of the two survivors,
  one delays the scale shift by a slot, which shows only when `SCALE_SHIFT`
  changes in flight (whose result the specification leaves open), and one
  flips a held skew bit in cycles where it is not compared
  (`doc/verification.rst`).
- Hold at the top is +0.028 ns at the fast corner (runs 58 and 61), on the map
  address path through the buffer that stage `7_eco` puts halfway along the
  net of `place2380`; before that buffer the path had +0.099 ns (run 52).
  The worst capacitance at sign-off is 287.6 fF against 300
  (`place2359/X`), over the 95% that `7_eco` holds on its own extraction,
  which reads this pin lower.
- The top's `7_eco` reroutes every signal wire from the kept guides, so a
  change to the stage or its inputs can leave another net over an antenna
  ratio. It now diodes such gates and stops if any net stays over, which
  run 58 needed once. At one commit and thread count the stage repeats
  byte for byte (runs 58 and 61).
- The repair stage's second round at the top ran on the clock branch
  balance both times (spread over 0.1 ns after round 1), not on slack: round
  1 left +0.382/+0.093 ns (run 36) and +0.521/+0.070 ns (run 46). It still
  repairs with one SDC in which the test inputs are free, so shift paths
  are timed at the func period there.
- The stricter antenna reading finds the lane 3 input gate at 200.4 against
  200, inside the lane's layout (220 may stand); sign-off's antenna check
  passes both levels (`runs/reports/strict_antenna_run58.txt`).
- The kit's extra DRC rules are not run on the top, which has over 10,000
  cells, and a release leaves them out too; on run 25's smaller top they
  had not finished in 180 minutes. The lane passes them (runs 57 and 61).
- The trunk is routed on Metal2 to TopMetal1 at double width: with every
  clock net held to Metal5 and TopMetal1, global routing did not converge.
- The EM check does not judge segments inside standard-cell supply pins,
  where the solver puts a cell's whole current on one node. It lists the
  worst of them: 1.33 times the limit at the top and 1.27 in the lane
  (run 61), on Metal1 inside one cell's pin.
