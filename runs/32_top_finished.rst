.. ============================================================================
.. 32_top_finished.rst : the top finished and signed off whole
.. ============================================================================

==========================================================
Run 32: the top finished on its route and signed off whole
==========================================================

Run 29 routed the top clean with setup -295.8 ps at SS, nearly all of it on
one register: ``u_replay.centre_valid`` selected the source of all 128 bits
of the lane bus word, along the spine, through wire buffers and an
AOI211xp5 of 429 ps. Its ECO never finished, because the incremental global
route after 842 hold buffers ran for over two hours. Run 32 takes the select
apart in the RTL, finishes the top on its detailed route without an ECO
round, and runs the whole sign-off on the result.

1  Changes
==========

The changes are listed below.

.. list-table:: Changes
   :header-rows: 1
   :widths: 14 30 56

   * - Commit
     - Change
     - Reason
   * - 0610f43
     - ``u_replay`` keeps eight copies of its replay select
       (``word_replay``, one per 16-bit slice of ``bus_word``), kept apart
       in synthesis (``synth_keep_registers``)
     - run 29: setup -295.8 ps from ``u_replay.centre_valid`` to
       ``bus_word[50]`` after routing
   * - 78e0030
     - the top's ECO stage runs no round (``eco_round_limit 0``), so the
       top is finished on its detailed route
     - the ECO's global route on the routed top does not converge (section 3)

The RTL change passed the bench (14 of 14), coverage and mutants
(``signoff run --only bench,coverage,mutants``) before the run, and the
whole sign-off below ran ``equiv``, ``rtl`` and ``gatesim`` on it.

2  Results
==========

Run 32 was built in the main checkout from synthesis at 0610f43 on run 23's
lane views, with 4 threads and 10 for the detailed router. The ECO stage
and the finish ran at 78e0030. The table compares it with run 29 (flow,
SS with OCV, the flow's extraction after routing).

.. list-table:: Runs 29 and 32
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 29 (cb71bb8)
     - Run 32 (0610f43)
   * - synthesis flops
     - 2,868
     - 2,875
   * - tree: setup, hold (SS)
     - +31.4 ps, +14.2 ps
     - +36.2 ps, +23.6 ps
   * - hold buffers after the tree
     - 1,261
     - 1,070
   * - clock arrivals at global route, after padding
     - 577.6 to 721.7 ps
     - 576.7 to 658.4 ps
   * - global route: setup, hold SS, hold FF
     - -69.5, -23.2, -55.9 ps
     - -103.6, -27.6, -78.9 ps
   * - hold buffers added at global route
     - 58
     - 3
   * - detailed route: setup (TNS), markers, time
     - -295.8 ps (-3,906.6), 0, 20.7 min
     - -100.5 ps (-1,108.8), 0, 21.3 min
   * - after routing: hold SS (7_route.rpt), hold FF (ECO stage)
     - -26.2 ps, -49.1 ps
     - -8.4 ps, -47.7 ps

The replay path is gone from the worst paths. Run 32's worst setup path runs
from ``u_search.capture_lowrel[96]`` (an SDFHx1 whose QN takes 165 ps into
two wire buffers) to ``u_search.g_column[0].upper_score[28]``. At global
route the setup repair reported +11.3 ps, but after the legalization and
the incremental route that follow it, the same session read -103.6 ps.

The whole sign-off, ``signoff run signoff/cerise_rpo.toml -j 10`` from the
main checkout at 78e0030 with the lock compared, gave SIGNOFF OPEN with 26
checks passed and ``slack``, ``clocks``, ``electrical`` and ``record`` open
(``runs/reports/32_cerise_rpo_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.10053 ns, u_search.capture_lowrel[96]/QN to
        u_search.g_column[0].upper_score[28]/D; 33 of 7464 endpoints miss
   fail output_setup/func/SS: -0.020427 ns, u_result.res_valid/QN to res_data[3]
   fail hold/func/FF: -0.047743 ns, u_replay.g_half[0].word[68]/QN to
        u_replay.bus_word[19]/SI; 170 of 7416 endpoints miss
   fail slew/func/SS: 1141 pins over; worst _18208_/A2 0.8768 ns
   fail capacitance/func/SS: 6 pins over; worst hold4950/Y 32.29 fF
   fail slew/func/TT (clocks): 136.09 ps, u_search.capture_sqerr[215]/CLK;
        24 of 2875 pins over
   PASS  ir: VDD 0.987 %, VSS 1.518 % (at most 1.6)
   PASS  drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants

Hold misses at SS by 8.4 ps and at TT by 31.5 ps. The own checks ran on the
same layout:

.. list-table:: Own checks on run 32
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figures
   * - ``make check-floorplan``
     - pass
     - 27 of 27
   * - ``make check-scan``
     - pass
     - 40 of 40 chain checks, 2,875 of 2,875 scan flops in the chains
   * - ``make check-clock-tree``
     - fail
     - clk skew 99.5 ps SS, 90.8 ps FF (insertion 583.9 to 683.3 ps SS);
       pclk 98.6 ps SS; lanes 2 and 6 at -40.6 and -42.4 ps from the
       top's mean (at most 30); SLVT 1.1%
   * - ``make correlation``
     - fail
     - M3 1.181, M6 0.786; placement 30.2%, tree 35.9%, global route
       64.2% of the 1,000 worst endpoints within 15 ps
   * - ``make flat-timing``
     - fail
     - func SS setup -382.4 ps on paths through the lanes' pins, hold
       -29.3 ps; func FF hold -47.7 ps; shift passes

A clean ``make signoff`` of 78e0030 with 4 threads rebuilt both levels
with the same lane views and layout as run 23 and the same top DEF and
SPEF (the date aside) as run 32, and its top sign-off gave SIGNOFF OPEN
with 25 checks passed (``lock`` not compared in a clone;
``runs/reports/32_make_signoff.txt``).

3  The ECO's global route
=========================

Scratch ECOs on run 29's route (in clones of 7c097ee with a timed
7_eco.tcl) looked at why its round did not route:

* A full global route of every net after the round's repairs listed 11%
  fewer M2 resources (716,975 against 806,809) than the global-routing
  stage, because the routed wires of the unchanged nets count against
  them. It was stopped at its 19th extra iteration. With every signal wire
  removed first, the resources matched, but the route was still at its
  48th of 50 extra iterations after about 65 minutes, and was stopped.
* The incremental route with ``-congestion_iterations 5 -allow_congestion``
  finished in 29 s with an overflow of 12,599, and the detailed router
  began at 28,849 markers and stood at 1,787 after 12 iterations, when it
  was stopped.

So the top's ECO stage runs no round until a repair that routes is found.

4  Hold repair at global routing
================================

The hold repair at global routing found 2,612 endpoints and inserted 3
buffers in about 40 minutes. A scratch run on run 32's tree with
``-allow_setup_violations`` inserted 1 and ended at the same -45.9 ps, so
the design's setup misses are not what stops it. The resizer also backs a
buffer out when the driver's slew rises, which on global-route parasitics
may be the cause; this was not traced.

5  Not done
===========

* No ECO: the slew, capacitance and hold misses above stay in the layout.
* The setup miss at ``u_search.capture_lowrel[96]`` and the loss between
  the repair and the end of the global-routing stage were not traced.
* Flat timing reads -382.4 ps on paths through the lanes' pins where the
  lanes' Liberty views read -100.5 ps; the difference was not traced.
* The picture of the finished top is ``runs/img/cerise_rpo_final_run32.png``.
