.. ============================================================================
.. 20_top_route_speed.rst : the top's detailed routing time, and run 21
.. ============================================================================

=====================================================
Runs 20 and 21: the top's detailed routing time
=====================================================

Run 19's detailed route began with 23,580 router markers and still had 446
after 15 iterations and over three hours on 8 threads, when the session's
stop ended it. Run 16 had begun with 16,693 and ended clean in 62.8 minutes.
Between the two, the global-route layer adjustments had been lowered (to
hold the clock trunks in the spine), the lanes had gained their own M6 and
M7 straps, and the clock balance had added its pads.

Where the cells are
===================

The top's logic lies in the spine between the two lane rows. On run 19's
global-route database, 20 um bins of the spine band (y from 104.5 to
118.0 um, 270 um2 a bin) hold 140 to 185 um2 of standard cells, with 5,000
to 6,900 pins a bin, from x = 80 to 340 um; the spine's two ends are nearly
empty. The router's late markers were on M2 to M4 (shorts, end-of-line
keep-outs and spacing). The new lane straps reach no further than the lanes:
the spine band holds only the top's own grid (two M6 straps, M5 and M7
crossings), as read from run 19's grid database.

Run 20: three variants from synthesis
=====================================

Each variant was built with ``make LEVEL=cerise_rpo route`` in a clean clone
of 289a4f0 with one settings change, on the lane views of run 13, with 5
router threads each while the three ran side by side. Placement and the tree
of variants A and C equal run 19's (12,888 placed cells, +79.9 ps at
placement, +34.9 ps after the tree). All three global routes ended without
overflow.

.. list-table:: Run 20 variants (global route at SS, router markers per iteration)
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Variant
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Router markers
   * - run 19: M2-M3 0.20, M4-M5 0.10, M6-M7 0
     - +11.2
     - -16.8
     - -34.3
     - 23,580, 9,113, 8,970, ... 446 after 15 iterations
   * - A: run 16's 0.30, 0.30, 0.20, 0.20, 0.10, 0.10
     - -33.5
     - -41.5
     - -67.0
     - 18,990, 3,750 (stopped)
   * - B: as A, placement padded one site each side
     - -63.0
     - -47.0
     - -76.7
     - 18,160 (stopped)
   * - C: 0.45, 0.40, 0.30, 0.25, 0.10, 0.10
     - +3.4
     - -82.7
     - -70.3
     - 14,553, 1,539, 1,263, 102, 30, 0

Variant C routed clean in 66.0 minutes on 5 threads (iterations of 25, 27,
6, 3, 1 and 0.4 minutes), against run 19's unfinished three hours on 8. A and
B were stopped once C's second iteration had ended below theirs. B's padding
spread the spine (at most 136 um2 a bin at placement) but lost 10 ps at
placement and 30 ps at global route, and began with more markers than C.

With C's adjustments the global router detours more clock wire than with
run 19's: the first global route read 451 to 661 ps at the clock pins, and
the balance's three passes added 188 pads to a target of 637.5 ps (run 19:
180 pads, target 573 ps). Hold before the ECO is correspondingly worse.

Run 21
======

Run 21 is variant C with the router's thread count at 10, from synthesis on
the committed flow. Its global route equals run 20 C's (setup +3.4 ps, hold
-82.7 ps at SS and -70.3 ps at FF, no overflow), and its router began with
the same 14,553 markers.

Its ECO (``flow/stages/7_eco.tcl`` with ``flow/settings/cerise_rpo_eco.tcl``)
began at setup -12.9 ps (SS) and hold -60.7 ps (FF) on the routed
extraction. Its round repaired 260 slew violations (142 cells resized, 89
buffers) and 1,615 hold endpoints with 1,446 hold buffers. A first try on
run 20 C's route, legalizing freely, had 8,677 nets to route again; holding
the unchanged cells in place left 4,848. The incremental global route took
17 minutes on one thread, and the detailed router began with 18,733
markers and fell to 6 by about its 20th iteration. Its 49th iteration then
ran for about 40 minutes on 10 threads with no line in its log after 90%,
and the stage was ended by hand. Run 21 has therefore no ECO database, and
the ECO's timing, the finish and the checks on them are open. The ECO as it
stands does not serve the top: 1,446 hold buffers in the crowded spine
cost a detailed route as long as the first, and the router's last markers
around them did not clear.

Scan shift passes 40 of 40 chains on run 21's placement
(``reports/21_cerise_rpo_scan_shift.txt``).

Run 22: a partial sign-off of run 21's route
============================================

To have sign-off's reading of the new grid and tree, run 21's routed
database (``7_route.odb`` and its SPEF) was finished without an ECO in a
scratch clone of fd64a71 (``8_finish.tcl`` run by hand on a copy named as
the ECO's checkpoint) and judged by ``signoff run --only
ir,clocks,electrical,slack,parasitics``
(``reports/22_cerise_rpo_signoff_partial.txt``). This is not the flow's
product, since the ECO is missing, and no other check ran.

.. list-table:: Run 22 (sign-off, run 21's route without ECO)
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ir
     - passes: 0.91% on VDD (6.37 mV) and 1.52% on VSS (10.6 mV) against
       1.6%, worst over lane 3; run 17 read 2.37% and 2.91%. These equal
       the own static solve of run 18.
   * - clocks
     - port skew passes; clock-pin slew at TT fails, 260 ps against 60 at
       ``u_replay.column_valid[0]/CLK``, 56 of 2,851 pins (run 17: 354 ps,
       55 pins). That leaf (``clknet_3_2__leaf_clk_regs``) joins 13 pins
       from x = 73 to 214 um.
   * - slack
     - setup -201.8 ps at SS from ``u_core_reset_sync.stage2`` to the
       enable of ``u_search.u_combine_gate`` (75 endpoints); hold -72.7 ps
       at SS and -67.6 ps at FF (753 endpoints at FF) with no ECO
   * - electrical
     - 982 pins over the 0.32 ns slew limit at SS (worst 0.88 ns on the
       reset's distribution), one pin over its capacitance limit
   * - parasitics
     - passes

The setup miss (``reports/22_cerise_rpo_reset_gate_path.rpt``) is the one
of run 17. Its launch clock passes fifteen BUFx16f delay buffers that the
tree builder put on the register branch, so the reset synchronizer's
clock pin is reached at 652 ps against the clock gate's 346 ps, and the
synchronized reset then takes 0.97 ns from that clock pin through its
distribution (OA21, INVx8 with fanout 25, two BUFx24 with fanouts 38 and
17, NAND2) to the gate's enable. The flow's own
timing after routing does not show this path: on run 21's ``7_route.odb``
and SPEF it reads +4.6 ps with the same Liberty views, SDC and derates
(dmp_ceff_elmore; arnoldi gives -30.7 ps, prima +6.6 ps). The wire
capacitances along the path equal sign-off's, but its resistances do not:
the net behind ``wire872`` sums 4,084 ohm over 78 resistors in the flow's
SPEF against 6,065 ohm over 117 in sign-off's SS SPEF, and over the whole
top the flow's SPEF holds 6.36 Mohm in 120,856 resistors against 9.92 Mohm
in 188,888 (64%). The extra resistors look like vias, which the flow's
OpenRCX extraction with the kit's rules does not give their own
resistance; that was not confirmed further. So the flow times the top's
long, wire-dominated stages shorter than sign-off, by up to 30% (``wire872``
138 ps against 197 ps), and repairs against the wrong figures; this is the
resistance side of requirement 8's correlation, which so far compared
capacitance only. A registered copy of the reset near the search's clock
gates is an RTL change, and is not made here.

The routed picture (``img/cerise_rpo_route_run21.png``) shows the spine's
M6 and the vertical M7 that carries the result and status ports from the
spine to the south edge over lanes 1, 2, 5 and 6.
