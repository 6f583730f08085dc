Release 2.1: the hazards fixed at their causes and the clock path at the mux
===========================================================================

Release 2.1 changes four things in release 2.0's design. A report that finds
the port and the buffer both taken is staged for one core cycle, so a take
at the port in that cycle keeps it (specification, Report). Any overlap of
``fe_rst_n`` and the core reset that the write side sees clears the ingress
FIFO by a four-phase handshake (specification, Resets). The CORDIC's
half-rate select is a ``core_clk`` flop fed from the mux's fast enable, and
the CORDIC's valid bits clear when it changes (specification, Core clock
mux). ``clk_fast`` enters each mux through a pair of SLVT inverters in place
of the flow's BUFx4 port buffer, with resized gates and combine
(runs/mux_duty.rst, Fourth design).

The specification and integration notes were changed first (commit
2dced34) and reviewed before the RTL was merged. The review's ten findings
and the specification's answers (commit 7675399) are in doc/design_review.rst,
Release 2.1 changes.

Bench runs on release 2.0's RTL and on the head
-----------------------------------------------

The new cases are folded into existing runs, because sign-off's bench takes
at most twelve runs and must not reach inside the design. Race trials
(a report completing on each ``clk_fast`` edge from one before to two after
a take, with none, one and two waiting, at both rates) replace the report
sweep in ``protocol``. An overlap sweep of 28 cases (each order, pulses of
one cycle and past the synchronizer's depth, several offsets, both rates)
joins ``fe_reset``. Switches in each burst state and with an offset in the
CORDIC, both directions, join ``rate_switch``. Two probes, bound into the
report unit and the CORDIC by module name, run in the extra bench of the
sign-off configuration: a report shown one ``clk_fast`` edge after
completion, and the CORDIC select against the period of ``core_clk`` on
every edge.

Run bench-rtl20 is ``scripts/bench.sh`` with release 2.0's RTL files (from
commit 6c5a72d, ``BENCH_RTL`` and ``BENCH_DEFINES="CORDIC_SELECT=half"`` for
the select's old name) and the head's bench. Run bench-82759c8 is the same
bench on the head's RTL. Expected values changed only where the
specification's outcome changed: the race rows and the third-report row of
Where requests meet (a take on the completion edge keeps the report), the
Resets row on an overlap, and the ``CTRL.HALF`` row (no ``ofs_valid`` for an
offset still in the CORDIC on the first edge of the new rate).

.. list-table::
   :header-rows: 1

   * - Run
     - bench-rtl20 (release 2.0 RTL)
     - bench-82759c8 (head)
   * - ``protocol``
     - FAIL, 3 race trials
     - PASS (5.66 s)
   * - ``fe_reset``
     - FAIL, 11 of 28 overlaps (19 errors)
     - PASS (4.07 s)
   * - ``rate_switch``
     - FAIL, both mid-offset switches
     - PASS (7.64 s)
   * - extra ``protocol`` (report probe)
     - FAIL, 3 race trials
     - PASS (7.72 s)
   * - extra ``rate_switch`` (select probe)
     - FAIL, 86 edges with the wrong select
     - PASS (10.05 s)
   * - the other nine runs and extra ``wideband``
     - PASS
     - PASS

.. code-block:: text

   bench-rtl20:
   ERROR: full rate, 2 waiting, rpt_ready at 0: burst 13 RPT_DROPS 1 and RDROP 1, expected 0 and 0
   ERROR: half rate, 2 waiting, rpt_ready at 1: burst 32 RPT_DROPS 5 and RDROP 1, expected 4 and 0
   ERROR: fe_rst_n of 1 clk_fe cycles in its middle within core_rst_n at full rate: BEATS 4484 and
          DROPS 0, 4480 active beats accepted after the resets and 0 inactive beats expected
   ERROR: fe_rst_n of 1 clk_fe cycles across its release within core_rst_n at full rate:
          report 0x01006500060ffff0, the model's 0x01006700060ffff0
   ERROR: switch to half rate in EST, mid-offset: 1 reports and 1 offset words from the burst crossed
   ERROR: CORDIC select 0 after the clk_slow edge of core_clk at 247610.058 ns
   10 passed, 5 failed
   bench-82759c8:
   15 passed, 0 failed

On the head, run fn-merge (``signoff run --only lock,design,bench``) passed
lock, design (12 runs, no place inside the design) and bench 19 of 19. The
unit benches (tests/unit/run_crossings.sh, run crossings-82759c8) passed all
five: clock_mux_tb 12,067 checks (it also fails a select that lags the rate,
as release 2.0's did), ingress_fifo_tb 249,597 (1,931 failures on release
2.0's FIFO), report_unit_tb 11,080 (38 failures on release 2.0's report
unit), reset_stretch_tb and register_file_tb.

On release 2.0's RTL the mid-offset switches gave one ``ofs_valid`` in each
direction, not the two or none that the review's R2 reasoned from the
pipeline; the runs fail either way, since the specification now asks for
none.

The release run (release-26960d6)
---------------------------------

Run release-26960d6 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
clone of commit 26960d6 (empty build folder, 8 threads, nothing else beside
it after its first 30 minutes): the flow to GDS in about 1 h 54 min
(detailed routing 30 min, the ECO's routing 39 min), sign-off in 26 min,
then the own checks beside the views, 3 h 22 min 8 s in all. ``make``
exited 2 because sign-off failed; its largest process was not measured. A first run of the same candidate at commit
82759c8 was stopped in its clock tree step, because the own check's netlist
builder (tests/switch/delay_netlist.py) still added a port wire's delay by the
output edge, which reads an inverter pair at the port wrong; the fix went in
26960d6 and that run was started again from an empty folder.

Sign-off failed in one check, rtl, and passed the other 27 (excerpt):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  slack        54 of 54 items passed, 638 s
   FAIL  rtl          5 of 6 items passed, 1030 s
           fail registers: 2396 of 13978 registers' next states differ from the RTL:
             u_autocorr.gen_history[0].u_history.u_write_gate.enable, ... and 2391 more
           note: 708 registers of the RTL have no partner: u_xcorr.window_tap[4], ...
           note: 513 registers of the final netlist have no partner: scan_lockup_15_0, ...
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1405 s
           note: survivor 26 (all): rtl/port_clock_stage.sv:45: u_clocks.u_core_mux.u_sync_slow.clock
             stuck at 1 at pin A of u_clocks.u_port_mux.u_gate_slow
   PASS  clocks       27 of 27 items passed, 1504 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=89420 cell_area_um2=13470 wire_length_um=5.0458e+05 power_mw=46.245
            setup_slack_ns=0.030246 hold_slack_ns=0.006203
   SIGNOFF FAIL marsabit_sync (not signed off): 27 passed; failed: rtl; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

The rtl check proved all 125 outputs, every register's clock and reset and
every macro input equal to the RTL, but matched only part of the registers:
points.txt lists 2,357 unmatched registers (most in the lanes, the CORDIC
pipeline, ``u_detect.u_queue.storage`` and ``u_detect.u_occupancy.run``) and
39 differing next states, all in the autocorrelator's beat stages
(``stage_beat[2]``, ``stage_valid``, the history write gates' enables, the
sums read enable and the update loop's valid), whose inputs include the
unmatched ``stage_beat[1]``. The check ran alone on the same build four
more times (run rtl-alone-26960d6 and three more), each with the same
result in about 290 s, so on this layout it is not the load-dependent
failure of run release-6fc33db, which had the same count and passed alone.
The synthesis netlist and the final netlist are equal (equiv 6 of 6), and
the bench passed on both (gatesim 24 of 24). The cause is not found. It
stands in tb/pending with this figure, so the candidate is not signed off.

The own checks all passed (``own checks failed: none``): xcheck,
clock-report, port-skew (19.5 ps at SS, 6.1 ps at FF), cell-mix (SLVT 1.1%,
utilization 53.5%), switch-sim-rtl, switch-sim-netlist (below),
switch-words-rtl (resume), switch-words-netlist (round_trip at SS and FF,
3,017 and 2,969 s, every word and counter as the model's), scan-shift
(13,794 scan flops on 16 chains, every chain at SS and FF) and
mutant-proof. The views
and their smoke test passed (lef, physical, lib, full_ss, half_ff,
shift_ff; 1,460 drivers without parasitics, none with a load).

.. code-block:: text

   SS: 3618 phases, high 444.41 to 890.39 ps, narrowest low 444.49 ps, longest low 3115.33 ps
   FF: 3618 phases, high 444.70 to 887.77 ps, narrowest low 444.20 ps, longest low 3118.35 ps
   SS clock path with SDF: 180 phases, narrowest high 444.419 ps, narrowest low 444.481 ps
   FF clock path with SDF: 180 phases, narrowest high 444.690 ps, narrowest low 444.210 ps
   PASS switch-sim netlist: final at SS and FF, no core_clk phase under 444 ps with per-cell
        delays or with the SDF, no beat lost

The fourth design of the clock path therefore meets 444 ps on the routed
netlist, 0.41 ps clear at SS and 0.20 ps at FF, where release 2.0 missed by
4.28 and 0.72 ps.

Mutant 26 of this draw, ``clk_slow`` stuck at 1 on pin A of the port clock
stage's slow gate, survived. That gate's B pin is tied low, so the mutant
changes nothing. ``make mutant-proof`` in the run proved only the stuck-at-0
mutant of the same pin; it was extended after the run to prove both values
(and to refute both on ``clk_fast``), and passed on the head.

The release 2.1 run (release-e7e91f0)
-------------------------------------

Run release-e7e91f0 is one ``make signoff SIGNOFF_ARGS=--record`` of a
clean clone of commit e7e91f0 (empty build folder, 8 threads; only the
short checks of the rtl-names runs beside it in its first 15 minutes): the
flow to GDS in 2 h 8 min (global placement 902 s, detailed routing 2,147 s,
the ECO's routing 2,589 s), sign-off in 27 min with nothing beside it, then
the own checks beside the views (58 min), 3 h 33 min 19 s in all, ``make``
exit 0. Sign-off
passed every check (excerpt):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  slack        54 of 54 items passed, 710 s
   PASS  power        7 of 7 items passed, 724 s
   PASS  rtl          6 of 6 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1582 s
           note: survivor 26 (all): rtl/port_clock_stage.sv:45: u_clocks.u_core_mux.u_sync_slow.clock
             stuck at 1 at pin A of u_clocks.u_port_mux.u_gate_slow
   PASS  clocks       27 of 27 items passed, 1598 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=90303 cell_area_um2=13590 wire_length_um=4.9968e+05 power_mw=46.676
            setup_slack_ns=0.033309 hold_slack_ns=0.007448
   SIGNOFF PASS marsabit_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
            faults, record

The run wrote runs/signoff.csv, committed after it. The own checks all
passed (``own checks failed: none``): xcheck, clock-report (``core_clk``
327.4 ps in full and 332.8 ps in half, ``scan_clk`` 342.6 ps in shift, at
SS), port-skew (17.6 ps at SS, 5.3 ps at FF), cell-mix (SLVT 1.0%,
utilization 53.8%), switch-sim-rtl, switch-sim-netlist (below),
switch-words-rtl (resume), switch-words-netlist (round_trip at SS and FF,
2,825 and 2,749 s, every word and counter as the model's), scan-shift
(14,155 scan flops on 16 chains of 884 or 885, 15 lockup latches, every
chain at SS and FF) and mutant-proof (both stuck values of survivor 26
proved equivalent). The views and
their smoke test passed (1,392 drivers without parasitics, none with a
load; full_ss 33.31 / 27.06 ps, half_ff 227.61 / 7.76 ps, shift_ff
4,503.56 / 7.45 ps of setup / hold).

.. code-block:: text

   SS: 3618 phases, high 444.42 to 890.35 ps, narrowest low 444.48 ps, longest low 3114.92 ps
   FF: 3618 phases, high 444.71 to 887.77 ps, narrowest low 444.18 ps, longest low 3117.94 ps
   SS clock path with SDF: 180 phases, narrowest high 444.420 ps, narrowest low 444.480 ps
   FF clock path with SDF: 180 phases, narrowest high 444.704 ps, narrowest low 444.196 ps
   PASS switch-sim netlist: final at SS and FF, no core_clk phase under 444 ps with per-cell
        delays or with the SDF, no beat lost

The clock path at the mux meets 444 ps in release 2.1 by 0.42 ps at SS and
0.18 ps at FF, within 0.02 ps of the candidate, although the netlist
around it changed.

Before and after
----------------

Release 2.0 is run release-42b9abb, the candidate run release-26960d6 and
release 2.1 run release-e7e91f0, each at 8 threads from an empty folder.
Figures at SS unless marked. Release 2.1's flops and cells come from its
synthesis keeping every register (The rtl failure's cause and the fix).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 2.0
     - Candidate
     - Release 2.1
     - Limit
   * - Narrowest ``core_clk`` low phase at the mux, SS (SDF)
     - 439.731 ps
     - 444.481 ps
     - 444.480 ps
     - at least 444
   * - Narrowest ``core_clk`` phase at the mux, FF (SDF)
     - 443.302 ps
     - 444.210 ps
     - 444.196 ps
     - at least 444
   * - Insertion, ``core_clk`` full, latest sink
     - 336.5 ps
     - 326.0 ps
     - 327.4 ps
     - at most 350
   * - Insertion, ``core_clk`` half, latest sink
     - 339.3 ps
     - 330.4 ps
     - 332.8 ps
     - at most 350
   * - Insertion, ``scan_clk`` shift, latest sink
     - 341.4 ps
     - 349.4 ps
     - 342.6 ps
     - at most 350
   * - Skew, ``core_clk`` full and half
     - 45.4, 33.6 ps
     - 30.4, 30.4 ps
     - 34.0, 34.0 ps
     - at most 80
   * - Skew, ``scan_clk`` shift
     - 45.4 ps
     - 43.3 ps
     - 67.9 ps
     - at most 80
   * - Port flops from the core mean, SS and FF
     - 20.1, 6.7 ps
     - 19.5, 6.1 ps
     - 17.6, 5.3 ps
     - at most 80
   * - Setup WNS, full and half
     - +16.581, +21.888 ps
     - +30.246, +41.793 ps
     - +33.309, +42.448 ps
     - at least 0
   * - Hold WNS, worst (shift, FF), full FF
     - +7.665, +7.865 ps
     - +6.203, +7.833 ps
     - +7.448, +7.755 ps
     - at least 0
   * - Clock-pin slew at TT
     - 39.41 ps
     - 41.71 ps
     - 48.23 ps
     - at most 60
   * - Static IR drop, VDD and VSS
     - 1.62, 1.70%
     - 1.41, 2.45%
     - 1.34, 2.06%
     - at most 3%
   * - Power on the workload (TT)
     - 46.312 mW
     - 46.245 mW
     - 46.676 mW
     - goal at most 52
   * - Cells, sign-off count and routed
     - 89,037, 97,479
     - 89,420, 97,310
     - 90,303, 97,495
     - 100,000
   * - Flops at synthesis
     - \-
     - 13,798
     - 14,159
     - \-
   * - Cell area (sign-off)
     - 13,481.8 um2
     - 13,470 um2
     - 13,590 um2
     - \-
   * - Wire length
     - 522,036 um
     - 504,583 um
     - 499,684 um
     - \-
   * - Mutants, design's bench and with the extra benches
     - 93.3%, 96.7%
     - 93.3%, 96.7%
     - 93.3%, 96.7%
     - 85%
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, rtl failed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS

In the candidate, ``scan_clk`` in shift reached its latest sink
(``u_resets.pin_sample``) 0.6 ps under the 350 ps limit. The inverter pairs
cost nothing in full, and the NAND2x1p5 scan gates load the scan clock's
last repeater more (runs/mux_duty.rst, Insertion); the ``core_clk`` trees
came out shorter than in release 2.0. VSS drop rose to 2.45%, its worst
point at the clock H-tree. In release 2.1, whose synthesis changed only
the register count, the layout came out differently: ``scan_clk`` reaches
its latest sink (``scan_lockup_15_2``) at 342.6 ps, but its earliest at
274.7 ps, so its skew in shift rose to 67.9 ps of the 80 allowed; which
sinks came earlier was not read. VSS drop fell to 2.06%.

After the run, the same check compared the RTL with the synthesis netlist
of that build instead of the final one (run rtl-synth-26960d6, a database
read from ``synth.v`` alone) and failed the same way: 2,390 of 13,964
registers, 694 RTL registers without a partner. The failure therefore comes
from synthesis, not from scan, the clock tree or the ECO.

The rtl failure's cause and the fix
-----------------------------------

Three runs of the check against databases read from synthesis netlists of
changed synthesis scripts (``signoff run --only rtl -D flow=...``, 4 jobs,
about 5 min each) found two causes, both in the flow's synthesis:

- Register arrays went through synthesis's memory passes, which merge
  words into wider ones and name the flops after another word or an alias:
  the beat stages ``stage_beat[1:6]`` came out as ``stage_beat[0]``,
  ``stage_beat[2]`` (80 bits), ``read_beat`` and ``product_beat``, the beat
  queue's ``storage[4]`` as ``storage[0]``. With the arrays mapped to flops
  word by word right after reading (run rtl-names-memory), those names are
  the RTL's, and the failure fell to 2,153 of 14,381 registers with 7
  differing next states, all on the beat pipeline's valid bits.
- Synthesis merged registers of equal next state: ``stage_valid[1]`` and
  ``beat_pulse`` are both the registered ``active`` with the same reset, and
  left one flop named ``beat_pulse``. The check did not pair the RTL's
  ``stage_valid[1]`` with it, and everything behind the valid bits stayed
  unpaired. With the flops kept from merging as well (``keep`` on every
  flop after reading; run rtl-names-keep), the check proved every register:
  only the tb/pending row then failed it ("nothing fails under the pending
  row"). With the merge prevented but the arrays left to the memory passes
  (run rtl-names-keeponly), 367 of 14,100 registers still differed, so both
  changes are needed.

A synthesis netlist of release 2.0's RTL, made at the start of the release
2.1 work with the same aliases and the same merge, fails the check against
release 2.0's RTL in the same way (run rtl-names-r20: 2,388 of 13,957
registers), although release 2.0's final netlist passed it (run
release-42b9abb). Under the old naming, then, the check's result depended on
what the back end later changed in the netlist, which fits the single
failure of run release-6fc33db (2,396 of 13,957, passed alone; review row
C14). The check's register pairing itself was not read.

The fix is commit e7e91f0 (flow/synth.tcl): synthesis has 14,159 flops
instead of 13,798 and 90,312 cells instead of 89,429. The tb/pending row is
removed with it, and e7e91f0 is the commit of the second release run.

What was not run
----------------

The landing checks ran on commits e91caf1 and c7d1d4a beside the
candidate's run (runs ci-e91caf1 and ci-c7d1d4a, 21 min 31 s each, 6 of 6
steps), not alone; those of release 2.1's records, run ci-d7268bd, ran alone from a clean
clone with an empty HOME and passed 6 of 6 in 19 min 6 s. One
clean-checkout run of e7e91f0 was made, so its rtl verdict has not been
seen on a second build of the same commit; the rtl-names runs are checks
against synthesis netlists only. The candidate's run did not include the
extended mutant proof; release 2.1's did.
