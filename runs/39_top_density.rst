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

4  ECO stage
============

``make LEVEL=cerise_rpo tune`` in the same clone, four threads, the router
on 10. The ECO stage ran its three rounds and its threshold-voltage swaps
in 1 hour 34 minutes. Each round's router held one to three markers from
about its sixth iteration to its 30th, and the stage ended with 3.

.. list-table:: ECO rounds of run 39 (flow's extraction, SS setup and FF hold)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Edits
     - Nets routed again
     - After routing: setup, hold FF, pins over slew or capacitance
   * - 0 (route)
     - 
     - 
     - -137.9 ps, -95.6 ps, 566
   * - 1
     - 63 clock sinks mended, 25 slow nets cut, 47 buffers on 123 nets
     - 304
     - -283.1 ps, -86.2 ps, 109
   * - 2
     - 22 buffers on 71 nets, 1,494 hold buffers
     - 2,961
     - -388.6 ps, -5.9 ps, 128
   * - 3
     - 10 buffers on 70 nets, 10 hold buffers
     - 83
     - -240.8 ps, +4.4 ps, 117
   * - swaps
     - 124 cells to a faster flavour
     - 
     - -157.1 ps, +3.5 ps, 117

Two things went wrong in the rounds.

* Global routing had ended after one repair pass, with hold at -100.9 ps
  at FF, so the ECO's second round inserted 1,494 hold buffers and routed
  2,961 nets again (run 36's ECO: 159 hold buffers in all).
* The first round's cut of the core reset's slow net (``net1072``) put
  a copy of ``wire1072`` (``spliteco_0``) beside the one far sink, 175 um
  from the rest of the net. Routed, the wire to it took 445 ps at SS
  after round 1 and 509 ps after round 2, and the path from
  ``u_core_reset_sync.stage2`` to ``u_lane7/rst_n`` read -283.1 and
  -388.6 ps (scratch ``openroad`` sessions on the rounds' checkpoints and
  SPEF). Each round's repair timed the nets that it had touched on
  estimates, read the path at about -86 ps and -121 ps, and left it. The
  third round mended it.

The stage ended at setup -157.1 ps (TNS -194.1 ps, three endpoints) and
hold +3.5 ps at FF. The worst path is ``scan_in[16]`` to lane 4's scan
input in the func mode, which crosses the die from the east edge to the
lane at its west end through five repeaters, one of them an HB1xp67; the
other two are ``u_replay.slot[4]`` to ``u_replay.bus_word[90]`` (-21.8 ps)
and ``scan_in[0]`` to lane 0 (-15.2 ps).

5  Tuning stage
===============

The tuning stage followed in the same call (42 minutes). Its own round
mended 57 slow nets with 116 buffers and gave four groups of late port
registers chains of 4 to 10 BUFx4 (150 buffers in all); its two repair
rounds followed on the extraction.

.. list-table:: Tuning rounds of run 39 (flow's extraction)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Edits
     - Nets routed again
     - After routing: setup SS, hold FF, pins over slew or capacitance
   * - 0 (ECO)
     - 
     - 
     - -157.1 ps, +3.5 ps, 113
   * - 1
     - 57 slow nets, 4 port-register chains
     - 209
     - -147.2 ps, -43.4 ps, 24
   * - 2
     - 2 buffers on 29 nets, 72 hold buffers
     - 139
     - -358.8 ps, -3.7 ps, 58
   * - 3
     - 2 buffers on 32 nets, 10 hold buffers
     - 37
     - -57.6 ps, +5.0 ps, 23

The second round repeated what the ECO's first two did. Two HB2xp67 hold
buffers went in behind ``u_frontend.fill[3]``, whose output drives 18
pins; routed, the second of them drove 19.6 fF with 448.7 ps of slew, and
the paths from ``fill[3]`` into the replay unit's bus registers read
-358.8 ps (scratch session on the round's checkpoint). The third round
mended them. On the same path the replay select ``_14505_`` reaches the
bus registers through a chain of twelve ``load_slew`` buffers in series,
about 450 ps, which ``repair_design`` built at placement.

The stage ended at setup -57.6 ps (TNS -192.1 ps), hold +5.0 ps at FF and
+10.6 ps at SS, 23 pins over the slew limit and 1 router marker, which
the marker round did not take since no repeater of the stage lies on its
nets. The worst paths are listed below.

.. code-block:: text

   smp_data[10] -> u_frontend.beat_data[10]               -57.58
   scan_in[16] -> u_lane4 (scan_in[0])                     -52.61
   u_frontend.fill[2] -> u_replay.bus_word[90]              -46.67
   scan_in[0] -> u_lane0 (scan_in[0])                      -16.06
   u_frontend.fill[2] -> u_replay.bus_word[83]              -10.04

The 23 pins over the limit are all lane inputs on the broadcast buses, up
to 421.8 ps (``u_lane5/bus_word[61]``). Timed on the same views in a
top-only session, run 36's layout had 1,393 lane pins over the limit
(run 38).

6  Finish and sign-off
======================

The finish, in the main checkout on a copy of the clone's build (the flow
files are eda0073's, so every stamp held), read setup -55.7 ps and hold
+9.7 ps at SS. ``signoff run signoff/cerise_rpo.toml -j 8`` into a scratch
folder, without ``--record``, gave **SIGNOFF FAIL cerise_rpo** with 26
checks passed (``reports/39_cerise_rpo_signoff.txt``).

.. list-table:: Sign-off of run 39's layout against run 36's
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 36 (3bf043c, scalar lane views)
     - Run 39 (eda0073, views over input slew)
   * - slack
     - pass, setup +14.7 ps SS, hold +3.0 ps FF
     - fail: setup -55.7 ps at SS in func, 8 of 7,464 endpoints, TNS
       -186.5 ps; hold +5.0 ps
   * - electrical
     - pass
     - fail: 23 lane pins over 320 ps at SS (up to 421.8 ps), 20 at TT,
       19 at FF
   * - routing
     - pass
     - fail: one M3 spacing between ``u_lane5`` and ``net6576`` (the
       router's last marker)
   * - record
     - pass (recorded)
     - fail: cell area, setup slack and wire length differ from run 36's
       row, as a new layout must
   * - drc, lvs, ir
     - pass; IR 1.52% VSS, 0.93% VDD
     - pass; IR 1.52% VSS, 0.91% VDD
   * - power
     - 179.39 mW
     - 179.82 mW
   * - bench, coverage, mutants, equiv, gatesim
     - pass
     - pass; the two known survivors

.. image:: img/cerise_rpo_final_run39.png
   :width: 560
   :alt: cerise_rpo finished in run 39: eight lanes in two rows, the spine's cells along its whole length, M6 and M7 over the lanes

The picture was drawn by ``flow/stages/layout_picture.py`` from run 39's
``6_final.def`` with the level's LEFs.

7  Flat timing
==============

``scripts/flat_timing.py`` on run 39's top and the signed-off lane
(``reports/39_flat_timing.txt``) still fails, but what the views over
input slew were made for shows: the pins over Liberty's slew limit, on
the cells of both levels, fell from 1,409 to 45 at SS and from 1,245 to 25
at FF.

.. list-table:: Flat timing, func mode
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 36
     - Run 39
   * - setup at SS
     - -127.7 ps (replay bus into lane 7)
     - -91.2 ps (``scan_in[16]`` into lane 4)
   * - hold at FF
     - -5.0 ps
     - -0.7 ps (lane 3's bank data into ``u_replay``)
   * - pins over the slew limit, SS and FF
     - 1,409 and 1,245
     - 45 and 25

The worst setup path is the scan input that sign-off reads at -50.7 ps
into lane 4's pin; flat timing follows it into the lane and reads it
40.5 ps worse. Of the 45 pins, most are
the lanes' first hold buffers behind the broadcast pins, which the views
see as the 23 pins over; the others are top cells, among them
``u_search.capture_lowrel[87]/D`` at 407.8 ps, driven from a lane output,
which sign-off on the views does not count. The views' output drive is
therefore softer than the lane's real output cells on long top nets. That
was not looked into further.

Clock tree and correlation
--------------------------

The own clock-tree and correlation checks ran on the same layout
(``reports/39_clock_tree_correlation.txt``) and fail, as on run 36, by
more.

.. list-table:: Own checks on the top, run 36 against run 39 (SS unless marked)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 36
     - Run 39
   * - clk skew, SS and FF
     - 166.5 ps, 155.7 ps
     - 196.9 ps, 141.1 ps
   * - pclk skew, SS and FF
     - 98.8 ps, 66.9 ps
     - 142.7 ps, 95.4 ps
   * - lanes against the top's mean
     - -20.7 to +15.7 ps (pass)
     - lanes 1 and 5 at 43.5 ps (fail), the others within 18.5 ps
   * - endpoints within 15 ps: placement, clock tree, global route
     - 48.4%, 55.5%, 70.5%
     - 35.1%, 38.1%, 58.9%
   * - estimate against extraction: M3, M4, M5, M6
     - 1.155, pass, pass, 0.767
     - 1.545, 0.877, 1.243, 0.760

8  Not done, and weaknesses
===========================

* The top at the head fails sign-off. The paths that fail it show three
  causes, none of them mended in this run:

  * ``repair_design`` builds long-wire repeaters from the hold buffers
    HB1xp67 and HB2xp67, which only the hold repair is meant to use, from
    placement on: 10 ``wire`` repeaters at placement, 35 at global
    routing, 78 and 3 ``load_slew`` buffers in the final layout (run 36's
    final layout: 28 and 11). The worst path (``smp_data[10]`` to
    ``u_frontend.beat_data[10]``) runs through six HB1xp67 in a row.
    Barring them outside hold repair is not made here.
  * The repair rounds after routing time what they change on estimates,
    so a round can leave a path hundreds of ps worse once routed
    (sections 4 and 5). Each stage ends on its last round, whatever that
    left.
  * The global router's GRT-0228 dropped the repair passes after the
    first, here as in run 38, and left hold at -100.9 ps at FF for the
    ECO. It also stopped the scratch build at 0.45 in its fourth pass.
    Removed buffers were first suspected, but the first passes, which
    never failed, removed buffers too.

* The build at 0.45 was not routed, so whether 82% in the densest stretch
  would have routed is not known; it ended global routing with better
  timing than 0.40 (setup -94.1 against -112.6 ps), because three repair
  passes ran before GRT-0228 stopped the fourth.
* eda0073's message gives "about 75%" for the densest stretch; the figure
  counted over the rows is 70% (227.2 of 324 um2), as section 2 gives.
* The settings line for the density carries no comment; its derivation is
  in the floorplan document (section 4.4), since a comment would have
  changed the file after run 39's stages had been stamped with it.
* The ECO and tuning stages' routers each held one to three markers for
  25 iterations in every round (about 10 minutes a round).
* Sign-off was run without ``--record``, so ``runs/signoff.csv`` still
  holds run 36's row for the top. Its four failed checks (slack,
  electrical, routing, record) stand as rows in ``signoff/pending`` with
  these figures since 1e6956b; a partial run of the first, second and
  fourth on the same layout then read them OPEN.
* The main build now holds run 39's top; run 38's stages are kept outside
  the checkout. The lane was not rebuilt; no lane input changed.
