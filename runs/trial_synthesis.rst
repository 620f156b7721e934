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

The eight-channel build
-----------------------

The eight-channel build has a ring of its own (``rtl/lane_ring_x8.sv``) and
its scale reciprocal splits the divide into two step circuits. At commit
931ee67 the same script (``make synth-lane-x8 synth-top-x8``) gives:

.. list-table::
   :header-rows: 1

   * - commit
     - channels
     - level
     - cells with ABC buffers
     - cells without
     - flip-flops
     - cell area without buffers (µm²)
   * - 931ee67
     - 8
     - ``sondrio_lane``
     - 37,826
     - 35,001
     - 8,123
     - 631,195
   * - 931ee67
     - 8
     - ``sondrio_ref`` (lanes excluded)
     - 3,807
     - 3,578
     - 1,404
     - 89,132

Four lanes and the top come to 143,582 cells without mapping buffers,
against 144,888 at the trial. The lane's locked size is 36,000 cells
(sign-off's size check allows 1.5 times that), and the top's 28,000, so
both levels are inside it. By unit the lane has the ring 21,261, the finish
stage 5,102, the tag store 3,872, the median 2,005 and the scale reciprocal
1,833 cells without buffers.

The trial's count of 35,207 came from the synthesis script of its day. The
current script gives 36,850 on the trial ring of commit f325a0f, so the
two rows of the trial and the rows above compare only roughly.
