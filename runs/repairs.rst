Repairs after release 2.0
=========================

Four faults were found in the released RTL and constraints after release
2.0. They hold at both channel counts, so both levels of both builds are
laid out again on the mended RTL. The faults, their mends and the tests that
fail before each mend are in the design review (rows X26 to X29).

- A residual beyond the weight table's last index kept entry 31's weight
  and pulled the estimate with its full size. Under the reset Huber table
  one defective die at 3,500 among dies at 2,000 gave the reference 2,132,
  and on a settled column every weight read 6 from about 200 counts of
  defect, so the reference was the plain mean. Such a sample now enters the
  weighted sum at the edge residual (specification, One iteration). The
  model gives 2,003 to 2,004 for the single vector and 1,999 to 2,002 on the
  settled column, with the defective die alone at the lowest weight, for
  defects of 50 to 1,500 counts. Both rings gained 68 (four channels) and
  116 (eight channels) flip-flops; lap and latency are unchanged.
- ``cfg_rst_n`` cleared the ``clk`` side of the register port
  asynchronously, so a write could be split between registers that
  ``cfg_rst_n`` does not reset. The ``clk`` side is now reset by ``rst_n``
  alone and ends the transfer when the request falls. On the old RTL the
  narrowed reset crossing entries fail sign-off's crossing check (14 of 16
  items, ``cfg_rst_n`` to ``u_reset_cfg_in_clk.u_sync.stage1``); on the new
  one it passes 16 of 16. The top lost two flip-flops.
- The TAP kept ``MBIST_CTRL`` through Test-Logic-Reset. Both bits are now
  cleared there.
- No mode timed ``scan_en``. Mode ``shift`` now times it as an input against
  ``clk`` with the chain inputs' 40% budget.

Layouts on the mended RTL
-------------------------

Run 122 took the eight-channel lane from synthesis to GDS at eight threads
(36,073 cells without mapping buffers, 8,239 flip-flops). Setup read +0.131
ns at global routing and −0.711 ns on the first extraction. The repair
stage's two rounds left −0.011 ns, and the electrical stage's new repair
round after its reroute ended at +0.091 ns of setup and +0.112 ns of hold on
its own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - global route
     - +0.131
     - +0.076
   * - repair, before
     - −0.711
     - −0.302
   * - repair, round 1
     - +0.005
     - +0.098
   * - repair, round 2
     - −0.011
     - +0.103
   * - electrical, after its reroute
     - −0.025
     - +0.118
   * - electrical, repair round 1
     - +0.091
     - +0.112

That lane misses the clock-arrival budget at the fast corner by 1.5 ps (its
input port registers arrive 0.1015 ns after the lane's mean, against
0.10), and it passes at the slow and typical corners
(``scripts/check_lane_budget.py``). Its ``rst_n`` pin read 176 fF at the slow
corner and 143 fF at the fast, because timing repair had removed the port
buffer and the pin reached its first buffer through 700 µm of wire
(``tbl_data[3]`` through 520 µm). On those views the top's tree stage
stopped (run 124)::

    [ERROR RSZ-0090] Max transition time from SDC is 0.170ns. Best achievable transition time is 0.241ns with a load of 0.14pF

No top-level buffer drives 143 fF within the budget's 0.17 ns at the fast
corner. The lane's placement stage now keeps every input port buffer as
don't-touch, and the lane is taken from global placement again (run 128).
Run 124 also showed that the top's shift constraints held ``scan_en``'s
path to the read data flip-flops' scan enables to the 8.474 ns of the
acknowledge crossing (−9.457 ns at placement), because that exception
started at clock ``clk`` and ``scan_en`` is now timed against ``clk``. It now
starts at the ``clk`` registers; on the same placement the worst shift path
then reads +1.343 ns.

Run 123 took the four-channel lane to GDS at four threads (27,608 cells
without mapping buffers, 7,167 flip-flops, GDS SHA-256 ``778fd62e…``): setup
+0.289 ns at global routing, and +0.101 and −0.083 ns before the repair
stage, +0.070 and +0.118 ns after its round. A partial ``signoff run`` for
its figures (run 125) passed slack 63 of 63: setup +0.439 ns, hold +0.108
ns, and in mode ``shift`` the worst ``scan_en`` paths are +19.043 ns into a
scan enable and +6.333 ns through ``scan_out[2]`` at the slow corner. Its
bench failed only run ``table``, whose index-boundary sweep the testbench
still checked against the old arithmetic at that moment; the record of
figures was renewed from this run (power 43.861 mW, wire length 1.985 m).

The four-channel top (run 129) reads ``scan_en``'s path into each lane and
back out through the lane's gated chain output at −1.97 ns at placement
(``scan_out[2]``, lane 0), since no repair stage of that flow times mode
``shift``. Its last stage (``7_eco``) now repairs setup in mode ``shift`` on
the slow extraction.

A first rebuild of the lane with don't-touch input port buffers stopped in
the tree stage, because hold repair could not put its delay cell on a port
net whose only load was the held buffer::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pix_column[9]'.

The placement stage is as before, and the electrical stage now puts a
``sg13g2_buf_4`` beside each input pin whose net reaches a load far inside
the lane, ahead of its design repair. At a reach of 40 µm that was 156 of
the lane's input pins, since timing repair had removed most of the placement
stage's port buffers, and the stage's global reroute stopped on congestion
along the west edge (``GRT-0232``, run 128). At 150 µm, about 25 fF of wire,
it is 15 pins on the same repaired lane (4 beyond 200 µm), and the stage is
run again from the same repaired database (run 130).

The four-channel top's filled layout (run 129, stage ``6_final``) read
−0.376 ns of setup in mode ``shift`` at ``scan_out[0]`` with propagated
clocks: ``scan_en`` passes a chain of ``sg13g2_buf_1`` fan-out buffers into
lane 0, whose ``scan_out[0]`` drives 0.307 pF with 1.93 ns of slew. The last
stage's first shift repair (on its nominal extraction) left +1.279 ns of
setup there, but mode ``shift`` also read −2.263 ns of hold, because
``scan_en`` has no hold allowance at the ``clk`` pin and reaches the top's
own scan enables 0.65 ns after the edge while their clock arrives 3.17 ns
after it (``u_stream_in.in_column[0]``). No repair stage had given
``scan_en`` an input delay. The last stage now repairs hold in that mode as
well and is run again (run 131); the eight-channel top's repair stages give
``scan_en`` the shift budget with setup over two cycles. A second start of
that stage read the shift constraints on top of the functional ones, whose
acknowledge exception starts at clock ``clk`` and so held ``scan_en`` to
8.474 ns (−12.457 ns); that exception is now removed first, and the mixed
session then reads the same −0.376 ns as the shift file alone. The third
start read −0.953 ns before and +0.309 ns after its shift repair on the slow
extraction. On its routed result, read on the stage's nominal extraction in
a session of its own, func has +0.543 ns of setup and +0.086 ns of hold and
shift +0.085 ns of hold, but shift setup is −0.175 ns on the ``scan_en``
path through a lane's gated chain output: the reroute after the repair took
back 0.48 ns. That is a miss of mode ``shift``; the layout is not signed
off.

The four-channel lane and top, and the eight-channel lane
---------------------------------------------------------

The full ``signoff run`` of run 123's four-channel lane, started again on
the committed testbench (run 133, ``-j 3``), printed **SIGNOFF PASS** with
29 checks passed: setup +0.439 ns and hold +0.108 ns, DRC with all rules in
4,737 s, and the record's figures as run 125 gave them. Its mutant check
left survivors 25 (``u_ring.entry_skew[1]`` inverted) and 101
(``u_mbist.paired`` stuck at 1) and met the bar.

The four-channel top's miss of run 131 lies in the lane's chain output
rather than in the ``scan_en`` tree: ``u_lane0/scan_out[0]`` drove 0.411 pF
of wire to its port buffer at the south edge, so the lane's view gave 3.056
ns from its ``scan_en`` pin and 2.592 ns of slew (2.64 ns on the slow
extraction, against the buffer's 2.51 ns limit). No repair stage saw that
net, since func holds the chain outputs at 0. The last stage now puts a
``sg13g2_buf_8`` beside each of the 20 lane chain outputs before its shift
repair (run 134). That run stopped after its antenna rounds with two sample
register inputs over the ratio (282.8 and 260.6 against 200 on Metal2),
which its one round of diodes beside the gates had not cleared; the diodes
now come in up to three rounds, and run 135 needed two. On that layout, on
the stage's nominal extraction in a session of its own for each mode, func
reads +0.551 ns of setup and +0.090 ns of hold, and shift +1.051 ns and
+0.090 ns (worst setup at ``scan_out[10]``); the slow extraction has no
slew or capacitance violator. Its full sign-off is run 138.

The eight-channel lane's electrical stage (run 130) was stopped with the
session in its first repair round and run again from the same repaired
database (run 132, eight threads, 3,402 s):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - electrical, before (scaled extraction)
     - −0.011
     - +0.116
   * - after its reroute
     - −0.099
     - +0.113
   * - repair round 1
     - −0.023
     - +0.119
   * - repair round 2
     - +0.117
     - +0.119

Its views give ``rst_n`` no more than the other inputs: the largest input
pin besides ``clk`` is ``ctl_scale_init[0]`` at 49.7 fF (slow) and
``ctl_scale_shift[1]`` at 44.0 fF (fast). The lane boundary budget's own
check still fails at the fast corner by 2.9 ps: the input port registers
arrive 0.1029 ns after the lane's mean, against 0.10 (slow and typical
pass). That check belongs to the release 2.1 work and is not a sign-off
item; it is listed as open. A partial run for the record's figures (run
139) passed every check but the record, whose rows were then renewed. The
lane's full sign-off (run 141, ``-j 3``) printed **SIGNOFF PASS** with 30
checks passed: setup +0.231 ns and hold +0.119 ns, DRC with all 862 rules in
5,199 s, mutants 30 of 30 and 18 of 20 (control survivors 99,
``u_mbist.paired`` stuck at 1, and 108, ``u_ring.slot_count`` never reset),
coverage 99.574% of lines and 99.034% of branches.

The eight-channel top's first start on that lane (run 136) read mode
``shift`` at −9.506 ns at placement: the placement stage reads each mode's
file on top of the one before, and the functional file's acknowledge
exception from clock ``clk`` held ``scan_en`` to the crossing limit, as in
run 124. The stage now removes that exception before each file; started
again, shift reads +0.978 ns at placement (chain outputs +1.52 ns) and func
+0.406 ns. That second start stopped in global routing::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

after design repair on the global routes had inserted 321 buffers for 379
slew violations; 14 gcells in one column of the west strip (x 244.8 to
252 µm, y 2,045 to 2,189 µm) were one to three horizontal tracks over,
among the lane input buffers, 90 hold cells and 54 flip-flops. Its tree
stage had also read −31.027 ns of hold at ``scan_out[21]``: in the repair
stages ``scan_en`` is timed against ``clk``, and its multicycle of two
setup cycles and one hold cycle, meant for ``clk`` endpoints, gave the
``cfg_clk`` chain two 40 ns cycles of setup and one of hold. Hold repair
stopped short of its margin there, and the top's own scan enables still
read −1.35 ns under the mended constraints. The repair stages now give
``scan_en`` mode ``shift``'s own budget into the ``cfg_clk`` chain (24 ns
after its shift input delay, hold at the same edge) and the multicycles
from it only into ``clk`` endpoints; the top's own ``clk`` chain outputs,
which the functional period timed from their last flip-flop at −1.204 ns,
take two cycles as the lanes' chain ports do. In the third start the tree
stage's hold repair reached its margin (+0.100 ns, 2,484 cells), setup read
−0.063 ns at ``res_weight[5]``, and global routing finished without
overflow in 1,910 s: −0.447 ns of setup at ``u_lane3/ctl_scale_shift[2]``,
under the 0.85 ns of setup uncertainty that the repairs take at the lane
clock pins (+0.153 ns under the constraints' 0.25 ns), and −0.052 ns of
hold. It was started in detailed routing on that, which took 1,129 s.

Its repair stage read −0.916 ns of setup and −0.024 ns of hold on the
scaled extraction before its rounds, under the 0.85 ns of setup
uncertainty that the repairs take at the lane clock pins, and
−1.012/−0.130 ns and −1.352/+0.088 ns after its two rounds. The worst path
after the second runs from ``u_reg_bank.ctl_scale_min[5]`` to all four
lanes: a hold cell of 0.70 ns, then ``fanout10616``, a ``sg13g2_buf_1``
that the round's fanout repair had inserted, driving 313 fF with 1.97 ns
of slew (1.427 ns), so lane 3's pin is reached 1.352 ns late. The lane
output pins ``u_lane0/bist_fail[0]`` and ``bist_done`` also read 0.08 to
0.10 pF against their 0.06 pF limit on that extraction. The electrical
stage was stopped, and the repair stage now keeps ``sg13g2_buf_1`` out of
its new buffers, as the electrical stage does; it is run again from the
same routed database (run 143). Its first round then read −0.167 ns of
setup and +0.043 ns of hold, against −1.012 and −0.130 ns in run 136, with
five drivers up to 0.37 pF against 0.30 and ``u_lane0/bist_done`` at its
0.06 pF limit. After its second round it read −0.077 ns of setup and
−0.040 ns of hold, still under the repairs' lane uncertainty, with
``u_lane0/bist_fail[0]`` at 0.09 pF and ``bist_done`` at 0.07 pF against
their 0.06 pF limit and one driver at 0.32 pF against 0.30 (4,289 s). The
electrical stage followed and was stopped with the session, without a
reading. A session of its own on the first round's database and
extraction read +0.031 ns, but warned that the extraction joins pins that
the database does not (STA-1651, on the tree's balance buffers), so that
reading is not used; on the second round's database and extraction it
agrees with the stage (−1.352 ns, no such warning).

The own checks on the four-channel sign-off runs 133 and 140 (run 142)
pass all eleven: scan shift through the five lane chains (7,167
flip-flops, 4,310 cycles of 40 ns) and every top chain, no control output
unknown after reset on the RTL and the final netlists, a latency of 2,104
cycles for each of 233 vectors, the layer targets, flat timing in every
mode at both corners (func setup +0.214 ns at the slow corner, shift
+0.673 ns, hold +0.057 ns at the fast corner; the flat clock arrivals
spread over 0.720 ns slow and 0.335 ns fast), supply current density at
1.25 times peak power (worst 0.946 of the derated limit in the lane and
0.810 at the top, none over; 1.118 and 1.362 inside standard-cell supply
pins, which the check lists and does not judge) and the trunk at 0.435 of
its limit. The lane's worst density is above release 1.1's 0.788.

The eight-channel top's scan paths
----------------------------------

The electrical stage after run 143's repair stage (run 144, 955 s) read
+0.042 ns of setup and +0.063 ns of hold under the repair stages' own
constraints and found no slew or capacitance violation. Each mode timed in a
session of its own, one corner at a time as sign-off times it, read
otherwise on the stage's scaled extraction:

.. list-table::
   :header-rows: 1

   * - mode, slow corner
     - worst setup (ns)
     - endpoint
   * - ``func``, ``mbist``
     - −1.171
     - ``u_lane1/scan_in[0]``, from ``scan_in[5]``
   * - ``shift``
     - −2.298
     - ``scan_out[14]``, from ``scan_en`` through ``u_lane2``

The repair stages took two functional cycles for the chain inputs into the
lanes and for ``scan_en`` (``relax_lane_scan_paths``), which neither mode
gives: ``func`` times the chain inputs at one period, and ``shift`` gives
``scan_en`` 24 ns from its 16 ns input delay, through the lane and out at
the south edge. The tree stage's hold cells on those paths then sat 1.26 to
1.69 ns over at the fast corner (+1.686 ns at ``u_lane1/scan_in[0]``), so
eight delay cells stood between ``scan_in[5]`` and lane 1, and the pin was
reached 8.1 ns after the port at the slow corner. On the ``scan_en`` tree the top's own scan flip-flops, clocked about
1.5 ns after the pin at the fast corner, put their hold delay ahead of the
lanes as well: 8.1 ns at the slow corner ahead of ``u_lane2/scan_en``, whose
own hold asks for 2.35 ns there (a hold time of 1.52 ns at the slow corner).

A scan repair stage (``5_5_eco``, ``flow/sondrio_ref_x8/scan_repair.tcl``)
now follows the electrical stage. It times ``scan_en`` from mode ``shift``'s
input delay as a 40 ns path delay, the lanes' gated chain outputs at three
functional cycles and the chain inputs at one; it takes out 54 delay cells
on the lanes' scan inputs whose outputs kept more than 0.65 ns of hold,
gives the lanes' scan enables a buffer of their own at the port, and
repairs design, setup and hold before rerouting. A probe of those steps on
run 144's extraction read +0.094 / +0.126 ns before rerouting. Run 145, with
two repair rounds after the reroute (2,782 s), read:

.. list-table::
   :header-rows: 1

   * - point of run 145
     - stage reading (ns)
     - ``func`` alone, slow
     - ``shift`` alone, slow
     - left over
   * - after the reroute
     - −0.198 / +0.109
     - +0.263
     - +1.296
     - the lanes' ``scan_en`` pins at 0.39 ns of slew against 0.17 (fast)
   * - after round 1
     - −0.041 / +0.123
     - −0.041 (``u_scale_map.rsp_data[6]``)
     - +0.893
     - one driver at a fanout of 9
   * - after round 2
     - −0.328 / −0.063
     - not read
     - not read
     - ``u_lane0/scan_out[0]`` at 0.07 pF against 0.06, a fanout of 10

The stage readings carry the repairs' extra 0.6 ns of setup uncertainty at
the lane clock pins. Each round routes every net again, so its last misses
move from round to round. The stage now stops after one round; run 146 ran
it again so and repeated the first round exactly (1,734 s).

A last stage (``5_6_eco``, ``flow/sondrio_ref_x8/final_eco.tcl``) repairs
design and timing on that database with the incremental global route
keeping the guides of every net that the repairs leave alone, as the
four-channel top's last stage does, and a second pass takes the diodes off
nets over the library's fanout limit of 8 and buffers nets over the
electrical stage's margins. It also gives the top's own chain outputs,
which ``scan_en`` gates and only mode ``shift`` times, three functional
cycles. A trial of its first pass on run 145's first round in a folder of
its own (run 147) read, each mode and corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``func``
     - +0.392
     - +0.100
   * - ``shift``
     - +0.587
     - +0.100
   * - ``mbist``
     - +0.392
     - +0.131

with ``place4867`` driving two flip-flops and eight antenna diodes (a
fanout of 10 against 8) and ``u_lane0/scan_out[0]`` at its 0.06 pF limit.
Run 148 ran the stage through ``make`` (1,907 s): the first pass repeated
the trial exactly, and the second took eight diodes off and placed 13 margin
buffers. It left one driver at a fanout of 10 (``place4874``, two
flip-flops and eight diodes, added by the antenna rounds of the stages
before), under a stage reading of −0.132 / +0.100 ns with the lane
uncertainty. Sign-off counts antenna diodes as capacitance and not as
fanout, so that driver is no sign-off item. A stage that split every net
with seven or more loads and a diode (42 nets) was started and stopped once
that was read, and is not part of the flow.

The fill stage named the electrical stage's database in its own script, so
run 148's first fill left out both new stages and read −0.942 ns again; it
now takes the last repair stage from the Makefile. Filled from the last
stage, the stage report reads +0.611 ns of setup and +0.132 ns of hold on
the nominal extraction (GDS ``fa2a255a…``).

A partial ``signoff run`` of that layout (run 151) passed slack (+0.408 ns
of setup, +0.0997 ns of hold), electrical, sdc, constrained, corners and the
bench, and failed the clock check at one register clock pin::

    fail slew/func/typ_1p20V_25C: 183.7 ps (at most 150), u_scale_map.captured[47]$_DFF_P_/CLK; 1 of 1402 pins over

The pin stood at the far end of a 0.267 pF leaf net of the tree, and no
other register clock pin read over 137 ps. A clock slew stage (``5_7_eco``,
``flow/sondrio_ref_x8/clock_eco.tcl``), in a session of the typical corner
alone, now puts a ``sg13g2_buf_8`` beside each register clock pin over 95%
of the bar and routes again from the kept guides. Its first start stopped
when the antenna repair after the reroute crashed (signal 11 in
``setDiodeLoc``, eight nets over the ratio), and its second, which kept
every other wire, stopped on wires read back from the database
(``DRT-1010``, run 152). Run 153 routes every net from the kept guides and
puts a diode beside each of the eight gates from the antenna report: no
antenna violation remains, and the worst register clock slew is 133.4 ps
(GDS ``60ac4340…``). A partial ``signoff run`` on it (run 154) passed slack
(+0.416 / +0.108 ns), clocks (33 of 33), electrical, sdc, constrained,
power (293.11 mW) and the record, which had been renewed from run 151.

The full ``signoff run`` of run 153's layout (run 155) printed SIGNOFF PASS
with 31 checks: setup +0.416 ns and hold +0.108 ns over every mode and
corner, DRC with all 862 rules in 6,752 s, LVS, a drop of 0.53%, mutants 29
of 30 and 19 of 20, and the record renewed from run 151. The own checks on
runs 141 and 155 (run 156) pass scan shift through all 22 chains, the
four-state simulations, the latency on the RTL (1,075 cycles), the
floorplans, EM (0.582 of the derated limit at the top, 0.691 in the lane)
and the trunk (0.500). They fail on flat timing in mode ``mbist`` (−0.0407
ns at the slow corner from ``u_top_mbist.u_start_sync.q`` into lane 3's
memory-test address), on flat utilization (54.18% against 52.5% to 53.5%),
on the lane budget at the fast corner, and on the latency count on the
final netlists, whose zero-delay Icarus simulation returns 378 results for
451 vectors and passes with either level's synthesized netlist in place at
1,073 or 1,074 cycles, against 1,075 on the RTL; that check races at the
lane boundary and is not mended.

The testbench's new step in run ``table`` (flat table of 63) catches the
eight-channel top's mutant 28, which the first mutant check on the mended
RTL left alive. The checks ``design``, ``bench`` and ``mutants`` alone on all
four levels (run 149) read 29 of 30 and 19 of 20 at the eight-channel top,
27 of 30 and 19 of 20 at the four-channel top, and the lanes as before. The
other survivors change no port in a zero-delay simulation: the output
traces of every bench run were the same with and without each of them
(``doc/verification.rst`` gives the reason for each). The
four-channel top was signed off again with the new step (run 150).

The eight-channel top on a resized outline
------------------------------------------

The own checks of run 156 failed flat timing in mode ``mbist`` (−0.0407 ns,
``u_top_mbist.u_start_sync.q`` into ``u_lane3/u_mbist/address[2]``) and flat
utilization (54.18%). The flat path runs 3.32 ns inside lane 3 from its
``bist_start`` pin, through ``u_mbist`` logic that mode ``func`` disables; the
lane's views had been written with ``bist_mode`` at 0 and gave ``bist_start``
a setup of −0.228 ns at the slow corner. Written with ``bist_mode`` free they
give 0.929 and 1.182 ns, ``bist_mode`` gets arcs of its own, and no other
pin changes (design review X31). The utilization came from an outline sized
on the first eight-channel placements; sized on the mended RTL's own areas
(lane 865,616 µm² placed, 948,178 final; top 158,548 and 226,452) the die is
5,072.76 by 2,536.38 µm for 53.0% flat (X32).

The own latency count on the final netlists (378 results for 451 vectors in
run 156) was a fault of the check: with the kit's zero-delay cell models a
register behind a deeper branch of the clock tree takes its input a cycle
early. With 0.1 ns from clock to output on every flip-flop by SDF it reads
1,075 cycles on run 153's netlists, as the RTL, and with the delay at 0 ns
it reads 1,077, which the check now fails because it also runs the RTL on
the same stream (run 157, ``runs/reports/latency_netlist_run157.txt``; X33).

The top was laid out again from the floorplan (run 158). The grid check at
placement read 274.30 mW, 0.76% static drop and 0.7914 of the derated EM
limit; global routing −0.018 ns of setup and +0.087 ns of hold in ``func``,
and detailed routing no violation. The repair stage then stopped on the
antenna ratio, in each of four starts:

- run 158: four antenna rounds left 57, 9, 3, 4 and then 7 nets; the shared
  gate diodes beside the seven named gates, on stream-in deal nets
  (``u_stream_in.in_sample[15]`` and six more), left the same seven with the
  same ratios, up to 584.07 against 200 at ``place4963/A`` on Metal2;
- run 159: a diode beside every gate of those nets (29, then 8) left the
  same ratios again; the legalizer, with every other cell held, had put the
  diodes up to 70 µm from their gates;
- run 160: each diode on the site of a logic cell within 10 µm of its gate
  (at most 10.8 µm away) cured the seven nets, and the reroute put five
  others over the ratio, up to 338.99 at ``place4928/A`` on Metal4, two of
  them nets of cells that had given up their sites;
- run 161: with up to four passes, pass 1 left seven nets and pass 2 five,
  and in pass 3 the detailed router, routing the rerouted nets among the
  wires it kept, stopped with ``checkConnectivity break`` on seven nets
  whose pins it had not reached.

Each diode pass reroutes a few nets among kept wires, and each reroute puts
a few other nets over the ratio, so the passes do not converge. The tool's
lines are in ``runs/reports/repairs_runs158_161.txt``.

In run 162 (commit a9c2c95) each diode pass also took away the wires of every
net with a Metal1 or Metal2 shape within 3 µm of a diode or of a cell that
had moved (416, 180, 21 and 509 nets in the four passes of round 1), and a
detailed route that stopped was to be followed by one from the guides with
every signal wire taken away. Round 1's antenna rounds left seven nets
again; pass 1 left seven, pass 2 one, and pass 3's detailed route stopped
once more on a connectivity break (``net8983``, one pin not reached), with
four Metal1 violations (two minimum-area, two shorts) from its first
iteration to its last, beside the one cell that had moved 44.6 µm. The route
from the guides that followed ended with one violation and 20 nets over the
ratio, and pass 4 left eight, which the stage handed to its second round.
Round 2 routed every net again; its antenna rounds read 44, 6 and 0 nets,
and the stage ended after 7,386 s with setup −0.262 ns and hold +0.073 ns on
the flow's own extraction. The electrical stage then read 0 nets over the
ratio after each of its three routes, no routing violation, and +0.064 ns
of setup and +0.012 ns of hold on the flow's extraction (5,302 s). The scan
stage took out 52 delay cells, gave the four lanes' scan enables their own
buffers, and after its one round read −0.514 / −0.007 ns on the flow's
extraction, with the repairs' extra 0.6 ns of setup uncertainty at the lane
clock pins, 0 nets over the ratio and no routing violation (3,179 s). The
last stage read +0.110 / +0.116 ns with no net over the ratio. The clock
slew stage found no register clock pin over 142.5 ps and stopped on a
``return`` at the top level of its script, which had never run that branch;
it now ends the session with ``exit`` and gives the copied database the
stage's date, and ran in 13 s. The final report read +0.560 / +0.141 ns and
no electrical violation (GDS ``08735979…``, ``runs/top_x8_resized.png``).

A partial ``signoff run`` on that layout (run 163) passed slack
(+0.475 / +0.120 ns), clocks, electrical, sdc, constrained, exceptions,
placement, parasitics and size. ``routing`` failed on one short: a VDD
stripe on TopMetal1 in the channel between lanes 0 and 1 (x 360.28 to
362.48 µm, y 1,878.07 to 1,902.34 µm) reaches 8.56 µm into lane 0's outline
(from y 1,893.78 µm) and its TopMetal1 obstruction, so the power grid of the
resized outline is at fault. ``record`` failed on the new outline's areas
and on 1,726 excepted endpoints against 1,734 recorded
(``runs/reports/signoff_partial_run163.txt``).

What this shows, and what it does not: the wires taken away near the moved
cells did not prevent the stop in pass 3, so they are not shown to help, and
they rerouted hundreds of nets in each pass; the cells that gave up their
sites were placed again up to 125.3 µm away (``max displacement`` of the
legalizer in pass 4). The antenna count reached zero in the routes that
routed every net again with the diodes of the earlier passes in place, not
in a diode pass. The tool's lines are in ``runs/reports/repairs_run162.txt``.

The grid's short and the rebuild on the mended grid (runs 164 to 166)
----------------------------------------------------------------------

The short of run 163 lies under a TopVia2 array of the west TopMetal2
column, at y 1,858.10 to 1,897.24 µm, whose TopMetal1 enclosure ends 3.46 µm
inside lane 0's outline, short of the lane strap's end 3.56 µm inside it:
there it stands on the lane's obstruction alone. The grid stage stacked the
column's arrays along the merged TopMetal1 under each column, the lanes'
straps and bridges alike, so arrays crossed the lane edges at every column;
its own boundary check read only the widths of the shapes inside a lane.
Since commit d40ebd6 each column is cut at every lane's edge bands (the
outline less the lane's straps of the column's net), the arrays stack in
each piece, and the boundary check holds every TopMetal1 supply wire or via
inside a lane's outline to one of the lane's strap pins of its own net: a
wire must meet the pin and a via must lie on it whole. On a trial grid from
the placed lane's views (run 164) the check stopped the stage on 1,700
arrays with the old stacking, at all four lanes and both sides of each
channel, the reported one among them, and passed the new stacking with no
shape off the pins (``runs/reports/grid_boundary_run164.txt``). The
via arrays' TopMetal1 enclosures lie on the straps and bridges, so the
TopMetal1 that the router sees is the same as before.

The machine's build folder was empty at the start of run 165, so both
eight-channel levels were built again from synthesis at eight threads. The
lane gave GDS ``71ee3d64…`` byte for byte, the layout that run 141 signed
off, and its full sign-off on this build printed SIGNOFF PASS again (run
166, 30 checks, the figures of run 141). The top's global route read
−0.018 / +0.087 ns as in run 158; sign-off's ``routing`` check alone on the
routed database found no short. The repair stage took the same diode passes
as run 162 and ended at −0.262 / +0.073 ns on the flow's extraction with no
net over the antenna ratio, as run 162 did. The electrical, scan, last and
clock slew stages, fill, the full sign-off and the own checks had not run
on this layout when this was written
(``runs/reports/rebuild_runs165_166.txt``).

The ring sides and the TopMetal2 wide-line space (runs 167 to 172)
------------------------------------------------------------------

A run of the four-channel build from a clean checkout of commit 64e6dbd
found two markers of the kit's rule TM2.bR in ``sondrio_ref``: 5.0 µm of
space beside a TopMetal2 line wider than 5.0 µm over a run of more than
50 µm (SG13G2 layout rules, TopMetal2), at (2,358.72, 17.24) and
(2,358.72, 2,341.48) µm. These are the gaps between the VDD and VSS ring
sides on TopMetal2, which were 10 µm wide and 2 µm apart over the die's
width. The eight-channel top had the same spacing with 20 µm sides.
Sign-off's drc check does not report the rule: the kit's deck checks it
as a separation between TopMetal2 and the wide part of TopMetal2, and
KLayout's default shielding hides an edge that lies on a drawn line. On
two 10 µm lines 2 µm apart over 100 µm that check gives no marker, and the
same check made transparent gives two, one each way.

Both grid stages now space the ring sides 5.0 µm apart
(``ring_spacing``). The inner (VSS) ring stays in place, and the outer
(VDD) ring, its taps and the VDD jumpers' outer ends lie 3 µm further out.
The project's own deck for the rule (``rules/topmetal2.drc``) reads the
kit's values from the kit's rule table and runs in sign-off's drc check of
both tops as an own deck. Its tests mark two wide lines and a wide beside
a narrow line 2 µm apart, and pass 5.0 µm of space, a 50 µm run and
5.0 µm lines. Without the transparent option, or with the opening at a
quarter of the width, a test fails.

The machine's build folder was empty again. Both lanes were built from
synthesis and came out byte for byte the signed layouts (run 167: the
four-channel lane ``778fd62e…`` at four threads, the eight-channel lane
``71ee3d64…`` at eight). Run 168 built each top's grid stage in a scratch
folder at both spacings and streamed it with the lane's layout. At 2.0 µm
the own deck marks the four-channel ring sides at exactly the two places
of the clean-checkout finding, and the eight-channel ones at (2,536.32,
26.14) and (2,536.32, 2,510.24) µm. At 5.0 µm it marks nothing at either
top, and the eight-channel grid's boundary check finds none of its 12,800
TopMetal1 shapes inside the lanes off their strap pins
(``runs/reports/topmetal2_grid_run168.txt``).

Run 169 built the four-channel top on the new grid with ``make -j2
signoff`` at four threads, the build that a clean checkout runs. The last
stage read shift −0.766 ns of setup before its repair and +0.319 ns after
it, added 80 gate diodes and one more in its first antenna round, and
ended with no net over the antenna ratio. Its own report gives setup
+0.530 ns and hold +0.106 ns, with the worst slew at 2,411.8 of 2,507.4 ps
(``place1960/A``). The GDS is ``4e191f7b…``, pictured in
``runs/top_ring_spacing.png``. The own deck alone on that GDS marks
nothing.

In the same ``make signoff`` the lane printed SIGNOFF PASS again (run 170,
29 checks, DRC with all rules). The top passed every check but the record
of figures, because its setup slack moved from the recorded +0.214 ns to
+0.546 ns, more than the 2% of the period allowed. So make ended with status 2.
The record was renewed from the top's slack check (``--record``), and a
full ``signoff run`` of the same GDS printed SIGNOFF PASS (run 171):
31 checks, setup +0.546 ns and hold +0.074 ns, the worst over every mode
and corner, DRC main
decks and the own TopMetal2 deck with no marker, LVS, mutants 27 of 30
and 19 of 20, IR 0.66%, worst capacitance 274.7 of 300 fF. The own
checks of that ``make signoff`` all pass (run 172). Flat timing reads
+0.421 ns of setup in ``func`` and +0.819 ns in ``shift`` at the slow
corner, and +0.074 ns of hold at the fast corner. Flat utilization is
53.21%. The top's worst EM item is 0.816 of the derated limit, and the
taps carry 12.3% to 25.4% of a rail, each at most 0.606 of its limit
(``runs/reports/ring_spacing_runs169_172.txt``). The eight-channel top has
not been built on the new grid.

The eight-channel top on the 5 µm ring spacing (runs 174 and 175)
-----------------------------------------------------------------

Run 174 builds the eight-channel top on the flow of commit 9faaa2b: the
mended RTL, the outline of commit 45c01ce, the grid of d40ebd6 and the ring
spacing of bf180b5, at eight threads, with ``make -j2 NUM_THREADS=8
final-top-x8``. It went on from the grid stage of run 168 in the same build
folder and from the lane of run 167, whose stamps matched. Global routing
read −0.001 ns of setup and +0.061 ns of hold in ``func``. The detailed
route (2,930 s, beside run 175) ended with one net over the antenna ratio.
The repair stage (6,191 s) took one diode pass in its first round (four
diodes beside the gates of one net, three cells giving up their sites, 79
nets rerouted) and ended its second round with no net over the ratio, at
+0.099 ns of setup and −0.029 ns of hold on the flow's extraction. The
electrical stage (6,384 s) repaired in two rounds, each ending with no net
over the ratio, and ended at +0.104 / +0.133 ns on the flow's extraction.
Run 162's repair stage had needed four diode passes and had ended at
−0.262 / +0.073 ns; the new ring spacing moved the grid, and with it the
placement and routing. The scan repair stage (3,264 s) took out 54 delay cells, gave the four
lanes' scan enables a buffer of their own, ended with no net over the
antenna ratio, and read −0.384 / +0.102 ns on the flow's extraction, which
carries the repairs' extra 0.6 ns of setup uncertainty at the lanes' clock
pins (run 162 read −0.514 / −0.007 ns there). The last stage (``5_6_eco``)
was running when the session's work was handed over, and the session's
stop ends it; the clock slew stage, fill and GDS did not run. Each finished
stage's database is saved, so ``make NUM_THREADS=8 final-top-x8`` goes on
from the scan repair stage in a build folder that holds them.

Run 175 signed off the eight-channel lane again at commit 9faaa2b on run
167's rebuild of its layout (GDS ``71ee3d64…``), at ``-j 4`` and niced
beside run 174: SIGNOFF PASS, 30 checks, DRC with all rules in 8,737 s,
and the figures of run 141. It is the lane run that the top's sign-off and
the eight-channel own checks read. Run 174's detailed route took 2,930 s
beside it, where run 165's had taken 1,531 s. The excerpts are in
``runs/reports/x8_top_runs174_175.txt``.

Runs still open
---------------

Run 126, the second start of the four-channel lane's full sign-off, was
stopped with the session during DRC; run 133 is the same run on the same
layout. The full sign-off of run 122's lane was stopped once its ``rst_n``
pin was found, without a verdict (run 127). The eight-channel lane's first
full sign-off (run 137) was killed by the kernel for memory while the
four-channel top's sign-off ran beside it, whose mutant check lost its
equivalence step the same way (run 138); run 141 ran it again beside the
layout runs only, to its verdict. The eight-channel top's electrical stage
after run 143's repair stage was stopped with that session and run again as
run 144. The two starts of the clock slew stage in run 152 stopped as
described above, and the stage that split crowded nets was stopped by hand
before its first reroute. The eight-channel top's repair stage on the
resized outline stopped in runs 158 to 161, as described above. Run 162
reached the GDS, and its partial sign-off (run 163) failed on one short of
the power grid; that layout has no full sign-off and no own checks. Run
165's electrical stage was running when the session's work was handed over,
and the session's stop ended it. Run 174's last stage was running when its
session's work was handed over, as above.
