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

*Routed layout of run release-34a1c06 (192.24 x 192.24 um), drawn from its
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

**Not signed off.** Release 1.0 is routed, streamed to GDS and run through
the whole `signoff` in the three modes from a clean checkout. The verdict was
SIGNOFF FAIL: 24 checks passed; clocks (clock-pin slew at TT, 61.5 ps
against 60 ps on 6 pins) and sdc (no port entry giving the scan inputs'
driver in full and half) failed; electrical (slew on two wide data nets of
the correlator) and slack (setup by 13.0 ps at SS on 7 endpoints) were open
on the pending list. Of the project's own checks, clock-report (scan_clk in
mode shift) and switch-sim-netlist (the clock mux's low phase, findings L5
and S4) fail. The sdc miss is mended in the configuration since (see Open).

Release 1.0 is the commit tagged v1.0, on main. Its figures come from run release-34a1c06: one
`make signoff SIGNOFF_ARGS=--record` of a clean checkout of commit 34a1c06
(empty build folder, 8 threads), recorded in runs/closure.rst and
runs/signoff.csv. At tag v1.0 the RTL, constraints and flow are those of
34a1c06; the commits between them change documents, records and comments,
two own checks (xcheck and the scan chain trace, commit e63ab3b) and the
sign-off configuration's driver entry for `scan_in` in full and half. The
hand-off views (doc/views.rst) are built by that run's `make views` and are
not committed.

Since release 1.0, main's ECO keeps the clock nets' wires when it routes the
block again and mends slew and load in mode full on the extracted
parasitics. Run eco2-34a1c06 ran that ECO on the routed database of run
release-34a1c06, then sign-off's slack, electrical, clocks, routing and
parasitics checks: slack passes in every mode and corner (setup +4.4 ps at
SS in full, hold +2.6 ps at FF in shift) and electrical passes, so their
pending rows are gone (runs/eco.rst). Its clocks check still fails on the
clock-pin slew at TT (62.2 ps on the same 6 pins). A clean-checkout
`make signoff` of main has not been run.

Closed: the specification and interface, the bit-exact reference model, the
RTL of all six units with the clock mux, the twelve-run testbench, mutants and
coverage (in CI), the flow from synthesis to GDS with scan stitching (scan
ports gated by `scan_mode`), the constant nets buffered by location, the
clock trunk and H-tree, repair in every mode, routing, the ECO on the
extracted parasitics in every mode, fill, final views and GDS, the hand-off
views and their smoke test, and the own checks listed in the table below.
In run release-34a1c06 sign-off passed lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, constrained,
exceptions and goals. Antenna (the kit has no antenna rules), frozen,
rebuilt, levels and faults had nothing to judge, and record wrote its 16
figures to runs/signoff.csv without comparing them. The own
checks port-skew, cell-mix, switch-sim-rtl, xcheck and scan-shift pass;
xcheck and scan-shift failed in that run on faults of the checks themselves
(Icarus refused the rate bit's parameter; the chain trace stopped at the
scan ports' new AND gates), were mended in commit e63ab3b and pass when run
again on that run's database.

Open, each with its figure in signoff/pending:

- Clock-pin slew at TT reaches 61.5 ps against 60 ps on 6 of 13,806 clock
  pins in every mode (sign-off check clocks), the worst on
  `scan_lockup_15_2`, a lockup latch of scan chain 15 and the latest
  `clk_fast` sink. One leaf net of the port clock tree reaches both three
  report flops on the east edge and the reset capture flops with that latch
  at the north edge, about 90 um apart.
- Sign-off's sdc check failed in full and half because no port entry gave
  the driver that the constraints set on `scan_in` once the functional scan
  port entries had gone. The configuration now has a driver-only entry for
  `scan_in*` in full and half; `signoff run --only sdc` on the database of
  run release-34a1c06 passes (33 of 33 items, run sdc-only-34a1c06). A
  whole run with it is open.
- Mended since release 1.0 on the same routed database (run eco2-34a1c06),
  open until a clean-checkout run: setup at SS in mode full missed by
  13.0 ps on 7 endpoints (TNS -33.0 ps), from lane 0's tap register into
  the products of lanes 3 and 4 of the correlator (sign-off check slack).
  The ECO took them to +11.9 ps on its estimates and then routed every net
  again, clock nets included; extracted, they read 25 ps worse. With the
  clock wires kept they read +4.4 ps. Hold passes in every mode and corner
  in both runs.
- Mended the same way: slew reached 374 ps at SS and 393 ps at FF against
  320 ps on 49 pins of two wide data nets of the correlator, in every mode
  (electrical). The design repair saw them within the limit on placement
  parasitics, and the ECO then repaired timing only; its slew repair put one
  buffer on each net in run eco2-34a1c06.
- In mode shift, scan_clk reaches the registers at up to 386.5 ps at SS with
  153.6 ps of skew (94.5 ps of skew at FF), against 350 ps and 80 ps
  (clock-report). The trees are aligned only at the fe and APB scan inputs.
  Every functional domain meets both limits (finding B1 closed).
- The clock mux's narrowest low phase on the routed netlist is 439.73 ps at SS
  and 443.34 ps at FF against 444 ps (switch-sim-netlist, findings L5 and
  S4). Three matched mux designs were timed (runs/mux_duty.rst); the best,
  440.94 ps at SS, also misses, and the port buffer of `clk_fast` alone
  costs 2.66 ps.
- The netlist switch simulation with delays compares beats and clock phases,
  not each report and offset word against the reference model (see Known
  weaknesses).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | release-34a1c06 (bench) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 (the bench's workload run) | release-34a1c06 (bench) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | release-34a1c06 (bench) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30), 100% (20 of 20) | release-34a1c06 (mutants) |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | release-34a1c06 (coverage) |
| Setup WNS at SS, extracted | at least 0 | -13.0 ps in full (7 endpoints, TNS -33.0 ps); +29.0 ps in half | release-34a1c06 (slack) |
| Setup WNS at SS, extracted, with main's ECO | at least 0 | +4.4 ps in full, +30.7 ps in half; hold +2.6 ps at worst | eco2-34a1c06 (slack), on the routed database of release-34a1c06 |
| Hold WNS, extracted, every mode and corner | at least 0 | met in every mode and corner, worst +3.9 ps (shift, FF) | release-34a1c06 (slack) |
| Slew, load and fanout | within Liberty's and the SDC's limits | slew up to 374 ps at SS against 320 ps on 49 pins of two data nets; load and fanout met | release-34a1c06 (electrical) |
| Slew, load and fanout, with main's ECO | within Liberty's and the SDC's limits | met | eco2-34a1c06 (electrical) |
| Clock-pin slew at TT | at most 60 ps | 61.5 ps on 6 of 13,806 pins (scan_lockup_15_2) | release-34a1c06 (clocks) |
| Static IR drop | at most 3% | 1.84% VDD, 2.00% VSS (typical-only SRAM power) | release-34a1c06 (ir) |
| DRC and LVS | no error beyond a stock block's | 0 violations on the 80 of 400 windows that the deck drew (19,778 markers in the 15 rules that stock blocks break too, not judged); LVS passes (macros as black boxes) | release-34a1c06 (drc, lvs) |
| Utilization over the core less the keep-out | 53% at the start | 53.5% after routing | release-34a1c06 (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | release-34a1c06 |
| SLVT share of cells | at most 25% | 1.2% | release-34a1c06 (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 97,492 routed (89,126 synthesized, 82,107 without buffers) | release-34a1c06 |
| Insertion delay from the clock pin, full and half | at most 350 ps | core_clk 320.5 ps at SS (216.5 at FF); clk_fast 337.9 ps (port flops up to 327.9), clk_fe 201.3, pclk 143.4 ps at SS | release-34a1c06 (clock-report) |
| Insertion delay, scan_clk in shift | at most 350 ps | 386.5 ps at SS, 246.0 ps at FF | release-34a1c06 (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 47.8 ps at SS, 31.1 ps at FF; scan_clk in shift 153.6 ps at SS, 94.5 ps at FF | release-34a1c06 (clock-report) |
| Port-flop skew against the core mean, full mode | at most 80 ps | 22.9 ps at SS, 10.6 ps at FF | release-34a1c06 (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 439.73 ps at SS and 443.34 ps at FF on the routed netlist | release-34a1c06 (switch-sim-rtl, switch-sim-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains of 861 or 862 flops, 15 lockup latches, shift at SS and FF | scan-shift of commit e63ab3b on the database of release-34a1c06 |
| Four-state check, control outputs after reset | no X | 0 unknown in 9,537 samples | xcheck of commit e63ab3b on the RTL of release-34a1c06 |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | SIGNOFF FAIL (clocks, sdc failed; electrical, slack open) | release-34a1c06 |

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
- The ECO's routing session removes every signal wire and routes the whole
  block again (2,274 s on 8 threads in run release-34a1c06), because routing
  only the changed nets stopped on a pin without access point (DRT-1231) in
  run release-67ead8c. The reroute also moved the setup slack of 7 paths by
  25 ps against the ECO's estimates.
- The netlist of run release-34a1c06 was not re-timed after the sign-off
  configuration's `scan_in*` driver entry was added; the entry changes only
  what sign-off's sdc check reads, not the constraints or the flow.
- Two general mutants survive as equivalent (a NAND input behind a tied-low
  enable and a lane clock gate held open); the second was reasoned from the
  RTL, not proved.
