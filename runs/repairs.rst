Repairs after release 2.0
=========================

Four faults were found in the released RTL and constraints after release
2.0. They hold at both channel counts, so both levels of both builds are
laid out again on the mended RTL. The faults, their mends and the tests that
fail before each mend are in the design review (rows X26 to X29).

- A residual beyond the weight table's last index kept entry 31's weight
  and pulled the estimate with its full size. Under the reset Huber table
  one defective die at 3,500 among dies at 2,000 gave the reference 2,132,
  and on a settled column every weight read 6 from about 200 counts of
  defect, so the reference was the plain mean. Such a sample now enters the
  weighted sum at the edge residual (specification, One iteration). The
  model gives 2,003 to 2,004 for the single vector and 1,999 to 2,002 on the
  settled column, with the defective die alone at the lowest weight, for
  defects of 50 to 1,500 counts. Both rings gained 68 (four channels) and
  116 (eight channels) flip-flops; lap and latency are unchanged.
- ``cfg_rst_n`` cleared the ``clk`` side of the register port
  asynchronously, so a write could be split between registers that
  ``cfg_rst_n`` does not reset. The ``clk`` side is now reset by ``rst_n``
  alone and ends the transfer when the request falls. On the old RTL the
  narrowed reset crossing entries fail sign-off's crossing check (14 of 16
  items, ``cfg_rst_n`` to ``u_reset_cfg_in_clk.u_sync.stage1``); on the new
  one it passes 16 of 16. The top lost two flip-flops.
- The TAP kept ``MBIST_CTRL`` through Test-Logic-Reset. Both bits are now
  cleared there.
- No mode timed ``scan_en``. Mode ``shift`` now times it as an input against
  ``clk`` with the chain inputs' 40% budget.

Layouts on the mended RTL
-------------------------

Run 122 took the eight-channel lane from synthesis to GDS at eight threads
(36,073 cells without mapping buffers, 8,239 flip-flops). Setup read +0.131
ns at global routing and −0.711 ns on the first extraction. The repair
stage's two rounds left −0.011 ns, and the electrical stage's new repair
round after its reroute ended at +0.091 ns of setup and +0.112 ns of hold on
its own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - global route
     - +0.131
     - +0.076
   * - repair, before
     - −0.711
     - −0.302
   * - repair, round 1
     - +0.005
     - +0.098
   * - repair, round 2
     - −0.011
     - +0.103
   * - electrical, after its reroute
     - −0.025
     - +0.118
   * - electrical, repair round 1
     - +0.091
     - +0.112

That lane misses the clock-arrival budget at the fast corner by 1.5 ps (its
input port registers arrive 0.1015 ns after the lane's mean, against
0.10), and it passes at the slow and typical corners
(``scripts/check_lane_budget.py``). Its ``rst_n`` pin read 176 fF at the slow
corner and 143 fF at the fast, because timing repair had removed the port
buffer and the pin reached its first buffer through 700 µm of wire
(``tbl_data[3]`` through 520 µm). On those views the top's tree stage
stopped (run 124)::

    [ERROR RSZ-0090] Max transition time from SDC is 0.170ns. Best achievable transition time is 0.241ns with a load of 0.14pF

No top-level buffer drives 143 fF within the budget's 0.17 ns at the fast
corner. The lane's placement stage now keeps every input port buffer as
don't-touch, and the lane is taken from global placement again (run 128).
Run 124 also showed that the top's shift constraints held ``scan_en``'s
path to the read data flip-flops' scan enables to the 8.474 ns of the
acknowledge crossing (−9.457 ns at placement), because that exception
started at clock ``clk`` and ``scan_en`` is now timed against ``clk``. It now
starts at the ``clk`` registers; on the same placement the worst shift path
then reads +1.343 ns.

Run 123 took the four-channel lane to GDS at four threads (27,608 cells
without mapping buffers, 7,167 flip-flops, GDS SHA-256 ``778fd62e…``): setup
+0.289 ns at global routing, and +0.101 and −0.083 ns before the repair
stage, +0.070 and +0.118 ns after its round. A partial ``signoff run`` for
its figures (run 125) passed slack 63 of 63: setup +0.439 ns, hold +0.108
ns, and in mode ``shift`` the worst ``scan_en`` paths are +19.043 ns into a
scan enable and +6.333 ns through ``scan_out[2]`` at the slow corner. Its
bench failed only run ``table``, whose index-boundary sweep the testbench
still checked against the old arithmetic at that moment; the record of
figures was renewed from this run (power 43.861 mW, wire length 1.985 m).

The four-channel top (run 129) reads ``scan_en``'s path into each lane and
back out through the lane's gated chain output at −1.97 ns at placement
(``scan_out[2]``, lane 0), since no repair stage of that flow times mode
``shift``. Its last stage (``7_eco``) now repairs setup in mode ``shift`` on
the slow extraction.

A first rebuild of the lane with don't-touch input port buffers stopped in
the tree stage, because hold repair could not put its delay cell on a port
net whose only load was the held buffer::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pix_column[9]'.

The placement stage is as before, and the electrical stage now puts a
``sg13g2_buf_4`` beside each input pin whose net reaches a load far inside
the lane, ahead of its design repair. At a reach of 40 µm that was 156 of
the lane's input pins, since timing repair had removed most of the placement
stage's port buffers, and the stage's global reroute stopped on congestion
along the west edge (``GRT-0232``, run 128). At 150 µm, about 25 fF of wire,
it is 15 pins on the same repaired lane (4 beyond 200 µm), and the stage is
run again from the same repaired database (run 130).

The four-channel top's filled layout (run 129, stage ``6_final``) read
−0.376 ns of setup in mode ``shift`` at ``scan_out[0]`` with propagated
clocks: ``scan_en`` passes a chain of ``sg13g2_buf_1`` fan-out buffers into
lane 0, whose ``scan_out[0]`` drives 0.307 pF with 1.93 ns of slew. The last
stage's first shift repair (on its nominal extraction) left +1.279 ns of
setup there, but mode ``shift`` also read −2.263 ns of hold, because
``scan_en`` has no hold allowance at the ``clk`` pin and reaches the top's
own scan enables 0.65 ns after the edge while their clock arrives 3.17 ns
after it (``u_stream_in.in_column[0]``). No repair stage had given
``scan_en`` an input delay. The last stage now repairs hold in that mode as
well and is run again (run 131); the eight-channel top's repair stages give
``scan_en`` the shift budget with setup over two cycles. A second start of
that stage read the shift constraints on top of the functional ones, whose
acknowledge exception starts at clock ``clk`` and so held ``scan_en`` to
8.474 ns (−12.457 ns); that exception is now removed first, and the mixed
session then reads the same −0.376 ns as the shift file alone. The third
start read −0.953 ns before and +0.309 ns after its shift repair on the slow
extraction. On its routed result, read on the stage's nominal extraction in
a session of its own, func has +0.543 ns of setup and +0.086 ns of hold and
shift +0.085 ns of hold, but shift setup is −0.175 ns on the ``scan_en``
path through a lane's gated chain output: the reroute after the repair took
back 0.48 ns. That is a miss of mode ``shift``; the layout is not signed
off.

Runs still open
---------------

The first full ``signoff run`` of run 123's lane (run 126) was started
before the testbench took the edge sample into its own arithmetic, so its
bench failed; it was stopped and started again on the committed testbench.
The full sign-off of run 122's lane was stopped once its ``rst_n`` pin was
found, without a verdict (run 127).
