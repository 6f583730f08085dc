Testbench, mutants and coverage
===============================

The first sign-off function run (commit af1bb8f, ``signoff run
signoff/marsabit_sync.toml --only lock,design,bench``) passed all twelve
bench runs on the full RTL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        19 of 19 items passed, 57 s
   figures: bench_pairs_per_us=640 bench_offset_latency_cycles=22.28 bench_report_latency_ns=3762.4

The first mutant run on the same commit failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 653 s
         fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

Eleven mutants of the general draw survived. Most changed a value by a small
amount that the report's coarse fields hide (one correlator sample bit, one
rotator product bit, the CORDIC's magnitude below its 2^17 step, the metric's
threshold product) or needed traffic the cases never made (a lane that never
decided the timing, one- and two-beat frames that queue frame closes in the
detector, a write to a status address that also wrote configuration). The
design was left as it was, and the bench got three new model cases (edges,
threshold, repeats) and a stricter APB run, described in the commit that
added them (27d244f). The mutant run after it:

.. code-block:: text

   general draw 28 of 30 caught (bar 26), control draw 19 of 20 (bar 14)
   coverage: lines 99.816% (1628 of 1631), branches 99.712% (1038 of 1041)

The two general survivors change no output: the A pin of the port clock
stage's slow gate, whose B pin is tied low, stuck at 0, and the clock gate of
lane 10 held open (lane 10 is idle in the last pass at both rates and its
accumulator restarts on the edge that loads its result; this was reasoned from
the RTL, not proved). The control survivor delays ``ofs_valid`` at half rate
by one cycle with the same word, which the statement of work's 27-cycle bound
allows.

That survivor (control mutant 104, the half-rate valid bypass of CORDIC stage
7 stuck off) got a better test at commit 3a84993: the bench now also holds
each offset to the specification's worst case for its rate, 26 cycles at full
rate and 25 at half. On the frozen RTL ``signoff run --only
design,bench,mutants`` then caught it in ``test=workload``:

.. code-block:: text

   ERROR: workload: offset 1 after 25.28 core cycles, above 25.0 at half rate
   104,control,caught,test=workload,"rtl/cordic.sv:115: u_detect.u_cordic.half stuck at 0 ..."

The two general survivors above remain (48 of 51 mutants caught, one proved
equivalent). The margin is small: the mutant arrives 0.28 cycles over the
half-rate budget in that run.

Note that the RTL was being changed for timing while these last runs were
made, so the mutant draw differed from the first run's. The runs after the
timing change are in the table.

The two general survivors answered (run mutants-5a83d03)
--------------------------------------------------------

The release runs' mutant draw (the frozen RTL's) left the same two general
survivors, 17 and 29, as ``note:`` lines of the mutants check (run ci-e161380,
a clean-checkout ``.ci/run`` of commit e161380, 20 minutes):

.. code-block:: text

   note: survivor 17 (all): rtl/port_clock_stage.sv:32: u_clocks.u_core_mux.u_sync_slow.clock stuck at 0 at pin A of u_clocks.u_port_mux.u_gate_slow
   note: survivor 29 (all): rtl/clock_gate.sv:9: u_xcorr.g_lane[10].u_lane.gate_enable stuck at 1 at pin ENA of u_xcorr.g_lane[10].u_lane.u_clock_gate.u_cell

Mutant 29 got a better test. The specification (Cross-correlation and fine
timing) opens the lane clock gates only during a correlation, which no output
shows. tests/lane_gates/lane_gate_watch.sv binds a watch into every
integrated clock gate cell and into the top level, so that it finds the lane
gates by instance name in the RTL and in sign-off's flattened mutant netlist
alike. From 64 clk_fast edges after ``core_rst_n`` rises to the first beat
offered on ``fe_tvalid`` (1,228 cycles in ``test=wideband``), a rising edge
on a lane's gated clock is an ``$error``. It runs as an extra bench of the
sign-off configuration (the main bench with the watch, ``test=wideband``), so
it counts for coverage and mutants but not at a release, where the design's
own bench binds. With every lane's enable tied high in a copy of
rtl/correlator_lane.sv, the run stopped at the first lane edge in the window;
on the RTL as it stands it passes.

Mutant 17 cannot be caught by any test: the slow gate's B pin is driven by a
TIELO cell, so its A pin is never seen. make ``mutant-proof``
(tests/mutants/prove_port_gate.sh) proves it: Yosys reads the port clock
stage as written and with that A pin tied to 0, both with the kit's Liberty
functions, and its SAT solver finds no input that makes the two differ. The
same proof on the fast gate's A pin, which is live, finds a counterexample
(exit 1); the make target requires both outcomes, and CI runs it.

``signoff run --only lock,design,bench,coverage,mutants -j 6`` on the tree
committed as 5a83d03 (run mutants-5a83d03):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 189 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 17 (all): rtl/port_clock_stage.sv:32: u_clocks.u_core_mux.u_sync_slow.clock stuck at 0 at pin A of u_clocks.u_port_mux.u_gate_slow
   29,all,caught,marsabit_tb.test=wideband,rtl/clock_gate.sv:9: u_xcorr.g_lane[10].u_lane.gate_enable stuck at 1 ...

So the general draw is 29 of 30 caught with the extra bench (28 of 30 by the
design's own bench), and the one survivor is proved equivalent by the
project's own proof, not by sign-off, which leaves it a survivor.

The SRAM clock gate survivor answered (run fn-watch)
----------------------------------------------------

With the 14 SRAM clock gates in the RTL (commit db266b4) the general draw
changed, and its two survivors were 17 (above) and 26, in the function
checks of the head, commit 42b9abb (run fn-42b9abb, ``signoff run --only
lock,design,bench,coverage,mutants -j 6``, all five passed, 93.3% and
100%):

.. code-block:: text

   note: survivor 26 (all): rtl/sram_clock_gate.sv:12: u_autocorr.gen_history[0].u_history.u_read_gate.test_enable stuck at 1 at pin SE of u_autocorr.gen_history[0].u_history.u_write_gate.u_cell

A test enable held at 1 keeps one history file's write clock running on
every edge. The macro ignores an edge whose own write enable is low, so no
output shows it; only the power does. The specification (Power, Clock
gating) says that outside shift a gated SRAM clock passes exactly the edges
on which its memory acts. tests/sram_gates/sram_gate_watch.sv binds a watch
into every ICGx5 cell, which only the SRAM gates use, and into the top
level. From 64 ``clk_fast`` edges after ``core_rst_n`` rises, while it stays
high and ``scan_en`` is low, each rising edge of a gated clock must follow a
low phase in which the gate's enable was high; the watch also requires 14
gates when the first beat is offered. It joined the lane gate watch in the
sign-off configuration's extra bench, so it counts for coverage and mutants
and not at a release, where the design's own bench binds.

The same checks with the watch (run fn-watch, same command, all five
passed): survivor 17 is the only one left, and the mutant log shows the
watch failing on mutant 26, its bad input:

.. code-block:: text

   26,all,caught,marsabit_tb.test=wideband,rtl/sram_clock_gate.sv:12: ... at pin SE of u_autocorr.gen_history[0].u_history.u_write_gate.u_cell
   [232000] %Error: sram_gate_watch.sv:81: Assertion failed in marsabit_tb.dut.u_autocorr.gen_history[0].u_history.u_write_gate.u_cell.u_sram_gate_watch: SRAM clock edge without its enable ...

On the unchanged RTL the watch found 14 gates and judged 49,527 gated
edges in ``test=wideband``, none without its enable. The general draw is
then 29 of 30 caught with the extra benches and 28 of 30 (93.3%) by the
design's own bench, which is what counts at a release; survivor 17 is
proved equivalent by make mutant-proof.
