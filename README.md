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

*Routed layout of release 2.2 (run release-4bc665b, 192.24 x 192.24 um),
drawn from its GDS by scripts/routed_picture.py: M4 red, M5 green, M6 blue,
M7 yellow, the nine SRAM outlines with their roles, the PLL keep-out at the
northeast corner (dashed), and the signal pins by side with their groups.
The placement by unit (an earlier run) is in doc/images/placed.png.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/); the releases, each by its commit, are
in [runs/releases.rst](runs/releases.rst).

## Status

**Release 2.2** (commit 4bc665b) is the last signed-off release. One
clean-checkout `make signoff SIGNOFF_ARGS=--record` of 4bc665b (run
release-4bc665b, runs/release_22.rst) gave SIGNOFF PASS with 28 checks
passed and recorded runs/signoff.csv; every own check passed, the hand-off
views passed their smoke test, and `make` exited 0 after 6 h 38 min. The
table gives its figures. `scan_clk` on the north edge stays a miss of the
pin-side target. Every release, by its commit, is in runs/releases.rst.

Closed: the specification and interface, the reference model, the RTL of all
six units with the clock mux and the SRAM clock gates, the testbench,
mutants and coverage, the flow from synthesis to GDS with scan, clock trunk
and H-tree, repair in every mode, routing, the timing ECO and flavor swaps
after it, fill, the hand-off views and the power goal (at most 52 mW).
Antenna (ASAP7 has no antenna rules), frozen, rebuilt, levels and faults had
nothing to judge.

Open:

- `scan_clk` enters on the north edge, not the south edge that the
  specification gives for scan (table below).
- The bench is to be locked again at this release; the lock holds only the
  limits until then, so nothing yet stops a later change to the bench.
- Gating the register groups that hold most of the time (about 4.4 mW
  more) needs gates at the leaves and their scan order (review rows P2 to
  P4); not started.
- The landing checks aim at 20 minutes and take 41 min 16 s: run
  ci-3bab5eb (.ci/run from a clean clone of 3bab5eb, empty HOME, nothing
  beside it) passed 6 of 6 steps. The flow through global placement bounds
  them (1,511 s there). Cutting that step changes the placement that the
  whole flow closes on, so it has not been tried.

| Target | Limit | Measured in release 2.2 (commit 4bc665b) | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | release-4bc665b (bench) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 | release-4bc665b (bench) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | release-4bc665b (bench) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30) by the design's bench, 96.7% with the extra benches, 100%; survivor 26 proved equivalent by make mutant-proof | release-4bc665b (mutants, mutant-proof) |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | release-4bc665b (coverage) |
| Setup WNS at SS, extracted | at least 0 | +22.510 ps in full, +51.713 ps in half | release-4bc665b (slack) |
| Hold WNS, extracted, every mode and corner | at least 0 | +6.979 ps (shift, FF) | release-4bc665b (slack) |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | release-4bc665b (electrical) |
| Clock-pin slew at TT | at most 60 ps | 45.98 ps | release-4bc665b (clocks) |
| Static IR drop | at most 3% | 1.37% VDD, 2.13% VSS (typical-only SRAM power) | release-4bc665b (ir) |
| DRC and LVS | no error beyond a stock block's | 0 violations on the windows drawn; LVS passes with macros as black boxes | release-4bc665b (drc, lvs) |
| Power, workload at full rate (`power_mw`) | goal at most 52 mW | 46.712 mW | release-4bc665b (power, goals) |
| Utilization over the core less the keep-out | 53% at the start | 54.0% after routing | release-4bc665b (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | release-4bc665b |
| PLL keep-out | a square of a quarter of the width (48.06 um) at the northeast corner | 48.384 um (112 pitches) | release-4bc665b; layout-c1d87d3 (floorplan check) |
| Pin sides | front end west, report and offset east, APB and scan south, PLL clocks north | miss: `scan_clk` is on the north edge beside the PLL clocks, because it reaches the flops through the clock mux there. From the south edge about 270 ps more at SS would put its insertion (340.4 ps) past the 350 ps limit. Every other pin is on its side; the floorplan check names this one exception | release-4bc665b; layout-c1d87d3 (floorplan check) |
| SLVT share of cells | at most 25% | 1.1% | release-4bc665b (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 97,801 routed, 90,314 as sign-off counts them | release-4bc665b |
| Insertion delay, full and half | at most 350 ps | core_clk 337.0 ps at SS in full, 340.7 ps in half | release-4bc665b (clock-report) |
| Insertion delay, scan_clk in shift | at most 350 ps | 340.4 ps at SS | release-4bc665b (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 38.7 ps, scan_clk 44.1 ps at SS | release-4bc665b (clock-report) |
| Port-flop skew against the core mean | at most 80 ps | 13.3 ps at SS, 8.3 ps at FF | release-4bc665b (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 444.29 ps at SS, 444.03 ps at FF routed | release-4bc665b (switch-sim-rtl, switch-sim-netlist) |
| Report and offset words across rate switches | as the reference model | as the model's on RTL (resume) and on the routed netlist at SS and FF (round_trip) | release-4bc665b (switch-words-rtl, switch-words-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains, 14,156 flops, 15 lockup latches, at SS and FF | release-4bc665b (scan-shift) |
| Four-state check after reset | no X on a control output | none | release-4bc665b (xcheck) |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | SIGNOFF PASS, 28 passed | release-4bc665b |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. Only
its SIGNOFF PASS signs the design off. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the test command: model self-test, the mutant proof, sign-off's lock, design, bench, coverage and mutants checks beside the flow through global placement, then early sign-off beside detailed placement and the floorplan check (41 min 16 s in run ci-3bab5eb, alone) |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `make gds` | the back end: scan stitching, clock tree, repair in every mode, routing, the timing ECO and flavor swaps, fill, final views and GDS |
| `make signoff` | `make gds`, then `signoff run` with nothing beside it, then the own checks beside the hand-off views; `SIGNOFF_ARGS=--record` writes runs/signoff.csv. 6 h 38 min on 8 threads in run release-4bc665b (4 h 4 min to GDS, 51 min of sign-off, 107 min of own checks beside the views), with a largest process of 29.4 GiB |
| `make views`, `make views-check` | the hand-off views (doc/views.rst) into `build/flow/views/`, and their smoke test |
| `make power-estimate STAGE=cts` | the flow's power estimate of a stage's database on the workload's activity, before routing (about 6 mW above sign-off, from its logic figure) |
| `make xcheck`, `clock-report`, `port-skew`, `cell-mix`, `switch-sim-rtl`, `switch-sim-netlist`, `switch-words-rtl`, `switch-words-netlist`, `scan-shift`, `mutant-proof` | the own checks that sign-off does not make, one PASS or FAIL line each |
| `scripts/bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a working folder and is never committed.

## Known weaknesses

- The `apb` run's sweep of a core reset across a status read starts 5 ns
  after the request (8 ns at half rate), which rests on when the core
  answers; no port shows that.
- Detailed routing and the ECO's routing took 4,541 and 5,500 s in run
  release-4bc665b with nothing beside it. Every stage and sign-off run
  about 1.5 to 2 times slower on this machine than in earlier releases'
  runs; the router's passes were not compared, so the cause is not shown.
- Sign-off's rtl check pairs registers by name, so synthesis keeps every
  register's flop under its name and merges no equal registers (361 more
  flops).
- The mux's narrowest `core_clk` phase on the routed netlist is 0.03 ps
  above 444 ps at FF, so almost any change near the clock path can break
  it.
- Insertion at SS is 9.3 ps under the 350 ps limit for `core_clk` in half
  and 9.6 ps for `scan_clk`, so a gate in series with the tree would not
  fit.
- The probes of a report shown one `clk_fast` edge after completion and
  of the CORDIC select against the clock bind by module name, so
  they run on the RTL in the extra bench only and catch no mutant; the
  rate-switch run's mid-offset trials depend on fixed beat timing.
- The FIFO clear's gating of the read side (its request and acknowledge
  terms) is not exercised by any test, because every clear follows a core
  reset whose sweep already stops the reader.
- The netlist switch simulation takes the worst arc at SS and the best at
  FF, with the routed SDF on the clock path only. The netlist words check
  runs the short round_trip case only, without setup or hold checks.
- General mutant 26 (the port stage's dummy slow gate) is proved
  equivalent by the project's own SAT miter, not by sign-off, and mutant
  25 (an SRAM gate held open) is caught only by the SRAM gate watch, on the
  RTL.
- The scan port gates are added at stitching, so they are not in the RTL,
  and sign-off compares with the RTL with the scan ports held at 0.
- The timing ECO after routing routes the whole block again, which cost 7.5
  to 33 ps of setup in earlier runs. The flavor swaps after it make that up.
- ABC folds some parallel-prefix adders back into carry chains, and small
  edits moved the detector's slack between +109 and +194 ps.
- The flow's power estimate propagates activity through logic that it
  cannot map by name, so its logic figure is about twice sign-off's; judge
  clock, flip-flop and macro figures by it, and logic only relatively.
- The power grid pitch is a hand estimate, checked only by sign-off's static
  drop with typical-only SRAM power.
- One landing run's mutants check failed without a mutant while another
  copy of the checks was stopped beside it; the cause is not known.
