.. ============================================================================
.. 24_top_layout.rst : the top on the new set-up, and its sign-off
.. ============================================================================

=====================================================
Runs 24 and 25: the top on the new set-up
=====================================================

Run 24 built the top from synthesis with the kit's via resistances
(run 23), the reset synchronizer's last stage clocked early, and five clock
balance passes. Run 25 is a whole ``signoff run`` of run 24's route,
finished without its ECO.

Reset into the clock gates
==========================

Run 22's worst setup path ran from ``u_core_reset_sync.stage2`` into the
search's clock-gate enables (-201.8 ps). On the register tree, behind the
delay cells that match the lanes' insertion, the synchronizer was clocked
306 ps after the gates. The tree stage now takes the flops named in
``early_clock_insts`` off the clock net before the tree is built and hangs
them on the net of the nearest clock gate afterwards; the clock balance and
the own skew check leave them out. Run 24 put ``stage2`` on
``delaynet_72_clk`` beside ``u_frontend.g_slot[4].u_slot_gate``, 23.8 um
away, where it is clocked at 524 ps at SS against the registers' mean of
633 ps (own clock-tree check). Sign-off now reads +0.3 ps at
``u_search.u_combine_gate`` and +118.9 to +212.5 ps at the other enables
that the reset reaches (``runs/reports/25_cerise_rpo_gate_enables.txt``).
Hold repair after the tree put three HB2xp67 on the synchronizer's output
ahead of the reset distribution, so about 150 ps of the gain went back.

Clock balance
=============

Run 21's third pass still added 61 pads. Five passes were allowed: the
fifth added none, and the sinks then lay from 616.1 to 682.7 ps against a
target of 652.5 ps (run 21: 538.8 to 662.5 ps after three passes), with
348 pads in all.

Stages
======

.. list-table:: Run 24 (flow, SS with OCV; hold at FF)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
   * - placement
     - +76.0
     -
     -
     -
     -
   * - clock tree (2,199 hold buffers)
     - +20.4
     - +13.9
     -
     -
     -
   * - global route, before repair
     - -343.6
     - -23.3
     - -73.2
     -
     -
   * - global route
     - -147.4
     - -43.4
     - -76.0
     - 0
     -
   * - detailed route (17.3 min, 10 threads)
     - -203.1
     - -44.9
     - -88.0
     - 0
     - 0

With the vias' resistance, the flow now sees what sign-off saw in run 22:
the worst paths run from the search's configuration register
``u_search.g_column[3].weight[3]`` along the spine to the score registers,
through a chain of wire buffers. The net of the weight bit goes about 130
um west to an inverter with 24 loads and back about 215 um east; two of its
wire stages take 170 to 197 ps each at SS. Repair at global route and in
the ECO did not close these paths. A fix needs the search's weight fan-out
placed nearer its loads or registered per column, which this run does not
try.

The ECO did not finish
======================

The ECO's first round on the routed extraction took setup from -203.1 to
-11.4 ps in its own estimate, inserted 2,129 hold buffers for 1,677
endpoints and held 16,340 unchanged cells in place; 4,565 nets were routed
again. Incremental global routing took about 24 minutes. The router began
with 56,552 markers, then 24,459 and 21,046, at 5 to 9 minutes an
iteration while another run shared the machine, and was ended by hand in
its fourth iteration. Run 21's round had begun at 18,733 with 1,446 hold
buffers. The hold misses at FF come most from scan inputs behind skewed
clocks (``u_replay.g_column[0].word[103]`` into ``u_replay.column_valid[0]``
at -88.0 ps), and the top's clock skew at SS is 150.7 ps after routing (own
check), so the ECO's hold repair stands in for a tree that does not hold
its balance once routed.

Long clock leaves
=================

On run 24's tree database, the nets of the register tree ``clk_regs`` (108
ungated registers) end in H-tree buffers that drive their registers
directly: ``clknet_3_6__leaf_clk_regs`` has 12 pins from x = 73 to 225 um,
``clknet_3_0__leaf_clk_regs`` 13 pins from 106 to 225 um. The gated trees
of the search are as wide: ``clknet_leaf_2_u_search.capture_clk`` has 30
pins from 87 to 211 um, and the leaves of ``combine_clk`` span 120 to 126
um. The search's registers lie along more than 250 um of the spine, like
the weight fan-out above. The 237.9 ps clock slew of run 25 is on such a
``clk_regs`` leaf (``u_core_reset_sync.stage1``).

A scratch tree on run 24's placement with ``-sink_clustering_size 10
-sink_clustering_max_diameter 40`` (a local edit of the tree stage, not
committed) did not shorten them: the two ``clk_regs`` leaves were unchanged,
the search's leaves held 9 to 15 pins over 117 to 143 um, and the tree came
out at -1.8 ps with 457 tree buffers and 2,288 hold buffers (run 24: +20.4
ps, 403 and 2,199). It was stopped before global routing.

Run 25: whole sign-off of the route without its ECO
===================================================

Run 24's ``7_route.odb`` was copied as ``7_eco.odb`` in a scratch clone of
5229b44, ``8_finish.tcl`` was run on it, and ``signoff run
signoff/cerise_rpo.toml -j 10`` ran every check in both modes in 16.5
minutes. This is not the flow's product (no ECO), and ``lock`` was not
compared, since the scratch clone has no locked limits beside it. The
verdict is SIGNOFF OPEN: 25 checks passed, and slack, clocks, electrical
and record fail with each miss already listed in ``signoff/pending``.

.. list-table:: Top sign-off figures of run 25
   :header-rows: 1
   :widths: 40 40

   * - Figure
     - Value
   * - setup, func, SS / TT / FF
     - -203.1 / +45.9 / +167.8 ps (106 of 7,416 endpoints at SS)
   * - setup, shift, SS
     - +594.0 ps
   * - hold, func and shift, SS / TT / FF
     - -44.9 / -73.9 / -88.0 ps (501 endpoints at FF, func)
   * - clock-pin slew at TT
     - 237.9 ps against 60 at ``u_core_reset_sync.stage1/CLK``, 40 of 2,851 pins
   * - slew and capacitance at SS
     - 1,081 pins over 320 ps (worst 874 ps on the reset's distribution), 2 over capacitance
   * - port skew, clock latency
     - passes (36.8 ps), 590 ps at SS
   * - IR drop
     - 1.52% (10.6 mV), passes
   * - power, both levels
     - 179.9 mW
   * - DRC, router markers, LVS
     - 0, 0, passes
   * - placed cells, all levels
     - 16,512 at the top, 211,150 in all
   * - mutants, control, lines, branches
     - 96.7%, 100%, 99.2%, 98.7%
   * - window, turnaround
     - 4,145 and 50 cycles

Own checks on the same layout: scan shift 40 of 40 chains (on run 24's
placement); clock tree fails (clk skew 150.7 ps at SS and 128.9 ps at FF,
pclk 52.0 and 44.4 ps; lanes' registers -35.2 to +66.0 ps from the top's
mean at SS; SLVT 4.0%); correlation fails (M6 0.747 of extraction; 20.7%,
29.7% and 44.4% of the 1,000 worst endpoints within 15 ps at placement,
tree and global route); flat timing fails (func setup -364.2 ps at SS, hold
-44.9 ps SS and -88.0 ps FF; shift hold -30.2 ps SS and -78.8 ps FF).

Not done: no ECO database, so no flow-built finish, hand-off or views of
the top at this flow; ``make signoff`` was not run end to end; the long
clock leaf that carries ``u_core_reset_sync.stage1`` and
``u_replay.column_valid[0]`` was not split. The top's stages from placement
to detailed routing ran on the lane views of run 23's two-round ECO, which
differ from the final lane's on ``bank_rdata[65]``, ``bank_rdata[88]`` and
``bus_word[92]`` (up to 253 ps at the largest load of the slow view), since
the stamps after the floorplan did not hash the block views then
(c9e6210 adds them, so make would run these stages again). The lane's
views of run 23's final lane were used by sign-off.
