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

Fourth design: inverter pairs at the clock port (release 2.1)
-------------------------------------------------------------

The fourth design takes the flow's ``clk_fast`` port buffer out of the path.
``clk_fast`` enters each mux through a pair of SLVT inverters, an INVx2
beside the mux and an INVx1 that drives the fast gate. In the core mux the
INVx2 also drives another INVx1, which clocks the fast synchronizer, so that
the gate has the same load as its copy in the port clock stage and nothing
else. The three gates become NAND2x1p5 and the combine NAND3x2, in the core
mux and in the port clock stage alike. The root buffer stays a BUFx12, and
``clk_slow`` keeps its port buffer, since its phases are 888.9 ps wide.
Sign-off's electrical check counts an inverter as a port's buffer, so the
flow now leaves a clock port alone when it drives only buffers or inverters.

Method
~~~~~~

We first scanned the kit's arcs with OpenSTA at SS and FF on the small
netlist of this record, with the port stage as built here. The first
inverter was INVx2 to INVx6, the second INVx1 or INVx2, the gate NAND2x1,
NAND2x1p5 or NAND2x2 and the combine NAND3x1 or NAND3x2, each in SLVT and
LVT (960 designs). The best pairs cancel the port stage's skew to within
0.1 ps (INVx2 and INVx1, −0.10 ps at SS and 0.06 ps at FF), but with the
release's NAND2x1 and NAND3x1 the mux still adds 0.78 ps at SS. The all-SLVT
design with the smallest skew at both corners is the one chosen here. In an
earlier scan with a simpler port stage, root buffers from BUFx4f to BUFx12
changed the skew at the mux output by less than 0.15 ps, and the clock on
another pin of either stage gave up to 6.9 ps. With every net's wire load
moved over a wide range (port net 0.19 to 1.6 fF, first inverter's net 0.1
to 0.8 fF, stage nets 0.05 to 0.3 fF, mux output 0.08 to 0.4 fF, root buffer
net 12 to 25 fF), the chosen design's skew moved by up to 0.35 ps at SS, most
of it from the first inverter's net, and 0.1 ps at FF. These scans were run
outside the repository.

``tests/switch/mux_duty.sh`` now builds the pairs and times the designs
below by the method above. The nets that release 2.0 did not have take
estimates: the port net takes the span of the old buffered net from the pin
to the mux (1.021 fF), the first inverter's net two stage wires (0.216 fF),
and the synchronizer's inverter 0.5 fF.

Designs
~~~~~~~

Arrivals and phases at the mux output, in ps, from run mux-duty of this
branch. The input skew is the falling less the rising arrival at the gate's
clock pin.

.. list-table::
   :header-rows: 1

   * - Design
     - Corner
     - Input skew
     - Rise
     - Fall
     - High
     - Low
     - Mux share
   * - BUFx4 port buffer, NAND2x1, NAND3x1 (release 2.0)
     - SS
     - 2.66
     - 52.25
     - 56.97
     - 449.17
     - 439.74
     - 2.06
   * -
     - FF
     - 0.08
     - 30.77
     - 31.84
     - 445.52
     - 443.38
     - 0.99
   * - INVx2 and INVx1, NAND2x1, NAND3x1
     - SS
     - 0.21
     - 49.09
     - 50.08
     - 445.43
     - 443.47
     - 0.78
   * -
     - FF
     - 0.14
     - 27.27
     - 27.81
     - 444.99
     - 443.91
     - 0.40
   * - INVx4 and INVx1, NAND2x1, NAND3x1
     - SS
     - −0.06
     - 52.21
     - 52.80
     - 445.05
     - 443.85
     - 0.66
   * -
     - FF
     - 0.33
     - 28.62
     - 29.30
     - 445.13
     - 443.77
     - 0.35
   * - INVx2 and INVx1, NAND2x1p5, NAND3x2 (chosen)
     - SS
     - −0.10
     - 50.98
     - 50.80
     - 444.27
     - 444.63
     - −0.08
   * -
     - FF
     - 0.06
     - 28.40
     - 28.42
     - 444.47
     - 444.43
     - −0.04
   * - INVx2 and INVx2 (INVx1 to the synchronizer), NAND2x1p5, NAND3x2
     - SS
     - 0.51
     - 47.73
     - 47.68
     - 444.40
     - 444.50
     - −0.56
   * -
     - FF
     - 0.11
     - 26.96
     - 26.43
     - 443.91
     - 444.99
     - −0.65
   * - INVx4 and INVx1, NAND2x1 (all LVT), NAND3x1
     - SS
     - −0.64
     - 59.05
     - 58.67
     - 444.07
     - 444.83
     - 0.27
   * -
     - FF
     - 0.15
     - 30.91
     - 31.21
     - 444.75
     - 444.15
     - 0.15
   * - INVx2 and INVx1, NAND2x1p5 and NAND3x2 in LVT
     - SS
     - −0.10
     - 56.26
     - 56.17
     - 444.37
     - 444.53
     - 0.02
   * -
     - FF
     - 0.04
     - 30.26
     - 30.29
     - 444.48
     - 444.42
     - −0.00

The chosen design meets 444 ps at both corners with 0.27 ps to spare at SS.
The LVT mux is centered better (0.37 ps to spare) but reaches the mux output
5.3 ps later at SS, and it would put LVT cells into a clock path whose other
cells are SLVT. At the root buffer's output the chosen design's phases are
444.14 to 444.76 ps at SS and 444.23 to 444.68 ps at FF, because the BUFx12
adds a skew of its own.

Placed check
~~~~~~~~~~~~

We ran the flow of this branch through the clock tree with THREADS=4. The
port was left without a buffer, the five inverters were kept from repair and
every supply pin was connected. To compare like with like, we also put the
design's cells into the scan-stitched database of a run of this branch's
base (same placement) and ran the clock tree step on both. The placement
estimates of the new nets are larger than the small netlist's wires (0.95 fF
on the port net, 0.52 fF on the first inverter's net, 0.21 to 0.36 fF on the
stage nets). The clock path bench of switch-sim-netlist, with an SDF written
from each database, gives these narrowest phases in ps. The INVx2 gate drive
was swapped into the same databases.

.. list-table::
   :header-rows: 1

   * - Design
     - Database
     - SS high
     - SS low
     - FF high
     - FF low
   * - Chosen
     - this branch's flow
     - 444.206
     - 444.694
     - 444.815
     - 444.085
   * -
     - base placement
     - 444.410
     - 444.490
     - 444.768
     - 444.132
   * - INVx2 gate drive
     - this branch's flow
     - 444.310
     - 444.590
     - 444.314
     - 444.586
   * -
     - base placement
     - 444.472
     - 444.428
     - 444.260
     - 444.640

The whole switch simulation (``make switch-sim-netlist`` with SWITCH_DB set to
the clock tree database of this branch's flow) passes at SS and FF: 829 beats
in and read back, 0 errors, narrowest phases 444.22 ps high and 444.68 ps low
at SS, 444.80 ps high and 444.09 ps low at FF with the per-cell delays, and
the figures above with the SDF. Its first run gave a low phase of 443.76 ps
at SS with the per-cell delays. The netlist builder added a pin's wire delay
by the output edge, and the wire on a port's net carries the driving cell's
delay, 8.20 ps rising and 7.74 ps falling at SS. An inverter on the port
therefore took the wrong one, twice in each phase. The builder now takes the
wire delay of the input edge that starts each output edge, and the two
methods agree within 0.02 ps. The release 2.0 figures are unchanged by this,
since its port buffer does not invert.

The chosen design meets 444 ps in every case, with 0.085 ps to spare at FF on
the placed tree. With placement estimates the skew at FF moves by about
0.3 ps toward a narrow low phase. The INVx2 gate drive is centered better on
the placed trees but misses at FF on the small netlist's wires, so it was
not taken. If the routed tree shows the chosen design's low phase under
444 ps at FF, an INVx2 gate drive in both muxes is the change to try first.

Insertion
~~~~~~~~~

Arrivals at SS on the same placement after the clock tree step, placement
parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 mux
     - Fourth design
   * - Core root buffer output, mode full
     - 95.08
     - 95.07
   * - Core root buffer output, mode half
     - 99.54
     - 100.03
   * - Core root buffer output, mode shift, after the scan clock balance
     - 111.76
     - 114.33
   * - Core registers, mean and latest, mode full (tree report)
     - 330.7, 359.6
     - 328.4, 352.6
   * - Port flops, mean, mode full (tree report)
     - 329.5
     - 322.4
   * - Core registers on scan_clk, mean, after the scan clock balance
     - 341.8
     - 343.1
   * - Port flops from the core mean, SS and FF (port-skew check)
     - 44.1, 55.4
     - 48.5, 57.5

The pair costs nothing in mode full and 0.5 ps in mode half. Mode shift
takes 2.6 ps more at the core root, because the NAND2x1p5 scan gates load the
scan clock's last repeater more and the NAND3x2's pin C is slower from them.
Against release 2.0's 341.4 ps for ``scan_clk`` at SS this leaves about 6 ps
to the 350 ps limit. The port clock stage's first inverter drives one
inverter where the core's drives two, so the port flops come about 4 ps
earlier at SS and 2 ps at FF against the core, and their skew stays at
58 ps or less against the 80 ps limit at both corners. On this branch's own
flow run the tree report gives ``core_clk`` 328.4 ps mean and 351.7 ps at
the latest register, and the port-skew check 28.0 ps at SS and 35.8 ps at
FF, on a placement of its own.

What was not run
~~~~~~~~~~~~~~~~

Nothing of the fourth design has been routed, so the routed wires, the
sign-off timing and the netlist switch simulation with the routed SDF are
still to come. The switch simulation above ran on the clock tree database,
before timing repair. The placed check's margin at FF is 0.085 ps, and routing can
move each net's load by tenths of a femtofarad, which moved the skew by up
to 0.35 ps in the wire scan above. The flow was not run past the clock
tree, and the ECO's flavor swaps were not tried on the new cells. On the
RTL, ``tests/unit/run_crossings.sh`` passes clock_mux_tb (11,378 checks),
reset_stretch_tb and ingress_fifo_tb. Its report_unit_tb and
register_file_tb fail on this branch's base as well, before any change.
``make xcheck``, ``make mutant-proof`` and ``make switch-sim-rtl`` (eight
switches, 2,739 beats, narrowest phase 444.45 ps) pass.
