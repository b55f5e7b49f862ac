.. ============================================================================
.. 40_tune_rounds.rst : the top's tuning stage again on run 39's ECO, runs 40 to 42
.. ============================================================================

=============================================================
Runs 40 to 42: the tuning stage again on run 39's ECO stage
=============================================================

Run 39's layout failed sign-off on setup (-55.7 ps at SS), 23 lane pins
over the slew limit and one router marker. Runs 40 and 41 start the top's
tuning stage again from run 39's ECO checkpoint (``7_eco.odb`` and its
SPEF, byte for byte run 39's) with changes that each answer one of those
misses. Everything before the tuning stage is run 39's (eda0073). Both
ran with THREADS=4 and the router on 10 threads, run 40 in the main
build and run 41 in a scratch clone, on working trees before 9abca9d:
run 40 without the lane pins in the slow-net repair, both with a round
limit of 5 where 9abca9d has 4.

1  Changes
==========

All are in ``flow/stages/7_tune.tcl`` and the top's
``flow/settings/cerise_rpo_tune.tcl``; no other stage's stamp changes.
Committed in 9abca9d, with the marker round's change taken out in c69c5cc
and comments corrected after it.

* **Hold buffers as repeaters.** ``repair_design`` took the hold buffers
  as long-wire repeaters from placement on. Run 39's ECO checkpoint holds
  78 of them, named ``wire`` (HB1xp67 in the L, R and SL flavours), and
  run 39's worst path ran through six in a row at 66 to 100 ps each; its
  repair rounds did not resize them. The first round now swaps every
  HB*xp67 cell not named ``hold`` (hold repair's own) for a BUFx4 of the
  same threshold voltage (``tune_hold_repeater_swap``), and legalizes and
  routes it with the round's other edits.
* **Marker round.** Run 39's one marker (M3 spacing at lane 5's edge) lay
  on ``net6576``, the scan net into ``u_lane4/scan_in[0]``, whose driver
  ``wire6576`` (BUFx12f, source TIMING) stood 74 um east of its one sink.
  The marker round moved only this stage's own repeaters. In a scratch
  session on run 39's ``7_tune.odb``, moving ``wire6576`` next to its sink
  and routing its two nets again left 0 markers, and the extraction read
  the same setup (-57.6 ps), hold (+5.0 ps) and 23 pins over slew. The
  round of 9abca9d also moves any buffer of source TIMING; run 42 showed
  the cost of that (section 4), and c69c5cc takes it out again.
* **Rounds.** Run 39's three rounds read -147.2, -358.8 and -57.6 ps at
  SS, each repair round mending most of what the last had left, and the
  limit ended the stage. ``tune_round_limit`` goes from 3 to 5.
* **Sessions.** Each round ran in a session started by the last one,
  which kept its design while the next ran. The first try of run 40 (five
  rounds, before the swap) held four sessions of about 9 GB each while its
  fifth ran, with 6 GB of the machine's 47 GB left, and was stopped before
  the fifth round. The stage's first session now holds no design: it
  starts each round's session in turn and reads from ``7_tune.next``
  whether another follows.
* **Lane input pins in the slow-net repair** (run 41 only). The stage's
  own slow-net repair skipped sinks on the lanes, from the time when the
  lanes' views carried no slew limit. After run 40's third round, 23 lane
  pins were over 320 ps and 54 over 280 ps, on 28 broadcast nets whose
  last repeater stood about 100 um from a column's two lanes (for
  example ``load_slew832`` at x 61 um driving ``bus_word[61]`` of lanes 1
  and 5 at x 164 um; scratch session on that round's checkpoint). The
  repair rounds' ``repair_design`` did not mend them. Lane pins now count
  as sinks.

2  Run 40
=========

Run 40 has the first four changes. It was stopped in its fifth round's
detailed route, to give run 41 the machine, once its fourth round showed
the repair rounds changing two nets a round.

.. list-table:: Tuning rounds of run 40 (flow's extraction)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Edits
     - Nets routed again
     - After routing: setup SS, hold FF, pins over slew or capacitance
   * - 0 (ECO)
     -
     -
     - -157.1 ps, +3.5 ps, 113
   * - 1
     - 78 hold buffers swapped, 54 slow nets (109 buffers), port-register chains
     - 341
     - -61.2 ps, -43.3 ps, 23
   * - 2
     - repair on the extraction
     - 136
     - -101.9 ps, +2.8 ps, 24
   * - 3
     - repair on the extraction
     - 26
     - -31.4 ps, +4.9 ps, 23
   * - 4
     - repair on the extraction
     - 2
     - -28.3 ps, +5.0 ps, 22
   * - 5
     - repair on the extraction
     - 2
     - stopped in the detailed route

The swap took run 39's first-round setup from -147.2 to -61.2 ps. After
the third round the worst paths were (scratch session on its checkpoint):

.. code-block:: text

   scan_in[16] -> u_lane4 (scan_in[0])                     -31.44
   u_replay.slot[4] -> u_replay.bus_word[90]                -22.77
   scan_in[0] -> u_lane0 (scan_in[0])                      -16.17

``scan_in[16]`` enters at the east edge and reaches lane 4's pin at x 102
um through five repeaters (313 ps of cells and wire); its budget counts
from the port registers' mean clock arrival (769 ps at SS), and lane 4's
clock pin is reached at 457 ps.

3  Run 41
=========

Run 41 adds the lane pins to the slow-net repair. Its first round mended
75 slow nets with 161 buffers (run 40: 54 nets, 109 buffers) beside the
same 78 swaps and port-register chains.

.. list-table:: Tuning rounds of run 41 (flow's extraction)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Edits
     - Nets routed again
     - After routing: setup SS, hold FF, pins over slew or capacitance
   * - 0 (ECO)
     -
     -
     - -157.1 ps, +3.5 ps, 113
   * - 1
     - 78 hold buffers swapped, 75 slow nets (161 buffers), port-register chains
     - 414
     - -72.4 ps, -40.2 ps, 0
   * - 2
     - repair on the extraction
     - 125
     - -121.2 ps, +4.7 ps, 2
   * - 3
     - repair on the extraction
     - 16
     - -26.1 ps, +5.0 ps, 0
   * - 4
     - repair on the extraction
     - 4
     - -29.3 ps, +5.0 ps, 0
   * - 5
     - ``repair_timing`` crashed
     -
     -

No lane pin stayed over the limit after the first round, and none after
the third and fourth. In each round the detailed router held two or
three markers from about its fifth iteration to its 30th, the stage's
limit, which took 10 to 15 minutes a round.

The fifth round's session stopped on signal 11 inside ``repair_timing``
(``rsz::Resizer::stitchTrees`` under ``UnbufferMove``, after RSZ-0075
warnings that ``makeBufferedNet`` failed for ``load_slew1652``,
``load_slew1653`` and ``wire1654``). The stage failed, and make deleted its
checkpoint. The fourth and fifth rounds of runs 40 and 41 changed two to
four nets each and left setup within 3 ps of the third, so the round
limit is now 4 (three repair rounds), which ends the stage before that
call. No ``tool:`` row is written: the crash is the resizer's, not
sign-off's, and the project's answer is a limit in its own settings.
The call was not run again in a session of its own to see whether it
repeats.

4  Run 42
========

Run 42 is 9abca9d's tuning stage (round limit 4, every other change of
run 41) on the same ECO checkpoint, in the scratch clone, followed by the
finish. Its four rounds gave run 41's figures to the decimal (-72.4,
-121.2, -26.1 and -29.3 ps at SS; 0, 2, 0 and 0 pins over). The fourth
round's route ended on three markers, on nets driven by repeaters of
``repair_design`` (``wire825``, ``wire1276`` and ``wire6576``), and 9abca9d's
marker round moved all three next to their sinks. Their input nets then
ran the whole way: ``wire825``'s input reached 936.9 ps of slew, and the
stage ended at setup -123.2 ps at SS (``u_replay.bus_word[59]`` into lanes
7 and 3), hold +4.8 ps at FF, 4 pins over and 2 markers, one of them on
``wire6576``'s input net. c69c5cc takes the wider choice out again; the
stage as committed there was not run. Its rounds do not depend on the
marker round, so it would end on the fourth round's -29.3 ps with the
three markers, which its marker round leaves alone.

Sign-off of run 42's layout (main checkout at 5506840, the build copied
from the clone, ``signoff run signoff/cerise_rpo.toml -j 8`` into a
scratch folder, without ``--record``) gave **SIGNOFF OPEN cerise_rpo**, 26
checks passed; every failure is a row in ``signoff/pending``
(``reports/42_cerise_rpo_signoff.txt``):

* slack: setup -123.2 ps at SS in func, 5 of 7,464 endpoints, TNS -322.5
  ps; output setup -27.7 ps (``u_result.res_valid`` into ``res_data[14]``,
  6 of 176 endpoints); hold +4.8 ps at FF;
* electrical: 4 pins over 320 ps at SS, TT and FF, up to 936.9 ps at
  ``wire825/A``, then ``bus_word[59]`` of lanes 1 and 5 (829.1 ps);
* routing: two M3 spacings at lane 5's edge (``net8097`` and
  ``u_replay.bus_addr[3]``'s register output);
* record: cell area 2,942.7 um2, setup and wire length 426,000 um against
  run 36's row;
* drc, lvs, ir (1.52% VSS, 0.91% VDD), power (179.82 mW), bench,
  coverage, mutants (the two known survivors), equiv and gatesim pass.

Own checks on the same layout (``reports/42_own_checks.txt``):

* Flat timing: func setup -135.8 ps at SS, hold -1.6 ps at FF; 17 pins
  over the slew limit at SS and 5 at FF (run 39: -91.2 ps, -0.7 ps, 45
  and 25); shift passes on timing.
* Clock tree: clk skew 198.6 ps at SS and 141.2 ps at FF, pclk 140.8 and
  93.8 ps; lanes 1 and 5 at 43.5 ps from the top's mean at SS (fail).
  SLVT 2.2% of the top's cells.
* Correlation: placement 33.8%, clock tree 37.0%, global route 60.6% of
  the 1,000 worst endpoints within 15 ps; M3 1.562, M4 0.875, M6 0.763
  (fail).

.. image:: img/cerise_rpo_final_run42.png
   :width: 560
   :alt: cerise_rpo finished in run 42: eight lanes in two rows around the spine, M6 and M7 over the lanes

The picture was drawn by ``flow/stages/layout_picture.py`` from run 42's
``6_final.def`` with the level's LEFs.

5  Scratch: the hold buffers barred from placement on
=====================================================

A scratch clone built the top from synthesis with every hold buffer
(``HB*xp67_ASAP7_75t_*``) on the do-not-use list outside hold repair: a
level setting ``repair_barred_cells`` that the set-up appends to
``dont_use_cells``, and hold repair freeing ``hold_buffers`` while it
runs. None of it is committed.

* Synthesis gave 12,555 cells as before; placement had no HB repeater
  (run 39: 10), WNS +70.3 ps; the clock tree stage put in 1,379 hold
  buffers (HB2xp67), setup +32.5 ps, hold +30.0 ps at SS.
* Global routing: the first pass's hold repair put in 3,446 hold buffers
  (run 39: 2,760), and the incremental route that closes the pass stopped
  with GRT-0116 (congestion). The stage routes every net again after each
  pass, so a second scratch change let that incremental route end with
  congestion. Before the first, second and third passes the routes read
  setup -222.7, -128.3 and -198.0 ps and hold -127.0, -159.5 and -179.3
  ps at FF; the fourth pass stopped on GRT-0228, and the stage ended on
  the third pass's routes at setup -146.7 ps, hold -78.9 ps at FF,
  overflow 0 (run 39: -112.6 and -100.9 ps). The bar did not keep
  GRT-0228 away, and hold repair made hold worse from pass to pass.
* Detailed route: 0 markers in 20.7 minutes, setup -133.5 ps (run 39:
  -137.9 ps).
* ECO: round 0 read setup -134.9 ps, hold -94.7 ps at FF and 395 pins
  over; round 1 -208.7 ps, -107.1 ps and 201. It was stopped in its second
  round, with run 41 running, since it could not reach sign-off within
  this session.
* A third scratch change made the ECO stage's first session a driver
  like the tuning stage's. The lane's ECO stage run with it gave a
  ``7_eco.odb`` byte-identical to the signed-off one.

The lane was rebuilt from its floorplan in a scratch clone with the
set-up's change (the lane sets no ``repair_barred_cells``), then from
global routing with the routing change and from its ECO stage with the
driver: every checkpoint, the final ODB, DEF and GDS, the LEF and the
three Liberty views came out byte-identical to the signed-off ones.

6  Not done, and weaknesses
===========================

* The head's top has no finished layout: run 42's is 9abca9d's, and
  c69c5cc's stage was not run.
* The remaining setup misses after run 41's third round are not mended
  by any change here: scan inputs that cross the die into lanes 4 and 0
  (their budget counts from the port registers' mean arrival, 300 ps
  after the lanes' clock pins) and the replay unit's select into its bus
  registers. Repair rounds four and five changed two to four nets.
* The tuning stage's detailed route holds two or three markers for 25
  iterations in every round; its end iteration (30) was not lowered,
  since that would change the rounds' results.
* The hold-buffer swap works on the layout that the placement left; the
  fix at the depth where the repeaters are made is the bar at placement
  (section 5), which was tried in a scratch build only and did not reach
  the ECO stage's end. With that bar in the flow, the swap has nothing
  left to take.
* The session driver is written twice, in the tuning stage and in the
  scratch ECO stage; the ECO stage at the head still starts each round
  from the last, so its four sessions hold about 40 GB at its fourth
  round and two top ECO stages cannot run side by side on this machine.
* The swap's BUFx4 was not compared with other sizes; the repair rounds
  resize it afterwards.
* The marker round's wider choice of buffers cost run 42 94 ps of setup
  and left 4 pins over slew; it was taken out in c69c5cc without a run
  of the stage as committed there. Moving a repeater of ``repair_design``
  towards its sinks needs a repair of its input net after it, which no
  round does.
* The main build holds run 42's top, whose tuning stamp no longer
  matches the head (c69c5cc), so ``make`` reruns the top's tuning stage.
* The slow-net repair with lane pins builds one chain per net towards the
  slow sinks' centre; a net whose slow pins lie in two columns gets one
  chain between them.
