ECO after routing
=================

The ECO repairs what extraction still shows after detailed routing of
marsabit_sync: setup at SS and hold at SS and FF, in each of the modes
shift, half and full. It is now a default stage of make, between routing and
fill. Run eco-5ed3ae3 ran it on the routed database of run routed-b715fab
(96,452 cells) with the flow of commit 5ed3ae3, on 4 threads, with
``make -f flow/back_end.mk BUILD=build/flow THREADS=4 -o build/flow/route.odb eco``,
which keeps the routed database as it is.

Cause
-----

The earlier ECO removed every wire and guide in its first session and then
routed the whole block again, global and detailed, which costs about as much
as the routing stage itself (52 minutes on 8 threads). Its one attempt
stopped with ``EST-0104 inconsistent parasitics state``, and run routed-b715fab
left it off. A repair with the global router's incremental mode on routed
nets had also crashed in the router's callbacks, which is why the wires were
removed in the first place.

Fix
---

Each mode gets one session, in the order shift, half, full, so that the main
mode comes last as in the repair steps and sees the other modes' hold buffers.
A session reads the routed database, the libraries of
both corners and the route stage's SPEF for each corner with
``read_spef -corner``, starts ``global_route -start_incremental`` and runs
``repair_timing`` for setup (only if setup misses) and for hold (only if hold
misses). Cells that the repair did not add or resize are set LOCKED around
``detailed_placement``. Wires are removed only from nets whose pins changed or
moved, and ``global_route -end_incremental`` gives those nets new guides. The
last session runs one ``detailed_route``, extracts again and writes a timing
line. No crash in the global router's callbacks was seen: the hold repair ran
on the routed database with the router in incremental mode in both modes that
needed it.

A net that an earlier mode changed has no wire until the final routing.
The next mode uses the placement estimate for that net, because its
extraction is out of date. In full and half the two scan_in paths (about
-104 ps at SS, gone in the next netlist, where scan_mode gates the scan ports)
are taken out of the setup repair by a false path in the ECO session only, so
that the repair does not spend its passes on them. They stay in every timing
report.

A pass stops with an error that names the endpoints left when a miss remains
below ``eco_slack_bound`` (0 ps) on the ECO's estimates, or when the worst
slack got worse. The hold margin, 5 ps, is derived in ``flow/back_end.tcl``
from the measured gap. Whole paths on placement estimates read hold up to
18 ps better than extraction, but the ECO estimates only its own nets, and its
5.0 ps came out at 2.7 ps once routed. Hold endpoints that ``repair_timing``
gives up on (RSZ-0064) get the repair's hold buffer (BUFx2) at the load pin
with ``insert_buffer -load_pins``. Nothing was left for that step in this run.

The kit's extraction rules for ASAP7 hold exactly one model, with no
corner variants. One SPEF therefore serves both corners, and every session
reads it once for each corner. The route stage was left as it was.

.. code-block:: text

   ECO by flow/eco.tcl, corners SS and FF together, in ps
                                setup_wns   setup_tns  fails  hold_wns    hold_tns  fails
   shift before                    4350.2         0.0      0     -13.1       -71.5     16
   shift after, estimates          4350.2         0.0      0       5.0         0.0      0
   shift: 98 nets changed, 0 wires removed, cells 96501, cell area 13412.7 um2
   half before                       22.8         0.0      0      -4.0        -6.2      2
   half after, estimates             22.8         0.0      0       5.1         0.0      0
   half: 40 nets changed, 20 wires removed, cells 96521, cell area 13414.1 um2
   full before                     -104.2      -192.2      2       4.0         0.0      0
   full meets timing: no repair
   full after, extracted           -104.2      -192.2      2       4.1         0.0      0
   router violations: 0

The repair added 69 buffers (49 in shift, 20 in half), with no resizing. In
shift the changed nets had already lost their wires when the script came to
remove them, so its count is 0, while 20 of the 40 in half still had theirs.

Result
------

Slack was measured with ``flow/timing_report.tcl`` on each stage's
extraction, one mode and one corner per session, before (stage route) and
after (stage eco). The values are WNS in ps, with failing endpoints in
parentheses.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - full, SS
     - -104.2 (2, scan_in)
     - -104.2 (2, scan_in)
     - 20.2
     - 25.8
   * - full, FF
     - 111.5
     - 111.5
     - -4.0 (9)
     - 5.1
   * - half, SS
     - 22.8
     - 22.8
     - 20.2
     - 25.6
   * - half, FF
     - 151.1
     - 151.1
     - -4.0 (9)
     - 5.1
   * - shift, SS
     - 4350.2
     - 4350.2
     - -6.2 (2)
     - 21.7
   * - shift, FF
     - 4510.0
     - 4510.0
     - -13.1 (16)
     - 2.7

Detailed routing left 0 violations, and every net is routed. Cells went from
96,452 to 96,521, and cell area from 13,409.1 to 13,414.1 um2.

Sign-off's timing checks were run on the final views of the ECO'd database
(fill, final views and GDS made by ``make ... gds`` after the ECO), with
``signoff run signoff/marsabit_sync.toml --only timing``. Its slack check
passed 53 of 54 items, and every hold item passed, the worst at 2.722 ps, as
in the flow's own report. The one left is the scan_in setup path in full:

.. code-block:: text

   OPEN  slack        53 of 54 items passed
         fail setup/full/SS: -0.10387 ns (at least 0), scan_in[0] to u_ingress.entry[11][35]_reg/SI;
         2 of 28530 endpoints miss
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   OPEN  electrical   10 of 19 items passed
   SIGNOFF PARTIAL marsabit_sync (not signed off): 6 passed; open: slack, electrical

The electrical misses (slew on the scan-enable tree) are already on record for
run routed-b715fab.
Sign-off also reads the kit's single RC rule set for both corners.

Run time
--------

On 4 threads, while two other flow runs used the machine, the stage took
60 minutes. The repair sessions took 253 s (shift), 290 s (half) and 207 s
(full), and the routing session took 2,873 s. Most of that is detailed
routing, which went over the whole block although only 138 nets had
changed. Pin access over all 63,549 instance groups took 15.7 minutes, and
the first two passes took 14.1 and 13.4 minutes (66 and then 4 violations).
The remaining passes took seconds. The time on 8 threads was not measured.
The aim of 25 minutes on 8 threads is probably not met as long as the router
visits every instance and every region.

Routing every net again
-----------------------

In run release-67ead8c, the first with a setup miss left after routing
(-18.7 ps on 7 endpoints in full at SS, extracted), the repair sessions
converged (full to +23.9 ps, shift hold from -28.5 ps on 177 endpoints to
+5.0 ps, on their estimates). The routing session, with only the changed
nets' wires removed, stopped after 25 minutes in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_capture.staged\[435\]_reg/SE does not have access point
   Error: eco.tcl, 119 DRT-1231

The sign-off command's closing notes (asap7, at 20,000 cells and more) give
the same stop on a routed block, and a clean route with slack within 7 ps
once every wire was removed and the guides were kept. Since commit 34a1c06
the routing session removes every signal wire and runs ``detailed_route`` on
the global routes that the repair sessions kept up to date, as the route
stage does, and the hold margin is 8 ps to cover those 7 ps. The figures of
that stage are in runs/closure.rst (run release-34a1c06).

Clock wires kept, slew mended (run eco2-34a1c06)
------------------------------------------------

Run release-34a1c06 routed every signal net again after the repair, the
clock nets included, and its setup in full at SS read -13.0 ps on 7
endpoints once extracted, against +11.9 ps on the ECO's estimates. It also
left slew up to 374 ps at SS on 49 pins of two wide data nets, which the ECO
did not look at. Since the commit after tag v1.0 the routing session keeps
the wires of the 689 clock nets, so that the clock arrivals stay those that
the repair timed, and the full-mode session runs ``repair_design`` on the
extracted parasitics before the timing repair.

Run eco2-34a1c06 is that ECO on the routed database of run release-34a1c06
(its route.odb and route.spef, copied into a folder of their own), with the
ECO sessions, fill and final views run one after another by hand as make
runs them, on 8 threads, and then ``signoff run --only
slack,electrical,clocks,routing,parasitics`` on the result:

.. code-block:: text

   shift before                    4297.6         0.0      0     -28.5     -2427.9    177
   shift after, estimates          4297.6         0.0      0       8.0         0.0      0
   half meets timing: no repair
   full before                      -18.7       -46.7      7       8.0         0.0      0
   full after, estimates             11.9         0.0      0       8.0         0.0      0
   full: 9 nets changed, 7 wires removed, cells 97494, cell area 13481.3 um2
   route: 95026 wires removed, every signal net routed again on its global route
   full after, extracted              4.4         0.0      0       7.9         0.0      0
   router violations: 0

(The route line is the text of the script as run; the script now says that
the clock nets are kept.) ``repair_design`` found the 2 nets and put one
buffer on each. Sign-off's slack check passed every mode and corner, and its
electrical check every item; each of the two also failed one item, which
only says that its pending row must go:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row marsabit_sync:electrical: remove the row
   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row marsabit_sync:slack: remove the row

Worst slack of sign-off's timing reports, in ps: setup +4.4 (full SS),
+30.7 (half SS), +218.2 (full and half FF); hold +29.0 (full and half SS),
+7.9 (full and half FF), +25.9 (shift SS), +2.6 (shift FF). The two rows
were removed. The clocks check still failed on the clock-pin slew at TT,
62.174 ps on the same 6 pins (61.482 ps in run release-34a1c06), and
parasitics and routing (5 of 5 items) passed. That partial run's verdict line read
SIGNOFF FAIL: slack and electrical for their rows only, clocks for the slew. A whole ``make signoff`` of a clean checkout with this ECO has
not been run.

Stop on non-convergence
-----------------------

A scratch session in mode shift with a bound of -50 ps, set by a hook and
not part of the flow, stopped as it should, with exit code 1:

.. code-block:: text

   ECO in mode shift did not converge, left below 50 ps: hold: u_regs.apb_prdata[22]_reg/D 5.02, ...

Not run
-------

- The 8-thread timing of the stage.
- The setup repair and the single-load hold buffers, since no setup miss
  remained outside the scan_in paths, and ``repair_timing`` left no hold
  endpoint behind.
- A second ECO round.
