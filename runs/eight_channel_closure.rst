Eight-channel closure
=====================

Runs 85 and 86 left both eight-channel levels short of a pass (see
:doc:`eight_channel_routed`). Each class of violation was traced to its
cause in the paths and logs, and the fixes went into new builds from the
placed databases of run 84, which the committed files give again byte for
byte: the lane from its tree stage (runs 91 to 95) and the top from its
grid stage (trial run 92, final run 98). Both levels now print SIGNOFF
PASS from a full ``signoff run`` on their GDS: the lane in run 97 on run
95's GDS (SHA-256 ``b59638c9…``), the top in run 99 on run 98's GDS
(``41bd2133…``) with the lane's passing run, the die-area goal, the lock,
levels and LVS included. The pictures are ``runs/lane_x8_closed.png`` and
``runs/top_x8_closed.png``.

.. list-table:: violations by class, before (runs 85 to 88) and after (runs 97, 99 and 100)
   :header-rows: 1

   * - level
     - class
     - before
     - after
   * - lane
     - setup, slow corner
     - −0.050 ns, one ring endpoint
     - +0.102 ns
   * - lane
     - clock slew, typical corner
     - 167.6 ps at one register against 150
     - pass (worst 56.7 ps in the views)
   * - lane
     - electrical
     - pass
     - pass (the 1.38 ns macro-pin slew of run 91 repaired)
   * - lane
     - record
     - no row
     - recorded
   * - top
     - routing short
     - one VDD jumper in lane 0's obstruction
     - pass
   * - top
     - antenna
     - one reset gate at 324.7 against 200
     - pass
   * - top
     - DRC TM1Fil.c
     - 101 places along lane 0's north edge
     - pass (main decks)
   * - top
     - LVS inside the lane, levels
     - held by the lane's failing run
     - pass
   * - top
     - record
     - no row
     - recorded
   * - top
     - setup and hold (sign-off)
     - +0.217 and +0.121 ns
     - +0.180 and +0.114 ns
   * - both
     - flat timing, own check
     - setup −0.127 ns into the lanes
     - pass: +0.102 ns (inside a lane), +0.289 ns into the lanes, hold +0.114 ns
   * - top
     - trunk layers, own check
     - arms on Metal3 and Metal4 (run 84)
     - pass: Metal5 and TopMetal1 only outside the pin stubs
   * - top
     - power counted once
     - each lane stated at 66.34 mW in the configuration
     - each lane at its own run's 66.702 mW, once a copy (``runs/reports/x8_drop_runs97_99.txt``)

Lane setup
----------

The ring endpoint ``u_ring/stage1_residual[40]`` ended behind three weak
gates that drive long wires: a ``nand2_1`` on 75 fF, an ``a22oi_1`` on
115 fF (1.5 ns of output slew at the slow corner) and an ``xnor2_1`` on
88 fF. The library has no larger ``xnor2``, ``xor2`` or ``a22oi``, and the
repair stage's buffering moves failed on these drivers (RSZ-0075), so
``repair_timing`` only resized their neighbours. Round 1 of run 84 left
−0.013 ns. Round 2 rerouted every signal wire from the kept guides, as the
stage must (DRT-1010), and the new wiring took the endpoint to −0.050 ns.

The repair stage now puts a ``buf_4`` beside each size-1 driver whose
output slew reaches 0.5 ns on a path short of the 0.05 ns margin, before
timing repair, and the stage repeats until setup reaches that margin rather
than zero. A trial on run 84's routed lane took the endpoint from −0.050 to
−0.001 ns with five such buffers, and to +0.060 ns after one more repair
pass. In run 91 the first round placed ten of them, on the same three
gates and seven others of the ring.

The first full run on that layout (run 91) stopped on another class. Its
last repair round had split a net of nine antenna diodes, two macro pins
and a buffer for the fanout limit, and put the far loads, two macros 650 µm
apart, behind a new ``buf_1``. The resizer judged that net without wire
(EST-0027), and the round's reroute and extraction were never repaired
again, so sign-off read 1.38 ns of slew at both ``BIST_ADDR[2]`` pins
against 0.595 ns. A last electrical stage (``5_4_eco``) now repairs the
repaired database once more on the scaled extraction: design repair alone,
with no ``buf_1``, then every wire rerouted from the kept guides. Its first
form (run 93) cleared the slew, but the reroute moved the ring's
``stage1_residual[56]`` path to −0.058 ns, behind an ``a22oi_1`` on 106 fF
and an ``xnor2_1`` on 86 fF. Buffering weak drivers within 0.25 ns of
failing after design repair (run 94) missed that path, since design repair
had changed nets on it that the timer then read without wire, and the
reroute took it to −0.195 ns. In its final form the stage finds the weak
drivers on the extraction first, within 0.3 ns of failing, and then runs
design repair (run 95: eleven buffers, no slew or capacitance fault, setup
+0.102 ns and hold +0.103 ns at sign-off).

.. list-table::
   :header-rows: 1

   * - lane run
     - stage
     - setup at sign-off (ns)
     - hold (ns)
     - electrical
   * - 85
     - run 84's repair stage
     - −0.050
     - +0.114
     - clean
   * - 91
     - repair stage with driver buffers
     - +0.087
     - +0.093
     - two macro pins at 1.38 ns
   * - 93
     - electrical stage, design repair
     - −0.058
     - +0.105
     - clean
   * - 94
     - electrical stage, drivers after design repair
     - −0.195
     - +0.102
     - clean
   * - 95
     - electrical stage, drivers first
     - +0.102
     - +0.103
     - clean

Lane clock slew at the typical corner
-------------------------------------

``u_tag_store/tag[64][1]`` hung directly on a branch net of the gated clock
tree (``clknet_7_5_0``), with three leaf buffers, at the end of about
900 µm of wire from its ``buf_8``. It read 167.6 ps at the typical corner,
where sign-off judges clock slew, against 150 ps. The tree builder leaves a
few registers on branch nets like this one. The tree stage now gives each
register on a net that also drives clock buffers a leaf buffer of its own
beside it (55 in run 91's tree), and the tree and repair stages load the
typical corner beside the slow and fast ones. The lane's view sessions
report the clock slew at every register's clock pin, one corner a session,
against 135 ps (the planned 10% margin).

Views from the scaled extraction
--------------------------------

Each of the lane's Liberty views is now written from the extraction scaled
as sign-off scales it (1.12 at the slow corner, 1.0 at typical, 0.88 at the
fast), in a session with that corner alone. The timing model is written
before the clock arrival is measured, because the arrival procedures change
the timer's state and with it the model (``bist_done`` clock-to-output
3.537 ns against 3.442 ns at the slow corner, on run 84's lane).

TopMetal1 boundary
------------------

The TopMetal1 fill spacing faults (TM1Fil.c, 101 places) and the short of
run 86 had one cause. Each VDD column jumper of the top reached from the
north ring 8.7 µm into lane 0, 14 µm wide, beside the lane's own TopMetal1
fill, and the westmost one crossed the lane's obstruction. At the south
ends the jumpers reached 1.2 µm into lane 3. The boundary rule is now
written in the integration notes, and both sides follow it. The top's
jumpers and their TopVia2 arrays end at the lane edge (four rows of cuts at
the north column ends, eight at the south, against nine before), and the
grid stage stops if any TopMetal1 supply shape enters a lane outline off
the straps' footprint. On run 84's grid the guard lists 604 such shapes and
stops; on run 92's it finds none. The lane removes its TopMetal1 fill
within 8 µm of its north and south edges (402 shapes in run 91).

Top antenna
-----------

The reset net into lane 1 (``net5356``) kept a ``buf_1`` gate at 324.7
against 200 after four antenna rounds, because the repair put its diodes
elsewhere on the net. After its antenna rounds the top's repair stage now
reads the report and places a diode beside every gate that is still over,
reroutes those nets, and stops if any net stays over, as the released top's
last stage does.

Trunk
-----

The trunk check now judges the layers of each arm: wire outside its pin
stubs (within one routing cell, 7.2 µm, of a pin) must lie on Metal5 or
TopMetal1. It fails on run 84's final layout (5,486 µm on Metal2 to
Metal4) and also on run 90's, where the south arm dropped 3.36 µm to
Metal4 at the foot of the TopMetal1 column: the two arms leave the root
3.36 µm apart and turn up and down the same column, and their TopMetal1
line ends need 6.56 µm. The south arm's guides now step down one routing
row at its buffer and climb a row lower. Run 92's routed top passes the
check, with both arms on Metal5 (2,162 µm) and TopMetal1 (610 and
593 µm).

Flat timing
-----------

On run 84's top, the reg-bank path ``u_reg_bank.ctl_scale_shift[0]`` into
``u_lane3/u_scale_recip/scale[5]`` reads +0.574 ns on the nominal lane
view, +0.418 ns on the scaled one, and −0.13 ns flat. The view leaves out
the derates on the lane's own data and clock paths, about 0.35 ns here, and
another 0.2 ns that the model's arcs do not carry. The register bank's
branch is not late: its registers average 3.27 ns against the lanes'
3.35 to 3.38 ns. The top's repairs therefore take the lanes' clock pins
with 0.85 ns of setup uncertainty, 0.6 ns over the constraints' 0.25 ns;
on run 84's top that leaves 19 endpoints into the lanes below zero, worst
−0.286 ns, for the repair to work on.

Margins on the scaled extraction
--------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow corner (planned 0.05 ns)
     - hold, fast corner
     - electrical
   * - lane (run 97)
     - +0.102 ns
     - +0.103 ns (planned 0.08 ns)
     - every slew and capacitance under its limit, the repair stages working to 85% of the limits and the electrical stage to 95% at the top
   * - top (run 99)
     - +0.180 ns
     - +0.114 ns (planned 0.10 ns)
     - every slew and capacitance under its limit

The slew and capacitance margins of 10% and 15% under the limits were not
read pin by pin on the final layouts in this session; the sign-off's
``electrical`` check passes at both levels, and the last repair stages
work to the margins given above.

Power
-----

Sign-off took each of the top's four lanes at the lane's own run's peak
power, 66.702 mW, once a copy, and the block at 284.91 mW. The top's drop is
5.13 mV (0.43%) on VDD and 6.09 mV (0.51%) on VSS. The configuration no
longer states a lane power.

What was not done
-----------------

- The own checks' current-density and trunk items on run 99 are listed in
  ``runs/README.rst`` with their run; the slew and capacitance margins were
  not read pin by pin.
- ``scripts/drop_report.py`` still calls each lane's power "a stated
  figure" when it comes from the lane's own run, although it reports that
  run's figure beside it.
- The top's clean build in a new clone (run 101) was still running when
  these records were written; the lane's clean build gave run 95's GDS
  byte for byte.
