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

*Routed layout of run release-3d762e4 (192.24 x 192.24 um), drawn from its
GDS by scripts/routed_picture.py: M4 red, M5 green, M6 blue, M7 yellow. The
PLL keep-out is the square at the northeast corner that only the M6 and M7
straps cross, and the nine macros show as the dense M5 and M6 areas in the
west and centre. The placement by unit (an earlier run) is in
doc/images/placed.png.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/).

## Status

**Signed off.** Run release-3d762e4, one `make signoff SIGNOFF_ARGS=--record`
of a clean checkout of commit 3d762e4 (empty build folder, 8 threads),
ended with SIGNOFF PASS: 28 checks passed, frozen, antenna, rebuilt, levels
and faults had nothing to judge, and record wrote its 16 figures to
runs/signoff.csv. It is recorded in runs/closure.rst. Release 1.1 is the
commit tagged v1.1, whose figures come from that run; the commits after
3d762e4 up to it change only documents, the run's record in
runs/signoff.csv and the text of the pending row.

Of the project's own checks, switch-sim-netlist fails, as in every run
before: the clock mux's narrowest low phase on the routed netlist is below
444 ps (findings L5 and S4). It stays open as the one row of
signoff/pending after three matched designs missed too. The other own
checks passed in that run: xcheck, clock-report, port-skew, cell-mix,
switch-sim-rtl, switch-words-rtl, switch-words-netlist, scan-shift and
mutant-proof. Because one own check fails, that `make signoff` ended with
exit status 1 after the SIGNOFF PASS line.

Release 1.0 (tag v1.0) came from run release-34a1c06, whose verdict was
SIGNOFF FAIL; runs/closure.rst keeps that record. The hand-off views
(doc/views.rst) are built by each run's `make views` and are not committed.

Closed: the specification and interface, the bit-exact reference model, the
RTL of all six units with the clock mux, the twelve-run testbench, mutants
and coverage (in CI), the flow from synthesis to GDS with scan stitching
(scan ports gated by `scan_mode`), the constant nets buffered by location,
the clock trunk and H-tree with the far port leaf split, scan_clk's own
buffered feed to the clock muxes, repair in every mode, routing, the ECO on
the extracted parasitics in every mode, the flavor swaps after it, fill,
final views and GDS, the hand-off views and their smoke test, and every
check of sign-off: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, constrained,
exceptions, sdc and goals (run release-3d762e4). Antenna (the kit has no
antenna rules), frozen, rebuilt, levels and faults had nothing to judge.

Open:

- The clock mux's narrowest low phase on the routed netlist is 439.77 ps at
  SS and 443.38 ps at FF against 444 ps (switch-sim-netlist, findings L5 and
  S4), the one row left in signoff/pending. Three matched mux designs were
  timed (runs/mux_duty.rst); the best, 440.94 ps at SS, also misses, and the
  port buffer of `clk_fast` alone costs 2.66 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | release-3d762e4 (bench) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 (the bench's workload run) | release-3d762e4 (bench) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | release-3d762e4 (bench) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30) by the design's bench, 29 of 30 with the lane gate watch; 100% (20 of 20); survivor 17 proved equivalent by make mutant-proof | release-3d762e4 (mutants) |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | release-3d762e4 (coverage) |
| Setup WNS at SS, extracted | at least 0 | +8.709 ps in full (u_xcorr.g_lane[0] tap into a lane 3 product register, after one flavor swap); +39.2 ps in half | release-3d762e4 (slack) |
| Hold WNS, extracted, every mode and corner | at least 0 | met in every mode and corner, worst +7.2 ps (shift, FF) | release-3d762e4 (slack) |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | release-3d762e4 (electrical) |
| Clock-pin slew at TT | at most 60 ps | 46.75 ps (u_autocorr.read_beat[31]_reg) | release-3d762e4 (clocks) |
| Static IR drop | at most 3% | 1.84% VDD, 2.00% VSS (typical-only SRAM power) | release-3d762e4 (ir) |
| DRC and LVS | no error beyond a stock block's | 0 violations on the 80 of 400 windows that the deck drew (19,602 markers in the 15 rules that stock blocks break too, not judged); LVS passes (macros as black boxes) | release-3d762e4 (drc, lvs) |
| Utilization over the core less the keep-out | 53% at the start | 53.3% after routing | release-3d762e4 (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | release-3d762e4 |
| SLVT share of cells | at most 25% | 1.2% | release-3d762e4 (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 96,712 routed (89,117 synthesized as sign-off counts them, 82,091 logic cells) | release-3d762e4 |
| Insertion delay from the clock pin, full and half | at most 350 ps | core_clk 321.1 ps at SS (217.0 at FF); clk_fast 330.3, clk_fe 202.6, pclk 144.9 ps at SS | release-3d762e4 (clock-report) |
| Insertion delay, scan_clk in shift | at most 350 ps | 340.3 ps at SS, 224.8 ps at FF | release-3d762e4 (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 48.4 ps at SS, 31.6 ps at FF; scan_clk in shift 61.8 ps at SS, 33.3 ps at FF | release-3d762e4 (clock-report) |
| Port-flop skew against the core mean, full mode | at most 80 ps | 24.8 ps at SS, 11.8 ps at FF | release-3d762e4 (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 439.77 ps at SS and 443.38 ps at FF on the routed netlist | release-3d762e4 (switch-sim-rtl, switch-sim-netlist) |
| Report and offset words across rate switches | as the reference model | every word and counter as the model's on RTL (resume) and on the routed netlist at SS and FF (round_trip, 3,046 and 3,011 s) | release-3d762e4 (switch-words-rtl, switch-words-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains of 861 or 862 flops, 15 lockup latches, shift at SS and FF | release-3d762e4 (scan-shift) |
| Four-state check, control outputs after reset | no X | 0 unknown in 9,537 samples | release-3d762e4 (xcheck) |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 5 with nothing to judge, record written | release-3d762e4 |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. Only
its SIGNOFF PASS signs the design off. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, the mutant proof, sign-off's lock, design, bench, coverage and mutant checks side by side with the flow through detailed placement and the floorplan check, then early sign-off on the placed database (20 to 25 minutes from a clean checkout beside a flow run, runs ci-e161380 and ci-486bdef) |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `scripts/bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
| `make gds` | the back end after placement: scan stitching with the scan ports gated by `scan_mode`, buffering of the constant nets, clock tree with trunk and H-tree, repair in every mode, routing, the ECO on the extracted parasitics in every mode, flavor swaps on the ECO's extraction, fill, final views and GDS into `build/flow/` |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, netlists with and without physical cells, SPEF, one standalone SDC per mode, Liberty models at SS and FF for full and half) into `build/flow/views/`, and a smoke test that loads each of them once |
| `make signoff` | the flow to GDS, then `signoff run` in every mode on this build's views, with the views, their smoke test and every own check beside it; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, `BUILD=` picks another build folder |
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
- A report can be dropped while only one waits: the drop decision reads the
  core-side buffer as it was before the edge on which the port stage empties
  it, so a report ready exactly one `clk_fast` cycle after the port took the
  previous one is dropped (seen in a simulation of the report unit alone).
  The specification drops a report only while two wait.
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
