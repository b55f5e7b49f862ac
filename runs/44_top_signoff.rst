.. ============================================================================
.. 44_top_signoff.rst : the top finished and judged by sign-off, the scan enable timed
.. ============================================================================

========================================================================================
Run 44: the top finished and judged by sign-off in both modes with the scan enable timed
========================================================================================

Run 43 built the top from RTL with the shift SDC that leaves ``scan_en``
free and the lane views that carry its arcs, and ended in the tuning
stage's third round. Run 44 carries that build on at 7da77d6: the tuning
stage again from run 43's ECO checkpoint, the finish, the whole sign-off in
both modes and the own checks (flat timing, clock tree, correlation). The
result is **SIGNOFF OPEN cerise_rpo, 26 passed** (the second sign-off
run, section 4): setup at SS, three M3 spacings, the record and the shift
SDC's bound on ``scan_en`` are open, as ``signoff/pending`` lists.

1  Build
========

The main build held run 43's lane (signed off) and run 43's top up to its
ECO checkpoint, plus a tuning checkpoint written after round 3 of a stage
that did not end. 55d3386 (stamps hash only the SDC files that the
settings give the stages) and 39da82d (``synth_size_parameter`` in the
lane's settings) changed every stamp, so ``make`` would have rebuilt both
levels (about 6 hours here). Instead:

* The old stamps were checked against the files at 7da77d6
  (``sha256sum -c``). The only differences were ``constraints/cerise_rpo_shift.sdc``
  in the top's floorplan to global-route stamps, which no stage reads and
  which the stamps no longer list, and ``flow/settings/rpo_lane.tcl`` in
  every lane stamp, whose only change is the one setting that only
  ``make taps`` reads.
* The lane was rebuilt from RTL in a scratch clone of 7da77d6
  (``make LEVEL=rpo_lane THREADS=4 finish abstract``, nice 10, beside the
  top's tuning stage). Its ``1_synth.v``, ``7_eco.odb``, ``6_final.odb``,
  DEF, GDS, LEF and three Liberty views are byte-identical to the main
  build's (``cmp``), and so are all ten of its stamps.
* The stamps were then rewritten in the main build by make's own stamp
  rules, stage by stage, and each checkpoint's date set after its stamp.
  ``make LEVEL=rpo_lane finish abstract`` then ran no stage. The partial
  tuning checkpoint was deleted, so the top's ``make LEVEL=cerise_rpo
  THREADS=4 finish`` ran the tuning stage from the ECO checkpoint and the
  finish.
* Touching the lane's checkpoints left its SPEF older than its database,
  and ``scripts/flat_timing.py`` refused it (``FAIL input lane SPEF``, one
  run, not counted). The SPEF, DEF and GDS were touched after their
  databases, and flat timing was run again.

So the top's checkpoints up to its ECO stage were made at 8f1ed00 (run 43)
from stage inputs whose content equals 7da77d6's, and its tuning stage and
finish ran at 7da77d6.

2  Tuning and finish
====================

The tuning stage took 1 h 55 min (its first round beside the lane's
scratch rebuild). Its four rounds repeated run 41's to the decimal.

.. list-table:: Tuning rounds of run 44 (flow's extraction)
   :header-rows: 1
   :widths: 12 18 18 20 16

   * - Round
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Pins over slew or capacitance
     - Nets routed again
   * - 0 (ECO)
     - -157.1
     - +3.5
     - 113
     -
   * - 1
     - -72.4
     - -40.2
     - 0
     - 414
   * - 2
     - -121.2
     - +4.7
     - 2
     - 125
   * - 3
     - -26.1
     - +5.0
     - 0
     - 16
   * - 4
     - -29.3
     - +5.0
     - 0
     - 4

The marker round found no repeater of its own on the markers' nets and
changed nothing, so the stage ended at setup -29.3 ps, hold +7.6 ps at SS
and +5.0 ps at FF, 0 pins over and 3 router markers. The finish read
+106.3 ps of setup and +5.0 ps of hold at FF and wrote the GDS (868,551
instances).

3  First sign-off run
=====================

``signoff run signoff/cerise_rpo.toml -j 8`` at 7da77d6 (27 minutes):
**SIGNOFF FAIL cerise_rpo, 25 passed**. The one failed check was
``electrical``: every item passed (0 pins over slew or capacitance in
either mode; worst slew 319.3 ps at ``wire3604/A`` at SS against 320 ps),
and its pending row, written for run 42's four pins, no longer had
anything under it. 285d739 removes that row and gives the other rows run
44's figures.

4  Second sign-off run
======================

``signoff run signoff/cerise_rpo.toml -j 8`` at 285d739, on the same
layout (29 minutes): **SIGNOFF OPEN cerise_rpo, 26 passed**; open:
routing, slack, sdc, record. The excerpt is
``reports/44_cerise_rpo_signoff.txt``.

.. list-table:: Sign-off of run 44
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - slack (open)
     - func setup -17.4 ps at SS, 3 of 7,464 endpoints, TNS -39.3 ps
       (``u_replay.slot[4]`` into ``u_replay.bus_word[90]``); output setup
       -27.5 ps (``u_result.res_valid`` into ``res_data[14]``, 4 of 176).
       Setup +101.7 ps at TT and +177.0 ps at FF. Hold +9.5 ps at SS,
       +9.0 ps at TT, +5.0 ps at FF. Shift mode: setup +662.1 ps at SS
       (``u_apb_regs.staging[244]`` into ``u_replay.bus_word[20]``), hold
       as func.
   * - electrical
     - 0 pins over the slew or capacitance limit at SS, TT and FF in both
       modes (run 42: 4; run 39: 23).
   * - routing (open)
     - three M3 spacings at the lanes' south edges (y 117.174 um), against
       lanes 4, 5 and 6, on the output nets of ``repair_design``'s
       repeaters ``wire1276``, ``wire6576`` and ``wire825``, which run into
       lane 4's ``bus_addr[3]``, lane 4's ``scan_in[0]`` and lane 6's
       ``bus_word[59]``.
   * - sdc (open)
     - ``limits/shift`` only: the shift SDC's ``set_max_delay 10000`` on
       ``scan_en`` into pclk against the specification's 1.17647 ns
       (run 43's record, section 2).
   * - record (open)
     - cell area 2,942.7 um2, setup -27.5 ps, wire length 425,825 um,
       18,193 timed and 7,639 excepted endpoints, ``max_delays_ns`` 11.176,
       against run 36's recorded row.
   * - passed
     - lock, size, structure, design, coverage (lines 99.2%, branches
       98.7%), parasitics, electrical, corners, crossings, grid, equiv,
       placement, macros, clocks, constrained, exceptions (13, each
       matching a path), power (179.82 mW), lvs, bench (14 of 14), gatesim,
       rtl, ir (1.52% VSS, 0.91% VDD), mutants (28 of 30, control 20 of
       20), drc (258 rules), levels, goals.

In shift mode the scan enable is timed: its worst setup at SS is +2,887.9
ps into ``u_lane4/scan_en`` (the lane view's setup arc), and the bound of
10 ns covers its paths into the pclk domain's SE and clock-gate pins. No
``scan_en`` path is among the worst hold paths of either mode (shift hold
+5.0 ps at FF on ``u_replay.g_column[1].word[97]``); its own hold figure
at the top was not pulled out.

In the first run the mutants check noted that its survivors were not
tried for equivalence, because its proof's yosys was killed (exit -9,
in its OPT_EXPR pass; the cause was not traced, and flat timing, the
clock-tree check and the correlation ran beside that run). The second
run, with nothing beside it, gave no such note. Both survivors are the ones the
README lists.

5  Own checks
=============

All three ran on run 44's final layout at 7da77d6, beside the first
sign-off run; all three fail (``reports/44_own_checks.txt``).

* Flat timing (``scripts/flat_timing.py --threads 4``): func setup -54.6
  ps at SS (TNS -207.8 ps; ``scan_in[0]`` into
  ``u_lane0/u_sova.reliability[128]``, then ``scan_in[16]`` into lane 4),
  hold +9.5 ps at SS and +0.3 ps at FF; shift setup +662.1 ps at SS and
  +901.9 ps at FF, hold +9.5 and +0.3 ps. 12 pins over Liberty's slew
  limit at SS and 1 at FF, up to 407.8 ps at
  ``u_search.capture_lowrel[87]/D`` behind a lane output (run 42: -135.8
  ps, hold -1.6 ps at FF, 17 and 5 pins).
* Clock tree (``scripts/check_clock_tree.tcl``): clk skew 200.0 ps at SS
  and 142.5 ps at FF, pclk 140.8 and 93.8 ps; lanes 1 and 5 at 43.8 ps
  from the top's mean at SS (41.6 ps at FF), the other lanes within 20.1
  ps at SS and 23.4 ps at FF; SLVT 2.2%.
* Correlation (``scripts/correlation.py cerise_rpo``): placement 34.3%,
  clock tree 37.6%, global route 61.4% of the worst endpoints within 15
  ps; M2 0.992, M3 1.562, M4 0.876, M6 0.761, M7 1.054.

6  Layout
=========

.. image:: img/cerise_rpo_final_run44.png
   :width: 560
   :alt: cerise_rpo finished in run 44: eight lanes in two rows around the spine, M6 and M7 over the lanes

The picture was drawn by ``flow/stages/layout_picture.py`` from run 44's
``6_final.def`` with the level's LEFs. It shows the outline and spine of
runs 39 and 42; it was looked at, not compared cell by cell.

7  Not done
===========

* No change was made to close the setup misses or the three markers; the
  causes listed in the README's open items stand.
* No ECO script or metal-change patch outside the flow's stages exists for
  this layout or an earlier one, so none is kept apart.
* The lane's flat timing, clock-tree and correlation checks were not rerun
  on run 43's lane.
* The top's own hold figure for ``scan_en`` alone was not measured.
