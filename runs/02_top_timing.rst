.. ============================================================================
.. 02_top_timing.rst : the top's placements from -836 ps to met
.. ============================================================================

=====================================
Runs 03 to 05: top-level placement
=====================================

1 Run 03
========

The first top placement stopped in its own checks. The lanes' squared-error
accumulator is 28 bits wide, because the specification bounds the squared
error below 2^28, so ``score_sqerr[31:28]`` are constant and 32 capture
registers of the search had no timing path (``check_setup`` reported
unconstrained endpoints). Timing was also far off, on the column compare::

   placed: WNS -835.7 ps, TNS -108814 ps
   Startpoint: u_search.g_column[3].weight[3]
   Endpoint:   u_search.column_key[63]

The path shifted the low-reliability count by the weight, added it to the
squared error and compared two 35-bit keys in one cycle.

The fix was made in the RTL (commit 40b1bef). The search captures only the 28
bits that the specification allows, and the combined score has a register
stage of its own ahead of the compare. The stage costs one cycle, and the
turnaround went from 49 to 50 cycles of the 54 allowed.

2 Run 04
========

The compare now met, and the worst path was the weight register itself::

   placed: WNS -383.3 ps, TNS -25284.9 ps
   150.36  150.36 ^ u_search.g_column[3].weight[3]/QN (SDFHx1_ASAP7_75t_L)
    90.17  240.53 ^ _12039_/Y (BUFx2_ASAP7_75t_L)
   ...     (14 BUFx2 in a chain)
    84.70 1393.59 ^ _12436_/Y (BUFx2_ASAP7_75t_L)

Synthesis had merged the four per-column copies of the weight into one
register and buffered its fanout as a chain that knew nothing of distance, so
the net crossed the 440 um spine through 14 buffers. The placement stage now
removes synthesis buffers before global placement, so that repair_design
buffers by location, and runs repair_timing to the placement margin of the
technology set-up (commit 215411c).

3 Run 05
========

.. list-table:: Top placement before and after
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - 03
     - -835.7
     - -108,814
     - 13,177
     - 0%
   * - 04
     - -383.3
     - -25,285
     - 13,066
     - 0%
   * - 05
     - +72.3
     - 0
     - 12,901
     - 1.8%

The full report of run 05 is in ``reports/05_cerise_rpo_place.rpt``. The top
was placed against the lane views of run 02, and slack counts only the top's
own registers, with each lane as its Liberty view.

Not run: clock tree, routing, hold, flat timing across the levels and every
sign-off layout check. The spine's congestion (design review R12) is judged
at global routing, which has not been run.
