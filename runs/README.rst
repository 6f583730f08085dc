Runs
====

Each row is one run that decided something. Slack is in ps at SS with 5%
derates and the specification's uncertainty, ideal clocks before the clock
tree. A dash means the figure does not exist for that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk full
     - TNS full
     - WNS half
     - Hold (FF)
     - Overflow
     - DRC
     - Cells, area
   * - synth-lanes
     - 4bfcba7
     - synthesis (LANES 12 and 16)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 88,962 and 89,661 cells
   * - placement-4bfcba7
     - 4bfcba7
     - detailed placement
     - -660.0
     - -152,158
     - -588.8
     - \-
     - \-
     - \-
     - 88,962 cells, die 192.24 um
   * - placement-timing-fix
     - b370cc1 (RTL just before 9f4b2f6)
     - detailed placement
     - +5.6
     - 0
     - +53.0
     - -14.4
     - \-
     - \-
     - 89,279 cells, utilization 50.6%
   * - placement-9f4b2f6
     - 9f4b2f6, flow e132bc9
     - detailed placement
     - +4.7
     - 0
     - +137.1
     - -14.5
     - \-
     - \-
     - 89,049 cells
   * - ci-d55c6fc
     - d55c6fc (RTL of 1b5bbe7)
     - detailed placement, from a clean checkout by make ci
     - +1.3
     - 0
     - \-
     - \-
     - \-
     - \-
     - 90,061 instances, utilization 50.4%, floorplan check passes
   * - function
     - 9f4b2f6
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 of 12 runs pass
   * - mutants
     - 9f4b2f6
     - mutants and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28/30, 19/20; lines 99.8%, branches 99.7%
   * - early
     - e132bc9
     - early sign-off, global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - SIGNOFF PARTIAL: lock, placement, sdc, constrained, exceptions pass

   * - routed-trial
     - 754a87d (RTL before 9f4b2f6)
     - GDS, whole sign-off
     - -23.3 (extracted)
     - -437.6
     - \-
     - -4.7 (shift -71.1)
     - 0
     - 0 router violations
     - 94,375 cells; SIGNOFF FAIL, IR 4.82%
   * - routed-b715fab
     - b715fab (RTL 1b5bbe7)
     - GDS, whole sign-off and own checks
     - -103.9 (extracted; two scan inputs)
     - -191.5
     - met
     - -4.0 (shift -13.1)
     - 0
     - 0 router violations, DRC 0
     - 96,452 cells, 13,409 um2; SIGNOFF FAIL (crossings, electrical), slack open
   * - closure-ffb72ab
     - ffb72ab
     - GDS, sign-off's electrical, crossings and equivalence checks
     - -6.8 (global route, 2 endpoints)
     - \-
     - \-
     - \-
     - 0
     - 0 router violations
     - no slew miss; one FF load miss (23.68 against 23.04 fF) and one scan_in without a port buffer, fixed in f4642a0
   * - ci-61ee839
     - 61ee839
     - make ci from a clean checkout, empty HOME
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4 of 4 steps pass in 23 minutes (1,382 s), beside a release run
   * - release-61ee839
     - 61ee839
     - make signoff from a clean checkout, stopped in the ECO's routing
     - -13.6 (extracted, before the ECO)
     - -20.4
     - +17.1 (extracted)
     - -5.8 half, -37.4 shift (extracted, before the ECO)
     - 0
     - 9 Rect Only markers on M5 (clock_htree_net)
     - 96,951 cells at global route
   * - release-67ead8c
     - 67ead8c
     - make signoff from a clean checkout, stopped in the ECO's routing (DRT-1231)
     - -18.7 (extracted, before the ECO; -34.7 at global route)
     - -46.7
     - +26.4 (extracted)
     - +5.9 full and half, -28.5 shift (extracted, before the ECO)
     - 0
     - 0 router violations at the route stage
     - core_clk insertion 319.9 ps at SS, 216.1 ps at FF on the routed database (clock_report.tcl)
   * - release-34a1c06
     - 34a1c06
     - make signoff from a clean checkout (release 1.0), whole sign-off, views and own checks
     - -13.0 (extracted, 7 endpoints)
     - -33.0
     - +29.0
     - +6.7 (shift +3.9)
     - 0
     - 0 router violations, DRC passes
     - 97,492 cells, 13,480.4 um2; SIGNOFF FAIL (clocks, sdc failed; electrical, slack open)
   * - sdc-only-34a1c06
     - be3360e (configuration), database of release-34a1c06
     - signoff run --only sdc
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sdc 33 of 33 items with the scan_in driver entry for full and half
   * - eco2-34a1c06
     - the ECO after tag v1.0, on the routed database of release-34a1c06
     - ECO, fill, final views; sign-off's slack, electrical, clocks, routing and parasitics
     - +4.4 (extracted)
     - 0
     - +30.7
     - +7.9 (shift +2.6)
     - \-
     - 0 router violations
     - slack and electrical pass; clocks fails (clock-pin slew 62.2 ps at TT)
   * - tree-62efc9f
     - 62efc9f, on the placed database of release-34a1c06
     - clock tree, repair, global route
     - -36.1 (global route)
     - -236.1
     - \-
     - +29.7 (global route, full)
     - 0
     - \-
     - 96,629 cells, 13,417.5 um2; reset flops' TT clock slew 13.6 ps (82.7 before), scan_clk 433.2 ps in shift on the 51 ohm/um estimate (489.1 before)
   * - release-62efc9f
     - 62efc9f
     - make signoff from a clean checkout, whole sign-off, views and own checks
     - -0.681 (extracted, 1 endpoint; +32.3 on the ECO's estimates)
     - -0.7
     - +39.2
     - +8.1 (shift +7.2)
     - 0
     - 0 router violations, DRC passes
     - 96,712 cells, 13,424.3 um2; SIGNOFF FAIL (slack; clocks on its stale pending row); scan_clk 340.3 ps in shift
   * - swap-62efc9f
     - e5df368 (flow/eco_swap.tcl), ECO database of release-62efc9f
     - flavor swaps in full, half and shift on the ECO's extraction
     - +8.7 (flow's extraction)
     - 0
     - +19.7 (flow's extraction)
     - +8.1 (shift +7.2)
     - \-
     - no wire changed
     - one BUFx10 from L to SL
   * - words-62efc9f
     - d2f11ed (words bench), RTL and database of release-62efc9f
     - make switch-words-rtl (resume) and switch-words-netlist (round_trip, SS and FF)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - resume on RTL and round_trip on the netlist at SS and FF: 2 of 2 words and the counters as the model's (2,940 and 2,914 s a corner)
   * - ci-e161380
     - e161380
     - .ci/run from a clean checkout (make ci)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4 of 4 steps passed in 20 minutes beside a flow run; mutants 28 of 30 and 20 of 20, survivors 17 and 29
   * - mutants-5a83d03
     - 5a83d03 (lane gate watch, mutant proof)
     - signoff run --only lock,design,bench,coverage,mutants; make mutant-proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 checks passed; mutant 29 caught by the lane gate watch, mutant 17 proved equivalent by the own proof
   * - release-5a83d03
     - 5a83d03
     - make signoff from a clean checkout (own checks stopped in switch-words-netlist)
     - +34.2 (two nets without parasitics)
     - 0
     - +39.2
     - +7.2 (shift)
     - 0
     - 0 router violations; routing, lvs and parasitics fail on 2 open nets
     - 96,712 cells; SIGNOFF FAIL (routing, lvs, parasitics): the swap stage dropped the wires of the swapped buffer's nets
   * - swapfix-3d762e4
     - 3d762e4, build of release-5a83d03 from the swap stage on
     - make gds (swap, fill, final, GDS redone from their stamps), make signoff-run
     - +8.709
     - 0
     - +39.2
     - +7.2 (shift)
     - 0
     - 0 router violations, routing, lvs and drc pass
     - 96,712 cells, 13,424 um2; SIGNOFF PASS, 29 passed
   * - ci-486bdef
     - 486bdef
     - .ci/run from a clean checkout with an empty HOME (make ci), at low priority beside a flow run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 steps passed in 25 minutes; mutants 29 of 30 with the lane gate watch (survivor 17), mutant proof passed
   * - release-3d762e4
     - 3d762e4
     - make signoff from a clean checkout, whole sign-off, views and own checks
     - +8.709 (extracted)
     - 0
     - +39.2
     - +8.1 (shift +7.2)
     - 0
     - 0 router violations, routing, lvs and drc pass
     - 96,712 cells, 13,424 um2; SIGNOFF PASS, 28 passed; own checks pass but switch-sim-netlist (439.77 ps low phase at SS)

   * - eco-bench-released-6d27a6a
     - 6d27a6a (working tree)
     - bench of the ECO's patch on the released report unit
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench 18 of 19: the report at offset -1 dropped in full (burst 5) and half rate (burst 14), as release 1.1 does
   * - eco-bench-6d27a6a
     - 6d27a6a (working tree)
     - lock, design and bench of the ECO configuration on the patched copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock 2, design 14, bench 19 of 19; offsets -3 to -1 keep their report in both rates
   * - clean-b5dedf5
     - b5dedf5 (clean clone, empty build folder)
     - make signoff: frozen flow to GDS, functional ECO, both sign-offs alone, own checks on the ECO's database beside the views
     - +8.709 frozen, +8.637 ECO (extracted)
     - 0
     - +39.2 / +39.1
     - +7.172 frozen, +7.225 ECO (shift, FF)
     - 0
     - 0 router violations, routing, lvs and drc pass in both
     - frozen SIGNOFF PASS, 29 passed, record 18 of 18; ECO SIGNOFF PASS, 30 passed, record 18 of 18; own checks pass but switch-sim-netlist (439.77 ps SS, 443.38 ps FF), views' smoke test passes; 4 h 39 min, exit 2
   * - clean-846c078
     - 846c078 (clean clone, empty build folder)
     - make signoff: frozen flow to GDS, functional ECO, both sign-offs alone, own checks on the ECO's database beside the views
     - +8.709 frozen, +8.635 ECO (extracted)
     - 0
     - +39.2 / +39.1
     - +7.172 frozen, +7.212 ECO (shift, FF)
     - 0
     - 0 router violations, routing, lvs and drc pass in both
     - frozen SIGNOFF PASS, 29 passed, record 18 of 18; ECO SIGNOFF PASS, 30 passed, record 18 of 18, goals 8 of 8; frozen and ECO databases byte for byte release 1.2's; own checks pass but switch-sim-netlist (439.77 ps SS, 443.38 ps FF), views' smoke test passes; 5 h 0 min, exit 2
   * - rectify-seeds-b5dedf5, rectify-seeds-af0850c
     - b5dedf5 and af0850c (build of d3cf1c2)
     - eco/rectify.py with PYTHONHASHSEED 1 to 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - b5dedf5: release 1.2's edits for 14 seeds, clone numbers swapped for 10; af0850c: release 1.2's edits, nets and report for all 24
   * - eco-repeat-af0850c
     - af0850c (build of d3cf1c2)
     - make eco-gds ECO_BUILD=build/eco_repeat: the functional ECO again from the frozen database, to GDS
     - +8.6 (extracted)
     - 0
     - +39.1
     - +8.1 (shift +7.2)
     - \-
     - 0 router violations
     - every database, the final netlist and DEF byte for byte release 1.2's; GDS and SPEF differ only in their dates
   * - ci-c0e96a1
     - c0e96a1
     - .ci/run from a clean clone with an empty HOME (make ci)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 23 min 2 s
   * - ci-2ba0f7b
     - 2ba0f7b
     - .ci/run from a clean clone with an empty HOME (make ci), nothing beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7 of 7 steps passed in 19 min 1 s (global placement path 959 s, then early sign-off 179 s beside detailed placement and the floorplan check 114 s)
   * - ci-3168b46
     - 3168b46
     - .ci/run from a clean clone with an empty HOME (make ci), early sign-off beside detailed placement; run at nice 10 beside the detailed routing of a make signoff, so its time is not the landing checks' own
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7 of 7 steps passed in 28 min 56 s under that load (global placement 1,492 s, then early sign-off 242 s beside detailed placement and the floorplan check 146 s); the new step logic, run once more with stand-in commands that failed global placement, detailed placement or early sign-off in turn, failed each run and named the step (4, 6 and 6 of 7 passed; the stand-ins are not kept)
   * - rectify-fail-e07b4f8, place-fail-e07b4f8
     - e07b4f8 (build of d3cf1c2)
     - make eco-rectify-fail and make eco-place-fail: the ECO scripts' second simulation and moved-cell test on bad inputs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - both fail as they should: 62 register inputs differ after a patch with one load pin put back; ``1 cells moved`` with one frozen cell left unlocked off its site
   * - rtl-load-6d27a6a, rtl-patience1-6d27a6a
     - 6d27a6a (working tree)
     - ``signoff run --only rtl`` of the frozen build beside the ECO's placement (patience 4), and at patience 1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl passes 6 of 6 in 379 s and 353 s; the failure of release-6fc33db not reproduced
   * - signoff-frozen-d3cf1c2
     - d3cf1c2 (build from an empty folder)
     - whole sign-off of the frozen configuration, the ECO's detailed routing beside it
     - +8.709 (extracted)
     - 0
     - +39.2
     - +8.1 (shift +7.2)
     - 0
     - routing killed for memory; passes alone (frozen-routing-d3cf1c2, 5 of 5)
     - 96,712 cells; 28 passed, record 18 of 18 (the release 1.1 figures again); SIGNOFF FAIL on routing alone
   * - signoff-frozen-alone-cce929f
     - cce929f (the build of d3cf1c2)
     - whole sign-off of the frozen configuration with nothing beside it
     - +8.709 (extracted)
     - 0
     - +39.2
     - +8.1 (shift +7.2)
     - 0
     - routing, lvs and drc pass
     - SIGNOFF PASS, 29 passed, record 18 of 18
   * - eco-d3cf1c2
     - d3cf1c2
     - ``make eco-gds``: the functional ECO on the frozen build's final database
     - +8.6 (ECO's extraction)
     - 0
     - +39.1
     - +8.1 (shift +7.2)
     - 0
     - 0 router violations (1,153 s)
     - 8 cells added, 65 pins moved, 16 nets changed and 1 rerouted for pin access
   * - signoff-eco-d3cf1c2
     - d3cf1c2
     - whole sign-off of the ECO configuration
     - +8.635 (extracted)
     - 0
     - +39.1
     - +8.1 (shift +7.2)
     - 0
     - routing, lvs and drc pass
     - 96,720 cells, 13,425 um2; 29 passed, record failed (no row yet); cells_added 8, nets_rerouted 19
   * - signoff-eco-record-d3cf1c2
     - d3cf1c2
     - whole sign-off of the ECO configuration with ``--record``
     - +8.635 (extracted)
     - 0
     - +39.1
     - +8.1 (shift +7.2)
     - 0
     - routing, lvs and drc pass
     - SIGNOFF PASS, 29 passed, 16 figures written to runs/signoff.csv
   * - own-eco-d3cf1c2
     - d3cf1c2
     - the own checks on the ECO's database and patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - xcheck, clock-report, port-skew, cell-mix, switch-sim-rtl, switch-words-rtl, switch-words-netlist (round_trip at SS in 2,622 s and at FF in 2,563 s), scan-shift and mutant-proof pass; switch-sim-netlist fails as in every run before (the mux low phase, the one pending row)
   * - fold-afd7513
     - afd7513
     - signoff run --only lock,design,bench on the head with the report fix folded into its RTL, model and bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock 3 of 3, design 14 of 14, bench 19 of 19 passed; 640 pairs/us, 24.28 offset cycles, 3,762.4 ns report latency
   * - lock-846c078
     - 846c078
     - signoff lock in a checkout of release 1.2's rebuild commit, after the lock took the patched bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - LOCK FAIL on tb/marsabit_bench_pkg.sv (runs/releases.rst)
   * - base-afd7513
     - afd7513
     - make gds in a fresh clone (flow of release 1.2 on the RTL with the report fix), then signoff run of every check but routing and record, then routing alone
     - +16.3 (sign-off, extracted)
     - 0
     - \-
     - +6.9
     - 0
     - 0 router violations
     - 96,716 cells, 13,422 um2; 27 checks passed, then routing 5 of 5; 73.406 mW (runs/power.rst)
   * - gate1-db266b4
     - db266b4 (clock tree stage with 67b2557's balancing fix; sign-off configuration of 62a6740)
     - make gds in a fresh clone with the 14 SRAM clock gates, then signoff run of every check, then clock-report, port-skew and cell-mix
     - +16.6 (sign-off, extracted)
     - 0
     - \-
     - +7.7
     - 0
     - 0 router violations
     - 97,479 cells, 13,482 um2; 28 checks passed, record failed on the recorded power and wire length of release 1.1; 46.312 mW, goals 5 of 5 (runs/power.rst)
   * - ci-9da3824
     - 9da3824
     - .ci/run from a clean clone with an empty HOME (make ci), nothing beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 24 min 33 s: global placement path 1,234 s (synth 144, floorplan 10, power grid 64, taps 60, global placement 955 s, of which the timing- and routability-driven placement 895 s and the placement without pins 29 s), sign-off's function checks 234 s beside it, then early sign-off 237 s beside detailed placement and the floorplan check 163 s
   * - fn-42b9abb
     - 42b9abb
     - signoff run --only lock,design,bench,coverage,mutants -j 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all five passed; general mutants 93.3%, survivors 17 and 26 (an SRAM gate's test enable held at 1); control 100% (runs/function.rst)
   * - fn-watch
     - 7096899
     - the same checks with the SRAM clock gate watch in the extra bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - all five passed; mutant 26 caught by the watch, survivor 17 alone; the watch judged 49,527 gated edges on the RTL, none without its enable (runs/function.rst)
   * - release-42b9abb
     - 42b9abb (release 2.0)
     - make signoff SIGNOFF_ARGS=--record of a clean checkout, 8 threads: GDS, sign-off with nothing beside it, own checks beside the views
     - +16.6 (sign-off, extracted)
     - 0
     - +21.9
     - +7.7
     - 0
     - 0 on the windows drawn
     - 97,479 cells, 13,482 um2; SIGNOFF PASS, 28 passed, record written; 46.312 mW; own checks all passed but switch-sim-netlist (the listed mux low phase, 439.72 ps at SS and 443.28 ps at FF); views passed (runs/power.rst, Release 2.0)
   * - ci-e6c5905
     - e6c5905
     - .ci/run from a clean clone with an empty HOME (make ci), nothing beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 20 min 47 s: global placement path 1,062 s (synth 159, floorplan 9, power grid 64, taps 58, global placement 771 s, of which the timing- and routability-driven placement 724 s), sign-off's function checks 242 s beside it, then early sign-off 183 s beside detailed placement and the floorplan check 123 s
   * - fn-merge
     - 82759c8
     - signoff run --only lock,design,bench on the merged release 2.1 RTL and bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock, design (12 runs, none inside the design) and bench 19 of 19 passed (runs/release_21.rst)
   * - bench-rtl20
     - 26960d6's bench on 6c5a72d's RTL
     - scripts/bench.sh with release 2.0's RTL files (BENCH_RTL)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10 passed, 5 failed: protocol (3 race trials), fe_reset (11 of 28 overlaps), rate_switch (both mid-offset switches), extra protocol and extra rate_switch (86 edges with the wrong CORDIC select), as the new rules expect (runs/release_21.rst)
   * - bench-82759c8
     - 82759c8
     - scripts/bench.sh on the head
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15 passed, 0 failed (runs/release_21.rst)
   * - crossings-82759c8
     - 82759c8
     - tests/unit/run_crossings.sh
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 unit benches passed: clock_mux_tb 12,067, reset_stretch_tb 87, ingress_fifo_tb 249,597, report_unit_tb 11,080, register_file_tb 55 checks
   * - ci-e91caf1
     - e91caf1
     - .ci/run from a clean clone with an empty HOME (make ci), niced beside run release-26960d6's placement and repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 21 min 31 s: global placement path 1,096 s, sign-off's function checks 300 s beside it, detailed placement and the floorplan check 129 s, early sign-off 193 s
   * - release-26960d6
     - 26960d6 (release 2.1 candidate)
     - make signoff SIGNOFF_ARGS=--record of a clean checkout, 8 threads: GDS, sign-off with nothing beside it, own checks beside the views
     - +30.246
     - 0
     - +41.793
     - +6.203 (shift)
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed, rtl failed (2,396 of 13,978 registers); every goal met; 97,310 cells, 13,470 um2; own checks and views passed, switch-sim-netlist 444.41 ps at SS and 444.20 ps at FF (runs/release_21.rst)
   * - rtl-alone-26960d6
     - 26960d6
     - signoff run --only rtl on run release-26960d6's build, alone, then three more such runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL each time, 2,396 of 13,978 registers, about 290 s
   * - rtl-pending-63e0471
     - 63e0471
     - signoff run --only rtl on the same build with the tb/pending row
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - OPEN rtl, so the row is read
   * - mutant-proof-468e0ab
     - 468e0ab
     - make mutant-proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - PASS: clk_slow stuck at 0 and at 1 on the port stage's slow gate proved equivalent (general mutant 26 of run release-26960d6), clk_fast refuted at both
   * - ci-c7d1d4a
     - c7d1d4a
     - .ci/run from a clean clone with an empty HOME (make ci), niced beside run release-26960d6's own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 21 min 31 s: global placement path 1,096 s, sign-off's function checks 258 s beside it, detailed placement and the floorplan check 125 s, early sign-off 192 s
   * - rtl-synth-26960d6
     - 26960d6
     - signoff run --only rtl against a database read from run release-26960d6's synthesis netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL, 2,390 of 13,964 registers, 694 RTL registers without a partner: the rtl failure comes from synthesis (runs/release_21.rst)
   * - rtl-names-memory
     - af4b8c9 with its synthesis changed
     - signoff run --only rtl against a database read from a synthesis netlist whose register arrays were mapped to flops word by word right after reading
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL, 2,153 of 14,381 registers, 7 differing next states, all on the autocorrelator's valid bits (runs/release_21.rst, The rtl failure's cause and the fix)
   * - rtl-names-keeponly
     - e7e91f0 without the early array mapping
     - the same, with the flops kept from merging but the arrays left to the memory passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL, 367 of 14,100 registers
   * - rtl-names-keep
     - e7e91f0
     - the same, with both changes (e7e91f0's synthesis; 14,159 flops, 90,312 cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - every register proved; the check failed only on the tb/pending row, which e7e91f0 removes (3 of 43,724 compare points rest on random cycles)
   * - rtl-names-r20
     - 42b9abb (release 2.0)
     - signoff run --only rtl of release 2.0's checkout against a database read from a synthesis netlist of release 2.0's RTL made at the start of the release 2.1 work
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - FAIL, 2,388 of 13,957 registers, 694 RTL registers without a partner, though release 2.0's final netlist passed (run release-42b9abb)
   * - release-e7e91f0
     - e7e91f0 (release 2.1)
     - make signoff SIGNOFF_ARGS=--record of a clean checkout, 8 threads: GDS, sign-off with nothing beside it, own checks beside the views; 3 h 33 min 19 s, make exit 0
     - +33.309
     - 0
     - +42.448
     - +7.448 (shift)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed, rtl 6 of 6; every goal met, 46.676 mW; 97,495 cells, 13,590 um2; own checks and views passed, switch-sim-netlist 444.42 ps at SS and 444.18 ps at FF (runs/release_21.rst)
   * - ci-d7268bd
     - d7268bd
     - .ci/run from a clean clone with an empty HOME (make ci), nothing beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 19 min 6 s: global placement path 948 s, sign-off's function checks 233 s beside it, detailed placement and the floorplan check 118 s, early sign-off 196 s
   * - bench-rtl21
     - 4ad7071
     - scripts/bench.sh, the head's bench on release 2.1's RTL (e7e91f0)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 of 15 runs passed: apb (42 of 51 and 36 of 45 status reads across a core reset wrong), rate_switch and extra rate_switch (no PROTO, lag 6 for 4) fail (runs/release_22.rst)
   * - bench-head
     - 4ad7071
     - scripts/bench.sh on the head's RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15 of 15 runs passed; unit benches (run unit-head) 5 of 5
   * - fn-head
     - 4ad7071
     - signoff run --only lock,design,bench,coverage,mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 passed; bench 19 of 19 (runs took 61 s, over the 40 s that sign-off notes), lines 99.8%, branches 99.7%, mutants 93.3% own bench, control 100%
   * - layout-c1d87d3
     - c1d87d3
     - make gds from a clean clone, stopped in the flavor swaps after the ECO (mode shift)
     - +18.9 (ECO, before)
     - 0.0
     - +46.0 (ECO, before)
     - -0.036 (shift, FF, after the ECO's routing)
     - 0
     - 0 router violations
     - 97,746 cells, 13,621.6 um2; no floorplan check failure (keep-out 48.384 um, scan_clk the listed exception); early sign-off 5 of 5 on its globally placed database (run early-r22)
   * - ci-b15a64d
     - b15a64d
     - .ci/run from a clean clone with an empty HOME (make ci), beside the ECO's routing of run layout-7c15313
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 37 min 56 s under that load: global placement path 1,888 s, sign-off's function checks 543 s beside it, detailed placement and the floorplan check 257 s, early sign-off 381 s
   * - layout-7c15313
     - 7c15313
     - make gds in the same build folder from the ECO on, with the ECO's hold repair to its margin
     - +18.9 (ECO, estimates)
     - 0.0
     - +46.0 (ECO, estimates)
     - +8.0 (ECO, estimates)
     - \-
     - \-
     - ECO to hold +8.0 ps on estimates in every mode (shift 108 nets changed), setup +18.9 ps full; stopped in the ECO's routing at the end of the session
   * - unit-copy-r21
     - 8281fb8
     - tests/unit/run_crossings.sh with release 2.1's register file (e7e91f0)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4 of 5 unit benches passed; register_file_tb failed 128 of 251 core resets across a configuration copy (3 loads for 2 copies), none on the configuration value (runs/release_22.rst)
   * - unit-copy-head
     - 8281fb8
     - tests/unit/run_crossings.sh
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5 of 5 unit benches passed; register_file_tb 1,231 checks, 0 of 251 copy trials failed
   * - release-4bc665b
     - 4bc665b (release 2.2)
     - make signoff SIGNOFF_ARGS=--record of a clean checkout, 8 threads: GDS in 4 h 4 min, sign-off in 51 min with nothing beside it, own checks beside the views
     - +22.510
     - 0
     - +51.713
     - +6.979 (shift)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; every goal met, 46.712 mW; 97,801 cells, 13,626 um2; own checks and views passed; 6 h 37 min 36 s, make exit 0, largest process 29.4 GiB (runs/release_22.rst)
   * - ci-58b3e3d
     - 58b3e3d
     - .ci/run from a clean clone with an empty HOME (make ci), beside the last two netlist simulations of run release-4bc665b
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 40 min 19 s: global placement 1,508 s
   * - ci-3bab5eb
     - 3bab5eb
     - .ci/run from a clean clone with an empty HOME (make ci), nothing beside it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6 of 6 steps passed in 41 min 16 s: global placement 1,511 s

Records
-------

* lanes.rst: the lane count from the first synthesis.
* function.rst: the testbench, mutants and coverage by sign-off.
* placement.rst: placed timing and the detector's long paths.
* routed_trial.rst: the first pass to GDS and its whole sign-off, and the
  fixes it led to.
* signoff_routed.rst: the first whole sign-off of the frozen RTL (run
  routed-b715fab), with the own checks.
* signoff.csv: the figures of the last recorded whole sign-off, written by
  ``signoff run --record`` (rows ``marsabit_sync``: release 2.2, run
  release-4bc665b); the rows ``marsabit_sync_eco`` are release 1.2's ECO
  configuration, which the head no longer has, kept as its record.
* mux_duty.rst: three matched designs of the core clock mux timed against the
  444 ps pulse limit (run mux-duty), and the netlist switch simulation with
  the routed SDF.
* clock_tree.rst: the trunk and H-tree to four taps (run cts-2e7f7e9), with
  insertion and skew by domain before and after, and the split port leaf and
  scan_clk feed (run tree-62efc9f).
* eco.rst: the ECO on the routed database as a default stage (run
  eco-5ed3ae3 on the routed database of routed-b715fab).
* functional_eco.rst: the functional ECO of release 1.2 (a report kept when
  the port stage empties the buffer): the failing and passing bench runs,
  the ECO's stages and the cells and nets it changed, sign-off before and
  after, and the repeatability of the clean-checkout verdict.
* release_22.rst: release 2.2's RTL fixes (a status read across a core
  reset, frame tracking across a rate switch) with the bench runs that fail
  on release 2.1's RTL, the keep-out and pin-side checks, and the first
  layout, which stopped on a hold miss in shift after the ECO's routing,
  and the release run release-4bc665b with its before-and-after table.
* releases.rst: each release by its commit, with its run and verdict.
* power.rst: sign-off's power by class and unit on the new base (run
  base-afd7513) and the SRAM clock gates, and the before-and-after record of
  release 2.0 (run release-42b9abb).
* closure.rst: the closure of run routed-b715fab's misses, the trunk rule
  and ECO routing findings of runs release-61ee839 and release-67ead8c, the
  release run release-34a1c06 with its sign-off and own checks, the
  clean-checkout run release-62efc9f with the flavor swaps after it, run
  release-5a83d03 whose swap stage opened two nets, and the signed-off run
  release-3d762e4.
* Review rows: O1, O2, O4, L2, L3, L4, S1, S2, S3 and S5 were closed by the
  bench runs of run function (9f4b2f6, all twelve pass); O3 by the
  correlator's unit bench (tests/unit/run_correlator.sh at 12, 16, 20 and 24
  lanes) and the report latency of run function at 12 lanes; O5 on RTL by
  every bench run; B2 and B3 by run placement-9f4b2f6 and its floorplan
  check. L1 by the rate-switch run at commit b6c4a5b (every position from -4
  to +8, all twelve runs pass). B4, B5, O5 (netlists) and S6 by run
  routed-b715fab, whose own checks (make clock-report, port-skew,
  switch-sim-netlist) also give the figures of the rows still open (B1, L5,
  S4).
