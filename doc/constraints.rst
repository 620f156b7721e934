Sondrio-REF timing constraints
==============================

Each level has one SDC for each mode in ``flow/sdc``:
``sondrio_ref.func.sdc``, ``sondrio_ref.shift.sdc`` and ``sondrio_ref.mbist.sdc``
for the top level, and the same three for ``sondrio_lane``. The files are
complete on their own and are read from the project root, by the flow and by
signoff alike. They are arranged by clock and interface, and every case
analysis and exception carries its reason in a comment right above it.

The SDCs name ports and leaf pins only, since signoff reads the layout flat.
Registers are found by their instance names, which requires synthesis to name
each flip-flop after the register it holds (``rename -wire`` ahead of
``dfflibmap``), so that ``u_cfg_port.u_request_sync.stage1`` stays findable
through placement and repair. The patterns assume a flat top-level netlist,
in which such a name is one word with dots.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func`` and ``mbist``
     - period in ``shift``
   * - ``clk``
     - ``clk``
     - 8.474 ns
     - 40 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 40 ns
     - 40 ns
   * - ``tck``
     - ``tck``
     - 100 ns
     - 100 ns

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns. On-chip variation is a derate of 5% on cell and net delays, 0.95
early and 1.05 late. The three clocks are asynchronous to each other, but
they are not put in clock groups. Each crossing keeps a bound instead (see
Crossings). The lane has ``clk`` alone.

Modes
-----

A mode is selected by case analysis on the test ports and on the BIST mode
bit. At the top level that bit is the output of the second stage of its
synchronizer in ``u_top_mbist``, found as the flip-flop whose D input is on
the net ``u_top_mbist.u_mode_sync.stage1``. In the lane it is the
``bist_mode`` port.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST mode bit
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - free
     - free
   * - ``mbist``
     - 0
     - 0
     - 1

In ``func`` the BIST multiplexers in front of the macros are switched off,
so they are timed in ``mbist`` alone. In ``shift`` the BIST mode bit is left
free, because its synchronizer is part of a clk chain and shifts with it.
``scan_en`` is left free in ``shift`` too and is timed as an input, so that
its fan-out to every scan flip-flop and clock gate, and through the lanes'
gated ``scan_out`` ports, is checked at the 40 ns shift cycle. The same mode
therefore also times a capture cycle at 40 ns.
``test_mode`` and ``scan_en`` are held at 0 in ``mbist`` because the tester
keeps the chains in capture while the engines run. The lane has no
``test_mode`` port.

Driver and load
---------------

Every input, clocks included, is driven by ``sg13g2_buf_2``, and every
output has a load of 20 fF. Both come before the port delays, because the
lane's budgets count from the mean clock arrival, which is measured with
them in place.

Top-level port budgets
----------------------

Every top-level budget counts from its clock's edge at the clock port
(*pin*), as the specification's port limits hold them: the limits' entries
for the die vectors, results and register port name no reference, and the
catch-all port entry that follows them gives ``against = "pin"``. An input
delay with ``-min 0`` from the pin edge asks for hold delay on each
die-vector input, since its register sees the clock several nanoseconds
after the pin; the flow's hold repair inserts it. The result registers
launch onto a 3.4 ns output budget from the pin, so the clock tree gives
them a branch of their own, balanced 0.35 ns earlier than the rest, inside
the port skew of 0.5 ns that sign-off allows at port registers
(``runs/top_clock.rst``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max
     - output max
     - min
     - against
   * - ``dv_*`` (``func``, ``mbist``)
     - ``clk``
     - 3.8 ns
     -
     - 0
     - pin
   * - ``res_*`` (``func``, ``mbist``)
     - ``clk``
     -
     - 3.4 ns
     - 0
     - pin
   * - ``dv_*``, ``res_*`` (``shift``)
     - ``clk``
     - 16 ns
     - 16 ns
     - 0
     - pin
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 16 ns
     - 16 ns
     - 0
     - pin
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 40 ns
     - 40 ns
     - 0
     - pin
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
     - 0
     - pin
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``cfg_clk``
     - 16 ns
     - 16 ns
     - 0
     - pin

Every input of the register port is captured by ``cfg_clk`` registers
(``cfg_req`` by ``u_cfg_port.request``, the other fields by
``u_cfg_port.request_write``, ``request_addr`` and ``request_wdata``), so all
of them take the 40% budget of ``cfg_clk``. ``rst_n``, ``cfg_rst_n`` and
``trst_n`` are asynchronous. ``test_mode`` is constant in every mode and
``scan_en`` in ``func`` and ``mbist``. In ``shift``, ``scan_en`` takes the
40% budget of ``clk`` (16 ns), as the chain inputs do, and it reaches the
``cfg_clk`` chain from that same budget.

Lane port budgets
-----------------

The lane's budgets are shares of its own clock period, so that they scale to
the 40 ns of ``shift``. Each share is the part of the boundary path that lies
at the top level, counted from the mean clock arrival, which the top's tree
balances to the lanes' insertion delay. The remainder less the setup
uncertainty belongs to the lane. The estimates take a clock-to-output of
about 0.35 ns (Liberty, slow corner, 10 fF), a four-way select of 1.2 ns, and
0.3 ns a millimetre for buffered wire on Metal3 to Metal5 at the slow
corner, which is a planning figure and not a measurement.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - path at the top level
     - top estimate
     - share
     - lane keeps
   * - ``pix_*``
     - in
     - deal register at the lane's west edge, under 0.3 mm of wire
     - 0.8 ns
     - 40% (3.39 ns)
     - 4.83 ns
   * - ``tbl_*``, ``ctl_*``, ``bist_mode``, ``bist_start``, ``rst_n``
     - in
     - register bank, MBIST synchronizers and reset synchronizer in the
       north-west corner, broadcast to four lanes over up to 2.2 mm
     - 1.3 ns
     - 30% (2.54 ns)
     - 5.68 ns
   * - ``scale_rsp_data``
     - in
     - response register in the east strip, shared by the four lanes, up to
       1.5 mm
     - 1.1 ns
     - 40% (3.39 ns)
     - 4.83 ns
   * - ``out_*``, ``scale_req_*``
     - out
     - up to 1.5 mm to the east strip, the four-way lane select, then the
       merge or request register
     - 2.1 ns
     - 50% (4.24 ns)
     - 3.99 ns
   * - ``bist_done``, ``bist_fail``
     - out
     - up to 2.2 mm to the status register of ``u_top_mbist``
     - 1.0 ns
     - 40% (3.39 ns)
     - 4.83 ns
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - in, out
     - chain ends in the south-west corner
     - 1.0 ns
     - 40% (3.39 ns, 16 ns in ``shift``)
     - 4.83 ns

The broadcast inputs get the smallest share because the lane carries them
3.2 mm to the weight table and ring at its east end, and ``rst_n`` must fan
out to every flip-flop of the lane. The outputs get the largest because
their top-level path holds the lane select while the lane's side is a
register and a port buffer. Every minimum is 0, which leaves hold at the
boundary to the lane. The lane's ``[[timing.port]]`` entries in
``signoff/sondrio_lane.toml`` hold these shares.

Crossings
---------

Every crossing is bounded by ``set_max_delay 8.474 -ignore_clock_latency``
and has its hold check removed by ``set_false_path -hold`` with the same
start and end. The bound is one ``clk`` period in every mode, so a
synchronizer's first stage sees a new value within one cycle of the
destination clock at 118 MHz, and no path is left untimed.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - reason
   * - ``rst_n``
     - the synchronizers ``u_reset_clk``, ``u_reset_clk_in_cfg``, ``u_reset_clk_in_tck``
     - asserted asynchronously, released through a two-flop synchronizer in
       ``clk``, ``cfg_clk`` and ``tck``
   * - ``cfg_rst_n``
     - the synchronizer ``u_reset_cfg``
     - asserted asynchronously, released through a two-flop synchronizer in
       ``cfg_clk``, which resets the ``cfg_clk`` side of the register port
       alone; the ``clk`` side ends a transfer when its request synchronizer
       sees the request fall
   * - ``trst_n``
     - the synchronizers ``u_reset_tck``, ``u_reset_tck_in_clk``
     - asserted asynchronously, released through a two-flop synchronizer in
       ``tck`` and ``clk``
   * - ``cfg_clk``
     - ``u_cfg_port.u_request_sync.stage1``
     - request of the four-phase handshake into its two-flop synchronizer
   * - ``u_cfg_port.request_write``, ``request_addr``, ``request_wdata``
     - ``u_cfg_port.access_write``, ``access_addr``, ``access_wdata``
     - loaded in ``cfg_clk`` when the request rises and held until the next
       request, and copied in ``clk`` only once the synchronized request is
       seen, at least two ``clk`` cycles later
   * - ``clk``
     - ``u_cfg_port.u_ack_sync.stage1``, ``u_cfg_port.cfg_rdata``
     - acknowledge into its synchronizer, and the read data that the
       synchronized acknowledge loads, held in ``clk`` until the next request
   * - ``tck``
     - ``u_top_mbist.u_start_sync.stage1``, ``u_top_mbist.u_mode_sync.stage1``
     - MBIST start and mode bits, static while ``clk`` samples them
   * - ``clk``
     - ``u_top_mbist.u_done_sync.stage1``, ``u_top_mbist.fail_sync[*].u_sync.stage1``
     - engine done and fail, static once the test has ended

The same crossings are listed for signoff's structural check as
``[[crossing]]`` entries in ``signoff/sondrio_ref.toml``. Each reset has an
entry that names the synchronizers it reaches, so a reset that reaches any
other register fails the check. The reset entries cover ``func`` and
``mbist``. In ``shift`` the synchronizers are bypassed
from the reset ports, so that mode has an entry of its own, with the scheme
``other``. The request and acknowledge and the MBIST control and status bits
are synchronizers. The request fields and the read data are ``qualified``,
since the enable that loads them on the far side comes from the synchronizer
of the request or of the acknowledge, which starts in the same domain as the
held data. The lane has no crossing, since its reset arrives already
synchronized to ``clk`` and is timed as a port with its budget.

Eight-channel build
-------------------

The eight-channel top level uses the released top level's constraint
files, because its clocks, ports, modes and budgets are the same. The
eight-channel lane has files of its own (``sondrio_lane_x8.func.sdc``,
``sondrio_lane_x8.shift.sdc`` and ``sondrio_lane_x8.mbist.sdc``), which keep
the released lane's clock, modes and port delays and replace its driver and
load with those of the lane boundary budget (next section). Both flows
repair in every mode in turn (``shift``, ``mbist``, then ``func``),
reading each mode's file, where the released flows repaired with the
``func`` file alone and left the test inputs free. The repair margins are
set from the release's results rather than the tools' defaults.

.. list-table::
   :header-rows: 1

   * - margin
     - lane
     - top
     - reason
   * - setup
     - 0.05 ns
     - 0.05 ns
     - as the released flows' tree stage used
   * - hold
     - 0.08 ns
     - 0.10 ns
     - the released flows repaired hold to 0.06 ns at the tree and routing stages (0.12 ns in the repair stage), and the top still closed at only +0.028 ns at the fast corner, with the lanes' clock-to-output taken from their views; the lane closed at +0.103 ns
   * - capacitance and slew
     - 15% below the limit
     - 10% below the limit
     - the released flows placed with the stock margins, and the top's worst pin read 287.6 fF of 300 at sign-off; the lane, whose own utilization rises, takes the wider margin

At placement only the setup, capacitance and slew margins act. The hold
margins apply from the clock-tree stage, which is the next work of this
build.

Lane boundary budget
--------------------

The eight-channel lane is signed off as a hard block, so the conditions at
its pins are fixed here and both levels are built to them. The lane's
constraints time every port under the budget, its timing views carry the
budget as pin limits, and the top level keeps every lane pin inside those
limits and clocks its registers at the lane pins to the arrivals given
below. The figures are the same in all three modes. Port delays are those of
section Lane port budgets, counted from the lane's mean clock arrival.

Loads and transitions
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the lane pin
     - lane constraints
     - limit in the timing views
   * - data inputs: ``pix_*``, ``tbl_*``, ``ctl_*``, ``scale_rsp_*``,
       ``bist_mode``, ``bist_start``, ``rst_n``, ``scan_in``, ``scan_en``
     - transition at most 0.40, 0.25 and 0.17 ns at the slow, typical and
       fast corners
     - setup from a ``sg13g2_buf_1`` through 80 fF of wire, hold from a
       ``sg13g2_buf_8`` with no wire
     - ``max_transition`` of the corner
   * - outputs: ``out_*``, ``scale_req_*``, ``bist_done``, ``bist_fail``,
       ``scan_out``
     - load at most 60 fF and at least 3 fF
     - ``set_load -max 0.060 -min 0.003``
     - ``max_capacitance`` 0.060 pF
   * - ``clk``
     - transition at most 0.20, 0.13 and 0.09 ns
     - driven by a ``sg13g2_buf_8``
     - ``max_transition`` of the corner

The top level buffers every lane pin. Each lane output drives only a
``sg13g2_buf_4`` placed beside the pin, which is 3.5 fF of input and, after
legalization, up to about 200 µm of Metal2 and Metal3 at 0.17 fF/µm, taken
1.12 times at the slow corner. That comes to about 42 fF, and the top's repair
keeps it within 85% of the 60 fF limit. Each lane input is driven by a buffer
of its own beside the pin. The lane keeps its inputs light in turn: its
electrical stage puts a ``sg13g2_buf_4`` beside every input pin whose net
reaches a load more than 150 µm away, about 25 fF of wire. Timing repair
removes the placement stage's port buffers, so without that step an input
can reach its first buffer far inside the lane. In release 2.0 a lane input
reached 221 fF (``pix_sample``), and on the first lane of the mended RTL
``rst_n`` reached 176 fF through 700 µm of wire, 143 fF at the fast corner,
which no top-level buffer drives within 0.17 ns.
The input figures are the slowest transitions at the smallest lane pin from
the ``sg13g2_buf_1`` and 80 fF of the lane's constraints (0.41, 0.25 and
0.17 ns on the falling edge), so every lane path is timed at a transition no
faster than the top may deliver. Hold is timed at the fastest the top can
give, a ``sg13g2_buf_8`` at the pin (0.027, 0.019 and 0.015 ns). The clock
figures leave about 20% over the trunk's tap buffer, which delivered 0.167,
0.103 and 0.066 ns at the lane pins in release 2.0. The ``sg13g2_buf_8`` of
the lane's constraints, the strongest cell that signoff accepts as a driver,
gives 0.16 ns into the lane's 184 fF clock input at the slow corner, close
to the trunk's own transition.

In release 2.0 the lane's constraints drove every input from a
``sg13g2_buf_2`` and loaded every output with 20 fF, while the top level
loaded lane outputs with up to 276 fF (``u_lane1/out_weight[6]``, slow
corner) and 493 fF (``u_lane0/scan_out[1]``) and gave lane inputs up to
1.58 ns of transition (``u_lane0/scale_rsp_data[10]``). The lane's views had
no pin limits, so only flat timing saw the difference.

The views are written one corner a session from the extraction scaled as
signoff scales it. They take the budget's transitions at the pins in place
of the constraints' drivers: setup constraints at the corner's slowest input
transition, hold constraints at its fastest, and the clock at the corner's
clock figure. Their input constraints are single values, and their output
tables are indexed by load up to 0.3 pF, five times the output limit.

Clock arrivals
~~~~~~~~~~~~~~

The lane's port registers are those that capture from its ``pix_*`` inputs
(input port registers) and those that launch onto its ``out_*`` results
(result port registers). Their arrivals count from the lane's ``clk`` pin,
with the clock transition of the budget at the pin.

.. list-table::
   :header-rows: 1

   * - registers
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - input port registers, mean after the lane's mean
     - 0 to 0.25
     - 0 to 0.15
     - 0 to 0.10
   * - input port registers, spread
     - at most 0.35
     - at most 0.22
     - at most 0.15
   * - result port registers, mean from the lane's mean
     - within 0.10
     - within 0.06
     - within 0.04
   * - result port registers, spread
     - at most 0.10
     - at most 0.06
     - at most 0.04

The lane's views give these means at each corner beside the lane's mean
insertion delay. The top level balances its own clock branches to the lanes'
registers at the slow corner, each within 0.05 ns, and gives the deal
registers, which launch onto ``pix_*``, a branch of their own, balanced to
the lanes' input port registers instead of the lanes' mean. Hold between the
two levels then has to cover only the spread of the lanes' input port
registers, the top's own skew and the 0.05 ns hold uncertainty.

In release 2.0 the top level balanced every branch to the lanes' mean, and
took that mean from views written with an ideal clock edge at the lane pin,
which put it 0.076, 0.042 and 0.022 ns early at the slow, typical and fast
corners. The input port registers arrive 0.149, 0.082 and 0.051 ns after the
lanes' mean, so the deal registers launched about 0.23 ns before the
registers that capture from them at the slow corner and up to 0.31 ns before
the latest of them at the fast corner. The flow mended that with 1,479 delay
cells on the ``pix_*`` nets, of the 1,525 between the top level and the
lanes' inputs.
