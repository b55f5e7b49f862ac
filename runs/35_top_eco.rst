.. ============================================================================
.. 35_top_eco.rst : the top's routed ECO rounds on run 34's route, run 35
.. ============================================================================

=====================================================================
Run 35: the top's routed ECO, on run 34's detailed route
=====================================================================

Run 34 finished the top on its detailed route with threshold-voltage swaps
only, and its whole sign-off left setup -24.3 ps at SS, hold -50.4 ps at
FF on 448 endpoints, 298 pins over the slew limit, clock-pin slew of
86.6 ps at TT and clk port skew of 62.8 ps at TT. Run 35 keeps every stage
of run 34 up to the detailed route (the same ``7_route.odb``) and gives
the top's ECO stage routed rounds that mend the clock, delay the lanes'
clock pins, cut slow nets and repair slew, setup and hold.

1  What the scratch sessions on run 34's route found
=====================================================

Each was an ``openroad`` session on a copy of run 34's ``7_eco.odb`` or
``7_route.odb`` with its SPEF, with the flow's set-up, 10 threads for the
router, read as stated.

* Constraints. With the SDC read after the SPEF, as the finish stage and
  sign-off read it, the session read setup -25.0 ps at SS and hold
  -6.2 ps at SS and -50.4 ps at FF, against sign-off's -24.3, -6.2 and
  -50.4 ps. Read before the SPEF, as the ECO stage did, the port path
  ``scan_in[2]`` to ``u_lane0/scan_in[2]`` read +2.8 ps.
* Lanes. Per lane, the paths that a lane launches held -33.7 to -50.4 ps
  at FF and +126.0 ps or more at SS; the paths into a lane held +97.4 ps
  or more at FF. A BUFx4 ahead of a lane's clock pin moved those by about
  +13 ps at FF and -25 ps at SS; four or five a lane took the lanes'
  outputs to +5.1 ps or more at FF with setup of +25.7 ps or more, and
  left the worst hold at -36.8 ps, on scan-in paths inside the top.
* Clock. The top's tree nets carry much more resistance than the tree
  builder's estimate on M7 allowed: on the extraction, the level-1 net of
  the capture gate's tree (53 fF of wire over 124 um) reached its leaf
  buffers with up to 264 ps of slew at SS and another with 300 ps; the
  pclk root's input saw 375 ps. The capture registers, the lanes' hold
  endpoints, were the latest of the clk registers (758 to 797 ps at SS).
  Between the end of the global-routing stage and the extraction the
  registers' clock arrivals moved by -6.4 ps on average (-45 to +19 ps),
  so the 157.9 ps skew of sign-off already stood at global routing.
* A first routed round with the lane pads, ``repair_design``,
  ``repair_timing`` and hold repair with 15 ps: 1,041 new cells, 2,136
  nets routed again, 65 s of incremental global routing with congestion
  allowed, 20 minutes of detailed routing ending on 4 markers. On its
  extraction setup read -155.0 ps: the output net of a capture register
  grew from 7.5 to 29.2 fF once routed again. Hold read -25.1 ps at FF,
  and 592 pins stood over the slew limit.
* The same stage as run 35 without the slow-net cuts (three rounds, the
  clock mended in the first): setup -56.6, -55.1 and -1.3 ps after the
  rounds, +3.6 ps after 14 threshold-voltage swaps, hold +3.4 ps at FF and
  +19.4 ps at SS, 5 router markers, 372 pins over slew or capacitance. Of
  the 372, 303 were on five scan-enable nets, each of about 90 flops
  behind a BUFx24 that ``repair_design`` had inserted; with every
  unchanged cell held, the BUFx24 landed up to 16 um from its flops; on
  the first round's extraction one such net held 1.4 to 3.8 kohm from its
  driver to each flop and gave them up to 700 ps.
* Freeing the unchanged cells within 3 um of each changed one freed 7,271
  cells; the first round's incremental global route then ran 27 minutes
  without finishing and was stopped.
* Markers. In every routed round the router held 3 to 6 markers from
  about its 11th iteration to its 30th: M3 via pads 13 nm below an upper
  lane's edge (y = 117.18 um), on nets that the round routed again along
  the top of the spine on the last tracks before the lanes. Routing those
  nets again from fresh global routes did not clear them, nor did
  blocking M3 and M4 in a 70 nm strip beside the lane edge around each
  marker for one more detailed route (5 markers became 6).

2  Changes
==========

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/stages/7_eco.tcl``
     - A level may read the SDC again after the SPEF
       (``eco_sdc_after_spef``), let its incremental global route end with
       congestion (``eco_grt_allow_congestion``), mend clock nets in its
       first round (``eco_clock_slew_ps``, ``eco_clock_pin_slew_ps``,
       ``eco_clock_segment_um``), cut buffered signal nets with driver
       copies in that round (``eco_split_slew_ps``), delay hardened
       blocks' clock pins (``eco_block_pad_*``), set its own hold margin
       and target (``eco_hold_margin_ps``, ``eco_hold_target_ps``), free
       unchanged cells near changed ones (``eco_free_radius_um``) and
       route the nets of the last markers again (``eco_marker_reroutes``).
       A round that mends the clock repairs only slew and capacitance. The
       rounds call ``repair_electrical`` (``repair_design`` with the held
       inputs freed) where they called ``repair_design``.
   * - ``flow/settings/cerise_rpo_eco.tcl``
     - Three rounds, congestion allowed, the SDC after the SPEF, clock
       limits 150 ps and 55 ps at SS with repeaters every 50 um, lane pads
       to 12 ps of hold at FF keeping 20 ps of setup at SS, slow-net cuts
       over 290 ps, hold margin 5 ps and target 2 ps, no freed cells, two
       marker reroutes.

The lane sets none of these. Rebuilt from its ``7_route.odb`` with this
``7_eco.tcl``, the lane's ``7_eco.odb`` is byte-identical to run 23's, so
its DEF, views and SIGNOFF PASS stand.

3  Run 35
=========

Run 35 is run 34's design from synthesis to the detailed route (the same
``7_route.odb``, built from 01c92a5's sources) with the ECO stage of
8638364, run in a scratch copy of the checkout that held the same files,
on 10 threads (the top's ``route_threads``); its checkpoint, SPEF and
reports were then taken into the main build, whose ECO stamp was computed
from the same files, and the finish, views and hand-off ran there. The
ECO stage's log lines and reports stand in
``reports/35_cerise_rpo_flow.rpt``.

.. list-table:: Run 35's ECO rounds (flow's extraction, SS setup, FF hold)
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - Round
     - What it changed
     - Setup after
     - Hold after
     - Slew or cap pins after
   * - before
     - run 34's detailed route
     - -67.8
     - -50.4
     - 367
   * - 1
     - 8 clock nets mended with 13 buffers, 20 slow nets cut with 20
       driver copies, ``repair_electrical``; 161 nets routed again; two
       marker reroutes took the router's markers from 3 to 6 and 9
     - -53.6
     - -36.9
     - 101
   * - 2
     - lane pads (2 buffers on most lanes), ``repair_electrical``,
       ``repair_timing``, 154 hold buffers; 394 nets routed again; the
       marker reroutes left 7 and then 11 markers
     - -6.8
     - +3.8
     - 62
   * - 3
     - 5 hold buffers and the repairs; 49 nets routed again; the detailed
       route ended on 0 markers
     - -4.0
     - +5.0
     - 56
   * - swaps
     - 32 cells to a faster flavour
     - +6.1
     - +5.0
     - 

The finish read setup +6.1 ps and hold +20.8 ps at SS and +5.0 ps at FF.

4  Whole sign-off of run 35
===========================

``signoff run signoff/cerise_rpo.toml`` on the main checkout at 8638364
with the pending list of this commit, the lock compared
(``reports/35_cerise_rpo_signoff.txt``). A first whole run failed
``levels``: the lane's GDS in the build had been written again by a
rebuild in an earlier session, equal to the GDS that run 23's sign-off
judged except for 928 bytes at the date fields of its library and
structure headers (compared with ``cmp -l``), and ``slack`` failed on the pending row that nothing failed under
any more. The build's lane GDS was put back to the file that run 23
judged, the row was removed, and the run was repeated; its figures are
those below.

The run gave SIGNOFF OPEN with 27 checks passed, and clocks, electrical
and record open:

* ``slack`` passes in both modes at every corner: setup +6.1 ps at SS
  (func, ``u_search.capture_sqerr[196]`` to
  ``u_search.g_column[0].upper_score[27]``), output setup +12.7 ps; hold
  +20.8 ps at SS, +12.1 ps at TT and +5.0 ps at FF (run 34: setup
  -24.3 ps, hold -50.4 ps at FF on 448 endpoints).
* ``electrical``: 19 pins over the 0.32 ns slew limit at SS (worst
  0.426 ns, ``_15788_/A``), 15 at TT and 49 at FF (worst 0.359 ns); no pin
  over its capacitance limit (run 34: 298 pins and one).
* ``clocks``: clock-pin slew 46.3 ps at TT, passing (run 34: 86.6 ps);
  clk port skew 80.0 ps at SS, 85.9 ps at TT and 89.2 ps at FF against
  58.8 ps, on 4 of 163 port registers, the worst
  ``u_search.capture_sqerr[18]``, which drives ``scan_out[33]`` (run 34:
  62.8 and 68.8 ps). pclk's port registers pass (68.5 ps against 250).
* ``record``: no top row in ``runs/signoff.csv``, since no top run has
  passed.
* DRC (0 in the windows that the deck ran on), LVS, routing (no open,
  short or rule violation), IR drop (1.52% on VSS at ``u_lane3``, 0.93%
  on VDD, against 1.6%), power 179.39 mW with each lane's 22.19 mW,
  equivalence, RTL, gate-level simulation, bench (window 4,145 cycles,
  turnaround 50), coverage, mutants (28 of 30, control 20 of 20) and
  levels pass.

5  Own checks on run 35
=======================

Run in the main checkout at 8638364 on run 35's layout:

* ``make LEVEL=cerise_rpo check-scan``: 40 of 40 chains pass
  (``reports/35_cerise_rpo_scan_shift.txt``).
* ``make LEVEL=cerise_rpo check-clock-tree``: fails on skew: clk 155.4 ps
  at SS and 146.2 ps at FF, pclk 98.5 ps and 66.8 ps, against 30 ps. The
  lanes' offsets pass now, at -17.6 to +20.4 ps from the top's mean (run
  34: -36.3 to -101.1 ps at SS). SLVT 1.3%
  (``reports/35_cerise_rpo_clock_tree.rpt``).
* ``make LEVEL=cerise_rpo correlation``: fails: M3 1.157 and M6 0.768 of
  extraction; 49.4%, 55.5% and 69.0% of the 1,000 worst endpoints within
  15 ps at placement, tree and global routing. The reference is now the
  extraction after the ECO rounds, which changed 604 nets, so the global
  route's share fell from run 34's 82.3%
  (``reports/35_cerise_rpo_correlation.rpt``).
* ``make flat-timing``: fails on setup only: func -118.4 ps at SS (TNS
  -484.3 ps); hold passes in both modes at SS and FF
  (``reports/35_flat_timing.rpt``).
* ``make LEVEL=cerise_rpo check-floorplan`` was not run again: its input,
  the placement checkpoint, is run 34's (27 of 27 passed).

6  What is still open
=====================

* Slew on 19 pins at SS and 49 at FF, and the late port registers of the
  capture gate's tree. A fourth round could take them, but a round of the
  stage always starts from the detailed route, so that is a run of about
  two hours with these settings.
* Routing the nets of the markers again made them more in both rounds
  where it ran; the third round's own detailed route cleared them.
* The repair at global routing still does not converge (runs 32 to 34),
  and the clock tree's estimate before routing misses the resistance
  that the extraction finds; run 35 mends what follows from those after
  the detailed route.
