.. ============================================================================
.. 43_scan_enable.rst : scan enable timed in shift mode, one settings file a level
.. ============================================================================

===================================================================
Run 43: scan enable timed in shift mode, one settings file a level
===================================================================

Both shift SDCs held ``scan_en`` at 1 by case analysis, so no sign-off mode
timed it: the setup and hold checks were off at every SE pin (4,102 a lane,
2,851 at the top) and at the test-enable pins of the clock gates. The flow's
stages free it, but against the 850 MHz clock and with its setup cut. The
top's flow also spread over three settings files (``cerise_rpo.tcl``,
``cerise_rpo_eco.tcl``, ``cerise_rpo_tune.tcl``), and the Makefile chose the
top's last stage and its block views by the level's name. Run 43 rebuilds
both levels from RTL with both changes (THREADS=4, the top's router on 10
threads, main build). The lane was signed off in both modes. The top did
not reach its finish before the session ended, so it has an early sign-off
of its placed checkpoint only.

1  Changes
==========

.. list-table:: Changes of run 43
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``constraints/rpo_lane_shift.sdc``
     - ``scan_en`` is left free (8f1ed00).
   * - ``constraints/cerise_rpo_shift.sdc``
     - ``scan_en`` is left free. Its input delay counts from clk (3,000 ps),
       a minimum delay of 0 on pclk checks its hold at the pclk chain's SE
       and clock-gate pins, and its setup there is bounded by
       ``set_max_delay 10000 -ignore_clock_latency`` from the port
       (6dc4943).
   * - ``flow/stages/abstract.tcl``
     - The views are written with ``scan_en`` free, so the lane's view
       carries the setup and hold of its ``scan_en`` pin (at SS 1,214.9 to
       1,401.7 ps of setup and up to 97.6 ps of hold over the input slew).
   * - ``flow/settings/cerise_rpo.tcl``
     - Takes the ECO and tuning choices of the two removed files, unchanged.
       Both settings files list their stages (``flow_stages``) and their
       hardened blocks (``flow_blocks``).
   * - ``Makefile``
     - Chains the stages in the settings' order, finishes the last one's
       checkpoint and takes block views and GDS from ``flow_blocks``, with no
       branch on a level's name. The stamps hash only the SDC files that
       the settings give the stages (55d3386), and ``make taps`` takes its
       parameter from ``synth_size_parameter`` (39da82d); neither commit was
       in run 43's build.
   * - ``flow/stages/7_eco.tcl``, ``7_tune.tcl``, ``8_finish.tcl``,
       ``setup.tcl``
     - Stage defaults through ``setting_default``, which gives way to the
       level's setting. The finish opens the last stage's checkpoint.

2  Shift SDC of the top
=======================

The pclk chain's SE pins and clock gates take the same ``scan_en`` as the
clk domain, so its paths into the pclk domain are crossings. Sign-off bounds
every crossing with a ``set_max_delay -ignore_clock_latency`` and holds the
longest one to the specification's 1.17647 ns, which the tester's window of
3,000 ps alone exceeds. The forms below were tried, each with an early
sign-off (``--early``) of this run's placed top unless named otherwise.

.. list-table:: Forms of the scan-enable constraint at the top
   :header-rows: 1
   :widths: 46 54

   * - Form
     - Early sign-off
   * - input delay on clk and pclk (``-add_delay``), the launch from the
       other clock a false path through the port (8f1ed00)
     - CI at 47ed45d, on the synthesized netlist: ``constrained`` fails with
       no bound on the paths into ``u_apb_regs.u_config_gate.u_icg/SE``,
       ``u_apb_regs.u_staging_gate.u_icg/SE`` and, from pclk, 40 clock-gate
       SE pins of the clk domain
   * - as above with ``set_max_delay 10000`` through the port
     - ``exceptions``: both bounds match no path; ``sdc``: 10 ns against
       1.17647 ns
   * - as above through ``[get_nets scan_en]``
     - the timer crashed (signal 11 in ``sta::ExceptionThru::matches``,
       called from ``inputDelayTag``)
   * - as above through the input pins of the port's net
       (``get_pins -of_objects``)
     - ``exceptions``: both bounds match no path, although an own sta
       session reported the bound on ``scan_en`` to
       ``u_apb_regs.staging[29]/SE`` (slack +5,355.5 ps); ``sdc`` as above
   * - maximum delay on clk only, minimum delay on pclk, the bound through
       the same pins from clk to pclk
     - ``exceptions``: the bound matches no path; ``sdc`` as above
   * - maximum delay on clk only, minimum delay on pclk,
       ``set_max_delay 10000`` from the port to pclk (6dc4943)
     - ``constrained`` and ``exceptions`` pass; ``sdc`` fails on
       ``limits/shift`` only

The last form is committed. The pclk domain's SE and clock-gate pins get
their hold from pclk's own edge and their setup from clk's edge under the
bound of one shift period. ``sdc:limits/shift`` stands in
``signoff/pending``, for the whole and for the early run (``early/``), with
the reason that the bound of one functional clk period, which the
specification gives for the crossings, misstates shift mode. In an own sta
session on the top's clock-tree checkpoint with that SDC, the scan
enable reached 2,925 endpoints. Its worst setup read +3,449.5 ps into
``u_lane4/scan_en`` and +4,586.5 ps into ``u_apb_regs.staging[29]/SE``,
and its worst hold +76.6 ps at ``u_search.half_valid/SE`` (estimated
parasitics, SS, with 8f1ed00's pclk input delays).

3  Lane
=======

The lane was rebuilt from RTL at 8f1ed00 in 48 minutes. Its ECO stage read
run 23's figures: setup -15.1 ps before and +5.8 ps after three rounds at
SS, hold +7.8 ps at FF, 506 nets routed again, 0 markers. Its view now
carries the ``scan_en`` arcs.

.. code-block:: text

   signoff run signoff/rpo_lane.toml -j 8 (run 43, without --record)
   FAIL  record       12 of 14 items passed
           fail exceptions: 3, recorded as 4 (within 0.02)
           fail timed_endpoints: 21713, recorded as 17594 (within 352)
   signoff run signoff/rpo_lane.toml -j 8 --record
   SIGNOFF PASS rpo_lane: 27 passed
   setup/shift/SS    5.2929 ns, scan_en to u_fir.line[66]/SE
   hold/shift/FF     0.006349 ns, bus_addr[0] to u_ctrl.address[0]/D

Area, wire length, power and the functional slacks equal the recorded
ones. The case analysis on ``scan_en`` no longer counts as an exception,
and its 4,119 endpoints (4,102 SE pins and 17 clock-gate pins) are timed.
In an own sta session on the lane's final extraction in shift mode,
``scan_en`` read +5,292.9 ps of setup at SS and +88.8 and +35.7 ps of hold
at SS and FF. The report excerpt is ``reports/43_rpo_lane_signoff.txt``.

4  Top
======

The top was built from its synthesis on the new lane views in the main
build, started at 8f1ed00. Its shift SDC changed to
6dc4943's while its global routing ran. No stage reads that file, but the
stamps of the floorplan to the global routing hold 8f1ed00's copy and the
later ones 6dc4943's; 55d3386 then took the shift SDCs out of every stamp.
Up to the end of its ECO stage the run repeated run 39 figure for figure,
so the scan enable's arcs in the lane views changed nothing there.

.. list-table:: Top stages of run 43 (flow's figures) against run 39
   :header-rows: 1
   :widths: 22 46 32

   * - Stage
     - Run 43
     - Run 39
   * - placement
     - setup +69.9 ps, 13,389 cells, SLVT 1.1%
     -
   * - clock tree
     - setup +30.9 ps, hold +26.1 ps, latency 443.7 ps, 463 tree buffers
     -
   * - global route
     - -277.2 ps before repair; after one pass -112.6 ps, hold -100.9 ps at
       FF; the second pass dropped on GRT-0228; overflow 0; 40 min
     - the same
   * - detailed route
     - -137.9 ps, 0 markers, 24.8 min
     - -137.9 ps, 0 markers, 16.5 min
   * - ECO
     - rounds at -283.1, -388.6 and -240.8 ps; end -157.1 ps at SS, hold
       +3.5 ps at FF, 3,348 nets routed again, 124 threshold-voltage swaps,
       3 markers; 2 h 22 min
     - the same setup, hold, nets and markers in 1 h 34 min
   * - tuning
     - rounds 1 and 2: -72.4 and -121.2 ps at SS, hold -40.2 and +4.7 ps
       at FF, 0 and 2 pins over slew or capacitance, 414 and 125 nets
       routed again; round 3 (16 nets) was in its detailed route when the
       session ended
     - run 41's rounds: -72.4, -121.2, -26.1 and -29.3 ps

5  Not run
==========

* The top's finish, its whole sign-off in both modes with the new shift
  SDC and lane views, flat timing, the clock-tree check and the correlation
  did not run on run 43's top.
* No layout picture was drawn of run 43's top, since it was not finished.
* The lane's flat timing, clock-tree and correlation checks were not rerun
  on run 43's lane. Its sign-off figures equal run 23's.
* The stamps of run 43's top stages in the main build hold two versions
  of the shift SDC, and 55d3386 and 39da82d change every stamp, so the next
  ``make`` reruns both levels.
