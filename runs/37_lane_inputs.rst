.. ============================================================================
.. 37_lane_inputs.rst : slew at the lanes' inputs and the tuning stage's chains, run 37
.. ============================================================================

=====================================================================
Run 37: slew at the lanes' input pins, and repeater chains for it
=====================================================================

Run 36 had SIGNOFF PASS at the top, while the project's flat timing read a
setup miss of 127.7 ps at SS on paths from the replay unit into the lanes.
Run 37 traces that difference, adds a slew count to flat timing, and gives
the tuning stage repeater chains for the nets into the lanes' inputs.

1  What the sessions on run 36's layout found
==============================================

Each was an ``sta`` or ``openroad`` session on run 36's ``6_final.odb``
and ``6_final.spef`` (the flat sessions with the lane's ``6_final`` too),
read as stated.

* The flat path. ``u_replay.bus_word[120]`` drives an INVx11 whose net
  reaches pin ``bus_word[120]`` of all eight lanes (194.0 fF, 9.6 kohm
  over its 124 segments; the same figures in sign-off's own extraction
  of that net). At SS the slew at lane 7's pin reads 1,652 ps, the wire
  delay 552.6 ps, and the lane's first cell, ``u_lane7/hold1588``
  (HB2xp67), takes 447.2 ps at its input slew of 1,680 ps. The path
  ends at ``u_lane7/u_ctrl.word[120]`` with -127.7 ps.
* The same path at the top alone, on the lanes' Liberty views: the same
  1,652 ps at the lane's pin, then the view's setup constraint of
  -52.6 ps, one number whatever the slew (``write_timing_model`` writes
  the lane's input checks as scalars), for +210.1 ps.
* No limit covers the lane's pin. The lanes' views give their input pins
  no ``max_transition``, and the top's SDC sets none, so neither the
  resizer in the flow nor sign-off's electrical check, which reads
  Liberty's and the SDC's limits, judges it.
* How many. 1,393 lane input pins on 207 nets read over 320 ps at SS
  (1,596 over 200 ps). 127 of the nets are bits of ``u_replay.bus_word``,
  26 each of ``u_search.pt_step`` and ``pt_centre``, 8 of
  ``pass_threshold`` and 8 of ``bus_addr``: broadcast nets with one
  driver in the spine and a pin on each lane, the farthest about 280 um
  away.
* How they are routed. ``u_replay.bus_word[120]``'s wire in the DEF runs
  268 um on M6, 200 um on M7, 61 um on M5, 60 um on M4 and 8 um on M2
  and M3: the spine's tracks were taken, so the net went out over the
  lanes on M6 with M7 jogs.
* Flat timing with the new slew count (``scripts/flat_timing.py``, run 36's
  layout as its input): 1,409 pins over Liberty's slew limit at SS and
  1,245 at FF in each mode, all but two of them lanes' first cells
  (``u_lane7/hold1588/A`` 1,680 ps at SS). The two at the top,
  ``_20699_/D`` (349.5 ps) and ``_20700_/A`` (336.8 ps), sign-off does
  not list. ``_20699_/D`` is on ``lane_score_valid[6]``, which lane 1's
  ``score_valid`` output drives; sign-off times that driver by the lane's
  view, flat timing by the lane's own output cell. Why the view's output
  slew reads lower was not traced. The check fails on that layout
  (``reports/37_flat_timing_run36.txt``), which is its failing case.

2  Changes
==========

The tuning stage's three changes (623ab51, bab6ac0) were taken out again in
04d9af2 and b8501b5 (section 3), so that the stage's files are 7bdc6c7's
and run 36's layout stands at the head. The flat-timing count and the
``make signoff`` changes stay.

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``scripts/flat_timing.py``, ``scripts/flat_timing.tcl``
     - Each session also counts the pins over Liberty's slew and
       capacitance limits on every cell of both levels
       (``sta::max_slew_violation_count``, ``max_capacitance_violation_count``),
       writes them to ``electrical.rpt``, and the check fails on any
       (07dfe75).
   * - ``flow/stages/7_tune.tcl``
     - ``repair_block_inputs``: in the first round, every signal net with a
       block input pin over ``tune_block_slew_ps`` at either corner gets a
       BUFx4 chain on each side of its driver. Its sinks are cut into
       columns no wider than ``tune_block_column_um``; from the driver
       outwards, each column hangs on a buffer at its x, fed from the last
       column through repeaters no more than ``tune_block_segment_um``
       apart; columns within ``tune_block_near_um`` of the driver stay on
       its net. A net's repeaters all stand at one height, the nets
       spread over ``tune_block_heights`` heights across their pins' span.
       Each round's line and the report count the block input pins over
       ``tune_block_limit_ps`` (623ab51; taken out in b8501b5).
   * - ``flow/stages/7_tune.tcl``
     - With ``tune_fresh_route``, each round routes its touched nets with a
       plain ``global_route`` (``tune_fresh_route_iterations`` congestion
       iterations) instead of the incremental router; the other nets keep
       their detailed wires and the global router takes only the nets
       without wires (623ab51; taken out in b8501b5).
   * - ``flow/stages/7_tune.tcl``
     - Where the detailed router stops with DRT-1231 on a pin, the wires of
       the nets on that instance's pins within ``tune_access_um`` are
       destroyed, the nets without wires are routed globally again and the
       router runs again, at most ``tune_access_attempts`` times (bab6ac0;
       taken out in 04d9af2).
   * - ``flow/settings/cerise_rpo_tune.tcl``
     - Block inputs on: 280 ps, limit 320 ps, 55 um segments, 20 um
       columns, 25 um near the driver, 16 heights; fresh routing with 20
       iterations; 3 um and 2 attempts for DRT-1231 (taken out with the
       stage's changes).
   * - ``scripts/run_signoff.sh``, ``Makefile``
     - ``make signoff`` runs the top's synthesis beside the lane's layout,
       the lane's checks and sign-off beside the top's layout, and the top's
       checks beside its sign-off; each step writes a status file and a
       start and end time; ``SIGNOFF_JOBS`` sets the sign-off runs' jobs.
       The content stamps write a temporary file of their own per make, so
       that two makes side by side do not race on the technology's stamp
       (34338e3).

3  Run 37: three starts of the tuning stage
===========================================

Each start was ``make LEVEL=cerise_rpo tune`` in the main checkout on run
35's ``7_eco.odb`` (router on 10 threads), beside the clean ``make
signoff`` of section 4. The log lines stand in
``reports/37_cerise_rpo_tune.txt``.

* First start (the working tree before 623ab51: every repeater on the
  spine's centre line, the incremental global router). Round 0 counted
  1,396 lane input pins over 320 ps at either corner (worst 1,652.1 ps).
  Round 1 put 1,798 buffers on 208 nets, besides the 4 port-register
  chains and 67 buffers on 35 slow nets of run 36, and had 2,137 nets to
  route. The incremental global route had not finished after 72 minutes
  (a stack sample showed it in ``mazeRouteMSMD``), and the start was
  stopped. In scratch sessions on the same edits, a plain
  ``global_route`` with three congestion iterations routed the 2,006
  nets without wires in 22 s and left an overflow of 7,668, 6,824 of it
  on M6 over the lanes, with or without the repeaters spread over 16
  heights (6,688); the incremental router with five iterations had not
  finished after 14 minutes; a plain global route with 20 iterations took
  289 s and left 25, and the detailed router then took the markers from
  23,933 to 2,261 and 1,447 in its first iterations before the scratch
  session was stopped.
* Second start (623ab51). Round 1: 1,800 buffers on 208 nets, 2,139 nets
  routed, overflow 75 after the global route, router markers 25,383 after
  its first iteration and 6 after its 30th (31.7 minutes). On the
  extraction: setup -148.1 ps at SS (endpoint ``u_lane0/scan_in[0]``),
  hold -80.0 ps at FF (``u_search.capture_sqerr[11]/SI``), 66 pins over
  slew or capacitance, 8 lane input pins over 320 ps (worst 582.8 ps).
  Round 2 resized 3 and buffered 55 nets for slew, took setup from
  -148.1 to -7.3 ps with 66 resized cells, and put in 293 hold buffers
  (hold +5.1 ps as the repair read it); its detailed route stopped with DRT-1231 (lane 6's
  ``pt_step[12]`` without an access point), and make deleted the
  checkpoint.
* Third start (bab6ac0). Rounds 0 and 1 gave the same figures. Round 2
  met the same DRT-1231, destroyed the wires of 25 nets on lane 6's pins
  within 3 um and routed again: 10,422 markers after the first iteration,
  then 1,580 after the 30th (685 shorts, 624 end-of-line keep-outs, 102
  spacing; the nets named most are the new chains' and the
  ``u_replay.bus_word`` nets'). On that extraction setup read -291.2 ps,
  hold -3.6 ps, 72 pins over, 7 lane pins over 320 ps (worst 587.8 ps).
  Round 3's ``repair_timing`` crashed (signal 11 in
  ``GlobalRouter::getPinGridPositions``, called from the resizer's
  unbuffer move), and the start ended with make's error.

The plain global route leaves the nets that it does not route without
guides, so a later round's detailed router cannot move their wires; that
may be why round 2's shorts stayed, and why round 3's resizer found no
global route for a net. It was not traced further. The stage's changes
were taken out, and the main build's top was put back to run 36's files
(its checkpoint, SPEF, final layout, views, stamps, reports and logs from
a copy taken before run 37); ``make LEVEL=cerise_rpo finish abstract``
then had nothing to do at b8501b5.

The lane pins' slew stays open: the fix belongs in the lanes' views (an
input slew limit) or the top's constraints, and in the top's placement,
where the broadcast nets' repeaters can be planned, which rebuilds the top
from its floorplan.

4  make signoff in a clean clone
===============================

``THREADS=4 SIGNOFF_JOBS=6 make signoff`` in a clean clone of 34338e3,
beside run 37's tuning starts (``reports/37_make_signoff.txt``). The first
call built the technology and the top's synthesis (10 s, beside the lane),
the lane to GDS with its views (36 minutes), the lane's checks and its
sign-off (SIGNOFF PASS rpo_lane, 27 checks, ``lock`` not applicable in a
clone) beside the top's layout, and the top up to its ECO stage (11:38 to
14:41). Before the top's tuning stage the clone had been moved to bab6ac0
(623ab51's and bab6ac0's stage files, pulled while its route and ECO stages ran);
that tuning stage was ended at 14:45 together with the main checkout's
third start, and the call went on to the top's checks on a missing layout
and was ended too.

The clone was then moved to b8501b5, whose stage files are 7bdc6c7's, and
``make signoff`` was called again (14:46 to 16:17). Its stamps rebuilt only
the top's tuning stage (59 minutes, the same rounds as run 36), the finish,
the views and hand-off, then ran every check and both sign-offs:

* SIGNOFF PASS rpo_lane, 27 passed; SIGNOFF PASS cerise_rpo, 29 passed
  (``lock``, ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` not
  applicable);
* floorplan, scan shift, four-state reset and the failing cases pass at
  both levels; clock tree fails (lane 42.8 ps at SS and 37.4 ps at FF;
  top clk 166.5 ps and pclk 98.8 ps at SS), correlation fails (top M3
  1.155, M6 0.767, 48.4%, 55.5% and 70.5%), and flat timing fails with
  run 36's figures and the new slew count (1,409 and 1,245 pins);
* ``make signoff`` exited 1 on those failed steps.

Against the main build: the lane's ``7_eco.odb``, ``6_final.odb``, DEF,
GDS, LEF and three Liberty views, and the top's ``1_synth.v``, every
checkpoint from ``2_floorplan.odb`` to ``7_tune.odb`` (run 35's
``7_eco.odb`` among them, which was first made in a scratch copy),
``6_final.odb``, DEF, GDS, LEF and three Liberty views are byte-identical;
the SPEFs differ in their date line only. Together the two calls rebuilt
both levels from RTL to the signed-off GDS, but no single call did.

5  Pictures and what was not run
================================

No layout picture was drawn for run 37: none of its three starts reached
a finished layout (make deleted the tuning checkpoint of the second and
third starts on their errors), and the layout that ``make signoff``
rebuilt is run 36's, whose picture is ``img/cerise_rpo_final_run36.png``.
The lane-pin counts of section 1 (1,393 pins on 207 nets, 1,596 over
200 ps) come from a scratch ``sta`` session on the top with the lanes'
slow views, not from a committed script; the tuning stage's own count on
run 35's ECO checkpoint, with both corners, read 1,396. The cause of the
round-2 shorts and of round 3's crash was not traced.

The summary of ``scripts/run_signoff.sh`` lists its steps by name; since
this record's last commit a status file of a step that the list leaves out
fails the summary too. It was tried on a copy of this run's step logs: with
an extra status file it printed that step as failed and exited 1, with
every status set to pass it exited 0, and with ``flat_timing``'s status
removed it failed that step.
