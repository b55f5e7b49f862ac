.. ============================================================================
.. README.rst : table of flow runs and their records
.. ============================================================================

==================
Cerise-RPO runs
==================

Every run that decided something is listed below, with its record. All
timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, on placement parasitics (no clock tree, ideal clocks). Hold,
overflow and DRC are not measured before routing, so they are blank. A commit
marked "tree" ran on the working tree just before that commit, which holds
the same sources.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 12 12 10 10 8 8 8 14

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
   * - 01
     - tree 232e178
     - rpo_lane
     - placement
     - +105.4
     - 0
     -
     -
     -
     - 25,961 (10 taps)
   * - 02
     - tree 6b6c8f5
     - rpo_lane
     - placement
     - +111.9
     - 0
     -
     -
     -
     - 26,843 (12 taps)
   * - 03
     - tree 40b1bef
     - cerise_rpo
     - placement (failed)
     - -835.7
     - -108,814
     -
     -
     -
     - 13,177
   * - 04
     - 40b1bef
     - cerise_rpo
     - placement
     - -383.3
     - -25,285
     -
     -
     -
     - 13,066
   * - 05
     - tree 215411c
     - cerise_rpo
     - placement
     - +72.3
     - 0
     -
     -
     -
     - 12,901
   * - 06
     - 215411c
     - rpo_lane
     - placement
     - +64.9
     - 0
     -
     -
     -
     - 25,841
   * - 07
     - 215411c
     - cerise_rpo
     - placement
     - +72.3
     - 0
     -
     -
     -
     - 12,899
   * - 08
     - tree 7af7955
     - rpo_lane
     - routed, finished
     - +19.3
     - 0
     - SS +28.8, FF -3.0
     - 0
     - 0
     - 28,031 (fillers aside)

The CI script ran once in a clean clone of f66b5ea with an empty HOME and no
TERM. It took 19 minutes and passed 11 of its 12 steps. The failing step was
the floorplan check's own failing case, whose walk along a scan chain met a
repair buffer in the clean build; the case was mended in 7983e4b. An earlier
attempt, on 68eea58, had hung for 20 minutes in the lane's synthesis, because
ABC stalls under a long TMPDIR when TERM is unset; f66b5ea gives it a short
one, and the clean run synthesized the lane in under a minute.

A second clean run, at 9cbcf77, passed all 12 steps in 21 minutes, and a
third, at 3759953, passed them again. The top's mutants caught 26 of 30
(86.7%) and 17 of 20 in control (85%) at 9cbcf77.

Records:

* ``01_lane_taps.rst``: the lane's first placement and the tap count.
* ``02_top_timing.rst``: the top's first placements, from -836 ps to met.
* ``03_top_bench.rst``: the top testbench's first failures on the load path.
* ``08_lane_route.rst``: the lane's clock tree, global and detailed routing.
