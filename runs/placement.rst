First placements
================

The lane was placed first at 3,649.92 by 548.10 µm, sized from the
synthesized area plus the scan flops and 5% for repair, with the eight
channels then built. The top was placed once on views of that lane.

Unit placement
--------------

Run 1 met the clock nearly everywhere, but the placer spread the ring and the
tag store along the whole lane instead of keeping the tag store west and the
estimate stages east. The worst path ran from a lane-level slot counter at
x = 1,554 µm to ring flip-flops at x = 665 µm::

    _70243_/Q (sg13g2_sdfrbpq_1)   0.653   phase[1]
    place8849/X (sg13g2_buf_16)    0.970
    ...
    _37089_/Y (sg13g2_o21ai_1)     7.584   slew 0.987, 64 fF of wire
    _71586_/D                      7.963   slack -0.078

Synthesis now keeps the lane's units as modules, so that their cells can be
found by name. Regions for the tag store (the first 1,400 µm) and the
estimate stages (east of 1,750 µm) were then tried, and global placement
diverged both with and without timing-driven mode::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The regions were dropped. Run 2, with the units kept as modules and no
region, placed with 0.49 ns of slack, although the RTL had also changed
between the two runs.

Scan inputs and the scan enable
-------------------------------

``scan_replace`` leaves SCD and SCE open, which left 16,362 unconstrained
endpoints. Until the chains are stitched, both pins sit on ``scan_en``. The
functional SDC holds ``scan_en`` at 0, so repair skipped its net, which then
drove 16,564 pins through one port buffer (606 ns of slew). Placement repair
now runs with the test ports free and reports with the SDC as written.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - slew violations
     - area (µm²)
   * - 1
     - flat netlist
     - −0.078
     - 1
     - 844,086
   * - 2
     - units as modules, scan inputs on ``scan_en``
     - 0.492
     - 16,564 pins
     - 856,950
   * - 3
     - scan enable repaired
     - 0.547
     - 0
     - 887,372

Lane size
---------

Run 3 placed 887,372 µm² of cells against the 809,000 µm² estimate, mainly
because 7,917 flip-flops without a reset each take an ``sg13g2_tiehi`` on
their reset pin. The flat utilization would have been 56.5%. The
specification then moved to four channels, and run 5 placed 740,824 µm². The
floorplan section of the specification now sizes the lane from the placed
area, which gives 3,559.20 by 536.76 µm.

Top
---

The first top placement failed in legalization::

    [INFO DPL-0035]  input4217
    [ERROR DPL-0036] Detailed placement failed.

The register port pins had been spread along the north edge over lane 0,
whose rows lie 548 µm away. The north and south pins now stay over the west
strip. The second attempt (run 4) placed with −1.199 ns, all of it on
``cfg_rdata`` capture in ``cfg_clk``, because the SDC's exception names
``cfg_rdata*`` while the flip-flops are ``u_cfg_port.cfg_rdata*``. Every
``clk`` path met with at least 0.69 ns.

The top was placed again on the views of run 7 (run 8). Every failing
endpoint is a ``u_cfg_port.access_*`` register in ``clk`` that captures the
held ``cfg_clk`` request registers, a crossing that the SDC gives no
exception, so it is timed over a common period of 4,720 ns::

    u_cfg_port.access_addr[3]$_DFFE_PP_/D   4719.40   4720.73   -1.33 (VIOLATED)

The ``clk`` data paths met. The BIST mode synchronizer output, held at 0 by
case analysis in the SDC, was not buffered by repair and drives its loads
with 10.7 ns of slew. The global placer ended at a weighted congestion of
1.41 at the top, against 1.10 in the lane. Counted flat, runs 7 and 8 give
5,374,046 µm² of cells and macros, 51.9% of the top's core.

Figures of record
-----------------

Runs 9 and 10 were made with ``make place-lane views-lane place-top`` on a
clean checkout of commit ef2ba8c, after the register port's constraints
were corrected (its ``cfg_`` fields are now captured in ``cfg_clk`` and
their crossing into ``clk`` is bounded) and placement repair was allowed to
buffer the BIST mode net. From the reports of run 10::

    worst slack max 0.614
    tns max 0.000
    u_scale_map.u_mbist.fail[0]$_DFFE_PN0P_/D   7.85   7.24   0.61 (MET)
    u_scale_map.captured[127]$_DFF_P_/D         7.87   7.12   0.75 (MET)

The worst ``clk`` paths at the top are the map's BIST compare and the
capture of the map macros' outputs at their pins (review finding D9). In
the lane the worst endpoint is the reset recovery into the weight table
(0.497 ns), and the worst ``clk`` path runs from ``ctl_scale_shift`` into
the scale reciprocal (0.65 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - runs 9 and 10
   * - top WNS (ns)
     - −1.334
     - 0.614
   * - top TNS (ns)
     - −33.893
     - 0
   * - BIST mode net slew (ns)
     - 10.7
     - repaired
   * - lane WNS (ns)
     - 0.497
     - 0.497

Counted flat, runs 9 and 10 give four lanes of 1,158,676 µm² (cells and
macros), 136,795 µm² of top cells and 602,601 µm² of map macros, 51.9% of
the top's core of 4,581.36 by 2,260.44 µm. The global placer ended at a
weighted congestion of 1.10 in the lane and 1.38 at the top. One map BIST
register output is 0.01 pF over its capacitance limit.

Not checked
-----------

No run was routed, so congestion is known only from the placer's estimate
(a weighted overflow of 1.10 in the lane) and there are no DRC counts. Hold
is reported with ideal clocks only. Run 8 was read with a copy of the top's
SDC in which the ``cfg_rdata`` exception names ``u_cfg_port.cfg_rdata*``,
since the committed pattern matches nothing and stops the flow.
