.. ============================================================================
.. 10_lane_second_route.rst : lane routed again, its sign-off and the top's try
.. ============================================================================

====================================================
Runs 10 to 12: lane routed again, sign-off, top try
====================================================

Run 10 took the lane from synthesis to GDS with the flow of commit 37ec3bf,
which buffers the scan enable and the scan outputs, halves the M5 strap pitch
and keeps 20 ps of hold after global routing. Run 11 was ``signoff run`` on
that lane, and run 12 a first pass of the top on run 10's views, stopped at
global routing. The fixes that they called for are in commit 650cf8c.

Run 10
======

The stage reports are listed below (SS with 5% OCV unless noted).

.. list-table:: Lane stages of run 10
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
   * - placement
     - +61.2
     -
     -
     -
     -
     - 26,006
   * - clock tree
     - -2.5
     - +24.3
     - +5.7
     -
     -
     - 28,267
   * - global route
     - +5.5
     - +45.1
     - +15.8
     - 0
     -
     -
   * - detailed route
     - +5.9
     - +41.2
     - -0.1
     -
     - 0
     -

Detailed routing took 19.4 minutes on 8 threads. The FF hold miss is one
path into the sample bank's ``ce_in``, whose clock arrived 54 ps after the
launching register's. A trial of the new ECO stage (``flow/stages/7_eco.tcl``
with a 5 ps margin) on this layout gave FF hold +8.4 ps, setup +5.7 ps and no
DRC marker.

Run 11
======

``signoff run signoff/rpo_lane.toml -j 4`` gave SIGNOFF FAIL with 21 checks
passed. The run-09 misses on scan-enable slew, scan-output buffers, IR drop
and DRC were gone: IR drop read 0.28% (1.96 mV) against 0.4%, and DRC had no
marker outside the rules that stock blocks break too. Power read 22.6 mW.

.. list-table:: Misses of run 11
   :header-rows: 1
   :widths: 16 40 44

   * - Check
     - Figure
     - Cause and fix in 650cf8c
   * - slack
     - hold -10.0 ps at FF, one endpoint (``u_bank.u_ram/ce_in``)
     - sign-off's extraction read 10 ps less than the flow's; the ECO stage
       repairs hold with 15 ps on extracted parasitics
   * - electrical
     - 6 pins at 0.34 ns slew at SS against 0.32
     - the ECO stage repairs slew with a 10% margin
   * - clocks
     - clock slew 62.0 ps at TT on ``u_ctrl.address[6]/CLK``, against 60
     - the sample bank's 25 fF clock pin shared that leaf; each SRAM now
       gets its own buffer beside the nearest leaf buffer
   * - rtl
     - 33 registers differ (``u_sova.flush_bit``, ``u_score.error``,
       ``u_score.history[2]``)
     - synthesis named the flops of a one-bit unpacked array in reverse
       order, so ``flush_bit[k]`` was compared with ``flush_bit[22-k]``; the
       three such register arrays are now packed
   * - record
     - no lane row in ``runs/signoff.csv``
     - recorded once a run passes

Correlation of run 10
=====================

``scripts/correlation.py rpo_lane`` on run 10 failed. Pre-route wire
capacitance was 22%, 12% and 34% above extraction on M3, M4 and M5, and
placement timing was more than 15 ps optimistic on 214 of the 1,000 worst
endpoints (clock tree 14, global route none). The optimistic endpoints were
lane inputs into ``u_ctrl``, where hold repair after the tree had put up to
227 ps of HB4xp67 cells on a port path with a 4 ps hold miss. The layout held
4,055 HB4xp67 cells. The hold buffer list now stops at HB2xp67, and the wire
capacitance takes a quarter occupancy and a top-layer value (technology
document, section 4).

Run 12
======

The top, run on run 10's lane views with the flow of 37ec3bf, reached a
clock tree with setup -19.5 ps, hold +16.6 ps at SS and +8.0 ps at FF and a
mean latency of 488 ps. The lanes' clock pins arrived at 203 to 217 ps, which
with their 259 ps of insertion puts their registers within 30 ps of the top's
mean. After global routing, before repair, setup read -187 ps and hold
-117 ps, and repair left setup at -95 ps (``u_lane4/scan_in[0]``) with 2,931
hold misses, so the run was stopped. The clock had been routed on M2 to M7
while the tree was estimated on M7; the top now routes its clock on M6 and
M7. Whether that alone explains the jump was not measured.

Not run here: the top's detailed routing and sign-off, flat timing.
