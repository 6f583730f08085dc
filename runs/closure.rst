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

The clean-checkout ``make signoff`` at the final commit has not yet been
recorded here; its verdict and figures go in this section when it ends.

