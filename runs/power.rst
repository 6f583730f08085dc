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
73.406 mW. The routing check was left for a run of its own, since it had
run out of memory beside a detailed route before (runs/functional_eco.rst).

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
