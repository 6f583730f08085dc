Closure of run routed-b715fab's misses
======================================

The first whole sign-off of the frozen RTL (run routed-b715fab) failed
crossings and electrical and left slack open, and the own checks
clock-report and switch-sim-netlist failed. Each class was traced to its
cause and fixed there. Two runs carry the figures: run closure-ffb72ab, a
development run of the netlist changes through routing with the earlier
clock tree and without the ECO, and run release-67ead8c, one
``make signoff`` of a clean checkout of commit 67ead8c, which the README's
table comes from. Two earlier clean-checkout runs did not reach sign-off:
release-f4642a0 ended with the session that started it, in the repair, and
release-61ee839 stopped in the ECO's routing (see Trunk rule below).

Netlist changes
---------------

The functional scan port budget was the project's own (0.4 ns against
``core_clk``), and the hold buffers of mode shift on the two ``clk_fe`` chain
heads took their paths 103.9 ps past it. The scan ports carry nothing in
functional use, so each ``scan_in`` and ``scan_out`` now passes an AND gate
with ``scan_mode`` where the chains are stitched, and the case analysis of
``scan_mode`` leaves them no path. The functional budgets and the crossing
entry from every flop to ``scan_out`` were dropped. Each ``scan_in`` keeps
its input buffer ahead of the gate: without it sign-off's electrical check
found ``scan_in[14]`` meeting logic directly in run closure-ffb72ab.

The CORDIC's case analysis named ``u_regs.cfg[122]_reg``. The rate bit now
has its own wrapper, and the constraints name
``u_regs.u_rate_bit.data_out_reg/QN``. Synthesis gives 89,126 cells, six
more than with the bit inside the configuration register.

High-fanout constant nets
-------------------------

``scan_en`` fed 13,799 pins, and case analysis hid the net from the repair,
which saw placement parasitics only. Run routed-b715fab's electrical check
read:

.. code-block:: text

   fail slew/full/SS: 2756 pins over; worst u_capture.g_chain[0].u_memory.write_data_q[63]_reg/SE 0.642 ns (at most 0.32)

Before the clock tree the flow now buffers every constant net of wide fanout
by location (1,171 buffers on ``scan_en``, 3 on ``scan_mode``; the rate bit
has 3 loads and needs none). On run closure-ffb72ab sign-off found no slew
miss in any mode or corner. It found one driver 23.68 fF against its FF limit
of 23.04 fF, which the design repair at SS had not seen, so that repair now
loads both corners with a 10% load margin.

The first netlist of run closure-ffb72ab could not be read by sign-off's
crossings check, because the trees' buffers and nets shared names, which
Yosys refuses. The nets now carry a suffix, and the final views stop on any
such clash (1,174 on that database).

Trunk rule
----------

Run release-61ee839 was the first to route the trunk and H-tree of
runs/clock_tree.rst. Its non-default rule doubled width and spacing on every
layer, and the detailed router left 9 markers from iteration 20 on, all
``Rect Only`` on M5 and all on ``clock_htree_net``:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clock_htree_net
           bbox = (53.0880, 62.2880) - (53.1120, 62.3150) on Layer M5

They stand in three places, where the wide wire meets the vias down to the
tap and gate buffer pins. M2 to M7 are all RECTONLY in the kit's technology
LEF, and the wide wire's via landing is not a rectangle there. The trunk, a
two-pin net, had none. The rule now keeps double spacing on every layer and
doubles the width on M6 and M7 only, so that the wires at the pins have the
minimum width. That run's ECO read setup at -13.6 ps on 3 endpoints in full
on the extracted parasitics (the global route estimate had read -31.9 ps on
12, on paths from lane 0's tap register into the products of lanes 3 and
4), hold -5.8 ps on 3 endpoints in half and -37.4 ps in shift, and repaired
all of them on its estimates before routing.

Release run
-----------

Run release-34a1c06 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 34a1c06, with an empty build folder and 8 threads. The
flow took 2 hours to GDS (place_global 846 s, route_detail 2,239 s, the ECO's
routing 2,274 s), and ``signoff run -j 8`` ran beside the views and the own
checks. It wrote runs/signoff.csv, which the signoff command generates with
``--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 89,126 cells, 82,107 without buffers, 13,791 flops, 9 macros
   * - Repair after the tree (placement parasitics)
     - setup +35.1 ps at SS in full, +37.8 ps in half; hold met with 10 ps
       in every mode
   * - Global route
     - no overflow; setup -34.7 ps on 13 endpoints on the routed estimate
   * - Detailed route
     - 0 router violations
   * - ECO (extracted before, estimates after)
     - shift hold -28.5 ps on 177 endpoints to +8.0 ps; half met; full
       setup -18.7 ps on 7 endpoints to +11.9 ps
   * - ECO routing, every signal net again
     - 0 router violations; full setup -13.0 ps on 7 endpoints extracted,
       hold +6.7 ps
   * - Final
     - 97,492 cells, 13,480.4 um2 of cells, 53.5% utilization over the core
       less the keep-out

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench, coverage, lvs, equiv, grid,
         power, crossings, parasitics, corners, ir, macros, gatesim, exceptions,
         constrained, routing, drc, rtl, mutants, goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults,
         record (16 figures were written to runs/signoff.csv, not compared)
   FAIL  clocks       24 of 27 items passed
         fail slew/full/TT: 61.482 ps (at most 60), scan_lockup_15_2/CLK; 6 of 13806 pins over
         (and alike in half and shift)
   FAIL  sdc          31 of 33 items passed
         fail driver/full: scan_in[0], scan_in[10], scan_in[11] and 13 more: driven by
         BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver (and alike in half)
   OPEN  electrical   10 of 19 items passed
         fail slew/full/SS: 49 pins over; worst _152774_/A2 0.3736 ns (at most 0.32)
         (and alike at TT and FF and in half and shift; FF 0.3927 ns)
   OPEN  slack        53 of 54 items passed
         fail setup/full/SS: -0.013034 ns (at least 0),
         u_xcorr.g_lane[0].u_lane.tap_q[1]_reg/QN to u_xcorr.g_lane[3].u_lane.product_qq[10]_reg/D;
         7 of 28514 endpoints miss, by 0.03295 ns in all
   SIGNOFF FAIL marsabit_sync (not signed off): 24 passed; failed: clocks, sdc; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two checks on the pending list were open under the rows of run
routed-b715fab, whose reasons no longer described the misses; the rows now
give this run's figures. Worst slack by mode and corner, in ps: setup
-13.0 (full SS), +29.0 (half SS), +217.3 (full and half FF); hold +29.4
(full and half SS), +6.7 (full and half FF), +28.2 (shift SS), +3.9
(shift FF). The static drop is 1.84% on VDD and 2.00% on VSS, power
73.5 mW, DRC found no violation on the 80 windows drawn (19,778 markers in
the 15 rules that stock blocks break too), and LVS passes with the macros as
black boxes. Mutants: 28 of 30 and 20 of 20 caught; coverage 99.8% of
lines and 99.7% of branches.

The sdc miss came from the closure's own change: the functional scan port
entries were dropped from the configuration, but the constraints still give
``scan_in`` the tester's driver in full and half. The configuration now
has a driver-only ``scan_in*`` entry for those modes (no budget), and
``signoff run --only sdc`` on this run's database passes (33 of 33 items,
run sdc-only-34a1c06).
The clock slew miss, by 1.5 ps at TT, is on one leaf net of the port clock
tree, ``clknet_3_5__leaf_port_clk``: its BUFx12 at (169.0, 127.4) um drives
three report flops on the east edge and, about 90 um away at the north edge,
the reset capture flops (``u_resets``) and ``scan_lockup_15_2``. The tree
builder's clustering (40 um diameter) put the two groups on one leaf; a fix
was not tried in this session.


Own checks
~~~~~~~~~~

As ``make signoff`` ran them, in short:

.. code-block:: text

   FAIL xcheck: Icarus cannot build the RTL (rtl/register_file.sv:330: a hierarchical
        reference (CONFIG_RESET.half) is not allowed in a constant expression)
   PASS clock_report full SS, full FF, half SS, half FF
   FAIL clock_report shift SS: scan_clk insertion 386.5 ps over the specification's 350 ps;
        scan_clk skew 153.6 ps over the specification's 80 ps
   FAIL clock_report shift FF: scan_clk skew 94.5 ps over the specification's 80 ps
   PASS port_skew full SS: port flops within 22.9 ps of the core mean (at most 80 ps)
   PASS port_skew full FF: port flops within 10.6 ps of the core mean (at most 80 ps)
   PASS cell_mix: SLVT share 1.2% within 25%, utilization 53.5%
   PASS switch-sim rtl: eight switches, no core_clk phase under 444 ps, no beat lost
   FAIL switch-sim netlist: narrowest low 439.73 ps at SS, 443.34 ps at FF
        (439.746 and 443.356 ps with the routed SDF on the clock path)
   FAIL scan-shift: chains not stitched in final (0 chain loads on scan_in[0])
   views: make views and views-check pass (lef, physical, lib, full_ss, half_ff, shift_ff)

Two of these failures were faults of the checks, not of the design. Icarus
refuses the rate bit's parameter ``CONFIG_RESET.half``, and the xcheck bench
had not been built since the wrapper came in; it now builds an Icarus copy
of the register file that names the bit by its position, with a guard that
fails if ``half`` is no longer the second field. The chain trace stopped at
the AND gates that the stitching now puts after each ``scan_in``; it now
passes them. With both mended (commit e63ab3b), on the run's database and
RTL:

.. code-block:: text

   PASS xcheck: control outputs known after reset (9,537 samples, 0 unknown)
   PASS scan-shift: every chain of final shifts its marker through at SS and FF
        (16 chains of 861 or 862 flops, 15 lockup latches)

Clock insertion and skew after routing, nominal arrivals from the final
SPEF (make clock-report, port-skew), in ps:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion SS
     - Insertion FF
     - Skew SS
     - Skew FF
   * - core_clk, full
     - 320.5
     - 216.5
     - 47.8
     - 31.1
   * - core_clk, half
     - 323.6
     - 218.7
     - 47.8
     - 31.1
   * - clk_fast
     - 337.9
     - 225.2
     - 21.5
     - 20.0
   * - clk_fe
     - 201.3
     - 128.3
     - 9.0
     - 8.9
   * - pclk
     - 143.4
     - 89.9
     - 3.1
     - 3.4
   * - scan_clk, shift
     - 386.5
     - 246.0
     - 153.6
     - 94.5

Port flops against the core mean, full mode, by port path (worst, in ps):

.. list-table::
   :header-rows: 1

   * - Port path
     - Port flops
     - Core flops
     - SS
     - FF
   * - report handshake
     - 2
     - 1
     - +17.0
     - +5.0
   * - report data
     - 62
     - 63
     - +27.3
     - +13.7
   * - offset handshake
     - 2
     - 1
     - +24.5
     - +11.1
   * - offset word
     - 24
     - 21
     - +27.1
     - +13.4
   * - acknowledge to core
     - 1
     - 64
     - +18.9
     - +6.8

Mode switch on the routed netlist with delays (make switch-sim-netlist), two
switches under traffic at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Narrowest high
     - Narrowest low
     - Narrowest low, routed SDF
     - Beats sent and counted
   * - SS
     - 449.16 ps
     - 439.73 ps
     - 439.746 ps
     - 829 and 829
   * - FF
     - 445.56 ps
     - 443.34 ps
     - 443.356 ps
     - 829 and 829

The RTL run (eight switches) gave 444.45 ps for both phases and 2,739 beats
sent and counted.

What is left
~~~~~~~~~~~~

* Setup in full at SS, -13.0 ps on 7 endpoints, from lane 0's tap register
  into the product registers of lanes 3 and 4. The ECO repaired them on its
  estimates to +11.9 ps, and the routing session then routed every signal
  net again, clock nets included. How much of the 25 ps the clock nets'
  new routes account for and how much the placement estimates of the
  repaired nets do was not measured.
* Slew on two wide data nets of the correlator, up to 374 ps at SS and
  393 ps at FF on 49 pins (``net5188``, a placement buffer BUFx6f driving 58
  loads spread over 74 um, and one other). The design repair before the
  tree passed them on placement parasitics, and the ECO repairs only timing.
* scan_clk in mode shift: 386.5 ps of insertion and 153.6 ps of skew at SS.
  The shift alignment added one buffer each at the fe and APB scan inputs
  (means 370.3 and 316.2 ps against the core's 390.0 ps, placement
  estimates), so the trees still spread in shift. Shift timing passes.
* The mux's low phase (findings L5 and S4), as before.

Release run of 62efc9f
----------------------

Run release-62efc9f is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 62efc9f (empty build folder, 8 threads), with the ECO
that keeps the clock nets' wires, the split port leaf and the new scan_clk
feed (runs/clock_tree.rst). The flow took 2 h 5 min to GDS and sign-off 26
minutes:

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 893 s
         fail setup/full/SS: -0.000681 ns (at least 0), u_xcorr.g_lane[0].u_lane.tap_q[1]_reg/QN
              to u_xcorr.g_lane[3].u_lane.product_qq[10]_reg/D; 1 of 28514 endpoints miss
   FAIL  clocks       27 of 28 items passed, 1335 s
         fail pending/*: nothing fails under the pending row marsabit_sync:clocks: remove the row
   SIGNOFF FAIL marsabit_sync (not signed off): 26 passed; failed: slack, clocks

Every real item of the clocks check passed: the clock-pin slew at TT is
46.75 ps at worst (``u_autocorr.read_beat[31]_reg/CLK``), and the port
registers of ``clk_fast`` sit within 11.6 ps of their mean at SS. Electrical
passed 19 of 19 items and sdc 33 of 33. Hold is met in every mode and corner,
+7.2 ps at worst (shift, FF).

The ECO's own lines (flow/eco.tcl, reports/eco.txt):

.. code-block:: text

                                setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
   shift before                    4395.4         0.0      0      -6.1       -57.0     19
   shift after, estimates          4395.4         0.0      0       8.1         0.0      0
   full before                      -10.1       -10.4      2       8.1         0.0      0
   full after, estimates             32.3         0.0      0       8.1         0.0      0
   route: 95119 wires removed, the signal nets but the clock nets routed again on their global routes
   full after, extracted             -0.7        -0.7      1       8.1         0.0      0

The reroute cost 33 ps of worst setup slack against the estimates, where the
same ECO on the database of release-34a1c06 lost 7.5 ps. Another ECO
round with its own reroute could move it again by as much, so the last miss
is mended without new wires: commit e5df368 adds a stage after the ECO that
swaps cells to a faster flavor of the same footprint, timed on the ECO's
extraction. On this run's eco.odb (run swap-62efc9f) it changed one cell and
left hold where it was:

.. code-block:: text

                                setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
   full before                       -0.7        -0.7      1       8.1         0.0      0
   full after                         8.7         0.0      0       8.1         0.0      0
     place4039 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   half before                       19.7         0.0      0       8.1         0.0      0
   shift before                    4396.1         0.0      0       7.2         0.0      0

Own checks and views
~~~~~~~~~~~~~~~~~~~~

xcheck, clock-report, port-skew, cell-mix, switch-sim-rtl and scan-shift
passed, switch-sim-netlist failed on the mux's low phase, and make views and
views-check passed. Clock insertion and skew from clock-report (nominal
arrivals, final SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - Domain
     - release-34a1c06, SS / FF
     - release-62efc9f, SS / FF
   * - core_clk insertion, full
     - 320.5 / 216.5
     - 321.1 / 217.0
   * - core_clk skew, full
     - 47.8 / 31.1
     - 48.4 / 31.6
   * - clk_fast insertion, full
     - 337.9 / 225.2
     - 330.3 / 217.0
   * - clk_fe insertion, full
     - 201.3 / 128.3
     - 202.6 / 129.1
   * - pclk insertion, full
     - 143.4 / 89.9
     - 144.9 / 91.3
   * - scan_clk insertion, shift
     - 386.5 / 246.0
     - 340.3 / 224.8
   * - scan_clk skew, shift
     - 153.6 / 94.5
     - 61.8 / 33.3
   * - Port flops against the core mean, full
     - 22.9 / 10.6
     - 24.8 / 11.8

Rate switches on this run's RTL and routed netlist: make switch-sim-rtl and
switch-sim-netlist in the release run (two switches a corner on the
netlist, eight on RTL), and make switch-words-rtl (case resume) and
switch-words-netlist (case round_trip, one switch each way before a weak
burst) from commit d2f11ed on the same RTL and database after it (run
words-62efc9f):

.. list-table::
   :header-rows: 1

   * - View
     - Narrowest high / low at the mux
     - Low with the routed SDF
     - Beats sent and counted
     - Words against the model
   * - RTL
     - 444.45 / 444.45 ps
     - \-
     - 2,739 and 2,739
     - 2 of 2 and the counters (resume)
   * - Netlist, SS
     - 449.13 / 439.77 ps
     - 439.766 ps
     - 829 and 829
     - 2 of 2 and the counters (round_trip)
   * - Netlist, FF
     - 445.52 / 443.38 ps
     - 443.398 ps
     - 829 and 829
     - 2 of 2 and the counters (round_trip)

.. code-block:: text

   SS: round_trip: offset 0 0x009165 at 7926.8 ns, 19.7 ns after beat 2175
   SS: round_trip: report 0 0x01000100000ff00e at 21526.9 ns, 3719.9 ns after beat 8511
   SS: round_trip: 2 words expected, 2 seen, 0 mismatches, 2 rate switches, 24.0 us simulated
   PASS switch-words netlist round_trip: final at SS and FF, every report and offset word
        and the counters as in tests/cases/round_trip.expect (SS 2940 s, FF 2914 s)

The words bench was seen to fail on a copy of resume.expect with the report
word changed (``report 0 is 0x01000100000b7003, expected
0x01000100000b7013``, exit 1).

Figures: 96,712 cells, 13,424.3 um2 of cells, 511,574 um of wire, 73.4 mW,
static drop 1.84% on VDD and 2.00% on VSS, DRC 0 on the 80 windows drawn
(19,602 markers in the stock-block rules), 89,117 synthesized cells as
sign-off counts them, 53.3% utilization and 1.2% SLVT cells (cell-mix).

What is left
~~~~~~~~~~~~

* The setup miss of -0.681 ps, mended by the swap stage on this run's
  database; the clean-checkout runs with the stage follow below.
* The mux's low phase (findings L5 and S4), as before.

Release run of 5a83d03: the swap stage opened two nets
------------------------------------------------------

Run release-5a83d03 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 5a83d03 (empty build folder, 8 threads), the first with
the swap stage. A clean-checkout run of b1541c4 had been started in an
earlier session and was ended with it; no figure of it exists. Every stage
up to the ECO repeated release-62efc9f exactly, and the swap stage's report
was that of run swap-62efc9f to the digit. Sign-off failed three checks on
the same two nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 285 s
   FAIL  parasitics   0 of 3 items passed, 524 s
   FAIL  routing      4 of 5 items passed, 1268 s
         fail opens: 2 of 97325 signal nets open: _077823_ (place4040/A on M1 at 147.339 66.015 um
              does not reach place4038/A), net4039 (_138124_/B1 on M1 at 160.893 49.833 um does not
              reach _137193_/B1)
   SIGNOFF FAIL marsabit_sync (not signed off): 25 passed; failed: routing, lvs, parasitics

The two nets are the input and output of ``place4039``, the one buffer that
the stage took from L to SL. The two LEF macros have the same pins and
obstructions (they differ only in their threshold-implant layers), and in a
session that only reads eco.odb and calls ``swapMaster``, both nets keep
their wires (255 and 1,199 wire items). In swap.odb both nets had no wire at
all: ending the incremental global route around ``repair_timing`` drops the
detailed wires of the nets on a changed cell, for a detailed route that this
stage never runs. The views' smoke test found the same two nets (``2 loaded
drivers without parasitics: _137089_/Y place4039/Y``), and slack passed only
because those nets had no parasitics. The own checks of that run were
stopped during switch-words-netlist; those that had ended passed but for
switch-sim-netlist, as before.

Commits 23971df and 3d762e4 split the stage into two sessions a mode: the
first decides the swaps as before and writes only their list
(reports/swap_MODE.list); the second reads the database alone, applies the
list with ``swapMaster`` and fails if any net on a swapped cell has another
wire count afterwards. On the build of release-5a83d03, make redid the swap
stage and everything after it from its content stamps, and
``make signoff-run`` judged the result (run swapfix-3d762e4):

.. code-block:: text

   swapped place4039 to BUFx10_ASAP7_75t_SL, 2 nets keep their wires
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  slack        54 of 54 items passed, 661 s
   PASS  routing      5 of 5 items passed
   SIGNOFF PASS marsabit_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst setup is +8.709 ps (setup/full/SS, the same correlator path, as the
stage's own +8.7 ps on the ECO's extraction), worst hold +7.172 ps (shift,
FF). That run reused a build folder, so it is not the release record; the
clean-checkout run of 3d762e4 follows.

Release run of 3d762e4: SIGNOFF PASS
------------------------------------

Run release-3d762e4 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 3d762e4 (empty build folder, 8 threads); its first half
hour ran beside the sign-off of run swapfix-3d762e4. Every stage to the
ECO repeated release-5a83d03 exactly; the swap stage took the same buffer
from L to SL and applied it with its wires kept:

.. code-block:: text

                                setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
   full before                       -0.7        -0.7      1       8.1         0.0      0
   full after                         8.7         0.0      0       8.1         0.0      0
     place4039 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   half before                       19.7         0.0      0       8.1         0.0      0
   shift before                    4396.1         0.0      0       7.2         0.0      0

Sign-off:

.. code-block:: text

   PASS  slack        54 of 54 items passed
         setup/full/SS 0.008709 ns, u_xcorr.g_lane[0].u_lane.tap_q[1]_reg/QN to
              u_xcorr.g_lane[3].u_lane.product_qq[10]_reg/D
         setup/half/SS 0.039154 ns; hold/full/FF 0.008056 ns; hold/shift/FF 0.007172 ns
   PASS  routing      5 of 5 items passed, 1318 s
   PASS  clocks       27 of 27 items passed (clock-pin slew at TT 46.75 ps)
   PASS  ir           2 of 2 items passed (1.8387% VDD, 2.0041% VSS)
   PASS  drc          3 of 3 items passed (80 of 400 windows; 19,602 markers in stock-block rules)
   SIGNOFF PASS marsabit_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is that run's ``--record`` output. The own checks xcheck,
clock-report, port-skew, cell-mix, switch-sim-rtl and switch-words-rtl
passed, with the figures of release-62efc9f to the digit (core_clk 321.1 ps
at SS and 217.0 ps at FF with 48.4 and 31.6 ps of skew, scan_clk in shift
340.3 and 224.8 ps, port flops within 24.8 and 11.8 ps of the core mean,
SLVT 1.2%, utilization 53.3%). switch-sim-netlist failed as before: low
phase 439.77 ps at SS and 443.38 ps at FF (439.766 and 443.398 ps with the
routed SDF). make views and views-check passed every check (full_ss setup
+8.71 ps, hold +28.78 ps). switch-words-netlist (round_trip: offset
0x009165 and report 0x01000100000ff00e with every counter as the model's,
at SS in 3,046 s and at FF in 3,011 s), scan-shift (16 chains of 861 or 862
flops, 15 lockup latches, at SS and FF) and mutant-proof passed. The own
checks' last line was ``own checks failed: switch-sim-netlist``, so make
signoff ended with exit status 1 after the SIGNOFF PASS line.

What is left
~~~~~~~~~~~~

* The mux's low phase (findings L5 and S4), the one row of signoff/pending,
  after three matched designs (runs/mux_duty.rst).
