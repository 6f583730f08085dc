Release 2.2: a status read across a core reset, frames across a rate switch and the floorplan targets
======================================================================================================

Release 2.2 changes two things in release 2.1's RTL and two in its flow
(the PLL keep-out and the ECO's hold margin), and lists one floorplan
target as a miss. Its release run, release-4bc665b, gave SIGNOFF PASS.

The core answers each status request exactly once. In release 2.1 a core
reset cleared ``status_acknowledge`` while the APB side still held its
request, and ``status_read_data`` was loaded on every core cycle that saw
the request without an acknowledge, reset cycles included. The core then
answered the same request again during and after the reset, and a read that
the core had answered before the reset completed with the word after it (0
for ``BEATS``). The acknowledge now falls only when the request falls (the
APB reset drops the request), and the word is loaded only out of reset, so
it is held from the answer until the APB side has loaded it, as the status
crossing's reason in the sign-off configuration states. The configuration
copy had the same structure: a core reset under a standing copy request
cleared ``copy_acknowledge`` and the core loaded the held configuration
again, and an APB side that had seen the first acknowledge could take the
second as the answer to a later copy. It gets the same change. The report
and offset handshakes are reset on both sides by the same core reset, and
the FIFO clear's read side is not held by the core reset, so neither can be
cut by a one-sided reset in this way.

The ingress FIFO's writer clears ``seen`` when its copy of ``CTRL.HALF``
changes. In release 2.1 the streams of a frame left open by the old rate
stayed in ``seen``, the first frame of the new rate completed it, and every
later frame of the block held streams of two front-end frames, so a burst
was timed two samples late. The reference model had the same rule and now
restarts too (specification, Streams and frames).

The PLL keep-out is rounded up to 112 placement pitches (48.384 um); 111
pitches (47.952 um) left a strip 0.108 um wide of the PLL's square, a
quarter of the die width (48.06 um), outside the M1 to M5 obstructions. The
floorplan check now measures the hard blockage against the quarter and
checks cells, rows and metal over the exact square. ``scan_clk`` stays on
the north edge, and the check holds every pin to the specification's sides
with ``scan_clk`` as its one listed exception; the README lists it as a
miss (integration notes, Pins).

Bench runs on release 2.1's RTL and on the head
-----------------------------------------------

The new cases are folded into existing runs, because sign-off's bench takes
at most twelve runs and the main bench must not reach inside the design.
Run ``apb`` reads ``BEATS`` with ``core_rst_n`` low for one ``clk_fast``
cycle from 5 to 30 ns after the request edge at full rate (51 reads) and
from 8 to 30 ns at half rate (45 reads), in 0.5 ns steps, after the core
has answered; every read must return the count from before the reset, and
after each reset the bench waits for ``READY``, checks the status registers
at their reset values and sends a frame again. Run ``rate_switch`` plays the
new generated case ``switch_open``: a frame left open at half rate
(subchannel 0 of every chain), a switch to full rate, frames with
subchannel 0 last and a burst whose L-LTF starts at capture sample 4, then
a frame left open at full rate (subchannels 0 and 9), a switch to half rate
and the same kind of burst. It checks ``STATUS.PROTO`` after the first
frame of the new rate and both reports and offset words against the model,
and the lag (4) by name.

Run bench-rtl21 is ``scripts/bench.sh`` with release 2.1's RTL files (commit
e7e91f0, through ``BENCH_RTL``) and the head's bench; run bench-head is the
same bench on the head's RTL (commit 84ffa34).

.. list-table::
   :header-rows: 1

   * - Run
     - bench-rtl21 (release 2.1 RTL)
     - bench-head
   * - ``apb``
     - FAIL, 42 of 51 reads at full rate and 36 of 45 at half rate
     - PASS (5.21 s), every read as before the reset
   * - ``rate_switch``
     - FAIL, no ``PROTO`` at the switch to full rate, lag 6 after both
     - PASS (12.44 s)
   * - extra ``rate_switch``
     - FAIL, as ``rate_switch``
     - PASS (18.36 s)
   * - the other nine runs and the other two extra runs
     - PASS
     - PASS

.. code-block:: text

   bench-rtl21:
   ACROSS full rate: 51 reads with core_rst_n low 5.0 to 30.0 ns after the request edge,
          51 of them before the access ended, 42 read a value other than the one before the reset
   ACROSS half rate: 45 reads with core_rst_n low 8.0 to 30.0 ns after the request edge,
          45 of them before the access ended, 36 read a value other than the one before the reset
   ERROR: status read across a core reset at full rate: BEATS read 0x00000000, expected
          0x00000040, since the core had answered before core_rst_n fell 5.71 ns after the
          request edge (44.29 ns before the access ended) ...
   ERROR: switch_open: switch to full rate at beat 100 with a frame left open: STATUS
          0x00000100 after the first frame of the new rate, PROTO expected ...
   ERROR: switch_open: burst after the switch to full rate timed at lag 6, the model's lag
          for frames in step with the front end is 4 ...
   ERROR: switch_open: burst after the switch to half rate timed at lag 6 ...
   12 passed, 3 failed
   bench-head:
   15 passed, 0 failed

The full-to-half direction sets ``PROTO`` on release 2.1 too (a stream of
the open frame repeats), so only the report and lag checks catch it there.
The sweep's start (5 ns, 8 ns at half rate) rests on when the core answers,
which no port shows; the bench checks only that the reset fell before the
access ended. The bench drives the reset at its ``clk_fast`` drive points,
so neighbouring 0.5 ns steps can hit the same edge.

The reference model restarts its frame tracking at a rate switch, so
``switch_open``'s expected words come from the model itself; the case
generator also replays the case with the old rule and requires other lags
there. Every other case file was generated unchanged, and the model
self-test (10 of 10, with a new rate-switch step that fails without the
restart) and its case check (11 of 11) pass. The FIFO's unit bench
restarts its reference at a rate change; the five crossing unit benches
pass (run unit-head: ingress_fifo_tb 249,597 checks, register_file_tb 55).
On the head, run fn-r22 (``signoff run --only lock,design,bench``, before
the new cases) passed 3 of 3, and run mut-r22 (coverage and mutants on the
head's RTL with release 2.1's bench) passed both. ``make xcheck``,
``switch-words-rtl``, ``switch-sim-rtl`` and ``mutant-proof`` passed on the
head's RTL.

The configuration copy's double answer shows only inside the register
file. Its unit bench now writes ``THRESH`` twice, the second write waiting
behind the first copy, and holds the core in reset for four ``core_clk``
edges at offsets of 0 to 50 ns after the copy request edge, in 200 ps
steps. Each trial must take one core load for each copy that the APB side
starts, and end with the core holding the second value. Run unit-copy-r21
(``tests/unit/run_crossings.sh`` with release 2.1's register file) failed
128 of the 251 trials, each with 3 loads for 2 copies (offsets 2.0 to
28.0 ns), and none ended on a wrong value; the other four crossing unit
benches passed. Run unit-copy-head (the same on commit 8281fb8) passed all
251 trials and all five crossing unit benches (1,231 checks in
``register_file_tb``). The second load takes the same held value, and the
acknowledge and the core's running flag fall and rise on the same
``core_clk`` edges, so the APB side starts no copy between the two answers
and nothing at the register file's outputs differs. The load count reads
the copy request and acknowledge inside the unit, and its load condition
is the RTL's own expression.

The floorplan check on a bad input
----------------------------------

The check was run on the globally placed and legalized databases of the
first layout (all checks passed, ``keepout_size`` 48.384 by 48.384 um,
``pin_targets`` with ``scan_clk on north`` as the listed exception), then on
two bad inputs: the same floorplan with the hard blockage cut to 111
pitches, and the check with its exception list emptied.

.. code-block:: text

   FAIL keepout_size: hard blockage 47.952 by 47.952 um at the northeast corner (at least a
        quarter of the die width, 48.060 um, and within one pitch of it)
   FAIL pin_targets: pins on the specification's sides, 1 missed {scan_clk on north, not south},
        listed exception: none

The first layout (run layout-c1d87d3)
-------------------------------------

Run layout-c1d87d3 is ``make gds`` of a clean clone of commit c1d87d3 (the
RTL and floorplan changes; the bench came after and changes no flow input),
8 threads, with the short function checks of this record beside it at
times. It stopped in the flavor swaps after the ECO, 3 h 55 min in, with a
hold miss in mode ``shift``:

.. code-block:: text

   ECO, on the first routing's extraction (SS and FF together, ps):
                        setup_wns  hold_wns
   shift before            4380.6       0.2     shift meets timing: no repair
   half before               46.0       3.0     half meets timing: no repair
   full before               18.9       3.0     4 nets changed
   Flavor swaps, on the ECO routing's extraction:
   full before               26.3       2.9
   half before               50.5       3.2
   shift before            4380.7      -0.0     1 failing endpoint
   Error: eco_swap.tcl, 128 flavor swaps in mode shift left a miss

   Startpoint: u_report.report_buffer[27]_reg   Endpoint: u_report.rpt_data[27]_reg
   Path Group: scan_clk   Corner: ff             -0.036   slack (VIOLATED)

The path runs from a ``core_clk`` leaf (launch at 183.3 ps) to a port flop
on the port branch (capture at 232.7 ps), through a hold buffer, a NAND2
and an OA21 (61.8 ps of data). The ECO read +0.2 ps there, took it as met
and repaired nothing in ``shift``, and its routing of every net took it to
-0.036 ps. The flow's notes give the ECO's routing a few ps of movement, and
the ECO already repairs hold to 8 ps once it repairs, so the fix (commit
7c15313) repairs hold to the margin whenever a path is within it. Flavor
swaps cannot mend hold here, because the only slower flavor of the path's
cells is the RVT that the flow keeps for the port drivers.

Other figures of the run: global placement 1,204 s (902 s in release
2.1), no global routing overflow (19.1% of the resource used), detailed
routing 4,161 s and the ECO's routing 5,525 s (2,147 and 2,589 s in release
2.1; the cause was not read), 0 router violations after each, 97,746 cells
and 13,621.6 um2 after the ECO (97,495 and 13,590 um2 routed in release
2.1), 506,001 um of wire, largest process 30.8 GB. Setup after the
repair steps, on placement parasitics: +34.6 ps full, +34.8 ps half.

Run layout-7c15313 is ``make gds`` in the same build folder after the clone
was moved to commit 7c15313; the content stamps kept every stage before the
ECO, which ran again:

.. code-block:: text

   shift before                    4380.6         0.0      0       0.2         0.0      0
   shift after, estimates          4380.6         0.0      0       8.0         0.0      0
   shift: 108 nets changed, 0 wires removed, cells 97798, cell area 13624.7 um2
   half before                       46.0         0.0      0       7.7         0.0      0
   half after, estimates             46.0         0.0      0       8.0         0.0      0
   full before                       18.9         0.0      0       8.0         0.0      0
   full after, estimates             18.9         0.0      0       8.0         0.0      0
   full: 4 nets changed, 2 wires removed, cells 97801, cell area 13625.6 um2

The ECO's routing had started when the session ended, so the run was
stopped there; whether the hold margin survives that routing was not seen.

The release run (release-4bc665b)
---------------------------------

Run release-4bc665b is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
clone of commit 4bc665b (empty build folder, 8 threads, nothing beside it
but short unit-bench runs at the lowest priority in its first 20
minutes). Commit 4bc665b has the flow inputs of 7c15313; the commits after
it change records, documents and a unit bench only. The flow to GDS took
4 h 4 min (global placement 1,265 s, detailed routing 4,541 s, the ECO's
routing 5,500 s) and sign-off 51 min with nothing beside it; the own checks
then ran beside the views.

Every stage before the ECO gave what run layout-c1d87d3 gave at the same
thread count (19,712 router violations after the first pass, 0 after the
last), and the ECO repaired as run layout-7c15313 did (shift 108 nets,
hold +8.0 ps on estimates). The hold margin held through the ECO's
routing:

.. code-block:: text

   Flavor swaps, on the ECO routing's extraction (SS and FF together, ps):
                        setup_wns  hold_wns
   full before               22.5       7.9
   half before               52.4       7.9
   shift before            4377.3       7.0
   cells 97801, cell area 13625.6 um2

Sign-off passed every check (excerpt):

.. code-block:: text

   PASS  bench        19 of 19 items passed, 219 s
   PASS  crossings    10 of 10 items passed, 264 s
   PASS  slack        54 of 54 items passed, 1159 s
   PASS  rtl          6 of 6 items passed, 1185 s
   PASS  power        7 of 7 items passed, 1437 s
   PASS  gatesim      24 of 24 items passed, 2134 s
   PASS  ir           2 of 2 items passed, 2244 s
   PASS  clocks       27 of 27 items passed, 2647 s
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  mutants      2 of 2 items passed, 3061 s
           note: survivor 26 (all): rtl/port_clock_stage.sv:45: u_clocks.u_core_mux.u_sync_slow.clock
             stuck at 1 at pin A of u_clocks.u_port_mux.u_gate_slow
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=90314 cell_area_um2=13626 wire_length_um=5.0599e+05 power_mw=46.712
            setup_slack_ns=0.02251 hold_slack_ns=0.006979
   SIGNOFF PASS marsabit_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
            faults, record

The worst hold path is ``u_report.report_buffer[47]_reg`` to
``u_report.rpt_data[47]_reg`` in ``shift`` at FF (+6.979 ps), the same
crossing from a core leaf to the port branch whose bit 27 missed in run
layout-c1d87d3. The worst setup path in ``full`` at SS runs from the
FIFO's read pointer into the autocorrelator's beat stage (+22.51 ps), and
in ``half`` from ``fe_tuser[0]`` into the FIFO's ``seen`` (+51.71 ps). The
run wrote runs/signoff.csv, committed after it.

The own checks ran beside the views after sign-off (107 min), and all
passed (``own checks failed: none``): xcheck, clock-report (``core_clk``
337.0 ps in full and 340.7 ps in half, ``scan_clk`` 340.4 ps in shift, at
SS; skew 38.7 and 44.1 ps), port-skew (13.3 ps at SS, 8.3 ps at FF),
cell-mix (SLVT 1.1%, utilization 54.0%), switch-sim-rtl, switch-sim-netlist
(below), switch-words-rtl (resume), switch-words-netlist (round_trip at SS
and FF, 4,859 and 4,885 s, every word and counter as the model's),
scan-shift (14,156 scan flops on 16 chains, 15 lockup latches, every chain
at SS and FF) and mutant-proof (both stuck values of survivor 26 proved
equivalent). The whole run took 6 h 37 min 36 s, ``make`` exit 0, with a
largest process of 29.4 GiB. The views and their smoke test
passed (1,403 drivers without parasitics, none with a load; full_ss
22.51 / 28.49 ps, half_ff 235.19 / 7.86 ps, shift_ff 4,493.03 / 6.98 ps
of setup / hold). The layout picture was drawn from the GDS beside them.

.. code-block:: text

   SS: 3618 phases, high 444.60 to 890.39 ps, narrowest low 444.29 ps, longest low 3113.30 ps
   FF: 3618 phases, high 444.87 to 887.81 ps, narrowest low 444.03 ps, longest low 3117.33 ps
   SS clock path with SDF: 180 phases, narrowest high 444.606 ps, narrowest low 444.294 ps
   FF clock path with SDF: 180 phases, narrowest high 444.865 ps, narrowest low 444.035 ps
   PASS switch-sim netlist: final at SS and FF, no core_clk phase under 444 ps with per-cell
        delays or with the SDF, no beat lost

The mux's narrowest phase at FF is 0.03 ps above 444 ps (0.18 ps in
release 2.1). The clock path's cells are the same design; the routed
netlist around it changed, and the margin was not designed in, so it is
listed as a weakness.

Before and after
----------------

Release 2.1 is run release-e7e91f0 and release 2.2 run release-4bc665b,
each one clean-checkout ``make signoff`` at 8 threads from an empty folder.
Sign-off's figures, at SS unless marked.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.1
     - Release 2.2
     - Limit
   * - PLL keep-out side
     - 47.952 um
     - 48.384 um
     - at least 48.06 um
   * - Setup WNS, ``full``
     - +33.309 ps
     - +22.510 ps
     - at least 0
   * - Setup WNS, ``half``
     - +42.448 ps
     - +51.713 ps
     - at least 0
   * - Hold WNS, every mode and corner
     - +7.448 ps (shift, FF)
     - +6.979 ps (shift, FF)
     - at least 0
   * - Clock-pin slew at TT
     - 48.23 ps
     - 45.98 ps
     - at most 60 ps
   * - Static IR drop, VDD and VSS
     - 1.34%, 2.06%
     - 1.37%, 2.13%
     - at most 3%
   * - Power, workload at full rate
     - 46.676 mW
     - 46.712 mW
     - goal at most 52 mW
   * - Cells as sign-off counts them
     - 90,303
     - 90,314
     - \-
   * - Cells after routing, cell area
     - 97,495, 13,590 um2
     - 97,801, 13,626 um2
     - \-
   * - Wire length
     - 499,684 um
     - 505,990 um
     - \-
   * - Mutants, general and control (design's bench)
     - 93.3%, 100%
     - 93.3%, 100%
     - 85%, 70%
   * - Coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 90%, 90%
   * - Bench figures (pairs per us, offset cycles, report ns)
     - 640, 24.28, 3,762.4
     - 640, 24.28, 3,762.4
     - at least 639, at most 27, at most 4,000
   * - Narrowest ``core_clk`` phase at the mux, SS and FF (SDF)
     - 444.480, 444.196 ps
     - 444.294, 444.035 ps
     - at least 444 ps
   * - ``core_clk`` insertion at SS, full and half
     - 327.4, 332.8 ps
     - 337.0, 340.7 ps
     - at most 350 ps
   * - ``scan_clk`` insertion and skew at SS, shift
     - 342.6, 67.9 ps
     - 340.4, 44.1 ps
     - at most 350, 80 ps
   * - Port-flop skew, SS and FF
     - 17.6, 5.3 ps
     - 13.3, 8.3 ps
     - at most 80 ps
   * - Flow to GDS, sign-off
     - 2 h 8 min, 27 min
     - 4 h 4 min, 51 min
     - \-

The run times nearly doubled, with nothing beside the run. Every stage was
slower, not only routing (global placement 1,265 s against 902 s, sign-off's
slack check done at 1,159 s against 710 s), and detailed routing took as
long alone as it had in run layout-c1d87d3 under load, so the doubling
follows the machine and its tools, not the design or the load. The
router's passes were not compared with release 2.1's, whose logs are not
kept.

What was not run
----------------

DRC ran on 80 of the die's 400 windows, as in every release. The landing
checks ran as one ``.ci/run`` of commit 58b3e3d from a clean clone with an
empty HOME (run ci-58b3e3d), beside the release run's last two netlist
simulations: 6 of 6 in 40 min 19 s, global placement 1,508 s, so the
20-minute aim is not met on this machine. The
configuration copy's double answer on release 2.1 is shown by the unit
bench only (above). Scripts or patches of earlier ECOs that release 2.2
leaves behind: none, because release 2.1 had no ECO outside the flow's own
stages.
