Sign-off runs
=============

Each run below is ``signoff run`` on a level's configuration in full, with
every mode at the slow, typical and fast corners. The tool's verdict lines
are quoted as printed. Every failure that is still open stands in
``signoff/pending`` with its figure.

Lane, first full run (run 13)
-----------------------------

The routed lane of run 12 (commit 54d55f4), before any repair on extracted
parasitics. The run was stopped after 40 minutes in its DRC step, with six
of its eight decks clean and two not finished, because the ECO below
replaced the layout it was checking.

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        15 of 15 items passed
    FAIL  electrical   19 of 28 items passed
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_tile_buffer/g_macro[1].u_sram.u_macro/A_DIN[0] 0.6914 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst input12428/X 354.6 fF (at most 300)
    FAIL  slack        52 of 63 items passed
            fail recovery/func/slow_1p08V_125C: -0.14399 ns (at least 0), rst_n to u_ring/u_table.weight[56]$_DFFE_PN0P_/RESET_B; 8 of 566 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.085475 ns (at least 0), u_tag_store/column[1][677]$_DFF_P_/Q to u_ring/ring_weight[0][111]$_DFF_P_/SCD; 185 of 14612 endpoints miss
    PASS  power        3 of 3 items passed
    PASS  clocks       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 99 of 4110 registers' next states differ from the RTL: u_finish.u_sort.stage1[1][10], ...
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The hold misses are shift paths from one chain flip-flop's Q to the next
one's SCD, which the flow had repaired on global-route parasitics with
0.06 ns of margin. After detailed routing and antenna repair, with sign-off's
extraction (the kit's nominal rules times 0.88 for the fast corner), 185
endpoints were short by up to 85 ps. The slew and capacitance misses are
port buffers and tile-buffer data pins on long wires. All three went to a
repair stage on extracted parasitics (``flow/common/eco.tcl``): slew and
capacitance with 20% margin, setup with 0.05 ns and hold with 0.12 ns, then a
new detailed route of every net.

The register comparison with the RTL found 99 registers of the two sort
networks (``u_finish.u_sort`` and ``u_median``) whose next state differs,
and 3,012 tag-store registers without a partner. The synthesized and final
netlists are equal (``equiv`` passes), and every bench run passes on both
netlists from four starts (``gatesim``), so the difference lies between the
RTL as sign-off reads it and Yosys's result. It is not yet explained and
stays open.

The lane's own mutant draw caught 24 of 30 against 26. Its survivors were
not yet analysed.

Lane, second run (run 15)
-------------------------

The lane after the first repair on extracted parasitics (run 14, commit
f0637f6). Every hold miss was gone, and the recovery misses were not::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_buffer/g_macro[0].u_sram.u_macro/A_DIN[27] 0.6073 ns (at most 0.5952)
    FAIL  slack        61 of 63 items passed
            fail recovery/func/slow_1p08V_125C: -0.19922 ns (at least 0), rst_n to u_ring/u_table.weight[56]$_DFFE_PN0P_/RESET_B; 8 of 566 endpoints miss

The failing path runs from ``rst_n`` at the west edge to the weight table
at the east end of the ring, through a chain of ``sg13g2_buf_1`` cells::

     3  298.2612  0.9509  0.6947   6.2300 ^ rst_n (in)
     4  133.2356  0.8414  0.6748   7.4200 ^ fanout1884/X (sg13g2_buf_1)
     4   82.8783  0.5250  0.5118   8.6462 ^ fanout1881/X (sg13g2_buf_1)
     8   65.5364  0.4194  0.5124  10.8817 ^ u_ring/fanout1872/X (sg13g2_buf_1)

Timing repair does not treat recovery checks, so the reset tree had kept the
small buffers that electrical repair chose. The repair stage now swaps every
buffer of the tree that ``rst_n`` drives to ``sg13g2_buf_8`` (104 cells) and
repairs slew with 30% margin. The run was stopped before its DRC step, since
that change replaced the layout.

Lane, third run (run 18)
------------------------

The lane of run 16 (commit 9443e0d). Setup, hold and recovery are met in
every mode at every corner::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   16 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tile_buffer/g_macro[1].u_sram.u_macro/A_BIST_ADDR[8] 1.039 ns (at most 0.5952), u_tile_buffer/g_macro[1].u_sram.u_macro/B_BIST_ADDR[8] 1.037 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input12434/X 372.3 fF (at most 300)

The two BIST address pins of the middle macro share one net, whose driver
the new reroute left 1.04 ns of slew, and the ``rst_n`` port buffer now
drives 372 fF of the strengthened tree. Both are repair items for the next
ECO round (a stronger BIST address driver, and a port buffer of its own
for the reset tree), and stand in ``signoff/pending``.

The other checks that had reported when this record was written passed:
lock, design, size, structure, equiv, grid, antenna, placement, crossings,
macros, power, bench, lvs, parasitics and corners. The DRC, IR, gate-level,
register comparison and mutant steps were still running at that time;
``signoff/pending`` lists the lane's register comparison and mutant count
from runs 13 and 15.

Top, first run (run 19)
-----------------------

The top of run 17, on the lane views of run 16 (its LEF is identical to
run 12's, and its Liberty was read by sign-off; the top's own repairs had
used run 12's Liberty). The repair stage on extracted parasitics was not
applied to the top in this run: its first attempt stopped on a script
error after the script was edited while it ran, and the 25-minute reroute
did not fit again before the sign-off run. The top's layout is therefore
the detailed route of run 17 with fill.
Run 17 was made by running the top's stage scripts one after another in a
cache folder, since make would have rebuilt the lane's repair stage first;
make rebuilds the same stages from the committed scripts, with the ECO.

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": cfg_rdata[20], ...
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[12], ...
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sondrio_lane
    PASS  bench        17 of 17 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  power        5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   12 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 9 pins over; worst wire4533/X 149 (at most 8), clone_1_clk_top_root_buffer/X 122 (at most 8)
    FAIL  slack        45 of 60 items passed
            fail setup/func/slow_1p08V_125C: -0.12186 ns (at least 0), u_top_mbist.u_start_sync.q$_DFF_PN0_/Q to u_scale_map.u_mbist.address[8]$_DFFE_PN0P_/D
            fail output_hold/func/slow_1p08V_125C: -0.63839 ns (at least 0), u_merge_out.res_weight[1]$_DFF_PN0_/Q to res_weight[1]; 54 of 100 endpoints miss
            fail hold/shift/slow_1p08V_125C: -3.4252 ns (at least 0), dv_sample[80] to u_stream_in.in_sample[80]$_DFF_P_/D; 113 of 4133 endpoints miss
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2; VDD over its 5 pin shapes on TopMetal2

The constant outputs and unread inputs are register-port bits that no
register has and reserved tag bits; the configuration now lists them with
reasons. Timing repair cloned the top tree's root buffer
(``clone_1_clk_top_root_buffer``, fanout 122), and the flat clock report
shows the top's registers spread from 1.17 to 4.26 ns at the slow corner
against 3.12 to 3.66 ns in the lanes: the top's own tree, built on listed
nets with its gated branches apart, is not balanced, and the hold misses at
the outputs and at the ``dv_`` inputs in mode shift follow from it. The
next top run needs a balanced tree (the tree builder's own balancing
crashed on this design, see :doc:`routing`) and the repair stage.
The DRC, LVS, gate-level, register comparison and mutant steps were still
running when this record was written.

The top's IR drop and current density cover only the top's own cells:
sign-off notes that the power of ``sondrio_lane`` is only what its Liberty
states, since the lane's own run had not finished when the top's power was
computed. The figures are estimates, and the next top run, after a complete
lane run, includes the lanes' power.

Lane, run of the two-round repair (run 22)
-------------------------------------------

The lane of run 21 (commit 5a8f065), whose repair stage ran a second round
on the new extraction. Timing and the electrical limits were met, but the
routing check failed::

    FAIL  routing      5 of 9 items passed
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: u_finish/_0855_ at 3013.918 250.507 um, ...
            fail rules/Min_Area/Metal2: 7645 in .../routing/violations.txt: bist_a_addr[0] at 395.520 273.840 um, ...
            fail rules/Min_Area/Metal3: 1555 in .../routing/violations.txt: bist_a_dout[0] at 482.880 292.740 um, ...
            fail rules/Min_Area/Metal4: 688 in .../routing/violations.txt: bist_a_dout[11] at 234.720 288.960 um, ...

Extraction drops the router's patches from the session's database, and the
new repair stage extracted after each round and wrote the database only at
the end. The stage now writes the database before each extraction
(commit 248fdb7), and the run was stopped in its DRC step.

The register comparison failed as in run 13. Its cause is in the
synthesized netlist's register names, not in the logic. Yosys widens the
memories that the sort networks' ``stage1`` arrays, the tag store's
``column`` and ``tag`` arrays become (``opt_mem_widen``, by factors of 4 and
128), and recodes the reciprocal's ``exponent`` one-hot. Flip-flops then
carry other element and bit numbers than the RTL's: ``u_median/stage1[1][0..11]``
of the netlist holds element 4 of the RTL's ``stage1``. Sign-off pairs
registers by name first, so it compared unrelated bits. A frozen copy of
the same netlist, checked with those arrays listed under ``[[retimed]]``,
proved 7,116 of 7,119 registers, and the last three (``u_ring.hold_estimate[0..2]``)
matched over 64 random runs of 20,000 cycles. Both configurations now list
them (at the top, the one-hot TAP state). Keeping the names in synthesis
(``memory_map`` before ``synth``, and ``synth -nofsm``) also passes, at
0.5% more lane area, and would need a new lane build.

Lane, full run (run 26)
-----------------------

The lane of run 24 (commit 248fdb7), whose layout equals run 21's but for
the router's patches. Every check that had reported when this record was
written passed, except the mutant count, which stands in
``signoff/pending``::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed

The second repair round cleared the last electrical misses of run 18: the
BIST address net of the middle macro and the ``rst_n`` port buffer. The
own checks on this run: the scan shift through the lane's five chains
passes, and the worst supply segment carries 0.788 of the derated limit at
1.25 times peak power.

At 06:37 the machine ran out of memory: the top's full run and a quick
run of its timing and layout checks were going beside this one, with four
extra DRC decks of the top (16.5 GB the largest) and a register comparison
in Yosys (15.9 GB). The kernel ended this run's own process (13.2 GB)
while its last DRC deck was still running::

    Out of memory: Killed process 32073 (python3) total-vm:18836120kB, anon-rss:13227688kB

That deck ran on and finished at 06:50, so all nine DRC decks of the run
have no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 6336.25 seconds

The run never printed its DRC verdict or wrote ``report.json``. The lane
therefore has every check passed but the mutants and no printed verdict,
and the top's levels and LVS checks and its power model, which read that
report, cannot use it.

Top, quick run and full run (run 27)
------------------------------------

The top of run 25 (commit 2d0eeb9). A run of the timing, layout and logic
checks alone went first, while the lane's run was still in its DRC step;
the full run followed on the same layout after the shift-mode hold cut on
the die vectors was withdrawn (commit f27cb50), because the quick run's
``constrained`` check refused a hold cut on a synchronous input::

    FAIL  constrained  25 of 26 items passed
            fail port_hold: 111 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): dv_column[0], ...

The quick run also ran LVS, which compared the top but would not take the
lanes as clean before the lane's own run has signed them off::

    ERROR lvs          11 of 12 items passed
            error inside/sondrio_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The full run reported the checks below. It was ended by the same memory
shortage in its register comparison and DRC steps, and its DRC, LVS,
register comparison, mutant and levels checks never reported:

.. code-block:: text

    PASS  structure    (the pending row is removed)
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        17 of 17 items passed
    OPEN  electrical   18 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_tck/X 16 (at most 8), clkbuf_0_u_stream_in.deal[0].deal_clk/X 16 (at most 8)
            fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    OPEN  slack        57 of 60 items passed
            fail hold/shift/slow_1p08V_125C: -3.2654 ns (at least 0), dv_sample[77] to u_stream_in.in_sample[77]$_DFF_P_/D; 111 of 4133 endpoints miss
            fail hold/shift/typ_1p20V_25C: -2.0765 ns (at least 0), ...
            fail hold/shift/fast_1p32V_m40C: -1.4275 ns (at least 0), ...
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        5 of 5 items passed
    FAIL  clocks       29 of 33 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.95581 ns (at most 0.5), u_merge_out.res_weight[8]$_DFF_PN0_/CLK at 2.706, mean 3.662; 73 of 184 port registers over
    PASS  constrained  26 of 26 items passed
    FAIL  sdc          28 of 34 items passed
            fail input_delay/func: cfg_addr[0], ... [0.4335, 16.43] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 16); dv_column[0], ... [3.662, 7.462] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 3.8)
            fail output_delay/func: cfg_ack, ... [-0.4335, 15.57] ns against the pin edge ...; res_reference[0], ... [-3.662, -0.2618] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 3.4)
    PASS  exceptions   3 of 3 items passed

Setup and hold are met in func and mbist at every corner, where run 19
missed by 0.122 and 0.538 ns. The top's registers now see the clock within
the lanes' range but for the east strip (``runs/top_clock.rst``). The east
branch was balanced on placement estimates of its 4 mm of wire, and the
routed branch is about 1 ns faster, so the 73 result registers fail the port
skew. The clone of run 19's ``clone_1_clk_top_root_buffer`` came from the
tree builder's split of that net, not from timing repair, as that record
had supposed.

The ``sdc`` failures follow from how sign-off reads the locked port
entries: a key is taken from the first entry that names the port and has
it, so the catch-all entry's ``against = "pin"`` binds the die vectors, the
results and the register port too. The constraints count those budgets
from the mean clock arrival. Counted from the pin edge, the die vectors are
the shift-mode hold misses above in every mode, about 3.3 ns at the slow
corner, and need that much hold delay at their inputs. That, a new balance
of the branches on routed wires, a port buffer behind each chain-output
gate, and a fanout of 8 at the tree's first buffers are the next top build.

A run of the top's LVS, register comparison and mutants alone followed on
the same layout, with nothing else on the machine::

    PASS  rtl          6 of 6 items passed
    ERROR lvs          11 of 12 items passed
            error inside/sondrio_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The register comparison proves every register of the top with the TAP's
recoded state listed. The mutant survivors are those of the earlier runs
(11, 14, 20, 21 and 26). The top's DRC was not run in this session.

Lane, full run to its verdict (run 30)
--------------------------------------

The lane of run 24 again, run alone on eight cores (commit 558d8fc for the
run; the layout is that of commit 248fdb7). It printed its verdict after
1 h 38 min, the DRC step taking 5,890 s of it::

    PASS  electrical   28 of 28 items passed, 252 s
    PASS  slack        63 of 63 items passed, 253 s
    PASS  clocks       15 of 15 items passed, 310 s
    PASS  sdc          32 of 32 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  ir           2 of 2 items passed, 341 s
    PASS  lvs          10 of 10 items passed, 487 s
    OPEN  mutants      1 of 2 items passed, 519 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 628 s
    PASS  drc          3 of 3 items passed, 5890 s
    SIGNOFF OPEN sondrio_lane (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures (``runs/signoff.csv``, written by the run): setup slack
+0.497 ns, hold slack +0.103 ns, 43.09 mW, cell area 761,357 um2. The only
open item is the mutant count (25 of 30 against 26), whose five survivors
are explained in ``signoff/pending``. The run's ``report.json`` now lets the
top's LVS, levels and power checks take the lane as signed off for DRC and
LVS.

The repair stage was changed after this run (commit ea16108, a hook for the
top's clock balance that leaves the lane's steps as they were). Rerunning
the lane's repair and final stages with it gave a database byte for byte
equal to run 24's, so this run stands for the lane that the top now uses.
The GDS streamed again from it differs from the signed one only in its
date fields, so the signed GDS file is the one kept in the build.

Top, DRC alone on run 25 (run 33)
---------------------------------

``signoff run signoff/sondrio_ref.toml --only drc -j 2`` on the GDS of run
25, as a first look at the top's DRC. The main rule decks found no marker
(``front``, ``back`` and ``wells``: 0 items each, the ``back`` deck in
195 s); the lanes and the SRAMs are black boxes there, the lanes taken as
passed from the lane's run 30. The extra rules ran too, since
``decks.extra_rules = false`` holds only over 10,000 cells::

    ERROR drc          2 of 3 items passed, 11164 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,314: the extra rules were run

So the top's DRC has no verdict. A run with a larger ``patience`` and
nothing else on the machine is needed; the time that the extra deck takes
on the top is not known.


Top, full run on the build of run 34 (run 35)
---------------------------------------------

Run 34 built the top from its tree stage with the flow of commit ab5505f:
the result branch listed to the tree builder, and a design repair after
every timing repair. It routed clean in 26 minutes and left the repair
stage after two rounds. ``signoff run signoff/sondrio_ref.toml -j 3
--record`` then took 33 minutes, the DRC main decks about eight of them::

    FAIL  equiv        6 of 7 items passed, 14 s
            fail loops: only in the final netlist: the loop through scan_out[0], the loop through scan_out[1], ... and 15 more
    FAIL  structure    5 of 7 items passed, 14 s
            fail drivers: 20 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
    ERROR power        0 of 1 items passed, 343 s
            error run: the bench does not build: %Error: .../activity/flat.sv:6656:16: Wire inputs its own output, creating circular logic (wire x=x)
    OPEN  electrical   25 of 28 items passed, 976 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_scale_map.bank_sram[3].u_sram.u_macro/B_ADDR[0] 0.6552 ns (at most 0.5952)
    FAIL  slack        60 of 61 items passed, 977 s
            fail pending/*: nothing fails under the pending row sondrio_ref:slack: remove the row
    FAIL  clocks       33 of 34 items passed, 1276 s
            fail pending/*: nothing fails under the pending row sondrio_ref:clocks: remove the row
    FAIL  rtl          4 of 7 items passed, 1276 s
            fail outputs: 8 of 107 outputs differ from the RTL: cfg_rdata[16], cfg_rdata[17], cfg_rdata[18], cfg_rdata[19], cfg_rdata[24] and 3 more
    FAIL  sdc          34 of 35 items passed, 1278 s
            fail pending/*: nothing fails under the pending row sondrio_ref:sdc: remove the row
    FAIL  lvs          11 of 12 items passed, 1447 s
            fail pending/*: nothing fails under the pending row sondrio_ref:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1456 s
            fail pending/*: nothing fails under the pending row sondrio_ref:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    OPEN  mutants      1 of 2 items passed, 1911 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL sondrio_ref (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, power, ir, drc, lvs, slack, clocks, sdc; open: mutants, electrical, levels

The misses of run 27 are gone: hold in shift mode, the port budgets, the
port skew, the fanout of the tree's first buffers, LVS with the lanes, and
the DRC main decks all pass, so their rows fail only as stale pending rows.
The top now has 10,127 cells with its 1,441 delay cells, so sign-off leaves
the extra rules out as at a release.

The new fault is the port buffer behind each of the 20 lane chain outputs.
The buffer's input kept the net named ``scan_out[N]`` and its output got a
new net, and a Verilog netlist takes a net of that name for the port bit
itself, so ``write_verilog`` joined the buffer's input to its own output.
The database is right, and LVS passes, but every check that reads the
netlist sees 20 loops and two drivers on each port, and the gate-level
simulations for power, IR and ``gatesim`` do not build. Commit a0701e3
renames the chain's net and gives the port's name to the port's net. The
register comparison's differences (eight register port bits and 53 TAP and
map BIST registers) were not traced in this run; on the netlist without the
loops (run 38) the comparison passes.

The electrical miss is the map SRAMs' address pins ``B_ADDR[0]`` and
``B_ADDR[4]`` of banks 2 and 3: each net runs from a ``sg13g2_buf_4`` that
the design repair placed 240 um north of the pins, around bank 2, with
0.23 pF of wire. The flow reads 0.590 ns at nominal RC against the macro's
0.60 ns, and sign-off, with 1.12 times the capacitance, 0.655 ns against
0.595. Two standard-cell pins are 6 ps over the 2.51 ns limit as well.

Top, full run on the build of run 36 (runs 37 and 38)
-----------------------------------------------------

Run 36 built the top again from global placement with the flow of commit
a0701e3, in a second checkout with its own build folder, while run 35 ran.
That build linked the lane's build folder, and its make streamed the lane's
GDS again, because the GDS rule compares the date of ``gds.sh``, which was
new in that checkout. The new lane GDS differed from the signed one only in
its date fields, so sign-off took the lanes as unsigned: run 37 found LVS
open on the lanes and ran the DRC decks through them flat. It was stopped
after 45 minutes. Writing the signed file's date (2026-12-24 04:59:09) back
into the 242 library and structure records gave a file whose SHA-256
equals the one in the lane's run 30 report (7e6e1b60...), and that file is
the lane's GDS again. Run 38 then took 28 minutes on four cores::

    PASS  equiv        6 of 6 items passed, 14 s
    PASS  structure    7 of 7 items passed, 14 s
    OPEN  electrical   25 of 28 items passed, 658 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_scale_map.bank_sram[2].u_sram.u_macro/B_ADDR[0] 0.6573 ns (at most 0.5952)
    FAIL  slack        60 of 61 items passed, 659 s
            fail pending/*: nothing fails under the pending row sondrio_ref:slack: remove the row
    PASS  power        5 of 5 items passed, 671 s
            note: each sondrio_lane counts with the 43.09 mW of its own run
    FAIL  clocks       33 of 34 items passed, 729 s
    FAIL  sdc          34 of 35 items passed, 730 s
    FAIL  ir           0 of 2 items passed, 986 s
            fail drop/VSS: 3.7199 % (at most 1), 44.6 mV at u_lane1 (2062.08, 1466.76)
            fail drop/VDD: 4.4155 % (at most 1), 53 mV at u_lane1 (2099.88, 1466.64)
    FAIL  lvs          11 of 12 items passed, 987 s
            note: black boxes, not checked inside: sondrio_lane (passed in .../sondrio_lane/report.json)
    PASS  rtl          6 of 6 items passed, 997 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    OPEN  mutants      1 of 2 items passed, 1534 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  drc          3 of 4 items passed, 1678 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    OPEN  levels       0 of 1 items passed, 0 s
            fail sondrio_lane: build/signoff/sondrio_lane/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL sondrio_ref (not signed off): 21 passed; failed: ir, drc, lvs, slack, clocks, sdc; open: mutants, electrical, levels

The ``slack``, ``clocks``, ``sdc``, ``lvs`` and ``drc`` failures are their
stale pending rows alone (``nothing fails under the pending row``), and the
rows are removed after this run. Figures written by the run: setup slack
+0.181 ns, hold slack +0.098 ns, 189.4 mW, cell area 183,180 um2.

+---------------------------------------+----------------------+-------------------+
| item                                  | run 27 (layout 25)   | run 38 (layout 36)|
+=======================================+======================+===================+
| shift-mode hold at the die vectors    | -3.265 ns            | met               |
+---------------------------------------+----------------------+-------------------+
| port budgets (sdc)                    | 3 entries fail       | 34 of 34          |
+---------------------------------------+----------------------+-------------------+
| port skew at the result registers     | 0.956 ns (0.5)       | met               |
+---------------------------------------+----------------------+-------------------+
| tree and port fanout                  | 16 (8)               | met               |
+---------------------------------------+----------------------+-------------------+
| LVS with the lanes                    | waiting on the lane  | pass              |
+---------------------------------------+----------------------+-------------------+
| DRC, main rules                       | not run              | pass              |
+---------------------------------------+----------------------+-------------------+
| static drop, VDD                      | under 1% (no lanes)  | 4.42% (1.0)       |
+---------------------------------------+----------------------+-------------------+
| slew at map SRAM address pins         | met                  | 0.657 ns (0.595)  |
+---------------------------------------+----------------------+-------------------+

Two top misses remain. The static drop now counts each lane's own power.
Its average over the die is 4.30% against a worst of 4.42%, so the loss is
between the five TopMetal2 taps and the grid rather than across the die.
The worst VDD segment is the 10 um TopMetal2 ring beside the south tap at
5W/6, with 65 mA, and that tap carries half of VDD while the one at W/2
carries 0.7 mA. A look at the database of run 36 shows why: the top's
TopMetal1 straps south of lane 3 run from the ring up to y = 34 um, and the
lane begins at 49 um, so the ring under the lanes reaches the lanes' straps
only through the ring's ends and the Metal1 rails (the EM check's worst
item is a Metal1 rail at y = 34 um). The straps are to be joined to the
lanes' own TopMetal1 across that gap, north and south, in a build from the
power grid. The slew
miss is on two address nets of the south map pair, each driven from 240 um
away around bank 2, which the flow reads inside its limit at nominal RC.
The levels item is the lane's mutant count.

The stricter antenna deck on run 36's GDS (``runs/reports/strict_antenna_run36.txt``)
finds two gates over 200: 203.1 in the east strip and 200.4 inside lane 3,
the lane gate of run 25 again.

Top, full run with every miss listed (run 39)
---------------------------------------------

The same layout and command as run 38, after the stale rows were removed
and the static drop was listed, took 36 minutes beside a CI run::

    PASS  slack        60 of 60 items passed, 829 s
    OPEN  electrical   25 of 28 items passed, 829 s
    PASS  clocks       33 of 33 items passed, 1147 s
    PASS  sdc          34 of 34 items passed, 1150 s
    PASS  lvs          11 of 11 items passed, 1177 s
    OPEN  ir           0 of 2 items passed, 1279 s
    PASS  drc          3 of 3 items passed, 1781 s
    OPEN  mutants      1 of 2 items passed, 1955 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN sondrio_ref (not signed off): 26 passed; open: mutants, ir, electrical, levels; not applicable: frozen, rebuilt, faults, record

Its figures equal run 38's. Every failure of the top is on the pending
list, with the static drop, the four SRAM address slews and the two mutant
counts (the top's own and, through ``levels``, the lane's) still to close.

Top, full run on the new grid (run 47)
--------------------------------------

Run 46 built the top from the placement of run 45 (commit 9803517): the
TopMetal1 bridges and TopMetal2 columns of ``runs/top_grid.rst`` and a
buffer in the pin channel for each map macro pin group driven from over
100 µm. Its repair stage ran two rounds, the first leaving +0.521 ns and
+0.070 ns and the second run on the branch balance (spread 0.089 ns after
it). The run took 37 minutes at ``-j 4``::

    PASS  ir           2 of 3 items passed, 1057 s
            fail pending/*: nothing fails under the pending row sondrio_ref:ir: remove the row
    OPEN  electrical   25 of 28 items passed, 677 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst place1870/A 2.705 ns (at most 2.507), _3528_/Y 2.703 ns (at most 2.507)
    PASS  slack        60 of 60 items passed, 683 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1788 s
    OPEN  mutants      1 of 2 items passed, 1184 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL sondrio_ref (not signed off): 27 passed; failed: ir; open: mutants, electrical, levels

The static drop is 0.65% on VDD and 0.56% on VSS (4.42% and 3.72% in run
39), so the only failure is the pending row that no longer fails. The four
map address pins are gone from the slew report (worst map pin 0.409 ns on
the flow's extraction, ``runs/reports/map_pins_runs46_50.txt``). A new miss
took their place: an ``sg13g2_o21ai_1`` in the north map channel drives a
buffer 363 µm south, which the flow reads under the limit at nominal RC and
sign-off reads at 2.70 ns with its wires 12% heavier. The kit's stricter
antenna reading on the GDS found a gate at 277.6 against 200, a hold cell
that repair put on a lane output 100 µm from the lane's diode, and the lane
3 input at 200.4 as before. Setup is +0.214 ns and hold +0.093 ns at sign-off,
power 189.35 mW, cell area 180,614 µm², die 11.127 mm² (inside the die-area
goal).

Both are repaired in the top-only stage ``7_eco`` on the filled database:
a buffer beside each driver over its limit on sign-off's slow extraction,
and a diode beside every gate that a lane output drives where the nearest
diode is over 10 µm away.

Lane, full run with the fault-injection bench (run 51)
------------------------------------------------------

The lane's layout and GDS are those of run 30 (the GDS streamed again in run
40 to the same SHA-256). The run used the macro model with the stuck bit and
took 111 minutes at ``-j 4``, 6,656 s of it in DRC with all rules::

    PASS  bench        15 of 15 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 2396 s
    OPEN  mutants      1 of 2 items passed, 2714 s
    PASS  drc          3 of 3 items passed, 6656 s
    SIGNOFF OPEN sondrio_lane (not signed off): 28 passed; open: mutants

Its figures equal run 30's (setup +0.497 ns, hold +0.103 ns, drop 0.13%,
43.09 mW). The mutant count stays at 25 of 30.

Top, full run on the repaired layout (run 52)
---------------------------------------------

Run 50's layout, with the lane report of run 30, at ``-j 2`` beside the
lane's run (49 minutes)::

    PASS  drc          3 of 3 items passed, 2043 s
    FAIL  ir           2 of 3 items passed, 2090 s
            fail pending/*: nothing fails under the pending row sondrio_ref:ir: remove the row
    OPEN  electrical   25 of 28 items passed, 2118 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place2368/X 300.3 fF (at most 300)
    PASS  slack        60 of 60 items passed, 2119 s
    PASS  mutants      2 of 2 items passed, 2786 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL sondrio_ref (not signed off): 28 passed; failed: ir; open: electrical, levels

The pending list was read at the start of the run, before the rows of run
47's closed misses were removed, so ``ir`` fails only on its stale row
(0.65% on VDD, 0.56% on VSS). The slew miss of run 47 is gone and the top's
mutants pass (27 of 30). One driver is 0.3 fF over its capacitance limit at
the slow corner: an ``sg13g2_buf_1`` that the design repair left driving
420 µm to a map pin-group buffer, which ``7_eco`` read just under the limit
on its own slow extraction. The stage is to treat a pin over 95% of its
limit as over. Setup is +0.314 ns and hold +0.099 ns, power 189.36 mW, cell area
180,961 µm² on 10,077 cells. The stricter antenna reading of its GDS finds
only the lane 3 input at 200.4 (``runs/reports/strict_antenna_run50.txt``).

Top, the open checks with the current pending list (run 53)
-----------------------------------------------------------

``signoff run signoff/sondrio_ref.toml --only ir,electrical,levels`` on the
layout of run 50, after the stale rows were removed::

    OPEN  electrical   25 of 28 items passed, 103 s
    PASS  ir           2 of 2 items passed, 262 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF PARTIAL sondrio_ref (not signed off): 1 passed; open: electrical, levels

With this list a whole run of the top would end SIGNOFF OPEN; that whole run
has not been made. The own checks on runs 51 and 52 all pass: scan shift
through 22 chains, the four-state runs, latency 2,104 cycles, targets
(52.67% flat, aspect 2.000, channels 37.8 µm), flat timing in every mode and
corner (hold +0.099 ns fast), current density (top 0.752, lane 0.788, no tap
over 0.60 of its limit) and the trunk (0.442).

Both levels from a clean checkout (run 57)
------------------------------------------

A new clone of commit fddae2a, with ``build/`` linked to a new, empty folder,
started ``make -j2 signoff`` at 03:18. It was stopped once while the lane's
repair stage ran and restarted as a build of both levels, and at 04:37 that
build, now at commit d8f0c1e, handed over to ``make -j2 signoff``. Between
these commits only the testbench, the sign-off configuration, ``7_eco`` and
the Makefile changed, and every stage stamp of the lane read the same. The
lane's stages gave the signed layout again: the GDS has the SHA-256 of run
40 (7e6e1b60...), and the netlist and placement match the cache build byte
for byte. The first clean checkout also showed that no target built the
lane's typical view, which the top's sign-off reads (commit d8f0c1e).

The lane's sign-off ran while the top was built, at ``-j 6``, for 91
minutes::

    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 5598 s
    SIGNOFF PASS sondrio_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

With ``lane_tb`` the mutant check catches 28 of 30 (93.3%), and 25 by the
top-level testbench alone. Setup +0.497 ns, hold +0.103 ns, drop 0.13% and
43.09 mW equal run 51's.

The top's build repeated run 46 up to the filled layout (setup +0.537 ns,
hold +0.124 ns on the flow's extraction), and ``7_eco`` chose the five pins
of run 55. The stage then rerouted every signal wire from the kept guides,
and this time the router left net ``net5925`` (an ``sg13g2_buf_8`` in the
west strip driving two input registers 575 µm apart) with a Metal2 run whose
ratio at the D pin of ``u_stream_in.pix_sample[217]`` is 433.1 against 200.
Four antenna rounds each put one more diode on the net, all 20 to 35 µm
north of the gate on another stretch of the wire, and none changed the
ratio. The stage went on without an error. The top's sign-off found it
within four minutes, and the capacitance row of run 52 had nothing left to
fail under::

    FAIL  antenna      0 of 1 items passed, 250 s
            fail nets: 1 nets break an antenna rule: net5925 on Metal2 at u_stream_in.pix_sample[217]$_DFF_P_/D (ratio 433.13, at most 200.00)
    FAIL  electrical   28 of 29 items passed, 566 s
            fail pending/*: nothing fails under the pending row sondrio_ref:electrical: remove the row
    PASS  slack        60 of 60 items passed, 566 s

Slack, power, LVS, routing, placement, grid, macros and the testbench had
passed when the run was stopped at 06:27 to rebuild the top's last stage. The
stricter antenna reading of this GDS shows the same gate at 434.1
(``runs/reports/strict_antenna_run57.txt``). The lane's release run
(``signoff run --release``, 38 minutes at ``-j 3``) passes every check but
the mutant bar, which at a release counts the top-level testbench alone::

    FAIL  mutants      1 of 2 items passed, 1427 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL sondrio_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults

Top, the last stage mended (run 58)
-----------------------------------

``7_eco`` now reads its antenna report after the repair rounds, puts a
diode at the cell of each gate still over its ratio, legalises only the new
cells, reroutes those nets and stops if any net stays over. At commit
fc52032, which also removes the capacitance row, ``make -o signoff-lane
signoff`` in the checkout of run 57 found every stamp up to ``6_final``
unchanged, ran the stage again (20 minutes; the same five pins and 57 lane
diodes, then one gate diode, and no net over the ratio), streamed the GDS
and signed the top off at ``-j 4`` in 21 minutes::

    PASS  antenna      1 of 1 items passed, 191 s
    PASS  electrical   28 of 28 items passed, 586 s
    PASS  slack        60 of 60 items passed, 586 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sondrio_ref: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 52 (layout of run 50)
     - run 58
   * - setup slack (ns)
     - +0.314
     - +0.323
   * - hold slack (ns)
     - +0.099
     - +0.028
   * - worst capacitance (fF, limit 300)
     - 300.3
     - 287.6 (``place2359/X``)
   * - power (mW)
     - 189.36
     - 189.33
   * - static drop, VDD
     - 0.65%
     - 0.65%
   * - cells, cell area (µm²)
     - 10,077, 180,961
     - 10,089, 181,032
   * - mutants
     - 27 of 30
     - 27 of 30

The hold figure fell because the buffer halfway along the map address net
of ``place2380`` shortens that path: the worst hold path now runs from
``u_merge_out.write_column[2]`` to ``B_ADDR[1]`` of map bank 0, at the fast
corner in ``func`` and ``shift`` (0.044 ns on the flow's extraction). The
stricter antenna reading of this GDS finds only the lane 3 input gate at
200.4 (``runs/reports/strict_antenna_run58.txt``). The DRC ran the main
decks; the extra rules are left out over 10,000 cells.

Release bars (runs 57 and 60)
-----------------------------

``signoff run --release`` on each level, each into a folder of its own
(``build/release/LEVEL``), on the layouts that runs 57 and 58 signed off.
The lane's ran at commit d8f0c1e during run 57 and the top's at fc52032
after run 58, at ``-j 3``, in 38 and 33 minutes. A release counts only the
design's own testbench for coverage and mutants, and over 10,000 cells it
leaves out the kit's extra DRC rules::

    lane  FAIL  mutants      1 of 2 items passed, 1427 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    lane  SIGNOFF FAIL sondrio_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults
    top   PASS  mutants      2 of 2 items passed, 1681 s
    top   PASS  levels       1 of 1 items passed, 0 s
    top   SIGNOFF PASS sondrio_ref: 31 passed; not applicable: frozen, rebuilt, faults

The top meets the release bars. The lane meets all but its mutant bar,
which the top-level testbench alone sets at 25 of 30: the three mutants that
only the lane testbench reaches change nothing at the top's ports
(``doc/verification.rst``).

One ``make signoff`` at one commit (run 61)
-------------------------------------------

Runs 57 and 58 came from two ``make`` runs in one checkout at two commits.
Run 61 is the whole sequence once, without a stop: a new clone of commit
f5a2640 (tag ``v1.0``), ``build/`` linked to a new, empty folder, and
``make -j2 signoff NUM_THREADS=4 LANE_SIGNOFF_CORES=6 TOP_SIGNOFF_CORES=4``,
from 08:28 to 11:46 (``runs/reports/confirmation_run61.txt``). The lane was
built in 61 minutes, its sign-off ran at ``-j 6`` for 94 minutes while the
top was built (74 minutes, ``7_eco`` 25 of them), then the top's sign-off
ran at ``-j 4`` for 26 minutes and the own checks for 17::

    PASS  drc          3 of 3 items passed, 5646 s
    SIGNOFF PASS sondrio_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  mutants      2 of 2 items passed, 1548 s
    SIGNOFF PASS sondrio_ref: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed: scan shift through 5 and 22 chains, the four-state
runs on the RTL and the final netlists, latency 2,104 cycles, the targets
(52.67% flat, aspect 2.000, channels 37.8 µm, layers), flat timing (setup
+0.323 ns slow, hold +0.028 ns fast), current density (top 0.753, lane
0.788, no item over) and the trunk (0.442). make ended with exit status 0.

The lane's GDS has the SHA-256 of runs 24, 40 and 57 (7e6e1b60...), and
the top's that of run 58 (365d4179...). The top's databases from
``5_3_eco`` to ``7_eco`` equal run 58's byte for byte, so at a fixed thread
count every stage, ``7_eco``'s reroute included, repeated exactly. Every
figure in ``runs/signoff.csv`` is the same to its six significant digits,
and sign-off's ``record`` check passed on both levels. The top's release
run (run 60) and the stricter antenna reading (run 58) judged this same
GDS.
