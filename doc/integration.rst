Sondrio-REF integration
=======================

``sondrio_ref`` is placed in the chip as one hard block of 4,717.44 by
2,358.72 µm in IHP SG13G2. It takes a die vector every two cycles of ``clk``
(118 MHz) on its west edge and returns the result of each vector on its east
edge exactly 2,104 cycles later. Inside it lie the four hardened lanes
``u_lane0`` to ``u_lane3`` with three SRAM macros each, and the top level's
four scale-map SRAMs. The block has one supply domain, fed through five
TopMetal2 taps a rail, and it uses every routing layer up to TopMetal2. Its
function and registers are defined in the specification and the interface
document.

Each figure below names the run of the runs table that produced it. The
released layouts are the lane of run 57 and the top level of run 58, each
signed off with SIGNOFF PASS. The lane's is byte for byte the layout of run
24 (commit 248fdb7), and its GDS the file of run 40. The top level was placed
again from the placement of run 45 (flow of commit 9803517), and its last
repair stage ``7_eco`` ran at commit fc52032 (run 58). Run 61, one
uninterrupted ``make -j2 signoff`` at commit f5a2640 (tag ``v1.0``) in a new
clone, built both layouts again byte for byte (the GDS hashes below) and
signed both levels off again. The figures of the block were measured on the
databases and sign-off reports of run 61, and so on the released layouts. A
figure that names run 58 alone was measured on a database that run 61 built
again to the same bytes, and earlier runs are named only where the text
tells how the design got here. The commands and their key output are in
``runs/reports/integration_run61.txt``.

Outline and origin
------------------

The die is the rectangle from (0, 0) to (4,717.44, 2,358.72) µm. Its origin
is the south-west corner, in the DEF and in the GDS, whose top cell
``sondrio_ref`` has the same bounding box and a database unit of 1 nm. The
interfaces are assigned to the edges as the specification requires, die
vectors on the west, results on the east, the register port and JTAG on the
north and the test ports on the south (see Pins). The core is inset by
30.24 µm on every side, from (30.24, 30.24) to (4,687.20, 2,328.48) µm.

The large objects inside the block are placed as below (lower-left corners
of the placed outlines, run 61).

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (µm)
     - orientation
     - size (µm)
   * - ``u_lane0``
     - (305.84, 1,772.82)
     - R0
     - 3,559.20 × 536.76
   * - ``u_lane1``
     - (305.84, 1,198.26)
     - MX
     - 3,559.20 × 536.76
   * - ``u_lane2``
     - (305.84, 623.70)
     - R0
     - 3,559.20 × 536.76
   * - ``u_lane3``
     - (305.84, 49.14)
     - MX
     - 3,559.20 × 536.76
   * - map banks 0 and 1
     - (3,941.84, 2,108.71) and (3,941.84, 1,808.94)
     - R0 and MX
     - 685.49 × 219.77
   * - map banks 2 and 3
     - (3,941.84, 330.01) and (3,941.84, 30.24)
     - R0 and MX
     - 685.49 × 219.77

The west strip (core edge to x = 305.84 µm) holds the input registers, the
register file and the TAP, and the east strip the merge and output logic
with the map SRAMs. The channels between the lanes are 37.8 µm high.

The block is handed over as the files that the sign-off runs checked.
``make handoff`` writes both levels' views from each level's last stage: the
signed GDS, a LEF with antenna areas, Liberty and SPEF at three corners,
netlists with and without supply pins, an SDC for each mode and a manifest
with SHA-256 hashes and the commit. It fails on a missing or empty view. Each
Liberty view is written in an OpenROAD session with its corner alone: with
several corners loaded, the fast view takes the slow corner's clock-to-output
and hides hold misses at the level above. The check therefore also fails
unless the largest clock-to-output delay rises from the fast to the typical
to the slow view, and the manifest lists the three figures. The
GDS stage keys on the content of its inputs and writes one fixed date into
every record, so the same layout streams to the same bytes (run 40). The GDS
files are identified by their hashes in the sign-off reports. The top
level's last stage is ``7_eco``.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - sign-off
     - GDS SHA-256
   * - ``sondrio_ref``
     - run 58, built again in run 61
     - runs 58 and 61
     - 365d4179ae13418305c43a2bc2f83ef35bb6f7de3a65b6a579de5756ce741c8f
   * - ``sondrio_lane``
     - run 24, streamed again in runs 40, 57 and 61
     - runs 57 and 61
     - 7e6e1b607c1aa268ed5fca5ae9d5dd07ecbd8fe3587d11d7bbe3d18d67f789e5

Pins
----

Signal pins lie on the die edge, on Metal3 along the west and east edges and
on Metal2 along the north and south edges. The pin placer spread each
interface over its span by wire length, so the spacing is irregular and the
minimum pitch is two routing tracks. The exact position of every pin is in
the PINS section of the top level's final DEF (``7_eco.def`` of run 61).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - layer
     - pin, along the edge × depth (µm)
     - span along the edge (µm)
     - minimum pitch (µm)
   * - stream clock
     - ``clk``
     - 1
     - west
     - Metal3
     - 0.30 × 1.00
     - y = 1,179.36, the middle of the edge
     -
   * - stream reset
     - ``rst_n``
     - 1
     - west
     - Metal3
     - 0.20 × 0.72
     - y = 1,178.52
     -
   * - die vectors
     - ``dv_valid``, ``dv_sample``, ``dv_column``, ``dv_tag``
     - 113
     - west
     - Metal3
     - 0.20 × 0.72
     - y = 418.32 to 1,867.32, and the unread ``dv_tag[3:2]`` at 2,356.20 and 2,357.04
     - 0.84
   * - results
     - ``res_valid``, ``res_reference``, ``res_weight``, ``res_scale``
     - 73
     - east
     - Metal3
     - 0.20 × 0.72
     - y = 717.36 to 1,661.52
     - 0.84
   * - register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - 85
     - north
     - Metal2
     - 0.20 × 0.72
     - x = 111.36 to 305.28
     - 0.96
   * - JTAG
     - ``tck``, ``trst_n``, ``tdi``, ``tms``, ``tdo``
     - 5
     - north
     - Metal2
     - 0.20 × 0.72
     - x = 86.40 to 90.24, in that order
     - 0.96
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 46
     - south
     - Metal2
     - 0.20 × 0.72
     - x = 1.92 to 305.28 (``scan_in[20]`` and ``scan_in[21]`` at 1.92 and 2.88, ``scan_en`` at 62.40, the rest from 264.96)
     - 0.96
   * - supply
     - ``VDD``, ``VSS``
     - 5 each
     - north and south
     - TopMetal2
     - 12 × 10
     - see Supply taps
     -

The north and south signal pins stay over the west strip, because the rows
under a lane's edge are too far from them for their port buffers.

Routing above the block
-----------------------

The block leaves no routing resource for the chip below TopMetal2. Each
lane's abstract obstructs Metal1 to TopMetal1 over the whole lane, the top
level routes its signals on Metal2 to TopMetal1 (51.3 mm of TopMetal1 signal
wire in run 61), and the top level's grid uses TopMetal1 and TopMetal2. The
outline must therefore be treated as a full obstruction from Metal1 to
TopMetal1.

On TopMetal2 the block carries its supply columns and the north and south
sides of its core ring, as listed in Top-level grid. The columns are 10 µm
wide and alternate between VSS and VDD every 37.8 µm (half the 75.6 µm pitch
of each rail), so neighbouring columns leave gaps of 27.8 µm. The gaps run
north to south over the whole core height, between the inner ring sides at
y = 28.24 and 2,330.48 µm. TopMetal2 is also free west of the first column
(x below 91.48 µm) and east of the last (x above 4,675.28 µm), between the
same ring sides. The ring sides span x = 6.24 to 4,711.20 µm (3.24 to
4,714.20 µm in the layouts with the wider ring spacing, below) and close
every gap at both ends, so no chip wire on TopMetal2 can cross the block. A chip
shape placed inside a gap would couple to the block's TopMetal1 signal wires
below it, which the block's extraction does not include, so any such use
needs the chip's own timing check across the block.

Power
-----

The block has one supply pair. ``VDD`` feeds the standard cells and both
supplies of every SRAM (``VDD!`` and ``VDDARRAY!``), and ``VSS`` is the
common ground. Timing is signed off at 1.08 V (slow, 125 °C), 1.20 V
(typical, 25 °C) and 1.32 V (fast, −40 °C), and power at the typical corner.

Peak power is that of the testbench run ``workload`` (all four lanes on a
dense-array swath with random die noise, one vector every two cycles),
189.15 mW at 1.20 V in run 68 (release 1.1). Of this, each lane contributes
the 43.05 mW of its own sign-off on the lane's testbench (runs 66 and 67),
172.2 mW in all, and the top level's cells and map SRAMs 17.0 mW. Each rail
therefore carries 157.6 mA at peak power and 197.0 mA at 1.25 times peak
power. Run 61, with the lane's power taken from the top-level testbench
(43.09 mW), gave 189.33 mW. The activity comes from a simulation
without cell delays, so glitch power is not included.

The chip must join its grid to all five taps of each rail on TopMetal2.
The static drop below was computed with an ideal supply at each tap shape,
so the chip's own drop up to the taps adds to it. The specification's limit
of 2% at 1.25 times peak power (1.6% at peak) is shared between the levels,
0.6% for a lane and 1.0% for the top level, both at peak power. The current
density limit is 0.7 × 0.5 of the technology LEF's DC limit, which is
5.6 mA/µm on TopMetal2 and 3.5 mA a cut on TopVia2. Each tap was planned for
a quarter of its rail, about 52 mA at 1.25 times a planning power of
200 mW.

Note that on both edges the VDD ring lies outside the VSS ring, and both
have their north and south sides on TopMetal2. A straight TopMetal2 feed
from the north or south die edge therefore reaches only the VDD taps. A VSS
tap must be fed along its ring side from the west or east, or from below
through TopVia2.

Top-level grid
~~~~~~~~~~~~~~

The top level's grid is built around the lanes' TopMetal1 straps, so that
every lane strap is part of a supply column over the full height of the
core. TopMetal1 straps and bridges in line with the lanes' straps join them
to the ring in the outer rows and to each other across the channels, each
bridge overlapping the lane's strap by 5 µm. A TopMetal2 column with TopVia2
arrays along its whole length lies over every TopMetal1 strap, in the strips
as well as over the lanes. The VSS columns join the inner ring's TopMetal2
sides. The VDD columns stop 4 µm short of the inner ring, and an 8 µm
TopMetal1 jumper under the VSS ring takes each one to the outer ring, with
two cut columns beside the grid's own at both ends. There are no east-west
TopMetal2 straps.

The table gives the layout of run 61. Positions are the centre lines of the
shapes, *k* = 0, 1, 2 and so on.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - direction
     - width (µm)
     - positions (µm)
     - extent
   * - TopMetal2
     - columns over every TopMetal1 strap
     - north to south
     - 10.0
     - VSS at x = 96.48 + 75.6 *k*, VDD at x = 134.28 + 75.6 *k*, 61 a rail, a column every 37.8
     - VSS from y = 18.24 to 2,340.48 (onto the inner ring), VDD from y = 32.24 to 2,326.48
   * - TopMetal2
     - ring, north and south sides
     - east to west
     - 10.0
     - VDD at y = 11.24 and 2,347.48, VSS at y = 23.24 and 2,335.48
     - whole die width
   * - TopMetal1
     - ring, west and east sides
     - north to south
     - 10.0
     - VDD at x = 11.24 and 4,706.20, VSS at x = 23.24 and 4,694.20
     - whole die height
   * - TopMetal1
     - straps over the strips
     - north to south
     - 2.2
     - as the columns, x = 96.48 to 285.48 (west strip) and 3,876.48 to 4,670.28 (east strip)
     - ring to ring
   * - TopMetal1
     - straps and bridges in line with the lanes' own
     - north to south
     - 2.2
     - as the columns, x = 323.28 to 3,838.68
     - from the ring to lane 3, across each channel, and from lane 0 to the ring
   * - TopMetal1
     - jumpers of the VDD columns
     - north to south
     - 8.0
     - under every VDD column
     - y = 6.24 to 48.36 and 2,310.36 to 2,352.48, from the outer ring under the inner ring onto the column
   * - TopMetal1
     - lanes' straps (supply pins of each lane)
     - north to south
     - 2.2
     - VSS at x = 323.28 + 75.6 *k*, VDD at x = 361.08 + 75.6 *k*, 47 a rail
     - the lane's height
   * - Metal5
     - straps over the map SRAMs
     - east to west
     - 2.2
     - 20.0 pitch
     - over each map SRAM
   * - Metal1
     - rails
     - east to west
     - 0.44
     - one per row, 3.78 pitch
     - every row

The grid of run 36 stopped its TopMetal1 straps at the lanes' halos and ran
its TopMetal2 straps east to west, so four of the five taps reached the
lanes' straps only through the ring and the Metal1 rails. The
specification (section Power) derives the new grid and its drop budget.

Ring spacing and the VDD taps after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released layouts put the VDD and VSS ring sides 2 µm apart. On
TopMetal2 they run the die's width side by side, 10 µm wide each, and the
kit asks 5.0 µm beside a line wider than 5.0 µm over a run of more than
50 µm (SG13G2 layout rules, TopMetal2, TM2.bR). The released top level
therefore breaks that rule along its north and south ring sides, centred at
(2,358.72, 17.24) and (2,358.72, 2,341.48) µm (design review X34). Layouts
built from commit bf180b5 on space the sides 5.0 µm apart. The VSS ring
and its taps stay where the tables give them. The VDD ring moves 3 µm
outward, on TopMetal2 to y = 3.24 to 13.24 and 2,345.48 to 2,355.48 µm and
on TopMetal1 to x = 3.24 to 13.24 and 4,704.20 to 4,714.20 µm, and so do
the VDD taps: the three south taps lie at y = 3.24 to 13.24 µm and the two
north taps at y = 2,345.48 to 2,355.48 µm, at the x spans of the table
below (grid stage of run 169). The VDD jumpers start 3 µm lower and end
3 µm higher. On the four-channel top of run 169, signed off in run 171,
the taps carry 12.3% to 25.4% of a rail at 1.25 times peak power, each at
most 0.606 of its limit, and the worst grid item is 0.816 of the derated
limit (own checks of run 172).

Supply taps
~~~~~~~~~~~

Each tap is a TopMetal2 pin of 12 µm along the edge on the 10 µm ring side.
The currents are those of the routed top level at 1.25 times the peak
workload, from ``scripts/check_em.py`` on sign-off's grid currents of run
61. The ratio is that of the worst grid item leaving the tap's node against
its derated limit.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - place
     - centre (µm)
     - pin (µm)
     - current at 1.25 × peak (mA)
     - share
     - ratio
   * - VDD
     - south
     - W/6
     - (786.24, 11.24)
     - x = 780.24 to 792.24, y = 6.24 to 16.24
     - 42.8
     - 21.7%
     - 0.400
   * - VDD
     - north
     - W/3
     - (1,572.48, 2,347.48)
     - x = 1,566.48 to 1,578.48, y = 2,342.48 to 2,352.48
     - 44.0
     - 22.3%
     - 0.602
   * - VDD
     - south
     - W/2
     - (2,358.72, 11.24)
     - x = 2,352.72 to 2,364.72, y = 6.24 to 16.24
     - 41.1
     - 20.8%
     - 0.374
   * - VDD
     - north
     - 2W/3
     - (3,144.96, 2,347.48)
     - x = 3,138.96 to 3,150.96, y = 2,342.48 to 2,352.48
     - 42.7
     - 21.7%
     - 0.425
   * - VDD
     - south
     - 5W/6
     - (3,931.20, 11.24)
     - x = 3,925.20 to 3,937.20, y = 6.24 to 16.24
     - 26.7
     - 13.5%
     - 0.316
   * - VSS
     - south
     - W/6
     - (786.24, 23.24)
     - x = 780.24 to 792.24, y = 18.24 to 28.24
     - 37.9
     - 19.2%
     - 0.378
   * - VSS
     - north
     - W/3
     - (1,572.48, 2,335.48)
     - x = 1,566.48 to 1,578.48, y = 2,330.48 to 2,340.48
     - 48.0
     - 24.3%
     - 0.429
   * - VSS
     - south
     - W/2
     - (2,358.72, 23.24)
     - x = 2,352.72 to 2,364.72, y = 18.24 to 28.24
     - 36.8
     - 18.7%
     - 0.327
   * - VSS
     - north
     - 2W/3
     - (3,144.96, 2,335.48)
     - x = 3,138.96 to 3,150.96, y = 2,330.48 to 2,340.48
     - 50.1
     - 25.4%
     - 0.492
   * - VSS
     - south
     - 5W/6
     - (3,931.20, 23.24)
     - x = 3,925.20 to 3,937.20, y = 18.24 to 28.24
     - 24.4
     - 12.4%
     - 0.252

The taps of a rail sum to 197.2 mA in run 61, and to 197.0 mA with release
1.1's power (own checks of run 70, worst item 0.753 of its limit as in run
61). Every tap stays under the 52 mA that it
was planned for, and the worst item at any tap is a TopVia2 cut at 0.602 of
its limit. The estimate at placement (``make grid-top`` on run 45) gave
11.2% to 23.7% a tap.

Static drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - static drop at peak power, VDD, worst
     - 0.65% (7.77 mV) in the west strip at (46.32, 1,182.63) µm
     - 1.0%
     - 61
   * - static drop at peak power, VDD, average
     - 4.32 mV (0.36%)
     -
     - 61
   * - static drop at peak power, VSS, worst
     - 0.56% (6.69 mV) in the west strip at (277.64, 1,103.55) µm
     - 1.0%
     - 61
   * - static drop at peak power, VSS, average
     - 3.73 mV (0.31%)
     -
     - 61
   * - static drop inside a lane
     - 0.13% (1.61 mV)
     - 0.6%
     - 61
   * - current density at 1.25 × peak, top level, routed
     - 0 of 558,911 grid wires and vias over, worst 0.753 of the limit
     - ratio 1.0
     - ``scripts/check_em.py`` on 61
   * - current density at 1.25 × peak, lane
     - worst 0.788 of the limit (VSS Metal1)
     - ratio 1.0
     - ``scripts/check_em.py`` on 61

The worst drop of both rails lies in the west strip, at the clock buffers
``clk_arm_north_buffer`` (VDD) and
``clk_top_gates_buffer_delay_pass1_3_buffer`` (VSS). On the grid of run 36
the drop was 4.42% on VDD and 3.72% on VSS (run 39).

Clocks
------

The block has three clock pins. The clocks are asynchronous to each other,
so the chip needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - in ``func`` and ``mbist``
     - in ``shift``
     - domain
   * - ``clk``
     - west edge, Metal3
     - 118 MHz (8.474 ns)
     - 25 MHz (40 ns)
     - data path, lanes, scale map, registers, MBIST engines
   * - ``cfg_clk``
     - north edge, Metal2
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - requester side of the register port
   * - ``tck``
     - north edge, Metal2
     - 10 MHz (100 ns)
     - 10 MHz, no chain
     - JTAG TAP

Insertion delay
~~~~~~~~~~~~~~~

The block contains its own clock trees. ``clk`` enters a ``sg13g2_buf_16``
placed 10 µm inside the core at the pin's height, which drives a
double-width trunk north and south along the west strip and east along the
channels between lanes 0 and 1 and between lanes 2 and 3 to the four lane
clock pins. The top level's own
branches are balanced to the lanes' registers, with the result registers
kept 0.35 ns earlier so that they meet their output budget.

The figures below are arrivals at register clock pins, counted from the
clock pin, as the mean of early and late arrival with 5% derates and a
``sg13g2_buf_2`` driving the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow, 1.08 V, 125 °C (ns)
     - typical, 1.20 V, 25 °C (ns)
     - fast, 1.32 V, −40 °C (ns)
     - run
   * - ``clk``
     - top level (1,280)
     - 2.797 to 3.275, mean 3.111
     - 1.813 to 2.133, mean 1.968
     - 1.245 to 1.491, mean 1.335
     - 61
   * - ``clk``
     - lanes (4 × 7,099)
     - 2.959 to 3.446, mean 3.197 to 3.201
     - 1.905 to 2.208, mean 2.042 to 2.045
     - 1.302 to 1.518, mean 1.393 to 1.395
     - 61
   * - ``cfg_clk``
     - top level
     - mean 0.417
     - mean 0.266
     - mean 0.176
     - 61
   * - ``tck``
     - TAP
     - mean 0.746
     - mean 0.469
     - mean 0.308
     - 61

The ``clk`` figures at the slow and fast corners come from
``scripts/flat_timing.py`` in the own checks of run 61, and those at the
typical corner from ``scripts/clock_report.tcl`` on the same netlists with
the typical Liberty and parasitics. The means of ``cfg_clk`` and ``tck`` are
sign-off's own figures. Over every ``clk`` sink of the block, the 32 SRAM
clock pins included, the spread is 0.662 ns at the slow corner, 0.395 ns at
the typical and 0.295 ns at the fast corner.

The lane's own sign-off counts from the lane's ``clk`` pin, where its
registers' mean arrival is 2.854, 1.777 and 1.170 ns at the slow, typical
and fast corners (run 61). The top level's trunk therefore adds about 0.35,
0.27 and 0.22 ns before the lane pin.

What the chip supplies
~~~~~~~~~~~~~~~~~~~~~~

Every port budget of the block counts from the clock's edge at the block's
own clock pin, and the block's internal insertion delay lies inside those
budgets. The chip's tree must therefore treat each clock pin as an ordinary
sink with no insertion delay of its own, and deliver the edge to it at the
same time as to the chip's registers that drive the block's inputs and take
its outputs. Any skew between them comes out of the budgets in Port timing.

The constraints drive every clock pin from a ``sg13g2_buf_2``, so the
chip's driver must give a transition at the pin no slower than that cell
would. The ``clk`` pin loads the chip with 28.2 fF at the slow corner,
9.5 fF of wire and 18.6 fF of the root buffer's input
(``scripts/check_trunk.py`` on run 61). The constraints take a 50% duty
cycle and reserve 0.25 ns for setup and 0.05 ns for hold as clock
uncertainty on every clock, which the chip's jitter must fit within. In mode
``shift`` the tester's clock reaches ``clk`` and ``cfg_clk`` at 25 MHz
through the chip's tree.

Port timing
-----------

The budgets are the specification's port limits as the constraints state
them. An input figure is the latest time after the clock's edge at the pin
at which the chip may present the input. An output figure is the time that
the chip's path from the pin to its capturing register takes before the
next edge, so the block makes its output valid by the period less that
figure and the 0.25 ns uncertainty after the edge (4.824 ns for ``res_*`` at
118 MHz). With a minimum of 0 the chip may change an input from the pin
edge on, and must not rely on an output holding beyond the pin edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input
     - output
     - minimum
   * - ``dv_*``
     - ``clk``
     - ``func``, ``mbist``
     - 3.8 ns
     -
     - 0
   * - ``res_*``
     - ``clk``
     - ``func``, ``mbist``
     -
     - 3.4 ns
     - 0
   * - ``dv_*``, ``res_*``
     - ``clk``
     - ``shift``
     - 16 ns
     - 16 ns
     - 0
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - every mode
     - 16 ns
     - 16 ns
     - 0
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - every mode
     - 40 ns
     - 40 ns
     - 0
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - every mode
     - 40% of the period (16 ns in ``shift``)
     - 40% of the period
     - 0
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``cfg_clk``
     - every mode
     - 16 ns
     - 16 ns
     - 0

Every input is driven by a ``sg13g2_buf_2`` and every output loaded with
20 fF in the sign-off runs. A weaker driver or a heavier load is outside
what was checked. ``rst_n``, ``cfg_rst_n`` and ``trst_n`` are asynchronous
and have no budget. ``test_mode`` is held constant in each mode, so its own
switching is not timed. ``scan_en`` is held at 0 in ``func`` and ``mbist``
and is timed in ``shift`` with 40% of the 40 ns cycle against ``clk``.

In run 61 the constraints match the port limits (34 of 34 items of
sign-off's constraint check), and every path meets them in every mode at
all three corners (60 of 60 slack items). The least output setup slack is
+0.791 ns on ``res_reference[0]`` at the slow corner, and the clock skew
among the 184 ``clk`` port registers is 0.313 ns against sign-off's
0.5 ns.

Resets
------

The three resets are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in every domain that it clears,
so a domain leaves reset on the second rising edge of its clock after the
pin rises, and the third rising edge is the first at which it takes an
input. For ``clk``, a vector sampled by the second edge is ignored. Each end
of a handshake between two clocks is cleared by the reset of either domain,
except the ``clk`` side of the register port, which ``cfg_rst_n`` does not
reach. A ``cfg_rst_n`` drops the request instead, and the ``clk`` side ends
the transfer when it sees the drop, so a register write is performed in full
or not at all. The resets may be asserted alone or together and released in
any order.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - alone, it clears
     - minimum length
   * - ``rst_n``
     - ``clk``
     - the data path and slot counter, the lanes, the registers, the MBIST engines, both ends of the register port and the TAP's MBIST control register
     - 300 ns (three ``tck`` cycles)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the ``cfg_clk`` side of the register port
     - 120 ns (three ``cfg_clk`` cycles)
   * - ``trst_n``
     - ``tck``
     - the TAP and its MBIST control register, the MBIST start and mode synchronizers, and the engines' done and fail state
     - 300 ns (three ``tck`` cycles)

Each minimum length covers three cycles of the slowest clock of every
handshake that the reset clears. The testbench run ``resets`` applies each
reset at its minimum length with all clocks running, alone, all together
from a random state, and in each cycle of a register transfer and of an
MBIST start.

After ``rst_n`` the vectors in flight are lost, ``res_valid`` stays low
until the first new result, and the slot phase is taken again from the
first valid vector. The scale map, the tile buffers and the tag store's data
are not reset. The first vector of every column after reset must therefore
carry the first-line tag (``dv_tag[0]``), or that column's scale is undefined
until the running average has settled. After ``trst_n`` the TAP stays in
Test-Logic-Reset until the second rising edge of ``tck``, so ``tms`` must be
held high for at least two ``tck`` cycles after the release.

With ``test_mode`` high the synchronizers are bypassed and every reset acts
straight from its pin, so the tester holds the resets inactive while the
chains shift.

Register port
-------------

The register port is synchronous to ``cfg_clk`` at the pins, so the chip's
requester must run on the same clock. A transfer is a four-phase
handshake:

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``, and holds all four stable.
2. The block carries the request into ``clk``, performs the access there and
   returns the acknowledge, so ``cfg_ack`` rises from a ``cfg_clk`` register.
   For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. After a
   write it is zero.
3. The requester drops ``cfg_req``, and ``cfg_ack`` falls once the ``clk``
   side has seen the drop.
4. A new request may start once ``cfg_ack`` is low.

A transfer takes about ten ``cfg_clk`` cycles: ``cfg_ack`` rises five
cycles after ``cfg_req`` rises and falls five cycles after it falls. A write
takes effect in
``clk``, and in all four lanes, before ``cfg_ack`` rises. Every address is
acknowledged, and an address without a register reads 0. ``cfg_ack`` stays
low while either side of the port is in reset, and a request still held
high when both sides are out of reset is carried out then and acknowledged. The register map and the
outcome of a reset during a transfer are given in the interface document,
sections Registers and Where requests meet. The scale settings and the
weight table should be written only while ``STATUS.BUSY`` is clear, because
the results of vectors in flight during such a write are undefined.

Latency for the detector
------------------------

The detector delays its raw stream by the block's latency, which is exactly
2,104 cycles of ``clk``. If rising edge *k* of ``clk`` at the pin samples a
die vector that the block accepts, the block's output register is loaded by
edge *k* + 2,103, and ``res_valid`` and the result of that vector are
sampled by the detector's register at edge *k* + 2,104. At 118 MHz this is
17.83 µs.

The count is the same for every accepted vector. The top level deals the
stream in slots of two cycles to the four lanes in turn, valid or not, and
every stage of the pipeline has a fixed length, with no stall and no
backpressure. The slot phase is taken from the first valid vector after
``rst_n``, and a valid vector in the second cycle of a slot (an odd number
of cycles after that first vector) is dropped, gives no result and is
counted in ``SLOT_DROPS``. The sender must therefore present valid vectors
at even distances from the first one, at most one every two cycles, and the
detector sees no result for a dropped vector.

Nothing at run time changes the count. Gaps in ``dv_valid``, register
writes, the weight table, the tags, the columns and a meeting of a read and
a write on one map word all leave it as it is, and gaps in ``dv_valid``
reappear in ``res_valid`` at the same distances. ``rst_n`` loses the vectors
in flight without changing the count of later ones. Around the BIST mode
the results are undefined for the time that the interface document gives
(section JTAG instructions).

The count is fixed at build time by ``MAC_CHANNELS`` in ``sondrio_pkg``.
The block is built with 4 or 8 channels, and ``ID`` bits 7 to 0 read that
number. The specification gives 1,075 cycles for 8 channels, against a
budget of 1,100, and 2,104 for 4 channels, against 2,200.

.. list-table::
   :header-rows: 1

   * - measurement
     - design
     - stream
     - result
     - run
   * - testbench run ``workload``, in sign-off's gate-level check
     - final netlist of the top level, lanes as RTL
     - 4,096 vectors at one every two cycles, each result compared in its cycle, from three random starts and from all ones
     - ``FIGURE latency_cycles 2104`` at every start
     - 61
   * - lane testbench run ``workload``, in sign-off's gate-level check
     - final netlist of the lane, alone at its ports
     - lane 0's 1,024 vectors of the top's workload, one every eight cycles, each result compared in its cycle, from three random starts and from all ones
     - ``FIGURE latency_cycles 2100`` from the ``pix_`` ports at every start, two cycles less than the block's
     - 66 and 67
   * - ``scripts/latency_count.py``
     - RTL, in Icarus
     - 273 valid vectors in eight bursts with gaps, the first in an odd cycle after reset, 40 of them in the second cycle of a slot
     - 2,104 cycles for every one of the 233 accepted vectors, no result for the 40 dropped ones, every result in pixel order
     - own checks of run 61
   * - sign-off goal ``latency_at_channels`` (latency × channels / 8)
     -
     -
     - 1,052 against 1,100
     - 61

The testbench counts from the edge that samples ``dv_valid`` to the edge
that samples ``res_valid``, and a run fails if any result is out of its
cycle or ``res_valid`` rises without a result due.
``scripts/latency_count.py`` puts each vector's identity in all eight
samples, so that the reference of each result names its vector, and counts
the cycles between the two edges for each pair. On netlists it gives every
flip-flop 0.1 ns from clock to output by SDF, since with the kit's
zero-delay cell models a register behind a deeper branch of the clock tree
takes its input a cycle early, and it runs the RTL on the same stream and
requires the same latency. The four-state simulation of the netlists does
the same with its flip-flops.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST mode bit
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 118 MHz, ``cfg_clk`` 25 MHz, ``tck`` 10 MHz
   * - ``shift``
     - 1
     - free, timed as an input
     - free
     - ``clk`` and ``cfg_clk`` 25 MHz
   * - ``mbist``
     - 0
     - 0
     - 1
     - as ``func``

The BIST mode bit is bit 1 of the JTAG register ``MBIST_CTRL``. Sign-off
times these three modes. Because ``scan_en`` is free in ``shift``, that mode
also times a capture cycle with ``test_mode`` high at the 40 ns cycle. Such a
cycle is not simulated, and the project has no ATPG pattern set.

Scan chains
~~~~~~~~~~~

Scan is full and mux-D, one clock domain to a chain. In ``shift`` every
scan flip-flop takes its scan input, the clock gates (``sg13g2_slgcp_1``)
are held open by ``scan_en``, and ``test_mode`` bypasses the reset
synchronizers. Each ``scan_out`` port is gated with ``scan_en`` beside the
pin, so it is 0 whenever ``scan_en`` is low. The 97 flip-flops of the TAP
and its reset synchronizer are on no chain, because they hold the test
setup.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
     - flip-flops a chain
   * - 5\ *n* to 5\ *n* + 4, *n* = 0 to 3
     - the five chains of lane *n*
     - ``clk``
     - 1,419 on bit 5\ *n*, 1,420 on the others
   * - 20
     - top level
     - ``clk``
     - 1,280
   * - 21
     - top level
     - ``cfg_clk``
     - 54

The 22 chains hold 29,730 flip-flops. ``scripts/scan_shift.py`` shifted
through every chain of both levels' final netlists of run 61 at 40 ns a
cycle for 4,268 cycles, and every chain passed. The
testbench runs keep ``test_mode`` low, so the reset bypass is simulated only
in that flush, which holds the resets low for its first two cycles.

Memory test through JTAG
~~~~~~~~~~~~~~~~~~~~~~~~

Five March C− engines, one in each lane for its three tile-buffer SRAMs and
one at the top level for the four map SRAMs, test all 16 macros in parallel,
first through port A and then through port B. They run at ``clk`` and are
controlled through the TAP. The TAP has a 4-bit instruction register, which
captures 0001 and resets to ``IDCODE``. Data registers shift least
significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x15D0F001 (version 1, part 0x5D0F, manufacturer field 0)
   * - 1000
     - ``MBIST_CTRL``
     - 2 bits, bit 0 start, bit 1 BIST mode
   * - 1001
     - ``MBIST_STATUS``
     - 18 bits, read only, bit 0 done, bit 1 any fail, bits 2 to 17 the fail bit of each macro
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

An instruction not listed selects ``BYPASS``. ``tdo`` changes on the falling
edge of ``tck`` and is driven at all times, 0 outside Shift-IR and Shift-DR,
so it cannot share a wire with the ``tdo`` of another TAP.

A memory test runs as follows:

1. Reset the TAP by holding ``trst_n`` low for at least 300 ns, then hold
   ``tms`` high for at least two ``tck`` cycles after the release.
2. Load the instruction ``MBIST_CTRL`` and shift the value 2 (mode 1,
   start 0) into its data register, bit 0 first.
3. Shift the value 3 (mode 1, start 1) into ``MBIST_CTRL``. The engines
   start on the rising edge of start while the mode bit is already high in
   ``clk``, which is why the two writes are needed.
4. Wait at least 20 × 512 ``clk`` cycles and a few more for the pipeline,
   about 87 µs at 118 MHz.
5. Load the instruction ``MBIST_STATUS`` and shift out its 18 bits until
   bit 0 (done) is 1.
6. Shift the value 0 into ``MBIST_CTRL``, or take the TAP through
   Test-Logic-Reset, to return to ``func``.

A passing test reads ``MBIST_STATUS`` as 1 (done set, every fail bit clear).
Bit 2 + 3\ *n* + *m* marks SRAM *m* (0 to 2, west to east) of lane *n*, and
bit 14 + *b* map bank *b*. ``MBIST_STATUS`` reads 0 before a test and after
``trst_n`` or ``rst_n``. Results of vectors around the BIST mode are
undefined, as given in the interface document (section JTAG instructions).
The test leaves its own data in the map, so the next swath
must begin with first-line vectors, as after reset.

The testbench runs ``mbist`` and ``jtag`` pass on the final netlists of both
levels from four starts (run 61). They run the test through the TAP,
again after ``trst_n`` alone, then apply ``rst_n`` alone, and read
``IDCODE``, Capture-IR, ``BYPASS`` and an unlisted instruction. The
four-state simulation of the final netlists reads ``IDCODE`` 0x15D0F001 and
``MBIST_STATUS`` 0 after reset (own checks of run 61). The
testbench's macro model wraps the kit's and can hold a read data bit of a
chosen macro stuck. Run ``mbist`` then reads ``MBIST_STATUS`` 0x00007 with a
lane 0 tile-buffer macro stuck, 0x10003 with map bank 2 stuck and 0x3FFFF
with every macro stuck, and 0x00001 after each fault is released, on the
RTL and on both levels' final netlists (run 61, first shown in run 48). At
the lane's own ports ``bist_fail`` reads 001 with macro 0 stuck and 111
with every macro stuck, on the RTL and on the lane's final netlist (runs 66
and 67).

Margins and checks left out
---------------------------

Both levels print SIGNOFF PASS and meet the release bars (lane runs 66 and
67, top level run 68, release 1.1), and the pending list is empty. The
items below are met or left out with a reason.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
     - state
   * - hold at the fast corner, top level
     - +0.028 ns
     - 0
     - 61
     - met; the map address path of ``place2380`` through the buffer of ``7_eco``
   * - stricter antenna deck on the GDS of run 58, which run 61 streamed again byte for byte
     - one gate inside lane 3 at 200.4
     - 200 (220 may stand)
     - 58
     - sign-off's antenna check passes both levels
   * - the kit's extra DRC rules at the top level
     - not run
     -
     - 61
     - left out for a design over 10,000 cells, as at a release. The lane passes all rules (run 61)
   * - TopMetal2 space beside a wide line (TM2.bR) at the top level
     - 2 µm between the ring sides over the die's width
     - 5.0 µm
     - 168 (the grid stage at 2 µm on the same die)
     - missed in the released layout, which sign-off's drc check does not show; met in layouts from commit bf180b5 on (section Ring spacing and the VDD taps after release 1.1)

The top level's mutants pass at 27 of 30 (run 68) and the lane's at 29 of
30 by its own testbench (runs 66 and 67). Slew at every map macro
input stays under 0.565 ns on the flow's extraction (0.411 ns worst,
``make pins-top`` on the database of run 58, which run 61 built again byte
for byte, ``runs/reports/map_pins_run58.txt``) and reads 0.427 ns at
sign-off in run 61.

Eight-channel build
-------------------

The eight-channel build is release 2.0, the block's faster speed grade. It
accepts a die vector in every cycle of ``clk`` and returns each result
exactly 1,075 cycles later, on the ports, clocks, resets, modes, registers
and JTAG of release 1.1. The figures below are measured on the release
layouts: the lane's GDS (SHA-256 ``b59638c9…``, release run 103) and the
top level's (``41bd2133…``, release run 104). Figures marked flat were
timed with both levels' netlists, each lane's parasitics under its
instance and sign-off's extraction of each corner, which takes the rules'
capacitance 1.12 times at the slow corner and 0.88 times at the fast, one
corner a session, with 5% early and late derates. Unless a row says
otherwise they come from the project's own scripts in run 109.

Outline
~~~~~~~

The die is the rectangle from (0, 0) to (5,019.84, 2,509.92) µm, twice as
wide as it is tall, with its origin at the south-west corner. The core is
inset by 49.44 µm on the west and east and by 49.14 µm on the south and
north. The lanes are stacked north to south with channels of 37.80 µm, and
the west strip runs from the core edge to the lanes' west edge at
x = 325.04 µm.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (µm)
     - orientation
     - size (µm)
   * - ``u_lane0``
     - (325.04, 1,882.44)
     - R0
     - 3,801.12 × 567.00
   * - ``u_lane1``
     - (325.04, 1,277.64)
     - MX
     - 3,801.12 × 567.00
   * - ``u_lane2``
     - (325.04, 672.84)
     - R0
     - 3,801.12 × 567.00
   * - ``u_lane3``
     - (325.04, 68.04)
     - MX
     - 3,801.12 × 567.00
   * - map banks 0 and 1
     - (4,225.04, 2,241.01) and (4,225.04, 1,941.24)
     - R0 and MX
     - 685.49 × 219.77
   * - map banks 2 and 3
     - (4,225.04, 348.91) and (4,225.04, 49.14)
     - R0 and MX
     - 685.49 × 219.77

Pins
~~~~

Every signal pin lies on the edge that the specification gives it, with the
layers and shapes of release 1.1: Metal3 on the west and east edges, Metal2
on the north and south edges, 0.20 µm along the edge and 0.72 µm deep, and
``clk`` 0.30 by 1.00 µm. There are 115 pins on the west edge, 73 on the
east, 90 on the north and 46 on the south, as in release 1.1. The north and
south signal pins stay over the west strip.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and layer
     - span along the edge (µm)
     - least pitch (µm)
     - release 1.1 span (µm)
   * - ``clk``
     - 1
     - west, Metal3
     - y = 1,254.96, the middle of the edge
     -
     - y = 1,179.36
   * - ``rst_n``
     - 1
     - west, Metal3
     - y = 1,265.04
     -
     - y = 1,178.52
   * - die vectors
     - 113
     - west, Metal3
     - y = 851.76 to 1,383.48, and the unread ``dv_tag[3:2]`` at 2,507.40 and 2,508.24
     - 0.84
     - y = 418.32 to 1,867.32
   * - results
     - 73
     - east, Metal3
     - y = 782.88 to 1,690.92
     - 0.84
     - y = 717.36 to 1,661.52
   * - register port, with ``cfg_clk`` and ``cfg_rst_n``
     - 85
     - north, Metal2
     - x = 205.44 to 324.48
     - 0.96
     - x = 111.36 to 305.28
   * - JTAG (``tck``, ``trst_n``, ``tdi``, ``tms``, ``tdo`` in that order)
     - 5
     - north, Metal2
     - x = 104.64 to 108.48
     - 0.96
     - x = 86.40 to 90.24
   * - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 46
     - south, Metal2
     - x = 1.92 to 324.48 (``scan_in[20]`` and ``scan_in[21]`` at 1.92 and 2.88, ``scan_en`` at 85.44, the rest from 284.16)
     - 0.96
     - x = 1.92 to 305.28
   * - supply (``VDD``, ``VSS``)
     - 5 each
     - north and south, TopMetal2
     - see Grid, taps, drop and power
     -
     - 12 µm pins, now 20 µm

The positions are those of the PINS section of the top level's final DEF
(run 104), and the hand-off LEF (run 107) carries the same pins with their
antenna areas.

Clock arrivals
~~~~~~~~~~~~~~

``clk`` enters the trunk's root buffer (``clk_trunk_root_buffer``, a
``sg13g2_buf_16``) beside the pin. The trunk's arms run east in the channels
between lanes 0 and 1 and between lanes 2 and 3 to the four lane clock pins,
which receive the edge within 3 ps of each other. The top level's own
branches are balanced to the lanes' registers, with the result registers
kept earlier so that they meet their output budget.

The figures are arrivals at register clock pins, counted from the edge at
the block's ``clk`` pin, as the mean of early and late arrival, flat, in
mode ``func`` with a ``sg13g2_buf_2`` driving the pin
(``scripts/port_clock_report.py``). The spread is the skew among the
registers of a row. A lane's port registers are those that capture from its
``pix_`` inputs and those that launch onto its ``out_`` results. The four
lanes agree within 3 ps in every row.

.. list-table::
   :header-rows: 1

   * - clock pins
     - slow, 1.08 V, 125 °C (ns)
     - typical, 1.20 V, 25 °C (ns)
     - fast, 1.32 V, −40 °C (ns)
   * - top-level registers (1,257)
     - 2.926 to 3.422, mean 3.250, spread 0.497
     - 1.867 to 2.170, mean 2.053, spread 0.303
     - 1.277 to 1.494, mean 1.391, spread 0.217
   * - each lane's ``clk`` pin
     - 0.750 to 0.753
     - 0.497 to 0.499
     - 0.350 to 0.352
   * - each lane's registers (4 × 8,123)
     - 3.122 to 3.671, means 3.328 to 3.330, spread 0.547
     - 2.012 to 2.338, means 2.127 to 2.130, spread 0.324
     - 1.376 to 1.602, means 1.452 to 1.454, spread 0.224
   * - each lane's input port registers (4 × 112)
     - 3.346 to 3.638, means 3.477 to 3.480, spread 0.290
     - 2.131 to 2.321, means 2.210 to 2.212, spread 0.188
     - 1.457 to 1.588, means 1.503 to 1.505, spread 0.128
   * - each lane's result port registers (4 × 102)
     - 3.303 to 3.373, means 3.335 to 3.338, spread 0.068
     - 2.101 to 2.141, means 2.118 to 2.120, spread 0.038
     - 1.437 to 1.460, means 1.446 to 1.447, spread 0.021
   * - every register of the block (33,749)
     - 2.926 to 3.671, spread 0.745
     - 1.867 to 2.338, spread 0.471
     - 1.277 to 1.602, spread 0.324

The timer gives no arrival at a lane's pin inside the flat netlist, so the
lane pin row is the arrival at the lane's first clock buffer less the 4 ps
of lane wire before it. Sign-off's means for the top level's ``clk``
registers equal the flat ones, and its skew among the 184 ``clk`` port
registers of the top level is 0.325, 0.186 and 0.114 ns at the slow,
typical and fast corners, against 0.5 ns (run 104). ``cfg_clk`` reaches its
registers at a mean of 0.457, 0.295 and 0.199 ns and ``tck`` at 0.710,
0.443 and 0.287 ns (sign-off's figures, run 104).

Inside a lane the edge takes 2.578, 1.630 and 1.102 ns on average from the
lane's ``clk`` pin to its registers at the slow, typical and fast corners.
The lane's Liberty views carry 2.501, 1.588 and 1.081 ns, because they are
written with an ideal edge at the pin, while the trunk delivers the edge
with a transition of 173 ps at the slow corner. The lanes' registers
therefore arrive 0.076, 0.042 and 0.022 ns later than the views say. Flat
timing takes this in and is met (run 108). The lane's own sign-off counts a
mean of 3.076, 1.908 and 1.255 ns from the lane's pin (run 103), because its
constraints drive the pin from a ``sg13g2_buf_2`` into the lane's 184 fF
clock input.

What the chip supplies
~~~~~~~~~~~~~~~~~~~~~~

As in release 1.1, every port budget counts from the clock's edge at the
block's own pin, so the chip must deliver ``clk``, ``cfg_clk`` and ``tck``
to the pins as ordinary sinks with no insertion delay of their own.

.. list-table::
   :header-rows: 1

   * - corner
     - root buffer input (fF)
     - wire (fF)
     - ``clk`` pin load (fF)
     - transition at the pin from a ``sg13g2_buf_2``, rise and fall (ps)
   * - slow
     - 15.6 to 16.2
     - 14.00
     - 29.6 to 30.2
     - 109 and 93
   * - typical
     - 16.8 to 17.3
     - 12.50
     - 29.3 to 29.8
     - 69 and 56
   * - fast
     - 18.2 to 18.6
     - 11.00
     - 29.2 to 29.6
     - 45 and 38

The pin capacitance is the Liberty figure of each corner, whose range
covers a rising and a falling input, and the wire is that of sign-off's
extraction at the corner (``scripts/port_timing.py``, run 109). The constraints set no input transition and no
source latency, so the transitions above are those that timing assumed. The
chip's driver must give a transition no slower than these. The constraints
take a 50% duty cycle and reserve 0.25 ns for setup and 0.05 ns for hold as
clock uncertainty on every clock.

Port timing
~~~~~~~~~~~

The budgets are those of release 1.1 (section Port timing), and sign-off's
constraint check holds them in every mode (run 104). The table gives the
least slack of each port group, flat, with each mode's constraints
(``scripts/port_timing.py``, run 109, which gives the typical corner too).
Modes ``func`` and ``mbist`` give the same figures to 0.1 ps, and every
slack is positive.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` and ``mbist``, setup, slow / fast (ns)
     - ``func`` and ``mbist``, hold, slow / fast (ns)
     - ``shift``, setup, slow / fast (ns)
     - ``shift``, hold, slow / fast (ns)
   * - ``dv_*``
     - +1.628 / +3.340
     - +0.582 / +0.182
     - +20.954 / +22.666
     - +0.582 / +0.182
   * - ``res_*``
     - +0.493 / +3.024
     - +3.524 / +1.473
     - +19.419 / +21.950
     - +3.524 / +1.473
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - +20.724 / +22.526
     - +0.518 / +0.172
     - as ``func``
     - as ``func``
   * - ``cfg_ack``, ``cfg_rdata``
     - +22.351 / +23.174
     - +0.916 / +0.353
     - as ``func``
     - as ``func``
   * - ``tms``, ``tdi``
     - +58.191 / +59.158
     - +0.627 / +0.206
     - as ``func``
     - as ``func``
   * - ``tdo``
     - +8.095 / +9.110
     - +51.400 / +50.514
     - as ``func``
     - as ``func``
   * - ``scan_in``
     - +0.289 / +3.219
     - +0.908 / +0.269
     - +19.205 / +22.134
     - +0.908 / +0.269
   * - ``scan_out``
     - held at 0 by ``scan_en``
     - held at 0 by ``scan_en``
     - +16.742 / +20.843
     - +1.788 / +0.714
   * - ``rst_n``, ``cfg_rst_n``, ``trst_n`` (bound of 8.474 ns from the pin)
     - +7.534 / +8.130
     - not timed
     - +0.452 / +5.403
     - not timed

The least output setup slack, +0.493 ns on ``res_weight[34]`` at the slow
corner, makes the results valid 4.331 ns after the ``clk`` edge at the pin.
Sign-off's figures on the lane's views (run 104) are the same for every
group that ends at the top level's registers. The scan inputs go into the
lanes' chains, where sign-off reads +0.696 ns at the slow corner on the
views against +0.289 ns flat (``scan_in[9]`` into lane 1), because the
views leave out the derates on the lane's own paths. In ``shift`` the
resets reach every lane register straight from the pins through the bypass
of ``test_mode``, with 0.452 ns to spare within their bound at the slow
corner.

Hold at the die-vector inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die-vector inputs are constrained from the ``clk`` pin with a minimum
input delay of zero, while their first registers (``u_stream_in.in_*``) see
the clock only after the top level's balanced tree, 1.45 to 1.52 ns after
the pin at the fast corner. Without delay cells the inputs would have to
stay stable for up to 1.42 ns after the ``clk`` edge at the pin. The flow
puts eight delay cells in front of each of the 110 connected data inputs
and six in front of ``dv_valid``, 886 cells and 14,468 µm² in all
(``dv_tag[3:2]`` are reserved and reach no register). With them the inputs
need no hold at the pin, and data that changes at the ``clk`` edge meets
hold with 0.182 to 0.604 ns to spare at the fast corner, the least on
``dv_valid``. The 3.8 ns input budget keeps 1.628 ns of setup slack at the
slow corner.

.. list-table::
   :header-rows: 1

   * - corner
     - clock at the input registers (ns)
     - hold needed at the pin without delay cells (ns)
     - hold slack at the pin with them (ns)
   * - fast
     - 1.446 to 1.524
     - 1.321 to 1.422
     - +0.182 to +0.604
   * - typical
     - 2.143 to 2.241
     - 1.922 to 2.061
     - +0.318 to +0.937
   * - slow
     - 3.425 to 3.550
     - 3.017 to 3.216
     - +0.582 to +1.581

The figures come from ``scripts/port_hold.py``, which takes the worst hold
path from each input pin and gives the capture clock's arrival, the slack,
and the time after the edge until which the input must be held at the pin,
with and without the delay cells on the path. On release 1.1's layouts the
same script finds seven to nine delay cells a pin and +0.497 to +0.851 ns of
hold slack at the fast corner.

Grid, taps, drop and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grids follow the scheme of release 1.1 (sections Top-level grid and
Supply taps) at the larger outline. A lane carries TopMetal1 strap pairs
every 37.8 µm and its own supply pins on TopMetal1, and the top level joins
every lane strap across the lane's north and south edges into supply
columns over the full core height, under TopMetal2. Each rail has five
taps, three on the south edge and two on the north, each a TopMetal2 pin
20 µm along the edge.

Release 2.0's layout puts its 20 µm ring sides 2 µm apart, which breaks the
kit's TopMetal2 wide-line space (TM2.bR; section Ring spacing and the VDD
taps after release 1.1, design review X34). The eight-channel top's grid
stage now spaces them 5 µm apart. On the resized outline of commit bf180b5
the VDD ring's TopMetal2 sides, and the VDD taps on them, lie at y = 2.14
to 22.14 and 2,514.24 to 2,534.24 µm, and the VSS sides and taps at
y = 27.14 to 47.14 and 2,489.24 to 2,509.24 µm (grid stage of run 168). No
eight-channel layout on that grid has been built to the end.

Peak power is that of the testbench run ``workload``, one vector every
cycle on all four lanes, at 1.20 V and 25 °C. The top level's sign-off
counts each lane copy once, at the 66.702 mW of the lane's own sign-off
run, which the lane's Liberty does not carry.

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top level and block
     - limit
     - run
   * - power at peak
     - 66.70 mW
     - 284.91 mW for the block, of which 18.10 mW the top level's cells and map SRAMs
     -
     - 103, 104
   * - current a rail at peak and at 1.25 times peak
     - 55.6 mA and 69.5 mA
     - 237.4 mA and 296.8 mA
     -
     - 103, 104
   * - static drop at peak, VDD, worst
     - 0.061% (0.74 mV)
     - 0.427% (5.13 mV) at the west strip's clock gate buffers, (299.5, 1,511.5) µm
     - 0.6% lane, 1.0% top level
     - 103, 104
   * - static drop at peak, VSS, worst
     - 0.080% (0.96 mV)
     - 0.507% (6.09 mV) at ``clk_top_gates_buffer``, (301.4, 1,326.5) µm
     - 0.6% lane, 1.0% top level
     - 103, 104
   * - drop of both levels together at peak and at 1.25 times peak
     -
     - 0.59% and 0.73% (VSS)
     - 1.6% and 2%
     - 103, 104
   * - current density at 1.25 times peak, worst item
     - 0.617 of the limit (Metal1)
     - 0.606 of the limit (VSS Metal1 in the west strip), none of 928,343 grid wires and vias over
     - 1.0
     - 108

The drop was computed with an ideal supply at each tap shape, so the chip's
own drop up to the taps adds to it. The drop of both levels together adds
the lane's worst to the top level's worst, which overstates it, since the
two worst points do not lie over each other.

.. list-table::
   :header-rows: 1

   * - net
     - edge
     - tap centre x (µm)
     - current at 1.25 × peak (mA)
     - share
     - worst item leaving the tap, of its limit
   * - VDD
     - south
     - 833.88
     - 65.1
     - 21.9%
     - 0.293
   * - VDD
     - south
     - 2,497.08
     - 63.2
     - 21.3%
     - 0.286
   * - VDD
     - south
     - 4,198.08
     - 38.5
     - 13.0%
     - 0.224
   * - VDD
     - north
     - 1,665.48
     - 64.2
     - 21.6%
     - 0.276
   * - VDD
     - north
     - 3,328.68
     - 65.8
     - 22.2%
     - 0.290
   * - VSS
     - south
     - 833.88
     - 53.9
     - 18.2%
     - 0.210
   * - VSS
     - south
     - 2,497.08
     - 53.9
     - 18.2%
     - 0.210
   * - VSS
     - south
     - 4,198.08
     - 25.3
     - 8.5%
     - 0.104
   * - VSS
     - north
     - 1,665.48
     - 81.8
     - 27.6%
     - 0.323
   * - VSS
     - north
     - 3,328.68
     - 81.8
     - 27.6%
     - 0.323

The tap currents come from ``scripts/check_em.py`` on the top level's
release run, in the own checks of run 108. The east taps carry least, since the map SRAMs in
the east strip draw little, and the north VSS taps most. Every tap stays
under a third of its limit.

TopMetal1 boundary between top and lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's TopMetal1 straps end 3.15 µm (VSS) and 3.56 µm (VDD) inside its
north and south edges. The top level lands on them only across those
edges, with bridges of the strap's own width and position that reach 5 µm
into the outline, and with TopVia2 arrays no wider than the strap over the
straps themselves. No other top-level supply shape enters a lane outline,
and the top's grid stage stops with an error if one does. The VDD column
jumpers therefore end at the lane edge, and the TopVia2 arrays that join
them to their columns take as many rows as fit between the column end and
the edge, two arrays of three columns at each column end.

The lane keeps its own TopMetal1 fill out of the 8 µm next to its north
and south edges, the 5 µm landing depth plus the 3.0 µm that TM1Fil.c
asks between fill and other TopMetal1. The top's fill keeps the same
spacing from the lane's obstruction. In run 86 the top's 14 µm jumpers
reached 8.7 µm into lane 0 beside the lane's fill, which broke TM1Fil.c
at 101 places, and one crossed the lane's obstruction at its north-west
corner.

Top-level cells
~~~~~~~~~~~~~~~

The eight-channel top synthesizes to 3,576 cells without mapping buffers,
and its release layout holds 11,235 standard cells besides fill
(``scripts/cell_classes.py`` on the final database, run 109). Most of the
growth is hold delay and antenna protection at the lane boundary.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (µm²)
   * - synthesized logic (1,404 flip-flops, 4 clock gates, 2,168 gates)
     - 3,576
     - 110,150
   * - clock tree (trunk, branch heads, tree buffers, dummy loads, branch delay cells)
     - 405
     - 10,995
   * - hold cells on the die-vector inputs (eight on each of 110 inputs, six on ``dv_valid``)
     - 886
     - 14,468
   * - hold cells elsewhere (1,525 into the lanes, 73 into the map macros, 179 behind the register, JTAG and scan inputs, 32 between the top's registers)
     - 1,809
     - 29,442
   * - repair buffers (port, placement, fanout, slew, capacitance, setup and last electrical stage buffers)
     - 1,572
     - 14,332
   * - tie cells, one a load
     - 1,506
     - 10,930
   * - scan stitching
     - 2
     - 18
   * - antenna diodes (1,237 beside the lane pins)
     - 1,479
     - 8,051
   * - taps and well cells (the kit has none)
     - 0
     - 0

Run 84's layout, on which the placement-time figures were taken, had seven
delay cells on each die-vector input and 10,978 cells in all.

Electrical margins
~~~~~~~~~~~~~~~~~~

The plan keeps slew 10% and capacitance 15% under each pin's limit.
``scripts/electrical_margins.py`` reads every pin against its limit, as the
timer applies it, at each corner, on each level alone and flat (run 109).
No pin is over its limit, and slew stays inside its margin everywhere (worst
0.812 of the limit, at a lane SRAM data input at the slow corner). The
lane keeps its capacitance margin (worst 0.789). The top level does not at
the slow corner, where four of its drivers load between 0.876 and 0.923 of
their 300 fF limit, the worst ``place2312/X`` with 277.0 fF. Flat, five lane
output buffers that drive long top-level nets join them, the worst
``u_lane1/output17144/X`` at 0.921. The typical and fast corners keep both
margins.

The lane's Liberty views carry no slew or capacitance limits, so the top
level's sign-off does not judge the lanes' pins. The lane's own sign-off
loads its outputs with 20 fF, while in the block they drive up to 276 fF
with up to 1.74 ns of slew at the slow corner, and its inputs see up to
1.58 ns. Only the flat reading covers those pins.

Differences from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - vectors accepted, latency for the detector
     - one every two cycles, 2,104 cycles
     - one every cycle, 1,075 cycles
   * - ``ID`` bits 7 to 0 (multiply-accumulate channels a lane)
     - 4
     - 8
   * - die
     - 4,717.44 by 2,358.72 µm, 11.127 mm²
     - 5,019.84 by 2,509.92 µm, 12.599 mm²
   * - core inset
     - 30.24 µm on every side
     - 49.44 µm west and east, 49.14 µm south and north
   * - lane outline, west edge
     - 3,559.20 by 536.76 µm, x = 305.84 µm
     - 3,801.12 by 567.00 µm, x = 325.04 µm
   * - ``clk`` and ``rst_n`` pins
     - y = 1,179.36 and 1,178.52 µm
     - y = 1,254.96 and 1,265.04 µm
   * - signal pins
     - 324
     - 324 on the same edges, layers and shapes, in other spans (Pins)
   * - ``clk`` at the top level's registers, slow and fast
     - 2.797 to 3.275 and 1.245 to 1.491 ns
     - 2.926 to 3.422 and 1.277 to 1.494 ns
   * - ``clk`` at the lanes' registers, slow and fast
     - 2.959 to 3.446 and 1.302 to 1.518 ns
     - 3.122 to 3.671 and 1.376 to 1.602 ns
   * - ``clk`` pin load at the slow corner
     - 28.2 fF, with the root buffer's input at its fast-corner figure
     - 29.6 to 30.2 fF
   * - least output setup slack
     - +0.791 ns on ``res_reference[0]``
     - +0.493 ns on ``res_weight[34]``
   * - skew among the top level's ``clk`` port registers, slow
     - 0.313 ns
     - 0.325 ns
   * - delay cells at the die-vector inputs, hold slack at the pin, fast
     - seven to nine a pin, +0.497 to +0.851 ns
     - eight a pin (six on ``dv_valid``), +0.182 to +0.604 ns
   * - power at peak, block and lane
     - 189.15 mW and 43.05 mW
     - 284.91 mW and 66.70 mW
   * - worst static drop at peak, top level and lane
     - 0.65% and 0.13%
     - 0.51% and 0.08%
   * - supply taps
     - 12 µm TopMetal2 pins, 12.4% to 25.4% of a rail
     - 20 µm TopMetal2 pins, 8.5% to 27.6% of a rail

Not measured
~~~~~~~~~~~~

The ``cfg_clk``
and ``tck`` arrivals are sign-off's, not flat. The arrival at a lane's
``clk`` pin is derived as described in Clock arrivals. The SRAM clock pins
are left out of the register rows, because ``scripts/clock_report.tcl``
lists each of them twice. No chip-level timing was run. A driver weaker
than ``sg13g2_buf_2`` or a load over 20 fF is outside what was checked, and
any skew between the chip's clock at the block's pins and at its own
registers comes out of the budgets.
