.. ============================================================================
.. 01_lane_taps.rst : first lane placement and the equalizer tap count
.. ============================================================================

==========================================
Run 01 and 02: lane placement and taps
==========================================

1 Runs 01 and 02
================

Run 01 placed the lane at 10 taps from a floorplan sized on an earlier area
estimate. It met timing with room to spare but started at 48.3% utilization,
below the specification's 52%::

   starting utilization               48.3 %
   placed: WNS 105.4 ps, TNS 0.0 ps, 25961 cells, SLVT 0.0%

``make LEVEL=rpo_lane taps`` then synthesized the lane over the accepted range
of taps. The counts are listed below.

.. list-table:: Lane synthesis by tap count
   :header-rows: 1

   * - Taps
     - Cells
     - Logic cells (buffers and ties aside)
     - Flip-flops
   * - 8
     - 24,699
     - 23,140
     - 3,958
   * - 9
     - 25,164
     - 23,588
     - 3,994
   * - 10
     - 25,628
     - 24,019
     - 4,030
   * - 11
     - 25,969
     - 24,356
     - 4,066
   * - 12
     - 26,521
     - 24,893
     - 4,102

The sign-off size figure counts logic cells, buffers and ties aside, and on
that count 12 taps come nearest the lane's estimate of 25,000. Counting every
cell, 9 taps would. Twelve taps were taken (commit 232e178), with the model and
the lane testbench following. Throughput does not change with the tap count.

Run 02 resized the outline from the synthesized area at 12 taps (3,042.2 um2,
3,341.2 um2 after the swap to SDFH) to a 98.496 x 99.360 um die::

   cell area after the swap         3341.2 um2
   rows free of macros, halos       6424.3 um2
   starting utilization               52.0 %
   worst setup slack (SS, OCV)       111.9 ps

2 Run 06
========

Run 06 is the lane after the placement stage learned to drop the synthesis
buffers and to repair setup to the 70 ps placement margin (record 02). The
buffers that synthesis had added are gone, so the lane has 1,000 cells fewer,
and the worst path moved to the detector scale into the equalizer's last
stage::

   worst setup slack (SS, OCV)        64.9 ps
   standard cells                    25841
   utilization of free rows           52.2 %
   SLVT share of cells                 0.0 %

Not run: clock tree, routing, hold, IR drop and every sign-off layout check.
Slack is on placement parasitics with ideal clocks.
