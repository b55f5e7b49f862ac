.. ============================================================================
.. 16_top_first_layout.rst : the top's first layout on the corrected flow
.. ============================================================================

===========================================
Run 16: the top's first layout
===========================================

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

Detailed routing
================

The router's first iteration left 16,693 markers (mostly M2 shorts,
end-of-line keep-outs and rechecks), the second 3,229, each taking about
14 minutes on 8 threads over the 442 by 222 um die.
