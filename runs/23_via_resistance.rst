.. ============================================================================
.. 23_via_resistance.rst : via resistance in the flow, and the lane again
.. ============================================================================

=====================================================
Run 23: via resistance in the flow's extraction
=====================================================

Run 22 had found the flow's extraction of the top at 64% of sign-off's wire
resistance (6.36 against 9.92 Mohm), with equal capacitance. The tech LEF
gives the cut layers no resistance, so OpenRCX gave each via about 0.5 ohm,
while sign-off takes the kit's via resistances (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7). A two-wire test net with one V2
extracted 1,160.9 ohm before and 1,177.5 ohm after the change.

Fix
===

``make_tech.tcl`` reads the kit's ``set_layer_rc -via`` lines (and fails on
any via line it cannot parse), and writes them into ``tech.tcl``.
``set_tech_rc`` applies them in every stage and reads each cut layer's
resistance back from the database in ohm. A session without Liberty's kohm
unit would set 1/1000 of the value; the read-back stops it with
``set_tech_rc: V1 reads 0.0172 ohm, not 17.2`` (seen once, on a session
without Liberty).

The lane, rebuilt
=================

The machine had been replaced, so both levels were built again from the
committed files. The lane went from synthesis to GDS with the new set-up
(8 threads). Its ECO then met two faults of the stage itself:

- In one session, the third round stopped in ``repair_design`` on RSZ-0074
  (global routes reached 1 of the 8 pins of a net that the second round had
  routed again). Each round after the first now runs in a session of its
  own, on the last round's checkpoint and extraction.
- The second round left two pins over the 320 ps slew limit (332.6 ps on
  the driver of ``bank_rdata[65]``), which no later round looked at, and
  sign-off failed electrical on them. The flow read the same 332.6 ps.
  Slew and capacitance violations now call for a round too.

.. list-table:: Lane stages of run 23 (flow, SS with OCV; hold at FF)
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - Stage
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - DRC
   * - clock tree
     - +41.1
     - +30.4
     -
     -
   * - global route
     - -10.2
     - +44.8
     - +19.6
     -
   * - detailed route (8.8 min)
     - -14.3
     - +43.6
     -
     - 0
   * - ECO, three rounds, 506 nets again
     - +5.8
     - +43.8
     - +7.8
     - 0

The flow's final SPEF and sign-off's slow SPEF of the lane now hold the same
resistance, 9.019 Mohm over 232,565 resistors (summed from both files after
the sign-off run below).

Sign-off
========

``signoff run signoff/rpo_lane.toml --record`` on the lane built at 8895c93
gave SIGNOFF PASS rpo_lane with 27 checks passed and wrote the lane's row of
``runs/signoff.csv``. An earlier run on the two-round ECO failed only
electrical (the two pins above).

.. list-table:: Lane sign-off figures of run 23
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - setup, func, SS / TT / FF
     - +7.1 / +128.3 / +196.4 ps
   * - setup, shift, SS
     - +6,620.6 ps
   * - hold, func and shift, SS / TT / FF
     - +43.8 / +26.3 / +6.3 ps
   * - clock latency, skew, clock slew
     - 261 ps, 35.3 ps, 25.3 ps
   * - IR drop
     - 0.331% (2.31 mV)
   * - power
     - 22.19 mW
   * - placed cells, utilization
     - 31,398, 71.8%
   * - DRC, router markers
     - 0, 0
   * - mutants, control mutants
     - 96.7%, 100%

Own checks on this lane: scan shift 9 of 9 passed; the clock-tree check
fails its skew allowance as before (37.4 ps at FF against 30); correlation
fails, and more than in run 13, because the estimates before routing still
give vias almost nothing while the extraction now counts them. Placement,
tree and global route put 50.6%, 66.2% and 81.6% of the 1,000 worst
endpoints within 15 ps of the extraction (run 13: 77.4%, 90.2%, 99.7%), and
M2 and M5 read 0.843 and 0.880 of their extracted capacitance.

Not done: the estimates before routing were not given a via count, and the
lane's ECO third round was not run again in one session to see whether
saved guides alone (``-save_guide_updates``) would have avoided RSZ-0074 (a
scratch run with them still stopped).
