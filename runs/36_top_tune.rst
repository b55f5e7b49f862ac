.. ============================================================================
.. 36_top_tune.rst : the top's tuning stage on run 35's ECO checkpoint, run 36
.. ============================================================================

=====================================================================
Run 36: the top's tuning stage, on run 35's ECO checkpoint
=====================================================================

Run 35's whole sign-off left the top SIGNOFF OPEN on electrical (19 pins
over the 0.32 ns slew limit at SS, 15 at TT, 49 at FF), clocks (clk port
skew 80.0, 85.9 and 89.2 ps at SS, TT and FF against 58.8 ps, on 4 of 163
port registers) and record. Run 36 keeps every stage of run 35 up to and
including the ECO stage (the same ``7_eco.odb`` and ``7_eco.spef``) and
adds a tuning stage, ``flow/stages/7_tune.tcl``, between the ECO stage and
the finish.

1  What the sessions on run 35's layout found
==============================================

Each was an ``openroad`` session on run 35's ``6_final.odb`` with
``6_final.spef`` (one corner a session) or on its ``7_eco.odb`` with
``7_eco.spef`` (both corners), with the flow's set-up, read as stated.

* Slew. The 57 pins over the limit at one corner or more were on four
  kinds of net: two scan-enable nets of 47 and 48 flops, each behind a
  BUFx24 that the ECO stage had cut off an older net (up to 324 ps at SS
  and 346 ps at FF); six nets from replay flops (SDFHx4) to NAND2xp5 gates
  about 110 um away along the spine (up to 426 ps at SS); two HB1xp67
  repeaters that drove 85 and 90 um of wire to input buffers (up to
  411 ps); and the sinks of the copies on those nets. The ECO stage's
  rounds had seen them (56 pins by its own count after its last round);
  ``repair_design`` times the nets that it buffers without parasitics
  (EST-0027) and reported none left each time.
* Port skew. The four late port registers, ``u_search.capture_sqerr[18]``,
  ``[22]``, ``[119]`` and ``[136]`` at about x = 371 um, hang at the far
  end of the capture gate's branch: gate output at 338 ps (TT), then
  ``clkbuf_0`` 63 um west of the gate, ``clkbuf_1_1_0``, a repeater of
  run 35's clock mending, and leaf buffers 50 to 65 um east of it, whose
  input net alone took 58 to 62 ps of wire delay. A buffer at the leaves'
  centre would take about 10 ps off, a light leaf of their own about 10 ps
  more, against the 27 to 30 ps that sign-off needed.
* In a session with the stage's first-round edits and no routing (the
  stage's procedures on run 35's ``7_eco`` checkpoint), the session found
  58 registers at ports on clk from timing paths (sign-off counts 163) with
  a mean arrival of 641.1 ps at SS (sign-off: 610.5 ps); chains of 8 BUFx4
  from the gate's output read the four at 652.6 ps while unrouted. Once
  routed and extracted, chains of 7 read them 66 to 76 ps later than
  unrouted.

2  Changes
==========

.. list-table:: Changes
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/stages/7_tune.tcl``
     - New stage on the ECO stage's checkpoint and SPEF. Round 1 makes the
       stage's own edits only: signal nets with a sink over
       ``tune_slew_ps`` at either corner get a chain of BUFx4 repeaters
       from the driver to the slow sinks' centre, no segment over
       ``tune_segment_um``, or, with more than ``tune_group_sinks`` slow
       sinks, have them cut into groups behind buffers at the groups'
       centres; registers at ports later than ``tune_port_late_ps`` after
       their clock's mean get a chain of clock buffers from the first net
       up their branch that leaves room for it (at the latest the clock
       gate's output), buffers added at the registers while they read
       earlier than ``tune_port_target_ps`` before the mean, taken out
       again where the setup slack into them would fall below
       ``tune_port_setup_ps``. Later rounds run ``repair_electrical``,
       ``repair_timing`` and hold repair on each extraction. A marker
       round then moves the stage's repeaters on nets named in the
       router's markers to their sinks and routes their nets again. Every
       round is a session of its own; unchanged cells stay where they are.
   * - ``flow/settings/cerise_rpo_tune.tcl``
     - The top's choices: 280 ps, groups of 12, 35 um segments, BUFx4;
       port registers of clk over 40 ps, aimed 30 ps before the mean,
       25 ps a chain buffer, 20 um segments, at most 14 buffers, 10 ps of
       setup kept; repairs with 5 ps of hold margin, targets 2 ps (hold)
       and 3 ps (setup); 30 router iterations; one marker round.
   * - ``Makefile``
     - A ``tune`` target and stage. The top's finish reads the tuning
       stage's checkpoint (``FINISH_FROM``), the lane's still its ECO
       stage's. The top's finish stamp now also holds the lane's GDS.
   * - ``flow/stages/8_finish.tcl``
     - Opens the checkpoint that ``FINISH_FROM`` names, and writes the GDS
       without the dates in its header, so that the same layout gives the
       same file.

The lane's ECO checkpoint is unchanged. Its finish ran again, since its
stamp holds ``8_finish.tcl``: the lane's ``6_final.odb`` and DEF came out
byte-identical, its SPEF differs only in its date line, and its GDS lost
its header dates. Its views were not rebuilt (their stamp holds the
checkpoint's hash). The lane's sign-off was run again on that GDS
(section 4).

3  Run 36
=========

``make LEVEL=cerise_rpo tune`` in the main checkout at the working tree of
this commit, on run 35's ``7_eco.odb`` (router on 10 threads); it took
51 minutes. A first run without the marker round (the working tree before
it was added) gave the same figures for its first two rounds (slack,
pins over, chains, buffers, nets routed again and markers; its log was
overwritten by the second run and only those lines were read), ended on
the four markers below and was finished and signed off once (section 4).
The stage's log lines and reports stand in ``reports/36_cerise_rpo_flow.rpt``.

.. list-table:: Run 36's tuning rounds (flow's extraction, SS setup, FF hold)
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Round
     - What it changed
     - Setup after
     - Hold after
     - Slew or cap pins after
   * - before
     - run 35's ECO checkpoint
     - +6.1
     - +5.0
     - 57
   * - 1
     - 4 chains of 7 BUFx4 from the capture gate's output for the four
       late port registers (28 buffers; setup into
       ``u_search.capture_sqerr[22]`` 106.3 to 11.9 ps while unrouted);
       35 slow nets mended with 67 buffers (30 repeater chains, 5 nets cut
       into groups); 131 nets routed again; the router ended on 4 markers
     - -5.5
     - -69.7
     - 0
   * - 2
     - ``repair_electrical`` (2 buffers), ``repair_timing`` (4 threshold
       swaps), 31 hold buffers; 73 nets routed again; 4 markers
     - +15.0
     - +3.2
     - 0
   * - marker
     - ``slowfix_43`` and ``slowfix_33`` moved to their sinks; 4 nets routed
       again; 0 markers
     - +14.7
     - +3.0
     - 0

The four markers of rounds 1 and 2 were M3 spacing between a lane's pins on
its lower edge (y = 117.18 um) and V2 vias of ``slowfix_43_net`` and
``slowfix_33_net``, which the router had run on the last M2 track below the
lane (y = 117.153 um) to sinks in the spine's top rows. Scratch sessions on
the first run's checkpoint: routing the two nets again gave the same four
(shifted by up to 0.6 um); with global-routing adjustments of 1.0 on M3
to M5 around them the router stood at four from its second iteration to
its sixth, when it was stopped; M2 and M4 obstructions 60 nm wide along
every lane's spine edge left 356 after three iterations (stopped); the two
repeaters moved next to their sinks gave 0, on 5 router threads. In run
36's own routes the router reached its last four markers in its 9th
iteration (round 1) and its 6th (round 2), and kept them to its 30th. The
marker round does the last on 10.

The finish read setup +14.7 ps and hold +17.6 ps at SS and +3.0 ps at FF.
The picture ``runs/img/cerise_rpo_final_run36.png`` was drawn by
``flow/stages/layout_picture.py`` from run 36's ``6_final.def`` with the
level's LEFs.

4  Sign-off
===========

The lane first. ``signoff run signoff/rpo_lane.toml -j 4`` on the lane's
GDS without header dates: SIGNOFF PASS rpo_lane, 28 checks passed.

The first run of the stage (without the marker round), finished and
signed off with ``signoff run signoff/cerise_rpo.toml -j 5``: SIGNOFF FAIL,
26 passed. ``routing`` failed on the four M3 markers above; ``electrical``
and ``clocks`` failed only because nothing failed under their pending rows
any more: slew 0 pins over at every corner (worst 0.3142 ns at SS), clk
port skew 46.6, 29.1 and 27.6 ps at SS, TT and FF against 58.8 ps (worst
``u_search.capture_sqerr[18]`` at SS). Slack passed (setup +15.0 ps, hold
+3.2 ps at FF), and so did DRC and levels.

Run 36 itself, ``signoff run signoff/cerise_rpo.toml -j 8 --record`` on
the main checkout at the working tree of 7bdc6c7, the lock compared, with
the pending rows of ``electrical``, ``clocks`` and ``record`` removed
(``reports/36_cerise_rpo_signoff.txt``): **SIGNOFF PASS cerise_rpo, 29
checks passed**; not applicable: frozen, antenna, rebuilt, faults and
record, whose 15 figures were written to ``runs/signoff.csv`` by this run
and not compared there (a second run compared them, below).

* ``slack`` in both modes at every corner: setup +14.7 ps at SS (func,
  ``u_search.capture_lowrel[43]`` to
  ``u_search.g_column[0].lower_score[28]``), output setup +15.4 ps; hold
  +17.6 ps at SS, +12.2 ps at TT and +3.0 ps at FF (func, the scan path
  ``u_replay.g_half[0].word[68]`` to ``u_replay.bus_word[19]/SI``); shift
  setup +744.6 ps at SS (run 35: setup +6.1 ps, hold +5.0 ps at FF).
* ``electrical``: no pin over the slew limit at any corner (worst
  0.3142 ns at SS, ``_20063_/Y``; 0.2968 ns at FF) and none over its
  capacitance limit (run 35: 19, 15 and 49 pins over slew).
* ``clocks``: clk port skew 46.6 ps at SS (``u_search.capture_sqerr[18]``
  at 0.6621 ns against a mean of 0.6155 ns), 29.1 ps at TT and 27.7 ps at
  FF against 58.8 ps, on 163 port registers (run 35: 80.0, 85.9 and
  89.2 ps); pclk 68.7 ps against 250 ps; clock-pin slew 52.9 ps at TT
  against 60 ps (``u_search.capture_sqerr[51]/CLK``; run 35: 46.3 ps).
* ``routing``: 0 violations, opens and shorts; ``drc``: 0 (258 rules);
  LVS, IR drop (1.52% on VSS at ``u_lane3``, 0.93% on VDD, against 1.6%),
  power 179.39 mW, equivalence, RTL, gate-level simulation, bench (window
  4,145 cycles, turnaround 50), coverage (lines 99.2%, branches 98.7%),
  mutants (28 of 30; control 20 of 20), levels and goals pass.
* Figures: die 441.936 x 222.480 um, core 441.072 x 221.400 um,
  18,960 placed cells at the top, 211,007 over both levels, wire length
  393,334 um.

A second whole run at 3bf043c without ``--record``, into its own folder
(``signoff run signoff/cerise_rpo.toml -j 6 --out
build/signoff_cmp/cerise_rpo``), compared those figures: SIGNOFF PASS
cerise_rpo, 30 checks passed, ``record`` 17 of 17
(``reports/36_cerise_rpo_signoff_compare.txt``).

The lane was rebuilt from RTL in a clean clone of 3bf043c (the CI run's
build through placement, then ``make LEVEL=rpo_lane finish abstract`` on
4 threads, the router on the lane's 8): its ``7_eco.odb``, ``6_final.odb``,
DEF, GDS, LEF and three Liberty views are byte-identical to the main
build's, whose GDS the lane's sign-off above judged; its SPEFs differ only
in their date line.

5  Own checks on run 36
=======================

Run in the main checkout at the working tree of 7bdc6c7 on run 36's
layout:

* ``make LEVEL=cerise_rpo check-clock-tree``: fails on skew: clk 166.5 ps
  at SS and 155.7 ps at FF, pclk 98.8 ps and 66.9 ps, against 30 ps; the
  lanes' offsets pass (-20.7 to +15.7 ps from the top's mean); SLVT 1.3%
  (``reports/36_cerise_rpo_clock_tree.rpt``). The latest clk register
  moved from 745.4 to 759.8 ps at SS; the chains hang four more loads on
  the capture gate's output, which was not measured apart.
* ``make LEVEL=cerise_rpo correlation``: fails: M3 1.155 and M6 0.767 of
  extraction; 48.4%, 55.5% and 70.5% of the 1,000 worst endpoints within
  15 ps at placement, tree and global routing
  (``reports/36_cerise_rpo_correlation.rpt``).
* ``make flat-timing``: fails: func setup -127.7 ps at SS (TNS
  -547.8 ps; run 35: -118.4 ps) and func hold -5.0 ps at FF (TNS -9.4 ps,
  ``u_lane4/u_score.score_sqerr[2]`` to ``u_search.capture_sqerr[86]``
  through the lane's pin; run 35: +2.4 ps), where sign-off on the lanes'
  views reads +3.0 ps; shift hold passes (+30.2 ps SS, +7.1 ps FF)
  (``reports/36_flat_timing.rpt``).
* ``make LEVEL=cerise_rpo check-scan`` and ``check-floorplan`` were not run
  again: their input, the placement checkpoint, is run 34's (40 of 40
  chains and 27 of 27 checks passed there). The stage adds only buffers;
  the shift simulation was not run to show that the chains still shift.

6  What is still open
=====================

* ``make`` has built the tuning stage, the finish, the views and the
  hand-off in the main checkout, but the ECO checkpoint that it starts from
  is run 35's, which was run in a scratch copy with the same files; no
  ``make signoff`` from a clean checkout has run since 78e0030. The lane
  alone was rebuilt from RTL in a clean clone, byte for byte.
* The stage's registers at ports (58, found from timing paths) are not
  sign-off's 163, and its unrouted estimate of a chain read 66 to 76 ps
  early against the extraction; the target of 30 ps before the mean was
  set from the dry session, and sign-off's margin (46.6 ps of 58.8 at SS)
  rests on it.
* Slew passes at SS with 5.8 ps to spare (0.3142 ns against 0.32 ns).
* Hold at FF holds 3.0 ps at sign-off, which flat timing reads as -5.0 ps
  through a lane's pin; the stage's hold target (2 ps) leaves no room for
  the 4 to 6 ps by which flat timing reads hold inside a block worse.
* The chains and repeaters mend after the detailed route what the tree
  and the resizer's estimates leave; ``repair_design`` still times its
  buffers without parasitics in both the ECO and the tuning stages.
