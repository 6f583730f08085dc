Marsabit-SYNC interface
=======================

The block has five interfaces: the front-end sample stream on the west edge,
the report and offset ports on the east edge, the APB register port and the
scan port on the south edge, and the clock and reset pins. ``scan_clk``
enters on the north edge beside ``clk_fast`` and ``clk_slow``. Every input is
sampled on the rising edge of its clock, every reset is synchronous and active
low, and every output comes from a flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_fast``
     - in
     - 1
     -
     - 1.125 GHz from the radio PLL, north edge
   * - ``clk_slow``
     - in
     - 1
     -
     - ``clk_fast`` divided by two outside the block, rising edges aligned
   * - ``clk_fe``
     - in
     - 1
     -
     - 640 MHz front-end clock, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_fast``
     - core reset (see the specification, Resets)
   * - ``fe_rst_n``
     - in
     - 1
     - ``clk_fe``
     - front-end side reset
   * - ``fe_tvalid``
     - in
     - 1
     - ``clk_fe``
     - AXI4-Stream TVALID
   * - ``fe_tready``
     - out
     - 1
     - ``clk_fe``
     - AXI4-Stream TREADY
   * - ``fe_tdata``
     - in
     - 64
     - ``clk_fe``
     - two samples of one stream: bits 15:0 I and 31:16 Q of the earlier,
       47:32 I and 63:48 Q of the later, 16-bit two's complement
   * - ``fe_tuser``
     - in
     - 8
     - ``clk_fe``
     - stream index, chain times 16 plus subchannel
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_fast``
     - a report is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_fast``
     - the report is taken in a cycle with both high
   * - ``rpt_data``
     - out
     - 64
     - ``clk_fast``
     - report (specification, Report)
   * - ``ofs_valid``
     - out
     - 1
     - ``clk_fast``
     - one-cycle pulse, a new offset word
   * - ``ofs_word``
     - out
     - 24
     - ``clk_fast``
     - signed phase step per sample in units of 2^-24 turn, held until the
       next pulse
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB completion and error
   * - ``apb_presetn``
     - in
     - 1
     - ``pclk``
     - APB reset
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock root, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable of every scan flop and lane clock gate, 0 in functional
       use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - the sixteen scan chains (see Scan port)

Front-end stream
----------------

A beat is accepted on a ``clk_fe`` edge with ``fe_tvalid`` and ``fe_tready``
both high. ``fe_tready`` is low while ``fe_rst_n`` is asserted and while the
16-entry FIFO is full. When the ``clk_fast`` flop at the pin first samples
``core_rst_n`` low, ``fe_tready`` falls on the third or fourth ``clk_fe``
edge after that sample, by phase, so a beat can be accepted up to that edge
and none after it. It is sampled low from the fifth edge at the latest (7.1
ns), and a beat accepted before then is kept. ``fe_tready`` rises on the
first ``clk_fe`` edge that samples ``fe_rst_n`` high if the core is out of
reset, no FIFO clear is in progress and the FIFO has room, so a beat is
accepted from the edge after it. A clear follows every overlap of
``fe_rst_n`` and the core reset (specification, Resets) and keeps
``fe_tready`` low until the read side has acknowledged it and dropped its
acknowledge, a few cycles of each clock. The front end must keep to the frame contract of the specification
(Streams and frames). A beat with an inactive stream index is accepted and
dropped, and a repeated stream closes the frame early.

Report and offset ports
-----------------------

``rpt_valid`` stays high with ``rpt_data`` stable until a cycle with
``rpt_ready`` high. The next report, if one waits in the core, appears at the
earliest two ``clk_fast`` cycles later. A report that finds the port empty
and no report waiting shows at the port (``rpt_valid`` high) one ``clk_fast``
edge after the ``core_clk`` edge on which it is complete (specification,
Report). ``ofs_valid`` is high for exactly one
``clk_fast`` cycle per burst, and ``ofs_word`` changes only in that cycle. Both
ports run on ``clk_fast`` in both rates and keep working while ``core_clk``
is stopped by a rate switch. A core reset clears both, and a report waiting
at the port is lost.

``rpt_ready`` is ignored while ``rpt_valid`` is low, so it may be held high.
While ``rpt_valid`` is low, ``rpt_data`` keeps the last report, except
during a core reset, when it can show the report that was waiting in the
core, which is lost. It has no
reset, so it is unknown until the first report. A core reset sets
``ofs_word`` to 0. The report and offset ports are independent of each
other.

Scan port
---------

The chains are stitched by the flow after placement. In RTL simulation
``scan_in`` is therefore unconnected and ``scan_out`` is 0. In the netlist
each ``scan_in`` reaches the scan input of the first flop of its chain through
an AND gate with ``scan_mode``, and each ``scan_out`` follows the last flop of
its chain through another such gate. With ``scan_mode`` at 0, ``scan_out``
reads 0 as in the RTL and ``scan_in`` is ignored.

In functional use ``scan_mode``, ``scan_en`` and ``scan_clk`` are 0. With
``scan_en`` at 1 every scan flop shifts on its functional clock and every lane
clock gate is open, whatever ``scan_mode`` is, but the chains then start from 0
and end on 0 at the ports. In mode ``shift`` both are 1 and ``scan_clk``
reaches every scan flop.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore
writes. ``ID`` and the configuration registers (0x000 to 0x024) are read
without wait states, and the configuration registers are written without
them unless a configuration copy is in flight. A read of a configuration
register returns the value held on the APB side, which the core takes with
the next copy, and ``STATUS.HALF`` shows the rate that the core holds. The
status registers (0x040 to 0x054) live in the core and are reached through a
handshake of about four ``pclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 30 10 26

   * - Offset
     - Name
     - Access
     - Field (bits)
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - ID (31:0)
     - 0x4D530001
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - ENABLE (0), HALF (1)
     - 1, 0
     - declarations allowed, half rate selected
   * - 0x008
     - ``QUANT``
     - RW
     - SHIFT (3:0)
     - 8
     - right shift before the 8-bit saturation
   * - 0x00C
     - ``THRESH``
     - RW
     - TH (7:0)
     - 128
     - metric threshold, TH/256 of P
   * - 0x010
     - ``PFLOOR``
     - RW
     - FLOOR (19:0)
     - 256
     - least P for the metric
   * - 0x014
     - ``OCCUPY``
     - RW
     - MINCH (2:0), HOLD (11:8), GROW (19:16)
     - 2, 4, 2
     - chains needed, consecutive frames needed, mask growth frames
   * - 0x018
     - ``PUNCTURE``
     - RW
     - MASK (15:0)
     - 0
     - punctured subchannels never qualify
   * - 0x01C
     - ``WINDOW``
     - RW
     - ESTF (4:0), CAPDLY (15:8)
     - 8, 67
     - estimate frames, frames from estimate to capture
   * - 0x020
     - ``QUIET``
     - RW
     - FLOOR (25:0)
     - 4096
     - summed P below which a frame is quiet
   * - 0x024
     - ``REARM``
     - RW
     - QFRAMES (7:0), HOLDOFF (31:16)
     - 20, 0xFFFF
     - quiet frames to rearm, frame closes to forced rearm
   * - 0x040
     - ``STATUS``
     - W1C, RO
     - PROTO (0), RDROP (1), READY (8), HALF (9), STATE (14:12)
     - 0
     - sticky frame error, sticky report drop, core ready, core at half
       rate (HALF reads 0 after a core reset until the core holds the
       configuration), burst state (ARMED 0, GROW 1, GUARD 2, EST 3,
       DELAY 4, CAPTURE 5, CORRELATE 6, QUIET 7)
   * - 0x044
     - ``DROPS``
     - RO
     - COUNT (15:0)
     - 0
     - inactive beats dropped, saturating
   * - 0x048
     - ``BURSTS``
     - RO
     - COUNT (15:0)
     - 0
     - declarations, wrapping
   * - 0x04C
     - ``RPT_DROPS``
     - RO
     - COUNT (15:0)
     - 0
     - reports dropped, saturating
   * - 0x050
     - ``OFFSET``
     - RO
     - WORD (23:0)
     - 0
     - last offset word
   * - 0x054
     - ``BEATS``
     - RO
     - COUNT (31:0)
     - 0
     - active beats processed, wrapping

The status registers and their counters are reset by the core reset, and the
configuration registers by ``apb_presetn``. ``STATUS.READY`` is set once the
core is out of reset, has swept its memories and holds the configuration.

A write to ``STATUS`` clears ``PROTO`` and ``RDROP`` where data bits 0 and 1
are 1, ignores every other bit and completes with ``apb_prdata`` at 0.
``OCCUPY.MINCH``, ``OCCUPY.HOLD``, ``WINDOW.ESTF``, ``WINDOW.CAPDLY``,
``REARM.QFRAMES`` and ``REARM.HOLDOFF`` written as 0 act as 1, and
``OCCUPY.GROW`` at 0 freezes the mask at the declaration (specification,
Burst states).

An access to an address outside the map, and a write to ``ID`` or to a status
register other than ``STATUS``, ends with ``apb_pslverr`` high and changes
nothing. A read of such an address returns 0.

Where requests meet
-------------------

Each case below is what the RTL does. Where two events meet in one cycle and
either order gives the same result, the order is free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A configuration write while the core is using the old values
     - All fields change together in one core cycle, a few cycles after the
       access ends. A change in mid-burst applies from that cycle, so the
       burst's result is then undefined. Two fields are exceptions.
       ``CTRL.ENABLE`` gates declarations only, so a burst in progress
       completes. ``CTRL.HALF`` reaches the clock mux and the front-end
       frame tracking straight from the APB side, about one ``pclk`` cycle
       before the core's copy. The CORDIC's half-rate select follows the
       mux's fast enable, so it changes on the first ``core_clk`` edge of the
       new rate.
   * - A configuration write while the previous copy to the core is in flight
     - The access waits (``apb_pready`` low) until the copy ends, then
       completes and starts a new copy.
   * - A configuration write while the core is in reset
     - The access completes without waiting, unless a copy was in flight
       when the reset began. It can then wait until the core leaves reset.
       The core takes the configuration after the reset.
   * - A status access while the core is in reset, or while ``core_clk`` is
       stopped by a rate switch
     - The access waits and completes once the core runs again. After a
       reset it returns the values after reset.
   * - A status read of a counter that the core increments in that cycle
     - The read returns the value before or after the increment, as one
       value, never a mix.
   * - A write of 1 to ``STATUS.PROTO`` or ``RDROP`` in the core cycle in
       which the core sets that bit
     - The bit stays set: the new event is not lost.
   * - An APB access in the first ``pclk`` cycle after ``apb_presetn`` rises
     - Served normally. A configuration write then waits for the copy of the
       reset values that the reset started.
   * - ``CTRL.HALF`` written while beats flow
     - ``core_clk`` switches without a pulse narrower than 444 ps. Beats
       queued in the FIFO wait and are not lost. The front end must change
       its stream set with the rate; a frame left open closes early. The
       CORDIC's half-rate select changes on the first ``core_clk`` edge of
       the new rate, so no path that is timed only in mode ``half`` runs at
       full rate, and the CORDIC's valid bits are cleared on that edge and the next. A
       burst in progress at the switch (states GROW to CORRELATE) still gives
       one report, but its result is undefined and it has no latency bound.
       If its offset is still in the CORDIC on the first edge of the new
       rate, it gives no ``ofs_valid``. The
       bursts after it are not affected.
   * - ``CTRL.HALF`` written again before the first switch has ended
     - The second write waits until the configuration copy started by the
       first has ended, several ``pclk`` cycles after the first write, while
       the mux finishes a switch within a few ``clk_slow`` cycles. The mux
       therefore never holds two switches, and the last value written wins.
   * - A report taken (``rpt_ready``) during a rate switch
     - It is taken exactly once. A report already waiting in the core's
       buffer moves to the port on the next ``clk_fast`` edge, since the
       port stage runs on ``clk_fast``. A report completed or staged by the
       core is written or tested once ``core_clk`` has restarted.
   * - A report and an offset word ready in the same ``clk_fast`` cycle
     - The two ports do not share anything. ``rpt_valid`` and ``ofs_valid``
       rise in the same cycle and neither waits for the other, so the order
       is free.
   * - A third report complete while two wait
     - It is staged for one ``core_clk`` cycle and then kept or dropped as
       the rows below say.
   * - A report that completes in the cycle in which the port stage moves
       the waiting report from the core to the port, one ``clk_fast`` cycle
       after the report at the port was taken
     - It is kept: it waits in the core while the moved report waits at the
       port, and both are offered in order. The core counts the buffer as
       free on the edge on which the port stage moves its report to the
       port (the port register empty before that edge).
   * - A report that completes on the edge on which ``rpt_ready`` takes the
       report at the port, while another waits in the core
     - It is kept. It is staged until the next ``core_clk`` edge, the port
       stage moves the waiting report to the port meanwhile, and the staged
       report then enters the buffer. It is offered after the moved report,
       and nothing is counted. A take on any ``clk_fast`` edge before the
       next ``core_clk`` edge keeps it as well (at half rate the edge after
       completion, and every edge while ``core_clk`` is stopped).
   * - A report that completes while two wait and neither is taken before
       the next ``core_clk`` edge
     - It is dropped on that edge, one ``core_clk`` cycle after completion,
       counted in ``RPT_DROPS`` and flagged by ``STATUS.RDROP``. A take on
       that edge itself does not keep it. With two waiting, the ``rpt_ready``
       sweep's boundary is therefore: a take up to the completion edge (full
       rate) or the ``clk_fast`` edge after it (half rate) keeps the report,
       and a take on the next ``core_clk`` edge drops it.
   * - ``rpt_ready`` high at the edge on which a core reset reaches the port
       stage (the third ``clk_fast`` edge, counting the one that first
       samples ``core_rst_n`` low)
     - The report at the port is taken on that edge, and ``rpt_valid``
       falls with it. A report not taken by then, and one waiting in the
       core, are lost.
   * - A core reset during a configuration copy
     - The copy is completed after the reset or made again, so the core
       always holds the configuration of the APB side before
       ``STATUS.READY`` rises.
   * - A core reset during a status access
     - If the core had answered before the reset, the access completes with
       the value read then, and a ``STATUS`` write has cleared its bits.
       Otherwise the access waits and completes after the reset, with the
       values after reset.
   * - A core reset during a rate switch
     - The mux flops take no reset, so the switch completes. The core stays
       in reset until it has seen four ``core_clk`` edges.
   * - ``apb_presetn`` during an APB access
     - The access ends without ``apb_pready``. The configuration returns to
       its reset values and is copied to the core, and ``CTRL.HALF`` at 0
       switches the core to full rate at once. A ``STATUS`` write has
       cleared its bits if the core had taken the request, and not
       otherwise.
   * - A full FIFO when the core reset is asserted
     - ``fe_tready`` stays low. The queued beats are kept and processed after
       the reset and the sweep, unless ``fe_rst_n`` is also asserted and a
       clear starts (specification, Resets).
   * - A beat accepted at the ``clk_fe`` edge that first samples ``fe_rst_n``
       low
     - The beat is queued and processed, with its frame flags from the
       frame tracking before the reset, which restarts after it, unless a
       clear starts before the beat is read (specification, Resets): a core
       reset seen by the write side while ``fe_rst_n`` is still low clears
       the FIFO and the beat is lost.
   * - A beat offered after the first ``clk_fe`` edge that samples
       ``fe_rst_n`` high
     - Accepted if the core is out of reset, no clear is in progress and the
       FIFO has room.
   * - ``fe_rst_n`` and the core reset overlapping, in either order and for
       any length, a pulse of one clock cycle included
     - The FIFO is cleared by the clear handshake and the queued beats are
       lost, if the overlap is seen by the write side, which judges it on its
       copy of the core reset two ``clk_fe`` edges late (specification,
       Resets). Otherwise the beats are kept as for ``fe_rst_n`` alone. The FIFO is empty with equal pointers afterwards, the core reads
       no entry until the clear has ended, and ``fe_tready`` stays low until
       then. The beats accepted after it are processed as usual.
   * - A repeated stream within a frame
     - The frame closes early before the repeated beat, which starts the next
       frame, and ``STATUS.PROTO`` is set.
