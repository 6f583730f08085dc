Core clock mux duty cycle (runs mux-duty and switch-sim-netlist on routed-b715fab)
==================================================================================

The routed core clock mux has a NAND2 gate on each clock (clock on pin A,
enable on pin B) and one NAND3 that joins the gated clocks. Its narrowest
``core_clk`` low phase on the routed netlist of run routed-b715fab is
439.62 ps at SS and 443.23 ps at FF, against 444 ps. We timed three other
designs in which the stages come in matched pairs, so that the rise-fall
differences cancel as far as loads and input slews agree. The best of them,
NAND2, NAND3, NAND3, NAND2 on every clock path, reaches 440.94 ps at SS and
444.41 ps at FF, so it still misses at SS, and its two extra stages add
26.5 ps of insertion delay at SS, which the insertion budget cannot take (see
Limits). The routed design therefore keeps the NAND2 and NAND3 mux, and
findings L5 and S4 stay open with this record.

Method
------

``tests/switch/mux_duty.sh`` times the ``clk_fast`` path of each design with
OpenSTA at SS and FF, on a small netlist that keeps the routed surroundings
of run routed-b715fab:

* the port driven by ``BUFx4_ASAP7_75t_R``, as in the functional constraints,
* the flow's port buffer (``clk_fast_port_buffer``, BUFx4 SLVT) with its other
  loads, two synchronizer flops and the port stage's gate,
* the mux stages, with 0.108 fF of wire between stages and 0.152 fF at the
  output,
* the root buffer (BUFx12 SLVT) that the clock tree step places beside the
  mux, with the first tree buffer and 17.9 fF of routed wire behind it.

A phase is half the ``clk_fast`` period plus or minus the difference between
the falling and the rising arrival, so the high phase is
444.45 + (fall − rise) ps and the low phase 444.45 − (fall − rise) ps. The
mux's own share is the difference at its output less the difference at its
input. For today's mux the script gives a low phase of 439.74 ps at SS and
443.38 ps at FF, against 439.62 ps and 443.23 ps in the switch simulation of
the routed netlist.

Designs
-------

Arrivals and phases at the mux output, in ps, from run mux-duty:

.. list-table::
   :header-rows: 1

   * - Design
     - Corner
     - Rise
     - Fall
     - High
     - Low
     - Mux share
   * - NAND2, NAND3 (routed today)
     - SS
     - 52.25
     - 56.97
     - 449.17
     - 439.74
     - 2.06
   * -
     - FF
     - 30.77
     - 31.84
     - 445.52
     - 443.38
     - 0.99
   * - NAND2, NAND2
     - SS
     - 51.13
     - 55.06
     - 448.37
     - 440.53
     - 1.27
   * -
     - FF
     - 30.07
     - 30.53
     - 444.91
     - 443.99
     - 0.39
   * - NAND2, NAND3, NAND3, NAND2
     - SS
     - 78.75
     - 82.27
     - 447.96
     - 440.94
     - 0.85
   * -
     - FF
     - 46.11
     - 46.15
     - 444.49
     - 444.41
     - −0.04
   * - four NAND2
     - SS
     - 74.03
     - 78.01
     - 448.43
     - 440.47
     - 1.32
   * -
     - FF
     - 43.11
     - 43.59
     - 444.93
     - 443.97
     - 0.40

At the tree root (root buffer output) the phases are:

.. list-table::
   :header-rows: 1

   * - Design
     - SS high
     - SS low
     - FF high
     - FF low
   * - NAND2, NAND3
     - 449.09
     - 439.81
     - 445.19
     - 443.71
   * - NAND2, NAND2
     - 448.56
     - 440.34
     - 444.52
     - 444.38
   * - NAND2, NAND3, NAND3, NAND2
     - 448.10
     - 440.80
     - 444.04
     - 444.86
   * - four NAND2
     - 448.54
     - 440.36
     - 444.51
     - 444.39

With a NAND2 gate and a NAND2 join, the join's falling delay at SS is 1.06 ps
longer than the gate's, because it drives the root buffer (1.35 fF against
1.09 fF) and sees the gate's slow rising edge (22.4 ps) where the gate sees
the port buffer's 18.4 ps. Four NAND2s keep the same mismatch. The NAND2 and
NAND3 pair cancels best, and it is the only design that meets 444 ps at FF.
Its residual at SS comes from the NAND3 pair: ``u_merge``
drives a NAND3 pin A (1.39 fF with wire) while ``u_merge_match`` drives a
NAND2 pin A (1.09 fF), and ``u_merge_match`` falls 1.08 ps faster.

Limits
------

No design reaches 444 ps at SS. The best figure is a low phase of 440.94 ps at
SS at the mux output (444.41 ps at FF). The main cause is outside the mux.
The flow buffers every clock port that meets logic, and the BUFx4 on
``clk_fast`` delays the falling edge 2.66 ps more than the rising one at SS
(0.08 ps at FF), so the low phase is already 441.79 ps at the mux input. The
mux cannot take this back at both corners, since the buffer's skew changes 30
times between SS and FF while a NAND stage's changes about twice. Meeting
444 ps at SS needs a port stage without that skew, for example a matched pair
of inverters in place of the port buffer.

The two extra stages add 26.5 ps of insertion delay at SS and 15.3 ps at FF.
The planned trunk and H-tree bring the core's insertion to about 313 ps mean
and 337 ps at the latest flop after the clock tree (placement parasitics, see
runs/clock_tree.rst), and routing adds to that, so 26.5 ps more would take
the core past 350 ps. The port clock stage, which must copy the mux stage so
that the port branch tracks the core from SS to FF, would need the same pair.
A design that trades one target for a miss of the other was not adopted.

Switch simulation with the SDF
------------------------------

Icarus annotates the whole routed netlist far too slowly: a run with
``$sdf_annotate`` on the full netlist read 48 kB of the 96 MB SDF in two
minutes, because each instance is looked up by a scan of the flat top level.
The netlist switch simulation therefore keeps the per-cell delay parameters
for traffic and rate switches, and now also checks the ``core_clk`` phases on
the clock path alone (the port buffer and the mux cells, with their cells and
interconnects taken verbatim from the routed SDF) through ``$sdf_annotate`` at
SS and FF. Icarus takes SDF values in the cell's own time unit and ignores the
SDF's TIMESCALE, so this bench compiles the kit models in picoseconds.

Narrowest phases at the mux output on routed-b715fab, run switch-sim-netlist:

.. list-table::
   :header-rows: 1

   * - Corner
     - Full netlist, per-cell parameters
     - Clock path, per-cell parameters
     - Clock path, ``$sdf_annotate``
   * - SS
     - 449.28 high, 439.62 low
     - 449.283 high, 439.617 low
     - 449.280 high, 439.620 low
   * - FF
     - 445.67 high, 443.23 low
     - 445.669 high, 443.231 low
     - 445.636 high, 443.264 low

The two methods agree within 0.003 ps at SS. At FF they differ by 0.033 ps, because the
parameter netlist adds a pin's wire delay to the arc leaving it by the output
edge, whereas an inverting arc starts from the opposite edge of its input.

.. code-block:: text

   SS clock path with SDF: 180 phases, narrowest high 449.280 ps, narrowest low 439.620 ps
   SS clock path: a core_clk phase under 444 ps
   FF clock path with SDF: 180 phases, narrowest high 445.636 ps, narrowest low 443.264 ps
   FF clock path: a core_clk phase under 444 ps
   FAIL switch-sim netlist: see the logs in build/own/switch_netlist

The check fails on routed-b715fab, as it should. On a copy of the SS SDF with
every falling delay set to the rising one, the clock path bench gave 444.450 ps
for both phases and passed.

What was not run
----------------

The matched designs have not been through the flow, so their figures come
from the timing of the small netlist only. In a scratch copy of the RTL the
four-stage mux passed ``tests/unit/clock_mux_tb.sv`` in Icarus (11,377
checks), ``tests/unit/run_crossings.sh`` in Verilator and the RTL switch
simulation (eight switches, 2,739 beats, narrowest phase 444.45 ps). A
matched pair of inverters in place of the ``clk_fast`` port buffer, which the
Limits call for, was not tried. Sign-off was not run.
