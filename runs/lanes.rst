Lane count from the first synthesis
===================================

The first synthesis of the complete RTL (commit 4bfcba7) was run twice with
the flow's synthesis script, once with ``LANES`` = 12 and once with 16, at the
SS corner with LVT cells and scan flops not yet swapped in. The tool's own
summary lines (flow/synth.tcl, ``synth_summary.txt``):

.. code-block:: text

   LANES = 12: cells 88962  cells_without_buffers 82322  buffers 6640  flops 12519  macros 9
   LANES = 16: cells 89661  cells_without_buffers 83165  buffers 6496  flops 12345  macros 9

Twelve lanes come nearest the planned 50,000 cells, so ``LANES`` is 12. The
difference is small (699 cells) because at 12 lanes a pass covers two streams,
so every lane needs a sample select and each stream two windows, which takes
back most of what four fewer lanes save.

The block is 39,000 cells (78%) over the plan with either count, and the lane
count cannot close that gap. The per-unit figures of the same run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (LANES 16)
     - Plan
   * - Detector and offset
     - 29,800 (CORDIC about 17,000 to 21,000)
     - 9,000
   * - Cross-correlator
     - 22,400 (unit synthesis)
     - 24,000
   * - Capture with staging
     - 13,900
     - 7,000
   * - Autocorrelator
     - 13,400
     - 5,000
   * - Ingress FIFO
     - 6,200
     - 2,500
   * - Report, registers, clocks
     - 2,800
     - 2,500

The CORDIC is the largest single overshoot: each of its six stages computes
the second iteration for both directions on 34-bit values, which is what
keeps two iterations inside a cycle. The capture's 2,048 staging flops and
their read mux are required by the macro having no write mask. Neither the
design was padded nor its function cut. The cost at 12 lanes is a longer
correlation: 4,158 to 4,173 cycles at full rate (3.71 us) and 2,098 to 2,113 at
half rate (3.76 us), against 4 us for the whole report path, measured by the
correlator's unit bench.
