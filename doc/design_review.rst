Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. Each finding below was shown with a
failing case, and the plan was corrected. A second reading of the plan added
the cases R1 to R4. The last column names the test or run that covers each
finding; the testbench runs are described in the verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Pixels reach a lane every 4 cycles, and a ring position passes stage 1 only every 8. Entries then use positions 0 and 4 alone, the third pixel meets the first on its second lap, and the chip gives 0.25 results per cycle.
     - serious
     - Pixel *j* waits floor(*j*/2) mod 4 cycles before stage 1 and the rest of 3 cycles after its last lap, so positions fill 0, 4, 1, 5, 2, 6, 3, 7, each refilled in the cycle it empties. *L* is 1,075 at eight channels; at the four channels built, the ring's pixels wait 2 (*j* mod 4) cycles and take position pairs 0, 2, 4, 6, and *L* is 2,104.
     - run ``workload`` (``FIGURE throughput_ppc``, every result against the model); assertion in ``lane_ring`` that no occupied position is overwritten
   * - D2
     - With the scale as a 12.4 word and s' = s + ((MAR − s) >>> k), k = 7 gives a dead band of 8 counts, so a scale of 2.0 under a steady MAR of 9.0 never moves.
     - serious
     - The map holds A = 2\ :sup:`k` s, updated by adding MAR and subtracting the average, with MAR a 12-bit count and k from 0 to 4.
     - model tests of a step and a noisy constant MAR at every k; run ``tags`` (scale step between lines)
   * - D3
     - Each end of the register port's handshake was cleared only by its own reset, so ``rst_n`` alone during a transfer raised ``cfg_ack`` with the register file in reset, and ``cfg_rst_n`` alone could make a phantom transfer. The TAP's MBIST start had the same fault.
     - serious
     - Either domain's reset clears both ends of every handshake between clocks, ``cfg_ack`` stays low until both sides are out of reset, and each reset lasts three cycles of the slowest clock that it clears.
     - run ``resets`` (each reset alone in every cycle of a transfer and of an MBIST start, all together from a random start, at minimum length); run ``registers`` (access in the first cycle after each reset)
   * - D4
     - Columns 2\ *j* and 2\ *j* + 1 share a map word. A write of one half and a read of the other in the same cycle collide in the macro, which has no conflict handling, while the behavioural model returns the old word.
     - serious
     - On a same-word collision port A's read is dropped and port B does a write-through whose output serves the read.
     - run ``inflight`` (columns 2\ *j* and 2\ *j* + 1 and one column at the in-flight distance of 60 cycles); assertion in ``scale_map`` that ports A and B never enable one word in one cycle
   * - D5
     - The plan allowed 4 channels after trial synthesis, but the throughput and latency goals were fixed for 8.
     - serious
     - ``MAC_CHANNELS`` is 8 or 4, the testbench prints ``FIGURE mac_channels``, and the goals are formulas of it.
     - sign-off goals at the top level
   * - D6
     - With 4 channels a slot lasts two cycles counted from reset, so a sender one cycle out of phase has every vector dropped.
     - serious
     - The slot phase is taken from the first valid vector after reset.
     - run ``phase`` (a stream that starts on an odd cycle, vectors in the second cycle of a slot dropped and counted in ``SLOT_DROPS``); run ``resets`` (streams starting on both parities after a reset)
   * - D7
     - The supply taps were sized for an even share, but the floorplan gives 17% to 25% of the rail a tap, and a north tap carries up to 52 mA against the 42 mA of 12 TopVia2 cuts.
     - serious
     - Each tap is sized for a quarter of the rail (at least 10 µm of TopMetal2 and 15 TopVia2 cuts at 200 mW), and TopMetal1 in each channel joins the lanes' straps.
     - EM report with the worst segment at each tap (first routed pass, not run yet)
   * - D8
     - The result bus is 73 bits, not 74, and the tag store is 3,840 flip-flops.
     - minor
     - Both figures corrected.
     - none needed
   * - D9
     - The SRAM read leaves about 0.9 ns, not 1.9 ns, once derate, clock slew and uncertainty are counted.
     - minor
     - Read data is captured by flip-flops at the macro pins, and the macro's clock branch is balanced with them.
     - slow-corner timing of every macro read path at placement and at sign-off
   * - D10
     - With four channels, two passes through stages 4 and 5 make a lap at least nine cycles.
     - serious
     - A pixel takes two consecutive ring positions, one for each half of its samples.
     - every run of the testbench, since four channels are built (see R4)
   * - R1
     - Falling scale: k = 4, A = 32 and a constant MAR of 1 give 31 and then stay at 31, since A >> k is 1, so the lane normalizes with 1.94 in place of 1 and the result depends on history.
     - serious
     - Above its target (A > MAR · 2\ :sup:`k`) the update subtracts the average rounded up. Both directions settle at exactly MAR · 2\ :sup:`k` without overshoot.
     - model test (k = 4, A = 32, MAR = 1 settles at 16; both directions at every k); run ``tags``
   * - R2
     - ``SCALE_SHIFT`` written between swaths at the port while the last swath's pixels are still in flight makes about 900 pixels read their scale in the new units. Weight table writes have the same effect.
     - serious
     - Settings and the table may change only while no vector is in flight; ``STATUS.BUSY`` stays set until 2,104 cycles after the last accepted vector, and the outcome of a write in flight is specified.
     - run ``midflight`` (writes in flight, later vectors checked); run ``registers`` (``BUSY``)
   * - R3
     - A first-line pixel that also carries hold scale normalizes with ``SCALE_INIT`` but writes nothing, so the second line reads the previous swath's sum in the new units.
     - serious
     - With both tags the pixel writes ``SCALE_INIT`` · 2\ :sup:`k` without the MAR update.
     - model test; run ``tags`` (tag 3 followed by a second line)
   * - R4
     - With four channels the second half's sums are ready for stage 6 only in cycle 6, and the new estimate in cycle 9, one cycle after the first half re-enters stage 1.
     - serious
     - The weight sum is completed in cycle 4 and its reciprocal formed in cycle 5 beside the second half's weighted sum, so the final multiply takes cycles 6 and 7. The schedule is in the specification.
     - every run of the testbench compares each result with the model; the ring's assertion that no occupied position pair is overwritten

Findings of the closure runs
----------------------------

The sign-off runs on the first full layout found four faults that the plan
reviews had not. They were traced to their cause and fixed in the design or
the flow, not in the limits.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The top's TopMetal1 straps stopped at the lanes' halos and its TopMetal2 straps ran east to west, so the ring reached the lanes' straps only through its corners and the Metal1 rails. With the lanes' 43.09 mW each counted, the static drop was 4.42% against 1.0%, the tap at 5W/6 carried half of VDD and 615 grid items were over the current density limit at 1.25 times peak (runs 38 and 39).
     - serious
     - TopMetal1 bridges join every lane strap to the ring and across the channels, a TopMetal2 column with vias along its length doubles every TopMetal1 strap, and the VDD columns reach the outer ring over 8 µm jumpers. The tap shares are derived in the specification (Power, Taps).
     - ``make grid-top`` at placement (run 45); sign-off ``ir`` on the routed top, 0.65% (runs 47, 52 and 53); the current density script on run 52
   * - C2
     - The map's registers serve all four banks from between the bank pairs, so the design repair drove the address pins of banks 2 and 3 from a buffer 240 µm away, and sign-off read 0.657 ns of slew against the macro's 0.595 ns (run 38).
     - serious
     - Each map macro pin group whose driver lies over 100 µm away gets a buffer of its own in the channel that its pins face, placed before the design repair.
     - ``make pins-top`` on the final extraction, worst 0.409 ns (runs 46 and 50); sign-off ``electrical`` has no map pin over its limit (runs 47 and 52)
   * - C3
     - The memory BIST had never been seen to fail. The testbench had no faulty macro, so two top mutants in the map engine's fail path survived and the requirement of BIST shown working was not met.
     - serious
     - Fault-injection runs force a stuck-at bit on the read data of one lane tile-buffer macro and one map macro, expect that engine's fail bit in ``MBIST_STATUS`` through JTAG, and then expect a clean run once the fault is released.
     - run ``mbist`` on the RTL and on both levels' final netlists (runs 48, 51 and 52); top mutants 27 of 30 (run 52)
   * - C4
     - The GDS stage was redone on the date of its script and the GDS carried its write date, so a second checkout streamed a lane GDS whose hash no longer matched the signed one, and sign-off checked the lanes flat (run 37).
     - moderate
     - The GDS stage keys on the content of its inputs and writes one fixed date into every record, so the same layout streams to the same bytes.
     - run 40 (the lane streamed again from a new stamp gives the signed file, SHA-256 7e6e1b60...)
   * - C5
     - Stage ``7_eco`` held no margin against sign-off's extraction. It read a map address driver at 299.88 fF on its own slow extraction, and sign-off read 300.3 fF against 300 (run 52). A strong buffer beside such a driver then left 0.011 ns of hold at the map macros, whose hold time is 0.29 ns (run 55).
     - moderate
     - The stage treats every pin over 95% of its slew or capacitance limit as over, reads the report in fF and ps, and places an ``sg13g2_buf_2`` halfway between the driver and its loads.
     - run 55 on the layout of run 50; the build of record, run 57
   * - C6
     - Three lane mutants (a column bit inverted before the map in two places, and the lane engine's done set while the mode bit is low) changed the lane's ports but nothing at the top's ports, because the top's map entries are only exchanged between columns and ``MBIST_STATUS`` ANDs the five engines' done. The lane was never checked at its own ports, so its mutant count stayed at 25 of 30 against 26 (runs 26 and 51).
     - moderate
     - The lane testbench ``lane_tb`` drives the lane at its own ports and checks the request and result cycles, their columns and ``bist_done``. It counts for the lane's coverage and mutants, though not at a release, where the top-level testbench alone binds.
     - run 56 (28 of 30); run 57
   * - C7
     - A clean checkout built no typical view of the lane, because the top's build needs only the slow and fast ones while the top's sign-off reads all three, and the synthesis stamp hashed the whole design file, so a testbench edit there rebuilt both levels.
     - minor
     - ``make signoff`` builds the typical view before the top's sign-off, and the synthesis stamp takes only the top, files and include paths of the design file.
     - run 57 (a clean checkout in a new, empty build folder)
   * - C8
     - A level's timing views written in one OpenROAD session with several corners loaded take the slow corner's clock-to-output at the fast corner too, which hides hold misses at the level above. The flow writes each of the lane's views and each hand-off view in a session with its corner alone, but no check would have caught a mixed view. The views of run 61 are not mixed: the lane's flow views read 2.311, 3.366 and 5.137 ns at the fast, typical and slow corners.
     - minor
     - ``make handoff`` fails unless each level's largest clock-to-output rises from the fast to the typical to the slow view, and its manifest lists the three figures; its tests show it failing on a fast view with slow delays.
     - run 62 (lane 2.223, 3.357, 5.291 ns; top 2.103, 3.137, 4.924 ns)
   * - C9
     - A release counts only the design's own testbench, and the lane's was the top-level testbench with the lane as ``dut.u_lane0``. Three lane mutants change the lane's ports but nothing at the top's ports (two column-bit inversions that only exchange the map's columns, and the engine's done hidden by the AND of five), so the lane's release run failed its mutant bar at 25 of 30 against 26 (run 57).
     - moderate
     - ``lane_tb`` became the lane's design testbench: eleven self-checking runs at the lane's own ports against the model's lane run, covering what the top-level testbench reaches inside the lane, with the workload as lane 0 sees it at the top so that the lane's power stays that of the peak. The extra bench was removed, and the top-level testbench still tests the lane where it stands.
     - runs 65 to 67 (mutants 29 of 30 and 19 of 20, power 43.049 mW against 43.09)
   * - C10
     - One lane mutant, a skipped stage of the ring's delay line of ``SCALE_SHIFT``, was listed as unreachable because the top leaves results undefined while ``SCALE_SHIFT`` changes. The lane's own ports had no rule for when the settings are read, so its port behaviour under a settings change was not specified at all.
     - minor
     - The interface document gives the cycles in which the lane reads ``ctl_scale_shift``, ``ctl_scale_init`` and ``ctl_scale_min`` for a vector, so a change in a slot cycle applies to whole vectors. Run ``settings`` changes ``k`` every slot with every result compared, and catches the mutant.
     - run 65; model test ``test_lane_settings_read_points``
   * - C11
     - Release 1.0 was named only by a git tag, which does not travel with the branch, so a reader of the repository could not find which commit, runs and GDS made the release.
     - minor
     - ``RELEASES.rst`` records each release: commit, runs, each level's ``--release`` verdict, GDS and hand-off manifest hashes, and what stayed open.
     - ``RELEASES.rst`` (1.0 and 1.1)
   * - C12
     - The integration notes gave figures of layouts before the released ones (the top's insertion delay and spread and the ``clk`` pin load of run 38, scan shift through the netlists of runs 38 and 30, port timing of run 47, pins and grid of run 46), and no insertion delay of the lanes at the typical corner.
     - moderate
     - Every figure was measured again on the databases and sign-off reports of run 61, which holds the released layouts, and the typical corner was added (lanes 1.905 to 2.208 ns).
     - run 64 (``runs/reports/integration_run61.txt``)
   * - C13
     - The hand-off SPEF files carried their write date, so two ``make handoff`` runs of one layout gave different bytes and manifest hashes, and a release could not be checked against its recorded hashes.
     - minor
     - The SPEF header takes the GDS stream's fixed date, and the step stops if the header has no date line.
     - run 63 (two runs with identical views and manifests)
   * - C14
     - Release 1.0's verdicts came from runs at three commits (the lane's release run at d8f0c1e, the top's at fc52032, the hand-off at 66d02d7), and its hand-off manifests pointed at the ordinary sign-off reports, so no single commit carried every verdict of the release.
     - minor
     - Release 1.1 ran the lane's sign-off, both release runs, the hand-off and the own checks on the files of one commit in a clean tree, and the hand-off reads the release runs' reports (``make handoff SIGNOFF_DIR=build/release``).
     - runs 66 to 70 at commit f786744

Eight-channel build
-------------------

The plan of the eight-channel build was reviewed against the requirements,
its locked limits and the released RTL, testbenches, case generator and
integration notes, for what fails when ``MAC_CHANNELS`` is 8 and the block
takes one vector per cycle. The runs named below are rows of the runs
table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - At eight channels every vector is accepted, but the top-level testbench's ``registers`` run adds vectors in the second cycle of a slot at cycles 11, 13 and 17 and its ``resets`` run one at cycle 20. Each then has no expected result, fails again when its result appears 1,075 cycles later, and the drop count reads 0 against 3.
     - serious
     - The testbench adds dropped vectors and checks the drop count only where a slot lasts two cycles; with one-cycle slots the same cycles carry first-line vectors whose results are compared, and ``SLOT_DROPS`` must read 0. Run ``phase`` alone is left out of the eight-channel design file, because one-cycle slots have no phase to take.
     - every run of ``sondrio_tb`` at both counts on the RTL (runs 74 and 75)
   * - X2
     - ``lane_tb`` had the slot period (8) and the request, response and output delays (2,040, 2,044, 2,100) written in, so at eight channels every lane run fails and the lane's workload gives at most 0.125 results per cycle against its goal of 0.25. Its map model answered in the response cycle, so a vector saw a write from 51 cycles back where the model and the top use 54.
     - serious
     - ``lane_tb`` takes the period and the delays from ``sondrio_pkg``, and its map model reads and writes with the edges of the top's read and write cycles. A copy with the old map model fails the eight-channel ``inflight`` case.
     - every run of ``lane_tb`` at both counts (runs 73 and 75); ``lane_inflight`` at eight channels with one column at 13 and 14 slots (52 and 56 cycles)
   * - X3
     - The released ring is written for four channels only (a pixel on two positions, exit on phase 6, ranges that reverse at eight), so the eight-channel lane does not elaborate, and an edit to it or to the package moves the synthesis stamps of both released levels, which would rebuild the released layouts.
     - serious
     - The eight-channel ring is a file of its own (``rtl/lane_ring_x8.sv``, module ``lane_ring``) that only the eight-channel design files name. The package takes ``MAC_CHANNELS`` from an include file in ``rtl/x4`` or ``rtl/x8``. The stages after synthesis are keyed on the netlist's content, and the four-channel netlists are compared byte for byte after every RTL edit.
     - run 72, repeated at each RTL commit of the build; ``make final-lane views-lane final-top`` rebuilds nothing
   * - X4
     - The case generator built ``phase`` with dropped vectors, which one-cycle slots cannot give, so it stopped before writing ``table`` and the lane cases. Its in-flight sweeps were built around *D* = 60 (even distances only, half-word pairs at 58, 60 and 62, lane distances without 13 and 14 slots), so at *D* = 54 the write-through at exactly *D* and every odd distance were left to chance.
     - serious
     - ``model/gen_cases.py --channels 8`` skips ``phase`` and writes ``tests/cases_x8/``. The sweeps derive from *D*: every distance up to *D* + 8, half-word pairs at *D* and one slot either side in both orders, and lane distances that straddle *D* (13 and 14 slots at eight channels). The four-channel cases regenerate byte for byte; their sweep ends at *D* + 4 as released.
     - model tests ``test_case_files_regenerate_identically``, ``test_case_files_match_model``, ``test_eight_channel_inflight_sweeps``; runs ``inflight`` and ``lane_inflight`` at eight channels (runs 73 and 74)
   * - X5
     - Scaling the released current density by 1.85 puts the top's worst item, a Metal1 rail in the west strip near the clock buffers (0.753), at 1.39 of the limit. The plan's remedies covered the lanes' rails, the TopMetal2 columns, the bridges and the taps, but not the top's own rails, and the double-width trunk adds to that load.
     - serious
     - The strips' rails are stitched to the grid at half the released spacing, and the top's grid is judged with the current-density script at placement.
     - ``make grid-top-x8`` with the eight-channel lane power, then the current-density script at 1.25 times peak (run 77)
   * - X6
     - The area estimate used too little routed growth. At the released 1.51 times from synthesis the cells and SRAMs come to about 6.4 mm², a 12.1 mm² core and a 12.6 mm² die.
     - minor
     - Corrected; the outline is set from the first eight-channel placement.
     - runs 76 and 77
   * - X7
     - A quarter of the rail at 1.25 times 350 mW needs 27 TopVia2 cuts, not 26, and the released north VSS tap drew 25.4%, about 93 mA here.
     - minor
     - Each tap is 20 µm of TopMetal2 and reaches the grid through 70-cut TopVia2 arrays, two jumpers for a VDD tap and its column's plate for a VSS tap. At placement the taps carry 12.0% to 22.8% of their rail, at most 0.29 of their limit.
     - current-density script, each tap (run 77)
   * - X8
     - Stage 4 at eight channels compresses 24 radix-4 rows, seven full-adder levels against five, so the loop gains two levels, not one.
     - minor
     - The loop is the first path timed at placement. Stage 4 reduces the 24 rows to four and stage 5 ends the tree, so the extra levels fall into stage 5.
     - placed timing of the eight-channel lane at the slow corner (run 76: stage 4 +2.03 ns, stage 5 +3.57 ns, worst loop stage +0.746 ns)
   * - X9
     - The placer pulls the port-A capture flops of the tile buffer, whose only loads are the BIST comparators, up to 620 µm from the macro pins, and repair then puts two wire buffers between the macro and the flop. The read access leaves about 0.9 ns, so the capture loses its margin to wire that the plan does not have.
     - serious
     - Each capture flop is set on a legal site under its macro pin before global placement and held there while the rest is placed (port B in the first row under the halo, port A in the next). Every capture flop is within 27 µm of its pin with no buffer between.
     - capture slack at the slow corner: +0.352 ns after the clock tree and +0.418 ns after routing (run 81), against +0.468 ns at placement with the buffers
   * - X10
     - The trunk on Metal5 and TopMetal1 cannot come from the global router's clock layer range, which binds every clock net that clocks no register: with it the top's global route did not converge and dropped the non-default rule of the arms. Two-cut Via1 at the buffers' Metal1 pins left 21 spacing faults and shorts at the taps.
     - serious
     - The arms are held against repeaters and repair and routed from guides of their own (Metal5 from the root to the TopMetal1 column in the west strip, the column to the channel, Metal5 along the channel). The rule has double width and spacing from Metal2 up and two-cut vias from Via2 to Via4; Via1 and TopVia1 have single cuts. A diode at each tap protects the tap buffer's gate.
     - trunk check on the routed top (run 84) and trial routes (run 83)
   * - X11
     - The repair stage reads the nominal extraction, while sign-off takes its capacitance 1.12 times at the slow corner. The eight-channel lane passed the repair stage at +0.005 ns and missed setup by 0.172 ns at sign-off on one endpoint.
     - serious
     - The eight-channel repair stages scale the extraction to sign-off's figures (1.12 for the slow corner, 0.88 for the fast) before they judge and repair.
     - runs 81 and 82, and the lane of run 84
   * - X12
     - Before routing, the timer reads the 2.8 mm arms with the platform's clock wire at 2.5 Ω/µm, 1.08 ns an arm against about 0.1 ns on double-width Metal5, so the tree was balanced 0.4 ns late and the results missed their output budget by 0.64 ns at the tree stage.
     - serious
     - The arms carry a pi model of the planned path (Metal5 at 0.342 Ω/µm, TopMetal1 at 0.0085 Ω/µm, 0.10 fF/µm) until extraction.
     - top tree stage: the tree's target fell from 4.68 to 3.50 ns and setup from −0.641 to +0.003 ns (run 83)
   * - X13
     - The die-vector inputs are timed from the clk pin and must be held for the whole insertion delay of the balanced tree, about 4 ns here. Hold repair ran out of its default share of buffers (1,418) with −0.747 ns left.
     - minor
     - The top's repair stages may add buffers up to half the instance count. Hold closed with 1,727 buffers at the tree stage.
     - top tree stage (run 83)
   * - X14
     - The lane's repair stage could neither size nor buffer three weak gates on the ring's slowest path (an ``a22oi_1`` on 115 fF, an ``xnor2_1`` on 88 fF and a ``nand2_1`` on 75 fF; no larger size exists and the buffering moves failed, RSZ-0075), and its second round, which reroutes every wire, took the endpoint from −0.013 to −0.050 ns.
     - serious
     - The repair stage buffers each size-1 driver whose output slew reaches 0.5 ns on a path short of the 0.05 ns margin before timing repair, and repeats until setup reaches that margin.
     - lane setup at sign-off +0.087 ns at the slow corner (run 91 on the repaired database), against −0.050 ns (run 85)
   * - X15
     - The tree builder leaves some registers on a branch net beside the next level's buffers. One of them sat at the end of 900 µm of branch wire and read 167.6 ps of clock slew at the typical corner, which no flow stage judged.
     - serious
     - Every register on a net that also drives clock buffers gets a leaf buffer of its own (55), the tree and repair stages load the typical corner, and the view sessions report each corner's clock slew against 135 ps.
     - worst register clock slew 56.6 ps at typical, 90.7 ps at slow (run 91 views)
   * - X16
     - The top's VDD column jumpers and their TopVia2 arrays reached 8.7 µm into lane 0 and 1.2 µm into lane 3, 14 µm wide, beside the lane's TopMetal1 fill (TM1Fil.c at 101 places) and across its obstruction (a short). No rule said where the top may land on a lane.
     - serious
     - The TopMetal1 boundary rule in the integration notes: the top lands only on the straps' footprint, at most 5 µm in, the lane keeps its TopMetal1 fill 8 µm from its north and south edges, and the top's grid stage stops on any other supply shape inside a lane.
     - the grid guard lists 604 shapes on run 84's grid and none on run 92's
   * - X17
     - The repair stage's last round is rerouted and extracted but never repaired again. In run 91 its fanout repair, judging new nets without wire, put a ``buf_1`` on 650 µm of BIST address wire to two macros (1.38 ns of slew against 0.595 ns).
     - serious
     - A last electrical repair stage on the lane's repaired database and scaled extraction: design repair alone, no ``buf_1``, every wire rerouted from the kept guides.
     - lane run 93
   * - X18
     - The lane's timing views leave out the derates on the lane's own paths, so setup into a lane reads up to 0.55 ns better on the view than in flat timing, and the top passed sign-off while flat timing missed by 0.127 ns.
     - serious
     - The views are written from the scaled extraction, and the top's repairs take the lanes' clock pins with 0.6 ns more setup uncertainty than the constraints.
     - reg-bank path into lane 3 on run 84's top: +0.574 ns on the nominal view, +0.418 ns on the scaled one, −0.13 ns flat
   * - X19
     - The trunk's two arms leave the root 3.4 µm apart and turn up and down the same TopMetal1 column, whose line ends need 6.56 µm, so the south arm dropped to Metal4 for 3.4 µm there.
     - minor
     - The south arm's guides step down one routing row at its buffer. The trunk check fails an arm with wire beyond its pin stubs on any layer but Metal5 and TopMetal1.
     - trunk check: fails on runs 84 and 90, passes on run 92's routed top
   * - X20
     - Sign-off's electrical check names the pin with the least slack, not the one nearest its limit, so the planned margins (slew 10% and capacitance 15% under each pin's limit) were never read. Read pin by pin, the top misses the capacitance margin at the slow corner on four drivers (worst 0.923 of 300 fF) and, flat, on five lane output buffers.
     - minor
     - ``scripts/electrical_margins.py`` reads every pin against its limit at each corner, alone and flat, and fails inside the margin. The release layouts keep the miss; it is listed as open, since no pin is over its limit.
     - electrical margins: fails on the top of run 104 at the slow corner, passes on the lane of run 103 (run 109)
   * - X21
     - The lane's Liberty views carry no slew or capacitance limits, and the lane is signed off with 20 fF on its outputs, so no sign-off judges a lane output that drives a long top-level net (up to 276 fF in the block).
     - minor
     - The flat reading of ``scripts/electrical_margins.py`` covers the lanes' pins in the block. Left open for the views.
     - electrical margins, flat (run 109)
   * - X22
     - The integration notes gave the die-vector hold and the top's cells by class from run 84's layout; the release layout has eight delay cells an input, not seven, and 886 in all.
     - minor
     - ``scripts/port_hold.py`` and ``scripts/cell_classes.py`` ran on the release layouts, and the notes give their figures.
     - port hold and cells by class (run 109)
   * - X23
     - A release run made where sign-off cannot find the locked limits reports the lock as not applicable and still prints SIGNOFF PASS.
     - minor
     - The release runs were made again where the lock is compared, and each report shows the lock passed; the clean-checkout runs compare it too.
     - runs 103 to 106 (lock 3 of 3 in each)
   * - X24
     - The lane was signed off under conditions that the block does not give it: its constraints drove every input from a ``sg13g2_buf_2`` and loaded every output with 20 fF, while in the block its outputs drove up to 276 fF (493 fF on a chain output) and its inputs saw up to 1.58 ns of transition. Its views carried no pin limits, so the top's sign-off could not see the difference.
     - serious
     - The constraints document sets a lane boundary budget. The lane has its own constraints that time every input at no faster a transition than the budget allows and every output into 60 fF, its views carry the budget as ``max_transition`` and ``max_capacitance``, and the top buffers every lane pin.
     - lane sign-off on its own constraints; the top's electrical check on the limited views; ``scripts/lane_view_limits.py`` and the hand-off check fail on a view without limits
   * - X25
     - 1,525 delay cells stood between the top and the lanes' inputs, 1,479 of them on the ``pix_*`` nets. The top balanced its branches to the lanes' mean insertion, which its views gave 0.076 ns early (written with an ideal clock edge), while the lanes' registers that capture from ``pix_*`` arrive 0.149 ns after that mean at the slow corner. The deal registers launched about 0.23 ns ahead of the registers that capture from them.
     - serious
     - The views are written with the budget's clock transition at the lane pin and give the input port registers' mean arrival apart. The top's deal registers get a branch of their own, balanced to those registers.
     - ``scripts/cell_classes.py`` with the block's pin groups, on the release 2.0 layout and on the new one
   * - X26
     - Under the reset Huber table one defective die pulled the reference toward the plain mean. The index saturates at 31 (7.75 scales), where the table still holds 6 of 32, so a residual of any size beyond kept that weight and pulled with its full size. From about 200 counts of defect on a settled column every weight read 6, and the reference was the mean of the eight dies.
     - serious
     - A sample whose index saturates enters the weighted sum at the edge residual on its own side of the estimate (specification, One iteration), in the model, both rings and the case files.
     - testbench run ``outlier`` at the lane and inside ``table`` at the top, at both channel counts; it fails on the RTL before the mend
   * - X27
     - ``cfg_rst_n`` reached the ``clk`` side of the register port through an asynchronous clear, so ``access_valid`` could fall part way through a ``clk`` cycle while the registers that it enables are reset by ``rst_n`` only. A write could be taken by some of the bank, the table broadcast and the settings and not by others, or resolved differently by the four lanes.
     - serious
     - ``cfg_rst_n`` resets the ``cfg_clk`` side alone; the ``clk`` side ends the transfer when it sees the request fall. The reset crossing entries name only the synchronizers that each reset reaches.
     - sign-off's crossing check with the narrowed entries, which fails on the RTL before the mend (``cfg_rst_n`` to ``u_reset_cfg_in_clk``)
   * - X28
     - The TAP kept ``MBIST_CTRL`` through Test-Logic-Reset, so the data path could stay in BIST after the state in which IEEE 1149.1 (TAP controller states) disables the test logic.
     - minor
     - Both bits are cleared at every ``tck`` edge in Test-Logic-Reset.
     - testbench run ``jtag`` (test ``tap_reset``); it reads 2, 3 and 1 on the RTL before the mend
   * - X29
     - Every mode held ``scan_en`` by case analysis, so no path from it was timed: neither its fan-out to every scan flip-flop and clock gate nor the lanes' gated ``scan_out``.
     - minor
     - Mode ``shift`` leaves ``scan_en`` free and times it as an input against ``clk``.
     - sign-off's slack check in mode ``shift`` at each level
   * - X30
     - The eight-channel top's repair stages took two functional cycles for the chain inputs into the lanes and for ``scan_en``, where mode ``func`` times the chain inputs at one period and mode ``shift`` gives ``scan_en`` 24 ns from its input delay, through the lanes and out at the south edge. Hold repair on those budgets left 1.3 to 1.7 ns of hold to spare at the fast corner, and the lanes' scan enables sat behind the top's own hold delay. After the electrical stage ``func`` missed setup by 1.171 ns and ``shift`` by 2.298 ns.
     - serious
     - A scan repair stage after the electrical stage times those paths with the modes' own budgets, takes out the delay cells that hold does not need, and gives the lanes' scan enables a buffer of their own at the port.
     - each mode timed alone, one corner a session, after the stage; sign-off's slack check in every mode
   * - X31
     - The eight-channel lane's timing views were written with ``bist_mode`` held at 0, as in mode ``func``, so they carried no path through the BIST multiplexers. The top timed mode ``mbist`` against a setup of −0.228 ns at ``bist_start`` (slow corner), and flat timing, which reads the lanes' own netlists, missed ``mbist`` by 0.0407 ns from the top's start synchronizer into lane 3's memory-test address register while sign-off passed.
     - serious
     - The views leave ``bist_mode`` free, as they leave ``scan_en``, so each view carries the worst of the modes at every pin: ``bist_start`` now reads 0.929 and 1.182 ns of setup at the slow corner, and ``bist_mode`` has arcs of its own. No other pin's arcs change.
     - flat timing in every mode (``scripts/flat_timing.py``)
   * - X32
     - The eight-channel top's outline was sized from the first eight-channel placements and release 2.0's growth from placement to the final layout. The mended RTL's layouts grew more, and the flat utilization read 54.18% against the die-area goal of 52.5% to 53.5%.
     - minor
     - The settings take the placed areas and the growth of the mended RTL's own layouts (lane 865,616 to 948,178 µm², top 158,548 to 226,452 µm²), which give a die of 5,072.76 by 2,536.38 µm for 53.0% flat.
     - ``scripts/check_targets.py`` on the final layouts
   * - X33
     - The own latency count on netlists simulated the kit's zero-delay cell models, in which a register behind a deeper branch of the clock tree takes its input a cycle early; it gave 378 results for 451 vectors on the eight-channel final netlists. It also passed any constant latency within the limit, so a netlist one or two cycles off the RTL passed.
     - minor
     - Every flip-flop of a netlist gets 0.1 ns from clock to output by SDF in the latency count and the four-state simulation, and the latency count runs the RTL on the same stream and requires its latency.
     - the count passes at 1,075 cycles on the eight-channel netlists and fails with the delay at 0 ns (1,077 cycles)
   * - X34
     - The core ring's VDD and VSS sides on TopMetal2, 10 µm wide at four channels and 20 µm at eight, ran the die's whole width 2 µm apart, where the kit asks 5.0 µm beside a TopMetal2 line wider than 5.0 µm over a run of more than 50 µm (SG13G2 layout rules, TopMetal2, TM2.bR). Sign-off's drc check did not report it: the kit's deck checks the rule as a separation between TopMetal2 and its own wide part, which KLayout's default shielding hides, so it marks nothing even on two 10 µm lines 2 µm apart. The released layouts of releases 1.0, 1.1 and 2.0 carry the fault.
     - serious
     - Both top grids space the ring sides 5.0 µm apart; the inner (VSS) ring stays in place and the outer (VDD) ring and its taps lie 3 µm further out. The project's own deck for the rule (``rules/topmetal2.drc``, transparent) runs in sign-off's drc check of both tops.
     - the own deck's tests (``tests/test_topmetal2_rule.py``) mark two 10 µm lines 2 µm apart over 100 µm and fail without the transparent option; the own deck on both tops' grid stages marks the ring sides at 2 µm and nothing at 5 µm (run 168), and runs in sign-off's drc check of the rebuilt four-channel top
