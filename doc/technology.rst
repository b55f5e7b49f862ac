.. ============================================================================
.. technology.rst : ASAP7 set-up, synthesis and constraints of the flow
.. ============================================================================

=====================================
Cerise-RPO technology and synthesis
=====================================

1 Set-up
========

Every stage of the Cerise-RPO flow sources one generated file,
``build/tech/tech.tcl``, for the kit's views, the cell lists, the wire
estimates and the timing margins. ``make tech`` writes it with
``flow/tech/make_tech.tcl`` from the installed ASAP7 kit
(``$FLOW_HOME/platforms/asap7``) and never copies a kit file. The set-up only
removes cells from use or tightens a limit. Its procedures
``set_tech_rc`` and ``make_tech_tracks`` live in ``flow/lib/tech_procs.tcl``,
which ``tech.tcl`` sources from the project root.

Synthesis runs ``flow/synth/synth.tcl`` and the constraints are in
``constraints/``. Every choice that differs between the levels is kept in one
settings file a level, ``flow/settings/rpo_lane.tcl`` and
``flow/settings/cerise_rpo.tcl``. Each file lists the level's back-end stages
in order (``flow_stages``) and the hardened blocks that it places from their
views (``flow_blocks``), and the Makefile reads both. The lane ends with its
ECO stage and the top with its tuning stage.

2 Views and corners
===================

The LEF list holds the technology LEF, the LVT, RVT and SLVT cell LEFs and the
two SRAMs (``fakeram_256x128``, ``fakeram7_64x256``). Each corner has five
Liberty files a flavour (INVBUF, SIMPLE, AO, OA, SEQ). The corners are listed
below.

.. table:: Corners

   ======  ========  =======  ======  ===============================
   Corner  Role      Supply   Temp.   List
   ======  ========  =======  ======  ===============================
   SS      slow      0.63 V   100 C   ``lib_files(slow)``
   TT      typical   0.70 V   25 C    ``lib_files(typical)``
   FF      fast      0.77 V   0 C     ``lib_files(fast)``
   ======  ========  =======  ======  ===============================

``lib_files(SS,LVT)`` and the like hold one flavour at one corner. The SRAMs
have a typical view only, which serves every corner, and their Liberty uses
ns and pF. Each corner list puts them last, so that a session takes ps and fF
from a standard-cell file. The constraints give the SRAMs 10% of derate each
way for the missing corners.

LVT is the base flavour, and synthesis maps to LVT only. SLVT is used only
where timing repair needs it, and at most 32% of the cells of a level may be
SLVT (``slvt_max_pct``). RVT serves power recovery and the hold buffers.

3 Cell lists
============

The lists and their sizes are given below. Counts cover all three flavours
unless the list is LVT only.

.. table:: Cell lists in tech.tcl

   ===================  =====  ===============================================
   List                 Cells  Content
   ===================  =====  ===============================================
   ``dont_use_cells``   135    never used by any stage
   ``synth_dont_use``   85     LVT, kept from Yosys's mappers
   ``clock_buffers``    4      BUFx4, BUFx8, BUFx12 and BUFx16f in LVT
   ``clock_inverters``  4      CKINVDCx8 to CKINVDCx20 in LVT
   ``hold_buffers``     3      HB1xp67, HB2xp67 and BUFx2 in RVT
   ``fill_cells``       2      FILLER, FILLERxp5
   ``decap_cells``      5      DECAPx10 to DECAPx1
   ``scan_flop_map``    9      DFFHQNx1, x2, x3 to SDFHx1, x2, x3 per flavour
   ===================  =====  ===============================================

The single cells are ``synth_flop`` (DFFHQNx1), ``clock_gate_cell`` (ICGx1),
``tie_high`` (TIEHIx1, pin H), ``tie_low`` (TIELOx1, pin L), ``tap_cell``
(TAPCELL) and ``clock_root_buffer`` (BUFx16f), all LVT.

The do-not-use list holds 45 cells a flavour. The reasons are listed below.

.. table:: Cells never used

   ===========================================  ===================================
   Cells                                        Reason
   ===========================================  ===================================
   DFFHQx4, DFFLQx4                             no scan twin (Q output only)
   DFFASRHQNx1                                  no scan twin, asynchronous set and
                                                reset
   DFFLQNx1 to x3, SDFLx1 to x4                 falling edge, and every register
                                                of the design is rising edge
   the 35 cells of drive xp33, xp25 and xp2     too weak for the 850 MHz clock
   ===========================================  ===================================

The weak cells were measured at SS in LVT with a 40 ps input edge and 3 fF
of load, as shown below. Each is 1.6 to 1.9 times slower than the next size,
with nearly twice its output transition.

.. table:: Weak cells against the next size

   ===========  ==========  ===============  ==========  ===========  ===============
   Cell         Delay (ps)  Transition (ps)  Next size   Delay (ps)   Transition (ps)
   ===========  ==========  ===============  ==========  ===========  ===============
   INVxp33      62.0        109.6            INVxp67     38.6         59.8
   NAND2xp33    64.7        114.1            NAND2xp5    40.3         62.6
   NOR4xp25     80.0        155.9            NOR4xp75    42.4         69.5
   ===========  ==========  ===============  ==========  ===========  ===============

The HB delay cells stay free, because hold repair needs them near the SRAMs.
The x1p5 cells also stay free, since no fault of theirs has been seen.

For synthesis, ``synth_dont_use`` adds the scan flops, clock gates, latches,
delay cells, clock inverters, tie cells, DFFHQNx2 and x3, and the two-output
FAx1 and HAxp5 to the LVT part of the list. Tie cells are placed by
``hilomap`` afterwards.

4 Wire RC
=========

The technology LEF has no RESISTANCE or CAPACITANCE, so the per-layer values
come from the kit's OpenRCX rules (``rcx_patterns.rules``). ``make tech``
draws a pattern for every layer from M1 to M9 and extracts it with OpenRCX.
A victim of 40.32 um at minimum width runs over and under crossing wires on
every second track of the layers next to it. It is extracted once alone and
once between two neighbours at minimum pitch. The estimate takes a quarter of
the difference, as if a quarter of the neighbouring tracks were occupied.
Resistance is the victim's extracted value. Every wire lies on its layer's
track grid, because OpenRCX counted off-grid crossing wires at some positions
and not at others, which moved the capacitance by up to 40%.

The top routing layer of a level has no layer above it. Each layer is
therefore also extracted with crossings below it only, on every fourth track,
and that value serves the level whose top routing layer it is (M5 in the
lane, M7 at the top).

These choices come from the first routed lane of this flow (run 10). With the mean of the
two extractions the estimates were 22%, 12% and 34% above extraction on M3,
M4 and M5, on nets over 20 um that run mostly on one layer. The global router
had used 47%, 48%, 28% and 15% of the tracks on M2 to M5. The correlation
check (``make correlation``) measures the result again on every routed level.

The results are listed below (``build/tech/layer_rc.rpt``).

.. table:: Layer RC for estimates

   =====  ==========  ===============  =================  ==============  ==============
   Layer  R (ohm/um)  C alone (fF/um)  C between (fF/um)  C used (fF/um)  C on top layer
   =====  ==========  ===============  =================  ==============  ==============
   M1     31.30       0.121            0.242              0.151           0.130
   M2     29.73       0.137            0.229              0.160           0.113
   M3     31.30       0.135            0.241              0.162           0.123
   M4     18.05       0.158            0.263              0.184           0.138
   M5     19.01       0.152            0.263              0.180           0.131
   M6     11.89       0.143            0.252              0.171           0.155
   M7     12.52       0.152            0.267              0.180           0.146
   M8     8.45        0.161            0.263              0.187           0.128
   M9     8.90        0.118            0.250              0.151           0.126
   =====  ==========  ===============  =================  ==============  ==============

``set_tech_rc`` gives every layer its value with ``set_layer_rc``. Signal
wires are estimated with the mean of the horizontal and of the vertical layers
between ``min_routing_layer`` and ``max_routing_layer``, and clock wires with
the layers in ``rc_clock_layers``. The kit gives no via resistance, so vias
are left at zero in the estimates.

5 Tracks
========

``make_tech_tracks`` makes the tracks of M1 to M9 at the LEF's pitch. The
LEF's M2 offset (-0.27 um) is refused by the floorplan tool. M2 therefore
starts at 9 nm, so that its first track in each row lies 45 nm above the
rail, the first pitch that the LEF58 rule of M2 gives. M4 starts at 12 nm,
where the SRAMs' M4 pins lie. The other layers start on the die edge. Only
placement has used these tracks so far. Detailed routing has not yet run on
them.

6 Margins
=========

Each stage repairs setup against a margin that covers what it cannot see
yet. The margins are derived below for the 1,176 ps clk period.

.. table:: Setup margins (ps)

   ===================================  =========  ==========  ===========
   Effect not yet seen                  Placement  Clock tree  Global route
   ===================================  =========  ==========  ===========
   clock skew of the built tree         30
   routing detour over Steiner trees    30         30
   legalization and hold buffers        10         10
   coupling beyond the layer means                             10
   Margin                               70         40          10
   ===================================  =========  ==========  ===========

The skew allowance is the tree builder's skew at a block of this size in
sign-off's notes on ASAP7. The detour allowance takes routed nets as 10%
longer than their Steiner estimate, with wires carrying a third of each
stage's load, which costs about 3% of the path. The same notes report setup
20 to 45 ps better after detailed routing than at global routing, so the last
stage keeps only the coupling allowance. The hold margin is 10 ps
(``hold_margin_ps``), because hold inside a block reads up to 6 ps worse in
flat timing than in the block alone. The hold round after global routing keeps
20 ps (``hold_margin_grt_ps``), because extraction read the lane's SRAM
address paths 15 ps below the global-route estimate at FF. The top repairs
at global routing in passes, each in a session of its own on the last
pass's routes. A pass that the incremental router stops with GRT-0228 (an
edge's usage read as 65535, run 38) is dropped, and the stage ends on the
routes of the pass before.

Hold repair takes the longest delay cell it is offered. With HB3xp67 and
HB4xp67 in the list, a 4 ps miss at a lane input got 227 ps of buffers at
SS, which came off the port's setup, and the lane held 4,055 HB4xp67 after
routing (run 10). The list therefore stops at HB2xp67.

After detailed routing, the ECO stage (``7_eco``) extracts the layout, reads
the SPEF at both corners, repairs slew and capacitance with 10% margin, setup
with 5 ps and hold with 15 ps, and routes the touched nets again. The hold
margin covers the 10 ps by which sign-off's extraction read a routed SRAM
enable's hold below the flow's at FF (run 11).

The top then runs a tuning stage (``7_tune``) on the ECO stage's checkpoint
and extraction; the lane finishes from its ECO stage. ``repair_design``
times the nets that it buffers without parasitics, so its buffers on long
or heavily loaded nets leave slew misses once routed, and registers at ports
at the far end of a deep gated branch arrive later than the port budgets'
mean allows. The stage's first round puts chains of BUFx4 repeaters on nets
with sinks over 280 ps of slew, cuts slow sinks of heavily loaded nets into
groups of 12 behind their own buffers, and hangs registers at ports that
arrive over 40 ps after their clock's mean behind a chain of clock buffers
from their clock gate's output. Later rounds repair slew, setup and hold on
each extraction as the ECO stage's rounds do, and a marker round moves the
stage's repeaters on nets named in the router's last markers to their sinks
(the top's settings, run 36).

The lanes' Liberty views are written by ``write_timing_model``, which gives
each input one setup and one hold value taken at the slew that the session's
inputs have. On run 36 the broadcast nets from the replay and search units
into all eight lanes (one driver in the spine, pins up to 280 um away, routed
largely on M6 and M7 over the lanes because the spine's tracks were taken)
brought up to 1.65 ns to the far lanes at SS, where the views then had no
limit. Flat timing found 1,409 pins over the 320 ps limit at SS and a setup
miss of 127.7 ps (``runs/37_lane_inputs.rst``). Since 61fa37c the abstract
times the lane at input slews of 0, 50, 100, 200 and 320 ps in one session a
corner and merges the five models into tables of setup and hold over the
constrained pin's slew, and every data input carries the kit's limit of 320
ps. The top's resizer therefore buffers the broadcast nets from placement
on, and sign-off's electrical check judges the slew at the lanes' pins. A
slower input raises the setup value by 72 to 83 ps from 0 to 320 ps at SS
and lowers the hold value by as much, so a scalar at either end would be
wrong for one of the two checks. The merge stops if the models differ
anywhere but in a constraint's value.

The clock tree is built from BUFx4 to BUFx16f in LVT with wires estimated on
M5 in the lane and M7 at the top. The SRAMs' clock pins are taken off the
clock net before the tree is built, since the tree builder would clock them
from a tree of their own well before the registers. Afterwards each SRAM gets
a buffer of its own beside the nearest leaf buffer of the register tree,
driven from that leaf's input. The lanes at the top are sinks whose Liberty
views give their insertion delay (``max_clock_tree_path``), which the tree
builder balances against the top's registers. ``make check-clock-tree``
reports skew, insertion and the lanes' offset at SS and FF.

7 Synthesis
===========

``make LEVEL=<level> synth`` runs Yosys on the level's file list in
``designs/<level>.json`` with ``read_slang``. The kit's cells, the SRAMs and
the clock gate come in as black boxes from their Liberty, and the top takes
``rpo_lane`` as a black box (``synth_blackboxes``). The netlist is written to
``build/<level>/1_synth.v`` with ``reports/synth_stat.txt`` and
``reports/synth_cells.rpt``.

The design is flattened, and multipliers use Booth encoding. Adders are left
to the generic gates and ABC, so the slow FAx1 and HAxp5 never appear.
Register arrays are kept as registers, and every flop is named after its RTL
register (``splitnets``, then ``rename -wire -move-to-cell`` ahead of
``dfflibmap``), so that the equivalence check can match them. All flops map
to DFFHQNx1, which a later stage swaps for SDFHx1. ABC maps for delay with the
LVT SS files, a BUFx4 driver and a 3 fF load. Ties come from ``hilomap``.

ABC's delay target (``synth_delay_ps``) is derived below.

.. table:: ABC delay target (ps)

   ==============================================  =====
   Item                                            Value
   ==============================================  =====
   clk period                                      1,176
   setup uncertainty                               -35
   DFFHQNx1 clock to QN and SDFHx1 setup at SS     -100
   5% late derate on the logic                     -50
   placement margin                                -70
   wires, which ABC does not see                   -70
   Target                                          850
   ==============================================  =====

The first counts are listed below (FIR_TAPS = 10). Sign-off compares the
specification's sizes with the count without buffers and ties.

.. table:: Synthesis results

   ==========  ======  ========================  ==========  ===========
   Level       Cells   Without buffers and ties  Flip-flops  Clock gates
   ==========  ======  ========================  ==========  ===========
   rpo_lane    25,628  24,019                    4,030       17
   cerise_rpo  12,814  11,796                    2,691       41
   ==========  ======  ========================  ==========  ===========

The top's count excludes the eight lanes. ``make LEVEL=rpo_lane taps``
synthesizes the lane in scratch folders for each accepted tap count, with the
results listed below. Each tap adds about 440 cells. Counted without buffers
and ties, FIR_TAPS = 12 comes nearest the lane's estimate of 25,000 cells
(24,893). Counted with them, FIR_TAPS = 9 does (25,164).

.. table:: Lane size against FIR_TAPS

   ========  ======  ==========================
   FIR_TAPS  Cells   Without buffers and ties
   ========  ======  ==========================
   8         24,699  23,140
   9         25,164  23,588
   10        25,628  24,019
   11        25,969  24,356
   12        26,521  24,893
   ========  ======  ==========================

8 Constraints
=============

8.1 Modes and clocks
--------------------

Each level has a functional and a shift SDC, in ps and fF. ``func`` holds
``scan_en`` and ``test_mode`` at 0. ``shift`` holds ``test_mode`` at 1 and
leaves ``scan_en`` free, and both clocks run at 10 ns there. Setup uncertainty is 35 ps on clk and 150 ps on pclk,
hold uncertainty 10 ps. Cells and nets are derated by 5% early and late. Every
input is driven by BUFx4 and every output carries 10 fF. Port delays count
from the mean clock arrival (``at_mean_arrival``), and the clocks become
propagated once ``clock_tree_built`` is set.

Sign-off times ``scan_en`` in shift mode, at the SE pins of the scan flops
and the test-enable pins of the clock gates, against the 10 ns period and the
tester's window of 3,000 ps. Its change between shift and capture is
therefore checked for setup and hold on both clocks. At the top its input
delay counts from clk. Into the pclk domain its hold is checked from a
minimum input delay on pclk, and its setup is bounded by one shift period
(``set_max_delay 10000``), because the window alone exceeds the functional
crossing bound of 1,176.47 ps. That bound is longer than the specification's
longest ``set_max_delay`` of 1.17647 ns, which was written for the functional
crossings, so sign-off's SDC check fails on it in shift mode.

The flow stages read the functional SDC and then lift the case analysis on
``scan_en`` and cut only its setup paths. Held at a constant, the enable
would be left unbuffered by repair (4,120 SE pins in the lane) and the shift
paths would get no hold repair. The Liberty views are written from the
functional SDC with ``scan_en`` free, so that a lane's view carries the
setup and hold of its ``scan_en`` pin for the top's shift mode.

8.2 Top-level ports
-------------------

The top-level budgets are the specification's and are listed below.

.. table:: Top-level port budgets in func (ps)

   ==============================================  =====  =====  ======
   Ports                                           Clock  Input  Output
   ==============================================  =====  =====  ======
   smp_*, res_*                                    clk    530    590
   rst_n, scan_en, test_mode, scan chains 0 to 33  clk    530    590
   apb_*                                           pclk   2000   2000
   presetn, scan chain 34                          pclk   530    590
   ==============================================  =====  =====  ======

In shift mode every port has 3,000 ps, which is 30% of the period. Every
minimum delay is 0. The clk and pclk crossings are bounded by
``set_max_delay 1176.47 -ignore_clock_latency`` in both directions and have no
hold check.

8.3 Lane ports
--------------

Every lane port is registered inside the lane, and the top registers the
other end, so each crossing of the lane's edge has one clk cycle. The cycle
less the setup uncertainty (1,141 ps) is shared as listed below.

.. table:: Share of a lane boundary path (ps)

   ==============================================  =====
   Part                                            Share
   ==============================================  =====
   inside the lane, port to register or back       351
   wire between the lane pin and the top           440
   top register and its own logic                  350
   Total                                           1,141
   ==============================================  =====

The lane's port delays are therefore 790 ps for inputs and outputs in func
(the wire and the top's share), and 3,000 ps in shift. The wire gets the
largest share, because the eight lanes sit around the top's logic and their
pins can lie far from the top's registers.

9 Running the flow
==================

The make targets are listed below. ``LEVEL`` selects ``rpo_lane`` (the
default) or ``cerise_rpo``, and OpenROAD runs with ``THREADS`` threads
(default 4).

.. table:: Make targets

   ====================  ========================================================
   Target                Result
   ====================  ========================================================
   (none), ``all``       the lane to GDS and its views, then the top to GDS and
                         its views
   ``tech``              ``build/tech/tech.tcl``
   ``synth``             ``build/<level>/1_synth.v``
   ``floorplan``         ``build/<level>/2_floorplan.odb``
   ``pdn``               ``build/<level>/3_pdn.odb``
   ``place``             ``build/<level>/4_place.odb``
   ``cts``               ``build/<level>/5_cts.odb``
   ``grt``               ``build/<level>/6_grt.odb``
   ``route``             ``build/<level>/7_route.odb``
   ``eco``               ``build/<level>/7_eco.odb``, slew, setup and hold repaired on
                         extracted parasitics
   ``tune``              ``build/<level>/7_tune.odb``, slow nets and late port
                         registers mended, then repaired as in ``eco``
   ``finish``            ``build/<level>/6_final.odb`` from the last of the
                         level's stages, its SPEF and GDS (written without
                         header dates, so that the same layout gives the same
                         file)
   ``abstract``          the level's LEF and Liberty views, one corner a session
   ``handoff``           GDS, LEF, Liberty, netlist, SPEF and SDC in
                         ``build/handoff/<level>/``
   ``check-floorplan``   the floorplan and scan checks on the placed level
   ``check-scan``        the scan shift simulation through every chain
   ``lint``              ``verilator -Wall`` lint of both levels' RTL; only the
                         warnings that ``scripts/lint.vlt`` lists, with their
                         reasons, may stay
   ``check-reset-x``     the four-state reset simulation of both levels
   ``check-search-x``    a four-state simulation of one search of the top, with
                         known inputs: every output known, the result as
                         expected
   ``check-clock-tree``  skew, insertion and SLVT share of the routed level
   ``flat-timing``       the top with its eight lanes as netlists and SPEF
   ``correlation``       pre-route capacitance and stage timing against
                         extraction
   ``check-cases``       every own check on its faulty input, which must fail
   ``signoff``           all of the above from RTL, then ``signoff run`` on both
                         levels
   ``taps``              the size over the parameter that the settings name
                         (the lane's FIR_TAPS, 8 to 12)
   ====================  ========================================================

Each stage script is ``flow/stages/<stage>.tcl`` and writes its log to
``build/<level>/logs/`` and its reports to ``build/<level>/reports/``. A stage
is redone when the content of its inputs changes, never their dates. Its
stamp in ``build/<level>/stamps/`` holds the SHA-256 of its script, the
helpers in ``flow/stages`` and ``flow/lib``, ``tech.tcl``, the level's
settings, the SDC files that the settings give the stages (``sdc_file`` and
``abstract_sdc_file``), the pin lists and the previous checkpoint (for
synthesis, the RTL files and the design JSON). A stamp is rewritten only when
that hash changes, so a new checkout over an old build folder redoes only
what changed, and an unchanged checkpoint stops the chain.

The abstract is taken from ``ABSTRACT_FROM`` (``6_final`` by default) and
read with the SPEF of that checkpoint. The abstract session ignores the
SDC's ``set_driving_cell``, so that the timing views do not count the clock
port's driver into every arc, and sets each data input's slew itself. The
lane's SDC also leaves out its drivers when ``sdc_views`` is set, a branch
that no session of the flow takes since the abstract skips the command
instead.
