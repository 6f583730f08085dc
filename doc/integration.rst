Marsabit-SYNC integration notes
===============================

Marsabit-SYNC (``marsabit_sync``) is the OFDM preamble synchronizer of the
access-point baseband. It takes the 64 subchannel streams of the front end on
``clk_fe``, runs its core on ``core_clk`` at 1.125 GHz (full rate) or
562.5 MHz (half rate), hands an offset word and a 64-bit report per burst to
the demodulator on ``clk_fast``, and is programmed over APB. It is one flat
ASAP7 block with nine SRAM macros, timed in three modes (``full``, ``half``
and ``shift``) on one layout. The function, ports and registers are in the
specification and the interface document, which these notes do not repeat.

These notes describe release 2.2 (commit 4bc665b), and its figures are
those of run release-4bc665b, a clean-checkout ``make signoff`` of commit
4bc665b, unless a figure names another run. The slack, IR drop and power
figures below were read from that run's sign-off report, and the clock
insertion, skew and port-flop skew figures from its own checks.

That run gave SIGNOFF PASS and met every target; what stays open is under
Open items. Every figure below names its source, and figures that rest
on the SRAM macros' typical-only views are estimates (see Timing views and
corners).

Outline and pins
----------------

The outline is fixed at 192.24 um square, the size that gave the frozen
netlist 53% starting utilization over the core less the keep-out (the
specification, Die and utilization). The floorplan takes it as a fixed figure, places
the core with a 2.16 um margin, and stops if the netlist would start above
56%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 192.24 x 192.24 um, 36,956 um2
   * - Core
     - 187.92 x 187.92 um, 35,314 um2
   * - PLL keep-out
     - 48.384 um square (112 placement pitches of 0.432 um, the first whole
       pitch at or above a quarter of the die width, 48.06 um) at the
       northeast corner, x and y from 143.856 to 192.24 um
   * - Routing layers
     - M2 to M7, nothing above M7
   * - Pin layers
     - M4 on the west and east edges, M5 on the north and south edges
   * - Pin spacing
     - at least 0.192 um apart, none within 2 um of a corner

The die and core figures are sign-off's die and core areas. The
keep-out is a quarter of the die side, rounded up to the 0.432 um grid, and the
pin ranges below are where the pin script allows each group on this die. The
pin placer picks the position of each pin within its range, so the exact
positions are in the DEF of the release run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 10 20

   * - Side
     - Layer
     - Ports
     - Pins
     - Range along the edge
   * - West
     - M4
     - ``clk_fe``, ``fe_rst_n``, ``fe_tvalid``, ``fe_tready``,
       ``fe_tdata[63:0]``, ``fe_tuser[7:0]``
     - 76
     - whole edge
   * - East
     - M4
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``ofs_valid``,
       ``ofs_word[23:0]``
     - 91
     - y from 0 to 143.29 um, south of the keep-out
   * - North
     - M5
     - ``clk_fast``, ``clk_slow``, ``scan_clk``
     - 3
     - x from 138.29 to 143.79 um, within 6 um west of the keep-out
   * - North
     - M5
     - ``core_rst_n``
     - 1
     - x from 0 to 136.29 um
   * - South
     - M5
     - ``pclk``, ``apb_*`` (82 pins), ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 117
     - whole edge

The block has 288 signal pins. ``clk_fast``, ``clk_slow`` and ``scan_clk``
enter right next to the PLL keep-out, and the core clock mux sits just inside
them. ``scan_clk`` is there rather than with the other scan pins because it
reaches the flops through the same mux, and the 350 ps insertion limit counts
from its pin as well. From the south edge it would cross the die first, about
270 ps at SS. This misses the specification's floorplan, which puts the scan
pins on the south edge; the README lists the miss, and the floorplan check
names ``scan_clk`` on the north edge as its one listed exception.

The keep-out contains no cell of the block and no metal below M6, so the PLL
can use M1 to M5 there. M6 and M7 are not kept free, and the block's M6 and M7
power straps cross the keep-out. The floorplan check, which passes, confirms
the keep-out size, the placement blockage, the absence of rows, cells and
metal below M6 inside it, and the side of every pin.

Supply
------

VDD and VSS are the block's M7 straps. Each strap is 0.544 um wide, a VDD and
a VSS strap run 0.32 um apart, and the pair repeats every 21.6 um. The SoC
grid on M8 and above can cross the block and drop vias onto them. Below M7 the
block has its own M6 and M5 straps (10.8 um pitch), M1 and M2 rails, and
extra M5 straps every 2.16 um over each macro.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Source
   * - Static IR drop, VDD
     - 1.37%
     - sign-off check ir, limit 3%
   * - Static IR drop, VSS
     - 2.13%
     - sign-off check ir, limit 3%
   * - Power
     - 46.7 mW
     - sign-off's recorded figure, the workload at full rate

The drop is judged at the typical corner (0.7 V) from the M7 straps down,
with every M7 strap taken as an ideal supply pin. The drop of the SoC grid
down to the M7 straps therefore comes on top, and the SoC has to keep it
within what is left of its own budget. Both figures rest on typical-only SRAM
power (the sign-off configuration gives 1.5 mW for each 256x64 RAM, 1.2 mW for
each 128x64 register file and 0.8 mW for the 64x64 one), so they are
estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 14 14

   * - Clock
     - Frequency
     - Source and relation
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_fast``
     - 1.125 GHz (888.9 ps)
     - radio PLL, 50% duty cycle
     - 27 ps
     - 8 ps
   * - ``clk_slow``
     - 562.5 MHz (1,777.8 ps)
     - the same PLL divided by two, rising edges aligned with ``clk_fast``
     - 53 ps
     - 8 ps
   * - ``clk_fe``
     - 640 MHz (1,562.5 ps)
     - front end, asynchronous to the others
     - 47 ps
     - 8 ps
   * - ``pclk``
     - 100 MHz (10 ns)
     - APB, asynchronous to the others
     - 300 ps
     - 8 ps
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - tester, mode ``shift`` only, held low in functional use
     - 300 ps
     - 8 ps

``clk_fast`` and ``clk_slow`` are timed as one synchronous pair. The core and
the ``clk_fast`` port stage exchange data as single-cycle paths, and the
constraints assume both rising edges aligned at the pins. An offset between
the two pins is budgeted nowhere except in the uncertainties above, so the
SoC must keep it as small as its PLL and routing allow. ``clk_fe``, ``pclk``
and the PLL clocks need no phase relation, because every crossing between
them goes through a synchronizer or a held handshake.

``core_clk`` is not a pin. The core clock mux makes it from ``clk_fast`` at
full rate and from ``clk_slow`` at half rate, as ``CTRL.HALF`` selects. A
switch stops ``core_clk`` for up to three ``clk_slow`` cycles and never makes
a pulse narrower than 444 ps on RTL. The report and offset port flops and the
core reset capture run on ``clk_fast`` in both rates, through a copy of the
mux stage, so the demodulator side sees only ``clk_fast``.

The mux's narrowest phase leaves almost nothing for duty-cycle error. The
half period of ``clk_fast`` is 444.45 ps against a 444 ps minimum pulse, and
on the routed netlist the narrowest phase at the mux output is 444.29 ps at
SS and 444.03 ps at FF (switch simulation of the run), with a 50% duty cycle
at the pin. The SoC must
deliver ``clk_fast`` at 50% duty cycle with as little distortion as its tree
allows.

Clock insertion from the pin, from the clock report and port-skew checks of
the run (nominal arrivals at the registers and SRAM clock pins, SPEF of the
final database), in mode ``full``, latest sink of each domain; mode
``half`` differs only in ``core_clk``, by up to 4.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion (latest sink)
     - 337.0 ps
     - 224.7 ps
   * - ``clk_fast`` insertion (port flops)
     - 325.7 ps
     - 209.5 ps
   * - ``clk_fe`` insertion
     - 233.8 ps
     - 148.0 ps
   * - ``pclk`` insertion
     - 146.7 ps
     - 94.4 ps
   * - Skew within ``core_clk``
     - 38.7 ps
     - 25.8 ps
   * - Port flops against the core's mean arrival
     - 13.3 ps
     - 8.3 ps
   * - ``scan_clk`` insertion in mode ``shift``
     - 340.4 ps
     - 230.5 ps
   * - Skew within ``scan_clk`` in mode ``shift``
     - 44.1 ps
     - 37.6 ps

In mode ``shift`` every tree hangs from ``scan_clk``. Its pin drives two
buffers beside it, one for the core and port muxes and one heading a chain of
repeaters to the ``clk_fe`` and ``pclk`` muxes, whose scan inputs are delayed
to within a buffer of the core's mean arrival.

Port budgets
------------

The budgets count from the mean arrival of each clock at the block's own
registers on that interface, not from the clock pin. The SoC meets them when
its flops on the interface are clocked at the same time as the block's
registers, so its tree must be balanced to the insertion above, or the
difference must come out of the SoC's share. In the table the first figure of
each pair is the minimum external delay and the second the maximum. For an
input, the maximum is the latest time after the edge at which the SoC's data
may reach the pin. For an output, it is the time the SoC needs from the pin to
its capturing edge. A minimum of 0 means that inputs must hold until the edge
and that outputs hold until it.

.. list-table::
   :header-rows: 1
   :widths: 38 12 14 18 18

   * - Ports
     - Clock
     - Modes
     - Input delay
     - Output delay
   * - ``fe_tvalid``, ``fe_tdata``, ``fe_tuser``, ``fe_rst_n``
     - ``clk_fe``
     - full, half
     - 0 and 700 ps
     -
   * - ``fe_tready``
     - ``clk_fe``
     - full, half
     -
     - 0 and 700 ps
   * - ``rpt_ready``, ``core_rst_n``
     - ``clk_fast``
     - full, half
     - 0 and 445 ps
     -
   * - ``rpt_valid``, ``rpt_data``, ``ofs_valid``, ``ofs_word``
     - ``clk_fast``
     - full, half
     -
     - 0 and 445 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_presetn``
     - ``pclk``
     - full, half
     - 0 and 4,000 ps
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - full, half
     -
     - 0 and 4,000 ps
   * - ``scan_in``, ``scan_out`` and every functional input and output
     - ``scan_clk``
     - shift
     - 0 and 4,000 ps
     - 0 and 4,000 ps

In every mode the data inputs are driven by a ``BUFx2_ASAP7_75t_R``, the
clock pins by a ``BUFx4_ASAP7_75t_R``, and every output sees 10 fF. On the
east outputs the block keeps 417 ps of the 888.9 ps cycle, after the 445 ps
output delay and the 27 ps uncertainty, for its clock-to-output, output
buffer and wire.

``scan_in`` and ``scan_out`` have no budget in full and half, because
``scan_mode`` gates both (see Scan) and the timer finds no path through them.
``scan_mode``, ``scan_en`` and ``scan_clk`` are constant 0 in full and half. In shift
``scan_mode`` and ``scan_en`` are 1 and ``clk_fast``, ``clk_slow``,
``clk_fe`` and ``pclk`` are held low.

Throughput and latency
----------------------

The demodulator can rely on the timing contract of the specification. The
bench figures of the run (workload run on RTL) are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bound
     - Measured
   * - Pairs taken per microsecond
     - at least 639
     - 640.0
   * - Offset word at ``ofs_valid``, in core cycles from the ``clk_fe`` edge
       that accepts the last beat of the last estimate frame
     - at most 27
     - 24.28 (sign-off's bench figure in the run)
   * - Report at ``rpt_valid``, from the ``clk_fe`` edge that accepts the
       last beat of capture frame 31
     - at most 4,000 ns
     - 3,762.4 ns

At most two reports wait, one at the port and one in the core. A third
report is held for one ``core_clk`` cycle. It is kept if the report at the
port is taken in that cycle, a take on its completion edge included, and it
is otherwise dropped on the next ``core_clk`` edge and counted in
``RPT_DROPS`` (interface document, Where requests meet).

Resets
------

Every reset is synchronous and active low and is timed as an input of its own
clock, so that clock must run while the reset is asserted, and the SoC must
assert and release it on that clock.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Clock
     - Effect
   * - ``core_rst_n``
     - ``clk_fast``
     - Captured at the pin and stretched. The core stays in reset until the
       pin has been high for 8 ``clk_fast`` cycles and the core has seen four
       ``core_clk`` edges, so a pulse of one ``clk_fast`` cycle is enough in
       either rate. ``rpt_valid`` and ``ofs_valid`` are low after the third
       ``clk_fast`` edge, counting the edge that first samples the pin low as
       the first, and ``fe_tready`` falls on the third or fourth ``clk_fe``
       edge after that sample, by phase, so a beat can be accepted up to that
       edge and none after it. Beats already accepted stay queued, unless
       ``fe_rst_n`` overlaps the reset (below). After release
       the core clears its memories (128 cycles), takes the configuration
       from the APB side and sets ``STATUS.READY``.
   * - ``fe_rst_n``
     - ``clk_fe``
     - Stops the writer of the ingress FIFO and drops ``fe_tready``. The core
       drains what was queued, and the frame left open closes early at the
       next first beat, which sets ``STATUS.PROTO``.
   * - ``apb_presetn``
     - ``pclk``
     - Returns the configuration registers to their reset values and copies
       them to the core. ``CTRL.HALF`` returning to 0 switches the core to
       full rate.

At power-up all three resets are asserted together with every clock running.
They are then released in this order, which is the order of the testbench's
power-up (it holds all three for 100 ns):

1. ``apb_presetn``. The core clock mux takes its rate select from
   ``CTRL.HALF`` on the APB side, and ``core_clk`` must run before the core
   reset can end.
2. ``fe_rst_n``.
3. ``core_rst_n``.

Software then polls ``STATUS`` until ``READY`` is 1 before it relies on the
core, and the front end can send as soon as ``fe_tready`` is high.

Either reset alone can be pulsed at any time, and the beats already queued
are kept. When the two overlap, as at power-up, the ingress FIFO is cleared by
a handshake between its two sides and the queued beats are lost. The overlap
may be of any length and in either order, and ``fe_tready`` stays low until
the clear has ended, within 8 ``core_clk`` cycles plus 9 ``clk_fe`` cycles of the last
``clk_fe`` edge that sees both resets. The front-end side sees the core reset
through a synchronizer, two ``clk_fe`` edges late, so an overlap that ends
sooner can leave the queue as it was. The core then
processes it as after either reset alone, and the pointers stay together in
both cases.

Rate switch
-----------

The rate is ``CTRL.HALF``. At half rate only subchannels 0 to 7 of each chain
are active (32 streams), and the front end must change its stream set with
the rate. Queued beats wait for the new clock, and the east ports keep
running on ``clk_fast``, so ``rpt_ready`` can be used as usual through the
switch (testbench run ``rate_switch``, with ``rpt_ready`` rising from 4
``clk_fast`` cycles before to 8 after the write).

A clean switch, with no protocol error and no burst affected, is programmed
as follows:

1. Stop the front end after the last beat of a complete frame.
2. Read ``STATUS`` and check that ``STATE`` is ARMED (0) or QUIET (7). In any
   other state a burst is in progress. It needs more frames to complete, and
   its result is undefined if the rate changes under it.
3. Write ``CTRL`` with the new ``HALF`` and ``ENABLE`` kept as it was. The
   write can wait a few ``pclk`` cycles for a configuration copy in flight.
4. Poll ``STATUS`` until ``HALF`` shows the new rate. This is the core's own
   copy of the bit, and it changes after the clock and the front-end frame
   tracking have switched.
5. Restart the front end with frames of the new stream set.

Step 2 protects only the burst in progress. The CORDIC's half-rate select
follows the clock and changes on the first ``core_clk`` edge of the new rate,
so no path timed only in mode ``half`` runs at full rate. A burst in progress
at the switch still gives one report, but its result is undefined and it has
no latency bound. The CORDIC drops an offset that is still in its pipeline on
the first edge of the new rate, so such a burst gives no ``ofs_valid``, and
the offsets of later bursts are not affected.

If the sequence is not kept, the outcomes are defined but costly. A switch in
mid-frame closes that frame early and sets ``STATUS.PROTO``. The front-end
side restarts its frame tracking when it sees the new rate, so the first beat
after the switch opens a new frame, and every later frame of the block is a
frame of the front end once the front end sends whole frames again. Beats of
subchannels 8 to 15 sent after the front-end side has switched to half rate
are dropped and counted in ``DROPS``. At full rate a frame of only 32 streams
never completes, and each one closes early at the next repeated stream with
``STATUS.PROTO`` set.

Scan
----

The block has 16 scan chains of 884 or 885 flops with 15 lockup latches
(scan-shift check of the run, which shifts a marker through every chain at
SS and FF). The chains are stitched by location after placement. They take the
clock trees in the order ``clk_fe``, ``core_clk``, ``pclk``, ``clk_fast`` port
flops and the gated lane clocks, and a lockup latch (``DLLx1_ASAP7_75t_L`` on
the launching tree, named ``scan_lockup_*``) sits at each change of tree. No
chain ends on the first stage of a synchronizer. The clock mux flops are not
in any chain, so scan does not test them.

Every scan flop passes on its inverted output, so a chain inverts the data
once per flop (an odd chain inverts, an even one does not). The lockup
latches and the port buffers do not invert. The order of each chain is
written by the stitching step into the reports of the build.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Use
     - ``scan_mode``
     - ``scan_en``
     - Conditions
   * - Functional
     - 0
     - 0
     - ``scan_clk`` low, ``scan_in`` ignored, ``scan_out`` reads 0
   * - Shift
     - 1
     - 1
     - ``scan_clk`` at most 100 MHz, ``clk_fast``, ``clk_slow``, ``clk_fe``
       and ``pclk`` held low, functional inputs held by the tester
   * - Capture
     - 1
     - 0
     - not a mode of the constraints, so capture is not timed

``scan_mode`` is static and selects ``scan_clk`` on every clock root (the core
and port muxes and the test muxes of ``clk_fe`` and ``pclk``). ``scan_en``
goes straight to the SE pin of every scan flop and to the test enable of the
lane clock gates, so it must be 0 in functional use. With it at 1 the flops
shift on their functional clocks.

Each ``scan_in`` enters its chain through an AND gate with ``scan_mode``, and
each ``scan_out`` leaves through another, ahead of its output buffer. The
gates are added where the chains are stitched, so they are in the netlist and
not in the RTL. In functional use ``scan_out`` therefore reads 0, as in the
RTL, and ``scan_in`` is ignored, so the pads stay quiet and no functional
path runs through them.

Timing views and corners
------------------------

The block is timed in modes ``full``, ``half`` and ``shift`` at the SS
(0.63 V, 100 C) and FF corners. Setup is judged at SS, and hold in every mode
and corner, where FF is the worst. On-chip variation is 5% on cells and nets,
early and late. The hand-off views (doc/views.rst) include Liberty timing
models of the block at SS and FF for modes ``full`` and ``half``, each
written with one corner loaded, and the netlist with one SPEF and a
standalone SDC for each of the three modes, for flat timing at the top. The
kit has one set of extraction rules, so the one SPEF serves both corners.
The models keep the block's on-chip variation, so the top adds no further
derate on them.

The SRAM macros (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_64x64``) have one typical Liberty view, which is read at SS and
FF alike. Sign-off derates their delays by 10% (0.90 early, 1.10 late) in
place of real corner views. The figures that rest on these views are
estimates:

* setup and hold slack of every path to or from a macro pin, at both corners
  (the macro's 218 ps clock-to-output and 50 ps setup are typical values),
* the static IR drop and the power, which use fixed macro power figures.

The bench figures (throughput, offset and report latency) count cycles and do
not depend on these views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - Setup WNS at SS, full
     - at least 0
     - +22.5 ps (the FIFO's read pointer into the autocorrelator's beat stage)
   * - Setup WNS at SS, half
     - at least 0
     - +51.7 ps
   * - Hold WNS at FF, full and half
     - at least 0
     - +7.9 ps
   * - Hold WNS at FF, shift
     - at least 0
     - +7.0 ps

The figures are the worst paths of sign-off's timing reports in the run.

Open items
----------

Sign-off passed every check of the run (SIGNOFF PASS). The project's own checks all passed. What matters to
the SoC:

* ``core_clk`` reaches its latest sink 340.7 ps after the pin at SS in
  ``half`` (337.0 ps in ``full``) and ``scan_clk`` 340.4 ps in ``shift``,
  9.3 and 9.6 ps under the 350 ps limit, so a gate in series with the
  tree would not fit.
* The mux's narrowest phase is 0.29 ps above 444 ps at SS and 0.03 ps at FF
  (above), so the duty cycle of ``clk_fast`` at the pin is the SoC's to hold.
