.. ============================================================================
.. 38_lane_view_slew.rst : lane views over input slew, top rebuilt, run 38
.. ============================================================================

===================================================================
Run 38: lane views timed over input slew, and the top rebuilt
===================================================================

Run 37 found that the top's broadcast nets brought up to 1.65 ns of slew to
the lanes' far input pins, where the lanes' Liberty views set no limit and
time each input by one number taken at zero slew. Run 38 puts the fix into
the views and rebuilds the top from its floorplan on them.

1  Cause and fix
================

``write_timing_model`` writes a block's input checks as scalars, taken at
the slew that the session's inputs have. The abstract session skips the
SDC's ``set_driving_cell``, so every value was taken at zero slew. In a
session on the lane's ``6_final`` at SS, the setup values rose by 44 to 52
ps at 160 ps of input slew and by 72 to 83 ps at 320 ps, over all 212 timed
inputs, and the hold values fell by as much. A scalar at either end of the
range is therefore wrong for one of the two checks.

Since 61fa37c the abstract times the lane at input slews of 0, 50, 100, 200
and 320 ps in each corner's session, and merges the five models into one
view whose setup and hold constraints are tables over the constrained
pin's slew (``variable_1 : constrained_pin_transition``). Every data input
also carries ``max_transition : 320``, the kit's own limit. The merge stops
if the models differ anywhere but in a constraint's value. The column at
zero slew equals the earlier view.

In a top-only ``sta`` session on run 36's finished layout and SPEF at SS,
with propagated clocks (scratch), the new view showed what only flat timing
had shown before (``reports/38_lane_views_spine.txt``):

.. list-table:: Run 36's layout at SS, top only
   :header-rows: 1
   :widths: 40 30 30

   * - Lane view
     - Pins over a slew limit
     - ``u_replay.bus_word[120]`` into lane 7
   * - scalar (run 23's)
     - 0
     - +210.1 ps (setup -52.6 ps)
   * - over input slew (61fa37c)
     - 1,393
     - -97.1 ps (setup 254.6 ps)

The 1,393 pins are run 37's count of lane pins over 320 ps. At 1,652 ps the
new view's setup is extrapolated beyond its table, and still reads 30.6 ps
better than flat timing's -127.7 ps; within the limit the table holds.

The top's resizer now buffers these nets from placement on, and sign-off's
electrical check reads the lanes' limits.

The merge's two stops were seen to fail once in a scratch ``tclsh``
session on the procedure alone: the view at zero slew against a copy of the
view at 320 ps with one pin's capacitance changed stopped at that line
("differ outside a scalar value"), and against a copy with the clock pin's
``min_clock_tree_path`` value changed stopped there ("not a constraint").
The two unchanged views merged into 848 tables.

2  Changes
==========

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/stages/abstract.tcl``
     - Five timing models a corner over input slew, merged into tables;
       ``max_transition`` of 320 ps on every data input (61fa37c).
   * - ``flow/stages/6_grt.tcl``
     - A repair pass that the incremental global router stops with
       GRT-0228 is dropped, and the stage ends on the last pass's routes
       (d05f8e5).
   * - ``tests/cases/flat_timing_bad.sh``
     - A new case: the top's SPEF with every capacitance 30 times larger
       must fail on pins over Liberty's slew limit (a482fb6); see section 6.

3  The lane
===========

Since ``abstract.tcl`` is among the files that every stage's stamp holds,
the lane was rebuilt from RTL at 61fa37c in a clean clone (33 minutes,
four threads). Its ``1_synth.v``, ``7_eco.odb``, ``6_final.odb``, DEF,
GDS and LEF are byte-identical to the main build's, which are run 23's,
and its three new Liberty views
are byte-identical to those written in the main build. The lane's SIGNOFF
PASS of run 36 therefore stands; its sign-off was not run again.

4  The top, from its floorplan
==============================

``make LEVEL=cerise_rpo tune`` in the main checkout, four threads, the
router on 10. The floorplan and power grid came out byte-identical to run
36's, since the views do not change what they write.

.. list-table:: Stage results, run 36 against run 38 (flow's reports, SS unless marked; run 36's stages up to the detailed route are run 34's)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 36
     - Run 38
   * - placement: buffers from ``repair_design``
     - 636 on 321 nets
     - 1,229 on 417 nets
   * - placement: cells, setup WNS
     - 12,585, +73.2 ps
     - 13,178, +71.6 ps
   * - clock tree: setup, hold, hold buffers
     - +32.7 ps, +20.3 ps, 1,069
     - +25.5 ps, +22.5 ps, 1,136
   * - global route, clock balance: latest sink after padding
     - 647.9 ps
     - 833.0 ps
   * - global route before repair: setup, hold FF
     - -75.8 ps, -47.1 ps
     - -299.6 ps, -171.3 ps
   * - global route, end: setup, hold SS, hold FF
     - -102.8 ps, -22.4 ps, -77.5 ps
     - -70.0 ps, -140.6 ps, -122.2 ps
   * - global route, end: pins over slew or capacitance, overflow
     - 53, 0
     - 262, 0
   * - detailed route: markers after iterations 0, 3, 4
     - 12,759, 41, 1
     - 14,320, 1,268, 1,056

Global routing. The first repair pass took setup from -299.6 to -70.0 ps.
The second stopped in ``repair_timing``'s first move with GRT-0228 (an
edge's usage read 65535 against a limit of 3400). With d05f8e5 the stage
dropped that pass and ended on the first pass's routes; a rerun of the
stage in a clone of d05f8e5, given the main build's ``5_cts.odb`` and its
inputs (20 minutes), gave a byte-identical ``6_grt.odb``.

The clock. Padding at global routing made the latest sinks later, not the
earliest ones earlier: the sinks spread over 487.5 to 721.5 ps before the
first pad and over 662.7 to 833.0 ps after the last, against a target of
696.9 ps. The late sinks are the capture gate's registers along the spine
(``u_search.capture_sqerr``, ``capture_lowrel``). On the global routes
that branch took 156.7 ps through one pad after the first repair pass and
160.3 ps into one leaf buffer at the stage's end, mostly in the wire. Both the worst setup path (launched from ``capture_lowrel[42]`` at
805.9 ps) and the worst hold paths (scan-in paths into ``capture_sqerr``,
-140.6 ps at SS) hang on that branch. Why the balance made it later was
not traced.

Detailed route. The router on 10 threads took the markers from 14,320 to
239 in 25 iterations, then to 1,482 in the 25th, and was stopped in its
26th after 2 hours 31 minutes (run 36's route reached none in its 6th, 17
minutes). A scratch route of five iterations on the same ``6_grt.odb``
left 961 markers, 848 of them in x 160 to 180 um and y 110 to 120 um of the
spine, mostly end-of-line keep-outs on M2 to M4 and shorts on M2 and M3
between synthesized nets and the new repair nets. In x 155 to 185 um and y
104 to 118 um the cells cover 300.5 of 420 um2 after global routing, where
run 36's covered 257.5: 223 long-wire repeaters (run 36: 105), 145
slew buffers (104) and 67 clock pads (17). 30 of the 128 bus registers of
the replay unit stand there; they span x 108.8 to 198.6 um.

.. image:: img/cerise_rpo_cts_run38.png
   :width: 560
   :alt: cerise_rpo after the clock tree in run 38: every cell in the spine, the channels between the lanes empty

The picture is the clock-tree stage's, the last that the flow drew in run
38. The cells sit in the spine only; the channels between the lanes hold
none.

5  Tried and not kept
=====================

* Spreading the repair's buffers at placement (scratch clone of a482fb6,
  not committed). After ``repair_timing`` the placement stage marked the
  1,229 new buffers unplaced and ran ``global_placement -incremental``
  with the stage's density of 0.60. Without the unplacing, the placer
  found every cell placed and skipped its work. With it, the placer's
  overflow stayed at 0.997 for 2,680 iterations, and it stopped with
  GPL-0305 (diverged). Nothing was judged at global routing.

6  Not done, and weaknesses
===========================

* The top's ECO and tuning stages, finish and sign-off did not run on the
  new views, so the head has no signed-off top. The main build keeps
  run 36's ``7_eco``, ``7_tune`` and ``6_final`` beside run 38's stages
  up to global routing; their stamps no longer match.
* The fix that the dense spot asks for is not made. Each broadcast bus
  has one register that drives all eight lanes; registers copied per
  column of lanes, as the search's weight copies are (run 26), would
  build the buffer trees in the columns instead of at one place in the
  spine. That is an RTL change after the freeze, for which this run is
  the report.
* The clock balance's padding at global routing made the capture gate's
  branch later (section 4); the cause was not traced.
* GRT-0228 is the global router's fault. The stage now drops such a pass
  rather than avoiding it, so the stage may end with fewer repairs than
  its settings ask for.
* The views' tables stop at 320 ps; beyond that ``sta`` extrapolates, and
  at 1,652 ps the view read 30.6 ps better than flat timing. Only the limit
  keeps the top within the table.
* The clock input's slew is still taken as zero in the views. What the
  top's tree brings to a lane's clock pin (57 ps at SS on lane 4 at global
  routing) moves the lane's insertion, and the views do not follow it.
* The new flat-timing case (a482fb6) ran with the other two cases of
  ``tests/cases/flat_timing_bad.sh`` on run 36's layout (1 passed, 0
  failed): with the heavy SPEF the check failed with 39,595 pins over the
  slew limit at SS in the func mode. Run 36's layout already fails the
  count (1,409 pins), so the case has not yet been run against a layout
  that passes it.
* 61fa37c's message gives 1,398 pins; that was the line count of
  ``report_check_types`` with its header lines. The count is 1,393, as
  section 1 gives.
* The lane's sign-off was not run again on its rebuilt GDS, which is
  byte-identical to the one signed off.
* ``6_grt.tcl`` now starts a measuring session in two places with the
  same ``exec`` line, and the session after a dropped pass calls itself
  pass 5. Folding them together would rerun the stage (20 minutes).
* ``abstract.tcl`` holds the characterization slews and the 320 ps limit
  itself rather than in the level's settings, where moving them would
  rebuild both levels.
