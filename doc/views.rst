Hand-off views
==============

Marsabit-SYNC goes to the chip top as a hard block, a square of 192.24 um
with its signal pins on M4 and M5 at the edges and its supplies on M7
straps. The top sees it through the views below, which ``make views``
writes into ``build/flow/views/`` from the flow's final database. The
figures below are those of release 2.0 (run release-42b9abb) unless they
name another run; the smoke tests of release 2.2 (run release-4bc665b)
and release 2.1 (run release-e7e91f0) follow release 2.0's below, and
earlier releases are rebuilt from their own commits (runs/releases.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``marsabit_sync.gds``
     - the layout, a copy of the flow's final GDS (SRAM macros as empty cells)
   * - ``marsabit_sync.lef``
     - abstract: outline, pins and obstructions
   * - ``marsabit_sync.v``
     - netlist for timing and simulation, without fill, tap and decap cells
   * - ``marsabit_sync_physical.v``
     - netlist with the fill, tap and decap cells and the supply connections
   * - ``marsabit_sync.spef``
     - extracted parasitics, one file for both corners
   * - ``marsabit_sync_full.sdc``, ``_half.sdc``, ``_shift.sdc``
     - standalone constraints of each mode for the netlist
   * - ``marsabit_sync_full_ss.lib``, ``_full_ff.lib``, ``_half_ss.lib``,
       ``_half_ff.lib``
     - timing models in Liberty

Building
--------

Each view is built by make from ``final.odb``, ``final.spef`` and
``final.gds`` of the chosen build folder, so a new run of the flow brings new views with it. The rules
are in ``flow/views.mk``, which also runs alone on a finished build folder::

  make -f flow/views.mk BUILD=build/flow THREADS=1 -j2 views views-check

The abstract and both netlists come from one OpenROAD session
(``flow/views_physical.tcl``), each SDC from one session a mode
(``flow/views_sdc.tcl``) and each timing model from one session a mode and
corner (``flow/views_model.tcl``).

Abstract
--------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Every layer that the block draws on (M1 to M7) is obstructed over the whole
outline, so the top can route over the block on M8 and M9 only. A detailed
abstract would leave the free tracks of M2 to M7 open, but a top route
through a block of 96,000 cells would have no margin against its wires, and
the file would be about twenty times larger.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``fe_*``, ``clk_fe`` (76)
   * - east
     - M4
     - ``rpt_*``, ``ofs_*`` (91)
   * - north
     - M5
     - ``core_rst_n``, ``clk_fast``, ``clk_slow``, ``scan_clk`` (4)
   * - south
     - M5
     - ``apb_*``, ``pclk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]`` (117)
   * - over the core
     - M7
     - ``VDD``, ``VSS``, nine straps each, 21.6 um apart

The PLL keep-out is the square from (144.288, 144.288) to (192.24, 192.24) um
at the northeast corner. It holds no cells and no block metal below M6. The
database has obstructions on M1 to M5 over it, and in the abstract it lies
inside the obstructions of M1 to M7 like the rest of the outline.

Timing models
-------------

The models are written by OpenSTA's ``write_timing_model`` in modes
``full`` and ``half`` at SS and FF. Mode ``shift`` has no model because the
tester drives the scan ports directly, and it is timed on the netlist with
its SDC.

Each model is written in a session of its own with exactly one corner
loaded. With two corners in one session the FF model gets the SS
clock-to-output, which hides hold misses at the top. The session reads the
mode's standalone SDC without its ``set_driving_cell`` lines, because the
timer would count the driving cell into every arc of the model.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc
     - SS
     - FF
   * - ``clk_fast`` to ``rpt_valid``, 1.44 fF load, later of rise and fall
     - 466.9 ps
     - 280.8 ps
   * - ``clk_fast`` insertion, ``max_clock_tree_path``, later of rise and
       fall
     - 366.2 ps
     - 226.1 ps

Every functional port is timed against ``clk_fe``, ``clk_fast`` or
``pclk``, and the modes differ only in ``core_clk`` and the constraints
that name it, so the ``full`` and ``half`` models have the same arcs. The
``write_timing_model`` command leaves out the registers behind the
generated clock ``core_clk``. The ``scan_in`` and ``scan_out`` pins have
no arc in these modes in any case, because ``scan_mode`` gates them. Note that ``apb_paddr[1:0]`` (unread),
``rpt_data[23:22]`` (constant) and ``scan_clk``, ``scan_en`` and
``scan_mode`` (held by case analysis) have no arcs either.

The clock pins carry their insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so the top must time the block with propagated
clocks. The models keep the block's on-chip variation (5% on cells and
nets, 10% on the SRAM macros, whose Liberty is typical only), so the top
should put no further cell derate on the model.

Parasitics
----------

The kit has one set of extraction rules (``rcx_patterns.rules``, a single
density model), which describes nominal interconnect. The flow extracts
once with it, and ``marsabit_sync.spef`` is read at SS and at FF alike.

Constraints
-----------

The project's constraints take their port budgets from the mean clock
arrival at the registers, through a procedure that the sign-off tool
supplies. The standalone SDC of each mode is written by ``write_sdc`` after
those constraints are read on the final database with propagated clocks,
both corners and the extracted parasitics. Each budget then names its
reference register with ``-reference_pin``, chosen as the register nearest
the mean arrival at SS and at FF. For example, the APB budgets of mode
``full`` count from ``u_regs.config_held[26]_reg/CLK``. The SDCs are in ps
and fF, like the kit's Liberty, and refer to nothing outside the netlist.

Smoke test
----------

``make views-check`` loads each view once as an integrator would. Any error
or warning fails it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it loads
   * - ``lef``
     - the abstract and the GDS in KLayout's Python module: outline, pin
       names (by GDS label), layers and boxes, each signal pin on one edge
       and its layer, and an obstruction over the outline on every metal
       the GDS draws on
   * - ``physical``
     - the kit's LEF, the abstract and the physical netlist in OpenROAD:
       the netlist links, holds logic and physical-only cells, and every
       port is a pin of the abstract
   * - ``lib``
     - each model alone in sta, in a wrapper that passes every port
       through, timed with propagated clocks
   * - ``full_ss``, ``half_ff``, ``shift_ff``
     - the kit's Liberty at that corner with the SRAM models, the netlist,
       the SPEF and the mode's SDC in sta: no loaded driver without
       parasitics, no reference to the sign-off tool, no warning while the
       SDC is read

The SPEF of runs release-34a1c06, release-62efc9f and release-3d762e4 leaves out 1,446
drivers, and every one of them drives a net without a load. In run routed-b715fab, where they were
sorted (1,433 then), these were the adder signals that the RTL keeps (1,318),
the dummy loads of the clock tree (107), four buffers from placement repair
whose loads later stages removed, two unused SRAM outputs and
``apb_paddr[1:0]``; the 1,446 were not sorted again. The check fails on any
driver without parasitics whose net has a load.

The netlist sessions also report the worst slack, which matches sign-off's
figures for the same layout. In release 2.0 (views of run release-42b9abb,
built by its ``make signoff``; sign-off gave +16.581 ps of setup in
``full`` at SS and +7.665 ps of hold in ``shift`` at FF, every item met),
every check of the smoke test passed (lef, physical, lib, full_ss,
half_ff, shift_ff), with 1,448 drivers without parasitics, none with a
load:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - Setup WNS
     - Hold WNS
     - Setup TNS
   * - ``full_ss``
     - 16.58 ps
     - 29.42 ps
     - 0
   * - ``half_ff``
     - 230.95 ps
     - 7.87 ps
     - 0
   * - ``shift_ff``
     - 4,526.21 ps
     - 7.67 ps
     - 0

The views of release 2.2 (run release-4bc665b, built by its ``make
signoff``, which gave SIGNOFF PASS) passed every check of the smoke test
(lef, physical, lib, full_ss, half_ff, shift_ff), with 1,403 drivers
without parasitics, none with a load, and 22.51, 235.19 and 4,493.03 ps of
setup and 28.49, 7.86 and 6.98 ps of hold in full_ss, half_ff and
shift_ff. Each timing model was written in a session with one corner
loaded.

The views of the release 2.1 candidate (run release-26960d6, not signed
off) passed every check of the smoke test too, with 1,460 drivers without
parasitics, none with a load, and 30.25, 223.14 and 4,534.31 ps of setup
and 27.32, 7.83 and 6.20 ps of hold in full_ss, half_ff and shift_ff.

The views of release 2.1 (run release-e7e91f0, built by its ``make
signoff``, which gave SIGNOFF PASS) passed every check of the smoke test
(lef, physical, lib, full_ss, half_ff, shift_ff), with 1,392 drivers
without parasitics, none with a load, and 33.31, 227.61 and 4,503.56 ps of
setup and 27.06, 7.76 and 7.45 ps of hold in full_ss, half_ff and
shift_ff.

Release 1.2 (views of run own-eco-d3cf1c2) gave 8.64, 226.59 and
4,511.85 ps of setup and 28.78, 8.06 and 7.21 ps of hold. The views of the
ECO's layout were built with ``make -f flow/views.mk
BUILD=build/eco/flow THREADS=2 views views-check``, and every check of
the smoke test passed (lef, physical, lib, full_ss, half_ff, shift_ff),
with the same 1,446 drivers without parasitics, none with a load. The
frozen layout's views (release 1.1, run release-3d762e4) gave 8.71, 226.81
and 4,512.16 ps of setup and 28.78, 8.06 and 7.17 ps of hold.

The release 1.1 figures come from the views of run release-3d762e4, built by its
``make views``, which passed every check of ``make views-check`` (lef,
physical, lib, full_ss, half_ff, shift_ff), as the views of runs
release-34a1c06 and release-62efc9f did. In run release-5a83d03 the same
smoke test failed full_ss, half_ff and shift_ff on the two nets that its
swap stage had left without wires (``2 loaded drivers without parasitics``). The arcs in the table above were read from the models
of release-34a1c06 and were not read again from the later run's.
