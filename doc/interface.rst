Sondrio-REF interface
=====================

The top level ``sondrio_ref`` has a valid-only input stream on its west
edge, a result stream on its east edge, a register port and a JTAG test
access port on its north edge, and scan ports on its south edge. Cycle
numbers and the arithmetic are those of the specification.

Top-level ports
---------------

Stream
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - 118 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``dv_valid``
     - in
     - 1
     - a vector is present; there is no ready
   * - ``dv_sample``
     - in
     - 96
     - die *d* in bits 12\ *d* + 11 to 12\ *d*, unsigned
   * - ``dv_column``
     - in
     - 12
     - column within the 4,096-column strip
   * - ``dv_tag``
     - in
     - 4
     - bit 0 first line of a swath, bit 1 hold scale, bits 3 and 2 reserved
   * - ``res_valid``
     - out
     - 1
     - a result is present, exactly 2,104 cycles after its vector
   * - ``res_reference``
     - out
     - 12
     - reference, rounded; zero while ``res_valid`` is low
   * - ``res_weight``
     - out
     - 48
     - final weight of die *d* in bits 6\ *d* + 5 to 6\ *d*; zero while ``res_valid`` is low
   * - ``res_scale``
     - out
     - 12
     - the column's scale after this pixel's update, integer part, saturated; zero while ``res_valid`` is low

The stream is cut into slots of two cycles, whose phase is taken from the
first valid vector after reset. A valid vector in the first cycle of a slot
gives exactly one result, and one in the second cycle is dropped, so the
block accepts at most one vector every two cycles. Gaps in ``dv_valid`` give
gaps in ``res_valid`` at the same distance.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cfg_clk``
     - in
     - 1
     - 25 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the ``cfg_clk`` domain, active low
   * - ``cfg_req``
     - in
     - 1
     - request, held until ``cfg_ack`` is high
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read; stable while ``cfg_req`` is high
   * - ``cfg_addr``
     - in
     - 16
     - register address (one address a register); stable while ``cfg_req`` is high
   * - ``cfg_wdata``
     - in
     - 32
     - write data; stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, from a ``cfg_clk`` register
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high; zero after a write

A transfer is a four-phase handshake in ``cfg_clk``. The requester raises
``cfg_req`` with the other inputs stable. The request is synchronized into
``clk``, the register access takes place there, and the acknowledge is
synchronized back, so ``cfg_ack`` rises in ``cfg_clk``, with ``cfg_rdata``
valid for a read. The requester then drops ``cfg_req``, and ``cfg_ack``
falls once the clk side has seen it drop. A new request may start once
``cfg_ack`` is low. A transfer takes about ten ``cfg_clk`` cycles:
``cfg_ack`` rises five cycles after ``cfg_req`` rises and falls five cycles
after it falls.

JTAG
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``tck``
     - in
     - 10 MHz test clock
   * - ``trst_n``
     - in
     - test reset, active low
   * - ``tms``
     - in
     - mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - data out, changes on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR

Test
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``test_mode``
     - in
     - 1
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 22
     - chain inputs: bits 5\ *n* + 4 to 5\ *n* for lane *n*, bit 20 the top's ``clk`` chain, bit 21 its ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 22
     - chain outputs, numbered as ``scan_in``; tied low until the chains are stitched

Registers
---------

Registers live in the ``clk`` domain. Bits not listed read 0 and ignore
writes. An address not listed reads 0, ignores writes and is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x5D0F0004
     - bits 31 to 16 identify the block, bits 7 to 0 give ``MAC_CHANNELS``
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - 0
     - ``BUSY``: a vector has been accepted within the last 2,104 cycles
   * - 0x0002
     - ``SCALE_SHIFT``
     - RW
     - 2:0
     - 3
     - ``k``, the running average's length 2\ :sup:`k`; a write of 5 to 7 stores 4
   * - 0x0003
     - ``SCALE_INIT``
     - RW
     - 11:0
     - 16
     - start scale of a first-line pixel, in counts
   * - 0x0004
     - ``SCALE_MIN``
     - RW
     - 11:0
     - 1
     - floor of the normalizing scale, in counts; 0 acts as 1
   * - 0x0005
     - ``SLOT_DROPS``
     - RO
     - 15:0
     - 0
     - valid vectors dropped in the second cycle of a slot since reset, saturating at 65,535
   * - 0x0040 + *i*, *i* = 0 to 31
     - ``WEIGHT[i]``
     - RW
     - 5:0
     - see below
     - weight of table index *i*

``STATUS.BUSY`` is set in the cycle after a valid vector is accepted and
clears 2,104 cycles after the last accepted one, when its result has left.
A dropped vector does not set it.

The weight table resets to a Huber table with its corner at an index of 6
(1.5 scales): ``WEIGHT[i] = 32`` for *i* <= 6 and
``floor((192 + floor(i / 2)) / i)`` above, which is 27, 24, 21, 19, 17, 16,
15, 14, 13, 12, 11, 11, 10, 10, 9, 9, 8, 8, 8, 7, 7, 7, 7, 6, 6 for *i* = 7 to
31. Tukey's and other weight functions are loaded by writes.

A register write takes effect in ``clk`` before the acknowledge is raised.
Weight table writes reach the four lanes two ``clk`` cycles after the
register bank, which is also before the acknowledge reaches ``cfg_clk``. A
read returns the register's value at the clk-side access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a column recurring while an earlier vector of it is in flight (*t2* − *t1* < 60)
     - the later vector normalizes with the map content from before the earlier vector's write, and its own write replaces the earlier one; both results are as the model gives them
   * - columns 2\ *j* and 2\ *j* + 1, or one column, at exactly 60 cycles
     - the read and the write meet on one map word in one cycle; port A's read is dropped and port B's write-through returns the new word, so the later vector sees the earlier one's write
   * - a register read and write of one address
     - transfers are serialized by the handshake; a read after a write's acknowledge returns the written value (as stored, for ``SCALE_SHIFT``)
   * - a weight table or scale setting write while ``STATUS.BUSY`` is set
     - the result timing is unchanged; the results of vectors in flight are undefined, and every vector entering after the acknowledge uses the new value throughout
   * - ``rst_n`` asserted during a register transfer
     - ``cfg_ack`` is low while either side is in reset. A transfer whose ``cfg_ack`` was seen before the reset was carried out before it (a write is then lost to the reset of the register). A request still held high when both sides are out of reset is carried out then and acknowledged
   * - ``cfg_rst_n`` asserted during a register transfer
     - the ``cfg_clk`` side of the port is reset, so ``cfg_ack`` and ``cfg_rdata`` are 0 and the request falls. ``cfg_rst_n`` does not reset the ``clk`` side, which performs the access in full in one ``clk`` cycle if it saw the request before the fall and performs none otherwise. After a write the addressed register therefore holds its old value or the written one (``SCALE_SHIFT`` as stored), and for ``WEIGHT[i]`` the register and entry *i* of every lane hold the same one of the two. No other register or table entry changes. A request still held high when both sides are out of reset is carried out then and acknowledged
   * - ``trst_n`` or ``rst_n`` during an MBIST start
     - the start is cancelled at both ends; done and fail read 0, and the engines return to idle
   * - ``rst_n`` asserted while vectors are in flight
     - the vectors in flight are lost, no result of them appears, and ``res_valid`` is low from the assertion until the first new vector's result; the scale map keeps its content
   * - an access in the first ``cfg_clk`` cycle after a reset
     - the request is held until both sides are out of reset, then served
   * - a valid vector in the second cycle of a slot
     - the vector is dropped, gives no result and increments ``SLOT_DROPS``; the vectors around it are not affected
   * - the first valid vector after ``rst_n`` in any cycle
     - its cycle starts slot 0, so a stream that starts on an odd cycle is accepted whole

JTAG instructions
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001 in Capture-IR and resets to ``IDCODE``. Because the release
of ``trst_n`` passes a two-flop synchronizer in ``tck``, the TAP stays in
Test-Logic-Reset until the second rising edge of ``tck`` after ``trst_n``
rises, so ``tms`` must be held high for at least two ``tck`` cycles after
the release. Data registers shift
least significant bit first. An instruction not listed selects ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x15D0F001 (version 1, part 0x5D0F, manufacturer field 0, bit 0 set)
   * - 1000
     - ``MBIST_CTRL``
     - 2 bits: bit 0 start, bit 1 BIST mode. Capture-DR loads the current value; the rising edge of ``tck`` that leaves Update-DR writes it. Both bits are cleared by ``trst_n``, by ``rst_n`` and at every rising edge of ``tck`` in Test-Logic-Reset
   * - 1001
     - ``MBIST_STATUS``
     - 18 bits, read only: bit 0 done, bit 1 any fail, bits 2 to 17 the fail bit of each macro
   * - 1111
     - ``BYPASS``
     - 1 bit, captures 0

``MBIST_STATUS`` bit 2 + 3\ *n* + *m* is macro *m* (0 to 2, west to east) of
lane *n*, and bit 14 + *b* is map bank *b*. Done is the AND of the five
engines' done. The start and mode bits reach ``clk`` through two-flop
synchronizers, and done and fail return through two-flop synchronizers into
``tck``; both sides hold them static while the other samples them.

A memory test is run by loading ``MBIST_CTRL`` with mode 1 and start 0,
then with mode 1 and start 1, and reading ``MBIST_STATUS`` until done is
set. The test takes 20 × 512 ``clk`` cycles plus a few for the pipeline.
The results of vectors whose life, from entry to result, overlaps the BIST
mode are undefined, from the Update-DR that sets the mode bit to 7 ``clk``
cycles after the rising edge of ``tck`` that leaves the Update-DR that clears
it. The figure covers the mode's
synchronizer at any phase of ``clk`` against ``tck`` (up to three edges) and
the tile buffer's three-cycle handover, ahead of the first access on the
functional ports.

Lane ports
----------

The lane ``sondrio_lane`` is a hardened block, released on what its own
ports do. Its design testbench ``lane_tb`` drives it alone at these ports,
and the top-level testbench tests it again where it stands, as
``dut.u_lane0``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's synchronized reset; the lane takes a slot from the first rising edge of ``clk`` after ``rst_n`` rises
   * - ``pix_slot``
     - in
     - 1
     - this cycle carries the lane's slot (every eighth cycle once the slot phase is taken)
   * - ``pix_valid``
     - in
     - 1
     - the slot holds a valid vector
   * - ``pix_sample``
     - in
     - 96
     - as ``dv_sample``
   * - ``pix_column``
     - in
     - 12
     - as ``dv_column``
   * - ``pix_tag``
     - in
     - 2
     - ``dv_tag[1:0]``
   * - ``scale_req_valid``
     - out
     - 1
     - a read of the map for a valid slot of this lane, a one-cycle pulse in cycle *t* + 2,042
   * - ``scale_req_column``
     - out
     - 12
     - its column
   * - ``scale_rsp_data``
     - in
     - 16
     - the column's map entry, in cycle *t* + 2,046
   * - ``out_valid``
     - out
     - 1
     - a result of a valid vector, a one-cycle pulse in cycle *t* + 2,102
   * - ``out_reference``
     - out
     - 12
     - reference
   * - ``out_weight``
     - out
     - 48
     - final weights
   * - ``out_scale``
     - out
     - 12
     - ``res_scale``
   * - ``out_column``
     - out
     - 12
     - column, for the map write
   * - ``out_scale_write``
     - out
     - 1
     - write ``out_scale_sum`` to the map (valid and a write per the tag table)
   * - ``out_scale_sum``
     - out
     - 16
     - ``A_out`` or ``SCALE_INIT << k``; free while ``out_scale_write`` is low
   * - ``tbl_write``
     - in
     - 1
     - write ``tbl_data`` to the lane's weight table entry ``tbl_index``
   * - ``tbl_index``
     - in
     - 5
     - entry
   * - ``tbl_data``
     - in
     - 6
     - weight
   * - ``ctl_scale_shift``
     - in
     - 3
     - ``SCALE_SHIFT`` (0 to 4)
   * - ``ctl_scale_init``
     - in
     - 12
     - ``SCALE_INIT``
   * - ``ctl_scale_min``
     - in
     - 12
     - ``SCALE_MIN``
   * - ``bist_mode``
     - in
     - 1
     - macros on their BIST ports
   * - ``bist_start``
     - in
     - 1
     - start on a rising edge; a rise of ``bist_start`` starts a test when ``bist_mode`` is high in its cycle and in the two cycles before
   * - ``bist_done``
     - out
     - 1
     - the test has ended
   * - ``bist_fail``
     - out
     - 3
     - a fault was found in macro 0, 1 or 2 (west to east)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - the lane's five chains

The lane's outputs other than ``scale_req_`` and ``bist_`` are zero while
``out_valid`` is low, from the first rising edge of ``clk`` after ``rst_n``
falls.

The settings reach the lane as static levels, and it reads them at fixed
points of each vector's pipeline. For a vector on the ``pix_`` ports in
cycle *p*, ``ctl_scale_shift`` and, for a first line, ``ctl_scale_init`` are
read in cycle *p* + 2,044 together with ``scale_rsp_data``, and
``ctl_scale_min`` in cycle *p* + 2,045. ``ctl_scale_init`` is read again in
cycle *p* + 2,099 for the result and map write of a restarted column
(tag 3). Every later use of ``k`` in the vector takes the value read in
cycle *p* + 2,044. A change of ``ctl_`` in the cycle of a ``pix_slot``
therefore applies to whole vectors, except ``ctl_scale_init`` for a tag-3
vector, which takes each of its two reads in its own cycle, and every result
stays defined. The
weight table is read while a vector circles the ring, so a ``tbl_write``
between a valid vector's slot and its result leaves that result undefined,
though not its timing. At the top level the register port adds its own
window around these points (section Settings in flight of the
specification).

Eight-channel build
-------------------

The eight-channel build has the ports, registers, JTAG instructions and
outcomes above, with the cycle figures of the table below in place of the
four-channel ones. Every cycle is a slot, counted from the release of
``rst_n``, and the lanes take the slots in turn. Every valid vector gives
exactly one result, so the block accepts one vector per cycle, no vector is
dropped and ``SLOT_DROPS`` stays 0. The rows of section Where requests meet
on the second cycle of a slot and on the first valid vector after ``rst_n``
do not apply.

.. list-table::
   :header-rows: 1

   * - item
     - four channels
     - eight channels
   * - ``res_valid`` after its vector (*L*)
     - 2,104 cycles
     - 1,075 cycles
   * - vectors accepted
     - one every two cycles, the slot phase taken from the first valid vector
     - every cycle
   * - ``STATUS.BUSY`` clears after the last accepted vector
     - 2,104 cycles
     - 1,075 cycles
   * - ``ID`` bits 7 to 0
     - 4
     - 8
   * - a recurring column sees the earlier vector's write from (*D*)
     - exactly 60 cycles back
     - exactly 54 cycles back, at any distance, odd or even
   * - columns 2\ *j* and 2\ *j* + 1 meet on one map word
     - at exactly 60 cycles
     - at exactly 54 cycles
   * - lane ``pix_slot``
     - every eighth cycle
     - every fourth cycle
   * - lane ``scale_req_valid``
     - *t* + 2,042
     - *t* + 1,019
   * - lane ``scale_rsp_data``
     - *t* + 2,046
     - *t* + 1,023
   * - lane ``out_valid``
     - *t* + 2,102
     - *t* + 1,073
   * - lane reads ``ctl_scale_shift`` and ``ctl_scale_init``, ``ctl_scale_min``, ``ctl_scale_init`` for a restarted column, for a vector on the ``pix_`` ports in cycle *p*
     - *p* + 2,044, *p* + 2,045, *p* + 2,099
     - *p* + 1,021, *p* + 1,022, *p* + 1,070
