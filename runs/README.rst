.. ============================================================================
.. README.rst : table of flow runs and their records
.. ============================================================================

==================
Cerise-RPO runs
==================

Every run that decided something is listed below, with its record. All
timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. Placement rows are on placement parasitics with ideal clocks,
routed rows on the flow's extraction and ``signoff`` rows on sign-off's.
Hold, overflow and DRC are not measured before routing, so they are blank
there. A commit marked "tree" ran on the working tree just before that
commit, which holds the same sources.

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

   * - 10
     - 37ec3bf
     - rpo_lane
     - routed, finished
     - +5.9
     - 0
     - SS +41.2, FF -0.1
     - 0
     - 0
     - 28,336 (fillers aside)
   * - 11
     - 37ec3bf
     - rpo_lane
     - ``signoff`` on run 10
     - +2.9
     - 0
     - FF -10.0
     -
     - 0
     - SIGNOFF FAIL, 21 passed
   * - 12
     - 37ec3bf
     - cerise_rpo
     - global route (stopped)
     - -95
     -
     - 2,931 misses
     - 0
     -
     - 14,926
   * - 13
     - 650cf8c, d5e12ab
     - rpo_lane
     - routed, ECO, finished
     - +7.4
     - 0
     - SS +27.2, FF +12.9
     - 0
     - 0
     - 31,309 placed
   * - 14, 15
     - 7436ad3
     - rpo_lane
     - ``signoff`` on run 13
     - +8.8
     - 0
     - FF +2.3
     -
     - 0
     - SIGNOFF PASS, 27 passed
   * - 16
     - 7436ad3
     - cerise_rpo
     - routed, finished
     - -24.7
     - -63.6
     - SS -80.9, FF -65.6
     - 0
     - 0
     - 15,375 placed
   * - 17
     - af4ddb7
     - cerise_rpo
     - ``signoff`` on run 16
     - -244.2
     -
     - SS -97.7, FF -79.8
     -
     - 0
     - SIGNOFF FAIL, 23 passed
   * - 18
     - tree before bbbeb8b
     - cerise_rpo
     - global route, balanced (stopped in hold repair)
     - -36.8
     - -271.1
     - SS -11.2, FF -35.1
     - 0
     -
     -
   * - 19
     - bbbeb8b
     - cerise_rpo
     - global route, after repair
     - +11.2
     - 0
     - SS -16.8, FF -34.3
     - 0
     - 446 after 15 iterations (ended by the session's stop)
     - 15,238 after the tree
   * - 20 A
     - 289a4f0, one setting changed
     - cerise_rpo
     - global route, after repair (run 16's adjustments)
     - -33.5
     - -192
     - SS -41.5, FF -67.0
     - 0
     - 18,990 at the first iteration (stopped)
     - 12,888 placed
   * - 20 B
     - 289a4f0, one setting changed
     - cerise_rpo
     - global route, after repair (padded placement)
     - -63.0
     - -506
     - SS -47.0, FF -76.7
     - 0
     - 18,160 at the first iteration (stopped)
     - 13,031 placed
   * - 20 C
     - 289a4f0, one setting changed
     - cerise_rpo
     - detailed route (0.45, 0.40, 0.30, 0.25, 0.10, 0.10)
     - -12.9
     - -27
     - SS -65.3
     - 0
     - 0 (66.0 min on 5 threads)
     - 12,888 placed
   * - 21
     - 85a3812
     - cerise_rpo
     - detailed route (as 20 C, 10 threads)
     - -12.9
     - -27
     - SS -65.3
     - 0
     - 0 (36.9 min)
     - 12,888 placed
   * - 21
     - 85a3812
     - cerise_rpo
     - ECO round (ended by hand in the router's 49th iteration)
     - -12.9 before
     -
     - FF -60.7 before; 1,446 hold buffers
     -
     - 6 from about the 20th iteration
     -
   * - 22
     - scratch clone of fd64a71
     - cerise_rpo
     - ``signoff --only ir,clocks,electrical,slack,parasitics`` on run 21's route without ECO
     - -201.8
     -
     - SS -72.7, FF -67.6
     -
     -
     - IR 0.91% VDD, 1.52% VSS (pass)
   * - 23
     - 8895c93
     - rpo_lane
     - routed, ECO three rounds, finished
     - +5.8
     - 0
     - SS +43.8, FF +7.8
     - 0
     - 0
     - 31,398
   * - 23
     - 8895c93
     - rpo_lane
     - ``signoff`` (PASS)
     - +7.1
     - 0
     - SS +43.8, FF +6.3
     -
     - 0
     - 31,398
   * - 24
     - tree 29fdf9b
     - cerise_rpo
     - detailed route
     - -203.1
     - -8,613
     - SS -44.9
     - 0
     - 0
     - 16,512
   * - 24
     - 8895c93
     - cerise_rpo
     - ECO round (ended by hand, router at 21,046)
     -
     -
     -
     -
     - 21,046
     -
   * - 25
     - scratch clone of 5229b44
     - cerise_rpo
     - ``signoff`` whole, run 24's route without ECO (OPEN)
     - -203.1
     - -8,613
     - SS -44.9, FF -88.0
     -
     - 0
     - 16,512 (211,150 in all)
   * - 26
     - scratch clone of 0b016f4
     - cerise_rpo
     - global route (weight copies kept)
     - -5.5
     - -5.5
     - SS -42.3, FF -66.4
     - 0
     -
     - 15,547 after the tree
   * - 26
     - scratch clone of 0b016f4
     - cerise_rpo
     - detailed route (15.9 min)
     - -86.5
     - -454.6
     - SS -31.2
     - 0
     - 0
     -
   * - 27
     - d597fdd
     - cerise_rpo
     - global route (one-hot select, hold repair)
     - -418.6
     - -12,862.6
     - SS -23.7, FF -70.4
     - 0
     - 
     - 15,211 after the tree
   * - 28
     - d90629d
     - cerise_rpo
     - global route (core clock root), ended in hold repair
     - 
     - 
     - 
     - 
     - 
     - 14,585 after the tree
   * - 29
     - cb71bb8
     - cerise_rpo
     - global route (ICGx5 gates)
     - -69.5
     - -1,194.6
     - SS -23.2, FF -55.9
     - 0
     - 
     - 14,415 after the tree
   * - 29
     - cb71bb8
     - cerise_rpo
     - detailed route (20.7 min)
     - -295.8
     - -3,906.6
     - SS -26.2
     - 
     - 0
     - 
   * - 30
     - scratch clone of cb71bb8
     - cerise_rpo
     - detailed route without clock padding
     - -264.4
     - -6,276.2
     - SS -43.7
     - 0
     - 1
     - 
   * - 31
     - scratch clone of cb71bb8
     - cerise_rpo
     - global route, tree hold margin 50 ps (stopped)
     - 
     - 
     - 
     - 
     - 
     - 19,838 after the tree
   * - 32
     - 0610f43
     - cerise_rpo
     - global route (replay select copies)
     - -103.6
     - -579.8
     - SS -27.6, FF -78.9
     - 0
     - 
     - 14,300 after the tree
   * - 32
     - 0610f43
     - cerise_rpo
     - detailed route (21.3 min)
     - -100.5
     - -1,108.8
     - SS -8.4, FF -47.7
     - 
     - 0
     - 
   * - 32
     - 78e0030
     - cerise_rpo
     - ``signoff`` (finished without ECO, lock compared)
     - -100.5
     - -1,088
     - SS -8.4, TT -31.5, FF -47.7
     - 
     - 0
     - 
   * - 33
     - 084f097
     - cerise_rpo
     - global route (calibrated C, passes in one session)
     - +18.5
     - 0.0
     - SS +22.1, FF +20.0
     - 0
     - 
     - 4,105 hold buffers in pass 1
   * - 33
     - 084f097
     - cerise_rpo
     - detailed route (stopped)
     - 
     - 
     - 
     - 
     - 31,013 after 2 iterations
     - 
   * - 34
     - 01c92a5
     - cerise_rpo
     - global route (four passes, a session and full route each)
     - -102.8
     - -722.3
     - SS -22.4, FF -77.5
     - 0
     - 
     - 2,506.4 um2
   * - 34
     - 01c92a5
     - cerise_rpo
     - detailed route (17.3 min)
     - -67.1
     - -391.1
     - SS -32.2
     - 
     - 0
     - 
   * - 34
     - 01c92a5
     - cerise_rpo
     - ECO stage (266 threshold-voltage swaps, no routing)
     - +2.8
     - 0.0
     - SS -6.2, FF -50.4
     - 
     - 0
     - 
   * - 34
     - 01c92a5
     - cerise_rpo
     - ``signoff`` (lock compared)
     - -24.3
     - -72.7
     - SS -6.2, TT -25.0, FF -50.4
     - 
     - 0
     - 
   * - 35
     - 8638364 (tree)
     - cerise_rpo
     - ECO stage (three routed rounds on run 34's route, 32 threshold-voltage swaps)
     - +6.1
     - 0.0
     - SS +21.7, FF +5.0
     - 
     - 0
     - 
   * - 35
     - 8638364
     - cerise_rpo
     - ``signoff`` (lock compared)
     - +6.1
     - 0
     - SS +20.8, TT +12.1, FF +5.0
     - 
     - 0
     - 18,832 placed
   * - 36
     - 7bdc6c7 (tree)
     - cerise_rpo
     - tuning stage on run 35's ECO checkpoint (4 port-register chains, 35 slow nets, one repair round, one marker round)
     - +14.7
     - 0.0
     - SS +17.3, FF +3.0
     - 
     - 0
     - 
   * - 36
     - 7bdc6c7 (tree)
     - rpo_lane
     - ``signoff`` on the GDS without header dates (SIGNOFF PASS)
     - +7.1
     - 0
     - FF +6.3
     - 
     - 0
     - 
   * - 36
     - tree before 7bdc6c7
     - cerise_rpo
     - ``signoff``, the stage without its marker round (SIGNOFF FAIL: 4 router markers)
     - +15.0
     - 0
     - FF +3.2
     - 
     - 4
     - 
   * - 36
     - 7bdc6c7 (tree)
     - cerise_rpo
     - ``signoff --record`` (lock compared; SIGNOFF PASS, 29 checks)
     - +14.7
     - 0
     - SS +17.6, TT +12.2, FF +3.0
     - 
     - 0
     - 18,960 placed
   * - 36
     - 3bf043c
     - cerise_rpo
     - ``signoff`` again, ``record`` compared (SIGNOFF PASS, 30 checks)
     - +14.7
     - 0
     - SS +17.6, TT +12.2, FF +3.0
     - 
     - 0
     - 18,960 placed
   * - 37
     - 623ab51
     - cerise_rpo
     - tuning stage with repeater chains for the lanes' inputs, round 1 (1,800 buffers on 208 nets, 2,139 nets routed)
     - -148.1
     - 
     - FF -80.0
     - 75
     - 6
     - 
   * - 37
     - bab6ac0
     - cerise_rpo
     - the same stage, round 2 after its DRT-1231 retry; round 3 crashed, the changes were taken out (b8501b5)
     - -291.2
     - 
     - FF -3.6
     - 2
     - 1,580
     - 
   * - 37
     - 34338e3, then b8501b5
     - both
     - ``make signoff`` in a clean clone, two calls; layouts byte-identical to runs 23 and 36; SIGNOFF PASS at both levels (27 and 29 checks)
     - +14.7
     - 0
     - SS +17.6, TT +12.2, FF +3.0
     - 
     - 0
     - 211,007 over both levels
   * - 38
     - 61fa37c
     - rpo_lane
     - rebuilt from RTL in a clean clone with the views over input slew; checkpoints, DEF, GDS and LEF byte-identical to run 23's
     - 
     - 
     - 
     - 
     - 
     - 
   * - 38
     - 61fa37c
     - cerise_rpo
     - placement on the lane views over input slew (1,229 buffers on 417 nets)
     - +71.6
     - 0.0
     - 
     - 
     - 
     - 13,178
   * - 38
     - d05f8e5 (tree)
     - cerise_rpo
     - global route, one repair pass (the second stopped on GRT-0228 and was dropped)
     - -70.0
     - -985.8
     - SS -140.6, FF -122.2
     - 0
     - 
     - 
   * - 38
     - d05f8e5 (tree)
     - cerise_rpo
     - detailed route, stopped in its 26th iteration (from 0) after 2 h 31 min; markers after the 25th (239 after the 24th)
     - 
     - 
     - 
     - 
     - 1,482
     - 
   * - 39
     - eda0073 (scratch clone)
     - cerise_rpo
     - placement at a target density of 0.40, from synthesis (netlist byte-identical to run 38's)
     - +69.9
     - 0.0
     - 
     - 
     - 
     - 13,389
   * - 39
     - eda0073 (scratch clone)
     - cerise_rpo
     - global route, one repair pass (the second stopped on GRT-0228 and was dropped)
     - -112.6
     - -2,191.1
     - SS -115.4, FF -100.9
     - 0
     - 
     - 
   * - 39
     - eda0073 (scratch clone)
     - cerise_rpo
     - detailed route, 0 markers after its 8th iteration (from 0), 16.5 min
     - -137.9
     - -3,767.9
     - SS -110.1
     - 
     - 0
     - 
   * - 39
     - eda0073 (scratch clone)
     - cerise_rpo
     - ECO stage, three rounds and threshold-voltage swaps (1,504 hold buffers, 3,348 nets routed again), 1 h 34 min
     - -157.1
     - -194.1
     - SS +11.8, FF +3.5
     - 
     - 3
     - 
   * - 39
     - eda0073 (scratch clone)
     - cerise_rpo
     - tuning stage, three rounds, 42 min
     - -57.6
     - -192.1
     - SS +10.6, FF +5.0
     - 
     - 1
     - 
   * - 39
     - eda0073 (main checkout at 5ea3e73)
     - cerise_rpo
     - ``signoff``: SIGNOFF FAIL, 26 passed; failed slack, electrical (23 lane pins over slew), routing (one M3 spacing), record
     - -55.7
     - -186.5
     - FF +5.0
     - 
     - 1
     - 
   * - 40
     - working tree before 9abca9d (round limit 5, lane pins not yet in the slow-net repair; main build)
     - cerise_rpo
     - tuning stage on run 39's ECO checkpoint with the hold-buffer swap, five rounds and the session driver; after its fourth round, stopped in its fifth
     - -28.3
     -
     - FF +5.0
     -
     -
     -
   * - 41
     - working tree before 9abca9d (round limit 5; scratch clone)
     - cerise_rpo
     - as run 40 with the lanes' pins in the slow-net repair; after its fourth round (0 pins over slew); the fifth crashed in ``repair_timing`` (signal 11)
     - -29.3
     -
     - FF +5.0
     -
     -
     -
   * - 42
     - 9abca9d (scratch clone)
     - cerise_rpo
     - tuning stage on run 39's ECO checkpoint, four rounds as run 41's, then the marker round (three repeaters of ``repair_design`` moved)
     - -123.2
     -
     - FF +4.8
     -
     - 2
     -
   * - 42
     - 9abca9d (main checkout at 5506840)
     - cerise_rpo
     - ``signoff``: SIGNOFF OPEN, 26 passed; open slack, electrical (4 pins over slew), routing (two M3 spacings), record
     - -123.2
     - -322.5
     - FF +4.8
     -
     - 2
     -
   * - 43
     - 8f1ed00
     - rpo_lane
     - rebuilt from RTL with the scan enable free in the views; ECO as run 23's
     - +5.8
     - 0
     - FF +7.8
     -
     - 0
     -
   * - 43
     - 47ed45d
     - rpo_lane
     - ``signoff --record``: SIGNOFF PASS, 27 passed (shift setup +5,292.9 ps at SS, ``scan_en`` to ``u_fir.line[66]/SE``)
     - +7.1
     -
     - FF +6.3
     -
     - 0
     - 26,557 at synthesis
   * - 43
     - 6dc4943
     - cerise_rpo
     - ``signoff --early`` on the placed top: SIGNOFF PARTIAL, ``sdc`` open on ``limits/shift`` (``set_max_delay`` 10 ns on ``scan_en`` into pclk)
     -
     -
     -
     -
     -
     - 13,389 placed
   * - 43
     - 8f1ed00, shift SDC of 6dc4943 from the detailed route on
     - cerise_rpo
     - rebuilt from RTL on the new lane views: as run 39 to the end of the ECO stage (-157.1 ps, FF +3.5 ps, 3 markers); tuning rounds 1 and 2 as run 41's (-72.4 and -121.2 ps); ended by the session's stop in round 3
     - -121.2
     -
     - FF +4.7
     - 0
     - 3 (ECO)
     -
   * - 44
     - 7da77d6 (main build, on run 43's ECO checkpoint)
     - cerise_rpo
     - tuning stage, rounds 1 to 4 as run 41's; the marker round changed nothing; then the finish
     - -29.3
     -
     - FF +5.0
     -
     - 3
     -
   * - 44
     - 7da77d6
     - cerise_rpo
     - ``signoff``: SIGNOFF FAIL, 25 passed; ``electrical`` failed only on its pending row, which had nothing under it (0 pins over); open slack, routing (three M3 spacings), sdc (``limits/shift``), record
     - -17.4 (output -27.5)
     - -39.3 (output -41.9)
     - FF +5.0
     -
     - 3
     - 21,268 placed
   * - 44
     - 285d739
     - cerise_rpo
     - ``signoff`` on the same layout with the pending rows of run 44: SIGNOFF OPEN, 26 passed; open routing, slack, sdc, record
     - -17.4 (output -27.5)
     - -39.3 (output -41.9)
     - FF +5.0
     -
     - 3
     - 21,268 placed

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
* ``09_lane_first_signoff.rst``: the lane's first sign-off run.
* ``10_lane_second_route.rst``: runs 10 to 12, the lane routed again, its
  sign-off and the top's first try.
* ``13_lane_signoff.rst``: runs 13 to 15, the lane to GDS and SIGNOFF PASS.
* ``16_top_first_layout.rst``: runs 16 and 17, the top's first layout and
  its first sign-off, flat timing, clock-tree and correlation checks.
* ``18_top_clock_balance.rst``: runs 18 and 19, why the top's clock grew
  after routing, the clock balance after global routing, the lanes' grid
  for IR drop, and a detailed route that had not finished.
* ``20_top_route_speed.rst``: runs 20 to 22, the global-route adjustments
  that let the top's detailed route end clean, run 21's ECO that did not
  finish, and a partial sign-off of run 21's route.
* ``23_via_resistance.rst``: run 23, the kit's via resistances in the flow's
  extraction, the ECO's rounds in sessions of their own, and the lane's
  SIGNOFF PASS on the new set-up.
* ``24_top_layout.rst``: runs 24 and 25, the top with its reset
  synchronizer clocked early, an ECO that did not finish, and a whole
  sign-off run of the route without it.
* ``26_weight_copies.rst``: run 26, the search's weight copies kept apart
  through synthesis, judged at global route.
* ``27_clock_gates.rst``: runs 27 to 31, the one-hot lane select, the top's
  own clock root, ICGx5 clock gates and hold repair at global routing.
* ``32_top_finished.rst``: run 32, the replay select copied per slice, the
  top finished on its detailed route and its whole sign-off (SIGNOFF OPEN,
  26 checks passed).
* ``33_top_grt_repair.rst``: runs 33 and 34, the repair at global routing
  in passes, the pclk port buffer, cut clock leaves, threshold-voltage
  swaps in the ECO stage, and run 34's whole sign-off (SIGNOFF OPEN).
* ``35_top_eco.rst``: run 35, the top's routed ECO rounds on run 34's
  route (clock slew mending, lane clock pads, slow-net cuts) and its whole
  sign-off.
* ``36_top_tune.rst``: run 36, the top's tuning stage (repeater chains on
  slow nets, clock-buffer chains for late port registers, a marker round)
  on run 35's ECO checkpoint, the GDS without header dates, and the first
  SIGNOFF PASS of the top.
* ``37_lane_inputs.rst``: run 37, the slew that the top's broadcast nets
  bring to the lanes' inputs, which neither the lanes' views nor sign-off
  limit, flat timing's slew count, repeater chains for it in the tuning
  stage (taken out again), and ``make signoff`` in a clean clone.
* ``38_lane_view_slew.rst``: run 38, the lanes' views timed over input
  slew with the kit's limit on their inputs, the lane rebuilt byte for
  byte, and the top rebuilt from its placement to its detailed route.
* ``39_top_density.rst``: run 39, the top placed at a target density of
  0.40, whose detailed route converged again.
* ``40_tune_rounds.rst``: runs 40 to 42, the tuning stage again on run
  39's ECO checkpoint with the hold buffers used as repeaters swapped, the
  lanes' pins in its slow-net repair and more rounds, and a scratch build
  with the hold buffers barred from placement on.
* ``43_scan_enable.rst``: run 43, the scan enable timed in shift mode at
  both levels, one settings file a level, the lane rebuilt and signed off,
  and the forms of the top's scan-enable constraint.
* ``44_top_signoff.rst``: run 44, run 43's top carried on through its
  tuning stage and finish at 7da77d6, the lane rebuilt byte for byte in a
  scratch clone, and the top's sign-off in both modes with the scan enable
  timed.

A fourth clean CI run, at 8dd7550, passed all 12 steps in about 12 minutes,
with coverage added to the function steps, a fifth, at af4ddb7, passed
them again, and a sixth at ff4fcf5, with the tool checks for Icarus and
KLayout, passed all 12. The top's mutants caught 28 of 30
(93.3%) and 20 of 20 in control at d5e12ab.

A seventh clean CI run, at 302ce55 (the clock balance, the lanes' grid and
the new top bench), passed all 12 steps. An eighth, at 9f69ecf, passed all 12 again, and a ninth, at 85a3812 (run 21's
flow), passed all 12, a tenth, at 1a991d0, passed all 12 again, and an eleventh, at 5538939 (the ECO refactor), passed all 12.

A twelfth clean CI run, at 5229b44 (the via resistances, the early clock
and the ECO's sessions), passed all 12 steps in about 10 minutes.
A thirteenth, at 0b016f4 (the weight copies kept in synthesis), passed all
12 steps, and a fourteenth, at 37e0dd7 (synthesis on one path), passed all
12 again.
A fifteenth, at 28db357 (runs 27 to 29's flow and the ECO's placement
retry), passed all 12 steps.
A sixteenth, at ebb6899 (the ECO's placement retry written once), passed
all 12 steps.
A seventeenth, at 053c4db (the replay select copies and run 32's records),
passed all 12 steps in about 13 minutes.
An eighteenth, at 01c92a5 (the repair passes at global routing and the
threshold-voltage swaps), passed all 12 steps.
A nineteenth, at 64f2233 (the swap loops made one), passed all 12 steps.
A twentieth, at 8638364 (the top's routed ECO rounds), passed all 12 steps
in about 11 minutes.
A twenty-first, at 3c17376 (run 35's records), passed all 12 steps.
A twenty-second, at 3bf043c (the tuning stage and run 36's records), passed
all 12 steps in about 14 minutes, beside a sign-off run.
A twenty-third, at a482fb6 (the lane views over input slew and the global
route's GRT-0228 fallback), passed all 12 steps in about 13 minutes.
A twenty-fourth, at 705472f (run 38's records), passed all 12 steps in about
14 minutes.
A twenty-fifth, at b5143e6, passed all 12 steps.
A twenty-sixth, at eda0073 (the top's placement density), passed all 12
steps in about 12 minutes.
A twenty-seventh, at 018095d (run 39's records), passed all 12 steps in
about 12 minutes.
A twenty-eighth, at 9abca9d (the tuning stage's swap, lane pins, marker
round, session driver and four rounds), passed all 12 steps in about 16
minutes, beside run 42.
A twenty-ninth, at c69c5cc (the marker round's wider choice taken out),
passed all 12 steps.
A thirtieth, at 47ed45d (the scan enable free in shift mode, one settings
file a level), passed 11 of 12 steps: the top's early sign-off failed
``constrained`` on the false paths of 8f1ed00's shift SDC (run 43's record,
section 2).
A thirty-first, at 6fb935c (6dc4943's shift SDC and its pending rows),
passed all 12 steps in about 17 minutes, and a thirty-second, at 55d3386
(stamps of the stages' own SDC files), passed all 12 in about 16 minutes.
A thirty-third, at 39da82d (the sized parameter of ``make taps`` from the
settings), passed all 12 in about 17 minutes.
A thirty-fourth, at a84b9f0 (run 44's records), passed all 12 in about 13
minutes.
A thirty-fifth, at b59a0f4 (the shift-bound pending row naming run 44's
sign-off), passed all 12 in about 13 minutes, and a thirty-sixth, at
4142677 (README without repeated run 44 figures), passed all 12 in about
14 minutes.
A thirty-seventh, at 260c6d4 (the integration notes' hand-off section
pointing to the README's status), passed all 12 in about 15 minutes.
Two more passes of all 12 steps, at 3b7aa6e (about 13 minutes) and at
99b833e, were listed only in the README's former list of CI commits and
are given here so that this list is whole.
A thirty-eighth, at b36642b (the runs table's CI list made whole), passed
all 12 in about 15 minutes.
A thirty-ninth, at 541205b (the RTL lint and the four-state search run of
the top, each with its failing case), passed all 16 steps in about 15
minutes, and a fortieth, at e45e20c (both checks in one script, one
failing case for both), passed all 15 steps in about 15 minutes; the
checks' lines are in ``reports/rtl_checks_e45e20c.txt``.
