Functional ECO: a report kept when the port stage empties the buffer
====================================================================

Release 1.1 drops a report that completes in the ``core_clk`` cycle in which
the port stage moves the waiting report from the core-side buffer to the
port, one ``clk_fast`` cycle after the report at the port was taken. Only
one report waits from that edge on, so the specification (Data path, Report:
at most two wait, the one at the port and one in the core) keeps it. The core decided the drop from ``buffer_waiting`` as it
was before the edge on which the port stage clears it.

The fix is a functional ECO on the routed, signed-off database of the frozen
build, which stays as released: ``make`` still rebuilds it from the frozen
RTL, tests and flow scripts. The RTL, bench and model change is the patch
eco/report_keep.patch, which make applies to a copy under the build folder
(eco/make_source.sh).

The change
----------

In ``report_unit`` the core counts the buffer as blocked only while a
report also waits at the port::

    report_blocked = buffer_waiting && rpt_valid
    rdrop_pulse   <= correlation_done && report_blocked
    request toggle and buffer write when correlation_done && !report_blocked

``rpt_valid`` low before the edge means that the port stage moves the
buffer's report to the port on that edge, so the buffer is free for the new
report on the same edge. ``report_blocked`` carries a keep attribute so that
it stays one net for the rectification. doc/interface.rst (the colliding
requests table) gives what the ECO'd block does and what release 1.1 did.

A report that completes on the edge on which ``rpt_ready`` takes the report
at the port while another waits in the core is still dropped in both
releases: ``rpt_ready`` reaches only the port stage. That case is listed in
the README's Known weaknesses.

The test, first
---------------

The patch adds a sweep to run ``test=protocol`` of the bench: after a
calibration burst that finds when a report becomes visible, ``rpt_ready`` is
released at offsets -3 to +1 ``clk_fast`` cycles around the next report's
completion, in full and half rate. At each offset the bench checks every
report once and in order, and ``RPT_DROPS`` and ``STATUS.RDROP`` against the
rule (kept while at most one waits after the edge). The existing case of a
third report while two wait still drops and counts. The reference model gets
``take_report`` for the same rule, and its self-test checks it. The bench
stays at twelve runs.

Run eco-bench-released-6d27a6a (``make eco-bench-released``: the patched
bench and model with the released ``report_unit``) fails the bench check, 18
of 19 items, in run ``test=protocol``::

    SWEEP full rate, rpt_ready at -3: burst 3 kept, RPT_DROPS 0, RDROP 0, rule keeps
    SWEEP full rate, rpt_ready at -2: burst 4 kept, RPT_DROPS 0, RDROP 0, rule keeps
    SWEEP full rate, rpt_ready at -1: burst 5 dropped, RPT_DROPS 1, RDROP 1, rule keeps
    SWEEP full rate, rpt_ready at 0: burst 7 dropped, RPT_DROPS 2, RDROP 1, rule drops
    SWEEP full rate, rpt_ready at 1: burst 9 dropped, RPT_DROPS 3, RDROP 1, rule drops
    SWEEP half rate, rpt_ready at -1: burst 14 dropped, RPT_DROPS 4, RDROP 1, rule keeps
    ERROR: half rate, rpt_ready at -1: burst 14 RPT_DROPS 4 and RDROP 1, expected 3 and 0 (at 212596.7 ns)

(half rate -3 and -2 keep, 0 and +1 drop, as the rule says). The target
passes only when the released RTL drops at offset -1 in both rates, so it
is the failing half of the test kept as a check; with the patched unit in
its place (``ECO_RELEASED_UNIT=build/eco/src/rtl/report_unit.sv``) it
fails, as it should.

Run eco-bench-6d27a6a (``signoff run signoff/marsabit_sync_eco.toml --only
lock,design,bench`` on the patched copy) passes: lock 2 of 2, design 14 of
14, bench 19 of 19 in 42 s, and in both rates offsets -3 to -1 keep their
report with ``RPT_DROPS`` and ``RDROP`` unchanged while 0 and +1 drop and
count. The bench figures are unchanged: 640 pairs per us, 24.28 cycles of
offset latency, 3,762.4 ns of report latency.

The ECO on the database
-----------------------

``make eco-gds`` runs one script per stage on the frozen build's
``final.odb`` and ``final.spef`` and saves a database after each, in
``build/eco/flow``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - eco-source, eco-synth
     - the patched copy (eco/make_source.sh) and its synthesis with the
       frozen flow's flow/synth.tcl: 89,030 cells against the frozen
       89,126 (the report unit 604 against 672; ABC orders the
       autocorrelator's adders differently, 23 cells, with the same
       function)
   * - start_netlist.tsv, eco_edits.tcl
     - the database's netlist (eco/dump_netlist.tcl) and the netlist patch
       (eco/rectify.py): a bit-parallel random simulation of both netlists
       from their Liberty functions finds the state-element inputs whose
       function changed, picks the rectification points, copies the
       patched cone cut at nets the database already has, and simulates
       again from other seeds (0 inputs differ after the patch)
   * - eco_netlist.odb
     - the edits applied (eco/netlist.tcl)
   * - eco_placed.odb
     - new cells at the mean of their pins, the fill cells around them
       lifted, every other cell locked through detailed_placement, the
       lifted fill cells that no new cell covers put back as they were; a
       moved cell stops the stage; wires of the changed nets removed and a
       global route of the block (eco/place.tcl)
   * - eco_routed.odb
     - detailed_route of the nets without wires, then extraction
       (eco/route.tcl)
   * - eco_check_MODE_CORNER.txt
     - setup at SS, hold, slew, load and fanout in each mode at SS and FF
       on the extraction; a miss stops the ECO (eco/check.tcl)
   * - fill.odb, final.odb, final.gds
     - fill in the gaps (eco/fill.tcl), then the frozen flow's final.tcl
       and gds.py

Run eco-d3cf1c2 (``make eco-gds`` at commit d3cf1c2, 8 threads) on the
frozen database of the same build:

- Netlist patch: 2 rectification points, 65 load pins moved, 8 cells added
  (AND2x2, AOI21x1, BUFx2 and XNOR2x2 from the patched cone; BUFx3, BUFx3
  and BUFx5 as clones of the three buffers that carried the old enable to
  the report buffer's multiplexers, and a BUFx2 clone of the hold buffer
  on ``report_request``), 0 removed, 0 resized. The new gates read
  ``rpt_valid`` from its register, not from the port net.
- Placement: the 8 cells stand on the east edge beside the report unit
  (x 186.0 to 188.0 um); 30 fill cells under them removed (554 lifted,
  524 put back), no other cell moved (the stage checks it), 5
  ``ECO_FILLER_`` cells fill the gaps.
- Routing: 16 changed nets and the scan-enable leaf
  ``scan_en_tree_0_812_out`` (below) routed again, 0 router violations,
  1,153 s. Sign-off counts 19 nets rerouted, 8 cells added and none
  removed, resized or moved (the frozen check's figures).
- Timing on the ECO's extraction (eco/check.tcl), setup WNS / hold WNS in
  ps: full SS +8.6 / +28.8, full FF +228.0 / +8.1, half SS +39.1 /
  +28.8, half FF +228.0 / +8.1, shift SS +4,395.7 / +25.8, shift FF
  +4,511.9 / +7.2; no slew, load or fanout miss. No repair was needed.

The goals in signoff/marsabit_sync_eco.toml (at most 12 cells added, 0
removed, 0 moved, 24 nets rerouted) were set from the first form of the
patch (4 cells and up to 8 repair buffers, 12 nets) before any ECO ran on
the database.

What went wrong first, each on the route stage's database of the frozen
build or on its final database, working tree of 6d27a6a:

- ``global_route -start_incremental`` before the new cells had places
  stopped with GRT-0010.
- The first patch moved all 65 loads onto one new net; repair_design then
  buffered it and also two untouched nets on placement estimates. The
  patch now clones the buffers of the old signal's copies, so the new
  nets carry the loads that the frozen layout's buffers did, and the
  placement stage runs no repair.
- The first patch read ``rpt_valid`` from the port net, after the output
  buffer; the patch now prefers the root of a signal's buffered copies and
  a net without a port load.
- The incremental global route left two new nets without a global route;
  the stage now routes the block globally (46 to 76 s) and fails if a
  changed net has no guide.
- Removing the fill cells within 2 um of each new cell lifted 554; the
  stage now puts back those that no new cell covers.
- ``detailed_route`` stopped after 25 minutes with DRT-1231 on
  ``u_capture.staged[435]_reg/SE``, a pin that the ECO does not touch, the
  same pin as in the frozen flow's run release-67ead8c. As the sign-off
  command's closing notes advise, the route stage now removes that pin's
  net's wire too and routes it again; the next run routed clean.
- The frozen check leaves fill cells out: with the 30 covered fill cells
  as exceptions it failed on names that match no change (run
  eco-frozen-d3cf1c2), so the configuration excepts nothing.

Sign-off before and after
-------------------------

Both configurations were signed on one build folder, made from empty in
this checkout by ``make gds`` (frozen) and ``make eco-gds`` (ECO) with the
scripts of commit d3cf1c2; the ECO's sign-off runs used
signoff/marsabit_sync_eco.toml as committed after d3cf1c2 (the frozen
exception list removed, above). Main figures, frozen (run
signoff-frozen-d3cf1c2) against ECO (run signoff-eco-record-d3cf1c2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen
     - ECO
   * - Verdict
     - 28 passed, routing killed for memory (passes alone, run
       frozen-routing-d3cf1c2); SIGNOFF PASS, 29 passed, in the whole run
       signoff-frozen-alone-cce929f with nothing beside it
     - SIGNOFF PASS, 29 passed
   * - Setup WNS, full SS / half SS
     - +8.709 / +39.154 ps
     - +8.635 / +39.145 ps
   * - Hold WNS, worst (shift FF)
     - +7.172 ps
     - +7.212 ps
   * - Cells synthesized as sign-off counts them, placed
     - 89,117, 96,712
     - 89,021, 96,720
   * - Cell area
     - 13,424.26 um2
     - 13,425.06 um2
   * - Wire length
     - 511,574 um
     - 511,716 um
   * - Power on the workload
     - 73.438 mW
     - 73.438 mW
   * - Static IR drop, worst
     - 2.00%
     - 2.00%
   * - Clock-pin slew at TT
     - 46.75 ps
     - 46.75 ps
   * - DRC violations (stock-block markers not judged)
     - 0 (19,602)
     - 0 (19,602)
   * - Bench figures
     - 640 pairs per us, 24.28 cycles, 3,762.4 ns
     - the same, on the patched RTL
   * - cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted
     - \-
     - 8, 0, 0, 0, 19 (goals at most 12, 0, -, 0, 24)

The frozen run's record check found every figure within 2% of
runs/signoff.csv (18 of 18 items), so the frozen build is release 1.1's
layout again. The ECO's equiv check proves the ECO's netlist equal to the
resynthesized patched RTL (6 of 6 items) and its rtl check matches it with
the patched RTL; its bench and gatesim checks run the patched bench with the
sweep on the patched RTL and on the ECO's netlist (19 and 24 items).

Own checks on the ECO's database and patched RTL (run own-eco-d3cf1c2, each
target run alone with ``BUILD=build/eco/flow`` and the patched RTL and
cases, as ``make own-checks-eco`` does): xcheck, clock-report, port-skew, cell-mix, switch-sim-rtl, switch-words-rtl, switch-words-netlist (round_trip at SS in 2,622 s and at FF in 2,563 s), scan-shift and mutant-proof pass; switch-sim-netlist fails as in every run before (the mux low phase, the one pending row). Figures: clock-report core_clk 321.3 ps at SS in full (48.7 ps of skew), port-skew 24.7 ps at SS, cell-mix 1.2% SLVT and 53.3% utilization, switch-sim-netlist 439.77 ps at SS and 443.38 ps at FF, scan-shift 16 chains with 15 lockup latches. The clock insertion moved by up to 0.2 ps against release 1.1 although no clock cell or wire changed: the extraction after the ECO's routing sees new neighbours beside some clock wires.

Repeatability of the clean-checkout verdict
-------------------------------------------

A clean-checkout ``make signoff`` of commit 6fc33db (run release-6fc33db,
empty build folder, 8 threads, 2 h 52 min) gave every figure of
runs/signoff.csv again but failed sign-off's rtl check: ``2396 of 13957
registers' next states differ from the RTL``, with 700 RTL registers
without a partner (most in ``u_detect.u_occupancy.run``,
``u_detect.u_queue.storage``, ``u_autocorr.stage_beat`` and the lanes'
``tap_i`` and ``tap_q``) and 42 differing next states. In that run the own
checks ran beside the sign-off. ``signoff run --only rtl`` on the same
build, with nothing else running, passed 6 of 6 in 296 s. That run's
check folder was not kept, so its points.txt and logs were not read here.

What was read after that run: the rtl check's folder holds three reads of
the RTL (``read_verilog-written``, ``read_slang-written`` and
``read_slang-optimised``, the last with Yosys's coarse synthesis and
``opt -full``), an ABC run on the rest, and points.txt, which lists what
was not proved: 34 lines in the passing runs, all of them cells that only
the final netlist has (scan lockup latches, lane clock gate cells, and
registers that synthesis duplicated in the CORDIC and metric adders). The
registers without a partner in release-6fc33db are ones that synthesis
merges or renames, which is what a comparison without the optimised read
would leave unmatched; that is a guess, not a finding, since the failing
run's files are gone.

Later runs of the rtl check, all but the last on the frozen build of run
signoff-frozen-d3cf1c2's folder:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Load and setting
     - Result
   * - rtl-load-6d27a6a
     - beside the ECO's placement and routing (8 threads), patience 4
     - PASS 6 of 6, 379 s
   * - rtl-patience1-6d27a6a
     - beside the ECO's routing, patience 1
     - PASS 6 of 6, 353 s
   * - signoff-frozen-d3cf1c2
     - the whole sign-off at 6 threads beside the ECO's detailed routing
       (29 GB), patience 8; memory ran out and the kernel killed the
       routing check's session
     - PASS 6 of 6, 1,163 s
   * - signoff-frozen-alone-cce929f
     - the whole frozen sign-off at 8 threads with nothing beside it,
       patience 8
     - PASS 6 of 6, 1,023 s
   * - signoff-eco-d3cf1c2
     - the whole ECO sign-off at 8 threads beside the own checks
       switch-words-netlist and five shorter ones, patience 8, on the ECO's netlist against the patched RTL
     - PASS 6 of 6, 1,140 s
   * - clean-b5dedf5
     - ``make signoff`` of a clean clone of b5dedf5, each sign-off alone at
       8 threads, patience 8; frozen, then ECO
     - PASS 6 of 6, 1,152 s (frozen) and 1,315 s (ECO)
   * - clean-846c078
     - ``make signoff`` of a clean clone of 846c078, as above; a landing-check
       run at nice 10 beside the frozen flow's routing, nothing beside the
       sign-off runs
     - PASS 6 of 6, 1,200 s (frozen) and 1,469 s (ECO)

The failure did not come back, so its cause is not found. What make
signoff now does about it is what the command documents for a large
design: both configurations take patience 8 (from 4), and each sign-off
run has the machine to itself, with the own checks and views only after
both. Two clean-checkout runs of ``make signoff`` with the same verdict,
which would show that the verdict repeats, were not made: each takes about
four hours (README, Status), more than the session that made the ECO had
left once it ran; one was made later (run clean-b5dedf5, below). The item stays open (review row C14).

Clean-checkout make signoff of b5dedf5
--------------------------------------

Run clean-b5dedf5: ``make signoff`` in a fresh clone of commit b5dedf5 (the
records of release 1.2 on top of its design, flow and ECO), with no build
folder, 8 threads and nothing else running beside its sign-off runs, in
4 h 39 min from start to its last own check. Its parts: the frozen flow to GDS
2 h 10 min (detailed routing 2,207 s, the flow's ECO routing 2,660 s), the
functional ECO 37 min (its routing 1,495 s), the frozen sign-off 28 min
(1,678 s), the ECO's sign-off 26 min (1,573 s), then the own checks beside
the views 57 min (switch-words-netlist at SS and FF side by side, 2,780 s
and 2,677 s). ``make signoff`` exited with status 2, from the own
checks' one failure below; its peak memory was 30.5 GB, in detailed
routing.

- Frozen configuration: **SIGNOFF PASS**, 29 checks passed, record 18 of
  18; rtl 6 of 6 in 1,152 s. Setup +8.709 ps (full, SS), hold +7.172 ps
  (shift, FF), 89,117 cells synthesized, 96,712 placed: release 1.1's
  figures. The final database came out byte for byte as the one of the
  build of d3cf1c2, and so did the final netlist; the GDS and SPEF differ
  only in their dates.
- ECO configuration: **SIGNOFF PASS**, 30 checks passed (frozen among them,
  6 of 6), record 18 of 18, goals 8 of 8; rtl 6 of 6 in 1,315 s. cells_added
  8, cells_removed, cells_resized and cells_moved 0, nets_rerouted 19;
  setup +8.637 ps (full, SS), hold +7.225 ps (shift, FF).
- Own checks on the ECO's database: xcheck, clock-report (6 sessions),
  port-skew (24.7 ps at SS, 11.8 ps at FF), cell-mix (1.2% SLVT, 53.3%),
  switch-sim-rtl, switch-words-rtl, switch-words-netlist, scan-shift and
  mutant-proof pass; switch-sim-netlist fails as before, at 439.77 ps at SS
  and 443.38 ps at FF (439.766 and 443.398 ps with the SDF), the pending
  row. The hand-off views of the ECO's database pass every check of their
  smoke test (lef, physical, lib, full_ss, half_ff, shift_ff).

Excerpt of its output (the two verdict lines, their figures, the own checks' last line)::

   figures: bench_pairs_per_us=640 bench_offset_latency_cycles=24.28
   bench_report_latency_ns=3762.4 synth_cells=89117 die_area_um2=36956
   core_area_um2=35314 cell_area_um2=13424 wire_length_um=5.1157e+05
   power_mw=73.438 period_ns=0.8889 setup_slack_ns=0.008709
   hold_slack_ns=0.007172 timed_endpoints=85932 exceptions=30
   excepted_endpoints=2166 max_delays_ns=4.2292
   SIGNOFF PASS marsabit_sync: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   figures: bench_pairs_per_us=640 bench_offset_latency_cycles=24.28
   bench_report_latency_ns=3762.4 synth_cells=89021 die_area_um2=36956
   core_area_um2=35314 cell_area_um2=13425 wire_length_um=5.1171e+05
   power_mw=73.438 period_ns=0.8889 setup_slack_ns=0.008637
   hold_slack_ns=0.007225 timed_endpoints=85932 exceptions=30
   excepted_endpoints=2166 max_delays_ns=4.2292
   SIGNOFF PASS marsabit_sync_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks failed: switch-sim-netlist
   views checks failed: none


The ECO's netlist patch was not the one of release 1.2. eco/rectify.py
gave the same 8 cells and 65 moved load pins, but numbered two buffer
clones the other way round (``eco_report_2`` was the BUFx5 clone of
``place4663`` and ``eco_report_3`` the BUFx3 clone of ``place4662``), so
the new cells and nets were created in another order and placed and routed
a little differently: slack +8.637 against +8.635 ps and hold +7.225 against
+7.212 ps, every other recorded figure the same. The cause is the order in
which the script walked the buffered copies of a signal: sorted by depth
only, with ties in the order of a Python set of net names, which changes
with each process's string hash seed. Run rectify-seeds-b5dedf5 (the script
of b5dedf5 on the build of d3cf1c2 with ``PYTHONHASHSEED`` 1 to 24) gave
release 1.2's edits for 14 seeds and this run's for the other 10 (8, 9,
12 to 14 and 18 to 22). Commit af0850c sorts the copies by depth and then
by name; run rectify-seeds-af0850c gave release 1.2's edits, net list and
report, byte for byte, for all 24 seeds. Run eco-repeat-af0850c (``make
eco-gds ECO_BUILD=build/eco_repeat`` at af0850c's scripts on the build of
d3cf1c2, whose frozen final database equals this run's) made the whole ECO
again: its netlist, placed, routed, filled and final databases, final
netlist and DEF are byte for byte release 1.2's, its SPEF differs only in
its date line and its GDS only in the dates of its library and structure
records (as this run's frozen GDS does against the build of d3cf1c2), and
its six timing checks give the same figures (setup +8.6 ps full SS, hold
+7.2 ps shift FF). The ECO's routing took 1,399 s.

Second clean-checkout make signoff, of 846c078
----------------------------------------------

Run clean-846c078: ``make signoff`` in a fresh clone of commit 846c078
(release 1.2's design and flow with af0850c's ordering of the ECO's netlist
patch, and the records), with no build folder and 8 threads, as in run
clean-b5dedf5. While its frozen flow repaired and routed, one
landing-check run (ci-3168b46, at nice 10) ran beside it for 29 minutes;
nothing ran beside its two sign-off runs or its own checks. It took
5 h 0 min from start to its last own check. The machine was slower than in
clean-b5dedf5: the stages before that landing-check run took 8 to 34%
longer (synthesis 170 s against 157 s, the power grid 88 s against 67 s,
global placement 1,023 s against 938 s), and detailed routing, beside it,
2,628 s against 2,207 s. Its parts: the frozen flow to GDS 2 h 31 min (detailed routing 2,628 s,
the flow's ECO routing 2,887 s), the functional ECO 39 min (its routing
1,630 s), the frozen sign-off 26 min (1,566 s), the ECO's sign-off 28 min
(1,664 s), then the own checks beside the views 56 min
(switch-words-netlist at SS and FF side by side, 2,689 s and 2,677 s).
``make signoff`` exited with status 2, from the own checks' one failure
below; its peak memory was 30.6 GB, in detailed routing.

- Frozen configuration: **SIGNOFF PASS**, 29 checks passed, record 18 of
  18; rtl 6 of 6 in 1,200 s. Setup +8.709 ps, hold +7.172 ps, 89,117 cells
  synthesized: release 1.1's figures. Its final database and final netlist
  are byte for byte the ones of the build of d3cf1c2, as in clean-b5dedf5.
- ECO configuration: **SIGNOFF PASS**, 30 checks passed (frozen 6 of 6),
  record 18 of 18, goals 8 of 8; rtl 6 of 6 in 1,469 s. cells_added 8,
  cells_removed, cells_resized and cells_moved 0, nets_rerouted 19; setup
  +8.635 ps (full, SS), hold +7.212 ps (shift, FF): release 1.2's figures.
  Its netlist, placed, routed and final databases, final netlist and DEF
  are byte for byte release 1.2's (the build of d3cf1c2), so af0850c's
  fix held from a clean checkout.
- Own checks on the ECO's database: xcheck, clock-report (core_clk 321.3 ps
  at SS in full, 48.7 ps of skew; scan_clk 340.3 ps), port-skew (24.7 ps at
  SS, 11.8 ps at FF), cell-mix (1.2% SLVT, 53.3%), switch-sim-rtl,
  switch-words-rtl, switch-words-netlist, scan-shift and mutant-proof pass;
  switch-sim-netlist fails as before, at 439.77 ps at SS and 443.38 ps at
  FF, the pending row. The hand-off views pass every check of their smoke
  test.

With clean-b5dedf5 this makes two clean-checkout runs of ``make signoff``
with the same verdict: SIGNOFF PASS on both configurations and the own
checks as in release 1.1, with the same figures but for the ECO's setup
and hold slack (+8.637 and +7.225 ps in clean-b5dedf5, whose patch
numbered two clones the other way round, against release 1.2's +8.635
and +7.212 ps here). The rtl failure of run
release-6fc33db did not come back; its cause is still not found.

Excerpt of its output (the two verdict lines and the own checks' last line)::

   SIGNOFF PASS marsabit_sync: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS marsabit_sync_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults
   own checks failed: switch-sim-netlist
   views checks failed: none

Checks of the ECO's own scripts seen to fail
--------------------------------------------

- eco/check.tcl, run on the route stage's database of the frozen build
  (before the frozen flow's own ECO) in mode shift at FF: ``hold -6.1 ps;
  slew, load or fanout``, exit 1 (run check-fail-d3cf1c2).
- eco/place.tcl's test that every changed net has a global route: failed on
  ``eco_report_net_3`` and ``eco_report_net_7`` with the incremental global
  route (working tree of 6d27a6a, above).
- eco/route.tcl's test that the changed nets have guides: failed on
  ``eco_report_net_3`` in the same trial.
- make eco-bench-released: fails when the patched unit stands in for the
  released one (``ECO_RELEASED_UNIT``), and failed on a missing folder
  before commit d3cf1c2.
- scripts/routed_picture.py: exit 1 on a GDS that does not exist.

- eco/rectify.py's second simulation of the patched netlist, from other
  seeds: make eco-rectify-fail (eco/rectify_fail.py) runs it with one load
  pin that the patch moved put back on its old net
  (``_136153_/B`` from ``eco_report_net_1`` to ``net4664``); 62 register
  inputs differed at seeds 3 and 4 and the script stopped with "the patched
  database still differs", writing no edits (run rectify-fail-e07b4f8, on
  the build of d3cf1c2).
- eco/place.tcl's test that no frozen cell moved: no input makes the
  placer move a frozen cell, since the script locks every one, so make
  eco-place-fail (eco/place_fail.tcl) moves ``u_report.correlation_done_reg``
  half a site off its row grid in the netlist database and runs a copy of
  eco/place.tcl that leaves that one cell unlocked, as a placer that ignored
  its lock would; the copy stopped with ``1 cells moved:
  u_report.correlation_done_reg`` and wrote no placed database (run
  place-fail-e07b4f8, same build). The copy differs from the script only in
  its source line and that lock, which the target checks.
