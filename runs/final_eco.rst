Top ECO on the filled database, runs 49 and 50
===============================================

Sign-off of run 47 left two misses that the repair stage had not seen. An
``sg13g2_o21ai_1`` in the north map channel drove a buffer 363 µm south; the
flow read the net under the slew limit at nominal RC, while sign-off reads
every wire 12% heavier at the slow corner::

    place1870/A                             2.51    2.71   -0.20 (VIOLATED)
    _3528_/Y                                2.51    2.70   -0.20 (VIOLATED)

and the kit's stricter antenna reading found a hold cell on lane 0's
``out_weight[5]`` at a ratio of 277.6 against 200. Hold repair had put the
cell on the net after the flow placed the lane output's diode beside the
original load, 100 µm away, and the stricter reading counts only a diode
that the lower metals join to the gate.

Stage ``7_eco`` repairs both on the filled top: it reads sign-off's slow
extraction, puts an ``sg13g2_buf_4`` beside the driver of each net over its
limit, puts a diode beside every gate that a lane output drives where the
nearest diode is over 10 µm away (57 gates), legalises only the new cells,
removes the metal fill, reroutes and fills again.

Run 49 rerouted from a fresh global route. Detailed routing converged, but
the new guides lacked the layer changes that the routing stage had made for
antenna rules, and 133 nets broke them. Four repair rounds left one net
(``net2064`` in the west strip, 384.6 against 200 on Metal2), and hold fell
to +0.034 ns on the flow's extraction. Run 50 keeps the routed nets' guides,
as the repair stage does, and destroys only the wires.

.. list-table::
   :header-rows: 1

   * - run
     - guides
     - antenna nets after the first route
     - left after repair
     - setup / hold on the extraction (ns)
     - slew misses at the slow extraction
   * - 47 (``6_final``)
     - 
     - 
     - 0
     - +0.537 / +0.124
     - 2 pins
   * - 49
     - new global route
     - 133
     - 1
     - +0.417 / +0.034
     - 0
   * - 50
     - kept
     - 4
     - 0
     - +0.450 / +0.126
     - 0

The worst map macro pin of run 50 reads 0.409 ns on the flow's extraction
(``runs/reports/map_pins_runs46_50.txt``). Run 52 is the sign-off of run 50.

Margin against sign-off's extraction, run 55
--------------------------------------------

Sign-off of run 50 (run 52) read one more pin over its limit::

    place2368/X    capacitance 300.3 fF against 300 fF, slow corner, every mode

Stage ``7_eco`` had read the same pin at 299.88 fF on its own slow
extraction, so the stage picked no net that was not already over. It now
lists every pin with a slew or capacitance limit, in fF and ps (two digits
of pF hide 3% of a 300 fF limit), and treats each pin over 95% of its limit
as over. A row of that report that does not parse stops the stage.

Run 55 tried the change four times on the filled top of run 50, in scratch
folders, each choosing the same five pins (two slew pins of the net of run
47, and the map address drivers ``place2368``, ``place2375`` and
``place2380`` at 299.88, 293.13 and 292.13 fF). The first try put an
``sg13g2_buf_4`` beside each driver, as before. That sped up the map address
nets enough to leave 0.011 ns of hold at the map macros' ``B_ADDR`` pins,
whose hold time is 0.29 ns at the fast corner. The buffer now goes halfway
between the driver and the centre of the loads, so each half of the wire
keeps about its old delay.

.. list-table::
   :header-rows: 1

   * - try
     - buffer and place
     - pins picked
     - setup / hold on the flow's extraction (ns)
     - slew and capacitance misses on the slow extraction after
   * - 55a
     - ``sg13g2_buf_4`` beside the driver
     - 5
     - +0.445 / +0.011
     - not read (the stage stopped at its picture, on an edit made while it ran)
   * - 55b
     - ``sg13g2_buf_4`` halfway
     - 5
     - +0.442 / +0.047
     - 0
   * - 55c
     - ``sg13g2_buf_2`` halfway
     - 5
     - +0.442 / +0.044
     - 0
   * - 55d
     - as 55c, report read in fF and ps
     - 5
     - +0.442 / +0.044
     - 0

The worst hold path of 55c and 55d is the map address path
``u_merge_out.write_column[2]`` to ``B_ADDR[1]`` of banks 0 and 1, through
``place2380``, the new buffer and the pin-group buffer. The build of record
(run 57) runs the stage as in 55d on its own layout; run 55 was not signed
off.
