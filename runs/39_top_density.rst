.. ============================================================================
.. 39_top_density.rst : top placed at a lower density, run 39
.. ============================================================================

=====================================================
Run 39: the top placed at a lower density
=====================================================

Run 38 rebuilt the top on the lanes' views over input slew, and its
detailed route did not converge on one stretch of the spine. Run 39 finds
the cause in the placer's target density and builds the top again from
synthesis with a lower one.

1  Cause
========

The spine's rows are 10.8 um high once the lane halos are taken off, so the
30 um of spine at x 155 to 185 um holds 324 um2 of rows. Run 38's first
report of that stretch gave its cells against the 420 um2 of the whole box;
against the rows, the cells after global routing covered 93% of them (run
36: 79%). The placer packs the top's cells towards the lanes' pins at its
target of 0.60 (``place_density``), and the repair after placement and at
global routing then adds about a third to their area in the same place
(2,058.6 um2 placed, 2,650 um2 after global routing in run 38). The router's
markers there were mostly end-of-line keep-outs on M2 to M4 and shorts on
M2 and M3, and the nets most often named in them were the frontend's beat
registers (``u_frontend.beat_data``, fanout 20 to 22 into the slot
multiplexers) and their neighbours.

2  Fix
======

The target density of the top's placement is 0.40 (eda0073). The cells now
fill the whole spine and some stand in the channels' ends, which the
placement at 0.60 left empty. A target of 0.45 was built beside it to
global routing in a scratch clone, as a check of the trend; it was not
routed. Both scratch builds started from synthesis, whose netlist came out
byte-identical to run 38's.

.. list-table:: The densest stretch of the spine (x 155 to 185 um) and the stages up to global routing, SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 0.60 (run 38)
     - 0.45 (scratch)
     - 0.40 (run 39)
   * - placement: cell area, setup WNS
     - 2,058.6 um2, +71.6 ps
     - 2,084.6 um2, +70.8 ps
     - 2,092.6 um2, +69.9 ps
   * - clock tree: setup, hold, hold buffers
     - +25.5 ps, +22.5 ps, 1,136
     - +37.3 ps, +29.6 ps, 1,215
     - +30.9 ps, +26.1 ps, 1,338
   * - global route: cell area
     - 2,650 um2
     - 2,924.3 um2
     - 2,775.5 um2
   * - global route: cells in the stretch
     - 300.5 um2 (93%)
     - 265.2 um2 (82%)
     - 227.2 um2 (70%)
   * - global route: clock sinks before the first pad, target
     - 487.5 to 721.5 ps, 696.9 ps
     - 488.5 to 829.0 ps, 768.4 ps
     - 491.0 to 826.1 ps, 786.1 ps
   * - global route: clock pads in five passes
     - 342
     - 456
     - 530
   * - global route before repair: setup, hold FF
     - -299.6 ps, -171.3 ps
     - -186.3 ps, -93.9 ps
     - -277.2 ps, -82.3 ps
   * - global route: repair passes run, the next dropped on GRT-0228
     - 1
     - 3
     - 1
   * - global route, end: setup, hold SS, hold FF
     - -70.0 ps, -140.6 ps, -122.2 ps
     - -94.1 ps, -17.8 ps, -44.1 ps
     - -112.6 ps, -115.4 ps, -100.9 ps
   * - detailed route: markers after iterations 0 to 3, time
     - 14,320, 1,268 (iteration 3), not converged after 2 h 31 min
     - not run
     - 13,802, 1,059, 690, 86; 0 after iteration 7, 16.5 min

.. image:: img/cerise_rpo_cts_run39.png
   :width: 560
   :alt: cerise_rpo after the clock tree in run 39: the cells along the whole spine and in the channels' ends

The picture is run 39's clock-tree stage's, drawn by the stage itself; run
38's (``img/cerise_rpo_cts_run38.png``) left both ends of the spine empty.

The area in the stretch is the cells' own area over the rows of x 155 to
185 um, y 104 to 118 um, counted in a scratch ``openroad`` session on each
``6_grt.odb`` (cells by origin).

3  Detailed route
=================

``make LEVEL=cerise_rpo route`` on run 39's ``6_grt.odb``, the router on
10 threads, reached no marker in its eighth iteration (the router counts
from 0), after 16.5 minutes.

.. code-block:: text

   detailed route: markers after iterations 0 to 7
   13802  1059  690  86  6  1  1  0
   worst setup slack (SS, OCV)          -137.9 ps
   total negative setup slack          -3767.9 ps
   worst hold slack (SS, OCV)           -110.1 ps

The ECO and tuning stages take the route from there (section 4).
