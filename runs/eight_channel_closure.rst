Eight-channel closure
=====================

Runs 85 and 86 left both eight-channel levels short of a pass (see
:doc:`eight_channel_routed`). Each class of violation was traced to its
cause in the paths and logs, and every fix went into one new build of each
level: the lane from its tree stage (run 91) and the top from its grid
stage (run 92), both from the placed databases of run 84, which the
committed files give again byte for byte.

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
