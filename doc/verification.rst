Sondrio-REF verification
========================

The block is verified at the top level by the self-checking testbench
``sondrio_tb`` against a bit-exact reference model. The model
(``model/sondrio_model.py``) implements the per-pixel arithmetic, the slot
timing and the scale map of the specification in plain integer Python. The
case generator (``model/gen_cases.py``) runs it on fixed-seed traffic and
writes the expected results into ``tests/cases/``, in the record format of
the specification's section Test cases, and those of the eight-channel build
into ``tests/cases_x8/``. The lane, a hardened block, has a
design testbench of its own, ``lane_tb``, which drives it at its ports
against the model's lane run. The top-level testbench tests it again where
it stands, as ``dut.u_lane0``.

Reference model
---------------

Each step of the section Per-pixel arithmetic is a separate function.

.. list-table::
   :header-rows: 1

   * - function
     - computes
   * - ``start_estimate``
     - ``mu0``, the mean of the fourth and fifth order statistics
   * - ``scale_terms``
     - ``ms``, ``c`` and ``t`` from ``A_in``, ``SCALE_SHIFT`` and ``SCALE_MIN``
   * - ``iterate``
     - one lap: table indices, weights, ``S``, ``W`` and the new estimate
   * - ``weighted_mean``
     - the reciprocal-and-multiply divide with the ``RECIP`` table
   * - ``finish``
     - the reference and ``MAR``
   * - ``scale_update``
     - ``A_out``, with the average rounded up above the target
   * - ``pixel``
     - one vector through all of the above and the tag table
   * - ``run``
     - a stream of ``w``, ``v`` and ``reset`` records, giving every result

``run`` keeps the register state and one 16-bit map entry for each of the
4,096 columns. It takes the slot phase from the first vector of each stream.
A vector at an odd distance from that one lies in the second cycle of a slot
and gives ``DROPPED``, which has no ``r`` record and neither reads nor writes
the map. The map of an accepted vector of cycle *t* is read at *t* + 2,043
and written at *t* + 2,103, and a read sees every write of the same or an
earlier cycle. A per-column entry is enough for the shared words, because the
write-through returns the written half and the old other half. Entries start
unknown, since the map is not initialized. A vector that a register write in
flight can reach gives ``x``, and so does its map write. The model never
compares a result that depends on an unknown entry, and the generator checks
that every ``x`` result comes from a write in flight and none from an
unwritten column.

The timing of both configurations is in ``TIMING``, and the module's
constants are those of ``MAC_CHANNELS`` = 4. ``run(records, 8)`` gives the
eight-channel stream (slots of one cycle, read at *t* + 1,020, write at
*t* + 1,074, *L* = 1,075), which the model tests keep working, and the
generator writes the eight-channel cases with it.

Case files
----------

``python3 model/gen_cases.py`` rewrites the nine files of the top level and
the eleven of the lane (section Lane testbench). Seeds are fixed, and
the files must be regenerated after any change to the model. Accepted
vectors lie at even distances from the first vector of their stream, so at
most one is accepted every two cycles. The generator checks each file before
it writes it: vector cycles increase, timed writes are at least 65 cycles
apart, the ``x`` results are exactly the vectors that a write reaches, no
vector has its result or map write within two cycles of a reset, after a
reset only restarted columns are compared, and the model drops exactly the
vectors that the file marks as dropped, which only ``phase.txt`` contains.

.. list-table::
   :header-rows: 1

   * - file
     - vectors
     - dropped
     - compared
     - stream cycles
   * - ``workload.txt``
     - 4,096
     - 0
     - 4,096
     - 10,295
   * - ``gaps.txt``
     - 641
     - 0
     - 641
     - 8,471
   * - ``inflight.txt``
     - 1,208
     - 0
     - 1,208
     - 4,877
   * - ``extremes.txt``
     - 540
     - 0
     - 540
     - 8,045
   * - ``tags.txt``
     - 1,860
     - 0
     - 1,860
     - 8,059
   * - ``midflight.txt``
     - 1,810
     - 0
     - 560
     - 5,723
   * - ``resets.txt``
     - 2,648
     - 0
     - 619
     - 9,065
   * - ``phase.txt``
     - 321
     - 81
     - 240
     - 4,884
   * - ``table.txt``
     - 579
     - 0
     - 65
     - 6,417

The stream cycles run to the last result, 2,104 cycles after the last vector,
and in ``resets.txt`` they include every stream up to its reset. The files
take about 0.8 MB.

Macro model
-----------

The kit's model of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` never fails a read,
so with it the memory test could not be seen to fail. Both sign-off
configurations therefore simulate the macro with ``tb/sram_macro_model.sv``,
which contains the kit's functional core model and can hold one read data bit
of either port at a fixed value. With no fault set it behaves exactly as the
kit's model.

The testbench sets a fault through the variables of the package
``macro_fault_pkg``, because a bench must not reach inside the design. Each
macro takes its number from its own instance path, whose names the
synthesized and final netlists of both levels keep (``u_lane0`` or
``\u_u_lane0``, ``g_macro[m]``, ``bank_sram[b]``), so the same run serves
the RTL and every netlist. Under ``lane_tb`` the path holds no lane number,
and the single lane counts as lane 0, so its macros are 0, 1 and 2.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``stuck_macros``
     - bit *i* selects macro *i*, which is macro *m* of lane *n* for *i* = 3\ *n* + *m* and map bank *b* for *i* = 12 + *b*, so that its fail bit in ``MBIST_STATUS`` is bit *i* + 2
   * - ``stuck_ports``
     - bit 0 selects ``A_DOUT``, bit 1 ``B_DOUT``
   * - ``stuck_bit``
     - the data bit, 0 to 31
   * - ``stuck_value``
     - the value at which the bit is held

A macro whose path fits neither pattern never gets a fault, so a renamed
instance makes run ``mbist`` fail rather than pass. With the faults left
unset, run ``mbist`` fails at each of its three faulty tests, reading
``MBIST_STATUS`` 0x00001 where 0x00007, 0x10003 and 0x3FFFF are due. The faulty
tests are part of run ``mbist`` and not a run of their own, because sign-off
allows a bench twelve runs and this bench has twelve.

Testbench runs
--------------

Every run is selected by ``+test=NAME``, and the runs with traffic also get
``+case=tests/cases/NAME.txt``. A run passes when every compared result
matches in reference, weights and scale, every ``x`` result and every gap
arrives in its cycle, and ``res_valid`` is never high without a due result.
The twelve runs take about 4.5 s together on the RTL.

Both testbenches serve either channel count. They import ``sondrio_pkg``,
which takes ``MAC_CHANNELS`` from the build's include file, and read from it
the slot length, the lane period, the port delays and the latency *L*. Each
build's design file names its own case folder. With one-cycle slots no
vector is dropped, so the vectors that runs ``registers`` and ``resets``
place in the second cycle of a slot become first-line vectors with results
of their own, and the testbench's drop count is checked only where a slot
lasts two cycles. ``SLOT_DROPS`` is read in both builds and must stay 0 at
eight channels. Run ``phase`` tests the slot phase, which one-cycle slots do
not have, so the eight-channel design file leaves it out. The eleven runs of
the eight-channel build take about 6 s together on the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - four channels
     - eight channels
   * - ``workload``
     - ``throughput_ppc`` 0.5, ``latency_cycles`` 2,104
     - ``throughput_ppc`` 1.0, ``latency_cycles`` 1,075
   * - ``registers``
     - the vectors of cycles 11, 13 and 17 of the ``STATUS.BUSY`` stream are dropped, ``SLOT_DROPS`` reads 3
     - the same vectors are accepted and compared, ``SLOT_DROPS`` reads 0
   * - ``resets``
     - the vector of cycle 20 of the last stream is dropped
     - the same vector is accepted and compared
   * - ``phase``
     - run
     - left out
   * - the others
     - cases from ``tests/cases/``
     - the same checks on cases from ``tests/cases_x8/``

Every run starts by asserting the three resets twice, each time for at
least its minimum length, and the monitors are enabled only during the
second assertion. This is needed in the gate-level runs of the top, which start
from random flip-flop values and simulate the lanes as RTL. When the reset
synchronizer starts at 0, the lanes' ``rst_n`` is low from time zero and
never falls, and the tag store's valid bits, whose clock gate stays shut in
reset, keep their start values. They then give results without a vector.
The first assertion releases the synchronizer, so the second reaches every
asynchronous reset with an edge. The silicon clears these flip-flops on the
reset level, so the design is not affected.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``workload``
     - a dense-array swath on all four lanes at the sustained maximum of one vector every two cycles: a first line of 2,048 columns of a repeating eight-column cell with die offsets, die noise and occasional defective dies, then a second line over the same columns that reads the first line's map writes
     - every result, and the figures ``throughput_ppc`` (0.5 at four channels, 1.0 at eight), ``latency_cycles`` (*L*) and ``mac_channels``; its activity gives the peak power
   * - ``gaps``
     - five lines over 128 columns with random gaps of whole slots in ``dv_valid`` (one slot, short runs, up to 40 slots) and an idle stretch longer than *L* with one isolated vector, all at the reset values of the registers
     - every result, the gaps in ``res_valid`` at the same distances, and the reset weight table
   * - ``inflight``
     - one column recurring at every even distance from 2 to 64 and at 80, 120 and 300 cycles behind a vector that moves its scale, columns 2\ *j* and 2\ *j* + 1 at 58, 60 and 62 cycles in both orders, and 1,000 vectors over 32 columns in random order with mixed tags
     - every result, the in-flight rule of the section Scale map timing and the write-through at exactly 60 cycles
   * - ``extremes``
     - three swaths of extreme samples (all 0, all 4,095, one die 0 or 4,095 against the rest, alternating, split 4 and 4, and a ramp) with ``SCALE_SHIFT`` written as 7. The first swath has an all-zero weight table with ``SCALE_MIN`` and ``SCALE_INIT`` at 0, the second a biweight table over eight entries, and the third ``SCALE_MIN`` and ``SCALE_INIT`` at 4,095. The settings change while no vector is in flight
     - every result; with the zero table the estimate stays at the median and the weights are zero
   * - ``tags``
     - lines with tags 1, 2 and 3, random tags and the reserved bits set, at ``SCALE_SHIFT`` 4 and then 0, with the noise stepped up and down between lines. One column's sum falls from 32 to 16 under a constant ``MAR`` of 1, and one sum written at ``k`` = 4 is read at ``k`` = 0, which saturates the scale. After the file, one column is restarted with tag 3 at ``k`` = 4 and ``SCALE_INIT`` 4,095 (sum 65,520), then read and updated by six untagged vectors 64 cycles apart at ``k`` = 1
     - every result, the map writes of each tag combination and the scale step; in the last step the sum about halves with each vector, so ``res_scale`` saturates at 4,095 for the first updates and not for the last, and the run fails unless both occur
   * - ``midflight``
     - writes of ``SCALE_SHIFT``, ``SCALE_INIT``, ``SCALE_MIN`` and three weight table entries while vectors are in flight, then first-line vectors in the same and in fresh columns
     - every compared result before the writes and after their acknowledge, and the timing of every ``x`` result
   * - ``registers``
     - reads and writes of every register and of unlisted addresses, including an access in the first cycle after each reset
     - reset values, masks, ``SCALE_SHIFT`` 5 to 7 read back as 4, read-only and unlisted addresses, ``STATUS.BUSY`` set in the cycle after a valid vector and clear *L* cycles after the last, ``ID`` bits 7 to 0 equal to ``MAC_CHANNELS``
   * - ``resets``
     - four streams separated by three assertions of ``rst_n`` in mid-traffic, one of them with only four vectors in flight. The second stream starts in cycle 1 and the third in cycle 3, so the slot phase is taken again after a reset. Each reset is also asserted alone and all together at its minimum length, in each cycle of a register transfer and of an MBIST start
     - the results due before each reset, no ``res_valid`` from the reset to the first new result, the registers at their reset values, the map content kept, and the handshake outcomes of the interface
   * - ``phase``
     - a stream over 48 columns whose first vector is in stream cycle 1, with 81 valid vectors in the second cycle of a slot: single ones after an accepted vector, bursts with ``dv_valid`` high in every cycle, a sender one cycle out of phase for four slots at a time, and one vector out of phase after the pipeline has emptied. The dropped vectors carry random tags and samples that would move their column's scale. A last line reads every column back
     - no result for a dropped vector, every other result in its cycle, and ``SLOT_DROPS`` at 81 after the stream
   * - ``table``
     - a weight table whose 32 entries set every bit, then its complement written while traffic runs; in each lane and with each table, pixels whose die pairs are symmetric about a fixed estimate reach every index 0 to 31. After the file, every entry is written as 1 with ``SCALE_SHIFT`` 0, and eight first-line pixels one slot apart have four samples at 2,048 and four at 2,049. Last, every entry is written as 63 with ``SCALE_INIT`` 16, and 16 first-line pixels one slot apart have five samples at 1,500 + *i* and three at 500 + *i*
     - every compared final weight equals the table entry at its index, so every bit of every entry is seen in every lane. The eight pixels average exactly half a count above 2,048, where the reciprocal rounded down gives the estimate 32,775 and the reference 2,048, so a carry lost or added in the product of the divide moves the reference. An entry of 63 has a radix-4 digit of 3 in every place, so the three low dies, far beyond the table, enter every product as three times the lower edge sample, and that sample takes bit 3 both set and clear in every lane. A bit of that triple lost moves the reference. Then test ``outlier``, as in the lane testbench, from a reset of its own
   * - ``mbist``
     - the memory test through the TAP, ``MBIST_CTRL`` mode 1 then start; after it, ``trst_n`` alone, the test again, and ``rst_n`` alone. Then the test with stuck read data bits of the macro model: bit 7 of port B of lane 0's west macro at 0, followed by ``trst_n`` alone and the test with the fault released; bit 20 of port A of map bank 2 at 1, followed by ``rst_n`` alone; bit 31 of port A of every macro at 0, then the test with the fault released, and a short stream
     - ``MBIST_STATUS`` done with no fail bit within 20 × 512 ``clk`` cycles and a few more, and 0 after each reset. With the faults it reads exactly 0x00007, 0x10003 and 0x3FFFF at done, with no other fail bit before, keeps done and the fail bit after the mode bit is cleared, and reads 0 after ``trst_n`` alone although the lane engines keep their fail bits. Each test after a release reads 0x00001, and every result of the stream is compared
   * - ``jtag``
     - TAP reset, instruction scans and data scans of every instruction, an instruction scan that passes Pause-IR twice (once straight from Capture-IR, once after two bits) and an ``IDCODE`` scan paused after 16 bits, so that the runs together take every arc of the TAP state diagram
     - ``IDCODE`` 0x15D0F001, Capture-IR 0001, ``BYPASS`` one bit and an unlisted instruction as ``BYPASS``, ``tdo`` low outside Shift-IR and Shift-DR, and the paused scans giving 0001 and ``IDCODE`` whole. Then test ``tap_reset``: ``MBIST_CTRL`` loaded with 2, with 3 after a finished memory test, and with 1, then five ``tck`` edges with ``tms`` high; the register must read 0 (read with ``tdo`` fed back to ``tdi``, so the read writes back what it captured) and a following swath of three lines must be exact

The mutant check of the top catches 27 of its 30 drawn mutants. The faulty
tests of run ``mbist`` catch two that no other run reaches: the fail
synchronizer of lane 1's west macro stuck at 0, seen when every macro fails,
and the start flag of the top's memory-test control left without its reset.
That flag then passes lane 0's fail bit on after ``trst_n`` alone, because
the lane engines keep their fail bits through ``trst_n``. The three
survivors cannot be reached by a run, for the reasons below.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - the clock of a lane tile-buffer macro's write port, or of the tag store's clock gate, inverted
     - the write and the shift move half a cycle earlier, inside a cycle in which their inputs are stable, and nothing reads the tag store in that cycle, so a zero-delay simulation gives the same values
   * - bit 6 of a lane ring's exit estimate inverted at its register output
     - the register holds between loads, and its hold path feeds the inverted bit back, so the bit flips in every held cycle. The finish stage takes the estimate exactly 2, 4, 6 or 8 cycles after each load, in every lane, when the flips have cancelled, so no value of the estimate makes a difference at the ports

The top's draw of control logic catches 19 of 20. Its survivor inverts bit
2 of the incrementer of lane 2's tile-buffer address. The counter then
visits the 512 words in another order, but still reads each word exactly 256
slots after writing it, so no result changes.

The mutant check of the lane counts the lane testbench alone, at a release
as in every run. It catches 29 of its 30 drawn mutants. A mutant is placed
in the module, so at the top all four lanes carry it. The half-count pixels
of run ``table`` catch a carry of the divide's compressor tree stuck at 1.
Three mutants change nothing at the top's ports but are seen at the lane's.
Bit 11 of the lane input register's column and bit 5 of one tag store
stage's column, inverted, send the request and the map write of every lane
to the same other column, so the top's map entries are only exchanged
between columns, while at the lane's ports ``scale_req_column`` differs from
the vector's column. The lane memory-test engine's done set whenever the
mode bit is low raises ``bist_done`` after reset, which ``MBIST_STATUS``
hides because its done is the AND of the five engines' done. A fourth, one
stage of the ring's slot-rate delay line of ``SCALE_SHIFT`` skipped, makes
a pixel finish with the ``k`` of the next slot of its lane. At the top that
differs only when ``SCALE_SHIFT`` is written with pixels in flight, whose
results are undefined (section Settings in flight). At the lane's ports the
settings are read at fixed points, so runs ``tags`` and ``settings`` show it
(``settings`` fails from its first vector, scale 10 against 11).

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - bit 1 of the ring's entry skew inverted in every cycle that holds it
     - the skew is reloaded with each slot and compared only when the phase counted from that slot is even, so the flips have cancelled wherever it is used, whatever the spacing of ``pix_slot``. A probe with slot spacings of 2 to 10 cycles, the ring's assertions off, gave the same port traces with and without the mutant (with them on, the ring's occupancy assertion fires at once in both)

The lane's draw of control logic catches 19 of 20. The stuck bits on port B
of a lane macro and on port A of every macro catch two faults of the port
select, each of which makes one pass that reads ones through one port only.
Which mutant survives depends on a proof with a time limit. Mutant 101
toggles the flag for the second operation of a word in the single-operation
elements as well. Those elements have 512 words, an even number, so the
flag enters every two-operation element at 0 as without the mutant, and no
operation changes. Sign-off proved it equivalent and drew mutant 110 in its
place in runs 65 and 67, but did not finish the proof in run 66, which ran
beside run 67 and kept 101 as the survivor. Mutant 110 leaves the ring's
slot counter without its reset. The ring is empty after a reset, so the
first count only chooses the first position pair, and the exit skew
restores the latency. Probe cases with a reset after each of the four
counts pass with the mutant.

At eight channels the lane's design testbench alone catches 30 of the 30
drawn mutants and 18 of 20 in control logic, and covers 99.55% of the lines
and 99.01% of the branches. The draw is the build's own, since its ring is
another module and its scale reciprocal splits the divide in two for slots
four cycles apart. A carry of die 4's normalizing multiply lost at bit 8
survived the case files. It lowers the product by 512, which moves the
index only where the product lies less than 512 above a boundary and the
carry is set, for 14 pairs of scale and normalized residual among the
scales 64 to 127. The boundary pixels of run ``table`` reach each of them on
every die and catch it. The survivors below change the lane's ports under no
input that the interface allows.

.. list-table::
   :header-rows: 1

   * - survivor at eight channels
     - why no run sees it
   * - the memory-test engine's flag for the second operation of a word toggled in the single-operation elements as well
     - as mutant 101 at four channels, the flag enters every two-operation element at 0, because the single-operation elements have 512 words
   * - the ring's slot counter without its reset
     - after a reset the ring is empty, and pixels entering at any count of the counter fill the positions in the same order from another start, each in the cycle it empties. The exit skew restores the latency, so no result or cycle changes

Bit 15 of the scale reciprocal's divisor stuck at 1, where three times the
divisor is formed, was proved equivalent in the last run and survived an
earlier draw whose proof did not finish. The divisor is the clamped scale
shifted up to bit 15, and the clamped scale is at least 16 (``SCALE_MIN`` 0
acting as 1), so the bit is 1 from the third cycle after power-up on.

At eight channels the top's design testbench alone catches 29 of its 30
drawn mutants and 19 of 20 in control logic, and covers 99.735% of the lines and 98.919% of the branches. The
flat weight table of 63 at the end of run ``table`` catches bit 3 of lane
0's lower edge sample stuck at 0 where its triple is formed, which enters
a product only through a radix-4 weight digit of 3, so no other table of
the benches reaches it. The two survivors stand at places that survive at
four channels too, for the reasons given there: the clock of lane 0's west
tile-buffer macro inverted at its write port, and bit 2 of the incrementer
of lane 2's tile-buffer address. At the same commit the
four-channel figures are those released: 27 of 30 and 19 of 20 at the top,
29 of 30 and 19 of 20 in the lane, with coverage unchanged. Every run of
both eight-channel testbenches also passes on its level's synthesized
netlist, from three random starts and from all ones.

The ring's saturation of a new estimate at 65,535 is not reached by any
input either, because ``16 S / W`` never exceeds 16 × 4,095 and ``RECIP``
is rounded down. At the top, one-cycle slots take the phase at reset, so the
deal's branch that waits for the first valid vector is not reached.

The saturation of ``MAR`` at 4,095 is not reached by any input, because an
absolute residual never exceeds 16 × 4,095. ``test_mode`` is held at 0 in
every run, so the reset synchronizers' bypass is not simulated.

Lane testbench
--------------

``lane_tb`` (``tb/lane_tb.sv``) is the lane's design testbench. It
instantiates ``sondrio_lane`` as ``dut``, touches only its ports and
compares every defined result with the model's. The deal register presents
the vector of stream cycle *t* on the ``pix_`` ports in cycle *t* + 2
(section Slots, pipeline and latency of the specification), so the lane's
offsets are those of the top less two. The testbench raises ``pix_slot``
once every lane period (8 cycles at four channels, 4 at eight) from the
first slot of a segment, valid or not, and owns the scale map. The map
model reads a request's entry with the edge that ends the top's read cycle,
one cycle after the request, drives it on ``scale_rsp_data`` in the
response cycle, and writes each ``out_scale_write`` with the edge that ends
the top's write cycle, one cycle after ``out_valid``. A read sees a write of
the same edge, so a vector sees its column's write from the in-flight
distance *D* back and no nearer one, as lane 0 does at the top. That is
eight slots at four channels (*D* = 60) and 14 slots at eight (*D* = 54,
where 13 slots are 52 cycles). A model that read the entry in the response
cycle would let a vector see a write from 51 cycles back at eight channels,
and run ``inflight`` of the eight-channel cases fails with it.

.. list-table::
   :header-rows: 1

   * - event, for a vector on the ``pix_`` ports in cycle *p*
     - four channels
     - eight channels
   * - ``scale_req_valid`` and ``scale_req_column``
     - *p* + 2,040
     - *p* + 1,017
   * - map read, clocked at the end of
     - *p* + 2,041
     - *p* + 1,018
   * - ``scale_rsp_data`` driven by the map model
     - *p* + 2,044
     - *p* + 1,021
   * - ``out_valid`` and the other ``out_`` ports
     - *p* + 2,100
     - *p* + 1,071
   * - map write, clocked at the end of
     - *p* + 2,101
     - *p* + 1,072

``model.run_lane`` gives the lane's results from a stream of lane slots,
with the settings read at the points that the interface document gives
(section Lane ports): ``ctl_scale_shift`` and ``ctl_scale_init`` in cycle
*p* + 2,044, ``ctl_scale_min`` in *p* + 2,045 and ``ctl_scale_init`` again
in *p* + 2,099 for a restarted column. A result is ``x`` where a
``tbl_write`` falls between its slot and its result, or where its map entry
is unknown. ``model/gen_cases.py`` writes the lane's eleven case files
(``tests/cases/lane_*.txt``) beside the top's. Their records are ``v`` for a
valid slot, ``i`` for an idle first slot, ``c`` for a ``ctl_`` change and
``t`` for a table write at a lane cycle, ``reset`` with its length,
``end``, and ``r`` for a result with its reference, weights, scale and map
write. The generator checks that the lane's workload results equal every
fourth result of the top's workload, and that each table sweep shows all
32 entries.

Every run checks, from the third cycle of reset on, that each valid vector
gives exactly one request and one result in its cycles with its column,
that no pulse comes in any other cycle, that ``out_reference``,
``out_weight``, ``out_scale``, ``out_scale_write`` and ``out_scale_sum``
equal the case file's, that the ``out_`` ports are zero while ``out_valid``
is low, that ``bist_done`` stays low until a memory test is started and
that ``bist_fail`` stays 0 outside the fault tests. Every run except
``workload`` drives random values on the ``pix_``, ``tbl_`` and
``scale_rsp_data`` ports outside their cycles. The twelve runs take about
0.6 s together on the RTL at either count.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``workload``
     - the peak workload as lane 0 sees it at the top: vectors 0, 4, 8 and so on of the top's run ``workload`` (1,024 vectors, columns 0, 4, 8 and so on of both lines), ``SCALE_INIT`` 10, one vector every slot, the ``pix_`` ports held between slots as the deal register holds them, and the top run's timeline (``rst_n`` rising in cycles 37 and 120, first slot in cycle 263, end in cycle 10,612)
     - every result, ``FIGURE throughput_ppc`` 0.125, ``latency_cycles`` 2,100 and ``mac_channels`` 4, and at eight channels (2,048 vectors, one every four cycles) 0.25, 1,071 and 8; the run's activity gives the lane's power
   * - ``gaps``
     - idle slots between vectors and columns 0, 32, 2,047, 2,048, 2,080, 4,064 and 4,095, so every column bit is seen at the request and the result
     - every result
   * - ``inflight``
     - one column at distances of 1 to 12, 15 to 17 and 32 slots, then random recurrences
     - each vector sees the write from the in-flight distance back (eight slots, 14 at eight channels) and no nearer one
   * - ``extremes``
     - samples at 0 and 4,095, the zero and biweight tables, and the floor and start scale at 4,095
     - every result
   * - ``tags``
     - every tag, restarted sums, and sums written at ``k`` = 4 and read at ``k`` = 0
     - every result and map write, the scale saturating
   * - ``settings``
     - 209 ``ctl_`` changes in slot cycles, with ``k`` changing every slot for three lines while vectors of one column are in flight
     - all 448 results, each with the settings read at its own points
   * - ``table``
     - all 32 entries in a pattern and its complement through ``tbl_``, written while traffic runs, every index reached; then every entry 1, ``k`` = 0, and eight first-line pixels with four samples at 2,048 and four at 2,049. After the file, ``rst_n``, the table 63 − *i*, ``k`` = 0, and 4,096 first-line pixels at each ``SCALE_INIT`` from 64 to 127, whose dies *d* and *d* + 4 lie symmetric about a centre at offsets on both sides of every index boundary, each offset on every die
     - every final weight equal to the entry at its index, the half-count pixels at reference 2,048, and every boundary pixel against the testbench's own arithmetic of the specification
   * - ``resets``
     - ``rst_n`` alone in mid-traffic in five phases of the lane period, at the minimum length of 300 ns (36 cycles) and longer, and a vector in the first slot after each reset
     - no result of a vector in flight, the first vector after each reset, map entries from before a reset read after it, and the weight table back at its reset values
   * - ``mbist``
     - traffic, a ``bist_start`` edge with ``bist_mode`` low, two clean tests, port B bit 7 of macro 0 stuck at 0, ``rst_n``, a clean test, port A bit 31 of every macro stuck at 0, ``rst_n``, a clean test and traffic again
     - no test without the mode, ``bist_done`` 10,245 cycles after the start edge (no sooner than 20 × 512), ``bist_fail`` exactly 001 and 111 with the faults and 0 without, done and fail held after ``bist_mode`` falls and cleared by ``rst_n``, every result after the tests
   * - ``random`` (two case files)
     - 1,000 seeded vectors with random ``ctl_`` and ``tbl_`` writes, and a reset in the second
     - every defined result (590 and 316)
   * - ``outlier``
     - the reset settings and table; one first-line vector with die 5 at 3,500 among dies near 2,000, then 20 lines of 128 columns at 2,000 with noise of 2 counts and a defect line with die 5 at 3,500 on 64 columns and defects of ±50 to ±1,500 counts on each die elsewhere
     - each reference within the good dies' range widened by 1 + *s*/4 counts (one die's pull under the reset table is at most 1.75 *s* / 7), and the defective die alone at the lowest weight

Model tests
-----------

``python3 -m pytest tests/test_model.py`` runs in CI in about 2 s. Each test
was seen to fail against a locally broken copy of the model.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - ``test_constant_mar_from_both_sides``
     - at every ``k`` from 0 to 4 a constant ``MAR`` settles at exactly ``MAR << k`` from below and from above, without overshoot
   * - ``test_step``
     - a step of ``MAR`` up and down at every ``k`` settles at the new target
   * - ``test_noisy_constant``
     - ``MAR`` with noise of ±2 keeps the sum within the noise band, its mean within 0.5 of the target, and it then settles exactly
   * - ``test_falling_scale_settles_exactly``
     - ``k`` = 4, ``A`` = 32 and a constant ``MAR`` of 1 settle at 16, not 31
   * - ``test_recip_table_ends``
     - ``RECIP[0]`` = 65,535 and ``RECIP[255]`` = 32,832
   * - ``test_single_weight_mean``
     - a single nonzero weight gives ``16 x`` exactly below 1,024 and within two units above, and the reference ``x``
   * - ``test_zero_weights_keep_estimate``
     - all-zero weights keep the estimate, and a pixel then returns the median
   * - ``test_start_estimate``, ``test_scale_terms``, ``test_table_index``
     - the median, hand-derived ``ms``, ``c`` and ``t``, ``SCALE_MIN`` 0 acting as 1, saturation of ``s16``, and an index of 6 at 1.5 scales
   * - ``test_huber_reset_table``
     - the reset weight table
   * - ``test_first_line_and_hold_writes_init``
     - tag 3 writes ``SCALE_INIT << k``, tag 1 updates and tag 2 writes nothing
   * - ``test_register_write_masks``
     - register masks and ``SCALE_SHIFT`` 7 stored as 4
   * - ``test_timing_of_both_configurations``
     - *L*, the read and write cycles and the in-flight distance of four and eight channels
   * - ``test_inflight_distance``, ``test_shared_word_at_inflight_distance``
     - a later vector of one column sees the earlier write at 60 and 62 cycles but not at 2 or 58, and a word's other half at 60 cycles; at eight channels 54 and 55 but not 1 or 53
   * - ``test_write_in_flight_marks_reachable_results``
     - ``x`` exactly from *c* − *L* to *c* + 64, and the new value after it, in both configurations
   * - ``test_reset_loses_results_and_clears_registers``
     - lost results, map writes kept and lost, registers back at their reset values, in both configurations
   * - ``test_slot_phase_from_first_vector``, ``test_slot_phase_kept_until_reset``
     - a stream starting in cycle 0, 1, 3 or 4,000 has every second vector accepted from its first one, the phase holds over an idle stretch longer than *L*, and a reset lets the next stream take a new phase; at eight channels nothing is dropped
   * - ``test_dropped_vector_leaves_no_result_and_no_write``
     - a dropped vector gives no result, leaves its neighbours' results as they are without it, and writes nothing that a later vector of its column reads
   * - ``test_case_files_match_model``, ``test_case_files_regenerate_identically``
     - the committed case files agree with the model and regenerate byte for byte
   * - ``test_lane_timing``
     - the lane's request, response and result cycles, the top's less two
   * - ``test_lane_sees_write_from_eight_slots_back``
     - a lane vector sees its column's write from eight slots back and not from seven
   * - ``test_lane_settings_read_points``
     - a ``ctl_`` change in the cycle of a read point reaches that vector and not the one a slot earlier
   * - ``test_lane_table_write_in_flight_marks_result``
     - a table write between a vector's slot and its result gives ``x``, and one before its slot the new weight
   * - ``test_lane_reset_loses_results_keeps_map_and_restores_table``
     - a reset loses the results in flight, keeps the map writes before it and restores the reset table
   * - ``test_lane_hold_writes_nothing_and_unknown_entry_gives_x``
     - tag 2 writes nothing, and a vector on an unknown entry gives ``x``

Note that the divide's reciprocal table is rounded down. With a single
weight the new estimate is then up to two units below ``16 x`` near full
scale, one more than the specification's bound of one unit. The reference
after rounding is still ``x``.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - D1 ring holds only two pixels
     - run ``workload`` at one vector every two cycles, with ``throughput_ppc`` and every result compared
   * - D2 scale dead band
     - model tests of a step and of a noisy constant ``MAR`` at every ``k``, and run ``tags`` with the noise stepped between lines
   * - D3 handshake cleared by one reset only
     - runs ``resets`` and ``registers``
   * - D4 shared map word read and written in one cycle
     - run ``inflight`` with columns 2\ *j* and 2\ *j* + 1 and one column at exactly 60 cycles
   * - D5 goals fixed for eight channels
     - ``FIGURE mac_channels`` of run ``workload`` and the sign-off goals
   * - D6 slot phase at four channels
     - run ``phase``, whose stream starts in cycle 1 and drops vectors in the second cycle of a slot, the second and third streams of run ``resets``, and the model tests of the slot phase
   * - D7 supply taps
     - the EM report, outside the testbench
   * - D8 bus and tag store counts
     - none needed
   * - D9 SRAM read margin
     - slow-corner timing, outside the testbench
   * - D10 four-channel lap of nine cycles
     - every run with traffic, as for R4

The second review of the plan added four cases.

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - R1 scale average settling one count high after a fall
     - the rounded-up subtraction in ``scale_update``, ``test_falling_scale_settles_exactly`` and run ``tags`` (column 2000 settles from 32 to 16 at ``k`` = 4)
   * - R2 ``SCALE_SHIFT`` changed between swaths with pixels in flight
     - ``STATUS.BUSY`` and the rule of the section Settings in flight, checked by runs ``midflight`` and ``registers``
   * - R3 first-line and hold-scale pixel leaving the previous swath's sum
     - the write of ``SCALE_INIT << k``, ``test_first_line_and_hold_writes_init`` and run ``tags`` (line 6 carries tag 3, line 7 reads it)
   * - R4 four-channel ring needing nine cycles a lap
     - every run with traffic, since every compared result has passed both halves of four laps against the model, and run ``workload`` keeps every position pair of the ring filled

Gate-level runs
---------------

Sign-off's gate-level check runs every bench run, ``mbist`` and ``jtag``
among them, on each level's synthesized netlist and on its final netlist
(the netlist that sign-off writes from the routed database), from three
random starts and from all ones, with cells from Liberty and no delays. At
the lane level ``lane_tb`` drives the lane's netlist alone, and at the top
level the top's netlist runs around the lanes' RTL. In runs 13
and 15 of the runs table all 24 items passed on the lane's synthesized
netlist and on the final netlists of runs 12 and 14. The lane of run 16 and
the top of run 17 are in runs 18 and 19, whose results are in the sign-off
record. With the faulty tests in run ``mbist``, all 24 items passed again at
both levels, on the synthesized netlists and on the final netlists of the top
of run 36 and of its lane, and every start of run ``mbist`` read 0x00007,
0x10003 and 0x3FFFF from them.

Open items
----------

A case file sets the cycle of a stream's first vector within the stream, not
its distance from the release of ``rst_n``, which the testbench sets. The
streams of run ``resets`` start in stream cycles 0, 1 and 3, so both
parities against the release are driven as long as the testbench keeps one
distance. The ``resets`` traffic does not compare a vector that reads a map
entry written before a reset, although the map keeps it. A ``SCALE_SHIFT``
change without first-line pixels is covered only in two columns of run
``tags``, one from its case file and one from its last step.

The lane testbench asserts ``rst_n`` just after a falling edge and releases
it on one, so the release is not moved within a cycle. It changes ``ctl_``
only in slot cycles, which are never the cycle of a read point in either
build, so a change in the cycle of a read point is covered only by the
model test. Run ``random`` compares 590 and 316 of its results (580 and 314
at eight channels), because table writes in flight and resets leave results
and map entries undefined until their columns restart. For an ``x`` result ``out_scale_sum`` is not compared, even for
tag 3, whose sum is known. The write-through of a shared map word (columns
2\ *j* and 2\ *j* + 1) is a matter of the top level, tested only there.
