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
