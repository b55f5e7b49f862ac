.. ============================================================================
.. 09_lane_first_signoff.rst : first whole sign-off run of the routed lane
.. ============================================================================

==========================================
Run 09: first sign-off of the routed lane
==========================================

``signoff run signoff/rpo_lane.toml -j 6`` ran on the lane of run 08 at commit
7af7955's sources, while the finish stage was being rerun, so its ``drc``
check found no GDS. It gave SIGNOFF FAIL with 20 checks passed, among them
bench, gatesim, coverage, mutants, size, placement, grid, routing, lvs,
parasitics, clocks, sdc, constrained, exceptions, crossings, macros and
power (22.3 mW). The summary is in ``reports/09_rpo_lane_signoff.txt``. The
failures and what follows from each are listed below.

.. list-table:: Lane sign-off failures of run 09
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Figure
     - Cause and next step
   * - equiv, rtl
     - scan_out[3:0] and every register's next state differ
     - the scan flops and chains were not declared as inserted after
       synthesis; 7af7955 adds the ``[[inserted]]`` entry, not yet rerun
   * - structure
     - score_sqerr[31:28] constant, test_mode unread
     - both as designed; 7af7955 lists them under ``[[allow]]`` with reasons,
       not yet rerun
   * - slack
     - hold -5.8 ps at FF in both modes, 4 endpoints (u_ctrl.tset to the
       target SRAM address)
     - no hold repair after global routing; the flow needs a hold round on
       the routed parasitics at FF
   * - electrical
     - scan_en reaches 4,120 SE pins unbuffered (112 ns slew); scan_out[3:0]
       have no port buffer
     - the functional SDC holds scan_en by case analysis, so repair skips it;
       the flow must buffer scan_en and the scan outputs
   * - ir
     - 0.668% on VDD and 0.748% on VSS, against 0.4%, worst at (96.8, 85.3)
       um beside the target-set SRAM
     - nine M5 straps feed the lane; the grid needs more or wider M5 straps
       on the east side
   * - drc
     - no GDS at the time of the run
     - rerun on the finished GDS
   * - record
     - runs/signoff.csv has no row for rpo_lane
     - record once the run passes

A second run of structure, equiv and rtl with the configuration of 7af7955
passed structure and equiv. The rtl check still finds 33 of 4,106 registers
(``u_score.error``) whose next state differs from the RTL in its random runs,
although gatesim and the lane testbench pass on the same netlist. Its cause
has not been found.

Not run here: the top's sign-off, flat timing and the correlation of
requirement 8.
