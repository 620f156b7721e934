Runs
====

Each row is a flow run that reached placement. Slack is at the slow corner
(1.08 V, 125 °C) with 5% derates and 0.25 ns setup uncertainty, from
placement parasitics and ideal clocks, so hold is not yet meaningful. Area is
the standard-cell area without macros. Runs 11 onwards were routed; their slack is at global route or from
sign-off's extraction, as each row says. Runs 1 to 8 were made from the uncommitted work
tree while the RTL was still changing; runs 9 and 10 were made from a clean
checkout of commit ef2ba8c and are the figures of record. The record of the decisions
is in :doc:`placement`.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (µm²)
   * - 1
     - 2026-12-23
     - lane, 8 channels, 3,649.92 × 548.10 µm, flat netlist
     - placement
     - −0.078
     - −0.141
     - −0.702
     - not routed
     - not routed
     - 844,086
   * - 2
     - 2026-12-23
     - lane, 8 channels, units kept as modules, scan inputs on ``scan_en``
     - placement
     - 0.492
     - 0
     - −0.704
     - not routed
     - not routed
     - 856,950
   * - 3
     - 2026-12-23
     - lane, 8 channels, scan enable buffered
     - placement
     - 0.547
     - 0
     - −0.700
     - not routed
     - not routed
     - 887,372
   * - 4
     - 2026-12-23
     - top (trial), lanes of run 2 as macros
     - placement
     - −1.199
     - −14.562
     - −0.185
     - not routed
     - not routed
     - 135,526
   * - 5
     - 2026-12-23
     - lane, 4 channels, 3,801.12 × 567.00 µm
     - placement
     - 0.388
     - 0
     - −0.715
     - not routed
     - not routed
     - 740,824
   * - 6
     - 2026-12-23
     - lane, 4 channels, 3,559.20 × 536.76 µm
     - placement
     - 0.644
     - 0
     - −0.699
     - not routed
     - not routed
     - 738,224
   * - 7
     - 2026-12-23
     - lane, 4 channels, 3,559.20 × 536.76 µm, later RTL
     - placement
     - 0.497
     - 0
     - −0.714
     - not routed
     - not routed
     - 706,703
   * - 8
     - 2026-12-23
     - top, lanes of run 7 as macros
     - placement
     - −1.334
     - −33.893
     - −0.052
     - not routed
     - not routed
     - 136,924
   * - 9
     - 2026-12-23
     - lane, 4 channels, 3,559.20 × 536.76 µm, commit ef2ba8c
     - placement
     - 0.497
     - 0
     - −0.714
     - not routed
     - not routed
     - 706,726
   * - 10
     - 2026-12-23
     - top on run 9's views, 4,641.84 × 2,320.92 µm die, commit ef2ba8c
     - placement
     - 0.614
     - 0
     - −0.117
     - not routed
     - not routed
     - 136,795
   * - 11
     - 2026-12-23
     - lane, five chains stitched, tree at 300 µm buffer spacing, commit a7dc1a3
     - global route (GRT-0116)
     - 0.088 (tree, placement parasitics)
     - 0
     - 0.054
     - 680 cells over the west macro
     - not routed
     - not kept
   * - 12
     - 2026-12-23
     - lane, west pins below the macros, one post-route antenna round, flow of commit 54d55f4
     - detailed route, fill, GDS
     - 0.354 (global route)
     - 0
     - 0.061 (global route)
     - 0
     - 0 router markers, 5 antenna faults repaired
     - not kept
   * - 13
     - 2026-12-23
     - sign-off of run 12
     - signoff run
     - −0.144 (recovery)
     - −1.096 (recovery)
     - −0.085 (fast, 185 endpoints)
     - 0
     - DRC stopped at six of eight decks, all clean
     - see runs/signoff.rst
   * - 14
     - 2026-12-24
     - lane, repair on extracted parasitics, commit f0637f6
     - ECO, detailed route
     - 0.085 (nominal extraction)
     - 0
     - 0.093 (nominal extraction)
     - 0
     - 0 router markers, 0 antenna faults
     - not kept
   * - 15
     - 2026-12-24
     - sign-off of run 14, stopped before DRC
     - signoff run
     - −0.199 (recovery, 8 endpoints)
     - −1.531 (recovery)
     - 0
     - 0
     - not run
     - see runs/signoff.rst
   * - 16
     - 2026-12-24
     - lane, reset tree from rst_n strengthened in the ECO, commit 9443e0d
     - ECO, detailed route, fill, GDS
     - see run 18
     - see run 18
     - see run 18
     - 0
     - 0 router markers, 0 antenna faults
     - 761,123
   * - 17
     - 2026-12-24
     - top on run 16's LEF and run 12's Liberty, ECO stage not applied, flow of commit 9443e0d
     - detailed route, fill, GDS
     - 0.070 (global route)
     - 0
     - 0.009 (global route)
     - 0
     - 0 router markers, 31 antenna faults repaired in three rounds
     - 164,415
   * - 18
     - 2026-12-24
     - sign-off of run 16
     - signoff run
     - met in every mode and corner
     - 0
     - met in every mode and corner
     - 0
     - router markers 0; DRC decks running when recorded
     - 761,123
   * - 19
     - 2026-12-24
     - sign-off of run 17
     - signoff run
     - −0.122 (func, slow)
     - −0.666 (7 endpoints)
     - −0.538 (func, slow), −3.425 (shift inputs)
     - 0
     - router markers 0; DRC decks running when recorded
     - 164,415
   * - 20
     - 2026-12-24
     - top on run 17's placement and views, tree on five branches (scratch, flow of commit 39e36ae)
     - ECO first round, stopped in its second
     - 0.279 (global route)
     - 0
     - −0.011 (global route)
     - 2 spots of one track
     - 0 router markers, 0 antenna faults at detailed route
     - not kept
   * - 21
     - 2026-12-24
     - lane, ECO with a second repair round, commit 5a8f065
     - ECO, fill, GDS, views
     - 0.092 (nominal extraction)
     - 0
     - 0.096 (nominal extraction)
     - 0
     - 9,890 markers in sign-off's routing check: the router's patches were lost
     - see run 24
   * - 22
     - 2026-12-24
     - sign-off of run 21, stopped in DRC
     - signoff run
     - met in every mode and corner
     - 0
     - met in every mode and corner
     - 0
     - 7,645 Metal2, 1,555 Metal3 and 688 Metal4 min-area markers, 2 Metal2 spacing
     - see run 24
   * - 23
     - 2026-12-24
     - top, outer rows and a 200 µm west strip, commit 2948c74
     - detailed route, stopped
     - 0.532 (tree stage)
     - 0
     - 0.062 (tree stage)
     - 16 spots of one track
     - 643 router markers after 13 iterations
     - not kept
   * - 24
     - 2026-12-24
     - lane, ECO writing its database before each extraction, commit 248fdb7
     - ECO, fill, GDS, views
     - 0.092 (nominal extraction)
     - 0
     - 0.096 (nominal extraction)
     - 0
     - 0 router markers, 0 antenna faults
     - see run 26
   * - 25
     - 2026-12-24
     - top, 275.6 µm west strip, commit 2d0eeb9 (ECO stage of 248fdb7), on run 21's views
     - see runs/signoff.rst
     - 0.413 (global route)
     - 0
     - −0.054 (global route)
     - 7 spots of one track
     - see runs/signoff.rst
     - see runs/signoff.rst
   * - 26
     - 2026-12-24
     - sign-off of run 24
     - signoff run
     - met in every mode and corner
     - 0
     - met in every mode and corner
     - 0
     - routing clean; nine DRC decks without a marker
     - 761,357
   * - 27
     - 2026-12-24
     - sign-off of run 25, with a quick run before and a check run after
     - signoff run
     - met in func and mbist at every corner
     - 0
     - −3.265 (shift, die-vector inputs)
     - 7 spots of one track at global route
     - routing clean; DRC not run
     - 167,683
   * - 28
     - 2026-12-24
     - top scratch build, port budgets counted from the pin edge, clock estimate on Metal5 (not committed)
     - global route
     - −0.816 (result outputs)
     - −53.153
     - −0.162 (global route)
     - 1 spot of one track
     - not routed
     - not kept
   * - 29
     - 2026-12-24
     - top scratch build, tree-stage buffer twins and lane scan-output port buffers
     - clock tree
     - 0.531 (tree stage)
     - 0
     - 0.060 (tree stage)
     - not routed
     - not routed
     - not kept
   * - 30
     - 2026-12-24
     - sign-off of lane run 24, alone, to its verdict: SIGNOFF OPEN, mutants the only open item
     - signoff run
     - 0.497
     - 0
     - 0.103
     - routing clean
     - DRC passes, all rules
     - 761,357
   * - 31
     - 2026-12-24
     - top scratch build, commit ea16108: budgets from the pin edge, early result branch (not kept)
     - global route
     - 0.153 (result outputs)
     - 0
     - −0.058 (global route)
     - 2 spots of one track
     - not routed
     - not kept
   * - 32
     - 2026-12-24
     - top to GDS, flow of commit ea16108 (pin-edge budgets, result branch, branches balanced again on each extraction), on the lane views of run 24; no sign-off run yet
     - repair stage, second extraction
     - 0.519
     - 0
     - 0.118
     - routing clean
     - not run
     - not kept
   * - 33
     - 2026-12-24
     - top, ``signoff run --only drc`` on the GDS of run 25
     - signoff run
     - not timed
     - not timed
     - not timed
     - routing of run 25
     - main decks 0 markers; extra deck not finished after 180 min (ERROR)
     - 167,683
   * - 34
     - 2026-12-24
     - top from its tree stage, flow of commit ab5505f (result branch listed to the tree builder, design repair after each timing repair), on the lane views of run 24
     - repair stage, first extraction
     - 0.398
     - 0
     - 0.093
     - routing clean
     - see run 35
     - not kept
   * - 35
     - 2026-12-24
     - sign-off of run 34: SIGNOFF FAIL, the 20 chain-output port buffers loop in the netlist
     - signoff run
     - 0.236
     - 0
     - 0.106
     - routing clean
     - main decks pass (10,127 cells, extra rules left out)
     - 183,260
   * - 36
     - 2026-12-24
     - top from global placement, flow of commit a0701e3 (port nets keep the port names), on the lane views of run 24
     - repair stage, first extraction
     - 0.382
     - 0
     - 0.093
     - routing clean
     - see run 38
     - 183,180
   * - 37
     - 2026-12-24
     - sign-off of run 36, stopped after 45 min: the lane's GDS had been streamed again (new dates), so sign-off checked the lanes flat
     - signoff run
     - not reached
     - not reached
     - not reached
     - routing clean
     - stopped in DRC
     - not recorded
   * - 38
     - 2026-12-24
     - sign-off of run 36 with the lane's signed GDS restored: SIGNOFF FAIL, open items the static drop, slew at four map SRAM address pins and the mutant counts
     - signoff run
     - 0.181
     - 0
     - 0.098
     - routing clean
     - main decks pass (10,115 cells, extra rules left out)
     - 183,180
   * - 39
     - 2026-12-24
     - sign-off of run 36 again, with the pending rows of run 38's findings: SIGNOFF OPEN, every failure listed
     - signoff run
     - 0.181
     - 0
     - 0.098
     - routing clean
     - main decks pass
     - 183,180
   * - 40
     - 2026-12-24
     - lane final stage and GDS again, flow of commit 5e5bd27 (content-keyed GDS stage with a fixed stream date, final report on the extraction, LEF with antenna areas)
     - GDS and views
     - 0.494 (extraction)
     - 0
     - 0.096 (extraction)
     - routing clean
     - GDS byte-identical to the signed one of run 30 (SHA-256 7e6e1b60...); see runs/repeatable_gds.rst
     - unchanged
   * - 41
     - 2026-12-24
     - top placement, grid with TopMetal1 bridges to the lanes' straps (runs/top_grid.rst)
     - placement, ``make grid-top``
     - not judged
     - not judged
     - not judged
     - not routed
     - drop 1.19% / 1.16%, EM 2 items over
     - not recorded
   * - 42
     - 2026-12-24
     - top placement, TopMetal2 columns over the lanes' straps in place of the east-west straps
     - placement, ``make grid-top``
     - not judged
     - not judged
     - not judged
     - not routed
     - drop 1.12% / 1.01%, EM 24 items over
     - not recorded
   * - 43
     - 2026-12-24
     - top placement, TopMetal2 columns over every TopMetal1 strap
     - placement, ``make grid-top``
     - not judged
     - not judged
     - not judged
     - not routed
     - drop 0.85% / 0.55%, EM passes (0.79)
     - not recorded
   * - 44
     - 2026-12-24
     - top placement, 8 µm jumpers for the VDD columns
     - placement, ``make grid-top``
     - not judged
     - not judged
     - not judged
     - not routed
     - drop 0.71% / 0.55%, EM script fails on 122 unmatched rows
     - not recorded
   * - 45
     - 2026-12-24
     - top placement, flow of commit 9803517 (via arrays from both column ends, map pin group buffers)
     - placement, ``make grid-top``
     - not judged
     - not judged
     - not judged
     - not routed
     - drop 0.71% / 0.55%, EM passes (0.81); every map pin under 0.565 ns
     - not recorded
   * - 46
     - 2026-12-24
     - top from the placement of run 45 to GDS, flow of commit 9803517, on the lane views of run 40
     - repair stage, two rounds (the second on the branch balance), GDS
     - 0.537 (extraction)
     - 0
     - 0.124 (extraction)
     - routing clean
     - see run 47
     - see run 47
   * - 47
     - 2026-12-24
     - sign-off of run 46: SIGNOFF FAIL on the stale static-drop row alone; drop 0.65% / 0.56%, open one slew (2.70 ns on a 363 µm net), mutants and levels
     - signoff run
     - 0.214
     - 0
     - 0.093
     - routing clean
     - main decks pass (10,015 cells); stricter antenna reading 277.6 and 200.4
     - 180,614
   * - 48
     - 2026-12-24
     - memory BIST fault-injection runs, ``--only`` bench, gatesim, mutants, macros and rtl on both levels (runs/mbist_fault.rst)
     - signoff runs
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 49
     - 2026-12-25
     - top stage ``7_eco`` on run 46, fresh global route (runs/final_eco.rst)
     - repair on the filled database
     - 0.417 (extraction)
     - 0
     - 0.034 (extraction)
     - routing clean
     - one net over the antenna rule, not signed off
     - not recorded
   * - 50
     - 2026-12-25
     - top stage ``7_eco`` on run 46 with the routed guides kept, flow of commit 10cbf77 and later
     - repair on the filled database, GDS
     - 0.450 (extraction)
     - 0
     - 0.126 (extraction)
     - routing clean
     - see run 52; stricter antenna reading 200.4 (inside lane 3)
     - 180,961
   * - 51
     - 2026-12-25
     - lane full sign-off on the layout of run 24 with the fault-injection bench: SIGNOFF OPEN, only mutants (25 of 30)
     - signoff run
     - 0.497
     - 0
     - 0.103
     - routing clean
     - all rules pass
     - 761,357
   * - 52
     - 2026-12-25
     - top full sign-off of run 50: SIGNOFF FAIL on the stale static-drop row alone; open one capacitance (300.3 fF against 300) and levels
     - signoff run
     - 0.314
     - 0
     - 0.099
     - routing clean
     - main decks pass (10,077 cells)
     - 180,961
   * - 53
     - 2026-12-25
     - top ``--only ir,electrical,levels`` on run 50 with the pending list of run 52's findings
     - signoff run
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 54
     - 2026-12-25
     - ``make handoff`` at commit 02f7822 from the final databases of both levels: HANDOFF PASS, 13 views each (``runs/reports/handoff_run54.txt``)
     - hand-off views
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 55
     - 2026-12-25
     - top ``7_eco`` tried four times in scratch folders on the filled top of run 50: pins over 95% of their limit buffered, beside the driver (55a) and halfway along the wire (55b to 55d) (``runs/final_eco.rst``)
     - ECO on the filled top
     - +0.442
     - 0
     - +0.044 (55c, 55d; 0.011 in 55a)
     - routing clean
     - not run
     - not read
   * - 56
     - 2026-12-25
     - lane ``--only design,bench,coverage,mutants`` with the lane testbench ``lane_tb`` as an extra bench: mutants 28 of 30 (25 by the top-level testbench alone) (``runs/reports/lane_bench_run56.txt``)
     - signoff run
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 57
     - 2026-12-25
     - both levels from a clean checkout, ``make -j2 signoff`` at commit d8f0c1e: lane SIGNOFF PASS (mutants 28 of 30 with ``lane_tb``, DRC with all rules), its GDS the one of run 40; top rebuilt to ``7_eco``, its sign-off stopped after failing on one antenna net (433.1 against 200) and a stale pending row; lane ``--release`` SIGNOFF FAIL on the mutant bar alone (25 of 30 by the top-level testbench) (``runs/signoff.rst``)
     - signoff run
     - lane +0.497, top +0.442 on the flow's extraction
     - 0
     - lane +0.103
     - routing clean
     - lane 0 (all rules)
     - lane 761,357
   * - 58
     - 2026-12-25
     - top's ``7_eco`` again with a diode at each gate left over its antenna ratio, commit fc52032, ``make -o signoff-lane signoff`` in the checkout of run 57: top SIGNOFF PASS, then the own checks (``runs/signoff.rst``)
     - signoff run
     - +0.323
     - 0
     - +0.028
     - routing clean
     - main decks pass (10,089 cells)
     - 181,032
   * - 59
     - 2026-12-25
     - ``make handoff`` at commit fc52032 in the checkout of runs 57 and 58: HANDOFF PASS, 13 views each, the top's manifest naming sign-off verdict PASS (``runs/reports/handoff_run59.txt``)
     - hand-off views
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 60
     - 2026-12-25
     - top ``signoff run --release`` at commit fc52032 on the layout of run 58: SIGNOFF PASS (the lane's release run is in run 57) (``runs/signoff.rst``)
     - signoff run
     - +0.323
     - 0
     - +0.028
     - unchanged
     - main decks pass
     - unchanged
   * - 61
     - 2026-12-25
     - both levels, one uninterrupted ``make -j2 signoff`` at commit f5a2640 (tag ``v1.0``) in a new clone with ``build/`` linked to a new, empty folder: the lane and the top from the RTL, both SIGNOFF PASS, every own check PASS, exit status 0 in 3 h 18 min; both GDS byte for byte those of runs 57 and 58 (``runs/reports/confirmation_run61.txt``, ``runs/signoff.rst``)
     - signoff run and own checks
     - lane +0.497, top +0.323
     - 0
     - lane +0.103, top +0.028
     - routing clean
     - lane all decks pass; top main decks pass (10,089 cells)
     - lane 761,357; top 181,032
   * - 62
     - 2026-12-25
     - ``make handoff`` at commit 66d02d7 in the checkout of run 61, on its layouts: HANDOFF PASS, 13 views each; the new corner check reads the largest clock-to-output at 2.223, 3.357 and 5.291 ns (lane) and 2.103, 3.137 and 4.924 ns (top) at the fast, typical and slow corners (``runs/reports/handoff_run62.txt``)
     - hand-off views
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 63
     - 2026-12-25
     - ``make handoff`` twice side by side (``NUM_THREADS=2``, two ``HANDOFF_DIR`` folders) on the layouts of run 61, with the SPEF header's date fixed: both give the same SHA-256 for all 26 views and both manifests; against run 62 only the ``*DATE`` line of the six SPEF files differs (``runs/reports/handoff_repeat_run63.txt``)
     - hand-off views
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 64
     - 2026-12-25
     - measurements on the databases and sign-off reports of run 61 for the integration notes: clock arrivals at the typical corner (``scripts/clock_report.tcl`` in ``sta``: top registers 1.813 to 2.133 ns, lanes 1.905 to 2.208 ns), placement, pins and grid from the final DEF, taps, drop and port figures from run 61's reports (``runs/reports/integration_run61.txt``)
     - measurements
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 65
     - 2026-12-25
     - the lane's new design testbench ``lane_tb`` alone, each check into its own folder, on the RTL and run 61's netlists: design and bench (eleven runs, 0.5 s), coverage 100% of lines and 99.55% of branches, mutants 29 of 30 and 19 of 20, gate-level runs 22 of 22, power 43.049 mW; then ``--only bench,power --record`` wrote four lane rows of ``runs/signoff.csv``, three of them changed (``runs/signoff.rst``)
     - bench checks
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 66
     - 2026-12-25
     - lane ``make signoff-lane`` at commit f786744 (release 1.1) on its own testbench: no stage rebuilt, SIGNOFF PASS with every check, DRC with all rules, power 43.049 mW, drop 0.1345% (``runs/reports/release11_runs65_70.txt``)
     - signoff run
     - +0.497
     - 0
     - +0.103
     - routing clean
     - all decks pass
     - 761,357
   * - 67
     - 2026-12-25
     - lane ``signoff run --release`` at commit f786744: SIGNOFF PASS, mutants 29 of 30 and 19 of 20 by ``lane_tb`` alone
     - signoff run
     - +0.497
     - 0
     - +0.103
     - routing clean
     - main decks pass
     - 761,357
   * - 68
     - 2026-12-25
     - top ``signoff run --release`` at commit f786744, the lane signed off by run 66: SIGNOFF PASS, power 189.15 mW, drop 0.647%, mutants 27 of 30
     - signoff run
     - +0.323
     - 0
     - +0.028
     - routing clean
     - main decks pass
     - 181,032
   * - 69
     - 2026-12-25
     - ``make handoff SIGNOFF_DIR=build/release`` at commit f786744, clean tree: HANDOFF PASS on both levels, every view equal to run 63's byte for byte, manifests naming the release runs
     - hand-off views
     - not run
     - not run
     - not run
     - unchanged
     - not run
     - unchanged
   * - 70
     - 2026-12-25
     - own checks at commit f786744 on runs 66 and 68: all ten pass (scan shift, four-state, latency 2,104, targets 52.67%, flat timing +0.323/+0.028 ns, current density lane 0.788 and top 0.753 at 1.25 times peak, trunk 0.442)
     - own checks
     - +0.323 (flat)
     - 0
     - +0.028 (flat)
     - unchanged
     - not run
     - unchanged
   * - 71
     - 2026-12-25
     - ``bash .ci/run`` in a new clone of commit f786744 with an empty HOME and an empty build folder: 11 of 11 steps passed in 15.5 minutes (the lane's steps now run ``lane_tb``); a first attempt beside run 66 was stopped by hand, because its two mutant proofs of the top took 14.5 GB each and left 3 GB free
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 72
     - 2026-12-25
     - four-channel levels synthesized again after the channel count moved into ``rtl/x4`` (commit 3b03638), and again at each RTL commit of the eight-channel build (931ee67): both netlists byte for byte the released ones, and ``make final-lane views-lane final-top`` ran no stage
     - synthesis
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - 73
     - 2026-12-25
     - ``signoff run signoff/sondrio_lane_x8.toml --only design,bench,coverage,mutants`` at 931ee67: PASS, every run of ``lane_tb`` at eight channels, 0.25 results per cycle, latency 1,071, mutants 30 of 30 and 18 of 20, coverage 99.56% and 99.01%
     - RTL
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 74
     - 2026-12-25
     - ``signoff run signoff/sondrio_ref_x8.toml --only design,bench,coverage,mutants`` at 931ee67: PASS, every run of ``sondrio_tb`` at eight channels but ``phase``, 1.0 results per cycle, latency 1,075, mutants 29 of 30 and 19 of 20, coverage 99.73% and 98.90% (mutants 18 minutes)
     - RTL
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 75
     - 2026-12-25
     - four-channel levels on the testbenches that serve both counts, same RTL: lane ``design,bench,coverage,mutants`` PASS (29 of 30, 19 of 20, 100% and 99.55%); top ``design,bench,coverage`` PASS (100% and 99.48%) and ``mutants`` at 86aa4b2 PASS (27 of 30, 19 of 20), as released
     - RTL
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 76
     - 2026-12-25
     - eight-channel lane, 3,801.12 × 567.00 µm, TopMetal1 strap pairs every 37.8 µm, repair in every mode (commit 1bef878, clean build): grid at placement on its own workload power of 62.83 mW, drop 0.208%, current density 0.642 of the limit
     - placement
     - +0.376
     - 0
     - −0.589 (ideal clock)
     - not routed
     - not routed
     - 850,511
   * - 77
     - 2026-12-25
     - eight-channel top, die 5,019.84 × 2,509.92 µm, 50.11% flat at placement, on the lane views of run 76 (same build): shift +0.262 ns, paths out of the lanes +4.637 ns with the view's clock-tree delay set to zero; grid at placement on 266.6 mW, drop 0.75% and 0.51%, current density 0.847 of the limit, taps at most 0.29
     - placement
     - +0.728
     - 0
     - +0.005 (ideal clock)
     - not routed
     - not routed
     - 134,498
   * - 78
     - 2026-12-25
     - ``bash .ci/run`` in a new clone of commit 2f02fc8 with an empty HOME: 21 of 21 steps passed in 37.6 minutes, both counts
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 79
     - 2026-12-25
     - ``signoff run --only gatesim`` on both eight-channel levels at commit 4dd0b1d (RTL of 931ee67): every run of each level's testbench passes on its synthesized netlist from three random starts and from all ones (11 of 11 each); the item of the final netlist fails, since neither level has one yet
     - synthesis
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 80
     - 2026-12-26
     - ``bash .ci/run`` in a new clone of commit 0eb48bc with an empty HOME: 21 of 21 steps passed in about 41 minutes, partly beside run 79; the later commits change documents and records only
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 81
     - 2026-12-26
     - eight-channel lane from placement to GDS in the working build at commit 409787a: capture flops held at the macro pins (+0.352 ns after the tree, +0.418 ns after routing), routed with no violation or antenna fault, repair on the nominal extraction ending at +0.005 ns; views from the final layout (:doc:`eight_channel_routed`)
     - GDS
     - +0.005
     - 0
     - +0.119
     - 0
     - 0 (router)
     - not measured
   * - 82
     - 2026-12-26
     - ``signoff run`` on run 81's lane, stopped after 90 minutes in its DRC step once run 84 replaced the layout: setup −0.172 ns on one ring endpoint, one clock pin at 170.6 ps at the typical corner, every check through mutants passed otherwise
     - sign-off (stopped)
     - −0.172
     - −0.172
     - +0.11
     - 0
     - not finished
     - not measured
   * - 83
     - 2026-12-26
     - eight-channel top trials to detailed route in the working build: the clock layer range on Metal5 and TopMetal1 left global routing unconverged after ten minutes; the arms' own guides routed them on Metal5 and TopMetal1; two-cut Via1 left 21 Metal1 faults at the taps; the arms' pi model moved the tree's target from 4.68 to 3.50 ns and tree-stage setup from −0.641 to +0.003 ns
     - detailed route
     - +0.023 (global route)
     - 0
     - +0.020
     - 0
     - 21, then 0
     - not measured
   * - 84
     - 2026-12-26
     - clean build: a new clone of commit 5b98b4d with an empty build folder, ``make final-lane-x8`` then ``make final-top-x8`` at ``NUM_THREADS=6``; lane −0.050/+0.114 ns and top +0.217/+0.121 ns on the extraction scaled as sign-off scales it; 53.13% flat, die 5,019.84 × 2,509.92 µm; GDS SHA-256 lane ``e20a33bd…``, top ``80ea8f0d…``
     - GDS
     - lane −0.050, top +0.217
     - lane −0.050
     - lane +0.114, top +0.121
     - 0
     - 0 (router), antenna 1 net at the top
     - lane 925,202; top 194,199
   * - 85
     - 2026-12-26
     - full ``signoff run`` on run 84's lane at ``-j 6`` (2 h 10 min): SIGNOFF FAIL on slack (one endpoint −0.050 ns), clocks (one pin's slew at the typical corner) and record (no row yet); DRC with all rules, LVS, power (66.34 mW), IR (0.08%), mutants and every other check pass; a later ``--record --only`` run on the same GDS shows the two timing items open and recorded the figures
     - sign-off
     - −0.050
     - −0.050
     - +0.114
     - 0
     - 0, all rules
     - 925,202
   * - 86
     - 2026-12-26
     - full ``signoff run`` on run 84's top at ``-j 4``: SIGNOFF FAIL on routing (one TopMetal1 short into lane 0's outline), antenna (one reset net), drc (rule TM1Fil.c), lvs and levels (the lane's run is not a pass) and record (no row yet); timing met in every mode and corner (+0.217 ns, +0.121 ns), goals (1.0 results per cycle, 1,075 cycles), mutants, bench, gatesim, power (17.92 mW without the lanes), IR and every other check pass; 61 minutes at ``-j 4``
     - sign-off
     - +0.217
     - 0
     - +0.121
     - 0
     - main decks: TM1Fil.c fails
     - 194,199
   * - 87
     - 2026-12-26
     - ``signoff run --only power,ir`` on run 84's top with each lane stated at 66.34 mW: 283.28 mW, drop 0.38% (VDD) and 0.50% (VSS); current density at 1.25 times peak 0.622 of the limit at worst, taps 8.5% to 27.6% of their rail and at most 0.321 of their limit
     - sign-off (power, IR)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 194,199
   * - 88
     - 2026-12-26
     - ``scripts/own_checks.sh x8`` on runs 85 and 86: scan shift (lane 5 chains, top 22 chains and 33,799 flip-flops), four-state on the RTL and both final netlists, latency 1,075 cycles for all 451 vectors on the RTL and the final netlists, targets (53.13% flat), both floorplans, current density of both levels and the trunk's current pass; flat timing fails (setup −0.127 ns into the lanes and −0.050 ns inside them at the slow corner), and the trunk's arms are drawn on Metal3 and Metal4
     - own checks
     - −0.127 (flat)
     - not run
     - +0.114 (flat)
     - 0
     - not run
     - not run
   * - 89
     - 2026-12-26
     - ``bash .ci/run`` in a new clone of commit 31b4f77 with an empty HOME: 21 of 21 steps passed in 39 minutes
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 90
     - 2026-12-26
     - the top's repair stage again at commit 7b4addf on run 84's routed top (lane and earlier stages copied from run 84): to keep the trunk arms on their planned guides: after the first repair round the arms run on Metal5 (2,176 and 2,173 µm) and TopMetal1 (609 and 594 µm) with two-cut Via2 to Via4, at +0.260/+0.122 ns, and in the GDS on Metal5 (2,173 µm each) and TopMetal1 (612 and 591 µm); after the second round +0.195/+0.099 ns on the scaled extraction, the router's antenna check clean; GDS SHA-256 ``80ec9c18…``; not signed off
     - GDS
     - +0.195
     - 0
     - +0.099
     - 0
     - 0 (router), antenna 0
     - not measured
   * - 91
     - 2026-12-26
     - eight-channel lane from its tree stage at commit d6d5b5a, working build, 8 threads: a leaf buffer for each of 55 registers left on clock branch nets, the typical corner in the tree and repair stages, ten driver buffers on the ring's weak gates in repair round 1, the repair aiming at 0.05 ns; TopMetal1 fill out of 8 µm at the north and south edges (402 shapes); views from the scaled extraction (worst register clock slew 56.6 ps at typical); sign-off ``--only slack,clocks``: setup +0.087 ns, hold +0.093 ns, clocks pass; the full run then failed ``electrical`` on two ``BIST_ADDR[2]`` macro pins at 1.38 ns (stopped during DRC); GDS SHA-256 ``3a63c606…``
     - GDS
     - +0.087
     - 0
     - +0.093
     - 0
     - 0
     - not measured
   * - 92
     - 2026-12-26
     - eight-channel top from its grid stage at commit 18d8763 on run 91's views, as a trial: jumpers outside the lanes (no supply shape off the straps inside a lane, against 604 in run 84's grid), gate diodes after the antenna rounds, 0.6 ns more setup uncertainty at the lanes' clock pins, the south arm a row lower at the root; routed arms on Metal5 (2,162 µm) and TopMetal1 (610 and 593 µm), trunk check pass; repair rounds +0.214/+0.081 and +0.156/+0.124 ns with the tighter lanes, one gate left at 2.87 ns of slew; ``--only routing,antenna,drc``: no short, no antenna fault, main DRC decks clean (TM1Fil.c gone)
     - GDS
     - +0.156
     - 0
     - +0.124
     - 0
     - 0 (router), antenna 0
     - not measured
   * - 93
     - 2026-12-26
     - lane electrical stage (``5_4_eco``) at commit e6da513 on run 91's repaired database: design repair alone, no ``buf_1``: slew and capacitance clean, setup −0.058 ns at ``u_ring/stage1_residual[56]`` after the reroute (``--only slack,clocks,electrical``)
     - GDS
     - −0.058
     - 0
     - +0.105
     - 0
     - 0
     - not measured
   * - 94
     - 2026-12-26
     - lane electrical stage with weak-driver buffers after design repair (eight buffers, the ring path not among them): setup −0.195 ns at the same endpoint
     - GDS
     - −0.195
     - 0
     - +0.102
     - 0
     - 0
     - not measured
   * - 95
     - 2026-12-26
     - lane electrical stage at commit 4f02341, drivers found on the extraction before design repair (eleven buffers): setup +0.102 ns, hold +0.103 ns, electrical clean (``--only slack,electrical``); views: worst register clock slew 56.7 ps at typical, 90.1 ps at slow; GDS SHA-256 ``b59638c9…``
     - GDS
     - +0.102
     - 0
     - +0.103
     - 0
     - 0
     - not measured
   * - 96
     - 2026-12-26
     - clean build of the eight-channel lane in a new clone of commit 544e675, 4 threads: every stage to ``5_3_eco`` byte for byte that of runs 91 (8 threads) and the working build, GDS ``3a63c606…`` as run 91
     - GDS
     - as run 91
     - 0
     - as run 91
     - 0
     - 0
     - not measured
   * - 97
     - 2026-12-26
     - full ``signoff run --record -j 6`` on run 95's lane (``b59638c9…``): SIGNOFF PASS, 29 checks passed, DRC with all rules, LVS and mutants among them; setup +0.102 ns, hold +0.103 ns, 66.702 mW, 930,143 µm² of cells, 2.72 m of wire
     - sign-off
     - +0.102
     - 0
     - +0.103
     - 0
     - 0
     - 930,143
   * - 98
     - 2026-12-26
     - eight-channel top from its grid stage at commit 194dc50 on run 95's views, working build, 8 threads: repair rounds +0.167/+0.114 and +0.106/+0.113 ns with 0.6 ns more setup uncertainty at the lanes' clock pins, then the electrical stage (three buffers halfway along nets over 95% of a limit, one gate diode): +0.180/+0.114 ns, no slew or capacitance fault; routed arms on Metal5 and TopMetal1 (trunk check pass at routing and on the final layout); GDS SHA-256 ``41bd2133…``
     - GDS
     - +0.180
     - 0
     - +0.114
     - 0
     - 0, antenna 0
     - 198,386
   * - 99
     - 2026-12-26
     - full ``signoff run --record -j 4`` on run 98's top with run 97's lane: SIGNOFF PASS, 30 checks passed, lock, levels, LVS, DRC main decks, die-area goal (12,599,347 µm²) among them; setup +0.180 ns, hold +0.114 ns, 284.91 mW with each lane at 66.702 mW, drop 0.43% VDD and 0.51% VSS
     - sign-off
     - +0.180
     - 0
     - +0.114
     - 0
     - 0
     - 198,386
   * - 100
     - 2026-12-26
     - ``scripts/own_checks.sh x8`` on runs 97 and 99: every check passes; flat timing +0.102 ns setup (into the lanes +0.289 ns) and +0.114 ns hold, 53.33% flat, current density 0.617 (lane) and 0.606 (top) of the limit, taps at most 0.323, trunk arms only on Metal5 and TopMetal1 outside the pin stubs
     - own checks
     - +0.102 (flat)
     - 0
     - +0.114 (flat)
     - not routed
     - not run
     - not measured
   * - 101
     - 2026-12-26
     - clean build in a new clone of commit 4f02341, 3 threads: the lane's GDS byte for byte that of run 95 (``b59638c9…``); the top built after it from commit 194dc50 matched the working build through global route and was stopped in detailed routing when the session ended; run 110 later built both GDS byte for byte from a clean clone
     - GDS
     - as run 95
     - 0
     - as run 95
     - 0
     - 0
     - not measured
   * - 102
     - 2026-12-26
     - ``bash .ci/run`` in a new clone of commit c6c1499 with an empty HOME: 21 of 21 steps passed in 40 minutes
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 103
     - 2026-12-26
     - ``signoff run signoff/sondrio_lane_x8.toml --release`` at commit dd533bf in a clean tree, on run 95's GDS: SIGNOFF PASS, 30 checks passed, lock 3 of 3; mutants 30 of 30 and 18 of 20, coverage 99.56% of lines and 99.01% of branches; power 66.702 mW, drop 0.080%. An earlier attempt in a checkout where sign-off found no locked limits passed with the lock not applicable and is not counted (``runs/signoff.rst``, Release 2.0)
     - sign-off
     - +0.102
     - 0
     - +0.103
     - 0
     - 0
     - 930,140
   * - 104
     - 2026-12-26
     - ``signoff run signoff/sondrio_ref_x8.toml --release`` at dd533bf on run 98's GDS, levels from run 97: SIGNOFF PASS, 31 checks passed, lock, levels, LVS, DRC main decks and the die-area goal among them; mutants 29 of 30 and 17 of 20, with the survivors' equivalence trial not run (Yosys killed by signal 9 under memory pressure); 284.91 mW, drop 0.51% (VSS). An attempt without the lock was stopped by hand, and the first with it was killed by the kernel for memory while clean builds ran beside it
     - sign-off
     - +0.180
     - 0
     - +0.114
     - 0
     - 0
     - 198,386
   * - 105
     - 2026-12-26
     - ``signoff run signoff/sondrio_lane.toml --release`` at dd533bf on release 1.1's GDS (``7e6e1b60…``): SIGNOFF PASS, 29 checks passed with the lock; 43.049 mW
     - sign-off
     - +0.497
     - 0
     - +0.103
     - 0
     - 0
     - 761,357
   * - 106
     - 2026-12-26
     - ``signoff run signoff/sondrio_ref.toml --release`` at dd533bf on release 1.1's GDS (``365d4179…``), levels from run 66: SIGNOFF PASS, 31 checks passed with the lock; 189.15 mW
     - sign-off
     - +0.323
     - 0
     - +0.028
     - 0
     - 0
     - 181,032
   * - 107
     - 2026-12-26
     - ``make handoff-x8 SIGNOFF_DIR=build/release`` twice at dd533bf, into two folders, two threads each: HANDOFF PASS at both levels both times, 14 files a level byte for byte the same, manifests ``a5200709…`` (lane) and ``938088f4…`` (top); clock-to-output 2.419, 3.655 and 5.778 ns (lane) and 2.156, 3.262 and 5.184 ns (top) at the fast, typical and slow corners
     - hand-off
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 108
     - 2026-12-26
     - ``scripts/own_checks.sh x8`` at dd533bf on runs 103 and 104: every check passes; flat timing +0.102 ns setup and +0.114 ns hold, 53.33% flat, current density 0.617 (lane) and 0.606 (top) of the limit, taps at most 0.323, latency 1,075 cycles on the RTL and both final netlists
     - own checks
     - +0.102 (flat)
     - 0
     - +0.114 (flat)
     - not routed
     - not run
     - not measured
   * - 109
     - 2026-12-26
     - reports on runs 103 and 104 with the scripts of commit cddaa62 and later: electrical margins (lane inside both margins; top capacitance 0.923 at the slow corner, four pins over 0.85, nine flat), clock at each lane's port registers at three corners, hold at the die-vector pins (+0.182 ns at the fast corner), drop per net, trunk with the lane's slow view (0.518), top cells by class (11,235), memory BIST and JTAG (``runs/reports/release20_runs103_109.txt``)
     - reports
     - +0.102 (flat)
     - 0
     - +0.114 (flat)
     - not routed
     - not run
     - not measured
   * - 110
     - 2026-12-26
     - one uninterrupted ``make -j2 signoff-x8 NUM_THREADS=8`` at commit dd533bf in a new clone with ``build/`` linked to a new, empty folder: exit status 0 in 4 h 40 min, beside runs 103 to 109 and 111 and 112; both GDS byte for byte those of runs 95 and 98 (``b59638c9…``, ``41bd2133…``); SIGNOFF PASS at both levels with the lock, the lane with all DRC rules; all 13 own checks pass (``runs/reports/clean_checkout_runs110_112.txt``)
     - sign-off
     - +0.102
     - 0
     - +0.103 (lane), +0.114 (top)
     - 0
     - 0
     - 930,140 and 198,386
   * - 111
     - 2026-12-26
     - one ``make -j2 signoff`` of the four-channel levels at dd533bf in a new clone with an empty build folder, beside runs 110 and 112: both GDS byte for byte those of release 1.1, but both sign-off runs were killed by the kernel for memory (status 137), so the own checks that read them failed (flat timing, top current density) and make ended with status 2 after 2 h 36 min. An earlier clone of the same commit was stopped by hand after the disk filled for a moment while a swap file was being made on it, which failed the lane's rtl check
     - GDS
     - as release 1.1
     - 0
     - as release 1.1
     - 0
     - 0
     - 761,357 and 181,032
   * - 112
     - 2026-12-26
     - ``bash .ci/run`` at dd533bf in a new clone with an empty HOME: 21 of 21 steps passed in 34 minutes, beside runs 110 and 111
     - CI
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 113
     - 2026-12-26
     - ``signoff run signoff/sondrio_ref_x8.toml --only mutants`` alone, on release 2.0's RTL and testbench: 695 s, 16.7 GB; survivors tried for equivalence, 29 of 30 caught and control 19 of 20 with two proved equivalent (``runs/lane_boundary.rst``)
     - mutants
     - not run
     - not run
     - not run
     - not routed
     - not run
     - not run
   * - 114
     - 2026-12-26
     - sign-off's DRC with the kit's extra rules on release 2.0's top-level GDS (``41bd2133…``), from a copy of the configuration with ``decks.extra_rules = true``: PASS in 7,205 s, 862 rules, the latch-up deck 6,825 s
     - DRC
     - as run 99
     - 0
     - as run 99
     - 0
     - 0
     - as run 98
   * - 115
     - 2026-12-26
     - eight-channel lane from its floorplan with its own constraints (lane boundary budget): stopped once by hand, once by GRT-0228 in global routing while timing repair chased ``scan_en`` at the functional period; with setup from ``scan_en`` over two cycles, to GDS (``0a33b27f…``)
     - GDS
     - +0.274 (repair stage's extraction)
     - 0
     - +0.105 (repair stage's reading)
     - 0
     - 0
     - not read
   * - 116
     - 2026-12-26
     - ``signoff run`` of run 115's lane from a copy of the layout: hold missed by 0.175 ps at the fast corner (``pix_sample[79]``), since the repair stage picked the input delays' reference register before its extraction; stopped after the timing checks
     - sign-off
     - met
     - 0
     - −0.000175
     - 0
     - not run
     - not read
   * - 117
     - 2026-12-26
     - the lane rebuilt from global routing, with the repair stage reading its constraints after the extraction: GDS ``72fef6b8…``; on the views' scaled extraction +0.22 ns setup at the slow corner and +0.11 ns hold at the fast; clock-arrival budget met at every corner
     - GDS
     - +0.22
     - 0
     - +0.11
     - 0
     - 0
     - not read
   * - 118
     - 2026-12-26
     - trial of the top level to its tree stage on run 115's views, in a folder of its own: 1,200 lane pin buffers, deal branch balanced to 3.703 ns against 3.540 ns, setup −0.32 ns into the lanes' ``scan_in`` at the functional period (now taken over two cycles)
     - tree
     - −0.319
     - −1.268
     - −0.027
     - not routed
     - not run
     - not read
   * - 119
     - 2026-12-26
     - eight-channel top level from its floorplan on run 117's views: 1,200 lane pin buffers and a deal branch; the repair stage stopped four times on congestion in rerouting (GRT-0232, GRT-0116, DRT-0352 twice) and went on each time from that stage, with every net routed globally again after each repair at smaller reserves (``runs/lane_boundary.rst``); in the repair stage at the time of writing
     - repair
     - +0.015 (global route, with the lanes' 0.6 ns more setup uncertainty)
     - 0
     - +0.074 (global route)
     - 0 at global route
     - 0 after detailed route
     - not read
   * - 120
     - 2026-12-26
     - full ``signoff run`` of run 117's lane with all 862 DRC rules: every check passed but the record of figures (wire length 2.7% under release 2.0's, 2% allowed); the record was renewed with its figures
     - sign-off
     - +0.225
     - 0
     - +0.109
     - 0
     - 0
     - 927,400
   * - 121
     - 2026-12-27
     - the same full ``signoff run`` of the lane again on the same GDS (``72fef6b8…``), on the renewed record: SIGNOFF PASS, 30 checks passed, DRC with all 862 rules in 7,044 s
     - sign-off
     - +0.225
     - 0
     - +0.109
     - 0
     - 0
     - 927,400
   * - 122
     - 2026-12-27
     - eight-channel lane on the mended RTL, from synthesis at eight threads: rst_n pin at 176 fF after repair removed its port buffer, clock-arrival budget missed at the fast corner by 1.5 ps; superseded by run 128
     - electrical stage (own extraction)
     - +0.091
     - 0
     - +0.112
     - not read
     - not read
     - not read
   * - 123
     - 2026-12-27
     - four-channel lane on the mended RTL, from synthesis at four threads, to GDS (``778fd62e…``)
     - repair stage (own extraction)
     - +0.070
     - 0
     - +0.118
     - not read
     - not read
     - not read
   * - 124
     - 2026-12-27
     - eight-channel top on run 122's lane: shift read −9.457 ns at placement through the acknowledge crossing exception (constraints mended); the tree stage stopped on RSZ-0090 at the lane's rst_n pin
     - placement
     - +0.567
     - 0
     - −0.704
     - not routed
     - not routed
     - not read
   * - 125
     - 2026-12-27
     - partial ``signoff run`` of run 123's lane for the record's figures (bench, size, placement, routing, slack, constrained, exceptions, power): slack 63 of 63, bench failed run ``table`` on the testbench's old arithmetic; record renewed
     - sign-off
     - +0.439
     - 0
     - +0.108
     - 0
     - 0
     - 775,900
   * - 126
     - 2026-12-27
     - full ``signoff run`` of run 123's lane: a first start was stopped once the bench had failed on the testbench's old arithmetic; the second, on the committed testbench, had passed 27 of its checks when this row was written and was still in DRC with the extra rules
     - sign-off
     - +0.439
     - 0
     - +0.108
     - 0
     - 0
     - 775,900
   * - 127
     - 2026-12-27
     - full ``signoff run`` of run 122's lane, stopped without a verdict once its ``rst_n`` pin was found
     - sign-off (stopped)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 128
     - 2026-12-27
     - eight-channel lane again from global placement: with don't-touch port buffers the tree stage stopped (RSZ-3009); with pin buffers at a reach of 40 µm (156 pins) the electrical stage's reroute stopped (GRT-0232)
     - electrical stage (stopped)
     - −0.011 (repair stage)
     - not read
     - +0.103 (repair stage)
     - congested in the electrical stage
     - not read
     - not read
   * - 129
     - 2026-12-27
     - four-channel top on run 123's lane to the filled layout; shift −0.376 ns setup and −2.263 ns hold from ``scan_en``; two starts of the last stage were stopped (shift repair on ideal clocks, then on the functional acknowledge exception)
     - fill (``6_final``)
     - +0.498 (repair stage)
     - not read
     - +0.090 (repair stage)
     - not read
     - not read
     - not read
   * - 130
     - 2026-12-27
     - eight-channel lane, electrical stage again with pin buffers at 150 µm (15 pins), then sign-off and the top: running when this row was written
     - electrical stage
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 131
     - 2026-12-27
     - four-channel top, last stage again with setup and hold repair in mode ``shift``: shift setup −0.953 ns before and +0.309 ns after its repair on the slow extraction; on the routed result (nominal extraction) func +0.543/+0.086 ns and shift −0.175 ns setup (``scan_en`` through a lane's chain output) and +0.085 ns hold; not signed off
     - last stage (``7_eco``)
     - −0.175 (shift)
     - not read
     - +0.085 (shift)
     - not read
     - not read
     - not read

Report excerpts of runs 9 and 10 (synthesized cell counts, the slack
summary and the worst ``clk`` endpoints at placement) are in
``runs/reports``; the layout pictures are ``runs/lane_placed.png`` (run 9)
and ``runs/top_placed.png`` (run 10). The eight-channel build's placement is
recorded in :doc:`eight_channel`, with the pictures
``runs/lane_x8_placed.png`` (run 76), ``runs/top_x8_placed.png`` and
``runs/top_x8_grid.png`` (run 77) and the excerpts in
``runs/reports/x8_placement_runs76_77.txt``. Its routed layouts and sign-off are in
:doc:`eight_channel_routed`, with the pictures ``runs/lane_x8_routed.png`` and
``runs/top_x8_routed.png`` (run 84) and the excerpts in
``runs/reports/x8_routed_runs84_88.txt``. The closure is in
:doc:`eight_channel_closure`, with the pictures ``runs/lane_x8_closed.png``
(run 95) and ``runs/top_x8_closed.png`` (run 98) and the excerpts in
``runs/reports/x8_closure_runs97_100.txt``. The work on the lane boundary
towards release 2.1, from run 113 on, is in :doc:`lane_boundary`, and the
repairs after release 2.0, from run 122 on, in :doc:`repairs`, with the
pictures ``runs/lane_repaired.png`` (run 123) and ``runs/top_repaired.png``
(run 129, filled layout).
