Runs
====

Each row is a flow run that reached placement. Slack is at the slow corner
(1.08 V, 125 °C) with 5% derates and 0.25 ns setup uncertainty, from
placement parasitics and ideal clocks, so hold is not yet meaningful. Area is
the standard-cell area without macros. No run has been routed, so overflow
and DRC counts are open. Runs 1 to 8 were made from the uncommitted work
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

Report excerpts of runs 9 and 10 (synthesized cell counts, the slack
summary and the worst ``clk`` endpoints at placement) are in
``runs/reports``; the layout pictures are ``runs/lane_placed.png`` (run 9)
and ``runs/top_placed.png`` (run 10).
