Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below was
shown with a failing case, the plan was fixed, and the fix is covered by the
test or run named in the last column. A second set of cases (S1 to S6) came
from a later reading of the plan and the requirements, with nothing run; each
was worked through against the design as it stands.

State is *open* until the named test or run exists and passes on the current
design, and *closed* after. The run or commit that closed a row is named in
runs/README.rst.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - O1
     - high
     - The HT, VHT, HE and EHT short training fields later in a PPDU have the
       same 16-sample period, so a rearmed detector declares a second burst
       inside one PPDU.
     - The detector stays disarmed after a declaration and rearms after a
       programmed quiet time on the summed P of the mask, or a maximum
       hold-off.
     - bench runs ``test=ppdu_full`` and ``test=ppdu_half``
     - closed
   * - O2
     - high
     - The sums read-modify-write spans several cycles and a stream can
       return after 1, 2, 3 or 5 beats, so a single forward loses updates and
       P can wrap for good.
     - The four-term change is computed ahead of a single-add loop, and the
       stream is compared with every update in flight, the newest winning.
     - bench run ``test=sums_order`` (ascending and descending frames, back to
       back and spaced, both rates, offset words bit-exact)
     - closed
   * - O3
     - medium
     - With one shifted word per pass, 12 lanes need two passes per stream,
       over the 4 us report bound.
     - Lanes take consecutive (stream, lag) entries, one shifted word per
       stream in a pass.
     - correlator unit bench at LANES 12, 16 and 24 (cycle count and report
       latency)
     - closed
   * - O4
     - medium
     - The first estimate term can reach the estimate adder before the
       occupancy decision that gates it.
     - The mask is frozen before a guard frame, and the window starts at the
       second frame after the freeze.
     - bench run ``test=decl_boundary`` at both rates
     - closed
   * - O5
     - medium
     - The kit's macro models OR each write into the old word, and the
       two-port ones have single-port pins.
     - The project's own models with the Liberty pins, plain overwrite and
       the write mask, in RTL and netlist simulation.
     - every bench run (two bursts per run, second report against the
       model), gate-level simulation at sign-off
     - closed: sign-off's gatesim passes on the routed netlist of run
       routed-b715fab
   * - L1
     - high
     - A one-cycle answer from the port stage inside the stopped-clock gap
       of a rate switch is never seen, and every later report is dropped.
     - Two-phase request and acknowledge bits between the core and the
       ``clk_fast`` port stage.
     - bench run ``test=rate_switch`` (two reports pending, ``rpt_ready``
       rising in each cycle from 4 before to 8 after the switch, in both
       directions, with the edge that took each report checked)
     - closed
   * - L2
     - high
     - At half rate a one-cycle ``core_rst_n`` pulse between two ``clk_slow``
       edges resets the port stage and not the core.
     - The reset is captured at the pin and stretched until the core has
       seen four edges, and every core, port-stage and mux flop takes it from
       that signal (the mux flops since excluded, see S4).
     - bench run ``test=core_reset`` (pulses of 1, 2 and 3 ``clk_fast``
       cycles at each phase, a report held, an access in the first cycle
       after)
     - closed
   * - L3
     - high
     - Clearing one side of the ingress FIFO alone drops beats and can make a
       Gray pointer jump by two steps.
     - Pointers clear only while both resets are asserted, a core reset
       keeps the queue and drops ``fe_tready``, a front-end reset stops the
       writer and the core drains.
     - bench run ``test=fe_reset`` (reset swept in small steps, every
       accepted beat processed exactly once by the ``BEATS`` count)
     - closed
   * - L4
     - medium
     - ``|S|^2 >= th^2 P^2`` holds when S and P are zero, so silent chains
       declare bursts continuously.
     - A stream also needs P at or above a programmed floor, reset value 256.
     - bench run ``test=silent``
     - closed
   * - L5
     - high
     - A non-inverting gate, OR and test mux stretch the high phase by about
       9 ps at SS, below the 444 ps minimum pulse.
     - Gates and combine from inverting NAND stages in matched pairs with
       equal loads, both phases measured at the mux output.
     - mode-switch simulation on the routed netlist with delays, sign-off's
       pulse-width check
     - open: the low phase at the mux output is 439.77 ps at SS and
       443.38 ps at FF on the routed netlist with its delays, 439.766 and
       443.398 ps with the routed SDF (run release-62efc9f, make
       switch-sim-netlist); three matched designs missed too (see C5);
       sign-off's pulse-width check passes. Closed on the release 2.1
       candidate (run release-26960d6): 444.41 ps at SS and 444.20 ps at FF
       with the inverter pairs at the port (see C5); 444.42 and 444.18 ps
       in release 2.1 (run release-e7e91f0)
   * - B1
     - high
     - A mux chain of three non-inverting stages, a trunk and a stock tree
       give about 425 ps of insertion, over 350 ps.
     - One three-input NAND mux stage with ``scan_clk`` as an input, SLVT
       clock cells, an M7 trunk to the centre, an H-tree to four taps, budget
       340 ps, the port branch through a copy of the mux stage.
     - insertion and skew per domain after the clock tree and after routing,
       SS and FF, full and half
     - closed: core_clk insertion 321.1 ps at SS and 217.0 ps at FF after
       routing, skew 48.4 and 31.6 ps, the other domains within 350 ps and
       80 ps, and scan_clk in shift 340.3 ps at SS with 61.8 ps of skew
       (run release-62efc9f, make clock-report)
   * - B2
     - medium
     - The per-cycle budget used an SLVT flop's clock-to-output, and two
       chained CORDIC iterations do not fit.
     - Budget 690 ps of logic. The plan's second iteration computed for
       both directions was built and mapped to about 1,900 ps at SS, so the
       CORDIC now does one iteration per cycle at full rate, with the offset
       budget recounted (26 cycles at full rate, 25 at half).
     - synthesis and placement at SS with scan flops (runs/ table)
     - closed
   * - B3
     - medium
     - A 145 um core leaves out the keep-out and the SRAM hold buffers, so
       utilization starts near 58%.
     - ``W^2 x 15/16 = (cells + hold buffers + macros) / 0.53``, recomputed
       by the floorplan script from synthesis.
     - floorplan check (utilization over the core less the keep-out)
     - closed
   * - B4
     - medium
     - Four capture macros cannot stand south of the centre with pins facing
       east.
     - A 2 x 2 block across the centre line at the west of the lanes, the
       columns facing each other across a 15 um channel.
     - floorplan check of orientation and halos, global route with no
       overflow in the channel
     - closed: floorplan check passes, global route of run routed-b715fab
       has no overflow on any layer
   * - B5
     - medium
     - An own trunk with gated lane branches gave 84 ps of skew, and SRAMs on
       a separate macro tree were clocked 150 ps early.
     - One gate per lane at its tap, gated branches balanced afterwards, SRAM
       clock pins hung on the register tree after the tree is built.
     - skew per domain at SS and FF after the tree and after routing, SRAM
       clock pins counted as sinks
     - closed: core_clk skew 51.2 ps at SS and 39.8 ps at FF after routing,
       SRAM clock pins among the sinks (run routed-b715fab, make
       clock-report)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - S1
     - medium
     - Freezing the mask at the first subchannel to qualify reports a
       16-subchannel burst whose subchannel 3 qualified one frame early as
       a single subchannel.
     - After the declaration the mask keeps growing for ``OCCUPY.GROW``
       frames (reset 2) and is frozen then, and the estimate starts two
       frames after the freeze.
     - bench run ``test=wideband`` (mask 0xFFFF)
     - closed
   * - S2
     - medium
     - With the history slot taken from a frame count, subchannels 8 to 15
       resume at full rate in the wrong slot after half rate, and their P
       never returns to zero.
     - Each stream has its own pair index, advanced only by its own beats
       and cleared by the reset sweep.
     - bench run on case ``resume`` (half rate, then full rate, then a weak
       burst on subchannels 8 to 15 detected)
     - closed
   * - S3
     - medium
     - A core reset in mid-frame, with frames tracked in the core, splits
       every later frame across two true frames with no error.
     - Frames are tracked on the FIFO's write side, which a core reset leaves
       alone, and each beat carries ``first`` and ``last`` flags.
     - bench run ``test=core_reset`` (reset in mid-frame, next burst
       bit-exact)
     - closed
   * - S4
     - high
     - Resetting the mux flops with the core either stops ``core_clk`` in
       reset or makes a short pulse at half rate.
     - The mux flops take no reset and the rate select initializes them, and
       the core reset is held until the core has seen four edges.
     - bench run ``test=core_reset`` at half rate, mode-switch simulation
     - closed on the release 2.1 candidate (run release-26960d6): bench,
       RTL and netlist switch simulations pass (see L5)
   * - S5
     - high
     - Frames sent back to back at half rate leave 8 beats queued, which
       takes the offset word to 30 cycles against 27.
     - Twelve CORDIC iterations (the precision argued in the
       specification) and at half rate every second CORDIC register
       bypassed, which brings the worst case to 25 cycles by budget
       and 24.28 measured.
     - bench run ``test=workload`` (``offset_latency_cycles`` at both rates,
       back-to-back frames at half rate)
     - closed
   * - S6
     - high
     - The output delay counts from the port flop's clock, so a port branch
       matched to a 340 ps core tree plus clock-to-output misses 445 ps by
       about 60 ps.
     - None needed: the port budgets count from the mean clock arrival at
       the port registers (``at_mean_arrival``), as the plan's finding B1
       already noted, so the insertion delay is not charged to the 417 ps
       left after the output delay and uncertainty. What remains is
       clock-to-output, the output buffer and the wire, about 115 ps.
     - sign-off timing of ``rpt_`` and ``ofs_`` outputs in full and half at
       SS and FF
     - closed: no ``rpt_`` or ``ofs_`` path misses in sign-off's slack
       check of run routed-b715fab

Closure review
--------------

The first whole sign-off of the frozen RTL (run routed-b715fab) was read
class by class, and each miss was traced to its cause. These rows keep the
cases and their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - C1
     - high
     - Setup missed by 103.9 ps at SS in full on ``scan_in[0]`` and
       ``scan_in[1]`` into the scan inputs of the ``clk_fe`` chain heads,
       against a functional scan port budget of the project's own, through
       the hold buffers of mode shift. A crossing entry let every flop reach
       ``scan_out``.
     - Each ``scan_in`` and ``scan_out`` passes an AND gate with
       ``scan_mode`` where the chains are stitched, so the case analysis of
       ``scan_mode`` removes the paths in full and half. The functional scan
       port budgets and the crossing entry were dropped.
     - sign-off's slack and crossings checks in full and half, scan-shift,
       equivalence
     - closed: in run release-34a1c06 no scan port path is timed in full or
       half, crossings passes 11 of 11 items and equivalence 6 of 6, and
       scan-shift passes on its database (check of commit e63ab3b)
   * - C2
     - medium
     - The case analysis of the CORDIC bypass named ``u_regs.cfg[122]_reg``,
       a synthesized name that moves with the configuration struct.
     - ``CTRL.HALF``'s core copy is the flop of its own wrapper
       (``u_regs.u_rate_bit``), and the constraints name that instance's pin.
     - sign-off's sdc and constrained checks (every named object exists)
     - closed: in run release-34a1c06 sign-off's constrained check passes
       and its sdc check finds every named object; its two failing sdc
       items are the scan inputs' driver (C9)
   * - C3
     - high
     - ``scan_en`` reached 2,756 SE pins at up to 642 ps of slew at SS
       against 320 ps, because case analysis hid the net from the repair,
       which saw placement parasitics only.
     - Before the clock tree, every net that a mode holds constant and that
       fans out widely (``scan_en``, ``scan_mode``, the rate bit) is buffered
       by location, at most 24 sinks a leaf buffer and 8 a branch.
     - sign-off's electrical check on extracted parasitics in every mode
     - closed: none of the 49 slew misses of run release-34a1c06 was on
       ``scan_en``, ``scan_mode`` or the rate bit, and with the ECO's slew
       repair for the two data nets over the limit there, sign-off's
       electrical check passes 19 of 19 items (run release-62efc9f)
   * - C4
     - high
     - Insertion delay from the clock pin was 359.6 ps (core), 371.2 ps
       (port flops) and 393.8 ps (``pclk``) at SS against 350 ps, with the
       tree builder's tree below the mux and the ``clk_fe`` and ``pclk``
       branches delayed to the core's mean for mode shift.
     - The planned trunk with a non-default rule and an H-tree to four taps,
       the tree builder below the taps, and shift-mode hold left to the
       lockup latches and hold repair instead of delaying whole branches.
       In shift, scan_clk reaches the muxes through buffers beside its pin
       (runs/clock_tree.rst, run tree-62efc9f), since the port driving all
       four muxes cost 44 ps at the core and left the APB tree 74 ps early.
     - make clock-report and port-skew at SS and FF
     - closed: core_clk 321.1 ps at SS and 217.0 ps at FF, skew 48.4 and
       31.6 ps, clk_fast 330.3 ps, clk_fe 202.6 ps, pclk 144.9 ps, port
       flops within 24.8 ps of the core mean, scan_clk in shift 340.3 ps
       with 61.8 ps of skew (run release-62efc9f); 386.5 ps and 153.6 ps in
       shift before the feed changed (run release-34a1c06)
   * - C5
     - high
     - The routed mux's narrowest low phase is 439.62 ps at SS and
       443.23 ps at FF (finding L5).
     - Three matched designs timed (runs/mux_duty.rst). None meets 444 ps at
       SS, and the best adds 26.5 ps of insertion delay, so the mux was kept.
     - make switch-sim-netlist, with the routed SDF on the clock path
     - open: 439.77 ps at SS and 443.38 ps at FF in runs release-62efc9f
       and release-3d762e4;
       best design 440.94 ps at SS, 444.41 ps at FF (run mux-duty); the
       ``clk_fast`` port buffer alone costs 2.66 ps at SS. A fourth design
       with inverter pairs in place of the port buffer gives 444.27 ps at SS
       and 444.43 ps at FF on the small netlist and 444.41 and 444.13 ps on
       a placed tree (runs/mux_duty.rst). Closed by that design on the
       release 2.1 candidate (run release-26960d6): 444.41 ps at SS and
       444.20 ps at FF routed, 444.481 and 444.210 ps with the routed SDF,
       and no insertion cost in full; in release 2.1 (run release-e7e91f0)
       444.42 and 444.18 ps, 444.480 and 444.196 ps with the SDF
   * - C6
     - medium
     - Hold missed by up to 4.0 ps at FF in full and half and 13.1 ps at FF
       in shift, and no repair had seen extracted parasitics.
     - The ECO on the routed database is a default stage: setup at SS and
       hold at SS and FF in every mode on the extracted parasitics, then
       incremental routing of the changed nets and extraction again. It
       stops with an error when a pass does not converge.
     - sign-off's slack check
     - closed: every hold item passes in every mode and corner in runs
       release-34a1c06, release-62efc9f and release-3d762e4 (+7.2 ps at
       worst); setup, -0.681 ps on one path after the ECO's routing in run
       release-62efc9f, is +8.709 ps with the flavor swaps (C11) in the
       clean-checkout run release-3d762e4, which signs off
   * - C7
     - medium
     - The trunk's non-default rule doubled the width on every layer, and
       the detailed router left 9 Rect Only markers on M5 where the wide
       H-tree met the vias down to the tap pins (run release-61ee839).
     - Double spacing on every layer, double width on M6 and M7 only.
     - detailed routing's marker count, sign-off's routing and drc checks
     - closed: 0 router violations and routing and drc pass in run
       release-34a1c06; core_clk insertion after routing 320.5 ps at SS,
       against 321.4 ps with the wide rule on every layer
   * - C8
     - medium
     - The ECO's routing of the changed nets alone stopped with DRT-1231
       (a pin without access point) after 25 minutes (run release-67ead8c).
     - The ECO's routing session removes every signal wire and routes again
       on the global routes, and the ECO's hold margin rose from 5 to 8 ps.
     - the ECO's marker count, sign-off's slack check
     - closed for routing: 0 markers with the clock nets' wires kept, in run
       eco2-34a1c06 and in the clean-checkout run release-62efc9f; the
       reroute's cost in setup slack against the ECO's estimates was 25 ps
       with every wire removed (release-34a1c06), 7.5 ps (eco2-34a1c06) and
       33 ps (release-62efc9f) with the clock wires kept, see C11
   * - C9
     - low
     - With the functional scan port entries dropped (C1), no port entry
       gave the driver that the constraints still set on ``scan_in`` in full
       and half, and sign-off's sdc check failed there (run
       release-34a1c06).
     - A driver-only ``scan_in*`` entry for full and half, without a budget.
     - ``signoff run --only sdc`` on the database of run release-34a1c06,
       then the whole sign-off
     - closed: sdc passes 33 of 33 items on that database (run
       sdc-only-34a1c06) and in the whole run release-62efc9f
   * - C10
     - low
     - Clock-pin slew at TT reaches 61.5 ps against 60 ps on 6 of 13,806
       pins, the lockup latches of scan chain 15 (run release-34a1c06).
       One leaf net of the port clock tree reaches both report flops on the
       east edge and the reset capture flops at the north edge, about 90 um
       apart.
     - A leaf whose farthest register lies beyond 60 um of its buffer is
       split in two; the far group here stands beside the port tree's root,
       hangs on it and is delayed to the core's mean (run tree-62efc9f).
     - sign-off's clocks check
     - closed: clock-pin slew at TT 46.75 ps at worst, every item of the
       clocks check passes (run release-62efc9f)
   * - C11
     - medium
     - The ECO's reroute cost 33 ps of worst setup slack against its
       estimates and left -0.681 ps on one correlator path (run
       release-62efc9f).
     - A stage after the ECO swaps cells on setup misses to a faster flavor
       of the same footprint, timed on the ECO's extraction, so no wire
       changes; it stops with an error on any miss left.
     - the stage's report, sign-off's slack check
     - closed: on the ECO database of release-62efc9f one BUFx10 from L to
       SL gives +8.7 ps with hold unchanged (run swap-62efc9f); sign-off's
       slack check passes with +8.709 ps of setup and +7.172 ps of hold once
       the swap keeps its wires (run swapfix-3d762e4, C12), and again in the
       clean-checkout run release-3d762e4
   * - C12
     - high
     - The swap stage's first form left two nets open: ending the
       incremental global route around the swap drops the detailed wires of
       the nets on a swapped cell, and sign-off's routing, lvs and
       parasitics checks failed on the swapped buffer's input and output
       (run release-5a83d03).
     - The stage decides the swaps in one session and writes their list; a
       second session reads the database alone, swaps the masters with
       ``swapMaster`` and fails if a wire of a net on a swapped cell
       changes.
     - the stage's wire check, sign-off's routing, lvs and parasitics
       checks, the views' smoke test
     - closed: routing 5 of 5, lvs 7 of 7 and parasitics 3 of 3 items pass
       and the whole sign-off passes on the build of release-5a83d03 with
       the two-session stage (run swapfix-3d762e4) and from a clean
       checkout (run release-3d762e4)
   * - C13
     - high
     - Release 1.1 drops a report that completes in the cycle in which the
       port stage moves the waiting report to the port, one ``clk_fast``
       cycle after the report at the port was taken, although only one
       report waits from that edge on (specification, Data path, Report).
       The bench's sweep of the ``rpt_ready`` release from -3 to +1 cycles
       around the report's completion drops it at offset -1 in full and in
       half rate on the released RTL (run eco-bench-released-6d27a6a:
       bursts 5 and 14, ``RPT_DROPS`` and ``STATUS.RDROP`` set).
     - The core counts the buffer as free on the edge on which the port
       stage moves its report (``report_blocked = buffer_waiting &&
       rpt_valid``), as a functional ECO on the routed database of the
       frozen build: the RTL, bench and model patch in eco/, a netlist
       patch of 8 cells, placement without moving any cell, routing of the
       changed nets, the ECO's own sign-off configuration
       (runs/functional_eco.rst).
     - the sweep in the bench's protocol run on the patched and on the
       released RTL (make eco-bench-released), sign-off of the ECO
       configuration
     - closed: on the patched RTL every offset to -1 keeps its report and 0
       and +1 drop as the rule says, bench 19 of 19 (run
       eco-bench-6d27a6a); the ECO's database passes sign-off
       (SIGNOFF PASS, 29 checks passed, run
       signoff-eco-record-d3cf1c2). A report completing on
       the edge on which ``rpt_ready`` takes the report at the port, while
       another waits in the core, is still dropped in both releases (README,
       Known weaknesses)
   * - C14
     - medium
     - A clean-checkout ``make signoff`` of release 1.1's commit (run
       release-6fc33db) failed sign-off's rtl check (700 RTL registers
       without a partner, 2,396 of 13,957 next states differing), and
       ``signoff run --only rtl`` on the same build passed alone in 296 s.
     - ``make signoff`` runs each sign-off configuration alone, with the own
       checks and views only after both, and both configurations take
       patience 8 (from 4), the command's setting for a large design.
     - the rtl check under load, at patience 1 and 4, and in whole runs;
       two clean-checkout ``make signoff`` runs
     - closed: two clean-checkout ``make signoff`` runs gave the same
       verdict, SIGNOFF PASS on both configurations with the own checks as
       in release 1.1 (the ECO's slack 0.002 and 0.013 ps apart, from the
       clone numbering that af0850c fixed): clean-b5dedf5 (4 h 39 min,
       rtl 6 of 6 in 1,152 s and 1,315 s) and clean-846c078 (5 h 0 min, rtl 6
       of 6 in 1,200 s and 1,469 s). The rtl check passed in every other later
       run too: beside the ECO's placement (patience 4, 379 s, run
       rtl-load-6d27a6a), at patience 1 (353 s, run
       rtl-patience1-6d27a6a), and in the whole frozen sign-off with the
       ECO's detailed routing beside it (1,163 s, run
       signoff-frozen-d3cf1c2) and with nothing beside it (1,023 s, run
       signoff-frozen-alone-cce929f). The cause of release-6fc33db's
       failure is not found, so a repeat is possible (runs/functional_eco.rst,
       Repeatability and Second clean-checkout make signoff, of 846c078).
       Open again: the release 2.1 candidate's clean-checkout run
       (release-26960d6) failed the rtl check with the same count (2,396 of
       13,978, 708 RTL registers without a partner) and failed it again on
       every one of four runs alone on that build, so there it does not
       depend on load. Cause found in synthesis (runs/release_21.rst, The
       rtl failure's cause and the fix): the memory passes renamed the
       register arrays' flops and registers of equal next state were merged,
       so the check could not pair every register by name; release 2.0's own
       synthesis netlist fails the same way (run rtl-names-r20) although
       its final netlist passed. Closed by commit e7e91f0, whose synthesis
       keeps each register's flop under its name: the check proved every
       register against its synthesis netlist (run rtl-names-keep) and
       passed 6 of 6 in its clean-checkout run (release-e7e91f0)

Power plan
----------

The power plan (specification, Power) changes the clock structure, so it was
reviewed in the same way before the RTL changed: one reviewer with no part in
it worked cases through the plan, the RTL it changes, the SRAM models and the
clock tree script. Rate switches and a stopped ``core_clk``, scan shift and
capture, each reset alone with an access after it, X at power-up, the offset
and report latency bounds, the enables' timing and the equivalence of the
gated macros were worked through without a fault. The estimate of 27 mW
for the macro gates was recomputed and held. The faults it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - P1
     - high
     - The macro gates as the lane gates' wrapper builds them (ICGx1, which
       repair may not resize) take 124 ps at SS into a macro clock pin with
       261 ps of slew, against 35 to 54 ps for the leaf buffer they replace:
       insertion near 390 ps, skew about 120 ps, 174 ps of clock-pin slew
       at TT, and 30 to 40 ps less hold at FF on every macro input.
     - The macro gates have a wrapper of their own, ``sram_clock_gate``,
       with ICGx5 (about 45 ps at SS, 47 ps of slew at TT).
     - the clock report and sign-off's clocks and slack checks on the
       gated layout
     - closed on the trial layout (run gate1-db266b4) and in release 2.0
       (run release-42b9abb, the same figures): ``core_clk`` 336.5 ps at SS
       with 45.4 ps of skew, the latest sink a gated macro pin; clocks 27 of
       27 and slack 54 of 54 passed
   * - P2
     - medium
     - A register group gate placed as the lane gates are, beside its
       quadrant's tap on the gate buffer, adds its own delay (37 ps at SS)
       in series with the tree, which the balancing cannot take back; the
       insertion margin in shift is 9.7 ps. Write-side input flops moved to
       a tree from the tap lose their shared leaf with the macro pin.
     - The register groups are not gated in this step (specification,
       Power). A later step places their gates at the leaves or gives them
       a shallower tree, shown on the clock report first.
     - none in this step
     - open
   * - P3
     - medium
     - One staging gate per capture chain, with the stream's load condition
       dropped, loads all 512 flops of the chain on every even pair, so
       every staged word takes the last stream's pair.
     - The plan keeps the stream select behind a chain's gate and opens the
       gate for any of its 16 streams. Not built in this step.
     - none in this step
     - open
   * - P4
     - medium
     - The scan stitching knows only the lane gates' trees and stops on any
       other gated tree, and with ``scan_en`` held at 1 the timer passes no
       edge through a gate, so the flow's shift-mode timing and hold repair
       miss every gated flop and macro pin.
     - The macro gates drive no flop, so the stitching is unchanged.
       Sign-off times the gated macro pins in shift, and its slack check
       covers them. Register group gates, when they come, are added to the
       stitching order.
     - sign-off's slack check in mode shift on the gated layout
     - closed for the macro gates on the trial layout (run
       gate1-db266b4) and in release 2.0 (run release-42b9abb): slack 54 of
       54 with shift at SS and FF, and scan-shift through all 16 chains at SS and FF; open for
       register group gates

Release 2.1 changes
-------------------

The report staging rule, the ingress FIFO clear, the CORDIC select and the
``clk_fast`` port stage change the architecture, so the specification and
the integration notes as changed (commit 2dced34) were reviewed in the same
way before the RTL changed: one reviewer with no part in the changes worked
cases through the documents cycle by cycle, with the documents' figures and
nothing run. Reports completing around a take with none, one and two
waiting at both rates, the core reset's stretch against the write side, a
second core reset during a clear, APB accesses and ``rpt_ready`` in the first
cycle after each reset, a switch with the CORDIC empty in both directions,
and scan shift through the mux were worked without a fault. The faults it
showed, each answered in the specification before the RTL was merged
(commit 7675399):

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - R1
     - high
     - A port stage with equal rise and fall delays removes only the port
       buffer's part of the distortion (2.66 ps at SS). The mux's own share
       (2.06 ps at SS, 0.99 ps at FF) still leaves 442.39 and 443.46 ps.
     - The port stage and the mux are designed as one path, the stage's
       difference set to cancel the mux's share at each corner, its cells
       kept from repair (runs/mux_duty.rst, Fourth design).
     - tests/switch/mux_duty.sh at SS and FF, then switch-sim-netlist on the
       routed netlist
     - closed by run release-26960d6: narrowest phase 444.41 ps at SS
       and 444.20 ps at FF on the routed netlist (444.481 and 444.210 ps
       with the SDF); 444.42 and 444.18 ps in release 2.1 (run
       release-e7e91f0)
   * - R2
     - medium
     - A switch with an offset in the CORDIC doubles its valid token (half
       to full rate, two ``ofs_valid`` pulses) or loses it (full to half),
       against one pulse per burst.
     - The CORDIC clears every valid bit on the edge on which its select
       changes and on the next, so such a burst gives no ``ofs_valid``; the
       interface and integration notes say so.
     - bench run ``rate_switch`` with switches in every burst state and
       mid-offset
     - closed by run bench-82759c8 (fails on release 2.0 in run
       bench-rtl20)
   * - R3
     - medium
     - The specification's Timing contract still named the core's copy of
       ``CTRL.HALF`` as the select, with a bench assertion that a switch
       mid-offset would break, and the constraints still held the old flop.
     - Paragraph rewritten; case analysis moved to the select flop
       (``u_detect.u_cordic.bypass_select_reg``) in both functional modes.
     - sign-off's sdc and slack checks in full and half; the select watch
       of the extra bench
     - closed by run release-26960d6: sdc, constrained, exceptions and
       slack passed in every mode, setup +30.2 ps in full and +41.8 ps in
       half (+33.3 and +42.4 ps in release 2.1, run release-e7e91f0); the
       select watch passed in run bench-82759c8
   * - R4
     - medium
     - The clear is judged on the write side's copy of the core reset,
       which lags the pins, so pins that overlap can give no clear and pins
       that do not can give one.
     - The specification defines the overlap on that copy and gives both
       edges of the window.
     - bench run ``fe_reset`` with the overlap sweep
     - closed by run bench-82759c8 (11 of 28 overlaps fail on release
       2.0 in run bench-rtl20)
   * - R5
     - medium
     - Three FIFO rows of Where requests meet (a beat in the first cycle
       after ``fe_rst_n``, a beat on the first low edge, a full FIFO in a
       core reset) contradicted the clear.
     - The rows name the clear as an exception.
     - bench runs ``fe_reset`` and ``core_reset``
     - closed by run bench-82759c8
   * - R6
     - low
     - The clear had no bound, and whether the read side answers during a
       core reset was unsaid.
     - The read side's clear logic runs under the core reset; a clear ends
       within 8 ``core_clk`` cycles plus 9 ``clk_fe`` cycles of the last edge that
       sees both resets.
     - unit test of the FIFO (tests/unit) and bench run ``fe_reset``
     - closed in part by run crossings-82759c8, whose FIFO bench follows
       a reference of the handshake cycle by cycle under the core reset;
       no test asserts the stated bound
   * - R7
     - low
     - The read side can see part of the pointer's jump before the request;
       only the core's sweep after reset keeps it from reading then, and the
       specification did not say so.
     - Stated in the specification (Resets), with the rule that the sweep
       stays longer than the clear.
     - unit test of the FIFO
     - closed by run crossings-82759c8 (pointer synchronizers skewed by
       one edge)
   * - R8
     - low
     - The staging rule counted only two take edges and missed takes while
       ``core_clk`` is stopped; completion was defined two ways; the row on
       a take during a switch was wrong for a waiting report.
     - Rule restated as a test of both places just before the next
       ``core_clk`` edge, completion defined once, the sweep boundary given
       and the switch row corrected.
     - bench run ``protocol`` (report sweep and race trials), unit test of
       the report unit
     - closed by runs bench-82759c8 and crossings-82759c8 (fail on
       release 2.0 in run bench-rtl20 and in the unit bench)
   * - R9
     - medium
     - The integration notes still described the old drop rule, the old
       clear and the old select.
     - Reports, Resets and Rate switch sections rewritten with the release.
     - reading of the integration notes against the interface rows
     - closed by a reading of the integration notes against the
       interface rows (commit c80aaa1)
   * - R10
     - low
     - A switch during CORRELATE runs the rest of the correlation at the
       new rate, 7.34 us at half rate, and nothing exempted that burst from
       the 4 us bound.
     - The ``CTRL.HALF`` row gives such a burst one report with an
       undefined result and no latency bound.
     - bench run ``rate_switch``
     - closed by run bench-82759c8 (one report from each crossed burst)
