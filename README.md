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

![Sondrio-REF at eight channels, release 2.0](runs/top_x8_closed.png)

*The eight-channel top level of release 2.0 (layout of run 98, signed off in
runs 99 and 104): 5,019.84 by 2,509.92 µm, the same floorplan with larger
lanes. The lane alone is in runs/lane_x8_closed.png (layout of run 95).*

## Status

This section gives the state at the commit that holds this file. Each
figure names its run; `runs/README.rst` gives each run's commit, command
and result, and `runs/repairs.rst` the record of the repairs.

**Releases.** Release 1.1 (four channels, commit f786744) and release 2.0
(eight channels, the faster speed grade, commit dd533bf) are recorded in
`RELEASES.rst` with their runs, verdicts and GDS hashes. Every level of both
printed SIGNOFF PASS under `signoff run --release` (runs 67 and 68 at
f786744; runs 103 to 106 at dd533bf). Their GDS are not changed, and no
later release is made.

**Faults found after release 2.0.** Both releases carry five faults
(design review rows X26 to X29 and X34):

1. One defective die could pull the reference toward the plain mean under
   the reset (Huber) weight table.
2. `cfg_rst_n` alone could split a register write between the bank, the
   lanes' tables and the settings.
3. `MBIST_CTRL` kept its bits through Test-Logic-Reset (IEEE 1149.1).
4. No mode timed `scan_en`, though full scan asks setup and hold in every
   mode.
5. The top's core ring puts its VDD and VSS sides on TopMetal2 2 µm apart
   over the die's width, where the kit's rule TM2.bR asks 5.0 µm beside a
   line wider than 5.0 µm over a run of more than 50 µm (known issue
   `sondrio_ref:drc:rule/TM2.bR`, under Open). Sign-off's drc check does
   not mark it, because the kit's deck checks the rule in a way that
   KLayout's default shielding hides.

Faults 1 to 4 are mended in the RTL, model, case files, constraints and
testbench at both channel counts, and fault 5 in both tops' grid stages
(`ring_spacing` 5.0 µm), with the project's own deck for the rule
(`rules/topmetal2.drc`) run inside sign-off's drc check of both tops. Each
mend has a test that fails before it: testbench run `outlier` (lane) and
run `table` (top); sign-off's crossing check with one reset entry for each
reset; `tap_reset` in run `jtag`; mode `shift`, which times `scan_en`
against `clk` at 40 ns; and the own deck with its tests
(`tests/test_topmetal2_rule.py`).

**Layouts of the mended design**, at this commit:

| level | layout | GDS SHA-256 | sign-off | own checks |
|---|---|---|---|---|
| four-channel lane | run 123 | `778fd62e…` | **SIGNOFF PASS** (runs 133 and 170) | pass (run 172) |
| four-channel top | run 169 | `4e191f7b…` | **SIGNOFF PASS** (run 171) | pass (run 172) |
| eight-channel lane | run 132 | `71ee3d64…` | **SIGNOFF PASS** (runs 141, 166 and 175) | pass but for the lane boundary budget (run 156, under Open) |
| eight-channel top | run 174, not finished (through the scan repair stage) | none | not signed off | not run |

**The eight-channel top is not signed off on the mended design.** Its
layout on the flow of this commit (the mended RTL, the outline of commit
45c01ce, the grid of d40ebd6 and the ring spacing of bf180b5) was started
in run 174 and went through its scan repair stage (`5_5_eco`): global route −0.001 / +0.061 ns; the repair, electrical and scan repair stages each ended with no net over the antenna ratio, the electrical stage at +0.104 / +0.133 ns and the scan repair stage at −0.384 / +0.102 ns on the flow's extraction with the repairs' extra 0.6 ns at the lanes' clock pins (`runs/reports/x8_top_runs174_175.txt`). Its last stage (`5_6_eco`) was stopped with the session; the clock slew stage, fill and GDS did not run. The last eight-channel top layouts that
finished are older and have the ring sides 2 µm apart:

- run 153 (flow of commit f647588, GDS `60ac4340…`) printed SIGNOFF PASS
  (run 155) before the own TopMetal2 deck existed, and its own checks fail
  on flat timing in mode `mbist` at the slow corner (−0.0407 ns) and flat
  utilization (54.18% against 52.5% to 53.5%) (run 156);
- run 162 (flow of commit a9c2c95 with the clock slew stage of e089044,
  GDS `08735979…`) failed sign-off's `routing` check on a grid short and
  `record` in a partial run (run 163); its own checks were not run.

The causes of run 156's misses and of run 163's short are mended in the
flow of this commit (design review X31, X32 and the grid stage's boundary
check), but no layout of it has shown them gone.

### Figures of the mended layouts

Sign-off's figures are on its own extraction. `record` compares each
sign-off run with the level's figures in `runs/signoff.csv`.

| level, mended RTL | layout | GDS SHA-256 | sign-off | setup / hold (ns) | power | also measured |
|---|---|---|---|---|---|---|
| four-channel lane | run 123 | `778fd62e…` | **SIGNOFF PASS**, 29 checks, DRC with all 862 rules (run 133) | +0.439 / +0.108 | 43.861 mW | mutants 29 of 30 and 19 of 20; coverage 100% of lines, 99.556% of branches; IR 0.15% |
| four-channel top | run 169 (ring sides 5 µm apart) | `4e191f7b…` | **SIGNOFF PASS**, 31 checks, DRC main decks, 590 rules, and the own TopMetal2 deck (run 171, after the record's renewal; run 170 failed on the record alone) | +0.546 / +0.074 | 192.07 mW | mutants 27 of 30 and 19 of 20; coverage 100% and 99.486%; IR 0.66%; worst capacitance 274.7 of 300 fF; own checks all pass (run 172), flat +0.421 / +0.074 ns, 53.21% flat; run 135's layout (`646543a4…`, runs 140 and 150) has the ring sides 2 µm apart |
| eight-channel lane | run 132 | `71ee3d64…` | **SIGNOFF PASS**, 30 checks, DRC with all 862 rules (run 141; again in runs 166 and 175, on the same GDS rebuilt byte for byte from empty build folders in runs 165 and 167) | +0.231 / +0.119 | 68.568 mW | mutants 30 of 30 and 18 of 20; coverage 99.574% of lines, 99.034% of branches; IR 0.08%; the boundary budget fails at the fast corner by 2.9 ps |
| eight-channel top, not signed off | run 153 (ring sides 2 µm apart) | `60ac4340…` | **SIGNOFF PASS**, 31 checks, DRC with all 862 rules (run 155), before the own TopMetal2 deck | +0.416 / +0.108 | 293.11 mW | own checks fail on flat `mbist` timing (−0.0407 ns) and flat utilization (54.18%) (run 156); mutants 29 of 30 and 19 of 20; coverage 99.735% of lines, 98.919% of branches; IR 0.53% |

### Release 1.1, four channels

These are the figures of release 1.1 (commit f786744), on the released RTL
and the layouts of release 1.0 (runs 57, 58 and 61; no stage was rebuilt).
Both levels print SIGNOFF PASS under `signoff run --release` with no
pending row (runs 67 and 68), the hand-off views are run 69 and every own
check passes (run 70). The release gives the lane a design testbench of
its own, `lane_tb`, which catches 29 of 30 lane mutants. The figures come
from runs 61 and 66 to 70. The released RTL is frozen at commit a7dc1a3.

| target (customer's specification) | measured | run |
|---|---|---|
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, every mode | lane: met in all three modes at all corners (setup +0.497 ns, hold +0.103 ns); top (on the lane's Liberty): met in all three modes at all corners (setup +0.323 ns, hold +0.028 ns) | runs 61, 67 and 68 |
| port budgets (die vectors 3.8 ns in, results 3.4 ns out, register port and JTAG at 40%) | met in every mode, counted from the clock pins as the limits hold them (sdc 34 of 34), port skew 0.313 ns | runs 61 and 68 |
| flat timing across the lane boundary | met in all three modes at both corners: setup +0.323 ns slow, hold +0.332 ns slow and +0.028 ns fast | `scripts/flat_timing.py` in runs 61 and 70 |
| throughput, one pixel every two cycles at four channels | 0.5 results per cycle at the top, 0.125 at each lane's output | bench run `workload` of each level (runs 67 and 68) |
| fixed latency, at most 2,200 cycles at four channels | 2,104 cycles for every one of 233 vectors | `scripts/latency_count.py`, bench run `workload` |
| about 86,000 cells, channels 4 to 8 | 108,274 cells without mapping buffers at four channels; after routing 39,736 cells a lane and 10,089 at the top (109,268 in all) | runs/trial_synthesis.rst, run 61 |
| 53% flat utilization (die-area goal 52.5% to 53.5%), outline twice as wide as tall | 52.67% flat after routing; die 4,717.44 by 2,358.72 µm, 11.127 mm², inside the goal; aspect 2.000 | runs 68 (`goals`) and 70 (`scripts/check_targets.py`) |
| channels between lanes at most 40 µm | 37.8 µm | `scripts/check_targets.py` in runs 61 and 70 |
| static IR drop within 2% at 1.25 times peak power (lane 0.6%, top 1.0% at peak) | lane 0.13% and top 0.65% (VDD) at the peak workload (lane 43.05 mW, block 189.15 mW), 0.78% together, 0.98% at 1.25 times peak against 2% | runs 66 to 68 |
| supply current density under 0.7 × 0.5 of the DC limit at 1.25 times peak, each tap | lane worst 0.788 of the limit; top worst 0.753 with no item over, each tap 12.4% to 25.4% of its rail and at most 0.60 of its limit | `scripts/check_em.py` in runs 61 and 70; taps in `doc/integration.rst` (run 61) |
| map macro input slew 5% under the macro's 0.595 ns | worst 0.411 ns on the flow's extraction, 0.427 ns at sign-off | `make pins-top` on run 58 (the layout that run 61 built again), `runs/reports/map_pins_run58.txt` |
| clock trunks at double width under the same limit | worst 0.442 of the limit; drawn 0.40 µm on Metal2 to TopMetal1, not on Metal5 and TopMetal1 as planned | `scripts/check_trunk.py` in runs 61 and 70 |
| full scan, at most about 1,700 flip-flops a chain | 22 chains, 29,730 flip-flops, shift through the final netlists at 40 ns (each lane 7,099 flip-flops in five chains), the TAP's 97 flip-flops left out by design | `scripts/scan_shift.py` in runs 61 and 70 |
| no control output unknown after reset | RTL and both final netlists | `scripts/sim_four_state.py` in runs 61 and 70 |
| memory BIST and JTAG shown on the final netlists | every bench run passes on each level's synthesized and final netlists from four starts; at the top run `mbist` sees a stuck bit in a lane macro, a map macro and every macro through `MBIST_STATUS` (0x00007, 0x10003, 0x3FFFF), at the lane `bist_fail` reads 001 and 111, and a clean run follows each release of the fault | runs 67 and 68 (`gatesim`) |
| DRC and LVS clean | lane: DRC (all rules) and LVS pass; top: DRC main decks and LVS pass with the lanes as signed blocks, the extra rules left out over 10,000 cells; the top breaks the kit's TopMetal2 wide-line space (TM2.bR) between its ring sides, which sign-off does not report (Open); the stricter antenna reading finds only the lane 3 input gate at 200.4 against 200 (220 may stand) | run 61; the stricter reading on run 58's GDS, which run 61 streamed again byte for byte (`runs/reports/strict_antenna_run58.txt`) |
| mutants, coverage | coverage 100% of lines, 99.48% (top) and 99.55% (lane) of branches; mutants 27 of 30 at the top and 29 of 30 in the lane, each by its own design testbench as a release counts, against 26; control logic 19 of 20 at both levels, against 14 | runs 67 and 68 |

### Release 2.0, eight channels

The eight-channel build is the faster speed grade of the same
specification: one die vector accepted in every cycle, one result per
cycle and a fixed latency of at most 1,100 cycles. It is built beside the
four-channel build with its own design files (`designs/sondrio_lane_x8.json`,
`designs/sondrio_ref_x8.json`), sign-off configurations, flow scripts
(`flow/sondrio_lane_x8`, `flow/sondrio_ref_x8`), make targets and build
folders, and the same modules, ports, clocks and modes. The channel count
comes from an include file (`rtl/x4` or `rtl/x8`) that each design file
names, and the eight-channel ring is a file of its own. The testbench is
locked for this build (`tb/`, `tests/cases`, `tests/cases_x8`).

Release 2.0 (commit dd533bf) is the lane of run 95 (GDS `b59638c9…`) and
the top of run 98 (`41bd2133…`), on the RTL frozen at commit 931ee67. Both
print SIGNOFF PASS under `signoff run --release` (runs 103 and 104), and
one uninterrupted `make -j2 signoff-x8` in a new clone of dd533bf gave both
GDS byte for byte, printed SIGNOFF PASS at both levels and passed every own
check (run 110). The closure is recorded in `runs/eight_channel_closure.rst`
and the release runs in `runs/signoff.rst` (section Release 2.0). The
figures below come from runs 103 and 104, the own checks of run 108 and the
reports of run 109 (made with report scripts of commits cddaa62 to 5a35d44),
unless the run column says otherwise; sign-off's figures are on its own
extraction, which takes the rules' capacitance 1.12 times at the slow
corner and 0.88 times at the fast.

| target (customer's specification, eight channels) | measured | run |
|---|---|---|
| one result per cycle, lane 0.25 | 1.0 results per cycle at the top, 0.25 at the lane (bench run `workload`, every result compared with the model) | 103, 104 |
| fixed latency, at most 1,100 cycles | 1,075 cycles for all 451 vectors on the RTL and on both final netlists, none dropped | 108 |
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns setup and 50 ps hold uncertainty, every mode | lane: met in every mode at every corner, setup +0.102 ns at the slow corner (planned margin 0.05 ns), hold +0.103 ns at the fast (planned 0.08 ns); top on the lane's Liberty: met, setup +0.180 ns, hold +0.114 ns (planned 0.10 ns) | 103, 104 |
| flat timing across the lane boundary | met in every mode at both corners: setup +0.102 ns at the slow corner (inside a lane; into the lanes +0.289 ns), hold +0.114 ns at the fast corner | 108 |
| port budgets (die vectors 3.8 ns in, results 3.4 ns out, register port and JTAG at 40%) | met in every mode, counted from the clock pins (sdc 34 of 34); port skew 0.325 ns at the top, 0.312 ns in the lane; flat, the least output setup slack is +0.493 ns and the die-vector inputs need no hold at the pin (+0.182 ns at the fast corner) | 104, 109 |
| clock insertion and skew, each lane's port registers apart | flat at the slow corner: input port registers 3.346 to 3.638 ns, result port registers 3.303 to 3.373 ns, all lane registers 3.12 to 3.67 ns, the top's 2.93 to 3.42 ns; typical and fast corners in `doc/integration.rst` | 109 |
| clock slew at the registers, 150 ps at the typical corner | lane worst 56.7 ps at typical, none over 135 ps at any corner; clocks check passes at both levels | 103, 104 |
| outline twice as wide as tall at 53% flat, die-area goal 12.52 to 12.74 mm², channels at most 40 µm | 53.33% flat (52.5% to 53.5%); die 5,019.84 by 2,509.92 µm (12.599 mm²), aspect 2.0000, inside the goal; channels 37.80 µm | 104, 108 |
| static drop at peak: lane 0.6%, top 1.0%, 2% together at 1.25 times peak | lane 0.061% VDD and 0.080% VSS at 66.70 mW; top 0.43% VDD and 0.51% VSS with each lane at its own run's 66.70 mW, 284.91 mW for the block; together at most 0.73% at 1.25 times peak | 103, 104, 109 |
| current density at 1.25 times peak, each tap | lane worst 0.617 of the limit, top worst 0.606, none over; taps 8.5% to 27.6% of their rail and at most 0.323 of their limit | 108 |
| clock trunk at double width on Metal5 and TopMetal1, under the current limit | both arms on Metal5 and TopMetal1 outside their pin stubs; average current 0.518 of the limit with the lane's clock pin at its slow-corner capacitance (0.441 at its fast-corner one, as the release commit's own checks take it) | 108, 109 |
| full scan, at most about 1,700 flip-flops a chain | shift through every chain of both final netlists (each lane 8,123 flip-flops in five chains) | 108 |
| no control output unknown after reset | RTL and both final netlists | 108 |
| memory BIST and JTAG shown on the final netlists | every bench run passes on each level's synthesized and final netlists from four starts; at the top run `mbist` reads `MBIST_STATUS` 0x00007, 0x10003 and 0x3FFFF for a stuck bit in a lane macro, a map macro and every macro, at the lane `bist_fail` reads 001 and 111, and a clean run follows each release of the fault (`scripts/mbist_report.py`) | 103, 104, 109 |
| DRC and LVS clean | lane: DRC with all rules (run 97) and LVS pass; top: DRC main decks and LVS pass with the lanes as signed blocks, the kit's extra rules left out over 10,000 cells; no short, no antenna fault; the top breaks the kit's TopMetal2 wide-line space (TM2.bR) between its ring sides, which sign-off does not report (Open) | 97, 103, 104 |
| mutants, coverage | coverage 99.56% (lane) and 99.73% (top) of lines, 99.01% and 98.90% of branches; mutants 30 of 30 in the lane and 29 of 30 at the top, against 26; control logic 18 of 20 and 17 of 20, against 14 | 103, 104 |
| slew and capacitance 10% and 15% under the limits (plan) | no pin over its limit; slew inside the margin everywhere (worst 0.812); capacitance inside it in the lane (0.789) but not at the top's slow corner, where four drivers load 0.876 to 0.923 of 300 fF, and flat five lane outputs up to 0.921 | 109 |
| size (locked 36,000 cells a lane, 28,000 at the top) | 37,826 synthesized cells a lane (sign-off's count); the top's 11,235 routed cells by class in `doc/integration.rst` | 103, 109 |

## What the project needs

- `signoff`, the sign-off command installed on the machine, which judges
  every check (only SIGNOFF PASS is signed off).
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
  Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
  `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model and own-check tests, then for the released levels and again for the eight-channel levels `signoff run --only lock,design,bench` with mutants and coverage, the lane through global placement with its log and floorplan checks, and `signoff run --early` on both levels (34 to 41 minutes, runs 78, 80, 89, 102 and 112; run 112 at the release 2.0 commit) |
| `make final-lane`, `make views-lane`, `make final-top` | each level to GDS; the lane's LEF and Liberty views (one corner a session) feed the top |
| `make handoff` | the hand-off views of both levels, from the final databases as they stand, into `build/handoff/LEVEL/` (`HANDOFF_DIR`): the signed GDS, the LEF abstract with antenna areas, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, the SDC of each mode, and `manifest.json` with each file's SHA-256 and the commit; it fails on a missing or empty view, a GDS other than the one in `build/signoff/LEVEL/report.json` (`SIGNOFF_DIR`), or Liberty views whose largest clock-to-output delay does not rise from fast to typical to slow |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the lane's while the top is built), then `scripts/own_checks.sh`, ending with every verdict |
| `make release` | after `make signoff`, `signoff run --release` on each level into `build/release/LEVEL/`, passing only if both print SIGNOFF PASS |
| `make synth-lane`, `make gpl-lane`, ... | single stages; each stage saves `build/LEVEL/N_stage.odb` and is redone when its inputs' content changes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model; with `--channels 8`, `tests/cases_x8/` |
| `make final-lane-x8 views-lane-x8 final-top-x8` | the eight-channel lane to GDS, its LEF and Liberty from the final layout (one corner a session), and the eight-channel top to GDS on those views |
| `make -j2 signoff-x8` | both eight-channel levels to GDS, `signoff run` on each into `build/signoff/LEVEL/` (the top's with the lane's three views), then `scripts/own_checks.sh x8` |
| `make release-x8` | after `make signoff-x8`, `signoff run --release` on both eight-channel levels into `build/release/LEVEL/`, passing only if both print SIGNOFF PASS |
| `make handoff-x8 SIGNOFF_DIR=build/release` | the hand-off views of both eight-channel levels into `build/handoff_x8/LEVEL/` (`HANDOFF_X8_DIR`), as `make handoff` writes them, the lane's Liberty from the extraction scaled as sign-off scales it, one corner a session |
| `scripts/own_checks.sh x8` | the own checks on the eight-channel sign-off runs, into `build/own_checks_x8/` |
| `make place-lane-x8 views-lane-x8 grid-lane-x8` | the eight-channel lane to placement and its grid judged at placement on the power of its own workload run (`LANE_X8_VIEW_STAGE=3_2_place` gives views from placement) |
| `make place-top-x8 grid-top-x8` | the eight-channel top to placement, and its grid judged at placement with each lane at that power and the top's cells at the power of the top's workload run |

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
density at 1.25 times peak power, and the clock trunk's current density
and, at eight channels, the layers of its arms. The project's own
KLayout deck for the kit's TopMetal2 wide-line space (`rules/topmetal2.drc`,
rule TM2.bR, with its tests in `tests/test_topmetal2_rule.py`) runs inside
sign-off's drc check of both tops as an own deck. Reports for the hand-off,
each failing on a missing file, a crash or unread output: the top's cells by
class, clock arrival at each lane's port registers, port timing per group
with the clk pin's load, the hold that each input needs at its pin, slew
and capacitance against the planned margins
pin by pin, static drop per level and net, and memory BIST and JTAG from
sign-off's gate-level runs.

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
  the latency count for the detector, and the same for release 2.0 in its
  section Eight-channel build, measured on the release layouts.
- `RELEASES.rst`: each release with its commit, runs, verdicts and hashes.
- `runs/`: the table of runs, the trial synthesis, the placement and routing
  records, the sign-off runs, report excerpts and layout pictures.

## Closed

Of the mended design:

- The five faults above, each mended at its cause with a test that fails
  before the mend.
- The four-channel lane and top and the eight-channel lane are laid out on
  the mended RTL and the mended grid and signed off; both lanes' GDS were
  built again byte for byte from an empty build folder (run 167).
  The four-channel own checks pass (run 172): scan shift through every
  chain of both final netlists, no control output unknown after reset on
  the RTL and the netlists, latency 2,104 cycles for every vector, the
  layer targets, flat timing in every mode at both corners (+0.421 ns
  setup, +0.074 ns hold), 53.21% flat utilization, current density at 1.25
  times peak power (0.946 of the derated limit in the lane, 0.816 at the
  top) and the trunk.
- The four-channel top's last stage (`7_eco`) buffers each lane chain
  output and repairs setup and hold in mode `shift`.
- The eight-channel top's scan repair stage (`5_5_eco`) times the lanes'
  chain ports and `scan_en` as modes `func` and `shift` do, and its clock
  slew stage (`5_7_eco`) buffers a register clock pin near sign-off's clock
  slew bar (design review X30). Its stages take their own diode procedure
  (`flow/sondrio_ref_x8/antenna.tcl`) and stop on any net left over the
  antenna ratio.
- The eight-channel lane's views leave `bist_mode` free, so that flat and
  sign-off timing see the paths through the memory-test multiplexers
  (design review X31). The eight-channel outline is sized from this build's
  own areas, 5,072.76 by 2,536.38 µm for 53.0% flat (X32).
- The own latency count on netlists gives every flip-flop 0.1 ns from clock
  to output by SDF and requires the RTL's latency on the same stream
  (X33); it fails with the delay at 0 ns (run 157).
- The eight-channel top's grid stage keeps its TopVia2 arrays off the
  lanes' edges and stops on any TopMetal1 supply shape inside a lane off
  its strap pins; on a trial grid it flagged 1,700 arrays of the old
  stacking (run 164).
- The own TopMetal2 deck marks both tops' old ring spacing at the places
  where the kit's rule is broken, and nothing at 5.0 µm (run 168); its
  tests fail without its transparent option.
- Run `table` of the top testbench ends with a flat weight table of 63,
  which catches the eight-channel top's mutant 28 (run 149).
- The lane boundary budget is in the constraints document with a reason for
  each figure, the lanes' timing views carry `max_transition` and
  `max_capacitance` from it, and the hand-off check fails on a view without
  them. The eight-channel lane buffers every input whose net reaches more
  than 150 µm inside it, and the top buffers every lane pin.
- The kit's extra DRC rules pass on release 2.0's top (run 114, 862 rules),
  and the eight-channel top's sign-off runs them in every full run.

Of the releases, the tables above give what each met, and `RELEASES.rst`
each one's verdicts and what it left open.

## Open

Of the mended design:

- The eight-channel top is not signed off (tb/pending, row `x8_top`).
  Its layout on the flow of this commit (run 174) went through the scan repair stage (`5_5_eco`); the last, clock slew and fill stages (`make NUM_THREADS=8 final-top-x8` goes on from the last saved stage), the full `signoff run signoff/sondrio_ref_x8.toml --record` with DRC on all rules and the own TopMetal2 deck, and `scripts/own_checks.sh x8` are still to run. The own checks were last run on run 153's layout and failed flat `mbist` timing (−0.0407 ns) and flat utilization (54.18%) (run 156); the record's eight-channel top rows hold run 151's figures and die.
- Known issue `sondrio_ref:drc:rule/TM2.bR`: the released top levels of
  releases 1.0, 1.1 and 2.0, and the earlier top layouts of the mended RTL
  (runs 135, 153 and 162), put the ring sides 2 µm apart. The four-channel
  release's two markers lie at (2,358.72, 17.24) and (2,358.72, 2,341.48)
  µm. The released GDS are not changed; layouts from commit bf180b5 on
  space the sides 5.0 µm apart, with the VDD ring and taps 3 µm further out
  (`doc/integration.rst`, section Ring spacing and the VDD taps after
  release 1.1), and a new release would carry them.
- The lane boundary budget's own check (`scripts/check_lane_budget.py`)
  fails on the eight-channel lane of run 132 at the fast corner: its input
  port registers arrive 0.1029 ns after the lane's mean, against 0.10
  (slow and typical pass). It belongs to the release work below.
- Release 2.1, which is to carry the mends at eight channels, is not made:
  the release bars on all four levels, the hand-off views written twice,
  the hand-off reports and the integration notes' measured figures on the
  new layouts, the release record, a clean-checkout `make signoff-x8` run
  alone, and CI on a release.
- The four-channel `make -j2 signoff` ran from an empty build folder in
  this checkout (runs 169 to 172), not in a new clone. It ended with status
  2 because the top's record still held run 135's slack; with the record
  renewed the full top run passes (run 171), and `make -o signoff-lane
  signoff`, which rebuilt nothing, ended with status 0 at commit 8b35d83
  (run 173). `make signoff` has not run from an empty build folder at a
  commit that holds the renewed record.
- Surviving mutants, none proved equivalent by sign-off: the four-channel
  top's 20 and 21 (a lane SRAM's and its clock gate's clock inverted), 26
  (`u_lane1.u_ring.exit_estimate[6]` inverted) and 103
  (`u_lane2.u_tile_buffer.address[2]` inverted, run 150); the four-channel
  lane's 25 (`u_ring.entry_skew[1]` inverted) and 101 (`u_mbist.paired`
  stuck at 1, run 133); the eight-channel lane's 99 (the same) and 108
  (`u_ring.slot_count` never reset, run 141); and the eight-channel top's
  20 and 100 (the places of 20 and 103, run 155). The four-channel top's
  and both lanes' survivors were simulated over every bench run with their
  output traces compared cycle by cycle against the true RTL's, and none
  differed (run 149); the eight-channel top's two were not, since that
  mutated build did not finish compiling. `doc/verification.rst` gives the
  reason each change stays inside the design. No port-level test was found
  for them; every level meets the mutant bars.
- The four-channel top's last stage holds 95% of each limit on its own
  extraction, not the plan's margins: at sign-off its worst capacitance is
  274.7 fF of 300 (`u_stream_in.pix_sample[190]$_DFF_P_/Q`, run 171),
  with no pin over. The worst slew against a cell's own limit, 2.412 ns of
  2.507, was read in run 140 on run 135's layout and not again. Hold at
  that top is +0.074 ns (run 171).
- The eight-channel top's stages after the repair stage route every net
  again from the kept guides in each pass, and each antenna repair adds
  diodes to the same long nets. The flow's own report, which counts diodes
  as fanout, read `place4874` at 10 against 8 after the last stage of run
  148; sign-off counts diodes as capacitance and not as fanout. A diode
  pass can move cells that give up their sites by up to 125.3 µm (run
  162), and a detailed route that stops in a pass is followed by one from
  the guides.
- The repair and electrical stages (`5_3_eco`, `5_4_eco`) leave `scan_en`
  free and take two cycles for the lanes' chain ports and `scan_en` (flow
  constraints only, with their reasons in `flow/common_x8/repair.tcl` and
  `flow/sondrio_ref_x8/settings.tcl`); the scan repair stage and sign-off's
  mode `shift` time those paths at their budgets.
- Only the lane's repair stage reads its constraints after the extraction.
  The lane's tree, global-route and electrical stages read them before any
  extraction, so their hold reading at the lane's inputs can be up to
  0.11 ns too good; the repair stage's reading and sign-off's agree.
- No ECO script or metal patch is kept outside the build: every stage
  script in `flow/` runs in `make`, and none was written for the grid
  short of run 163, whose cause is mended in the grid stage.

Of release 2.0, eight channels:

- The plan's capacitance margin, 15% under each pin's limit, is not met at
  the top's slow corner: four drivers load 0.876 to 0.923 of their 300 fF
  limit, the worst `place2312/X` with 277.0 fF, and flat five lane output
  buffers on long top-level nets reach up to 0.921 (run 109). No pin is
  over its limit and sign-off's electrical check passes. Meeting the margin
  needs a top-level repair and a new layout, which this release does not
  carry.
- The lane's Liberty views carry no slew or capacitance limits, so the
  top's sign-off does not judge the lanes' pins; only the flat reading of
  run 109 does. The lane's own sign-off loads its outputs with 20 fF, while
  in the block they drive up to 276 fF.
- The lane's views leave out the derates on its own paths and take an ideal
  edge at its clock pin, so the top's repairs take the lanes' clock pins
  with 0.6 ns more setup uncertainty than the constraints, and the lanes'
  registers arrive 0.076 ns later at the slow corner than the views say.
  Flat timing, not the views, is the measure across the lane boundary.
- The own checks of the release commit took the lane's clock pin at its
  fast-corner capacitance (156.6 fF), which gives the trunk 0.441 of its
  current limit. With the slow-corner capacitance (184.3 fF), which the own
  checks take from commit 7a6f0e2 on, it is 0.518 (run 109), still under
  the limit.
- In the top's release run (run 104) the mutant check could not try its
  survivors for equivalence, because Yosys was killed (signal 9) while the
  machine ran short of memory. The bar was met without that step, at 29 of
  30 and 17 of 20, and the four survivors stay unclassified.
- The EM check does not judge segments inside standard-cell supply pins.
  Their worst is 0.995 of the limit in the lane and 0.852 at the top
  (run 108).
- `scripts/port_timing.py` fails a session only if none of its port groups
  has a timed path, so a group that lost its constraints alone would read
  as untimed rather than fail.
- The four-channel `make -j2 signoff` in a new clone of dd533bf (run 111)
  gave both GDS byte for byte those of release 1.1, but ran beside the
  eight-channel build and the CI, and the kernel killed both its sign-off
  runs for memory, so it ended with status 2. The release bars on the same
  GDS pass at that commit (runs 105 and 106). An earlier clone of the same
  commit was stopped after the disk filled for a moment while a swap file
  was being made on it. No second `make -j2 signoff` of that clone has a
  recorded result.
- The eight-channel flow scripts repeat the released ones with their own
  settings (floorplan, grid, tree, routing, repair, electrical repair, fill
  and views), because every released stage is stamped on the content of its
  own scripts and an edit would rebuild the released layouts. The
  weak-driver procedure stands in both the lane's repair and electrical
  scripts, and the electrical stage in both levels' folders.

Of release 1.1, four channels:

- Hold at the top is +0.028 ns at the fast corner (runs 58, 61, 68 and
  106), on the map address path through the buffer that stage `7_eco` puts
  halfway along the net of `place2380`; before that buffer the path had
  +0.099 ns (run 52). The worst capacitance at sign-off is 287.6 fF against
  300 (`place2359/X`), over the 95% that `7_eco` holds on its own
  extraction, which reads this pin lower.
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
- The released trunk is routed on Metal2 to TopMetal1 at double width: with
  every clock net held to Metal5 and TopMetal1, global routing did not
  converge. The eight-channel top routes its arms from guides of their own
  instead.
- The EM check does not judge segments inside standard-cell supply pins,
  where the solver puts a cell's whole current on one node. It lists the
  worst of them: 1.33 times the limit at the top and 1.27 in the lane
  (runs 61 and 70), on Metal1 inside one cell's pin.

Of both builds:

- The kit's extra DRC rules are not run on either top, which have over
  10,000 cells, and a release leaves them out on the lanes too; on run 25's
  smaller top they had not finished in 180 minutes. Both lanes pass them in
  their full runs (runs 66 and 97).
- The lane testbench releases `rst_n` on a falling clock edge only,
  changes `ctl_` only in slot cycles, and compares only part of the
  results of its two random runs, whose table writes and resets leave the
  rest undefined (`doc/verification.rst`, Open items).
- `scripts/clock_report.tcl` lists each SRAM clock pin twice, which moves
  the mean over all `clk` sinks a little but not the range or spread of the
  integration notes.
- CI takes 34 to 41 minutes (runs 78, 80, 89, 102 and 112), over its
  20-minute aim: the mutant checks of both top levels take about 16 minutes
  each and cannot run side by side in 47 GB.
