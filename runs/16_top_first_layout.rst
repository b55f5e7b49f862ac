.. ============================================================================
.. 16_top_first_layout.rst : the top's first layout on the corrected flow
.. ============================================================================

================================================
Runs 16 and 17: the top's first layout, checked
================================================

Run 16 took the top from synthesis towards GDS with the flow of 7436ad3. It
was placed on the lane views of run 13 after its first ECO (setup -15 ps),
because the top was started while the lane's ECO in rounds ran. The lane's
final views differ from those in timing only; the LEF and the GDS are the
final ones. Placement ran through make; the later stages were started by
hand (``LEVEL=cerise_rpo openroad ... flow/stages/<stage>.tcl``), so that the
new lane views would not restart the top from its floorplan.

Stages
======

The stage reports are listed below (SS with 5% OCV unless noted).

.. list-table:: Top stages of run 16
   :header-rows: 1
   :widths: 26 13 13 13 13 22

   * - Stage
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - Cells
   * - placement
     - +80.3
     -
     -
     -
     - 12,886, SLVT 1.5%
   * - clock tree
     - +34.9
     - +9.7
     - +7.2
     -
     - 15,239
   * - global route, before repair
     - -129.0
     - -83.9
     - -78.7
     - 0
     -
   * - global route, after repair
     - -18.5
     - -83.9
     - -80.0
     - 0
     -

Every port has a buffer (132 inputs, 173 outputs). The clock tree has a mean
latency of 445 ps with 403 tree buffers. The lanes' clock pins arrive at
173 to 194 ps (lanes 4 and 0, placement parasitics), which with their own
insertion of 259 ps puts their registers near the top's mean. ``make check-floorplan`` passed 27 of
27 on the placed top (spine 11.88 um, widest channel 11.95 um), and the scan
shift simulation passed every chain, 35 of them through the lanes' stubs
(``reports/16_cerise_rpo_check_floorplan.txt`` and
``reports/16_cerise_rpo_scan_shift.txt``).

Global routing
==============

Global routing changed the top's clock far more than the lane's. At FF, a
leaf buffer of the tree that fed ``u_replay.centre_data`` read 72 ps after
global routing, and the centre branch arrived 130 ps after the half branch
that launches into it, so hold read -80 ps on 3,008 endpoints. The worst
setup paths were the scan inputs of the lanes (``u_lane0/scan_in[1]``), which
carry a setup arc in the lanes' Liberty views in func mode too. The clock was
routed on M6 and M7 here (on M2 to M7 in run 12, where hold read -117 ps).
Hold repair after global routing had not finished a step in 45 minutes on
3,008 endpoints, so the top now leaves hold to the ECO on extraction
(``grt_hold_repair``). Why the clock's delays grew has not been found.

Detailed routing and finish
===========================

The router's first iteration left 16,693 markers (mostly M2 shorts,
end-of-line keep-outs and rechecks), the second 3,229, each taking about
14 minutes on 8 threads over the 442 by 222 um die. It ended with no marker
after 62.8 minutes. On the flow's extraction, setup read -24.7 ps and hold
-80.9 ps at SS (TNS -7,009 ps), and -65.6 ps at FF. The ECO stage was not run
on the top: its hold repair faced the same 3,000 endpoints that global
routing's had not finished in 45 minutes, so ``7_route`` was copied to
``7_eco`` by hand and the finish stage wrote the filled database and the GDS
with the lanes' layout (``img/cerise_rpo_final.png``).

The picture shows the cause of much of what follows. The top's 12,900 cells
sit in the 11.9 um spine and the channels, a strip 442 um long, and its
wires to the south-edge ports run over the lanes on M7.

Run 17: checks on the routed top
================================

``make LEVEL=cerise_rpo check-clock-tree`` failed. The clk tree spreads over
137 ps at SS (465 to 602 ps, mean 542 ps, against 445 ps estimated after the
tree) and 110 ps at FF; pclk over 47 ps. The lanes' registers sit 43 to 82 ps
before the top's mean at SS, within 30 ps at FF. SLVT is 2.1% of 15,328 cells.

``scripts/correlation.py cerise_rpo`` failed. Wire capacitance was within 10%
on M2 (0.940) and M7 (1.010), and 0.863 on M4 and 0.749 on M6, the spine's
dense layers. Stage timing was within 15 ps on 38.4% (placement), 52.2%
(clock tree) and 56.3% (global route) of the 1,000 worst endpoints, since
the tree's delays grew after routing.

``scripts/flat_timing.py`` (both netlists with their SPEF, one session per
mode and corner) failed. The table is in ``reports/17_flat_timing.rpt``.

.. list-table:: Flat timing of run 17 (ps)
   :header-rows: 1
   :widths: 14 12 14 14 22 22

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Setup through lanes
     - Hold through lanes
   * - func
     - SS
     - -45.6
     - -89.9
     - -45.6
     - -89.9
   * - func
     - FF
     - +164.2
     - -65.6
     - +164.2
     - -60.4
   * - shift
     - SS
     - +732.7
     - +3.6
     - +9,061
     - +39.3
   * - shift
     - FF
     - +951.3
     - -8.1
     - +9,420
     - -8.1

In ``sta`` the SDC's mean-arrival reference also counts the lanes' own
registers, so port budgets there differ from sign-off's, which sees the
lanes as macros. That is a weakness of the flat check.

``signoff run signoff/cerise_rpo.toml -j 4`` (run 17) gave SIGNOFF FAIL with
23 checks passed, among them rtl, equiv, lvs, drc (no marker), routing,
gatesim, bench, coverage, mutants (93.3%, control 100%), levels (the lane's
run 15 passed) and goals (window 4,145 cycles, turnaround 50). Power read
179.4 mW for the top with its eight lanes, and the design held 211,150 cells
over both levels. The summary is in ``reports/17_cerise_rpo_signoff.txt``. Its
misses, before the crossings were listed in 1b8ffab, are below; record
fails until a run passes.

.. list-table:: Misses of the top's first sign-off run
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Figure
     - Cause, as far as found
   * - structure
     - 23 constant outputs (``res_data`` zero fields among them) and
       ``apb_addr[1:0]`` unread
     - as specified; the ``[[allow]]`` entries are not written yet
   * - crossings
     - 500 crossings without an entry
     - listed in 1b8ffab; ``--only crossings`` then passed 6 of 6
   * - electrical
     - 1,202 pins over the 0.32 ns slew limit at SS, worst 0.74 ns;
       ``scan_in[34]`` without a port buffer
     - no ECO on the top; scan stitching connects the first flop to the
       port's net ahead of its buffer
   * - slack
     - setup -244 ps at SS (reset synchronizer to a clock gate's enable,
       80 endpoints); hold -97.7 ps at SS and -79.8 ps at FF (1,057
       endpoints at FF)
     - the clock tree's skew after routing and the missing ECO
   * - clocks
     - clock slew 354 ps at TT on ``u_replay.column_valid[0]/CLK`` (55
       pins over 60 ps); port skew 71 ps against 59 ps
     - clock-gate outputs with long routed nets; not yet analysed
