.. ============================================================================
.. 33_top_grt_repair.rst : repair at global routing in passes, runs 33 and 34
.. ============================================================================

=====================================================================
Runs 33 and 34: the top's repair at global routing, in passes
=====================================================================

Run 32 left the top with setup -100.5 ps, hold -47.7 ps at FF and 1,141
pins over the slew limit at sign-off, with no ECO to mend them. Scratch
sessions on run 32's checkpoints (section 1) traced most of that to the
repair at global routing. Runs 33 and 34 change that repair, and the top's
ECO stage gains threshold-voltage swaps that need no routing.

1  What the scratch sessions on run 32 found
============================================

Each was an ``openroad`` session on a copy of run 32's checkpoints
(``6_grt.odb``, ``7_route.odb`` with ``7_route.spef``), with the flow's
set-up, and read as stated:

* Slew. At global routing, 347 pins stood over Liberty's 320 ps after the
  stage; on the extraction 1,322 did, and sign-off counted 1,141 at SS, of
  which 927 lie within 25% of the limit. ``repair_design`` in a fresh
  session on the global-routing checkpoint cut the 347 to 88.
* The worst slew, 1.008 ns at global routing (0.877 ns at sign-off) on
  ``_18208_/A2``, is on the ``test_mode`` net from its input buffer to the
  eight lanes. ``repair_design`` leaves that net alone while ``test_mode``
  is held by case analysis; with the case analysis lifted it buffered the
  net (four loads left on the input buffer, now a BUFx5).
* pclk. The port's own driver drove the wire to the root buffer at the
  centre of pclk's tree: 382 ps of slew at global routing, 432 ps at
  sign-off.
* Clock-pin slew. The leaf behind ``clkbuf_leaf_11_u_search.capture_clk``
  held 16 flops over 179 um of the spine (136 ps at TT at sign-off against
  60 ps). On run 34's tree, nine leaves spread over 61.7 to 126.8 um.
* Hold repair. In the session that had routed and balanced the tree, the
  hold repair at global routing took about 40 minutes to insert 3 buffers.
  In a fresh session on the stage's checkpoint, after ``repair_design``,
  an incremental reroute, ``repair_design`` again and ``repair_timing``,
  it inserted 661 in about a minute and met hold at FF before the reroute.
* Setup. In that fresh session, ``repair_timing`` reported +11.1 ps and the
  incremental route that followed read -25.9 ps. The resizer times the
  nets that it changes without their new routes.
* Hold at FF, global route against extraction, per endpoint: the 891
  endpoints within 20 ps at global routing read 18.4 ps more on average
  after routing (178 of them still missed), and the registers' clock
  arrivals read 19.8 ps less (13.6 ps standard deviation).
* A threshold-voltage swap on the routed database, NOR2xp67 from LVT to
  SLVT on the worst path, raised setup from -100.5 to -95.6 ps on the
  flow's extraction, and swapping it back restored -100.5 ps; the wires
  and their parasitics stay as they are. On global-route parasitics a
  pass of swaps that was undone did not restore the timing (setup stayed
  at +35.1 ps and hold at -15.8 ps at FF, from +18.5 and +20.0 ps), so
  the swaps run only on the extracted database; the cause was not traced.

2  Changes
==========

.. list-table:: Changes
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Reason
   * - 084f097
     - ``repair_electrical`` frees the inputs held by case analysis
       (``port_buffer_held_inputs``, the top's ``test_mode``) while
       ``repair_design`` runs, at placement, after the tree and at global
       routing
     - ``test_mode`` net at 0.877 ns of slew at sign-off
   * - 084f097
     - ``clock_port_buffers {pclk}``: a root buffer beside the port, after
       the tree is built
     - pclk root buffer's input at 432 ps
   * - 084f097
     - ``clock_leaf_max_span_um 60``: a clock leaf net whose sinks spread
       further is cut into pieces, each with a copy of the leaf buffer on
       the same input net
     - clock-pin slew 136 ps at TT
   * - 084f097, 01c92a5
     - repair at global routing in passes (``grt_repair_passes 4``,
       ``grt_electrical_margin 20``), each in a session that reads the
       routes from the checkpoint, each ended by a full global route
     - section 1; run 33 below
   * - 01c92a5
     - hold margin at global routing 5 ps on the top
       (``hold_margin_grt_ps``)
     - section 1; run 33's 4,105 hold buffers in one pass
   * - 01c92a5
     - ``eco_vt_swap`` in the ECO stage: swaps between the _L, _R and _SL
       masters of the same size and pin shapes, faster on setup paths and
       slower on hold paths, a pass undone when it costs the other check
     - no routing needed; the top's ECO round does not route (run 32)

The lane sets none of these settings and keeps its flow.

3  Run 33
=========

Run 33 (084f097, from synthesis, 4 threads) also divided the top's C per
um on M2, M3, M4 and M6 by run 32's correlation ratios, and ran its
repair passes in one fresh session with incremental routes. Its global
route read setup -179.6 ps before repair (run 32: -84.4 ps), and after
four passes +18.5 ps, hold +22.1 ps SS and +20.0 ps FF, overflow 0, with
4,105 hold buffers in the first pass. The detailed router began with
41,856 markers (run 32: 14,833) and still had 31,013 after its second
iteration; the run was stopped there. Two causes were read from the logs:

* The incremental route of a session that reads its routes from a
  checkpoint knows only the nets that it routes itself: its final report
  counted 5.9% of the resources used, where run 32's counted 14.2%, so the
  8,377 nets of the first pass were routed into a map that, by that
  count, held none of the other nets.
* The ratios were taken on detailed-route lengths and applied to
  global-route lengths; where a global route is longer, the estimate
  counts the difference twice. This was reasoned, not measured. The
  calibration was withdrawn in 01c92a5.

4  Run 34
=========

Run 34 was built in the main checkout from synthesis (01c92a5's sources;
the global-routing stage ran twice, and its second run, with the
session per pass, is the one recorded), with 4 threads and 10 for the
detailed router, on run 23's lane views. Figures are at SS with OCV on the
flow's parasitics unless a corner is named.

.. list-table:: Run 34 by stage
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Figures
   * - synthesis, placement
     - 12,555 cells (2,875 flops); placed setup +73.2 ps, 12,585 cells
   * - tree
     - setup +32.7 ps, hold +20.3 ps, 1,069 hold buffers, 435 tree
       buffers; pclk's port buffer placed; 9 leaves cut in two
   * - global route and balance
     - sinks 477.6 to 637.0 ps, then 588.9 to 647.9 ps (target 619.5 ps,
       149 pads); setup -75.8 ps, hold -23.3 ps SS, -47.1 ps FF
   * - repair pass 1
     - 826 pins over slew or capacitance; 356 buffers, 1,419 hold
       buffers
   * - repair pass 2 (after a full route)
     - setup -46.5 ps, hold -49.3 ps FF, 34 pins; 74 buffers, 878 hold
       buffers
   * - repair pass 3
     - setup -52.6 ps, hold -25.5 ps FF, 44 pins; 63 buffers, 205 hold
       buffers
   * - repair pass 4
     - setup -32.5 ps, hold -55.3 ps FF, 12 pins; 27 buffers, 1,116 hold
       buffers
   * - after the last full route
     - setup -102.8 ps (TNS -722.3), hold -22.4 ps SS, -77.5 ps FF, 53
       pins, overflow 0, 2,506.4 um2 of cells
   * - detailed route
     - 12,759 markers at first, 0 after 17.3 min; setup -67.1 ps (TNS
       -391.1), hold -32.2 ps SS
   * - ECO stage (no round; swaps)
     - before: setup -64.4 ps, hold -50.4 ps FF, 367 pins over slew or
       capacitance; 98 cells made faster gave setup +2.8 ps; 168 cells
       made slower left hold at FF at -50.4 ps; 266 swaps in all
   * - finish (its own extraction)
     - setup -24.3 ps (TNS -72.7), hold -6.2 ps SS

Each full route moved the clock arrivals as much as the repairs moved the
data: the passes did not converge, and the last route undid most of the
fourth pass. The clock-tree check on the finished layout read the top's
registers at 639.0 to 796.8 ps at SS (mean 702.8 ps, against the balance
target of 619.5 ps), and the lanes' registers 36 to 101 ps before that
mean; the hold misses at FF sit on the lanes' outputs into the top's
capture registers.

The setup difference between the ECO stage (+2.8 ps on the detailed
route's extraction) and the finish (-24.3 ps on the scan input path
``scan_in[2]`` to ``u_lane0/scan_in[2]``, equal to sign-off's) lies on a
port path. Read after the run, ``7_eco.tcl`` reads the SDC before the
SPEF and ``8_finish.tcl`` after it; the port budgets count from the mean
clock arrival at the time the SDC is read, so the ECO stage's port paths
are timed against an unannotated clock. This was read, not tested by a
run.

The whole sign-off, ``signoff run signoff/cerise_rpo.toml -j 10`` from the
main checkout at 01c92a5 with the lock compared, gave SIGNOFF OPEN with 26
checks passed and ``slack``, ``clocks``, ``electrical`` and ``record`` open
(``runs/reports/34_cerise_rpo_signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.024273 ns, scan_in[2] to u_lane0/scan_in[2];
        4 of 7464 endpoints miss
   fail hold/func/SS: -0.00622 ns; 2 endpoints miss
   fail hold/func/TT: -0.025047 ns, u_lane1/score_sqerr[1] to
        u_search.capture_sqerr[169]/D; 46 endpoints miss
   fail hold/func/FF: -0.050444 ns, same path; 448 of 7416 endpoints miss
   fail slew/func/SS: 298 pins over; worst _15798_/A 0.6608 ns
   fail capacitance/func/SS: 1 pin over; hold4844/Y 28.08 fF
   fail slew/func/TT (clocks): 86.619 ps, u_result.word[80]/CLK; 2 pins
   fail port_skew/func/TT/clk: 62.8 ps (at most 58.8); FF 68.8 ps
   PASS  drc, lvs, ir (VSS 1.52 %, VDD 0.92 %), routing, equiv, rtl,
         gatesim, bench, coverage, mutants; power 179.37 mW

Against run 32's sign-off, setup moved from -100.5 to -24.3 ps, the slew
misses from 1,141 to 298 pins and the clock-pin slew from 136.1 to 86.6 ps
at TT, and output setup now passes. Hold at FF got worse (-47.7 to -50.4
ps, 170 to 448 endpoints), and port skew of clk now fails at TT and FF.

The own checks on the same layout, each with its report excerpt under
``runs/reports/``:

.. list-table:: Own checks on run 34
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Figures
   * - ``make check-clock-tree``
     - fail
     - clk skew 157.9 ps SS, 137.5 ps FF (insertion 639.0 to 796.8 ps
       SS); pclk 52.0 ps SS; lanes 0 and 4 at -36.3 ps, the others at
       -83.7 to -101.1 ps from the top's mean; SLVT 1.6%
   * - ``make correlation``
     - fail
     - M2 0.910, M3 1.164, M4 0.954, M6 0.765, M7 0.956; placement 34.9%,
       tree 39.6%, global route 82.3% of the 1,000 worst endpoints within
       15 ps
   * - ``make flat-timing``
     - fail
     - func SS setup -254.6 ps, hold -55.3 ps; func FF hold -62.8 ps;
       shift hold -14.8 ps SS and -25.6 ps FF

``make check-floorplan`` passed 27 of 27 and ``make check-scan`` 40 of
40 on run 34's placement (2,875 of 2,875 scan flops in the chains). Its
layout picture is ``runs/img/cerise_rpo_final_run34.png``.

5  Not done
===========

* A repair at global routing that converges. Neither scheme did: one
  session with incremental routes (run 33) routed blind to the other nets,
  and a full route per pass (run 34) moved the clocks each time. A
  scratch run of run 34's tree with the passes in the routing session and
  hold repaired on placement parasitics (so that it runs fast) read setup
  +10.6 ps after its third pass and -98.4 ps after its last route, with
  hold at -105.4 ps at FF throughout; it was not routed.
* Why hold repair with every global route in the session is slow was not
  traced.
* No ECO round that routes; the hold misses stay in the layout.
* The lane was rebuilt in a scratch copy through 7_eco with 084f097's
  files and 01c92a5's 5_cts.tcl and 7_eco.tcl, and its DEF and views
  equalled run 23's. It was not rebuilt with 01c92a5's 6_grt.tcl; read,
  not run, that file's lane path runs the same commands as 084f097's.
