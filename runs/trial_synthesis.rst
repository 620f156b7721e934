Trial synthesis and the channel count
=====================================

The first synthesis of the whole design was made with eight
multiply-accumulate channels, as planned, by the project's own synthesis
script (``flow/common/synth.tcl``: Yosys with ``read_slang``, ``abc`` mapped
to the 8,474 ps period on the slow Liberty, flat counts). Each level was
synthesized alone, the top with the lane as a black box. The same script was
then run on the four-channel RTL. The counts below were made by running that
script on a clean checkout of the named commit.

.. list-table::
   :header-rows: 1

   * - commit
     - channels
     - level
     - cells with ABC buffers
     - cells without
     - flip-flops
     - cell area without buffers (µm²)
   * - f325a0f
     - 8
     - ``sondrio_lane``
     - 43,734
     - 35,207
     - 8,265
     - 640,205
   * - f325a0f
     - 8
     - ``sondrio_ref`` (lanes excluded)
     - 4,382
     - 4,060
     - 1,379
     - 90,962
   * - 8441700
     - 4
     - ``sondrio_lane``
     - 28,110
     - 26,140
     - 7,092
     - 511,666
   * - 8441700
     - 4
     - ``sondrio_ref`` (lanes excluded)
     - 3,962
     - 3,714
     - 1,431
     - 91,362

In all, four lanes and the top come to:

.. list-table::
   :header-rows: 1

   * - channels
     - cells without ABC buffers
     - cells with ABC buffers
   * - 8
     - 144,888
     - 179,318
   * - 4
     - 108,274
     - 116,402

Both configurations are above the customer's estimate of about 86,000 cells,
so the smaller one is nearer, and ``MAC_CHANNELS`` was set to 4. The chip
then delivers one pixel every two cycles, with a latency of 2,104 cycles
against the budget of 2,200. The planned size in the specification was
corrected to these counts.

Where the cells are
-------------------

The estimate of about 18,000 cells a lane was low mainly because every
IHP SG13G2 flip-flop is one cell and the lane holds about 7,100 of them
(3,855 in the tag store alone), and because the ring's stage logic maps to
more cells than planned. A hierarchical count of the four-channel lane on
the typical Liberty (a different script, so the figures compare only with
each other) gave the tag store 3,858 cells, the ring 13,290, the finish
stage 5,036, the median 1,981, the scale reciprocal 1,536 after its divider
was folded into one step circuit, the MBIST engine 462 and the tile buffer
236. The eight-channel ring on the same script was 22,028.

After placement every flip-flop without a reset takes an ``sg13g2_tiehi``
cell on its reset pin, about 7,900 a lane, which the synthesized counts do
not include.

Not checked
-----------

The eight-channel configuration is not verified after the change. Its ring
stands at commit f325a0f, and the current ring is written for four channels
only. The lane outside the ring, the top and the model still follow
``MAC_CHANNELS = 8``, but the testbench cases are written for four channels.
