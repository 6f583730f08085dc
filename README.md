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

![Placed layout, registers coloured by unit](doc/images/placed.png)

*Detailed placement (192 x 192 um): detector pink, cross-correlator orange,
capture purple, autocorrelator green, ingress FIFO light green, macros dark,
PLL keep-out at the northeast corner hatched.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst). Runs and
their records are in [runs/](runs/).

## Status

**Not signed off.** The design is complete at full size and placed on its
floorplan with setup met at SS in both rates (ideal clocks). The back-end
stages (scan stitching, clock tree, repair in every mode, routing, fill, GDS,
ECO) are written and have run through the clock tree and repair, but routing,
the GDS and the first whole `signoff` run have not completed on the committed
design, and `make signoff` does not exist yet. RTL figures are from commit
9f4b2f6 (the later correlator edit for Icarus changes no logic), placement
figures from the same commit with the flow of e132bc9, clock figures from
this session's tree on a placement a few minutes older; each run is in
runs/.

Closed: the specification and interface, the bit-exact reference model, the
RTL of all six units with the clock mux, the twelve-run testbench (passes),
mutants and coverage above their bars, the flow through detailed placement,
the floorplan check, early sign-off of the constraints.

Open: routing, GDS, IR drop, DRC and LVS, gate-level simulation, the
insertion-delay target (450.5 ps at SS against 350), the clock mux's duty
cycle on the netlist (a 440.6 ps low phase at SS against 444), RTL freeze,
and the cell count, which is 1.8 times the planned 50,000. The pending list
is signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (`pairs_per_us`) | at least 639 | 640.0 | function, 9f4b2f6 |
| Offset latency (`offset_latency_cycles`) | at most 27 | 24.28 (half rate), 23.56 (full) | function, 9f4b2f6 |
| Report latency (`report_latency_ns`) | at most 4,000 | 3,762.4 | function, 9f4b2f6 |
| Mutants caught, general and control | 85%, 70% | 93.3%, 95.0% | mutants, 9f4b2f6 |
| Coverage, lines and branches | 90%, 90% | 99.8%, 99.7% | mutants, 9f4b2f6 |
| Setup WNS core_clk at SS, placed, ideal clocks | at least 0 (5% of the period at placement) | +4.7 ps full, +137.1 ps half | placement-9f4b2f6 |
| Hold WNS at FF, placed, ideal clocks | at least 0 | -14.5 ps (no hold repair yet; repaired after the tree, see below) | placement-9f4b2f6 |
| Starting utilization over the core less the keep-out | 53% | 50.6% | placement, floorplan check |
| Aspect ratio | at most 1.3 | 1.00 (192.24 um square) | placement |
| SLVT share of cells | at most 25% | 0.04% | placement, floorplan check |
| Cells | about 50,000 (sign-off allows 150,000) | 89,049 (82,037 without buffers) | placement-9f4b2f6 |
| Insertion delay core_clk at SS, full | at most 350 ps | 450.5 ps (FF passes) | clock-report after the tree, flow in progress |
| Skew within core_clk | at most 80 ps | 69.5 ps | clock-report after the tree |
| Port-flop skew, full mode | at most 80 ps | 8.5 ps at SS, 19.2 ps at FF | port-skew after the tree |
| Narrowest core_clk phase at the mux | at least 444 ps | 444.45 ps on RTL; 440.6 ps at SS on the netlist with SDF delays | switch-sim-rtl, switch-sim-netlist |
| Four-state check, control outputs after reset | no X | 0 unknown in 9,537 samples | xcheck, 1b5bbe7 |
| Static IR drop | at most 3% per rail | not measured | |
| Sign-off (`signoff run`, all checks) | SIGNOFF PASS | not run whole yet | |

## Building and testing

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed for every check below. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-test, sign-off's lock, design, bench and mutant checks, the flow through global placement, early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, taps, global and detailed placement into `build/flow/` |
| `scripts/bench.sh` | the twelve testbench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |
| `make route`, `make gds` | the back-end stages after placement (work in progress, see Status) |
| `make xcheck`, `clock-report`, `port-skew`, `cell-mix`, `switch-sim-rtl`, `switch-sim-netlist`, `scan-shift` | the project's own checks that sign-off does not make, one PASS or FAIL line each |

The test command is `make ci`. `build/` is a working folder and is never
committed.

## Known weaknesses

- The half-rate case analysis of the CORDIC bypass names the core's copy of
  `CTRL.HALF` by its flop name (`u_regs.cfg[122]_reg`), so a reordered
  configuration struct would move it silently.
- ABC's `dc2` step folds Yosys's parallel-prefix adders back into carry
  chains; the RTL keeps some adder signals to stop it, and small unrelated
  edits moved the detector's unit slack between +109 and +194 ps.
- The power-grid pitch is a hand estimate for 50,000 cells, and the grid's
  drop has not been analysed.
- The netlist switch simulation annotates delays as cell parameters (worst
  arc at SS, best at FF, conditional arcs dropped), not by `$sdf_annotate`.
- The rate-switch bench run sweeps `rpt_ready` in steps of three `clk_fast`
  cycles, not every cycle from four before to eight after the switch.
- Two general mutants survive as equivalent (a NAND input behind a tied-low
  enable and a lane clock gate held open); the second was reasoned from the
  RTL, not proved.
