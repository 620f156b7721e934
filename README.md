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

![Sondrio-REF placed at 118 MHz](runs/top_placed.png)

*The top level after detailed placement (run 10 of runs/README.rst, commit
ef2ba8c): the four lanes stacked north to south as hardened blocks, the
west strip with the input, deal, register and TAP logic, and the four
scale-map SRAMs in the east strip. The lane alone is in
runs/lane_placed.png (run 9).*

## Status

The design is **not signed off**. The RTL of both levels is complete at full
size with four multiply-accumulate channels, all twelve testbench runs pass
on both levels' configurations, line and branch coverage passes (99.7% of lines, 96.9% of branches), and both
levels have been placed at 118 MHz. The mutant check catches 25 of 30 drawn
mutants against 26 (listed in `signoff/pending`). Nothing has been routed yet, so no GDS, no
extracted timing, no IR drop, current density, DRC or LVS exists. The open
items are listed in `signoff/pending` and below.

| target (customer's specification) | measured | run |
|---|---|---|
| clk 118 MHz at the slow corner, 5% OCV, 0.25 ns uncertainty | WNS +0.497 ns (lane) and +0.614 ns (top) at placement, ideal clocks, TNS 0 | runs 9 and 10, commit ef2ba8c |
| throughput, one pixel every two cycles at four channels | 0.5 results per cycle | bench run `workload`, commit ef2ba8c |
| fixed latency, at most 2,200 cycles at four channels | 2,104 cycles for every pixel | bench run `workload`, commit ef2ba8c |
| about 86,000 cells, channels 4 to 8 | 108,274 cells without mapping buffers at four channels (144,888 at eight) | runs/trial_synthesis.rst |
| 53% flat utilization, outline twice as wide as tall | 51.9% flat after placement on a 4,641.84 by 2,320.92 µm die (core 4,581.36 by 2,260.44 µm) | runs 9 and 10 |
| channels between lanes at most 40 µm | 37.8 µm | runs 9 and 10 |
| static IR drop within 2% at 1.25 times peak power | not run (no routed grid) | open |
| supply current density under 0.7 × 0.5 of the DC limit | not run | open |
| clock trunks at double width under the same limit | not built | open |
| memory BIST and JTAG shown on the final netlists | pass on the RTL only (all 16 macros) | bench runs `mbist`, `jtag`, commit ef2ba8c |
| DRC and LVS clean | not run | open |

## What the project needs

- `signoff`, the sign-off command installed on the machine, which judges
  every check (only SIGNOFF PASS is signed off).
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
  Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in
  `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, `signoff run --only lock,design,bench` on both levels, the lane through global placement with its log and floorplan checks, and `signoff run --early` on both levels |
| `make` | both levels through placement (`make place-lane`, `make views-lane`, `make place-top`) |
| `make synth-lane`, `make gpl-lane`, ... | single stages; each stage saves `build/LEVEL/N_stage.odb` and is redone when its inputs' content changes |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the function bit for bit, pipeline and latency,
  clocks, resets, modes, floorplan, power and size.
- `doc/interface.rst`: ports, registers, JTAG instructions and the outcome
  where requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/verification.rst`: the testbench runs and the model tests.
- `doc/constraints.rst`: the timing constraints, budgets and exceptions.
- `runs/`: the table of runs, the trial synthesis and the placement record.

## Open

- Clock tree, routing, GDS and the full `signoff run` of both levels.
- Scan chains are swapped in but not stitched, so the scan shift simulation
  is not possible yet.
- IR drop, current density, the clock trunk check, the flat timing across
  the levels, the four-state reset simulation and the latency count script.
- Gate-level simulation of the bench, and one more caught mutant.
- The planned size was corrected from 86,000 to about 108,000 cells; the
  lane's 36,000-cell limit is close once about 6,800 tie cells a lane are
  added at placement.
