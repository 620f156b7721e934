Eight-channel build to placement
================================

The eight-channel build was taken from RTL to placement on both levels,
with its own design files, flow scripts and build folders beside the
released four-channel build. The figures of record come from runs 76 and
77, one ``make place-lane-x8 views-lane-x8 grid-lane-x8 place-top-x8
grid-top-x8`` at commit 1bef878 in a clean worktree with an empty build
folder (23 minutes at four threads). Every database, view and report of
that run equals, byte for byte, the one of the working build that it
repeated. Excerpts are in ``runs/reports/x8_placement_runs76_77.txt``.

The released build left as it is
--------------------------------

The channel count had been a constant in ``sondrio_pkg``, and every stage
after synthesis was stamped on the synthesis inputs. Any edit for eight
channels would therefore have moved the stamps of both released levels and
rebuilt their layouts. The package now includes ``sondrio_channels.svh``
from the folder that the design file names (``rtl/x4`` or ``rtl/x8``), and
the stages after synthesis are stamped on the netlist's content, so a
synthesis that gives the same netlist rebuilds nothing. Both four-channel
netlists were compared byte for byte after each RTL change (run 72), and
``make final-lane views-lane final-top`` ran no stage. The one shared unit
that changed, the scale reciprocal, changed only in its eight-channel
branch.

Lane
----

The outline was set from the first eight-channel placement: 850,511 µm² of
placed cells, grown by the released lane's 1.091 from placement to the
final layout, with the top's cells and the 16 macros, at 53% flat over a
2:1 core with 37.8 µm channels. That gave 3,801.12 by 567.00 µm (150
rows), 6.8% longer and 5.6% taller than the released lane.

The released grid scaled to the eight-channel current put the Metal1 rails
at about 1.15 of the limit, and a trial on this lane with the released
75.6 µm strap pitch read 1.17. The TopMetal1 strap pairs now come every
37.8 µm, so each via stack feeds 18.9 µm of rail on either side.

.. list-table::
   :header-rows: 1

   * - lane grid at 1.25 times peak
     - released pitch, 75.6 µm
     - 37.8 µm (run 76)
   * - worst item, Metal1 rail
     - 1.17 of the limit
     - 0.642
   * - static drop at peak, VDD
     - not judged
     - 0.208% (limit 0.6%)

The power is the lane's own: its placed netlist runs the lane testbench's
eight-channel workload in Verilator (2,048 results compared), and the
toggle counts of all 48,439 nets give 45.28 mW in the placed cells. The
tree, not yet built, is estimated at 17.77 mW from the routed four-channel
lane's 16.09 fJ per clock-pin transition. The method gave 43.07 mW on the
released lane against sign-off's 43.05 mW. ``read_saif`` stops on the flat
netlist's names, which hold the hierarchy divider, so the grid check reads
the counts itself.

The repair steps read the ``func``, ``shift`` and ``mbist`` constraints in
turn. Placed timing at the slow corner meets the period in every mode:
+0.376 ns in ``func`` and ``mbist`` (a reset recovery path), and every ring
stage at +0.746 ns or more, so the eight-cycle loop needed no change to the
RTL. Stage 4 reduces the 24 product rows to four and stage 5 ends the sum
trees, which puts stage 4 at +2.03 ns and stage 5 at +3.57 ns. The
tile-buffer read capture (+0.468 ns) crosses two buffers between the macro
and its capture flops, which stand away from the pins.

Top
---

The first grid, judged on the real top with 80 mW a lane and the top's
cells at a vectorless estimate scaled to 30.6 mW, failed on two kinds of
item. Each of the strips' full-height straps met the inner ring through one
column of 10 TopVia2 cuts, and the two beside the lane stack carried the
strip and map-macro current there, at 2.26 and 1.69 of the limit; the VSS
columns over the lanes reached the ring only on TopMetal2, so the south VSS
taps drew 9% to 11% of the rail. Every VSS column now has a 14 µm TopMetal1
plate under its ring side with a 70-cut array, and the bridges start at the
core edges. The Metal1 overload of the west strip (1.37 to 2.11) came from
the power model, which put a flop's share on every idle BIST and gated
deal flop. With the toggle counts of the top testbench's workload on the
placed netlist, the top's own cells draw 14.99 mW and the worst rail reads
0.847.

.. list-table::
   :header-rows: 1

   * - top grid at placement
     - first grid, 80 mW lanes, top 30.6 mW scaled
     - run 77, lanes 62.83 mW, top 14.99 mW measured
   * - static drop at peak, VDD and VSS
     - 0.89% and 0.86%
     - 0.75% and 0.51% (limit 1.0%)
   * - worst item at 1.25 times peak
     - TopVia2 2.256, Metal1 1.366
     - Metal1 0.847
   * - taps
     - VSS south 9% to 11% of the rail
     - 12.0% to 22.8% of the rail, at most 0.29 of the limit

The outline was first sized for 53% flat from the placed areas. The lanes
then did not fit a core of that height, and the core grew to hold them
(50.6% flat at placement). It is now sized for 53% in the final layout,
with the released build's growth from placement (lane 1.091, top 1.314,
measured on the released databases), which gives a die of 5,019.84 by
2,509.92 µm, 12.60 mm², with the lanes fitting in the core's height. At
placement ``scripts/check_targets.py --placed`` reads 50.11% flat, under
the band held to the final layout, and the growth gives 53.07%.

The current-density script failed on the new outline with 29 rows that
matched no via: the solver had joined a 20-cut TopVia2 array to nodes
0.7 µm outside it. The script now takes a via within 1 µm of the nodes,
with a test that a via 0.7 µm off carries them and one 3.5 µm off does
not.

Placed timing meets the period in every mode: +0.728 ns in ``func`` and
``mbist``, +0.262 ns in ``shift`` (a reset into a lane). The map's read
capture has +0.777 ns and its write +2.833 ns at one read and one write a
cycle. The lane's views from placement carry its clock net before the tree
(12.7 pF, 46.9 ns), so paths out of the lanes read +51.6 ns. With that
delay set to zero in a scratch copy of the slow view the same database
reads +4.637 ns out of the lanes and +1.012 ns into them.

Not done or not judged
----------------------

The clock trees, the trunk, routing and sign-off of both levels are the
next job. Hold is not repaired at placement, with ideal clocks. The trunk's
route, rule and keep-outs are set, but the trunk is not built, so its load
on the strips' rails is the five trunk buffers alone. The floorplan check
of CI holds the eight-channel lane, as it holds the released lane; the
eight-channel top's flat utilization is judged by ``check_targets.py``
only.
