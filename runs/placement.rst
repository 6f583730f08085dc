Placement and the detector's long paths
=======================================

The first placements of the complete RTL missed setup badly in the detector.
From the detailed placement of the RTL at commit 4bfcba7 (full mode, SS, 5%
derates, ideal clocks, placement parasitics):

.. code-block:: text

   detailed placement, mode full, SS, ideal clocks
   group                  check      wns_ps       tns_ps  failing endpoints
   core_clk               setup      -660.0    -152157.9      841     22565

Almost every failing endpoint was in ``u_detect``: the estimate accumulators
(-660 ps), the power sums (-636 ps), the CORDIC (396 endpoints, -566 ps) and
the burst state and burst information registers (-174 to -390 ps), with the
autocorrelator a little short (-46 ps). The worst path ran 300 ps of select
logic into a 33-bit add that ABC had mapped as a ripple of MAJx2 cells. A
detector-only synthesis with the flow's recipe showed ABC itself estimating
1,885 ps for a CORDIC stage of two chained 34-bit iterations, so the plan's
two iterations per cycle could not be met in this library at SS.

The fix (commit 9f4b2f6) was in the RTL: one CORDIC iteration per cycle at
full rate with every second register bypassed at half rate, the select
decisions of the accumulators taken from registers, configuration-derived
limits and compares registered a cycle ahead, the SRAM wrappers' input flops
kept apart, and parallel-prefix final adders in the carry-save trees. In a
detector-only synthesis the worst slack went from -756.7 ps to +181.5 ps.
The offset latency grew from 22.28 to 24.28 cycles, within 27.

After the change (flow of b370cc1; the synthesis read the RTL a few minutes
before its last edits were committed as 9f4b2f6, and run placement-9f4b2f6
in the table repeats it on the commit):

.. code-block:: text

   detailed placement, mode full, SS, ideal clocks
   group                  check      wns_ps       tns_ps  failing endpoints
   path delay             setup        73.8          0.0        0       538
   clk_fast               setup       204.2          0.0        0       280
   clk_fe                 setup        45.2          0.0        0      2506
   clk_slow               setup       282.0          0.0        0         2
   core_clk               setup         5.6          0.0        0     25297
   pclk                   setup      5127.7          0.0        0       380

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS core_clk, full, SS
     - -660.0 ps
     - +5.6 ps
   * - TNS core_clk, full, SS
     - -152,158 ps
     - 0
   * - WNS core_clk, half, SS
     - -588.8 ps
     - +53.0 ps
   * - Hold WNS core_clk, FF (no hold repair)
     - \-
     - -14.4 ps, 876 endpoints

The worst remaining setup paths are the capture rotator's odd sample
(+5.6 ps), the correlator lanes' product sums (+5.8 to +17.6 ps) and the
front-end index into the FIFO's frame tracking (+45 ps in half mode). Hold at
FF is not repaired yet: that comes with the clock tree. A remaining weakness
is in the synthesis script: ABC's ``dc2`` step folds Yosys's parallel-prefix
adders back into carry chains, so the RTL keeps some adder signals to stop
it, and small unrelated changes moved the detector's unit slack between
+109 and +194 ps.

The repeat on commit 9f4b2f6 itself (build folder of its own, same flow):

.. code-block:: text

   detailed placement, mode full, SS, ideal clocks
   core_clk               setup         4.7          0.0        0     25451
   place_detail, mode half, corner SS: core_clk setup 137.1, 0 failing
   place_detail, mode full, corner FF: core_clk hold -14.5, 870 failing (no hold repair yet)
