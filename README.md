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

*Routed layout of release 1.2 (run eco-d3cf1c2, 192.24 x 192.24 um), drawn
from its GDS by scripts/routed_picture.py: M4 red, M5 green, M6 blue, M7
yellow, the nine SRAM outlines with their roles, the PLL keep-out at the
northeast corner (dashed), and the signal pins by side with their groups.
The placement by unit (an earlier run) is in doc/images/placed.png.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/); the releases, each by its commit, are
in [runs/releases.rst](runs/releases.rst).

## Status

**Release 1.2** (commit 82d7f38) is the last signed-off release: release
1.1's layout with a functional ECO of 8 cells in the report unit. Two
clean-checkout `make signoff` runs gave SIGNOFF PASS on its frozen and its
ECO configuration (runs clean-846c078 of commit 846c078, and clean-b5dedf5).
The targets table gives its figures. runs/releases.rst says how it is rebuilt
from its commit, and runs/functional_eco.rst keeps the ECO's record.

**The head** is work towards release 2.0, the next base layout. Its RTL,
model and bench carry release 1.2's report fix as their own (commit
afd7513), the functional ECO and its configuration are retired, and
`make signoff` builds and signs off one configuration,
`signoff/marsabit_sync.toml`. The head adds a clock gate on each of the 14
SRAM clock pins (doc/plan.rst, Power), which cut the workload's power from
73.4 to 46.3 mW on a trial layout (run gate1-db266b4 of commit db266b4, with
the clock tree fix of 67b2557): every sign-off check passed there but
record, whose stored figures are still release 1.1's. The head's layout
has not been built and signed off from a clean checkout, so it is not
signed off.

Closed in release 1.2: the specification and interface, the reference model,
the RTL of all six units with the clock mux, the testbench, mutants and
coverage, the flow from synthesis to GDS with scan, clock trunk and H-tree,
repair in every mode, routing, the timing ECO and flavor swaps after it,
fill, the hand-off views and every sign-off check. Antenna (ASAP7 has no
antenna rules), rebuilt, levels and faults had nothing to judge.

Open:

- The clock mux's narrowest low phase on the routed netlist is 439.77 ps at
  SS and 443.38 ps at FF against 444 ps (switch-sim-netlist, run
  own-eco-d3cf1c2), the one row of tb/pending. Three matched mux designs
  also missed, the best at 440.94 ps (runs/mux_duty.rst).
- The landing checks aim at 20 minutes. Run ci-9da3824, from a clean
  clone with nothing beside it, passed 6 of 6 steps in 24 min 33 s; the
  flow through global placement took 1,234 s of it, 895 s of that in the
  timing- and routability-driven global placement. Cutting that step
  changes the placement that the whole flow closes on, so it has not been
  tried.
- The cause of the rtl check's failure in run release-6fc33db is not found
  (review row C14).
- Release 2.0: a clean-checkout `make signoff` of its commit with
  `--record`, the own checks and views on the gated layout (switch
  simulations, scan shift, mutant proof and views were not run on the
  trial), the before-and-after record and the layout picture.
- Gating the register groups that hold most of the time (about 4.4 mW
  more) needs gates at the leaves and their scan order (review rows P2 to
  P4); not started.

| Target | Limit | Measured in release 1.2 | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | signoff-eco-d3cf1c2 (bench) |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 | signoff-eco-d3cf1c2 (bench) |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | signoff-eco-d3cf1c2 (bench) |
| Mutants caught, general and control | 85%, 70% | 93.3% (28 of 30), 100% (20 of 20); survivor 17 proved equivalent by make mutant-proof, survivor 29 caught by the lane gate watch | release-3d762e4, signoff-eco-d3cf1c2 (mutants) |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | signoff-eco-d3cf1c2 (coverage) |
| Setup WNS at SS, extracted | at least 0 | +8.635 ps in full, +39.1 ps in half | clean-846c078 (slack) |
| Hold WNS, extracted, every mode and corner | at least 0 | +7.212 ps (shift, FF) | clean-846c078 (slack) |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | signoff-eco-d3cf1c2 (electrical) |
| Clock-pin slew at TT | at most 60 ps | 46.75 ps | signoff-eco-d3cf1c2 (clocks) |
| Static IR drop | at most 3% | 2.00% (typical-only SRAM power) | signoff-eco-d3cf1c2 (ir) |
| DRC and LVS | no error beyond a stock block's | 0 violations on the windows drawn; LVS passes with macros as black boxes | signoff-eco-d3cf1c2 (drc, lvs) |
| Power, workload at full rate (`power_mw`) | goal at most 52 mW from the head on | 73.4 mW, 44.9 of it in the macros; 46.3 mW on the head's trial layout | clean-846c078 (power); gate1-db266b4 |
| Utilization over the core less the keep-out | 53% at the start | 53.3% after routing | own-eco-d3cf1c2 (cell-mix) |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | release-3d762e4 |
| SLVT share of cells | at most 25% | 1.2% | own-eco-d3cf1c2 (cell-mix) |
| Cells | about 50,000 (sign-off allows 100,000) | 96,720 routed, 89,021 as sign-off counts them | signoff-eco-d3cf1c2 |
| Insertion delay, full and half | at most 350 ps | core_clk 321.3 ps at SS in full, 324.5 ps in half | own-eco-d3cf1c2 (clock-report) |
| Insertion delay, scan_clk in shift | at most 350 ps | 340.3 ps at SS | own-eco-d3cf1c2 (clock-report) |
| Skew within each domain | at most 80 ps | core_clk 48.7 ps, scan_clk 61.8 ps at SS | own-eco-d3cf1c2 (clock-report) |
| Port-flop skew against the core mean | at most 80 ps | 24.7 ps at SS, 11.8 ps at FF | own-eco-d3cf1c2 (port-skew) |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 439.77 ps at SS, 443.38 ps at FF routed (missed) | own-eco-d3cf1c2 (switch-sim-rtl, switch-sim-netlist) |
| Report and offset words across rate switches | as the reference model | as the model's on RTL (resume) and on the routed netlist at SS and FF (round_trip) | own-eco-d3cf1c2 (switch-words-rtl, switch-words-netlist) |
| Scan shift through all 16 chains | every chain | 16 chains, 15 lockup latches, at SS and FF | own-eco-d3cf1c2 (scan-shift) |
| Four-state check after reset | no X on a control output | none | own-eco-d3cf1c2 (xcheck) |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | SIGNOFF PASS on both configurations, record 18 of 18 | clean-846c078, clean-b5dedf5 |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. Only
its SIGNOFF PASS signs the design off. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, and the test command: model self-test, the mutant proof, sign-off's lock, design, bench, coverage and mutants checks beside the flow through global placement, then early sign-off beside detailed placement and the floorplan check (24 min 33 s in run ci-9da3824) |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `make gds` | the back end: scan stitching, clock tree, repair in every mode, routing, the timing ECO and flavor swaps, fill, final views and GDS |
| `make signoff` | `make gds`, then `signoff run` with nothing beside it, then the own checks beside the hand-off views; `SIGNOFF_ARGS=--record` writes runs/signoff.csv. Release 1.2's took about 5 h on 8 threads and 31 GB |
| `make views`, `make views-check` | the hand-off views (doc/views.rst) into `build/flow/views/`, and their smoke test |
| `make power-estimate STAGE=cts` | the flow's power estimate of a stage's database on the workload's activity, before routing (about 6 mW above sign-off, from its logic figure) |
| `make xcheck`, `clock-report`, `port-skew`, `cell-mix`, `switch-sim-rtl`, `switch-sim-netlist`, `switch-words-rtl`, `switch-words-netlist`, `scan-shift`, `mutant-proof` | the own checks that sign-off does not make, one PASS or FAIL line each |
| `scripts/bench.sh` | the testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` is a working folder and is never committed.

## Known weaknesses

- A report that completes on the edge on which `rpt_ready` takes the report
  at the port, while another waits in the core, is dropped, because the core
  does not see `rpt_ready` (doc/interface.rst, colliding requests).
- Overlapping short resets (a one-cycle `fe_rst_n` pulse inside a long
  `core_rst_n`, or the reverse at half rate) can leave the ingress FIFO's
  pointers apart in a unit simulation. The bench tests each reset alone, and
  the integration notes give the rule.
- After a switch to full rate the CORDIC's bypass select lags the mux by
  about one `pclk` cycle, so a switch is allowed only while no offset is
  being computed (integration notes, Rate switch).
- The netlist switch simulation takes the worst arc at SS and the best at
  FF, with the routed SDF on the clock path only. The netlist words check
  runs the short round_trip case only, without setup or hold checks.
- The bench's `rpt_ready` sweep assumes a report shows at the port two
  `clk_fast` edges after it completes, which the specification does not
  state. In the rate-switch run the second report always waits in the core.
- The check that catches control mutant 104 has a margin of 0.28 cycles.
  General mutant 17 is proved equivalent by the project's own SAT miter, not
  by sign-off, and mutant 29 is caught only by the lane gate watch.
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
  copy of the checks was stopped beside it, and one clean-checkout run's rtl
  check failed. Neither came back, and neither cause is known.
