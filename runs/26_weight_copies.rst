.. ============================================================================
.. 26_weight_copies.rst : the search's weight copies kept through synthesis
.. ============================================================================

=====================================================
Run 26: the search's weight copies
=====================================================

The search copies its 4-bit shift weight into each of its four columns, so
that no one register drives all the shifters. Run 24's netlist held only
``u_search.g_column[3].weight[0..3]``: ``opt_merge`` had merged the four
equal copies into one, and its fan-out along the spine set the top's worst
setup path at sign-off (-203.1 ps in run 25, two wire stages of 170 to 197
ps).

Fix
===

``synth.tcl`` stops generic synthesis after its coarse step, sets ``keep``
on the registers whose outputs match ``synth_keep_registers`` (the top's
settings name ``*g_column*.weight``), and goes on. A pattern that matches no
register stops synthesis (``select -assert-min 1``, seen to fail on
``*g_column*.nomatch``). The top now has 2,863 flops against 2,851, with
all 16 weight flops; the lane's netlist, which names no pattern, is
byte-identical.

Run 26
======

A scratch clone of 0b016f4 was built from synthesis to global routing on
the same lane views as run 24 (those of run 23's first ECO), so the two
differ only in the netlist.

.. list-table:: Runs 24 and 26 (flow, SS with OCV; hold at FF)
   :header-rows: 1
   :widths: 34 16 16

   * - Figure
     - Run 24
     - Run 26
   * - flops, standard cells after synthesis
     - 2,851, 12,744
     - 2,863, 12,828
   * - placement setup
     - +76.0 ps
     - +78.2 ps
   * - tree setup, hold buffers
     - +20.4 ps, 2,199
     - -5.3 ps, 1,856
   * - global route before repair, setup
     - -343.6 ps
     - -195.6 ps
   * - global route, setup WNS and TNS
     - -147.4 ps, -3,178 ps
     - -5.5 ps, -5.5 ps
   * - global route, hold SS and FF
     - -43.4 ps, -76.0 ps
     - -42.3 ps, -66.4 ps
   * - balance: sinks after the last pass, pads
     - 616.1 to 682.7 ps, 348
     - 660.3 to 718.3 ps, 380
   * - overflow
     - 0
     - 0

The worst path after global routing is now ``u_search.best_key[4]`` into
``u_search.stop`` (-5.5 ps). At the tree, the weight path still leads
(-5.3 ps inside column 2), since a shift by the weight and a 32-bit add
share one cycle.

The detailed route of run 26 ended clean in 15.9 minutes on 10 threads, with
setup -86.5 ps (TNS -454.6 ps) and hold -31.2 ps at SS on the flow's
extraction, against run 24's -203.1 ps (TNS -8,613 ps) and -44.9 ps. Its
worst paths now start at ``u_search.score_source[0]``, the 3-bit select
that picks one lane's ``capture_sqerr`` and ``capture_lowrel`` into
``centre_sqerr`` and ``centre_lowrel``: two of its wire stages take 206 and
159 ps at SS.

The routed picture, without fill, is ``runs/img/cerise_rpo_route_run26.png``.

Not done: no ECO, finish or sign-off was run on run 26, so the kept
registers have not been through sign-off's equivalence check, and the top of the
committed flow has not been built from these sources in the build folder.
