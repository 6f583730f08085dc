Releases
========

Each release is named by its commit on the main branch, the only branch that
is delivered. Release 2.0 is the commit that its clean-checkout run built;
the records of that run came in later commits. The figures of releases 1.0 and 1.1 come from one ``make
signoff`` of a clean checkout (empty build folder, 8 threads), named in the
run column; those of release 1.2 from separate sign-off runs on one build,
as the row says. The commits between a run's commit and the release commit
change documents and records only, except for release 1.2: after d3cf1c2,
the ECO configuration's frozen exception list was removed before its
sign-off runs, and the Makefile's views rule was moved below the ECO's
rules, whose folder it reads (the views of run own-eco-d3cf1c2 were built
with flow/views.mk directly). Commit af0850c, after release 1.2, changes
eco/rectify.py so that its patch no longer depends on Python's hash order:
at 82d7f38, about four runs in ten number two buffer clones of the ECO the
other way round, a layout with the same cells and slack within 0.02 ps
(runs/functional_eco.rst, Clean-checkout make signoff of b5dedf5); from
af0850c on, ``make eco-gds`` gives release 1.2's patch every time.

Release 2.1 is commit e7e91f0 and release 2.2 commit 4bc665b, each the
commit that its clean-checkout run built; the records of those runs came
in later commits. Its first candidate,
commit 26960d6, met every target in one clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` (run release-26960d6) but failed sign-off's rtl
check; e7e91f0 changes only synthesis so that every register keeps its name
(runs/release_21.rst, The rtl failure's cause and the fix).

.. list-table::
   :header-rows: 1
   :widths: 6 9 14 12 59

   * - Release
     - Commit
     - Run (its commit)
     - Verdict
     - What changed
   * - 1.0
     - edf7c74
     - release-34a1c06 (34a1c06)
     - SIGNOFF FAIL
     - The first release: the specification, RTL, bench and flow to GDS
       with scan, the clock trunk and the ECO after routing. Sign-off
       failed in clocks and sdc, with slack and electrical open
       (runs/closure.rst).
   * - 1.1
     - 6fc33db
     - release-3d762e4 (3d762e4)
     - SIGNOFF PASS
     - The ECO after routing keeps the clock nets' wires, the port leaf is
       split and scan_clk has its own feed to the muxes, and flavor swaps
       in two sessions follow the ECO. Own checks as the README gives
       them, switch-sim-netlist the one miss (runs/closure.rst). A later
       clean-checkout ``make signoff`` of 6fc33db itself (run
       release-6fc33db) gave every figure again but failed sign-off's rtl
       check (runs/functional_eco.rst, Repeatability).
   * - 1.2
     - 82d7f38
     - signoff-eco-record-d3cf1c2, signoff-frozen-d3cf1c2 and
       signoff-frozen-alone-cce929f, on one build of d3cf1c2 from an empty
       folder; then clean-b5dedf5 and clean-846c078, clean-checkout
       ``make signoff`` runs of b5dedf5 (release 1.2 with its records) and
       of 846c078 (with af0850c too)
     - ECO: SIGNOFF PASS; frozen: SIGNOFF PASS in run
       signoff-frozen-alone-cce929f (28 passed and routing killed for
       memory in signoff-frozen-d3cf1c2); both SIGNOFF PASS in
       clean-b5dedf5, whose ECO numbered two buffer clones the other way
       round (fixed in af0850c), and in clean-846c078, whose frozen and ECO
       databases are byte for byte those of the build of d3cf1c2
     - The functional ECO on the routed database of release 1.1: a report
       that completes on the edge on which the port stage empties the
       buffer is kept (runs/functional_eco.rst). The frozen design is the
       same as in release 1.1; ``make signoff`` signs off both the frozen
       and the ECO configuration, the own checks and the hand-off views
       come from the ECO's database.

   * - 2.0
     - 42b9abb
     - release-42b9abb (42b9abb)
     - SIGNOFF PASS
     - The next base layout: release 1.2's report fix in the design's own
       RTL, model and bench, the functional ECO retired, and a clock gate on
       each of the 14 SRAM clock pins (specification, Power). The workload's
       power fell from 73.4 to 46.3 mW. Own checks as the README gives
       them, switch-sim-netlist the one miss; the hand-off views passed
       their smoke test (runs/power.rst, Release 2.0). Its figures were
       recorded in runs/signoff.csv by that run and committed after it.
   * - 2.1
     - e7e91f0
     - release-e7e91f0 (e7e91f0)
     - SIGNOFF PASS
     - The three hazards of release 2.0 fixed at their causes (a report
       staged for one core cycle, a clear handshake for any overlap of the
       two resets, a CORDIC select that changes with the clock) and a
       fourth design of the clock path at the mux, which meets the 444 ps
       phase (444.42 ps at SS, 444.18 ps at FF routed); synthesis keeps
       each register's flop under its name. Every own check passed and the
       hand-off views passed their smoke test (runs/release_21.rst). Its
       figures were recorded in runs/signoff.csv by that run and committed
       after it.
   * - 2.2
     - 4bc665b
     - release-4bc665b (4bc665b)
     - SIGNOFF PASS
     - A status read and a configuration copy answered exactly once across
       a core reset, the ingress FIFO's frame tracking restarted at a rate
       switch, the PLL keep-out rounded up to 48.384 um, and the ECO's hold
       repair to its 8 ps margin whenever a path is within it. Every own
       check passed and the hand-off views passed their smoke test
       (runs/release_22.rst). Its figures were recorded in
       runs/signoff.csv by that run and committed after it.

Rebuilding an earlier release
-----------------------------

Every release is rebuilt from its own commit, which holds its RTL, bench,
flow, constraints and sign-off configuration. For release 1.2:

.. code-block:: sh

   git clone <repository> marsabit-1.2
   cd marsabit-1.2
   git checkout 846c078
   make signoff

Commit 846c078 is release 1.2 with af0850c's fix to the ECO's netlist
patch, the commit of run clean-846c078. Its ``make signoff`` builds the
frozen design to GDS, applies eco/report_keep.patch to a copy and puts
the functional ECO on the frozen database (``make eco-gds``), then signs
off both configurations. It took 5 h 0 min on 8 threads and ended with
SIGNOFF PASS on both. The commit 82d7f38 itself also builds release 1.2,
but about four runs in ten number two buffer clones the other way round
(see above). Sign-off's lock check compares a checkout with the lock as it
stands on the day of the run, and the lock now holds the bench with the
report sweep. In a checkout of 846c078, ``signoff lock`` gives LOCK FAIL
on tb/marsabit_bench_pkg.sv (run lock-846c078), so a rebuild of release
1.2 today fails that check in both configurations. The rest of such a run
was not repeated.

From commit afd7513 on, the head carries the report fix in its own RTL,
model and bench, and the functional ECO, its configuration and its make
targets are gone from it. runs/functional_eco.rst stays as the ECO's
record.

Release 2.0 is rebuilt from commit 42b9abb with ``make signoff
SIGNOFF_ARGS=--record``, as run release-42b9abb was. That commit's
runs/signoff.csv still holds release 1.1's figures, so a ``make signoff``
without ``--record`` there fails sign-off's record check on the power and
the wire length, as run gate1-db266b4 did; from the commit that recorded
release 2.0's figures on, the plain ``make signoff`` compares with them.

Release 2.2 is rebuilt from commit 4bc665b with ``make signoff
SIGNOFF_ARGS=--record``, as run release-4bc665b was. That commit's
runs/signoff.csv holds release 2.1's figures; a plain ``make signoff``
there, which compares with them, was not run. From the commit that
recorded release 2.2's figures on, the plain ``make signoff`` compares
with them.
