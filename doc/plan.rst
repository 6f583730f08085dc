Marsabit-SYNC specification
===========================

Marsabit-SYNC finds OFDM bursts on the 64 subchannel streams of a four-chain
320 MHz Wi-Fi 7 receiver. It estimates the carrier offset from the legacy
short training field (L-STF) by a lag-16 autocorrelation, captures the long
training field (L-LTF) of every stream with that offset removed, and times the
burst by cross-correlating the captured samples against the stored L-LTF. Each
burst produces one offset word for the demodulator's rotator and one 64-bit
report. The algorithm follows "A Performance and Complexity Comparison of
Auto-Correlation and Cross-Correlation for OFDM Burst Synchronization"
(sections 2, 3 and 5): the autocorrelator of its figure 2 with power
normalization, and the parallel cross-correlator of its figure 4 with the
earliest-peak detector of section 3 at a 50% magnitude threshold.

The block is one flat level, ``marsabit_sync``, in ASAP7 at 1.125 GHz (SS,
0.63 V, 100 C). Ports and registers are specified in the interface document
(doc/interface.rst); this document gives the function, the timing contract and
the implementation plan.

.. contents::
   :local:
   :depth: 1

Data path
---------

Streams and frames
~~~~~~~~~~~~~~~~~~

The front end channelizes each of the four receive chains into sixteen 20 MHz
subchannels. Stream ``s`` (0 to 63) is chain ``s[5:4]`` and subchannel
``s[3:0]``. At full rate every subchannel is active (64 streams); at half rate
only subchannels 0 to 7 are active (32 streams), so memory addressing is the
same in both rates.

One AXI4-Stream beat carries one *pair*: two consecutive complex samples of
one stream, each 16-bit I and Q. A *frame* holds one pair of every active
stream, in any order, and every beat of frame f arrives before any beat of
frame f+1. A frame lasts 100 ns, so the nominal load is 640 M pairs/s at
full rate and 320 M pairs/s at half rate, 57% of the core's one pair per
cycle at 1.125 GHz and at 562.5 MHz.

A beat whose ``fe_tuser`` is not an active stream (index 64 or more, or a
subchannel of 8 or more at half rate) is accepted, dropped and counted in
``DROPS``. It takes no part in frame tracking.

Frame tracking is done on the write side of the ingress FIFO, in the ``clk_fe``
domain, so that a core reset cannot misalign it. The writer keeps a 64-bit set
``seen`` of the streams of the open frame and marks every accepted active beat
with two flags:

* ``first`` is set when ``seen`` is empty, or when the stream is already in
  ``seen`` (a repeat). In both cases ``seen`` restarts with the beat's stream.
* ``last`` is set when the beat completes the set of active streams. ``seen``
  is then cleared.

``seen`` is also cleared when the writer's copy of ``CTRL.HALF`` changes, so
the first active beat after a rate switch is marked ``first`` and the streams
of a frame that the old rate left open take no part in the new rate's frames.

The core closes a frame on a beat marked ``last``, after processing it. A beat
marked ``first`` that arrives while the core has a frame open closes that frame
early, before the beat is processed, and sets the sticky ``STATUS.PROTO`` bit.
This covers a repeated stream, a front-end reset in mid-frame, and a rate
switch in mid-frame. After a core reset the core has no frame open, so the
rest of an interrupted frame is processed and closed normally by its ``last``
beat.

Quantization
~~~~~~~~~~~~

Each 16-bit component ``v`` is quantized to 8 bits as
``q(v) = clamp(v >>> SHIFT, -128, 127)``, an arithmetic (floor) shift by
``QUANT.SHIFT`` followed by saturation. The same quantized samples feed the
autocorrelator and the capture.

A pair is stored in 32 bits: I of the earlier sample in bits 7:0, its Q in
15:8, I of the later sample in 23:16 and its Q in 31:24.

Autocorrelator and running sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a 4-bit pair index ``pidx[s]``, a 16-pair circular history
``H[s][0..15]`` and three running sums: ``SR[s]`` and ``SI[s]`` (21-bit two's
complement) and ``P[s]`` (20-bit unsigned). All are cleared by the sweep that
follows a core reset (see Resets). The pair index advances only when that
stream's beat is processed, so a stream that pauses (subchannels 8 to 15 at
half rate, or a stream missing from a frame closed early) keeps its history and
sums consistent.

For a beat of stream ``s`` with quantized pair ``c`` (samples c0, c1), let
``p = pidx[s]``, ``b = H[s][p]`` (the pair 16 back, leaving the window) and
``a = H[s][(p+8) mod 16]`` (the pair 8 back, lag 16 samples). With
``conj(x)·y`` written out in integers::

  dSR = a0i*c0i + a0q*c0q + a1i*c1i + a1q*c1q
      - (b0i*a0i + b0q*a0q + b1i*a1i + b1q*a1q)
  dSI = a0i*c0q - a0q*c0i + a1i*c1q - a1q*c1i
      - (b0i*a0q - b0q*a0i + b1i*a1q - b1q*a1i)
  dP  = c0i^2 + c0q^2 + c1i^2 + c1q^2 - (a0i^2 + a0q^2 + a1i^2 + a1q^2)

  SR[s] = (SR[s] + dSR) mod 2^21     (two's complement)
  SI[s] = (SI[s] + dSI) mod 2^21
  P[s]  = (P[s] + dP) mod 2^20
  H[s][p] = c
  pidx[s] = (p + 1) mod 16

After the update, ``S = SR + j·SI`` is the sum of ``r*(n-16)·r(n)`` and ``P``
the sum of ``|r(n)|^2`` over the 16 samples ending with ``c1``, which is
equation (1) of the reference with M = 16 and its power normalization. The
ranges need exactly 21 and 20 bits: 16 terms of at most 2·128^2 give 2^19.

The history of chain ``k`` lives in one two-port 128x64 macro. Slot ``j`` of
stream ``s`` is in word ``{s[3:0], j[2:0]}``, bits 31:0 for j < 8 and 63:32
for j >= 8. One read of word ``{s[3:0], p[2:0]}`` therefore returns both ``b``
(half ``p[3]``) and ``a`` (the other half), and ``c`` is written into half
``p[3]`` of the same word by the write mask. A history word is read again for
the same stream only 8 beats of that stream later, so the history needs no
forwarding.

The sums live in the two-port 64x64 macro at address ``s``: ``SR`` in bits
20:0, ``SI`` in 41:21 and ``P`` in 61:42 (63:62 are zero). Their
read-modify-write spans several cycles, and a stream can return after 1, 2, 3
or 5 beats (the last beat of a frame followed by the same stream first in the
next, or a back-to-back frame in reverse order at half rate). The four-term
change is therefore computed ahead of the loop, the loop is a single add, and
the stream index is compared with every update still in flight up to the
write edge, the newest match winning.

Metric and occupancy
~~~~~~~~~~~~~~~~~~~~

A stream *holds* the metric at its beat when, with the updated sums,
``65536·(SR^2 + SI^2) >= (TH·P)^2`` and ``P >= PFLOOR``, where ``TH`` is
``THRESH.TH`` (8 bits, so the magnitude threshold is TH/256 of P) and
``PFLOOR`` is ``PFLOOR.FLOOR``. The power floor keeps silent chains, where S and
P are both zero, from passing.

At every frame close, for every stream ``s``:

* ``run[s] = min(run[s] + 1, 15)`` if ``s`` is active and held the metric at
  its beat in the frame now closing, else ``run[s] = 0``.

Then subchannel ``k`` *qualifies* when it is active, ``PUNCTURE[k]`` is clear,
and at least ``max(MINCH, 1)`` of its four chains have
``run >= max(HOLD, 1)``. ``q`` is the 16-bit set of qualifying subchannels.

Burst states
~~~~~~~~~~~~

The burst controller advances only at frame closes, except from CORRELATE to
QUIET. Frame counts below are frame closes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - At each frame close
   * - ARMED
     - If ``CTRL.ENABLE`` is set and ``q`` is not empty, a burst is declared:
       ``mask = q``, ``BURSTS`` is incremented, the hold-off count starts, and
       the state becomes GROW (or GUARD when ``GROW`` is 0, the mask being
       frozen at this close).
   * - GROW
     - ``mask |= q``. After ``GROW`` closes in this state the mask is frozen
       and the state becomes GUARD.
   * - GUARD
     - One frame close, then EST. The guard frame keeps the estimate window
       clear of the decision that gates it.
   * - EST
     - For ``max(ESTF,1)`` frames (ESTF 0 to 31), the updated S of every beat
       whose stream's subchannel is in the mask is added to the estimate
       ``E`` (32-bit two's complement for each of re and im, cleared on entry).
       At the close of the last of them the offset is computed and the state
       becomes DELAY.
   * - DELAY
     - ``max(CAPDLY, 1)`` frame closes, then CAPTURE. At least one frame
       separates the estimate from the capture, so the rotator always has the
       new offset.
   * - CAPTURE
     - 32 frames, numbered k = 0 to 31, are derotated and written to the
       capture memories. At the close of frame 31 the capture closes, the
       correlation starts and the state becomes CORRELATE.
   * - CORRELATE
     - Wait for the correlation and the report. On the edge on which the
       report is complete, QUIET with the quiet count at 0. The next close is
       the first one counted.
   * - QUIET
     - ``PSUM``, the sum of the updated P of every beat in the frame whose
       subchannel is in the mask (26 bits), is compared with
       ``QUIET.FLOOR``. The quiet count increments when ``PSUM < FLOOR`` and
       is cleared otherwise. When it reaches ``max(QFRAMES,1)``, or when the
       frame closes since the declaration reach ``HOLDOFF``, the detector
       rearms (ARMED).

``HOLDOFF`` is checked
only in QUIET (the count of closes since the declaration saturates at
0xFFFF), and a rearm takes effect from the next close, so no burst is declared
at the close that rearms. The early-close flag of the report counts closes
from the first close after the declaration up to and including the capture
close.

The detector stays disarmed for the rest of the PPDU after a declaration,
because the HT, VHT, HE and EHT short training fields later in a PPDU have the
same 16-sample period. The reset values rearm 2 us after the PPDU's power
falls, well inside a 16 us SIFS, and after 6.5 ms at most.

``CTRL.ENABLE`` gates declarations only. A burst in progress completes.

Offset estimate and arctangent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset is the angle of ``E`` divided by 16, because S rotates by the
carrier's phase over 16 samples (equation (3) of the reference). It is
computed by a vectoring CORDIC with exactly these steps, all in integers:

1. ``x = ER``, ``y = EI``, ``z = 0`` as 34-bit two's complement values. If
   ``ER < 0``: ``x = -ER``, ``y = -EI``, ``z = 2^23`` (half a turn).
2. For ``i = 0 .. 11``: if ``y >= 0``: ``x, y, z = x + (y >>> i),
   y - (x >>> i), z + A[i]``, else ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``. Shifts are arithmetic, and both new values use
   the old ``x`` and ``y``.
3. ``z`` is kept modulo 2^24 as a signed angle in units of 2^-24 turn.
   ``ofs_word = (z + 8) >>> 4``, with the add wrapped to 24 bits and the
   result sign-extended to 24 bits, a signed phase step per sample in units
   of 2^-24 turn.
4. The report's magnitude field is ``min(x >>> 17, 65535)`` with the final x.

``A[i] = floor(2^24 · atan(2^-i) / (2π) + 0.5)``: 2097152, 1238021, 654136,
332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304.

For an estimate of magnitude 2^18 or more, twelve iterations leave an angle
error below ``atan(2^-11)`` = 7.8·10^-5 turn over 16 samples, 4.9·10^-6 turn
per sample or 98 Hz at 20 Msps. Smaller estimates lose a little more to the
truncated shifts (20% more at 2^14), where the estimate's own noise is far
larger. The reference
needs the offset corrected to within 50 kHz before cross-correlation (section
3), so the CORDIC error is 500 times below that and well below the estimate's
own noise. More iterations would only lengthen the offset path.

Capture and derotation
~~~~~~~~~~~~~~~~~~~~~~

During CAPTURE frame ``k`` the beat of stream ``s`` is derotated and stored.
Sample ``j = 2k + i`` (i = 0 for the earlier) of the capture gets the phase
``phi = (-theta · j) mod 2^24``, with ``theta = ofs_word``, and the rotation
index ``u = ((phi + 2^15) >> 16) mod 256``. With the 8-bit quantized sample
``x``::

  yi = clamp((xi·C[u] - xq·S[u] + 64) >>> 7, -128, 127)
  yq = clamp((xi·S[u] + xq·C[u] + 64) >>> 7, -128, 127)

``C[u] = floor(127·cos(2πu/256) + 0.5)`` and ``S[u] = floor(127·sin(2πu/256)
+ 0.5)``. The table is generated by model/tables.py into
rtl/rotator_table.sv.

The capture memory of chain ``s[5:4]`` is one single-port 256x64 macro. The
pairs of capture frames ``k`` and ``k+1`` (k even) of stream ``s`` form word
``{s[3:0], k[4:1]}``, the even pair in bits 31:0 and the odd pair in 63:32, in
the pair layout above. Because the macro has no write mask, the even pair of
every stream is staged in flops and written with the odd one. A stream missing
from an odd capture frame leaves that word unwritten, one missing from an even
frame has its stale staged pair written, and the burst's timing is then
undefined either way when a stream in the mask misses a capture frame. The streams correlated are those active under
``CTRL.HALF`` as held at the capture close.

Cross-correlation and fine timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference ``t(m)``, m = 0 to 47, is the first 48 samples of the 64-sample
L-LTF symbol of the IEEE 802.11 OFDM PHY (the inverse DFT of its long training
sequence), scaled so that the largest component is 7 and rounded to 4-bit
signed values. It is generated by model/tables.py into rtl/ltf_reference.sv.
Forty-eight taps are enough above 5 dB SNR (section 5 of the reference).

For every active stream ``s`` and lag ``l`` = 0 to 15, with ``y(j)`` the
captured sample j::

  RR = sum over m of ( ti(m)·yi(l+m) + tq(m)·yq(l+m) )
  RI = sum over m of ( ti(m)·yq(l+m) - tq(m)·yi(l+m) )
  R12 = clamp((R + 32) >>> 6, -2048, 2047)        for each of RR and RI
  E(s, l) = R12R^2 + R12I^2

``ETOT(l)`` is the sum of ``E(s, l)`` over the active streams whose subchannel
is in the mask (30 bits). With ``EMAX`` the largest ``ETOT(l)``, the fine
timing is the smallest ``l`` with ``4·ETOT(l) >= EMAX``, that is the earliest
lag whose magnitude is at least half of the largest (0 when EMAX is 0).

The correlator has ``LANES`` complex multiply-accumulate lanes (12 to 24,
planned at 16). The 1,024 (stream, lag) entries at full rate (512 at half
rate) are listed with the chains interleaved (stream order 0, 16, 32, 48, 1,
17, ... and lags 0 to 15 within a stream), and a pass gives consecutive entries
to the lanes. Every lane uses the same broadcast tap ``t(m)`` in a cycle, and a
pass carries one shifted sample word for each stream that it covers, each
read from a different capture macro. A pass takes 48 cycles, so a burst takes
``ceil(entries / LANES) · 48`` cycles plus a fixed tail for the last energies
and the peak search. At 16 lanes that is 3,072 cycles at full rate (2.73 us)
and 1,536 at half rate (also 2.73 us). The lane clock gates are open only
during a correlation.

Report
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 3:0
     - Fine timing lag ``l``, in samples from the first captured sample.
   * - 19:4
     - Occupancy mask (frozen), bit k for subchannel k.
   * - 20
     - Half rate: ``CTRL.HALF`` as the core saw it at the declaration.
   * - 21
     - A frame was closed early between the declaration and the capture close.
   * - 23:22
     - Zero.
   * - 39:24
     - Peak energy ``min(EMAX >> 14, 65535)``.
   * - 55:40
     - Estimate magnitude from the CORDIC (see above).
   * - 63:56
     - Burst number, the low 8 bits of ``BURSTS`` after the declaration.

A report waits at the port until ``rpt_ready`` takes it. At most two reports
wait: the one at the port and one in the core's buffer. A report is complete
on the ``core_clk`` edge on which it is assembled, one core cycle after the
correlation ends. If the buffer is free then, the report is written into it
on that edge, and with the port empty the port stage moves it to the port on
the next ``clk_fast`` edge, so ``rpt_valid`` rises one ``clk_fast`` edge after
completion.

A report that finds the buffer occupied and the port holding a report is
held in a staging register until the next ``core_clk`` edge. The core cannot
see ``rpt_ready``, so it waits for the port stage instead. Both places are
tested again just before that edge. If a take at the port on any ``clk_fast``
edge from the completion edge up to the edge before it has freed a place (at
full rate the completion edge itself, at half rate that edge and the next,
and every edge while ``core_clk`` is stopped by a rate switch), the staged
report enters the buffer on that ``core_clk`` edge and is offered after the
one moved to the port. Otherwise both places are still occupied, and the
staged report is dropped on that edge, counted in ``RPT_DROPS`` and flagged
by ``STATUS.RDROP``. A take on the dropping edge itself comes too late for
it. A report is therefore dropped only when two wait through the whole core
cycle after its completion. A core reset loses a staged report with the
others.

Timing contract
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bound
     - Measured from
   * - Throughput
     - one beat per core cycle
     - the workload run, ``pairs_per_us`` = 640.0 when every beat is taken
   * - Offset word at ``ofs_valid``
     - 27 core cycles, either rate
     - the ``clk_fe`` edge that accepts the last beat of the last estimate frame
   * - Report at ``rpt_valid``
     - 4 us, either rate
     - the ``clk_fe`` edge that accepts the last beat of capture frame 31

The offset bound comes from the demodulator's 50 ns sample delay line. At half
rate the front end may send frame f-1 in the second half of its 100 ns slot
and frame f in the first half of the next, 64 beats back to back at 640 MHz,
which leaves 64·(1 - 562.5/640) = 7.75, so 8, beats queued ahead of the last
beat of frame f.

Offset path budget (core cycles, FIFO empty):

.. list-table::
   :header-rows: 1

   * - Step
     - Full rate
     - Half rate
   * - Write, pointer synchronizer and read of the ingress FIFO
     - 4
     - 3
   * - History and sums read
     - 2
     - 2
   * - Products and their sum
     - 2
     - 2
   * - Sums update
     - 2
     - 2
   * - Estimate accumulation and frame close
     - 1
     - 1
   * - Arctangent, 12 iterations
     - 12
     - 6
   * - Rounding to the offset word (in the last CORDIC stage)
     - 0
     - 0
   * - Handshake to the ``clk_fast`` port stage and port flop
     - 2
     - 1
   * - Total
     - 25
     - 17
   * - Queue ahead of the last beat (worst case)
     - 1
     - 8
   * - Worst case
     - 26
     - 25

At half rate the two synchronizer flops and the ``clk_fast`` port stage take
less of a core cycle each, hence the shorter FIFO and handshake rows. The
testbench measures the real figure from the accepting ``clk_fe`` edge (the
measured figures are in runs/: 23.56 cycles at full rate and 24.28 at half
rate in the workload run of commit 9f4b2f6). The arctangent does one
iteration per cycle at full rate, because a 34-bit add and subtract with its
select takes 550 to 600 ps in this library at SS and two chained iterations
(about 1,900 ps as mapped) do not fit the 690 ps of logic in a cycle. At half
rate every second CORDIC pipeline register is bypassed, so that two iterations
run in each 1,777.8 ps cycle. The bypass select is a ``core_clk`` flop fed
from the core clock mux's fast enable (Core clock mux below), so it is 1 on
every edge from ``clk_slow`` and 0 on every edge from ``clk_fast``. The
two-iteration paths through the bypass are timed in mode ``half`` only, with
case analysis on that flop's output in both functional modes. On the edge on
which the select changes and on the next, every CORDIC valid bit is cleared,
because the paths from the select itself are not timed in either mode. An
offset still in the pipeline on the first edge of the new rate therefore gives
no ``ofs_valid``, and the burst's report carries the previous estimate's
magnitude. An offset that leaves the last stage on that edge was computed
entirely at the old rate and is delivered. A watch in
the bench checks the select against the period of ``core_clk`` on every
edge.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - ``clk_fast``
     - port, radio PLL
     - 888.9 ps
     - 27 ps
   * - ``clk_slow``
     - port, same PLL divided by two, edges aligned with ``clk_fast``
     - 1,777.8 ps
     - 53 ps
   * - ``core_clk``
     - generated on the core clock mux output, from ``clk_fast`` (mode
       ``full``) or ``clk_slow`` (mode ``half``)
     - 888.9 or 1,777.8 ps
     - 27 or 53 ps
   * - ``clk_fe``
     - port, asynchronous
     - 1,562.5 ps
     - 47 ps
   * - ``pclk``
     - port, asynchronous
     - 10 ns
     - 300 ps
   * - ``scan_clk``
     - port, shift only
     - 10 ns
     - 300 ps

Hold uncertainty is 8 ps on every clock, and 5% OCV derates apply to cells and
nets, early and late (10% on the SRAM macros, whose Liberty is typical only).
The modes are ``full``, ``half`` and ``shift`` on one layout. In ``shift`` only
``scan_clk`` is defined, with ``scan_mode`` and ``scan_en`` at 1.

Core clock mux
~~~~~~~~~~~~~~

The mux has three inputs, ``clk_fast``, ``clk_slow`` and ``scan_clk``. The fast
and slow inputs each have a gate whose enable is requested by ``CTRL.HALF``,
blocked while the other input's enable is on, and synchronized into the
input's own clock by two flops on its falling edge. The second flop holds the
enable through the whole high phase, which is what a latch would do in an
integrated clock gate. The gated clocks and ``scan_clk`` gated by
``scan_mode`` are combined in one stage, so one clock is stopped before the
next starts, and the scan clock needs no second mux level. Each gate is a
NAND2 and the combine a NAND3, two inverting stages with equal loads, because
the rise and fall delays of non-inverting ASAP7 cells differ by up to 5 ps at
SS and the half period of ``clk_fast`` (444.4 ps) leaves only 0.4 ps for
duty-cycle distortion against the 444 ps minimum pulse. For the same reason
``clk_fast`` reaches each mux through a pair of inverters (INVx2, then INVx1)
in place of a port buffer, and the fast synchronizer of the core mux hangs on
an inverter of its own behind the first, so that the gate has one known load.
The inverters, the gates (NAND2x1p5) and the combine (NAND3x2) are sized
together for equal rise and fall delays at SS and FF. The mux and clock
buffers are SLVT. The mux flops take no reset: the rate select initializes
them within two cycles of each clock.

A switch stops ``core_clk`` for up to three ``clk_slow`` cycles. The
CORDIC's half-rate select (the bypass of every odd stage register) is a
``core_clk`` flop fed from the fast gate's enable, not the core's copy of
``CTRL.HALF``. The enable changes while ``core_clk`` is stopped, so the
select changes on the first ``core_clk`` edge of the new rate: it is 1 on
every edge from a ``clk_slow`` edge and 0 on every edge from a ``clk_fast``
edge, one clock-to-output delay later. Paths through the bypass, timed only
in mode ``half``, therefore never launch while ``core_clk`` runs from
``clk_fast``. An offset being computed across a switch is still undefined,
because the pipeline changes shape under it. The
``clk_fe`` and ``pclk`` roots get a scan test mux each. Case analysis on the
gate enables sets the mode in the SDC.

The report and offset port flops are clocked from ``clk_fast`` in both rates,
through a copy of the mux stage (``u_clocks.u_port_mux``) whose fast enable is
tied on outside scan, so that the port branch tracks the core branch from SS
to FF. The core hands a report or an offset to the port stage by a two-phase
handshake: the core flips a request bit and the port stage flips an
acknowledge bit, and each holds until the other side has seen it, so a
handshake survives the stopped clock of a rate switch. ``clk_fast``,
``clk_slow`` and ``core_clk`` come from one PLL, so these are ordinary
single-cycle paths between related clocks. ``ofs_valid`` is a single
``clk_fast`` cycle made from the change of the request bit.

Resets
~~~~~~

Every reset is synchronous and active low, and each is timed to its own clock
at the port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Captured by a ``clk_fast`` flop at the pin and stretched: the core
       reset is released only after the pin has been high for 8 ``clk_fast``
       cycles and the core has seen at least four ``core_clk`` edges with the
       reset asserted, so a short pulse at half rate or during a switch still
       resets the core and the port stage together. The mux flops are not
       reset. Every core and port-stage flop, the burst state, the counters
       and the status bits return to their reset values, and the port outputs
       (``rpt_valid``, ``ofs_valid``) fall. The read side of the ingress FIFO
       stops and a synchronized copy drops ``fe_tready``, which falls on the
       third or fourth ``clk_fe`` edge after the ``clk_fast`` edge that first
       samples the pin low, by phase, so a beat
       can be accepted up to that edge and none after it. Beats accepted before that stay queued and are
       processed after the reset. After release the core sweeps zeros through
       the history and sums memories (128 cycles) and waits for the
       configuration to be copied in from the APB side before it reads the
       FIFO.
   * - ``fe_rst_n``
     - Stops the writer, clears its frame tracking and drops ``fe_tready``.
       The write pointer holds, the core drains what was queued, and the frame
       left open is closed as a protocol error by the next ``first`` beat.
   * - ``apb_presetn``
     - Returns the APB registers to their reset values. The new values are
       copied to the core as after any write, and ``CTRL.HALF`` returning to
       0 switches the core to full rate.
   * - Both overlapping
     - The FIFO is cleared, and the beats queued are lost. The clear is a
       four-phase handshake that the write side starts on any ``clk_fe``
       edge at which it sees ``fe_rst_n`` and the synchronized core reset
       both asserted. The overlap is judged there, on the write side's copy
       of the core reset, which lags the stretched core reset by two
       ``clk_fe`` edges. A one-cycle ``fe_rst_n`` pulse just before that copy
       falls gives no clear (the beats are kept, as for ``fe_rst_n`` alone),
       and one sampled up to two ``clk_fe`` edges after the stretched core
       reset has ended still gives a clear. The write side clears its pointer and raises a clear
       request. The read side, on seeing the request, sets its pointer to
       zero, stops reading and raises an acknowledge. The request falls once
       the acknowledge is seen, and the acknowledge falls once the fallen
       request is seen. The write pointer stays at zero and ``fe_tready``
       stays low until the acknowledge has fallen at the write side, and the
       read side reads nothing while its request or acknowledge is high. Any
       overlap of the two resets, of any length and in either order,
       therefore leaves the FIFO empty with equal pointers, and neither Gray
       pointer jumps while the other side compares it. The read side's clear
       logic is not held by the core reset, so it answers during a core reset
       too. The request stays raised on every edge at which both resets are
       still seen, so a long overlap holds the clear until one of them has
       ended. A clear then ends within 8 ``core_clk`` cycles plus 9 ``clk_fe`` cycles
       of the last such edge, and ``fe_tready`` rises after it.

       The clear request and the cleared write pointer cross in separate
       synchronizers, so the read side can see part of the pointer's jump
       one edge before the request. It reads nothing then, because a clear
       needs the core reset, and the core reads no beat until its 128-cycle
       sweep after the reset has ended. The sweep must therefore stay longer
       than the clear.

The core reset is stretched to at least four ``core_clk`` edges, so the write
side always sees it. The core reset status is synchronized into ``clk_fe``
(for ``fe_tready`` and the clear) and into ``pclk`` (to send the configuration
again).

Register crossings
~~~~~~~~~~~~~~~~~~

The configuration registers are held in the ``pclk`` domain. After a write, an
APB reset or a core reset, the whole configuration is copied to the core by a
four-phase handshake: the APB side raises a request with the configuration
held, the core copies it and raises an acknowledge, and each side drops its
bit after seeing the other's. A configuration write that arrives while a copy
is in flight waits (``apb_pready`` low) until it ends, so the held value never
changes under the core. Core status registers are read, and ``STATUS`` is
written, by the same kind of handshake, with the address and data held. Such
an access waits while the core is in reset and completes after it. A write to
a read-only or reserved address, and any access outside the map, ends with
``apb_pslverr``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit (instance)
     - Clock
     - Function
   * - Ingress FIFO (``u_ingress``)
     - ``clk_fe`` to ``core_clk``
     - 16 entries of 73 bits (data, stream, ``first``, ``last``, ``drop``) in
       flops, Gray pointers, two-flop synchronizers behind a wrapper, frame
       tracking on the write side
   * - Autocorrelator (``u_autocorr``)
     - ``core_clk``
     - quantization, pair index, history read and write, lag-16 products,
       power, running-sum update with forwarding, reset sweep
   * - Detector and offset (``u_detect``)
     - ``core_clk``
     - metric, run counts, occupancy, burst states, estimate, CORDIC, offset
       word, capture control
   * - Capture (``u_capture``)
     - ``core_clk``
     - phase accumulator, rotator, pair staging, the four capture memories and
       their read port for the correlator
   * - Cross-correlator (``u_xcorr``)
     - ``core_clk``, gated
     - ``LANES`` lanes, reference table, shifted sample words, per-lag energy,
       peak search
   * - Report and registers (``u_report``, ``u_regs``)
     - ``core_clk``, ``clk_fast``, ``pclk``
     - report assembly and queue, ``clk_fast`` port stage, APB register file
       and its crossings
   * - Clocks and resets (``u_clocks``, ``u_resets``)
     - all
     - core clock mux, port clock stage, test muxes, reset capture and
       stretch

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Sample history
     - ``fakeregfile_128x64`` (two-port)
     - 4
     - one per chain, word ``{subchannel, slot mod 8}``
   * - Running sums
     - ``fakeregfile_64x64`` (two-port)
     - 1
     - word ``s``: SR, SI, P
   * - L-LTF capture
     - ``fakeram_256x64`` (single-port)
     - 4
     - one per chain, word ``{subchannel, pair/2}``

Every macro is behind a wrapper, its read data is registered next to it and
its inputs come from flops next to it, because the 218 ps clock-to-output and
50 ps setup (typical view, derated 10% at sign-off) leave no room for logic.
The kit's simulation models of these macros have the wrong ports for the
two-port parts and OR each write into the old word, so the project has its own
models (tb/models/) with the Liberty pin names, plain overwrite and the write
mask, used in RTL and netlist simulation alike. A read in the cycle of a write
to the same word returns the old word.

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

One core cycle at full rate is 888.9 ps. Taking off 27 ps of setup
uncertainty, 87 ps of clock-to-output of an LVT scan flop, 25 ps of setup,
about 15 ps of OCV on the unshared part of the clock and 5% OCV on the data
path leaves about 690 ps for logic and wire at SS. So every multiplier is
split over two stages (partial products and compression, then the final add),
every adder wider than about 24 bits gets its own stage, and the broadcast to
the lanes is retimed so that no net crosses more than about a third of the die
in one cycle. A 34-bit add with its select takes most of a cycle, so the
CORDIC does one iteration per cycle at full rate, and the estimate and power
accumulators take their select decisions from registers.

At half rate the cycle is 1,777.8 ps. Only the CORDIC uses it, for its
bypassed registers.

Die and utilization
~~~~~~~~~~~~~~~~~~~

The die is a square of side W with the PLL keep-out, a square of side W/4 at
the northeast corner, taken out of the placeable area. At 53% starting
utilization over the core less the keep-out::

  W^2 x 15/16 = (cell area + SRAM hold buffers + macro area) / 0.53

The statement of work estimated the block at about 50,000 cells. At about
0.14 um^2 a cell (7,000 um^2), with about 300 um^2 of hold buffers on the
1,014 SRAM inputs and 4,170 um^2 of macros (four 8.36 x 33.6 um, one
8.36 x 28 um and four 16.72 x 42 um), that estimate gave W near 152 um.

The outline was fixed at RTL freeze from the frozen netlist: its cell area at
53% over the core less the keep-out gives a core of 187.92 um (87 pitches of
the 2.16 um M5 grid) and, with the 2.16 um margin on each side, a die of
192.24 um square (36,957 um^2). The floorplan uses this figure as it stands
and stops if a netlist would start above 56% utilization in it.

Lane count and cell count
~~~~~~~~~~~~~~~~~~~~~~~~~

The planned size of the block is the measured one: 89,126 cells synthesized
at ``LANES`` = 12 (82,107 without buffers), from the synthesis of the frozen
RTL with the rate-bit wrapper (run release-34a1c06, see runs/). That is about 39,000
cells (78%) more than the statement's estimate of 50,000. Sign-off holds the
synthesized count to its ceiling of 100,000.

``LANES`` is 12, the count nearest the estimate: the first synthesis of the
complete RTL gave 88,962 cells at 12 lanes and 89,661 at 16 (run synth-lanes
in runs/), so the lanes are not what makes the block large. The largest
overshoots are the CORDIC, which carries 34-bit x and y through twelve
registered iterations, and the capture's 2,048 staging flops with their read
mux, which the single-port macro without a write mask requires. The design
was neither padded nor cut.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay from a clock pin through the mux to any flop must stay within
350 ps. It is budgeted at 70 ps for the mux stage, 60 ps for a trunk from the
mux to the centre of the die on M7 at double width, 60 ps for an H-tree to
four taps and 150 ps for the trees that the tree builder makes below each tap,
340 ps in all. Skew within each domain must stay within 80 ps, and in full
mode the ``clk_fast`` port flops within 80 ps of the core flops. The SRAM
clock pins are cut from the tree before the tree is built and hung on the
register tree after it, because the tree builder otherwise puts them on a
macro tree that runs early. The lane clock gates of each quadrant hang on a
buffer of their own beside its tap, every gated net is listed to the tree
builder, and gated branches are balanced against free ones afterwards.

In mode shift ``scan_clk`` reaches every root through its mux. The
``clk_fe`` and ``pclk`` branches are not delayed to the core's mean in the
functional modes, because that took ``pclk`` to 394 ps. Instead the
scan-clock inputs of their test muxes are delayed in mode shift only, so
that the trees line up for the scan port budgets, and lockup latches cover
the hops between trees inside the chains. ``scan_clk`` enters beside
``clk_fast`` so that its insertion is the core's.

The output budgets of the report and offset ports count from the mean clock
arrival at the port registers, so the 417 ps left after the 445 ps output
delay and the 27 ps uncertainty are spent on clock-to-output, the output
buffer and the wire, about 115 ps.

Report latency
~~~~~~~~~~~~~~

At 16 lanes the correlation takes 3,072 cycles at full rate and 1,536 at half
rate, 2.73 us either way, and the tail (last energies, peak search, report
handshake) adds about 100 cycles, so the report is at the port about 2.9 us
after the capture closes. At 12 lanes a burst takes 4,128 cycles at full rate
(3.67 us), which leaves about 0.2 us of margin to the 4 us bound, and at 24
lanes 2,064 cycles.

Floorplan
---------

Data flows from west to east. The ingress FIFO sits against the west edge
beside the front-end pins. The five two-port macros stand in the west third,
turned so that their pins (all on one edge, on M4) face the autocorrelator
datapath beside them. The detector and offset logic sit north of the centre,
between the autocorrelator and the offset port flops. The four capture macros
form a 2 x 2 block across the centre line at the west side of the lane array,
the two columns facing each other across a channel of about 15 um that holds
their wrappers and read mux. The lanes fill the centre and east, with the
shifted sample words and the reference tap entering from the west side of the
array. The report and offset port flops sit against the east edge, south of
the PLL keep-out. The APB register file sits at the south edge near its pins,
and the scan data pins share that edge.

The PLL keep-out is a square at the northeast corner, a quarter of the die
width on a side rounded up to whole placement pitches, with no cells and no
metal below M6. ``clk_fast``,
``clk_slow`` and ``scan_clk`` enter on the north edge just west of it, next to
the clock mux. ``scan_clk`` joins them because it reaches the flops through
the same mux and the insertion limit counts from its pin too.
Signals route on M2 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps and M7 straps as the block's supply pins, and stops short of the
keep-out below M6. The macros' M4 supply rails run across them, and a
two-port macro is only 8.36 um wide, so each macro gets M5 straps of its own
every 2.16 um, which take its current to the M6 straps. With the core's
straps alone (10.8 um apart) the static drop at those macros was 4.8%.

Scan
----

Sixteen scan chains are stitched by location after placement, with lockup
latches where a chain crosses from one clock tree to another. No chain ends on
the first stage of a synchronizer, and the clock mux flops are left out of the
chains. In mode ``shift`` every clock root is ``scan_clk`` through its mux.

Power
-----

Sign-off measures power on the bench's workload run at full rate, at the
typical corner, with the specification's fixed figure added for each macro
(1.5 mW for a 256x64 RAM, 1.2 mW for a 128x64 and 0.8 mW for a 64x64
register file, 11.6 mW for the nine). Release 1.2 drew 73.4 mW (run
signoff-eco-record-d3cf1c2, the database of run clean-846c078):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - mW
     - Where
   * - Macros, Liberty
     - 33.3
     - 4.6 per register file, 2.3 per capture RAM
   * - Macros, fixed figures
     - 11.6
     - the specification's
   * - Flip-flops
     - 14.7
     - 13,800 flops at about 1 uW each
   * - Clock tree
     - 7.1
     - 716 buffers, 12 lane gates
   * - Logic
     - 6.7
     - 82,000 cells

The macros' Liberty power is almost all clock pin energy: each edge at
``rclk``, ``wclk`` or ``clk`` costs 1.3 pJ whether or not the macro reads or
writes. In the workload the history register files read and write on 12.5%
and 13% of core cycles (each chain takes one sample pair in four), the sums
file on 50%, and the capture RAMs are
enabled on 3%. Flip-flops cost about 0.8 uW for the clock pin alone, and the
lane registers behind their gates show what gating buys: 0.25 uW each against
1.0 uW for free-running ones. Logic and leakage are small.

Clock gating
~~~~~~~~~~~~

We gate the macro clock pins first. Each of the 14 pins gets a clock gate in
its SRAM wrapper (``sram_clock_gate``, an ICGx5 with ``scan_en`` as its test
enable, so that the macros see every edge while the chains shift). The
gate's enable is the wrapper's registered read, write or chip enable, the
flop that also drives the macro's own enable pin, so the gated clock passes
exactly the edges on which the macro acts, and the macros hold their read
word otherwise. The single-port RAM's gate follows the chip enable, and its
write enable stays as it is. By the workload's duty this saves about 27 mW:
16 of the 18.3 mW of the history files, 2.3 of the 4.6 mW of the sums file
and 8.9 of the 9.2 mW of the capture RAMs.

A gate takes the place of a tree level. The tree builder leaves the macro
clock pins out, and each pin then hangs on a buffer of its own beside it,
fed from the input of the nearest leaf buffer of its tree, so that the macro
keeps the leaf's latency. A gated pin's gate is cut from the tree with the
pin and takes that buffer's place. The gate must be about as fast as the
leaf buffers (BUFx4 to BUFx12). The lane gates' ICGx1 takes 124 ps at SS
into the pin's 26 fF with 174 ps of slew at TT, 70 to 90 ps slower than the
buffer. ICGx5 takes about 45 ps at SS, against 35 to 54 ps for the buffers,
so insertion, skew, the pin's slew and the macro inputs' hold (50 ps in the
typical view) stay as they were within about 10 ps.

Nothing is gated by the rate. While ``core_clk`` is stopped in a rate switch
it stops low, the gates' latches are open and the enables, which are
``core_clk`` flops, do not change, so the first edge after the switch passes
or stops as its enable says. During a core reset the sweep keeps the history
and sums write gates open, and the read and capture enables come from reset
flops. In shift the test enable opens every gate. The timer passes no edge
through a gate whose test enable is held at 1, so the flow's own shift-mode
timing does not see the macro pins; sign-off times them.

Register groups hold most of the time as well: the capture staging flops
(2,048, loaded only in even capture frames), the correlator's preload words
(512), the detector's beat queue (816, one entry a beat) and the macro input
flops on the write side (about 950). Gating them would save about 4.4 mW
more, but it is left for a second step. A gate beside a quadrant's tap, as
the lane gates are built, puts the gate's delay in series with the tree, and
the balancing can only delay early branches, so such a gate needs a
shallower tree below it or a place at the leaves beside its flops. The
staging gate of a chain must open for any of its 16 streams, with the
stream select kept behind it. The scan stitching must know each new gated
tree. The ingress FIFO's entry flops (1,168) are on ``clk_fe``, whose tree
is built apart from the core's.

Estimate and goal
~~~~~~~~~~~~~~~~~

The macro gates leave about 46 mW, 37% below release 1.2, before what the
gates themselves draw. The change is judged at placement and after the clock
tree with the flow's own power estimate on the workload's activity (``make
power-estimate``) before routing. The goal in the sign-off configuration,
at most 52 mW, was set from this estimate before the gated layout's sign-off
and keeps 6 mW for what the estimate leaves out. The first gated layout gave
46.3 mW at sign-off, and release 2.0 the same (run release-42b9abb,
runs/power.rst).

Other ways were weighed and not taken in this step. Smaller or fewer clock
buffers would trade insertion delay, which is within 10 to 29 ps of its
limit. Operand isolation of the datapaths matters little, since logic draws
6.7 mW in all. Flavor and size changes off the critical path act on leakage
(1.3 mW) and a little switching.

RTL freeze
----------

The RTL was frozen at commit 1b5bbe7. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names that reason. Timing, power and layout fixes go into the flow and the
constraints where they can. Two changes have such reasons: the report drop
rule (review row C13), and the clock gates of the power plan (Power, above),
which the sign-off power table supports.
