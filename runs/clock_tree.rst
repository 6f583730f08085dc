Clock trunk and H-tree (run cts-2e7f7e9)
=========================================

The core clock leaves the mux stage beside ``clk_fast`` on the north edge
through its root buffer, ``clock_root_core``, and runs on one trunk net to a
BUFx24 at the mean of the core's sinks (99.8, 108.0 um). From there one
H-shaped net feeds four tap buffers, one in each quadrant, at 44.2 um east or
west and 45.6 um north or south of the centre (the mean distance of the sinks
from it). Every core register goes to the tap of its quadrant (1,854 to 3,684
sinks), and the tree builder makes the tree below each tap. The trunk and the
H-tree carry a non-default rule (``create_ndr``, ``assign_ndr``) of double
spacing on every layer and, since commit 67ead8c, double width on M6 and M7
only (runs/closure.rst, Trunk rule: double width on M5 left Rect Only markers
at the tap pins). The twelve lane clock gates sit beside the taps of their
quadrants, on a buffer of their own fed from the H-tree, and each gated net is
listed to the tree builder with the tap nets and the port, fe and APB roots.
After the trees are built, the quadrants are balanced against each other,
then the port branch and the gated lanes against the core's mean, by chains of
BUFx4 at their roots. The SRAM clock pins are hung on the register tree as
before.

Cause
-----

The run of commit b715fab (routed-b715fab) had the tree builder's own tree
below the mux, and its clk_fe and pclk branches were delayed to the core's
mean (7 and 12 buffers) so that the muxes would line up in mode shift. The
core reached 359.6 ps at SS after routing, and the delay chains took pclk to
393.8 ps. In mode shift those chains were not enough on their own: the flow's
scan-clock balance still added 14 and 11 buffers at the fe and APB scan
inputs, because scan_clk reaches the core mux only after crossing the die.

The first trunk tried here had a second H level (arm buffers east and west)
and left the lane gates on the tap nets. On a tap net the tree builder put the
gates on a tree of their own and added a root buffer ahead of the registers'
tree, and each tap buffer drove nothing but the tree builder's first buffer.
That came to 371 ps at the latest core sink (placement parasitics, derated).
One H level, the BUFx24 at the centre and the gates on buffers of their own
took it to 337 ps.

Mode shift
----------

The scan chains already carry a lockup latch at each of their 15 crossings
between trees, so chain hold does not need the trees aligned. What does need
it in shift are the input and output ports, which are timed from the mean
arrival of scan_clk at the registers, and the core's register-to-SRAM paths.
With fe and APB left early (168 and 126 ps against the core's 567 ps mean in
shift, derated), port paths at the far end of that spread would miss hold by
up to the gap. The trees are therefore aligned in shift only, at the scan
inputs of the fe and APB muxes (18 and 20 buffers, 544 and 542 ps against
565 ps), which costs the functional clocks nothing. Hold repair in shift then met hold (+5.7 ps at FF
with SS loaded too, from -343.2 ps before the step).

scan_clk enters on the south edge and reaches the core mux on the north edge
through a chain of BUFx4 repeaters 40 um apart, so it arrives at the registers
about 270 ps after core_clk does from its own pin (578.9 against 311.2 ps
mean at SS). Its insertion cannot meet 350 ps with this pin placement (597.9
ps at SS, 383.7 ps at FF). A scan_clk pin beside ``clk_fast`` on the north
edge would remove most of it, but that changes the floorplan.

Results
-------

Insertion is the latest sink and skew the spread of nominal rise arrivals at
the registers and SRAM clock pins, in ps, full mode, as scripts/clock_report.tcl
takes them. At the repair stage the parasitics are estimated from placement,
once with the platform's clock wire value (51 ohm/um, as the check reads a
database without SPEF) and once with the flow's M5 model.

.. list-table::
   :header-rows: 1

   * - Domain
     - Routed, b715fab, SS
     - Stock, repair, 51 ohm/um, SS / FF
     - Stock, repair, M5, SS / FF
     - Trunk, repair, 51 ohm/um, SS / FF
     - Trunk, repair, M5, SS / FF
   * - core_clk insertion
     - 359.6
     - 451.8 / 335.2
     - 373.7 / 254.5
     - 393.4 / 304.7
     - 322.8 / 223.0
   * - core_clk skew
     - 51.2
     - 69.8 / 68.2
     - 43.4 / 33.9
     - 72.0 / 84.2
     - 25.2 / 29.3
   * - clk_fast insertion (port flops)
     - 371.2
     - 417.0 / 282.6
     - 395.9 / 258.9
     - 352.3 / 241.5
     - 331.1 / 217.8
   * - clk_fast skew
     - not recorded
     - 14.6 / 14.4
     - 17.3 / 14.2
     - 14.6 / 14.4
     - 17.2 / 14.2
   * - clk_fe insertion
     - under 350
     - 369.8 / 240.4
     - 365.7 / 234.3
     - 223.9 / 147.2
     - 219.8 / 141.2
   * - clk_fe skew
     - not recorded
     - 7.1 / 7.8
     - 3.4 / 3.8
     - 7.2 / 7.8
     - 3.4 / 3.8
   * - pclk insertion
     - 393.8
     - 395.7 / 251.9
     - 394.3 / 249.5
     - 142.9 / 90.7
     - 141.3 / 88.2
   * - pclk skew
     - not recorded
     - 3.8 / 3.8
     - 1.8 / 1.9
     - 3.8 / 3.8
     - 1.8 / 1.9
   * - scan_clk insertion (shift)
     - not recorded
     - not run
     - 666.3 / not run
     - not run
     - 597.9 / 383.7
   * - scan_clk skew (shift)
     - not recorded
     - not run
     - 45.6 / not run
     - not run
     - 39.7 / 34.8

In mode shift, 443 lane registers behind the clock gates have no rising
arrival in OpenSTA (the gates' SE is held at 1) and are left out of the
scan_clk rows, in both trees. The core_clk rows count the SRAM clock pins, as
the check does.

With the 51 ohm/um value, the latest core sinks are in the gated lanes
(``u_xcorr.g_lane[0]`` at SS, ``g_lane[8]`` at FF, 84.2 ps of skew at FF in
full and half). Under the M5 model, with which the lanes were balanced, the
same lanes are within the core's 25 to 29 ps spread. The gates did not stay
where cts.tcl put them. In cts.odb the five gates of the north-east quadrant
stand 100 to 125 um (x plus y) south-east of their tap, at x 170 to 178 um
and y 62 to 83 um, and those of the south-east quadrant 12 to 36 um from
theirs, so the nets from the gate buffers are long. The detailed placements of that step moved
no cell more than 11.1 um, and what moved the gates was not traced. The
north-east tap itself lies at the corner of the PLL keep-out, and the gates
were first set 4 um east of it, inside the keep-out.

The port flops stay close to the core's mean in full mode (scripts/port_skew.tcl,
51 ohm/um): 8.9 ps at SS and 12.6 ps at FF, against 35.5 and 18.9 ps after
routing in run routed-b715fab. The flow's own summary at the tree (derated,
early and late, with two mux flops on the raw clk_fast among its sinks) reads:

.. code-block:: text

   clock           sinks   min_ps  mean_ps   max_ps spread_ps
   core_clk        12273    299.7    312.9    337.0      37.3
   pclk              176    133.1    133.9    144.1      11.0
   clk_fast           98     30.4    307.4    354.7     324.3
   clk_fe           1257    209.4    211.0    234.9      25.6

The port branch arrived 120.2 ps ahead of the core's mean and took six
buffers, which left it 2.4 ps early.

Timing after the repair
-----------------------

The five repair steps ran unchanged. Slack in ps from flow/timing_report.tcl
on repair.odb, placement parasitics, against run routed-b715fab's repair
stage (the repair report of that run):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at FF
     - Setup WNS at SS, routed-b715fab repair stage
   * - full
     - -69.8 / -126.2 (2 endpoints)
     - +10.0 / 0
     - -131.3 (2 endpoints)
   * - half
     - +35.6 / 0
     - +10.0 / 0
     - +36.1
   * - shift
     - +4,320.6 / 0
     - +5.7 / 0
     - +4,302.9

Every clock group meets setup at SS in full mode by at least 35.0 ps. The two
misses are the known paths from ``scan_in`` into the SI pins of the two chain
heads in the clk_fe domain (path-delay group), 61.5 ps better than at the
same stage of run routed-b715fab. The cause of that gain was not traced.
Hold at SS is +31.3 ps in full and half and +27.1 ps in shift. The repair ended at 95,749 cells and 13,356.1 um2 (96,452
and 13,409.1 in run routed-b715fab).

Run times on 3 threads: clock tree 269 s, repair steps 162, 626, 410, 333 and
121 s (27.5 minutes), six timing reports 457 s, each clock or port report
about 60 to 85 s.

Routing and the wire model
--------------------------

Global routing of this repair.odb (flow/route_global.tcl, no overflow,
230 s) gives the flow's derated summary below, against 388.4 ps for core_clk,
433.3 ps for clk_fast, 403.9 ps for clk_fe and 445.7 ps for pclk at the same
stage of run routed-b715fab. Setup in full at SS was -82.0 ps on 5
endpoints there (-143.5 ps on 4 in run routed-b715fab).

.. code-block:: text

   clock           sinks   min_ps  mean_ps   max_ps spread_ps
   core_clk        12273    293.7    310.0    346.3      52.6
   pclk              176    140.7    142.4    152.8      12.1
   clk_fast           98     30.9    312.2    364.4     333.5
   clk_fe           1257    208.3    211.5    233.3      25.0

For the stock tree the three estimates can be set against the routed run.
With the flow's M5 model the repair stage read 373.7 ps at SS and 254.5 ps
at FF for core_clk, and routing gave 359.6 and 245.2 ps, so routing did not
add insertion against that model (core_clk 14 and 9 ps less, the port flops
25 ps less, pclk the same). It widened the spread, from 43.4 to 51.2 ps at SS
and from 33.9 to 39.8 ps at FF. With the check's 51 ohm/um value the repair
stage read 451.8 ps, 92 ps over the routed figure. The flow's cts.txt for that
run (derated, early and late) gave 379.5 ps and its global route 388.4 ps.

On the routed database of run routed-b715fab, the clock nets lie mostly on
M2 and M3 by length (16,700 of 17,500 um of leaf nets), but the nets above
the leaves, which set the insertion, lie on M4 and M5 (5,500 of 5,840 um).
``set_wire_rc -clock`` therefore stays on M5. The non-default rule sets the
width and spacing of the trunk and H-tree, not their layer, and the global
router in this OpenROAD has no layer range for single nets, so the M6 and M7
trunk of the plan is not enforced. The global router's guides put the trunk
net on M4 and M5 and the H-tree net on M4 to M6. Its placement estimate uses M5 like the
rest of the tree. On M7 at double width the trunk's 117 um would have about a
third of the resistance assumed here.

Not run
-------

Detailed routing, extraction and the own checks on a routed database were
not run on this tree, so every figure for it above is an estimate from placement, and
the clock report on this database fails (core_clk 393.4 ps, clk_fast 352.3 ps
at SS and 84.2 ps of skew at FF, with 51 ohm/um). The half-mode clock report
gave the same picture as full (396.2 ps at SS, 84.2 ps of skew at FF). The M5
figures come from the same script with ``set_wire_rc -clock -layer M5`` added
after the database is read, which the committed check does not do. Sign-off,
the scan-shift and switch simulations, the crossings check after the new
ICG placement, and the ECO were not run. scan_clk misses 350 ps in every
estimate, and the plan's trunk layer is not enforced, as described above.

Port leaf and scan_clk feed (run tree-62efc9f)
==============================================

Run release-34a1c06 left two clock misses after routing. The clock-pin slew
at TT was 61.5 ps against 60 ps on six pins, and in mode shift scan_clk
reached the registers at up to 386.5 ps with 153.6 ps of skew at SS. We took
both apart on its final database (nominal rise arrivals, routed SPEF, SS),
grouping every sink by the clock that reaches it in mode full.

.. list-table::
   :header-rows: 1

   * - Sinks (clock in full)
     - Count
     - Shift min / mean / max
     - Full mean
     - Shift minus full
   * - core_clk
     - 12,287
     - 317.1 / 349.4 / 364.9
     - 305.0
     - +44.4
   * - clk_fast (port flops)
     - 96
     - 365.0 / 372.1 / 386.5
     - 323.4
     - +48.6
   * - clk_fe
     - 1,257
     - 278.5 / 281.7 / 287.5
     - 195.5
     - +86.2
   * - pclk
     - 176
     - 232.9 / 234.6 / 236.0
     - 142.0
     - +92.7

Cause
-----

The scan_clk port drove the whole feed to the four clock muxes itself: one
repeater beside the pin for the core and port muxes and two long wires to the
fe and APB muxes near the south edge. The repeater's input saw 116.3 ps of
slew, and scan_clk reached the core mux's scan gate at 67.6 ps, where
clk_fast reaches its own gate at 27.6 ps in mode full. That 40 ps, with 4.4
ps more through the NAND3's third input, is the whole gap between the two
modes at the core and port flops. The fe and APB muxes were then delayed
toward the core by one buffer each, and each buffer added 53 to 64 ps behind
the slow wire, so the balance stopped with the APB registers 74 ps before the
core's (derated, placement).

The slew miss is one leaf of the port tree. ``clknet_3_5__leaf_port_clk``
(a BUFx12 at 169.0, 127.4 um) fed three report flops on the east edge and the
five reset flops with lockup latch ``scan_lockup_15_2`` at the north edge,
92.5 um from the buffer. No other register leaf reaches past 42 um.

Fix
---

``balance_scan_clock`` (flow/back_end.tcl) now puts two buffers beside the
scan_clk pin. A BUFx4 drives the scan gates of the core and port muxes, as
clk_fast's port buffer drives theirs, and a chain of BUFx12 every 80 um runs
to the fe and APB muxes. The delay buffers at those muxes now stop within one
buffer of the latest mean instead of one and a half. We timed the chain at
the tree in mode shift (placement estimate, derated, before the delay
buffers):

.. list-table::
   :header-rows: 1

   * - Chain
     - fe mean
     - APB mean
     - Core mean
   * - BUFx4 every 40 um
     - 357.2
     - 301.2
     - 339.8
   * - BUFx12 every 40 um
     - 313.5
     - 258.4
     - 341.4
   * - BUFx12 every 60 um
     - 279.2
     - 224.2
     - 341.4
   * - BUFx12 every 80 um
     - 266.9
     - 210.4
     - 341.4

With BUFx4 repeaters fe arrived after the core, and the balance then delayed
the core instead, so the chain must be fast enough to leave fe and APB early.

``split_far_leaves`` (flow/cts.tcl) splits any register leaf whose farthest
register lies more than 60 um from its buffer into two groups. On the port
tree the far group stands beside the tree's root buffer at the north edge, so
its new buffer is fed from the root net and then delayed to the core's mean
like the other branches (three BUFx4, 12.1 ps early at the tree). Fed from
the leaf's own input instead, the group kept its latency and the port tree's
latest sink stayed at 395.0 ps (derated, placement).

Results
-------

Run tree-62efc9f ran the tree, the five repair steps and global routing of
commit 62efc9f on the placed database of run release-34a1c06. Figures from
scripts/clock_report.tcl on each global-routed database (placement
parasitics, 51 ohm/um, which read about 100 ps above the routed SPEF in run
release-34a1c06), and the reset flops' TT slew with the flow's M5 clock wire
model:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-34a1c06
     - tree-62efc9f
   * - scan_clk insertion, shift, SS
     - 489.1
     - 433.2
   * - scan_clk skew, shift, SS
     - 165.2
     - 98.2
   * - clk_fast latest sink, full, SS
     - 387.9
     - 368.2
   * - core_clk latest sink, full, SS
     - 426.6
     - 426.6
   * - Slew at u_resets.core_reset_n_reg/CLK, TT
     - 82.7
     - 13.6
   * - Setup WNS full SS at global route
     - -34.7
     - -36.1

The shift skew in this estimate comes from the reset group, 34 ps under the
port mean with 51 ohm/um, where the M5 model put it 12 ps under the core's
mean. Routing and extraction of this tree are in the release run of commit
62efc9f, not here.
