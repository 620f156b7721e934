Sondrio-REF specification
=========================

Sondrio-REF builds a defect-free reference for every pixel position of a
swath from the samples of eight dies. It accepts one die vector per cycle of
``clk`` (118 MHz), deals the vectors in turn to four identical lanes, and
merges the lanes' results back in pixel order. Each lane estimates the
reference with an iteratively reweighted M-estimator. The top level keeps a
scale for each of the strip's 4,096 columns and smooths it with a
power-of-two running average. The block is implemented in IHP SG13G2 as two
hardened levels: the lane ``sondrio_lane``, placed four times as ``u_lane0``
to ``u_lane3`` from north to south, and the top level ``sondrio_ref``.

Ports and registers are given in the interface document. This document
defines the function bit for bit, the pipeline and its latency, the clocks,
resets and modes, and the floorplan and power plan. The Python reference
model (``model/sondrio_model.py``) implements the arithmetic sections below
exactly, and the testbench compares every result against it.

Numbers and formats
-------------------

All arithmetic is on unsigned or two's-complement integers. ``>>`` is a
logical shift right (floor division by a power of two), ``bitlen(v)`` is the
position of the highest set bit plus one (``bitlen(1) = 1``), and
``min``/``max`` saturate.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample ``x[d]``, die *d* = 0 to 7
     - 12
     - unsigned count, 0 to 4,095
   * - estimate ``mu``
     - 16
     - unsigned, 4 fraction bits (U12.4)
   * - absolute residual ``ra[d]``
     - 16
     - unsigned, U12.4
   * - weight ``w[d]``
     - 6
     - unsigned, 0 to 63 (the table's scale is free; 32 is the reset table's 1.0)
   * - weighted sum ``S``
     - 21
     - unsigned, below 2\ :sup:`21` (8 × 63 × 4,095)
   * - weight sum ``W``
     - 9
     - unsigned, 0 to 504
   * - scale sum ``A`` (map entry)
     - 16
     - unsigned, the scale with ``k`` fraction bits
   * - ``MAR``
     - 12
     - unsigned count
   * - table index ``idx``
     - 5
     - 0 to 31

Per-pixel arithmetic
--------------------

Start estimate
~~~~~~~~~~~~~~

The eight samples are sorted in ascending order, ``o1 <= ... <= o8``. The
start estimate is the mean of the fourth and fifth order statistics, exact in
U12.4::

    mu0 = 8 * (o4 + o5)

Column scale and its reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``k`` is the value of ``SCALE_SHIFT`` (0 to 4). The pixel's scale sum
``A_in`` is ``SCALE_INIT << k`` when the pixel carries the first-line tag,
and otherwise the map entry of its column as read (see Scale map). The scale
in U12.4, its floor and its normalized reciprocal are then::

    s16  = min(65535, A_in << (4 - k))
    s16e = max(s16, max(SCALE_MIN, 1) << 4)
    es   = bitlen(s16e)                    # 5 to 16
    sn   = s16e << (16 - es)               # 32,768 to 65,535
    ms   = floor(2**26 / sn)               # 1,024 to 2,048
    c    = max(0, es - 7)
    t    = es + 8 - c                      # 13, 14 or 15

``ms``, ``c`` and ``t`` are formed once per pixel, before the pixel enters
the reweighting ring, and ride with it.

One iteration
~~~~~~~~~~~~~

Each pixel makes four iterations (laps of the ring). Iteration *i* takes the
estimate ``mu`` and gives ``mu'``::

    ra[d]  = abs(16 * x[d] - mu)                       # 0 to 65,535
    q[d]   = ra[d] >> c
    p[d]   = (q[d] * ms) >> t                          # floor(4 |r| / s), approximately
    idx[d] = min(31, p[d])
    w[d]   = TABLE[idx[d]]
    E      = EDGE[(ms - 1024) >> 7] << (t + c - 13)    # U12.4, t + c - 13 = es - 5
    xs[d]  = x[d]                  if p[d] <= 31
             (mu + E) >> 4         if p[d] >= 32 and 16 * x[d] > mu
             (mu - E + 15) >> 4    if p[d] >= 32 and 16 * x[d] < mu
    S      = sum(w[d] * xs[d])
    W      = sum(w[d])
    if W == 0:
        mu' = mu                                       # every weight zero: estimate kept
    else:
        e   = bitlen(W)                                # 1 to 9
        Wn  = W << (9 - e)                             # 256 to 511
        m   = RECIP[Wn - 256]                          # 16 bits
        mu' = min(65535, (S * m + 2**(10 + e)) >> (11 + e))

``EDGE[j] = floor(1984 / (9 + j))`` for *j* = 0 to 8, which is 220, 198, 180,
165, 152, 141, 132, 124 and 116. ``RECIP[j] = floor((2**24 - 1) / (256 + j))``
for *j* = 0 to 255, so that ``RECIP[0] = 65535`` and ``RECIP[255] = 32832``.
``mu'`` is ``16 S / W`` within about two units of the last place (1/8
count), mostly below it, because ``RECIP`` is rounded down. Note that
``p`` reaches 32 whenever ``ra >= 2**(es + 3)``, so an implementation may
saturate on that comparison and needs a multiplier of only 10 by 12 bits.

A sample whose index saturates (``p >= 32``) keeps the weight of entry 31,
but enters ``S`` as the edge sample ``xs``, which lies on the sample's side
of the estimate at the edge residual ``E``, rounded toward the estimate. For
every scale ``E`` is below ``7.75 s16e`` and at least 0.88 times it, and no
residual at index 31 is smaller than ``7.75 s16e``. A saturated sample
therefore pulls the estimate less than any sample at index 31. ``E`` itself
gives an index of at most 30, so ``xs[d]`` lies between ``mu / 16`` and
``x[d]`` and needs no clamp, and an ``E`` of 2\ :sup:`16` or more leaves no
sample beyond the table. The weights, ``W`` and the final weights are those
of ``idx``, and a table whose entry 31 is 0 gives the same ``S`` as the
plain samples.

The weights ``w[d]`` of the fourth iteration are the pixel's final weights,
and its estimate after the fourth iteration, ``mu4``, is its final estimate.

Results
~~~~~~~

::

    reference = min(4095, (mu4 + 8) >> 4)
    a[d]      = abs(16 * x[d] - mu4)       # sorted ascending: b1 <= ... <= b8
    MAR       = min(4095, (b4 + b5 + 16) >> 5)

Scale update
~~~~~~~~~~~~

The map holds the running sum ``A = 2**k * s`` of each column's scale ``s``.
It is the recursive running average of the paper on SEU hardening of
recursive moving-average filters (Section IV.A, equation (2)),
``y[n] = y[n-1] + (x[n] - x[n-N]) / N``,
kept as the sum ``N y`` so that only adders are needed, with ``y[n-1]``
standing for ``x[n-N]`` because the map holds one word per column. The
update subtracts the average rounded down when the sum lies at or below its
target ``MAR << k`` and rounded up when it lies above, so that a constant
``MAR`` settles at exactly ``MAR << k`` from either side, without a dead
band and without overshoot::

    if A_in > (MAR << k):
        A_out = A_in + MAR - ((A_in + 2**k - 1) >> k)
    else:
        A_out = A_in + MAR - (A_in >> k)

``A_out`` never exceeds ``max(A_in, MAR << k)``, so it fits 16 bits. The tags
decide what is written:

.. list-table::
   :header-rows: 1

   * - first line (``dv_tag[0]``)
     - hold scale (``dv_tag[1]``)
     - pixel normalizes with
     - map write
   * - 0
     - 0
     - map entry
     - ``A_out``
   * - 1
     - 0
     - ``SCALE_INIT << k``
     - ``A_out``
   * - 0
     - 1
     - map entry
     - none
   * - 1
     - 1
     - ``SCALE_INIT << k``
     - ``SCALE_INIT << k``, without the MAR update

A pixel with both tags restarts its column in the current units, so that the
next line does not read the previous swath's sum. The result's scale is the
integer part of the column's scale after this pixel::

    res_scale = min(4095, A_written >> k)      # A_in >> k when nothing is written

Settings in flight
~~~~~~~~~~~~~~~~~~

A pixel reads ``SCALE_SHIFT``, ``SCALE_INIT``, ``SCALE_MIN`` and the weight
table at several points of its pipeline. A write to any of them while a
valid vector is in flight (``STATUS.BUSY`` set) may reach the pixels in
flight in part; their results are then undefined, but their timing is not,
and every vector that enters after the write has been acknowledged uses the
new values throughout. Software changes ``SCALE_SHIFT`` between swaths only
once ``STATUS.BUSY`` has cleared, and starts each swath with first-line
pixels, whose sum is restarted in the new units.

Slots, pipeline and latency
---------------------------

Cycles are counted in ``clk``. A vector presented on the ``dv_`` ports in
cycle *t* (``dv_valid`` high at the rising edge that ends cycle *t*) gives
its result on the ``res_`` ports in cycle *t* + *L*, with the same *L* for
every vector. The stream is cut into slots, which the top deals to the lanes
in turn, valid or not, so every pixel has the same latency and the merge
takes the lane whose slot is leaving the pipeline.

``MAC_CHANNELS`` is 4 in the released build and 8 in the eight-channel
build, each set by the include file that its design file names
(``rtl/x4`` or ``rtl/x8``). With four channels an
iteration takes two ring positions, a slot lasts two cycles and each lane
sees one slot every eight cycles, so the block accepts one vector every two
cycles. The slot phase is taken from the first valid vector after ``rst_n``
is released, which starts slot 0 (lane 0). A valid vector in the second
cycle of a slot is dropped, gives no result and is counted in
``SLOT_DROPS``. With eight channels a slot is one cycle, counted from the
release of ``rst_n``, and each lane sees one every four cycles. The two
builds differ in the figures below. Every cycle number elsewhere in this
document and in the interface document is given for the four-channel build,
and the interface document lists the eight-channel figures in a section of
their own.

.. list-table::
   :header-rows: 1

   * - figure
     - 4 channels (released)
     - 8 channels
   * - slot length, cycles
     - 2
     - 1
   * - cycles between slots of one lane
     - 8
     - 4
   * - tile buffer delay, cycles
     - 2,048
     - 1,024
   * - lane ring, input register to output register, cycles
     - 40
     - 35
   * - scale request from the lane (``scale_req_``)
     - *t* + 2,042
     - *t* + 1,019
   * - map read cycle (port A clocked at its end)
     - *t* + 2,043
     - *t* + 1,020
   * - scale response to the lane (``scale_rsp_data``)
     - *t* + 2,046
     - *t* + 1,023
   * - ring input register
     - *t* + 2,056
     - *t* + 1,032
   * - ring output register
     - *t* + 2,096
     - *t* + 1,067
   * - lane output register (``out_``)
     - *t* + 2,102
     - *t* + 1,073
   * - merge register, map write cycle (port B clocked at its end)
     - *t* + 2,103
     - *t* + 1,074
   * - output register (``res_``), latency *L*
     - *t* + 2,104
     - *t* + 1,075
   * - in-flight distance *D* (write cycle − read cycle)
     - 60
     - 54
   * - latency budget
     - 2,200
     - 1,100

The stages of the four-channel build are:

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - cycles
     - the vector of cycle *t* is in it during
   * - input register
     - top, west strip
     - 1
     - *t* + 1
   * - deal register (lane ``pix_`` ports)
     - top, west strip
     - 1
     - *t* + 2
   * - lane input register, tag store and tile buffer write
     - lane
     - 1
     - *t* + 3
   * - tile buffer, ping-pong of two 256-slot tiles
     - lane
     - 2,048
     - *t* + 4 to *t* + 2,051
   * - SRAM read, captured at the SRAM pins, then aligned
     - lane
     - 2
     - *t* + 2,052 to *t* + 2,053
   * - median of the eight samples, sorting network
     - lane
     - 3
     - *t* + 2,054 to *t* + 2,056
   * - ring entry skew, four laps of eight stages, both halves, exit skew
     - lane
     - 40
     - *t* + 2,057 to *t* + 2,096
   * - final residuals, median absolute residual, scale update
     - lane
     - 5
     - *t* + 2,097 to *t* + 2,101
   * - lane output register (lane ``out_`` ports)
     - lane
     - 1
     - *t* + 2,102
   * - merge register (scale map port B write)
     - top, east strip
     - 1
     - *t* + 2,103
   * - output register (``res_`` ports)
     - top, east strip
     - 1
     - *t* + 2,104
   * - total *L*
     -
     - 2,104
     -

Scale map timing
~~~~~~~~~~~~~~~~

The lane issues the scale request of the vector of cycle *t* from a register
in cycle *t* + 2,042 (``scale_req_valid`` and ``scale_req_column``). The top
registers it, and map port A reads the word with the clock edge that ends
cycle *t* + 2,043 (the read cycle). The top captures the macro's output at
its pins, selects the half, and drives ``scale_rsp_data`` from a register
in cycle *t* + 2,046, when the lane takes it. The map write of the same
vector is clocked by the edge that ends cycle *t* + 2,103 (the write cycle).
Only valid vectors read and write the map.

A read sees every write clocked by the same or an earlier edge. When a read
and a write address one word with the same edge, the read on port A is
dropped and port B performs a write-through, whose output serves the read,
including the half that is not written. Ports A and B therefore never
address one word with the same edge. For two vectors of one column at cycles
*t1* < *t2*, the later one sees the earlier one's write when
*t2* − *t1* >= *D* = 60 (the in-flight distance); when it is closer, the
later vector normalizes with the map content from before the earlier write,
and its own write replaces the earlier one. Columns 2*j* and 2*j* + 1 share
a word, and at exactly 60 cycles apart the read and the write of the two
meet in one cycle, where the write-through gives the reader the new half.
With two-cycle slots every distance between accepted vectors is even. At
eight channels *D* is 54 and every vector is accepted, so any distance can
occur, odd ones included.

Lane
----

Tile buffer and tag store
~~~~~~~~~~~~~~~~~~~~~~~~~

Three ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros side by side hold the 96
sample bits of one slot per word. Port A writes the current tile and port B
reads the other, so a slot is read exactly 256 slots (2,048 cycles) after it
is written and the two ports never meet on one address. The slot's column,
its two used tag bits and ``dv_valid`` (15 bits) go through a tag store of
256 slots, 3,840 flip-flops and a few more for the alignment to the ring,
that advances once per slot behind a clock gate. The SRAMs' ``A_DLY`` and
``B_DLY`` pins are tied to 1.

Scale request and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag store provides the slot's column early enough for the request at
*t* + 2,042. The response arrives at *t* + 2,046, ten cycles before the ring
input register. In that time the lane substitutes ``SCALE_INIT << k`` for
first-line pixels, applies the floor and forms ``es``, ``ms``, ``c`` and
``t``.

Reweighting ring
~~~~~~~~~~~~~~~~

The ring is an eight-stage loop of eight positions. Each pixel makes four
laps, and the estimate of a lap is ready at the end of its eighth cycle, in
time for stage 1 of the next lap.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - residuals ``ra[d]`` of the samples against the estimate
   * - 2
     - normalizing multiplies ``q[d] * ms``, edge residual ``E``
   * - 3
     - table index and reads of the 32-entry weight table (one read port a channel), edge samples ``xs[d]``
   * - 4
     - weighted products ``w[d] * xs[d]`` on ``MAC_CHANNELS`` channels
   * - 5
     - sum trees of the weighted samples (``S``) and of the weights (``W``)
   * - 6
     - reciprocal of the weight sum, ``e`` and ``RECIP[Wn - 256]``
   * - 7 and 8
     - multiply, rounding and saturation to the new estimate

With four channels (the released build) a pixel takes two consecutive
ring positions, half A with dies 0 to 3 and half B with dies 4 to 7, and a
lap runs as follows, counted from the cycle *c* in which half A is in
stage 1:

.. list-table::
   :header-rows: 1

   * - cycle
     - half A
     - half B
     - whole pixel
   * - *c*
     - stage 1
     -
     -
   * - *c* + 1
     - stage 2
     - stage 1
     -
   * - *c* + 2
     - stage 3
     - stage 2
     -
   * - *c* + 3
     - stage 4, weight sum of A
     - stage 3
     -
   * - *c* + 4
     - stage 5, weighted sum of A
     - stage 4
     - weight sum ``W`` complete
   * - *c* + 5
     -
     - stage 5
     - weighted sum ``S`` complete, reciprocal of ``W``
   * - *c* + 6, *c* + 7
     -
     -
     - multiply, rounding and saturation
   * - *c* + 8
     - stage 1 of the next lap
     -
     - new estimate used

A lap therefore remains eight cycles, and the two halves use one estimate
(review case R4). Pixels arrive at the ring every eight cycles, and each
stays 32 cycles, so four pixels share the eight positions. Pixel *j* of a
lane, counted over every slot since the slot phase was taken, waits
``d = 2 (j mod 4)`` cycles before stage 1 and ``6 - d`` cycles after its
last lap. Pixels then take position pairs 0, 2, 4 and 6 in turn, each pair
is refilled in the cycle it empties, and the ring's latency, input register
to output register, is 40 cycles for every pixel.

With eight channels a pixel takes one position and a lap is stages 1 to 8
in eight consecutive cycles. Pixels arrive every four cycles, which alone
would fill only two positions (D1), so pixel *j* waits
``d = floor(j / 2) mod 4`` cycles before stage 1 and ``3 - d`` cycles after
its last lap. Pixels take positions 0, 4, 1, 5, 2, 6, 3, 7 in turn, and the
latency is 35 cycles. A pixel that waits 0 cycles enters stage 1 straight
from the ring's inputs in its slot cycle, and the others from the ring's
input register. In stage 8 of the last lap the new estimate, the samples
and the final weights load the exit register, which the pixel leaves
``3 - d`` cycles later. The arithmetic is that of the four-channel ring, and
the stages register it as below.

.. list-table::
   :header-rows: 1

   * - stage (eight channels)
     - work
     - registered at its end
   * - 1
     - entry select, the eight residuals, three times ``ms``, ``es - 5``
     - residuals, ``3 ms``, ``es - 5``
   * - 2
     - shift by ``c``, radix-4 multiply by ``ms``, carry of the low 13 bits, ``E``
     - index sum and carry, low carry, saturation, ``E``
   * - 3
     - index add, shift by ``t``, clamp to 31, eight table reads, edge samples, three times each ``xs[d]``
     - weights, ``xs[d]`` and their triples
   * - 4
     - 24 radix-4 product rows reduced to four, weight sum ``W``
     - four rows, ``W``
   * - 5
     - last adder levels and the 21-bit add
     - ``S``
   * - 6
     - ``3 S``, ``e`` and ``RECIP[Wn - 256]``
     - ``S``, ``3 S``, reciprocal, ``e``
   * - 7
     - reciprocal rows and the rounding row reduced to two, low 24-bit add
     - rounded low part, high rows
   * - 8
     - high add, shift by ``e - 1``, saturation, estimate kept where ``W`` is 0
     - new estimate, and on the last lap the exit register

The samples, the estimate, ``ms``, ``c``, ``t``, ``A_in``, ``k``, the
column, the tags and the valid bit reach the ring's output with the pixel.

Finish stage
~~~~~~~~~~~~

After the fourth lap the lane forms the final residuals, their median (MAR),
the scale update and the result's scale, and returns the reference, the
final weights, the scale result, the value to write into the map and its
write enable, with the column.

Top level
---------

Input and deal
~~~~~~~~~~~~~~

The input register at the ``dv_`` pins captures every cycle. After ``rst_n``
is released in the ``clk`` domain the slot counter waits for the first
valid vector, whose cycle starts slot 0. From then on slot *n* starts two
cycles after slot *n* − 1 and belongs to lane *n* mod 4. The deal register
of a lane takes the vector of the first cycle *t* of the lane's slot from
the input register and presents it in cycle *t* + 2 with ``pix_slot`` high
and ``pix_valid`` set for a valid vector. A valid vector in the second cycle of a slot is dropped and
counts in ``SLOT_DROPS``. ``dv_tag[3:2]`` are not used.

Scale map
~~~~~~~~~

Four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros hold two columns per word:
bank ``column[11:10]``, word ``column[9:1]``, half ``column[0]`` (bits 15 to 0
for even columns, 31 to 16 for odd). Port A serves the lanes' read requests,
at most one every two cycles, in slot-phase order. Port B writes the merged exit stream with
the bit mask of the column's half. The map is not initialized. A column's
first pixel after reset must carry the first-line tag, or its scale is
undefined until the running average has settled.

Merge and outputs
~~~~~~~~~~~~~~~~~

The merge register takes the ``out_`` ports of the lane whose slot left the
pipeline, and the output register drives ``res_``. When ``res_valid`` is low,
``res_reference``, ``res_weight`` and ``res_scale`` are zero.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 118 MHz (8.474 ns); 25 MHz in mode ``shift``
     - data path, lanes, scale map, registers, MBIST engines
   * - ``cfg_clk``
     - 25 MHz
     - register port (cfg side of the handshake)
   * - ``tck``
     - 10 MHz
     - JTAG TAP

The three clocks are asynchronous to each other. The only crossings are the
register port's request and acknowledge, the TAP's MBIST control and status,
and the resets.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. In ``test_mode`` the synchronizers
are bypassed from the reset ports.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it clears
     - minimum length
   * - ``rst_n``
     - the data path, slot counter, lanes, registers, MBIST engines, and
       (synchronized into ``cfg_clk`` and ``tck``) the cfg side of the
       register port and the TAP's MBIST control register
     - 300 ns (three ``tck`` cycles)
   * - ``cfg_rst_n``
     - the cfg side of the register port
     - 120 ns (three ``cfg_clk`` cycles)
   * - ``trst_n``
     - the TAP and its MBIST control register and, synchronized into
       ``clk``, the MBIST start and mode synchronizers and the engines' done
       and fail state
     - 300 ns (three ``tck`` cycles)

Each end of a handshake between clocks is cleared by either domain's reset,
so one reset alone never leaves the two ends out of step, except the clk side
of the register port, which ``cfg_rst_n`` does not reach. There a
``cfg_rst_n`` drops the request, and the clk side ends the transfer when it
sees the drop, so a register write is performed in full or not at all and
``access_valid`` changes only at a ``clk`` edge. ``cfg_ack`` stays
low until both sides are out of reset, and no port accepts a transfer while
the logic behind it is in reset. Each minimum length covers three cycles of
the slowest clock of every handshake that the reset clears; the pipeline
needs less, because its valid bits are reset asynchronously. The scale map,
the tile buffer and the tag store's data are not reset. The outcome of a
reset during a register transfer is given in the interface document.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - set by
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST mode bit 0
     - ``clk`` 118 MHz, ``cfg_clk`` 25 MHz, ``tck`` 10 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` timed as an input
     - ``clk`` and ``cfg_clk`` at 25 MHz
   * - ``mbist``
     - BIST mode bit 1 (the lane's ``bist_mode`` port, the top's
       synchronizer output)
     - as ``func``

Scan is full and mux-D, one clock domain per chain, at most about 1,700
flip-flops a chain: five chains in each lane and two at the top (one
``clk``, one ``cfg_clk``). The plan had four chains in a lane, but the lane
synthesizes to 7,099 flip-flops, which is 1,775 a chain with four and 1,420
with five. The TAP's own flip-flops are left out of the
chains because they hold the test setup. Clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper, with ``scan_en`` on the test enable.

Memory BIST
-----------

A March C− engine at ``clk`` drives the BIST ports of both ports of its
macros: one engine in each lane for its three macros and one at the top for
the four map macros. Macros are tested in parallel, first through port A and
then through port B, each pass being
⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0) over 512 words with all-zero
and all-one data and every bit enabled. A read is compared in the cycle
after it. The engine starts on a rising edge of its start input while the
mode input is high, clears done and fail then, and holds done high from the
end of the test until the next start or a reset. A failing macro's fail bit
stays set until then. In the lane the engine sees the mode through the tile
buffer's handover, so a rise of ``bist_start`` starts a test when
``bist_mode`` is high in its cycle and in the two cycles before.

Floorplan
---------

The die is twice as wide as it is tall at 53% utilization, counted flat (all
standard cells and all 16 macros over the top's core). The lanes are stacked
from north to south, lanes 1 and 3 mirrored about the x axis (MX) so that
each pair's clock pins face a shared channel, with channels of at most
40 µm. The west strip (275.6 µm) holds the input and deal registers,
the register file and TAP at the north-west corner and the scan ports at the
south-west corner. The east strip holds the merge and output registers and
the four map macros in R0 and MX pairs with their pins facing a shared logic
channel.

Each lane is 3,559.20 by 536.76 µm. Its three macros lie in a row in R0,
flush with the north edge of its core from the west end and 20 µm apart,
with their pins on the bottom edge facing the lane's logic. A halo of 10 µm
around them carries no rows, so no row is left in the gaps between them.
The tag store and tile-buffer writes sit at the west end, the median, scale
reciprocal, ring and finish stages at the east end by the ``out_`` and
``scale_`` pins. ``pix_``, ``tbl_``, ``ctl_``, ``bist_``, ``scan_`` and
``rst_n`` pins are on the west edge, ``out_`` and ``scale_`` on the east
edge, and ``clk`` at the middle of the south edge. Lane signals are routed
on Metal2 to Metal5.

In the top, the lanes lie 275.6 µm from the west edge of the core, with
five rows (18.9 µm) between the lane stack and the core's north and south
edges, and channels of 37.8 µm (ten rows). The strip was first 200 µm wide,
and global routing overflowed in 16 places along the lanes' west edges,
where the deal outputs run north and south to the lanes' pins, so it took
the 75.6 µm by which the outer rows widened the die. The four
map macros lie 60 µm from the east edge of the core, the north pair (banks
0 and 1) flush with the north edge and the south pair (banks 2 and 3) with
the south edge, each pair 80 µm apart across its logic channel. The 60 µm
column east of them holds the output registers at the ``res_`` pins. The
north and south pins lie over the west strip, because the rows under a
lane's edge are too far from them for their port buffers. JTAG takes the
first 60 µm of the north edge and the register port the rest of the strip,
and the scan ports and ``test_mode`` the south edge of the strip. Top
signals are routed on Metal2 to TopMetal1.

Sizes
~~~~~

The lane's height and width follow from the flat utilization, counted with
the standard-cell area after placement (scan flops, tie cells and repair
buffers included). A first sizing from the synthesized area alone came out
10% short, mainly because every flip-flop without a reset takes a tie cell
on its reset pin. The figures below are from the placement of the build
with four channels.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lane cells at placement
     - 740,824 µm²
   * - top cells at placement
     - 135,526 µm²
   * - 16 macros of 685.49 by 219.77 µm
     - 2,410,310 µm²
   * - total, four lanes and the top
     - 5,509,132 µm²
   * - core at 53%
     - 10,394,589 µm²
   * - core height *H*, with the die twice as wide and a margin of 30.24 µm (eight rows)
     - *H* (2\ *H* + 60.48) = 10,394,589, so *H* = 2,265 µm
   * - lane height, (*H* − 3 × 37.8) / 4 = 537.8 µm, rounded down to 140 rows and a row of margin each side
     - 536.76 µm
   * - rows above and below the lane stack, for the area that the tree,
       repair and antenna cells add after placement (54.26% flat after
       routing without them, run 17)
     - 5 rows each, 18.9 µm
   * - die
     - 4,717.44 by 2,358.72 µm (core 4,656.96 by 2,298.24 µm)
   * - east strip, macro and halo, output column, map logic
     - 685.49 + 10 + 60 + 66.67 = 822.16 µm
   * - lane width, core less the two strips (before the outer rows widened
       the die and the west strip by 75.6 µm)
     - 4,581.36 − 200 − 822.16 = 3,559.20 µm

At that size a lane's cells fill 52% of the area that its macros and their
halos leave free. The sizes must be derived again when the cell area moves
by more than a few percent.

The clock trunk runs from the ``clk`` pin at the middle of the west edge
north and south along the west strip, then east along channels 0|1 and 2|3
to the four lane clock pins, at equal lengths and double width on Metal5 and
TopMetal1. The top's own tree is balanced to the lanes' insertion delay.
Macro outputs go straight to flip-flops at the macro pins, since the read
access takes 6.56 ns of the 8.474 ns period at the slow corner.

Power
-----

The lane grid is Metal1 rails, TopMetal1 straps that are its supply pins,
and Metal5 straps over its macros crossing their Metal4 pins. The top's grid
is built around the lanes' straps, so that every lane strap becomes part of
a supply column that runs the full height of the die:

- the core ring on TopMetal1 (east and west sides) and TopMetal2 (north and
  south sides), VDD outside and VSS inside, its sides 5 µm apart, the kit's
  space beside a TopMetal2 line wider than 5 µm over a run of more than
  50 µm (SG13G2 layout rules, TopMetal2, TM2.bR; the released layouts
  have them 2 µm apart, design review X34);
- TopMetal1 straps at the lanes' pitch and in line with their straps, over
  the strips and in the outer rows and channels, where pdngen stops them at
  the lanes' halos;
- TopMetal1 bridges that close each gap along a lane strap, from the ring's
  straps to lane 3 and lane 0 and from lane to lane across the channels,
  overlapping each strap by 5 µm;
- a TopMetal2 column over every TopMetal1 strap, with TopVia2 arrays along
  its whole length;
- Metal5 straps over the map macros, joined to the TopMetal1 straps above.

VSS columns join the inner ring's sides on TopMetal2. VDD columns stop 4 µm
short of the inner ring, and an 8 µm TopMetal1 jumper under it takes each
one to the outer ring, with two cut columns beside the grid's own at both
ends. Each rail has five taps of 12 µm on the ring's TopMetal2 sides, three
on the south edge (at W/6, W/2 and 5W/6) and two on the north (at W/3 and
2W/3).

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width
     - pitch
   * - lane
     - Metal1
     - rails
     - 0.44 µm
     - 3.78 µm (rows)
   * - lane
     - Metal5
     - straps over the macros
     - 2.2 µm
     - 20 µm
   * - lane
     - TopMetal1
     - straps and supply pins
     - 2.2 µm
     - 75.6 µm
   * - top
     - TopMetal1
     - straps and bridges in line with the lanes'
     - 2.2 µm
     - 75.6 µm
   * - top
     - TopMetal2
     - columns over every TopMetal1 strap
     - 10 µm
     - 75.6 µm
   * - top
     - TopMetal1
     - jumpers of the VDD columns under the VSS ring
     - 8 µm
     - 75.6 µm
   * - top
     - TopMetal1 and TopMetal2
     - core ring
     - 10 µm
     - two sides 5 µm apart
   * - top
     - Metal5
     - straps over the map macros
     - 2.2 µm
     - 20 µm

The first top grid stopped its TopMetal1 straps at the lanes' halos and ran
its TopMetal2 straps east to west, so the ring reached the lanes' straps
only through the ring's corners and the Metal1 rails. The tap at 5W/6 then
carried half of VDD and the one at W/2 under 1 mA, and the static drop was
4.42% (run 38). The 2.2 µm TopMetal1 straps alone, once bridged, still
dropped about 6 mV from the ring to the middle lanes, which the TopMetal2
columns remove, and the VDD columns' 2.2 µm feed through the VSS ring took
a third of the VDD drop until the jumpers were added.

Drop budget
~~~~~~~~~~~

The static drop limit is 2% at 1.25 times peak power, which is 1.6% at the
peak workload that sign-off simulates. The two levels' drops add, since the
lane's grid hangs from the points where the top meets its straps. The lane
takes 0.6% and the top 1.0%. The top's share is the larger because its
current flows up to 1,150 µm from the ring to the middle lanes, and all four
lanes' current crosses the ring, while a lane's own grid only spreads its
current the 37.8 µm from each strap into the rows.

Taps
~~~~

Each column's current divides between its two ring ends, and each end
takes it along its ring side to the nearest tap. If the ends share
equally, a south tap serves a third of the die's width and a north tap a
half. The lanes span 0.065 W to 0.819 W and draw 172 mW of the 189 mW, the
west strip about 6 mW and the east strip about 11 mW, so the south taps at
W/6, W/2 and 5W/6 take 18%, 20% and 12% of the rail and the north taps at
W/3 and 2W/3 take 28% and 22%. The south side has three taps and so a lower
resistance per unit of width, which moves part of the north share south.

.. list-table:: Tap shares of VDD at placement with the lanes' signed power (``make grid-top``)
   :header-rows: 1

   * - tap
     - estimate
     - run 45
   * - south W/6
     - 18%
     - 22.0%
   * - south W/2
     - 20%
     - 21.1%
   * - south 5W/6
     - 12%
     - 12.1%
   * - north W/3
     - 28%
     - 22.9%
   * - north 2W/3
     - 22%
     - 22.0%

Each tap is sized for a quarter of the rail, 52 mA at 1.25 times a 200 mW
peak: at least 10 µm of TopMetal2 and 15 TopVia2 cuts.

The current density limit is 0.7 × 0.5 of the technology LEF's DC limit, for
a 125 °C junction and fifteen years: Metal1 0.35 mA/µm, Metal2 to Metal5
0.70 mA/µm, TopMetal1 5.25 mA/µm, TopMetal2 5.6 mA/µm, Via1 to Via4 0.14 mA
a cut, TopVia1 0.49 mA and TopVia2 3.5 mA a cut.

The grid is judged on the placed top before routing (``make grid-top``):
the flow's static analysis with each lane at its signed power (43.09 mW)
and the top's cells at an activity of 0.2, fed at the ten taps, then the
current-density script at 1.25 times that current. On the first grid this
read 4.39% against sign-off's 4.42% on the routed layout.

Eight-channel floorplan and supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-channel build keeps this arrangement and sizes it for about 1.8
times the current. Its lane is 3,801.12 by 567.00 µm, sized from its first
placement so that four lanes, three 37.8 µm channels and the strips make a
2:1 core at 53% flat in the final layout, with the released build's growth
from placement to the final layout (lane 1.091, top 1.314). The die is then
5,019.84 by 2,509.92 µm, with a 20 µm ring a side, the two sides 5 µm
apart as at four channels (2 µm in release 2.0's layout, design review
X34). In the lane the
TopMetal1 strap pairs come every 37.8 µm, half the released pitch, so that
each via stack feeds 18.9 µm of Metal1 rail on either side. The top puts a
10 µm TopMetal2 column over every lane strap, which doubles the columns
and their cuts, widens the bridges to 3.3 µm, stitches the strips' rails
every 37.8 µm, half the released spacing, and gives
each VSS column a 14 µm TopMetal1 plate with a 70-cut array under its ring
side. Each tap is 20 µm of TopMetal2; a VDD tap feeds two jumpers of 70
cuts and a VSS tap its column and plate. A quarter of a rail at 1.25 times
the planning figure of 350 mW is 91 mA, which needs 16.3 µm of TopMetal2
and 27 TopVia2 cuts. The drop budget stays 0.6% in the lane and 1.0% at
the top, and both grids are judged at placement with the build's own
power before any routing.

Size
----

``MAC_CHANNELS`` is 8 or 4 and is set in ``sondrio_pkg`` after the first
synthesis, to come nearest 86,000 cells in all. At eight channels the first
synthesis gave 35,207 cells a lane and 4,060 at the top, 144,888 in all
without the buffers that logic mapping adds. At four channels it gave 26,140
and 3,714, 108,274 in all, which is nearer, so four channels are built. The
planned size is therefore about 26,000 cells a lane and 4,000 at the top,
about 108,000 in all, plus about 7,900 tie cells a lane after placement.

.. list-table::
   :header-rows: 1

   * - unit
     - lane cells
   * - tag store
     - 3,900
   * - tile buffer control
     - 250
   * - median
     - 2,000
   * - scale reciprocal
     - 1,500
   * - reweighting ring, four channels, with the weight table
     - 13,300
   * - finish stage
     - 5,000
   * - MBIST engine and other
     - 700

The unit figures come from a hierarchical count on the typical Liberty, so
their sum differs a little from the flat count above.

RTL freeze
----------

The RTL is frozen at commit a7dc1a3, the last change to ``rtl/``, which set
five scan chains a lane. The bench covers 100% of the top's lines and 99.48%
of its branches, and 100% and 99.55% of the lane's. Any later change to the
RTL needs a reason from a report, a review or a failing test, and is listed
in the runs record with that reason.

Test cases
----------

The reference model writes the testbench's cases to ``tests/cases/``, one
text file a run. Each line is a record of whitespace-separated fields, and
``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``w CYCLE ADDR DATA``
     - a register write (``ADDR`` and ``DATA`` in hexadecimal). With ``CYCLE`` = −1 it is completed before the stream starts; otherwise the testbench starts it in stream cycle ``CYCLE`` while the stream runs on
   * - ``v CYCLE SAMPLES COLUMN TAG``
     - a vector driven in stream cycle ``CYCLE`` (decimal, increasing); ``SAMPLES`` is ``dv_sample`` as 24 hexadecimal digits, most significant first; ``COLUMN`` is decimal, ``TAG`` one hexadecimal digit
   * - ``r CYCLE REFERENCE WEIGHTS SCALE``
     - the result of the vector of ``CYCLE``, due in stream cycle ``CYCLE`` + 2,104: ``REFERENCE`` and ``SCALE`` decimal, ``WEIGHTS`` as ``res_weight`` in 12 hexadecimal digits
   * - ``r CYCLE x``
     - a result is due then, but its value depends on a register write in flight and is not compared
   * - ``reset CYCLE``
     - the testbench asserts ``rst_n`` in stream cycle ``CYCLE`` for its minimum length, releases it, and starts a new stream whose cycle 0 follows. Only vectors whose results are due before ``CYCLE`` have ``r`` records. The registers and the weight table return to their reset values, and the scale map keeps every write clocked before ``CYCLE``

Stream cycle 0 is the first cycle that the testbench drives after reset and
the writes of cycle −1. ``dv_valid`` is low in every cycle without a ``v``
record, and each ``r`` record follows the ``v`` record of its vector. A
vector in the second cycle of a slot has no ``r`` record, and the line
before it is a comment that says it is dropped. The
model assumes that a write started in cycle *c* is acknowledged by cycle
*c* + 64, marks every result that the write can reach with ``x`` (the
vectors of cycles *c* − 2,104 to *c* + 64), and chooses columns and tags so
that no compared result depends on one that is not. Writes with a cycle
are at least 65 cycles apart. No vector of a stream that ends in a reset has
its result or map write within two cycles of ``CYCLE``, and after a reset
only first-line vectors and columns restarted by one at least 60 cycles
earlier are compared.

The eight-channel cases are written to ``tests/cases_x8/`` by
``model/gen_cases.py --channels 8``, in the same format and with the
eight-channel figures of the section Slots, pipeline and latency. A result
is due in stream cycle ``CYCLE`` + 1,075, a write marks the vectors of
cycles *c* − 1,075 to *c* + 64 with ``x``, and after a reset a column must
have been restarted at least 54 cycles earlier to be compared. Every vector
is accepted, so no case contains a dropped vector and there is no ``phase``
case. The workload drives a vector in every cycle, two lines of all 4,096
columns, where the four-channel workload drives one every two cycles over
2,048 columns. The in-flight sweeps follow *D*, so they contain one column
at every distance from 1 to 62 cycles and columns 2\ *j* and 2\ *j* + 1 at
53, 54 and 55 cycles in both orders. The lane's cases have a slot every four
cycles, and its in-flight case has one column at 13 and 14 slots (52 and 56
cycles).
