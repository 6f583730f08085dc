First whole sign-off of the frozen RTL (run routed-b715fab)
===========================================================

The frozen RTL (1b5bbe7) went through the flow of commit b715fab from
synthesis to GDS in a build folder of its own, with the ECO after routing left
out (``ECO_MODES`` empty, the default since 767c869). Then the two halves of
``make signoff`` ran side by side: ``make signoff-run SIGNOFF_ARGS=--record``
(``signoff run -j 8``, 50.5 minutes) and ``make own-checks``. The run wrote
runs/signoff.csv, which the signoff command generates with ``--record``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 89,107 cells, 82,090 without buffers
   * - Floorplan
     - die 192.24 um square, core 187.92 um, macros with their own M5 straps
   * - Repair after the tree (placement parasitics)
     - setup -131.3 ps at SS in full on 2 endpoints (scan_in into SI), hold
       met in every mode with 10 ps (shift input ports 70 ps, SRAM pins 35 ps)
   * - Global route
     - no overflow on any layer, 18.9% of the resources used
   * - Detailed route
     - 0 router violations, 669 mm of wire at global route
   * - Final
     - 96,452 cells, 13,409.1 um2 of cells, 53.3% utilization over the core
       less the keep-out

Sign-off
--------

.. code-block:: text

   PASS  size, design, structure, bench, placement, grid, coverage, equiv, lvs,
         power, ir, macros, parasitics, corners, gatesim, rtl, drc, mutants,
         exceptions, constrained, clocks, sdc, routing, goals, lock
   FAIL  crossings    1 crossings with no [[crossing]] entry: u_ingress.seen[61]_reg (clk_fe)
                      to scan_out[0] (clk_fast)
   FAIL  electrical   slew/full/SS: 2756 pins over; worst
                      u_capture.g_chain[0].u_memory.write_data_q[63]_reg/SE 0.642 ns (at most 0.32)
   OPEN  slack        setup/full/SS: -0.10387 ns, scan_in[0] to u_ingress.entry[11][35]_reg/SI;
                      2 of 28530 endpoints miss
                      hold/full/FF: -0.004045 ns, u_xcorr.g_lane[0].u_lane.sum_imag[12]_reg/QN to
                      u_xcorr.chain[30]_reg/D; 9 of 28506 endpoints miss
                      hold/shift/FF: -0.013112 ns, u_regs.core_running_reg/QN to
                      u_regs.u_sync_core_running.stage[0]_reg/D; 18 of 28527 endpoints miss
   SIGNOFF FAIL marsabit_sync (not signed off): 25 passed; failed: crossings, electrical;
   open: slack

The static drop is now 1.84% on VDD and 2.00% on VSS (4.82% in the routed
trial before the macro straps). DRC found no violation on the 80 windows that
the deck drew, besides 20,096 markers of the 15 rules that stock blocks break
too. LVS traced every net (ASAP7 has no LVS deck; the macros are black boxes).
The mutant draws caught 28 of 30 and 20 of 20, and coverage is 99.8% of lines
and 99.7% of branches. The clock checks pass in every mode after the SRAM
clock buffers and the clock-port buffers, and the port budgets (rpt\_, ofs\_)
pass at SS and FF.

The crossings miss is the functional use of scan_out: chain 0 of this
placement ends on a clk_fe flop, and scan_out is now timed against core_clk.
The configuration lists it (scheme other, commit after this run), and
``signoff run --only crossings`` on the same layout then passes (12 of 12
items, the new entry listed and not verified, as scheme other is). The
electrical miss is the scan-enable tree: the repair lifts the case analysis
on scan_en, but with placement parasitics repair_design saw only 11 slew
misses in the whole design. The two setup misses are the functional budget of
scan_in (0.4 ns against core_clk) on the two chain heads in the clk_fe
domain, whose SI paths carry the hold buffers of mode shift.

Own checks
----------

.. code-block:: text

   PASS xcheck: control outputs known after reset
   FAIL clock_report full SS: core_clk insertion 359.6 ps over the specification's 350 ps;
        clk_fast insertion 371.2 ps over the specification's 350 ps; pclk insertion 393.8 ps
   PASS clock_report full FF: insertion within 350.0 ps and skew within 80.0 ps in every domain
   PASS port_skew full SS: port flops within 35.5 ps of the core mean (at most 80 ps)
   PASS port_skew full FF: port flops within 18.9 ps of the core mean (at most 80 ps)
   PASS cell_mix: SLVT share 1.5% within 25%, utilization 53.3%
   PASS switch-sim rtl: eight switches, no core_clk phase under 444 ps, no beat lost
   FAIL switch-sim netlist: narrowest low 439.62 ps at SS, 443.23 ps at FF
   PASS scan-shift: every chain of final shifts its marker through at SS and FF

Skew within core_clk is 51.2 ps at SS and 39.8 ps at FF. The netlist switch
simulation lost no beat (828 and 829 beats, each counted by ``BEATS``), and
every one of its errors is a narrow low phase of clk_fast at the mux output.

Not run
-------

The ECO after routing, and with it any repair on extracted parasitics. The
DRC deck ran on 80 of 400 windows, as sign-off draws them.
