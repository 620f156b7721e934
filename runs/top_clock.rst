Top clock tree
==============

In run 17 the top's own ``clk`` registers saw the clock between 1.17 and
4.35 ns at the slow corner, while the lanes' registers saw it at about
3.9 ns. Sign-off of that layout (run 19) missed hold by 0.538 ns in ``func``
and output hold at ``res_weight`` by 0.638 ns, and the trunk's fanout check
failed at 122 on a buffer named ``clone_1_clk_top_root_buffer``.

Cause
-----

The tree was built on listed nets, one of them ``clk_top_root`` with all 836
top registers, the 16 clock pins of the four map macros and the four deal
clock gates. The tree builder split that net into a macro net and a
register net, and reported only part of the registers::

    [INFO CTS-0011]  Clock net "clk_top_root" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "clk_top_root_regs" for registers has 456 sinks.

Reading the database right after ``clock_tree_synthesis`` showed the rest.
The builder had cloned the branch's driver, and the clone took the 380
registers of the east strip (merge, output and scale-map registers, about
3.7 mm east of the west strip's 456) and 8 of the macro pins. No tree was
built under the clone. ``repair_clock_nets`` then buffered its long wires,
so those registers were clocked up to 3 ns before the rest::

    net                           registers  arrival (ns)
    clk_top_root_regs (the tree)        456  4.17 to 4.35
    clonenet_1_clk_top_root             120  1.18 to 1.59
    net4523, net4524, net4522           260  1.56 to 2.72

(run 17's final database with its SPEF, slow corner, read in OpenROAD.)
The same split happened with a net of registers alone, so it follows from
the two groups lying far apart, not from the macros.

Fix
---

``flow/sondrio_ref/cts.tcl`` hangs the top's sinks on five branches of
``clk_top_root``, each with a buffer amid its sinks: the west registers, the
east registers, the four deal gates, and each pair of map macros. The first
three are built by the tree builder, the macro pairs are driven directly.
Every branch, and the two trunk taps, then get delay cells in front until
each reaches the latest of them, measured as the mean arrival of its
registers (or macro clock pins) at the slow corner; the lanes count with the
tap's arrival plus the lane's insertion delay from its timing view. The
stage's report ``4_cts.balance.rpt`` lists each round.

Before and after, at the tree stage with placement parasitics, slow corner
(late arrivals at the registers' clock pins; the branch means of the stage's
report are the mean of early and late):

.. list-table::
   :header-rows: 1

   * - build
     - top ``clk`` registers
     - branch means
   * - one listed net (repeated on run 17's placement)
     - 2.36 to 4.74 ns
     - not balanced per branch
   * - five branches (run 20, scratch, on run 17's placement)
     - 3.98 to 4.46 ns, standard deviation 0.09 ns
     - within 0.05 ns of 3.98 ns
   * - five branches (run 25, the make build)
     - 4.12 to 4.47 ns, standard deviation 0.06 ns
     - within 0.015 ns of 4.13 ns

The hold buffers that the tree stage inserted fell from 600 (run 17) to 420
(run 25).

Port budgets from the pin edge (run 28)
---------------------------------------

Sign-off's ``sdc`` check in run 27 held the die-vector, result and
register-port budgets from the pin edge (``runs/signoff.rst``). A scratch
build of the top with those budgets written against the clock pins, and the
tree stage's clock wires estimated on Metal5, reached global route::

    res_weight[37] (output)                 4.82    5.64   -0.82 (VIOLATED)

    4.817   clock network delay (propagated)
    0.419   u_merge_out.res_weight[37]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    0.168   rebuffer5548/X (sg13g2_buf_16)
    0.236   output4236/X (sg13g2_buf_8)

The tree stage put 874 hold delay cells on the die-vector inputs, which
is what their budget from the pin asks for. The result registers launch
about 4.8 ns after the clock pin by the global-route estimate, against
4.82 ns of room: the 3.4 ns budget needs an early branch for them, within
sign-off's port skew of 0.5 ns, and a balance of the branches on the routed
wires, since each stage's estimate of the 4 mm east branch differs (about
1 ns late on placement estimates against the routed wire in run 27, late
again at global route here). Neither change was committed.

Buffer twins and port buffers (run 29)
--------------------------------------

Run 27 failed fanout at the first buffers of ``tck`` and the four deal
clocks (16 loads against 8) and found the 20 lane scan outputs without a
port buffer: ``buffer_ports`` leaves nets that the functional modes hold
constant. The tree stage now gives each tree buffer with more than eight
loads a twin that takes the eastern half of them, and the placement stage
puts a port buffer behind each such scan output. At the tree stage of a
scratch build (run 29) no tree buffer drives more than eight loads, the 20
buffers are in place, and slack is +0.531 ns setup and +0.060 ns hold as
in run 25. No routed build has them yet.

Balance on the routed wires (runs 31 and 32)
--------------------------------------------

Commit ea16108 gives the result registers (the 73 registers that launch
onto ``res_*``) a branch of their own, balanced 0.35 ns before the others,
and moves the balance into ``flow/sondrio_ref/clock_balance.tcl``. The
tree stage uses it on placement estimates; the repair stage uses it again at
the start of each round, on that round's extraction: each group's target is
the earliest arrival that every group can reach by removing delay cells, a
late group sheds cells, an early one takes delay cells and short buffers.
The stage's report ``5_3_eco.balance.rpt`` lists each round. In run 32
(slow corner, mean of early and late arrivals)::

    tree stage (placement estimates)      west 3.835  east 3.792  results 3.429  lanes 3.814
    repair round 1, first extraction      west 3.648  east 2.446  results 2.205  lanes 3.053
    after round 2, second extraction      west 3.074  east 3.041  results 2.698  lanes 3.054
    spread of the groups after round 2    0.048 ns

The east and result branches arrived 1.35 and 1.22 ns earlier on the
routed wires than the tree stage estimated, as in run 27. With the balance
on extracted wires, every branch sits within 0.05 ns of the lanes (results
0.35 ns before them), and the whole tree is about 0.75 ns earlier than the
tree stage planned, since the lanes' taps shed their delay cells.

Run 32 has one fault of the change: the result branch was left out of the
nets listed to the tree builder, so ``clk_top_results_buffer`` drives its
73 registers directly (``6_final.electrical.rpt``: fanout 73 against 8).
The branch is listed since the commit after run 32; no build has it yet.


The result branch on its own tree (runs 34 and 36)
--------------------------------------------------

Since commit ec9a063 the result branch is on the tree builder's net list,
and its 73 registers hang from a tree of their own with a fanout of 8 at
most. Run 36 (flow of commit a0701e3, from global placement) at the slow
corner, mean of early and late arrivals::

    tree stage (placement estimates)      west 3.843  east 3.828  results 3.450  lanes 3.814  spread 0.055
    repair round 1, first extraction      west 3.649  east 2.540  results 2.238  lanes 3.058
    after round 2, second extraction      west 3.089  east 3.051  results 2.703  lanes 3.059  spread 0.063

The pattern is that of run 32: the routed east and result branches arrive
about 1.2 ns earlier than the tree stage estimated, and the repair stage
closes the gap with short buffers. Run 34, the same flow without the
port-name fix, ended at a spread of 0.042 ns. Sign-off's port skew passes
in both (runs 35 and 38).
