# Marsabit-SYNC

Marsabit-SYNC is the OFDM preamble synchronizer of a Wi-Fi 7 access-point
baseband. It watches the 64 subchannel streams of a four-chain 320 MHz
receiver, declares a burst from a lag-16 autocorrelation of the legacy short
training field, estimates the carrier offset with a CORDIC arctangent,
captures the long training field with the offset removed, and times the burst
with a 12-lane cross-correlator. Each burst gives a 24-bit offset word for the
demodulator's rotator and a 64-bit report. The block is `marsabit_sync`, one
flat level in ASAP7 at 1.125 GHz (SS), with nine SRAM macros and three modes
(`full`, `half`, `shift`) on one layout.

![Routed layout, M4 to M7](doc/images/routed.png)

*Routed layout of release 1.2, the functional ECO's database of run
eco-d3cf1c2 (192.24 x 192.24 um), drawn from its GDS by
scripts/routed_picture.py: M4 red, M5 green, M6 blue, M7 yellow, the nine
SRAM outlines with their roles, the PLL keep-out at the northeast corner
(dashed), and the signal pins by side with their groups. The ECO's eight
cells stand beside the report unit on the east edge, too small to see here.
The placement by unit (an earlier run) is in doc/images/placed.png.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/); the releases, each by its commit, are
in [runs/releases.rst](runs/releases.rst).

## Status

Two sign-off configurations stand on one build:

- `signoff/marsabit_sync.toml`, the frozen design: the RTL, tests and flow
  that `make gds` turns into the layout of release 1.1, unchanged.
- `signoff/marsabit_sync_eco.toml`, the functional ECO on that layout
  (runs/functional_eco.rst): a report that completes on the edge on which
  the port stage moves the waiting report to the port is now kept, as the
  specification's drop rule says (a neighbouring case still departs from
  it: Known weaknesses). The RTL, bench and model change is the
  patch eco/report_keep.patch, applied by make to a copy in the build
  folder; the layout change is 8 added cells and 19 rerouted nets, with no
  cell moved, removed or resized. This is the layout that ships, and
  `make views` builds the hand-off views from it.

**Release 1.2** is commit 82d7f38; the commits after it only name it here
and in runs/releases.rst, except af0850c, which makes the ECO's netlist
patch independent of Python's hash order (below).

**Clean-checkout runs clean-846c078 and clean-b5dedf5**: two `make
signoff` runs, each in a fresh clone with an empty build folder and 8
threads, gave the same verdict (runs/functional_eco.rst, Clean-checkout
make signoff of b5dedf5 and Second clean-checkout make signoff, of
846c078). The figures below are those of run clean-846c078, of commit
846c078 (release 1.2's design, flow and ECO with af0850c and the records),
5 h 0 min:

- Frozen configuration: **SIGNOFF PASS**, 29 checks passed, record 18 of
  18, rtl 6 of 6; its final database is byte for byte the one of the build
  below, as in clean-b5dedf5.
- ECO configuration: **SIGNOFF PASS**, 30 checks passed (frozen among
  them), record 18 of 18, goals 8 of 8: 8 cells added, none removed,
  resized or moved, 19 nets rerouted; setup +8.635 ps, hold +7.212 ps.
  Its databases, final netlist and DEF are byte for byte release 1.2's.
- Own checks on the ECO's database: all pass but switch-sim-netlist, the
  pending row (439.77 ps SS, 443.38 ps FF); the hand-off views pass their
  smoke test. `make signoff` therefore exits with status 2.

Run clean-b5dedf5 (commit b5dedf5, 4 h 39 min) gave the same verdicts and
figures, except that its ECO patch numbered two buffer clones the other way
round from release 1.2's (eco/rectify.py walked a Python set), so its ECO
layout was not byte for byte release 1.2's (setup +8.637 ps, hold +7.225
ps). Commit af0850c sorts that walk and gives release 1.2's patch for every
hash seed tried (run rectify-seeds-af0850c); run eco-repeat-af0850c and
then clean-846c078 rebuilt release 1.2's ECO databases byte for byte.

Before them, release 1.2's figures came from the runs below, all on one build
made from an empty build folder in this checkout (`make gds` and `make
eco-gds`, 8 threads, commit d3cf1c2):

- Frozen configuration, run signoff-frozen-d3cf1c2: 28 checks passed and
  routing ended in an error, because the kernel killed its OpenROAD session
  (out of memory) while the ECO's detailed routing ran beside it; run
  frozen-routing-d3cf1c2, the routing check alone on the same build, passed
  5 of 5 items. Every recorded figure equals runs/signoff.csv (record 18 of
  18), so the frozen build is the layout of release 1.1 again. Run
  signoff-frozen-alone-cce929f, the whole frozen sign-off again on the same
  build with nothing beside it, ended with **SIGNOFF PASS**: 29 checks
  passed, record 18 of 18.
- ECO configuration, run signoff-eco-d3cf1c2: 29 checks passed (lock,
  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs,
  corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, goals) and record failed, since runs/signoff.csv had no row
  for the ECO yet. Run signoff-eco-record-d3cf1c2, the same whole
  sign-off with `--record`, ended with **SIGNOFF PASS**: 29 checks passed,
  and record wrote the ECO's 16 figures to runs/signoff.csv (antenna,
  rebuilt, levels, faults and record had nothing to judge).
- Own checks on the ECO's database and patched RTL (the layout that
  ships), run own-eco-d3cf1c2: xcheck, clock-report, port-skew, cell-mix,
  switch-sim-rtl, switch-words-rtl, switch-words-netlist (round_trip at SS
  in 2,622 s and at FF in 2,563 s), scan-shift and mutant-proof pass;
  switch-sim-netlist fails as in every run before (the mux low phase, the
  one pending row). The hand-off views of the ECO's database pass every
  check of their smoke test.

Release 1.1 is commit 6fc33db (run release-3d762e4, SIGNOFF PASS) and
release 1.0 is commit edf7c74 (run release-34a1c06, SIGNOFF FAIL); both
records are in runs/closure.rst. A clean-checkout `make signoff` of 6fc33db
(run release-6fc33db) gave every figure of release 1.1 again but failed
sign-off's rtl check; that failure was not reproduced in any later run
(review row C14, runs/functional_eco.rst).

`make signoff` runs `make gds` and `make eco-gds`, then each sign-off
configuration alone, then the own checks on the ECO's database beside the
hand-off views. In run clean-b5dedf5 it took 4 h 39 min on 8 threads with
nothing else beside it, and peaked at 30.5 GB: the frozen flow to GDS 2 h
10 min, the ECO 37 min, the frozen sign-off 28 min, the ECO's 26 min, the
own checks and views 57 min (led by switch-words-netlist, 46 and 45 min at
SS and FF side by side). Run clean-846c078, on a slower day for this
machine, took 5 h 0 min and peaked at 30.6 GB: 2 h 31 min, 39 min, 26
min, 28 min and 56 min. Plan on about 5 h on 8 threads with 48 GB.

Closed: the specification and interface, the bit-exact reference model, the
RTL of all six units with the clock mux, the twelve-run testbench, mutants
and coverage (in CI), the flow from synthesis to GDS with scan stitching
(scan ports gated by `scan_mode`), the constant nets buffered by location,
the clock trunk and H-tree with the far port leaf split, scan_clk's own
buffered feed to the clock muxes, repair in every mode, routing, the ECO on
the extracted parasitics in every mode, the flavor swaps after it, fill,
final views and GDS, the hand-off views and their smoke test, the
functional ECO with its failing-then-passing test, and every check of
sign-off in both configurations as listed above, with the same verdict
in two clean-checkout `make signoff` runs. Antenna (the kit has no
antenna rules), rebuilt, levels and faults had nothing to judge; frozen has
nothing to judge in the frozen configuration and passes in the ECO's.

Open:

- The report that completes on the edge on which `rpt_ready` takes the
  report at the port, while another waits in the core, is still dropped
  (Known weaknesses): the functional ECO keeps the report of the case
  that release 1.1 dropped, one `clk_fast` cycle later, but not this
  one. Keeping it needs the core to see `rpt_ready`, or a second buffer
  entry, and so another ECO.
- The cause of the rtl check's failure in the clean-checkout run
  release-6fc33db is not found (review row C14); two clean-checkout runs
  since then passed it.
- The landing checks' 20-minute aim on a slow day: run ci-2ba0f7b took
  19 min 1 s, but the flow through global placement, which the other
  steps run beside, took 16 to 23 minutes on this machine, and the landing
  run of 846c078 took 1,594 s (the `make ci` row below).
- The clock mux's narrowest low phase on the routed netlist is below 444 ps
  (switch-sim-netlist, findings L5 and S4), the one row left in
  signoff/pending: 439.77 ps at SS and 443.38 ps at FF against 444 ps on
  the ECO's database (run own-eco-d3cf1c2), as on the frozen one in release
  1.1. Three matched mux designs were timed
  (runs/mux_duty.rst); the best, 440.94 ps at SS, also misses, and the port
  buffer of `clk_fast` alone costs 2.66 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | signoff-eco-d3cf1c2 (bench, patched RTL) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 (the bench's workload run) | signoff-eco-d3cf1c2 (bench, patched RTL) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | signoff-eco-d3cf1c2 (bench, patched RTL) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30) by the design's bench, 29 of 30 with the lane gate watch; 100% (20 of 20); survivor 17 proved equivalent by make mutant-proof | release-3d762e4 (mutants); 96.7% and 100% with the watch on the patched RTL in signoff-eco-d3cf1c2 |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | signoff-eco-d3cf1c2 (coverage, patched RTL) |
| Setup WNS at SS, extracted | at least 0 | +8.635 ps in full, +39.1 ps in half on the ECO's layout; +8.709 ps in full (u_xcorr.g_lane[0] tap into a lane 3 product register, after one flavor swap) on the frozen layout | signoff-eco-d3cf1c2, signoff-frozen-d3cf1c2 (slack) |
| Hold WNS, extracted, every mode and corner | at least 0 | met in every mode and corner, worst +7.21 ps (shift, FF) on the ECO's layout, +7.17 ps on the frozen one | signoff-eco-d3cf1c2, signoff-frozen-d3cf1c2 (slack) |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | signoff-eco-d3cf1c2 (electrical) |
| Clock-pin slew at TT | at most 60 ps | 46.75 ps (u_autocorr.read_beat[31]_reg) | signoff-eco-d3cf1c2 (clocks) |
| Static IR drop | at most 3% | 2.00% at worst (typical-only SRAM power); 1.84% VDD and 2.00% VSS in release-3d762e4 | signoff-eco-d3cf1c2 (ir) |
| DRC and LVS | no error beyond a stock block's | 0 violations on the windows that the deck drew (19,602 markers in the rules that stock blocks break too, not judged); LVS passes (macros as black boxes) | signoff-eco-d3cf1c2 (drc, lvs) |
| Utilization over the core less the keep-out | 53% at the start | 53.3% after routing | own-eco-d3cf1c2 (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | release-3d762e4 |
| SLVT share of cells | at most 25% | 1.2% | own-eco-d3cf1c2 (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 96,720 routed (89,021 synthesized from the patched RTL as sign-off counts them, 82,022 logic cells); frozen 96,712 and 89,117 | signoff-eco-d3cf1c2, signoff-frozen-d3cf1c2 |
| Insertion delay from the clock pin, full and half | at most 350 ps | core_clk 321.3 ps at SS in full, 324.5 ps in half (217.2 and 219.5 at FF); clk_fast 330.3, clk_fe 202.6, pclk 144.9 ps at SS | own-eco-d3cf1c2 (clock-report) |
| Insertion delay, scan_clk in shift | at most 350 ps | 340.3 ps at SS, 224.9 ps at FF | own-eco-d3cf1c2 (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 48.7 ps at SS, 31.8 ps at FF; scan_clk in shift 61.8 ps at SS, 33.3 ps at FF | own-eco-d3cf1c2 (clock-report) |
| Port-flop skew against the core mean, full mode | at most 80 ps | 24.7 ps at SS, 11.8 ps at FF | own-eco-d3cf1c2 (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 439.77 ps at SS and 443.38 ps at FF on the ECO's routed netlist, as on the frozen one | own-eco-d3cf1c2 (switch-sim-rtl, switch-sim-netlist) |
| Report and offset words across rate switches | as the reference model | every word and counter as the model's on the patched RTL (resume) and on the ECO's routed netlist at SS and FF (round_trip, 2,622 and 2,563 s) | own-eco-d3cf1c2 (switch-words-rtl, switch-words-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains of 861 or 862 flops, 15 lockup latches, shift at SS and FF | own-eco-d3cf1c2 (scan-shift) |
| Four-state check, control outputs after reset | no X | no unknown after reset on the patched RTL; 0 in 9,537 samples in release-3d762e4 | own-eco-d3cf1c2 (xcheck) |
| Functional ECO size | as small as the change allows | 8 cells added, 0 removed, resized or moved, 19 nets rerouted (goals: at most 12, 0, 0 and 24) | signoff-eco-d3cf1c2 (frozen, goals) |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | frozen: SIGNOFF PASS, 29 checks passed, record 18 of 18; ECO: SIGNOFF PASS, 30 checks passed, record 18 of 18, in each of two clean-checkout make signoff runs, of 846c078 and of b5dedf5 (the latter's ECO with two clones numbered the other way, fixed in af0850c); before that, both in separate runs on one build | clean-846c078, clean-b5dedf5; signoff-eco-record-d3cf1c2, signoff-frozen-alone-cce929f |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. Only
its SIGNOFF PASS signs the design off. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, the mutant proof, sign-off's lock, design, bench, coverage and mutant checks and the ECO configuration's lock, design and bench checks side by side with the flow through global placement, then early sign-off on the globally placed database beside detailed placement and the floorplan check (19 to 27 minutes from a clean checkout: runs ci-d3e783c and ci-c0e96a1 took 20 min 44 s and 23 min 2 s with the ECO configuration's checks, and the landing run of 846c078 1,594 s, above the 20-minute aim. Before 3168b46 early sign-off ran after the floorplan check; run ci-2ba0f7b, with nothing beside it, passed 7 of 7 steps in 19 min 1 s. The flow through global placement alone, the path that the other steps run beside, took 16 min in that run, 18 min 14 s in the build of d3cf1c2 and 23 min 1 s in run clean-846c078 on this machine, so the aim is still missed on a slow day) |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `scripts/bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
| `make gds` | the back end after placement: scan stitching with the scan ports gated by `scan_mode`, buffering of the constant nets, clock tree with trunk and H-tree, repair in every mode, routing, the ECO on the extracted parasitics in every mode, flavor swaps on the ECO's extraction, fill, final views and GDS into `build/flow/` |
| `make eco-gds` | the functional ECO on the frozen build's final database: the patched copy and its synthesis, the netlist patch, placement, routing, timing checks in every mode and corner, fill, final views and GDS into `build/eco/flow/` (runs/functional_eco.rst) |
| `make eco-bench-released` | the patched bench on the released report unit, which must drop the report at offset -1 in both rates (the failing half of the ECO's test) |
| `make eco-rectify-fail`, `make eco-place-fail` | the ECO scripts' second simulation and moved-cell test seen to fail on bad inputs (runs/functional_eco.rst) |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, netlists with and without physical cells, SPEF, one standalone SDC per mode, Liberty models at SS and FF for full and half) into `build/eco/flow/views/` from the ECO's database (`VIEWS_FROM=build/flow` gives the frozen design's), and a smoke test that loads each of them once |
| `make signoff` | the frozen flow to GDS and the functional ECO, then `signoff run` on the frozen and on the ECO configuration, one at a time with nothing beside them, then the hand-off views with their smoke test beside every own check on the ECO's database; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, `BUILD=` picks another build folder |
| `make xcheck`, `clock-report`, `port-skew`, `cell-mix`, `switch-sim-rtl`, `switch-sim-netlist`, `switch-words-rtl`, `switch-words-netlist`, `scan-shift`, `mutant-proof` | the project's own checks that sign-off does not make, one PASS or FAIL line each |

The test command is `make ci`. `build/` is a working folder and is never
committed.

## Known weaknesses

- Overlapping short resets can leave the ingress FIFO's pointers apart. In a
  zero-delay simulation of the FIFO, reset control and synchronizers alone
  (not the bench), a one-cycle `fe_rst_n` pulse inside a long `core_rst_n`
  left the pointers apart at 16 of 16 phases at full rate, and one- or
  two-cycle `core_rst_n` pulses inside a long `fe_rst_n` did so at half rate.
  Pulses of three `clk_fe` or four `clk_fast` cycles and more came out clean.
  The bench tests each reset alone. The integration notes give the rule.
- A report that completes on the edge on which `rpt_ready` takes the report
  at the port, while another waits in the core, is dropped and counted in
  both releases, although after that edge only one report waits, so the
  specification's drop rule would keep it. `rpt_ready` reaches only the
  port stage, and the core does not see a take on the same edge
  (doc/interface.rst, colliding requests). The functional ECO of release
  1.2 keeps the report of the neighbouring case, one `clk_fast` cycle
  later, which release 1.1 dropped.
- The bench's sweep of the `rpt_ready` release places its window from a
  calibration burst, on the assumption that a report is visible at the
  port two `clk_fast` edges after it completes in the core; the
  specification does not state that delay. The interface document's
  general text says a report reaches the port at the earliest two cycles
  after completion, while the ECO's row speaks of one cycle after the
  take; both hold, counted from different events, and were not reworded.
  That table's heading, "each case below is what the RTL does", now
  covers two releases, and the rows say which.
- The functional ECO's netlist patch (eco/rectify.py) is found and checked
  by random simulation of the two netlists (two seeds to find it, two
  others to check it), not by proof; sign-off's equiv check then proves the
  ECO's netlist equal to the resynthesized patched RTL. Its routing stage
  reroutes one scan-enable leaf by name (`u_capture.staged[435]_reg/SE`),
  the pin that stopped the router with DRT-1231; another database may stop
  on another pin. Its placement stage routes the whole block globally,
  since the incremental mode left two new nets without a global route.
- Sign-off's frozen check leaves fill cells out, so the 30 fill cells that
  the ECO removed under its new cells and the 5 it added are counted by
  eco/place.tcl's report only.
- In one landing-check run of commit 0f7eba5, started while a second copy
  of the landing checks in another clone was being stopped beside it,
  sign-off's mutants check failed its run without a mutant (test=workload:
  0 offset words, expected 2). The mutants check alone on that clone, and
  the next landing run of commit d3e783c, passed. The cause was not found.
- The failure of sign-off's rtl check in the clean-checkout run
  release-6fc33db was not reproduced: the check passed under load, at
  patience 1 and 4, in whole runs at patience 8, and in two clean-checkout
  `make signoff` runs (clean-b5dedf5, clean-846c078; review row C14). Its
  cause is not known, so a repeat is possible.
- After a switch to full rate the CORDIC's bypass select is the core's copy of
  `CTRL.HALF`, which follows the clock mux by about one `pclk` cycle, so
  paths timed only in mode half could run at full rate for that time. This
  is safe only while no offset is being computed; the integration notes ask
  for a switch only while `STATUS.STATE` is ARMED or QUIET.
- ABC's `dc2` step folds Yosys's parallel-prefix adders back into carry
  chains; the RTL keeps some adder signals to stop it, and small unrelated
  edits moved the detector's unit slack between +109 and +194 ps.
- The power grid's core pitch is a hand estimate for 50,000 cells. Sign-off's
  static drop analysis, with typical-only SRAM power, is the only check of it.
- The netlist switch simulation runs the whole routed netlist with delays as
  cell parameters (worst arc at SS, best at FF, conditional arcs dropped).
  The routed SDF is annotated by `$sdf_annotate` on the clock path alone,
  since Icarus with the SDF of the whole netlist did not finish in the time
  a check may take.
- The words check on the netlist (switch-words-netlist) runs the short
  round_trip case, which carries one offset and one report word; most of
  what it compares is the counters and `STATUS`. Its gate-level run has no
  setup or hold checks, so a timing fault shows only where it corrupts a
  word or a counter, and Icarus gives every bit of an SRAM's read data the
  delay of bit 0. The resume case passed on the netlist of release-34a1c06
  at both corners but takes about 80 minutes a corner there, so the check
  runs it on RTL only. Re-arming after the burst is not in round_trip.
- In the rate-switch run the second waiting report always reaches the port
  two `clk_fast` cycles after the first, because it already waits in the
  core-side buffer, so the sweep of `rpt_ready` around the stopped clock
  exercises the port stage's own hand-over only.
- The bench check that catches control mutant 104 (one cycle of extra offset
  latency at half rate) has a margin of 0.28 cycles in the workload run.
- The scan_in and scan_out gates are added where the chains are stitched, so
  they are in the netlist and not in the RTL. Sign-off's configuration lists
  the scan ports as inserted at layout, with `scan_en` and `scan_mode` held
  at 0, so its comparisons with the RTL see functional use only.
- The ECO's routing session removes every signal wire but the clock nets'
  and routes the block again (2,682 s on 8 threads in run release-62efc9f),
  because routing only the changed nets stopped on a pin without access
  point (DRT-1231) in run release-67ead8c. The reroute cost 33 ps of worst
  setup slack against the ECO's estimates in run release-62efc9f and 7.5 ps
  on the database of release-34a1c06, which is why the flavor swaps follow
  it. The swaps are timed on the flow's extraction; in run release-62efc9f
  that extraction and sign-off's gave the same worst setup slack (-0.7 and
  -0.681 ps).
- General mutant 17 survives sign-off's draw: a NAND input behind a
  tied-low enable in the port clock stage. No test can catch it; make
  mutant-proof proves it equivalent with a Yosys SAT miter (run
  mutants-5a83d03), which is the project's proof, not sign-off's. Mutant 29
  (a lane clock gate held open) is caught by an extra bench that watches the
  lane gates; at a release only the design's own bench counts, which
  catches 28 of 30.
