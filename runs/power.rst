Power: the new base and the SRAM clock gates
============================================

Sign-off's power check runs the bench's workload (``test=workload``, 44.4 us
of full-rate and half-rate bursts, 19,200 beats) on the final netlist with
extracted parasitics at the typical corner, and adds the specification's
fixed figure for each macro. No ``[power]`` table is set, so the workload,
its window and the corner are sign-off's defaults, as in release 1.2. The
tables below were summed from sign-off's per-instance table by
scripts/power_table.py, whose totals must equal sign-off's within 0.1%
(they did to 0.0001 mW).

The new base
------------

Run base-afd7513 is the flow of release 1.2, unchanged, on the head's RTL
with the report fix folded in (commit afd7513): ``make gds`` in a fresh
clone with an empty build folder, 8 threads, 1 h 53 min, peak 30.5 GB. Its
sign-off ran every check but routing and record, with the detailed routing
of another build beside it: 27 checks passed, frozen, antenna, rebuilt,
levels and faults had nothing to judge, setup +16.3 ps and hold +6.9 ps,
73.406 mW. The routing check ran on its own afterwards, since it had run
out of memory beside a detailed route before (runs/functional_eco.rst), and
passed 5 of 5 items in 560 s (peak 11.6 GB). With it every check of the new
base passed but record, which was not run.

.. list-table:: Power by class, run base-afd7513, mW
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree
     - 806
     - 2.693
     - 4.414
     - 0.021
     - 7.128
   * - Flip-flops
     - 13,806
     - 14.221
     - 0.472
     - 0.036
     - 14.729
   * - Logic
     - 82,095
     - 3.040
     - 3.574
     - 0.084
     - 6.698
   * - Macros, Liberty
     - 9
     - 32.068
     - 0.023
     - 1.160
     - 33.250
   * - Macros, fixed figures
     - 9
     -
     -
     -
     - 11.600
   * - All
     - 96,716
     - 52.021
     - 8.484
     - 1.301
     - 73.406

Sign-off's own groups for the same run: clock 7.121, sequential 14.729,
combinational 6.706 and macro 44.850 mW. Its clock group leaves out the ten
scan clock buffers that the table above counts as clock tree (0.007 mW).

.. list-table:: Power by unit, run base-afd7513, mW
   :header-rows: 1

   * - Unit
     - Clock tree
     - Flip-flops
     - Logic
     - Macros (Liberty and fixed)
     - Total
   * - ``u_autocorr``
     - 0.837
     - 2.547
     - 3.245
     - 29.176
     - 35.804
   * - ``u_capture``
     - 1.040
     - 3.205
     - 1.070
     - 15.675
     - 20.989
   * - ``u_xcorr``
     - 1.165
     - 3.775
     - 0.764
     - 0
     - 5.703
   * - ``u_detect``
     - 0.942
     - 3.671
     - 1.058
     - 0
     - 5.671
   * - ``u_ingress``
     - 0.450
     - 1.011
     - 0.536
     - 0
     - 1.997
   * - ``u_regs``, ``u_report``, ``u_clocks``, ``u_resets``, ports
     - 0.215
     - 0.519
     - 0.025
     - 0
     - 0.761
   * - Shared clock tree (roots, trunk, H-tree, leaves across units)
     - 2.480
     - 0
     - 0
     - 0
     - 2.480

Logic cells are charged to a unit by the hierarchical name of the net they
drive where synthesis kept one (7,217 cells), else by the units of the flops
they reach (74,532), so logic at a boundary goes to the receiving unit. Leaf
buffers whose flops belong to more than one unit stay in the shared clock
tree, so each unit's clock column is low.

The macros are 61% of the total, and almost all of their Liberty power is
clock pin energy: the views charge 1.345 pJ for each edge at ``rclk``,
``wclk`` or ``clk``, whether or not the macro reads or writes. Each history
file draws 4.58 mW and each capture RAM 2.29 mW, the same in every copy to
four digits. The enable duty in the workload, from sign-off's activity file:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read or chip enable high
     - Write enable high
   * - History files (4)
     - 12.5%
     - 13.0%
   * - Sums file
     - 50.0%
     - 50.5%
   * - Capture RAMs (4)
     - 3.1%
     - (write within chip enable)

Flip-flops draw about 1.0 uW each while their clock runs and 0.25 uW behind
the lane gates, so the clock pin is most of a flop's power. The register
groups that hold most of the time, the capture staging flops (2,048,
2.1 mW), the ingress FIFO entries (1,168, 0.9 mW, on ``clk_fe``), the beat
queue (816, 0.9 mW), the correlator's preload words (512, 0.5 mW) and the
macro input flops (about 950), are the next target (specification, Power).

The SRAM clock gates
--------------------

Run gate1-db266b4 built the head with the 14 SRAM clock gates (commit
db266b4) in a fresh clone to GDS, with the balancing fix of commit 67b2557
applied to its clock tree stage (below), and ran sign-off of every check on
it with the configuration of commit 62a6740, which carries the power goal
(at most 52 mW). 28 checks passed, and frozen, antenna, rebuilt, levels and
faults had nothing to judge. Record failed on 2 of 18 items because
runs/signoff.csv still holds release 1.1's figures (``power_mw 46.312,
recorded as 73.438``, and the wire length), as expected for a run without
``--record``. Goals passed 5 of 5. Setup was +16.6 ps and hold +7.7 ps.

.. list-table:: Before and after, mW
   :header-rows: 1

   * - Class
     - base-afd7513
     - gate1-db266b4
     - Change
   * - Macros, Liberty
     - 33.250
     - 6.233
     - -27.017
   * - Macros, fixed figures
     - 11.600
     - 11.600
     - 0
   * - Flip-flops
     - 14.729
     - 14.736
     - +0.007
   * - Clock tree
     - 7.128
     - 6.956
     - -0.172
   * - Logic
     - 6.698
     - 6.786
     - +0.088
   * - Total (``power_mw``)
     - 73.406
     - 46.312
     - -27.094 (-36.9%)

The 14 gates draw 0.035 mW together, 1 to 7 uW each. By unit, the
autocorrelator went from 35.80 to 17.73 mW and capture from 20.99 to
12.05 mW. The flow's own estimate (``make power-estimate``) saw the same
change before routing:

.. list-table:: Flow estimate and sign-off, mW
   :header-rows: 1

   * - Build
     - Placement
     - Clock tree
     - Sign-off, routed
   * - base-afd7513
     - 75.43
     - 79.87
     - 73.41
   * - gate1-db266b4
     - 48.36
     - 52.70
     - 46.31

The estimate reads about 6 mW high at the tree because it propagates
activity through logic that the workload's simulation annotates in
sign-off (its logic group is 12.8 mW against sign-off's 6.7). Its macro
group, 6.21 mW against sign-off's 6.23, and the difference between the two
builds, 27.2 against 27.1 mW, agree.

The clock tree stage of the first attempt overshot the port branch's
balancing by two delay buffers and took back one, so the port branch ended
21.2 ps late and the shift balance raised ``scan_clk`` to 355.5 ps at the
tree (placement parasitics), over the 350 ps limit. With commit 67b2557
the port branch ends 0.7 ps early and the shift balance stands at 341.5
ps. On the routed layout the own checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - gate1-db266b4
     - Release 1.2 (own-eco-d3cf1c2)
   * - ``core_clk`` insertion, full, SS (latest sink)
     - 336.5 ps (a gated history file's ``rclk``)
     - 321.3 ps
   * - ``core_clk`` skew, full, SS and FF
     - 45.4 and 33.6 ps
     - 48.7 and 31.8 ps
   * - ``scan_clk`` insertion and skew, shift, SS
     - 341.4 and 45.4 ps
     - 340.3 and 61.8 ps
   * - Port flops against the core mean, SS and FF
     - 20.1 and 6.7 ps
     - 24.7 and 11.8 ps
   * - SLVT share, utilization
     - 1.1%, 53.5%
     - 1.2%, 53.3%

The latest ``core_clk`` sink is now a gated macro clock pin, 15 ps after the
latest flop of release 1.2: ICGx5 is a little slower than the BUFx8 it
replaced at that pin. Sign-off's clocks check (27 of 27) and slack in every
mode and corner (54 of 54), shift included, passed.

The four-state check (xcheck) passed on the gated RTL. Not run on this
layout: switch-sim-rtl and -netlist, switch-words-rtl and -netlist,
scan-shift and mutant-proof of the own checks, and the hand-off views.

Release 2.0 (run release-42b9abb)
---------------------------------

Run release-42b9abb is one ``make signoff SIGNOFF_ARGS=--record`` of a
clean checkout of commit 42b9abb (fresh clone, empty build folder, 8
threads): the flow to GDS in 2 h 0 min, then sign-off with nothing beside
it, then the own checks beside the hand-off views. Its layout is the trial
layout of run gate1-db266b4 again as far as its records go (46.312 mW,
setup +16.6 ps, hold +7.7 ps, 97,479 cells, 13,482 um2), as a flow pinned
at 8 threads should give. Sign-off
(excerpt of its log):

.. code-block:: text

   PASS  power        7 of 7 items passed, 753 s
   PASS  slack        54 of 54 items passed, 817 s
   PASS  clocks       27 of 27 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1307 s
           note: survivor 17 (all): rtl/port_clock_stage.sv:32: ...
           note: survivor 26 (all): rtl/sram_clock_gate.sv:12: ... at pin SE of u_autocorr.gen_history[0].u_history.u_write_gate.u_cell
   PASS  routing      5 of 5 items passed, 1495 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=89037 ... cell_area_um2=13482 wire_length_um=5.2204e+05 power_mw=46.312 period_ns=0.8889 setup_slack_ns=0.016581 hold_slack_ns=0.007665 ...
   SIGNOFF PASS marsabit_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the views then ran beside each other (63 min): xcheck,
clock-report, port-skew, cell-mix, switch-sim-rtl, switch-words-rtl
(resume), switch-words-netlist (round_trip at SS and FF, 2,818 and 2,777 s,
every word and counter as the model's), scan-shift (16 chains, 15 lockup
latches, SS and FF) and mutant-proof passed. switch-sim-netlist failed on
the listed mux low phase, 439.72 ps at SS and 443.28 ps at FF against
444 ps (439.731 and 443.302 ps with the routed SDF), 0.05 and 0.10 ps below
release 1.2's, so ``make signoff`` exited 1 after its SIGNOFF PASS line, as
in release 1.1. ``make views`` wrote every view and ``make views-check``
passed lef, physical, lib, full_ss, half_ff and shift_ff. The whole run took
3 h 18 min 26 s, and its largest process held 29.3 GiB.

Survivor 26 is answered by the SRAM clock gate watch, which landed after the
release commit (runs/function.rst, run fn-watch); at the release only the
design's own bench counts, 93.3%.

Before and after. "Before" is release 1.2 (its sign-off run
signoff-eco-record-d3cf1c2 and own checks own-eco-d3cf1c2, as recorded in
runs/signoff.csv) for timing, clocks, cells and area, and the new base
(run base-afd7513, the same flow on the RTL with the report fix, before the
gates) for power by class and unit, which release 1.2's runs did not sum.

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - base-afd7513
     - release-42b9abb
     - Change
   * - Macros, Liberty
     - 33.250
     - 6.233
     - -27.017
   * - Macros, fixed figures
     - 11.600
     - 11.600
     - 0
   * - Flip-flops
     - 14.729
     - 14.736
     - +0.007
   * - Clock tree (and the 14 SRAM gates)
     - 7.128
     - 6.956
     - -0.172
   * - Logic
     - 6.698
     - 6.786
     - +0.088
   * - Total (``power_mw``)
     - 73.406
     - 46.312
     - -27.094 (-36.9%)

Sign-off's own groups in release-42b9abb: internal 24.986, switching 8.423,
leakage 1.303, clock 6.949, sequential 14.736, combinational 6.794 and macro
17.833 mW (release 1.2: 73.438 mW in all).

.. list-table:: Power by unit, mW (all classes)
   :header-rows: 1

   * - Unit
     - base-afd7513
     - release-42b9abb
   * - ``u_autocorr``
     - 35.804
     - 17.727
   * - ``u_capture``
     - 20.989
     - 12.048
   * - ``u_xcorr``
     - 5.703
     - 5.809
   * - ``u_detect``
     - 5.671
     - 5.368
   * - ``u_ingress``
     - 1.997
     - 2.014
   * - ``u_regs``, ``u_report``, ``u_clocks``, ``u_resets``, ports
     - 0.761
     - 0.706
   * - Shared clock tree
     - 2.480
     - 2.638

The units' clock columns move by up to 0.26 mW between the builds because
leaf buffers whose flops fall into more than one unit are charged to the
shared tree; the sum of clock tree power fell by 0.17 mW.

.. list-table:: Timing, clocks, cells and area
   :header-rows: 1

   * - Figure
     - Release 1.2
     - release-42b9abb
   * - Setup WNS at SS, full and half
     - +8.635 and +39.1 ps
     - +16.581 and +21.888 ps
   * - Hold WNS (shift, FF)
     - +7.212 ps
     - +7.665 ps
   * - ``core_clk`` insertion at SS, full and half (latest sink)
     - 321.3 and 324.5 ps (a flop)
     - 336.5 and 339.3 ps (a gated history file's ``rclk``)
   * - ``core_clk`` skew at SS and FF
     - 48.7 and 31.8 ps
     - 45.4 and 33.6 ps
   * - ``scan_clk`` insertion and skew in shift at SS
     - 340.3 and 61.8 ps
     - 341.4 and 45.4 ps
   * - Port flops against the core mean, SS and FF
     - 24.7 and 11.8 ps
     - 20.1 and 6.7 ps
   * - Clock-pin slew at TT (sign-off's clocks check)
     - 46.75 ps
     - 39.41 ps
   * - Static IR drop, VDD and VSS
     - 2.00% (VSS)
     - 1.62% and 1.70%
   * - Cells as sign-off counts them (``synth_cells``), routed cells
     - 89,021; 96,720
     - 89,037; 97,479
   * - Cell area, utilization
     - 13,425.1 um2; 53.3%
     - 13,481.8 um2; 53.5%
   * - SLVT share
     - 1.2%
     - 1.1%
   * - Wire length
     - 511,716 um
     - 522,036 um

Sign-off's cell count rose by 16 and the cell area by 57 um2. Insertion at SS grew by 15 ps, to 14 ps under the 350 ps limit,
because the latest sink is now a gated macro pin (ICGx5 is a little slower
than the BUFx8 it replaced); skew fell.
