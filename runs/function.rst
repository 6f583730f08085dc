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
