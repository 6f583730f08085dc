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

*Routed layout of run routed-b715fab (192.24 x 192.24 um), M4 red, M5 green,
M6 blue, M7 yellow; the PLL keep-out is the empty square at the northeast
corner and the nine macros show as the dense M4 and M5 areas in the west
and centre. The placement by unit is in doc/images/placed.png.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/).

## Status

**Not signed off.** The full-size design is routed and streamed to GDS from
the frozen RTL, and the first whole `signoff` run in the three modes is
recorded (run routed-b715fab, runs/signoff_routed.rst). Its verdict was
SIGNOFF FAIL: 25 checks passed, crossings and electrical failed, and slack is open. The RTL is frozen at commit 1b5bbe7 (doc/plan.rst, RTL freeze).
Layout figures are from the flow of commit b715fab run to GDS (with the ECO
stage off, as the default of commit 767c869 now has it), sign-off figures
from the whole run on that layout, and bench figures from the same run.

Closed: the specification and interface, the bit-exact reference model, the
RTL of all six units with the clock mux, the twelve-run testbench, mutants and
coverage (in CI), the flow from synthesis to GDS with scan stitching, clock
tree, repair in every mode, routing without router violations and fill, the
floorplan check, crossings and structure entries, and the own checks for
scan shift, four-state reset, port-flop skew and the cell mix, which pass.
In that run sign-off passed design, bench, coverage, mutants, structure,
equivalence and RTL comparison, gate-level simulation, placement, grid,
macros, routing, parasitics, corners, power, static IR drop (2.0%), DRC, LVS,
clocks, SDC, constraints and exceptions, and the three bench figures.

Open, each with its figure in signoff/pending:

- Setup at SS in full mode misses by 103.9 ps on two paths, scan_in into
  the SI pins of the two chain heads in the clk_fe domain, and hold misses by
  up to 4.0 ps (full and half, FF) and 13.1 ps (shift, FF) on a few
  endpoints. No ECO has run after routing (sign-off check slack).
- The scan-enable tree reaches 2,756 SE pins at up to 642 ps of slew against
  320 ps (electrical).
- One crossing, the functional use of scan_out[0] from a clk_fe flop, had no
  entry in that run (crossings). The configuration now lists it, and a
  crossings-only run on the same layout passes (12 of 12 items).
- Insertion delay from the clock pin: core_clk 359.6 ps at SS against 350 ps,
  without the planned M7 trunk and H-tree (finding B1).
- The clock mux's low phase on the routed netlist is 439.62 ps at SS and
  443.23 ps at FF against 444 ps (findings L5 and S4).
- The cell count, 96,452 routed against a plan of 50,000.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | routed-b715fab (bench) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 (half rate), 23.56 (full) | routed-b715fab (bench) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | routed-b715fab (bench) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30), 100% (20 of 20) | routed-b715fab (mutants) |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | routed-b715fab (coverage) |
| Setup WNS at SS, extracted | at least 0 | -103.9 ps in full (two scan_in paths; every other path met), met in half | routed-b715fab (slack) |
| Hold WNS, extracted, every mode and corner | at least 0 | -4.0 ps at FF in full and half (9 endpoints), -13.1 ps at FF in shift (18 endpoints) | routed-b715fab (slack) |
| Static IR drop | at most 3% | 1.84% VDD, 2.00% VSS (typical-only SRAM power) | routed-b715fab (ir) |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations on the 80 windows drawn; LVS passes (macros as black boxes) | routed-b715fab (drc, lvs) |
| Utilization over the core less the keep-out | 53% at the start | 53.3% after routing | routed-b715fab (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | routed-b715fab |
| SLVT share of cells | at most 25% | 1.5% | routed-b715fab (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 96,452 routed (89,107 synthesized, 82,090 without buffers) | routed-b715fab |
| Insertion delay from the clock pin | at most 350 ps | core_clk 359.6 ps at SS (245.2 at FF); pclk 393.8 ps, port flops 371.2 ps at SS | routed-b715fab (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 51.2 ps at SS, 39.8 ps at FF | routed-b715fab (clock-report) |
| Port-flop skew against the core mean, full mode | at most 80 ps | 35.5 ps at SS, 18.9 ps at FF | routed-b715fab (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 439.62 ps at SS and 443.23 ps at FF on the routed netlist | routed-b715fab (switch-sim-rtl, switch-sim-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains of 861 or 862 flops, 15 lockup latches, shift at SS and FF | routed-b715fab (scan-shift) |
| Four-state check, control outputs after reset | no X | 0 unknown in 9,537 samples | routed-b715fab (xcheck) |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | SIGNOFF FAIL (crossings, electrical; slack open) | routed-b715fab |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. Only
its SIGNOFF PASS signs the design off. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off's lock, design, bench, coverage and mutant checks side by side with the flow through detailed placement and the floorplan check, then early sign-off on the placed database (23 minutes from a clean checkout, run ci-61ee839) |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `scripts/bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
| `make gds` | the back end after placement: scan stitching with the scan ports gated by `scan_mode`, buffering of the constant nets, clock tree with trunk and H-tree, repair in every mode, routing, the ECO on the extracted parasitics in every mode, fill, final views and GDS into `build/flow/` |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, netlists with and without physical cells, SPEF, one standalone SDC per mode, Liberty models at SS and FF for full and half) into `build/flow/views/`, and a smoke test that loads each of them once |
| `make signoff` | the flow to GDS, then `signoff run` in every mode on this build's views, with the views, their smoke test and every own check beside it; `SIGNOFF_ARGS=--record` writes runs/signoff.csv, `BUILD=` picks another build folder |
| `make xcheck`, `clock-report`, `port-skew`, `cell-mix`, `switch-sim-rtl`, `switch-sim-netlist`, `scan-shift` | the project's own checks that sign-off does not make, one PASS or FAIL line each |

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
  cell parameters (worst arc at SS, best at FF, conditional arcs dropped) and
  checks beats and clock phases, not each report and offset word against the
  reference model; only the bench and sign-off's zero-delay gate-level
  simulation compare those words. The routed SDF is annotated by
  `$sdf_annotate` on the clock path alone, since Icarus with the SDF of the
  whole netlist did not finish in the time a check may take.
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
- Two general mutants survive as equivalent (a NAND input behind a tied-low
  enable and a lane clock gate held open); the second was reasoned from the
  RTL, not proved.
