The first routed trial and its sign-off
======================================

The first pass to GDS ran the back-end stages of commit 754a87d on a
synthesis of an RTL older than the frozen one (before commits 9f4b2f6 and
1b5bbe7, with the CORDIC still at two iterations a cycle). It was routed and
streamed to GDS so that sign-off could be run whole once, and its findings
went into the flow and the constraints before the run on the frozen RTL.

Detailed routing left no router violation after 48 minutes on 8 threads
(94,375 cells, 13,260.5 um2 of cell area). The flow's ECO stopped in its first
round with ``EST-0104 inconsistent parasitics state``, because it added the
clock-port buffers after reading the extracted parasitics, so the final views
were written from the routed database without an ECO.

Sign-off
--------

``signoff run signoff/marsabit_sync.toml -j 8`` took 48.5 minutes and ended
``SIGNOFF FAIL``: eight checks passed (lock, size, design, bench, coverage,
exceptions, mutants, goals), twelve failed only because their pending rows
had nothing left to fail (gatesim, equiv, placement, macros, grid, routing,
antenna, power, drc, lvs, corners, parasitics), and these failed on their
own:

.. code-block:: text

   FAIL  constrained  16 inputs have no set_input_delay: scan_in[0], ... (full, half)
   FAIL  sdc          scan_in[0], ...: no set_driving_cell; scan_out[0], ...: no load_ff (full, half)
   OPEN  ir           drop/VDD: 4.8193 % (at most 3), 33.7 mV at u_autocorr.u_sums.u_macro
   OPEN  slack        setup/full/SS: -0.023271 ns, u_ingress.read_binary[0]_reg/QN to
                      u_autocorr.stage_beat[0][46]_reg/D; 36 of 28360 endpoints miss
                      hold/full/FF: -0.004718 ns, ... write_enable_q_reg/QN to ... u_macro/wen_in
                      hold/shift/SS: -0.07112 ns, fe_rst_n to u_ingress.u_sync_fe_reset.stage[0]_reg/D;
                      204 of 28373 endpoints miss
   OPEN  clocks       tree/full: clk_fast, clk_slow: drives 2 registers with no tree between
                      slew/full/TT: 95.786 ps (at most 60), u_autocorr.u_sums.write_data_q[33]_reg/CLK;
                      150 of 13729 pins over
   OPEN  electrical   slew/full/SS: 2771 pins over; worst u_capture.staged[1586]_reg/SE 0.8111 ns
                      port_buffers: 2 ports meet logic with no buffer or pad between: clk_fast, clk_slow
   OPEN  crossings    36631 crossings with no [[crossing]] entry
   OPEN  structure    15 latches, 2 constant outputs, 2 unread inputs not listed under [[allow]]
   OPEN  rtl          2735 of 13944 registers' next states differ from the RTL

The ``rtl`` miss is the older layout against the frozen RTL, as its 790
unpartnered RTL registers in the CORDIC and the correlator show. DRC passed
on the 80 windows drawn, and LVS passed with the macros as black boxes.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix (commit)
   * - IR drop 4.8% at the two-port macros, 1.4% at any cell
     - A two-port macro is 8.36 um wide and its M4 supply rails meet at most
       one of the core's M5 straps, which stand 10.8 um apart.
     - M5 straps every 2.16 um over each macro, joined to M4 and M6 (5efbfa4)
   * - Setup -23 ps at SS, hold -4.7 ps at FF, hold -71 ps in shift
     - The repair's 10 ps margins on placement parasitics. In shift every
       port and scan path sees the spread of the whole tree against the mean
       arrival that the port budgets use.
     - Margins of 35 ps setup, 25 ps hold in full and half, 90 ps hold in
       shift (db0ee6f)
   * - scan_en at 0.81 ns of slew
     - Case analysis holds scan_en constant in every mode, so repair_design
       left its net alone.
     - The repair lifts the case analysis on scan_en and scan_mode while it
       repairs (db0ee6f)
   * - clk_fast and clk_slow without a buffer
     - The mux gates and the mux's synchronizers hang on the pins.
     - A buffer beside each clock pin that meets logic (db0ee6f)
   * - 150 clock pins at 96 ps of slew at TT
     - The SRAM clock pins were hung on leaf nets of the register tree.
     - Each SRAM clock pin gets a buffer of its own fed from the leaf
       buffer's input (e087afe)
   * - Scan ports unconstrained in full and half
     - The functional SDC named no scan port.
     - Scan ports timed against core_clk in functional use, with a
       configuration entry for their budget (1fa41fe)
   * - Crossings and structures unlisted
     - No entries yet.
     - Crossing entries, ``related_clocks`` for clk_fast and clk_slow, and
       allowed structures (7a44162)

The fe_rst_n path into its core synchronizer also missed the 888.9 ps
crossing bound by 264 ps in the flow's own timing, because the 700 ps port
budget and the clk_fe latency leave it no room. It is now bounded by one
clk_fe period from the port (2760ae0).
