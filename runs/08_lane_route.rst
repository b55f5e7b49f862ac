.. ============================================================================
.. 08_lane_route.rst : lane clock tree, global and detailed routing
.. ============================================================================

=============================================
Run 08: lane clock tree and routing
=============================================

1 Runs
======

Run 08 took the lane from the placement of run 06 through the clock tree,
global routing and detailed routing with the stages ``5_cts.tcl`` to
``8_finish.tcl``. Each stage was started by hand with the Makefile's own
command (``LEVEL=rpo_lane openroad -exit -no_init -threads 4
flow/stages/STAGE.tcl``). Timing is at SS with 5% OCV and the
specification's uncertainty. Hold at FF after the tree and at the finish
comes from a session that loads only the FF views, and at global routing
from the repair session, which loads both corners. The attempts are listed
below in the order they were run.

.. list-table:: Stage runs
   :header-rows: 1

   * - Stage
     - Attempt
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Time
   * - 4_place
     - rerun of run 06
     - +64.9
     - 0
     -
     -
     -
     -
     - 2 min 05 s
   * - 5_cts
     - a: stopped on a buffer without an output net
     -
     -
     -
     -
     -
     -
     - 42 s
   * - 5_cts
     - b: slow corner only
     - +27.7
     - 0
     - +6.6
     - -27.8 (TNS -1,556)
     -
     -
     - 1 min 48 s
   * - 5_cts
     - c: both corners, stopped in the report
     -
     -
     -
     -
     -
     -
     - 2 min 14 s
   * - 5_cts
     - d: both corners
     - -2.1
     - -2.5
     - +22.8
     - +8.6
     -
     -
     - 2 min 46 s
   * - 6_grt
     - a
     - +10.1
     - 0
     - +31.1
     - +10.0
     - 0
     -
     - 1 min 49 s
   * - 7_route
     - a: deprecated layer options (DRT-0509)
     -
     -
     -
     -
     -
     -
     - 12 s
   * - 7_route
     - b: no access point (DRT-0073)
     -
     -
     -
     -
     -
     -
     - 16 s
   * - 5_cts
     - e: SDFHx2 and SDFHx3 barred
     - -2.0
     - -2.3
     - +22.7
     - +8.6
     -
     -
     - 3 min 04 s
   * - 6_grt
     - b
     - +10.1
     - 0
     - +30.6
     - +10.0
     - 0
     -
     - 2 min 05 s
   * - 7_route
     - c
     - +155.2 (false, section 6)
     - 0
     - -21.3 (false)
     -
     -
     - 0
     - 20 min 53 s
   * - 8_finish
     - a: no filler for the R implant (DPL-0050)
     -
     -
     -
     -
     -
     -
     - 12 s
   * - 8_finish
     - b: timed in the extractor's store
     - +155.2
     - 0
     - -21.3 (TNS -185)
     - -24.6 (TNS -868)
     -
     -
     - 1 min 30 s
   * - 8_finish
     - c: timed from the SPEF
     - +19.3
     - 0
     - +28.8
     - -3.0 (TNS -4.1)
     -
     -
     - 1 min 47 s

2 Placement checkpoint
======================

Settings edits are inputs of every stamp, synthesis included. The first
``make LEVEL=rpo_lane cts`` after the clock-tree keys were added therefore
started over from synthesis and deleted ``4_place.odb`` before it was stopped.
Placement was run again from the rebuilt ``3_pdn.odb`` and came out identical
to run 06 (WNS +64.9 ps, 25,841 cells). Every later stage was started by hand,
so that further settings edits would not rebuild the lane.

3 Hold at the fast corner
=========================

With the slow corner alone, the tree left hold met at SS but 1,522 endpoints
failing at FF::

   clock tree: setup WNS 27.7 ps, TNS 0.0 ps, hold WNS 6.6 ps, latency 264.3 ps, 26993 cells, 354 tree buffers, 499 hold buffers
   hold at fast: WNS -27.8 ps, TNS -1556.0 ps

The repair sessions of ``5_cts.tcl`` and ``6_grt.tcl`` now load both corners,
which is safe here because the lane has no divided clock. Hold repair then
inserted about 1,030 more buffers, and setup after the tree fell by 30 ps::

   clock tree: setup WNS -2.1 ps, TNS -2.5 ps, hold WNS 22.8 ps, latency 263.3 ps, 28027 cells, 354 tree buffers, 1533 hold buffers
   hold at fast: WNS 8.6 ps, TNS 0.0 ps

The cause is skew at the registers. At SS their latency runs from 228 ps to
298 ps, because the tree builder balances the 17 gated branches against the
free one only coarsely, and short paths into the early flops fail hold at
FF. Better balance would remove many of these buffers. It was not tried.

4 SRAM clock pins
=================

The SRAM clock pins are taken off the net before the tree is built and hung
on the nearest leaf of the register tree afterwards. In attempt b the target
RAM landed on a balancing buffer in front of the clock gates, so only leaves
that drive flop clock pins (clock gates aside) and reach the port through
buffers alone are taken now::

   u_bank.u_ram/clk on clknet_leaf_17_clk_regs, 15.8 um from its buffer
   u_target.u_ram/clk on clknet_leaf_14_clk_regs, 30.9 um from its buffer

The target RAM's clock arrives at 316 ps at SS, 18 ps after the latest flop.

5 Pin access
============

Detailed routing stopped in pin access on six flops::

   [ERROR DRT-0073] No access point for u_acs.delta\[0\]/D (SDFHx3_ASAP7_75t_R).
   [ERROR DRT-0073] No access point for u_fir.equalized\[3\]/D (SDFHx2_ASAP7_75t_R).

All were SDFHx2 or SDFHx3 placed MX, while about 4,000 SDFHx1 and every SDFHx4 had
access. Flipping the six to R180 did not help and moved the fault to a
seventh. The clock-tree stage therefore swaps every placed SDFHx2 and SDFHx3
back to x1 and bars both sizes from every later repair
(``route_barred_cells``). Setup after global routing stayed at +10.1 ps.

6 Routed timing
===============

Detailed routing converged in 20 minutes on 8 threads (load 5.7 of 15
cores), from 13,145 markers after the first pass to none::

   [INFO DRT-0199]   Number of violations = 13145.
   [INFO DRT-0199]   Number of violations = 349.
   [INFO DRT-0199]   Number of violations = 0.

Timed in the same session as ``extract_parasitics``, the input ports were
launched 88 ps early, so setup read +155.2 ps and input hold -21.3 ps::

   169.24  169.24   clock network delay (propagated)
   221.11  221.11   clock network delay (propagated)
          -21.33   slack (VIOLATED)

Read back from the written SPEF before the SDC, as sign-off does, the mean
register arrival is 257.7 ps and every figure agrees with global routing. The
finish stage now times the lane that way. The timing section of
``7_route.tcl`` was changed to match, but it was not run again, so
``7_route.rpt`` still holds the false figures.

7 Results
=========

The figures of the lane at each stage are listed below.

.. list-table:: Lane by stage
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Setup WNS at SS (ps)
     - +64.9
     - -2.0
     - +10.1
     - +19.3
   * - Hold WNS at SS (ps)
     -
     - +22.7
     - +30.6
     - +28.8
   * - Hold WNS at FF (ps)
     -
     - +8.6
     - +10.0
     - -3.0
   * - Mean clock arrival at SS (ps)
     -
     - 263.3
     -
     - 257.7
   * - Standard cells
     - 25,841
     - 28,031
     - 28,128
     - 28,128
   * - Utilization of free rows (%)
     - 52.2
     - 57.1
     -
     -
   * - Global-route overflow
     -
     -
     - 0
     -
   * - Router DRC markers
     -
     -
     -
     - 0

Global routing used M2 to M5 with capacity cut by 0.30 on M2 and M3 and by
0.20 on M4 and M5. Usage was 46% on M2 and M3, 26% on M4 and 13% on M5, with
no overflow on any layer. The finish stage placed 97,366 fillers and streamed
``6_final.gds`` from the DEF with the kit's cell GDS, cells kept as
instances. The SRAMs have no GDS in the kit and stream as empty cells.

8 Open items
============

* Hold at FF fails by 3.0 ps on ``u_bank.u_ram/ce_in`` and ``we_in``. Hold
  repair ends at global routing, and nothing repairs it on routed
  parasitics.
* ``5_cts.tcl`` and ``6_grt.tcl`` were edited after their last runs (report
  scenes, the SRAM master list, comments). Both were run again on a copy of
  the tree in the scratch folder and gave the same figures. The first of two
  such runs of ``6_grt.tcl`` ended after its first global route with no
  message, and the cause was not found.
* The settings file is an input of every stamp, so the next ``make`` redoes
  the lane from synthesis. The stamps of stages 5 to 8 were never written.
* No sign-off check was run on the routed lane. The clock checks (port
  registers within 30 ps of the mean), electrical limits and DRC are open.
* ``scan_en`` reaches 4,120 pins without a buffer, since the functional SDC
  holds it by case analysis. Its slew in the test modes is unchecked.
