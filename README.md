# Cerise-RPO

Cerise-RPO is the retry parameter optimizer of a hard-disk read channel. After
a failed decode it loads the sector's 6-bit samples into eight sample banks,
replays a 4,096-sample window through eight detector lanes at once, each with
its own gain, bias, target set and detector scaling, and runs a compass search
around the best point until it converges. The winner goes out on a 128-bit
valid/ready port. It is built on ASAP7 at 850 MHz with the team's own Yosys
and OpenROAD Tcl flow, as eight hardened lanes (`rpo_lane`) and a top level
(`cerise_rpo`) with 16 SRAMs.

<img src="runs/img/cerise_rpo_final_run44.png" width="560" alt="cerise_rpo finished in run 44: eight lanes in two rows around the spine, M6 and M7 over the lanes">

The lane (`rpo_lane`) is signed off. Rebuilt from RTL at 8f1ed00 (run 43),
it gave **SIGNOFF PASS rpo_lane with 27 checks passed** in both modes, and
its figures were recorded. Its area, wire length, power and functional
slacks equal those of run 23, its first SIGNOFF PASS. Since 8f1ed00 the
shift mode leaves the scan enable free, so sign-off times it at every SE
and clock-gate pin. Its path to `u_fir.line[66]/SE` is now the shift mode's
worst setup (+5,292.9 ps at SS), and its worst hold is +35.7 ps at FF (own
sta session on the flow's extraction of run 43).

The top (`cerise_rpo`) is open. Its layout at the head (run 44: run 43's
build, carried on from its ECO checkpoint through the tuning stage and the
finish at 7da77d6) was run through sign-off in both modes with the shift
SDC that leaves the scan enable free and the lane views that carry its arcs:
**SIGNOFF OPEN cerise_rpo, 26 passed** (second run, at 285d739, on the same layout).
What is open, each with a row in `signoff/pending`:

* setup at SS in func: -17.4 ps on 3 of 7,464 endpoints
  (`u_replay.slot[4]` into `u_replay.bus_word[90]`) and output setup
  -27.5 ps (`u_result.res_valid` into `res_data[14]`); TT and FF meet,
  hold meets in both modes (+5.0 ps at FF);
* three M3 spacings at the lanes' south edges, on the output nets of
  three `repair_design` repeaters that the tuning stage's marker round
  does not move;
* the shift mode's bound of 10 ns on the scan enable into the pclk
  domain against the specification's longest `set_max_delay`, 1.17647 ns,
  which the tester's 3,000 ps window alone exceeds (`sdc:limits/shift`);
* the record, since the recorded row is run 36's.

`electrical` passes (0 pins over slew or capacitance), as do
drc, lvs, ir (1.52% VSS, 0.91% VDD), power (179.82 mW), equiv, gatesim,
bench, coverage and mutants. In shift mode the scan enable's worst setup
is +2,887.9 ps at SS into `u_lane4/scan_en`. Flat timing, the clock-tree
check and the correlation fail on it (`runs/44_top_signoff.rst`). The last
SIGNOFF PASS of a top is run 36's (29 checks, the flow up to 3bf043c on
the lanes' earlier views, the scan enable held at 1 in shift mode); it is
not what the head's flow builds.

Each figure names the run that made it, and `runs/README.rst` gives each
run's commit. Run 43's lane figures come from 8f1ed00. Run 44's top was
built up to its ECO stage at 8f1ed00 (run 43), from stage inputs whose
content equals 7da77d6's, and through its tuning stage and finish at
7da77d6; its sign-off figures come from 285d739, which differs from 7da77d6
only in `signoff/pending`. Earlier figures come from their runs' commits. RTL
freeze is declared at 0610f43.

## Targets and results

The specification's targets and the measured results are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane setup at SS with 5% OCV, extracted | 850 MHz (1,176 ps) | lane +7.1 ps (func), +5,292.9 ps (shift, `scan_en` to `u_fir.line[66]/SE`; run 23 with `scan_en` held: +6,620.6 ps) (estimates, typical-only SRAM views) | 23, 43 (`signoff`) |
| Lane hold, extracted, both modes | no violation | +43.8 ps SS, +26.3 ps TT, +6.3 ps FF (estimates, typical-only SRAM views); `scan_en` in shift +35.7 ps FF | 23, 43 (`signoff`; `scan_en` by own sta session) |
| Top setup and hold, both modes, SS and FF, extracted | no violation | func setup -17.4 ps SS (fail; output setup -27.5 ps), +101.7 ps TT, +177.0 ps FF; shift setup +662.1 ps SS; hold +9.5 ps SS, +9.0 ps TT, +5.0 ps FF (both modes) | 44 (`signoff`) |
| Flat timing across the hierarchy | no violation | func: setup -54.6 ps SS (fail), hold +9.5 ps SS and +0.3 ps FF; shift: setup +662.1 ps SS, hold +9.5 ps SS and +0.3 ps FF | 44 (`scripts/flat_timing.py`) |
| Slew against Liberty's limit on both levels' cells, flat | no pin over 320 ps | 12 pins over at SS and 1 at FF (fail), up to 407.8 ps at `u_search.capture_lowrel[87]/D` behind a lane output; sign-off on the lanes' views counts 0 | 44 (`scripts/flat_timing.py`, `signoff`) |
| Window interval | at most 4,150 cycles | 4,145 | 36, 44 (`signoff` bench) |
| Turnaround, last sample to next pass | at most 54 cycles | 50 | 36, 44 (`signoff` bench) |
| Add-compare-select | one cycle | one cycle (`rtl/rpo_acs.sv`) | by construction |
| Lane size | about 25,000 cells | 24,927 logic cells (26,557 with buffers) at synthesis, 31,398 placed with tree, hold buffers and fill | 23 |
| Top's own size | about 16,000 cells | 11,742 logic cells at synthesis, 12,882 placed, 16,512 routed with the tree and hold buffers | 24, 25 |
| Whole design | about 216,000 placed cells | 211,007 cells over both levels (sign-off's count; 18,960 placed at the top) | 36 (`signoff`) |
| Equalizer taps | 8 to 12 | 12 | 01 |
| SLVT share | at most 32% | lane 0.4%, top 2.2%, routed | 23, 44 (own clock-tree check) |
| Lane starting utilization | 52% | 52.9% after the scan swap | 13 |
| Spine and channels | at most 12 um | 11.88 um spine, 11.95 um channels | 16 (`make check-floorplan`) |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.331% (2.31 mV); top 1.52% (10.6 mV, VSS), VDD 0.91% (estimates, typical-only SRAM views) | 23, 44 (`signoff`) |
| Router and sign-off DRC | none | lane 0 and 0; top: the router's 3 markers, three M3 spacings in sign-off's routing check (fail), and 0 from the deck | 23, 44 |
| Power (workload) | reported | lane 22.19 mW; top with its eight lanes 179.82 mW (estimates, typical-only SRAM views) | 23, 44 (`signoff`) |
| Top clock after global routing (SS) | | sinks 477.6 to 637.0 ps before padding, 588.9 to 647.9 ps after; setup -102.8 ps, hold -22.4 ps SS and -77.5 ps FF after four repair passes and a full route; detailed route setup -67.1 ps, hold -32.2 ps SS, 0 markers in 17.3 min | 34 (flow) |
| Top ECO stage (flow's extraction) | | three routed rounds on run 34's route: 13 clock buffers, 20 slow-net cuts, lane pads, 159 hold buffers, 604 nets routed again, 32 threshold-voltage swaps; setup -67.8 to +6.1 ps SS, hold -50.4 to +5.0 ps FF, 367 to 56 pins over slew or capacitance, 0 router markers | 35 (flow) |
| Top tuning stage (flow's extraction) | | on run 35's ECO checkpoint: 4 chains of 7 BUFx4 for late port registers, 67 buffers on 35 slow nets, then 2 buffers, 4 swaps and 31 hold buffers, then 2 repeaters moved off the router's markers; setup +6.1 to +14.7 ps SS, hold +5.0 to +3.0 ps FF, 57 to 0 pins over slew or capacitance, 4 to 0 router markers, 51 minutes | 36 (flow) |
| Top on the lane views over input slew (flow) | | placement: 1,229 buffers on 417 nets, setup +71.6 ps; global route: setup -299.6 ps before repair, -70.0 ps after one pass (the second stopped on GRT-0228), hold -140.6 ps SS and -122.2 ps FF, overflow 0; detailed route stopped in its 26th iteration, counted from 0 (markers 14,320 after the 0th, 1,268 after the 3rd, 239 after the 24th, 1,482 after the 25th); not finished | 38 (flow, 61fa37c to d05f8e5) |
| Top placed at a target density of 0.40 (flow) | | global route: setup -277.2 ps before repair, -112.6 ps after one pass (the second stopped on GRT-0228), hold -115.4 ps SS and -100.9 ps FF, overflow 0; the spine's densest 30 um at 70% of its rows (run 38: 93%); detailed route 0 markers after its 8th iteration, 16.5 min; ECO: three rounds, 1,504 hold buffers, 3,348 nets routed again, setup -137.9 to -157.1 ps SS, hold -95.6 to +3.5 ps FF, 117 pins over slew or capacitance, 3 router markers, 1 h 34 min; tuning: setup -57.6 ps SS, hold +5.0 ps FF, 23 pins over, 1 marker, 42 min; sign-off SIGNOFF FAIL (26 passed; slack -55.7 ps, 23 lane pins over slew, one M3 spacing, record) | 39 (flow, eda0073, scratch clone; `signoff` on its layout) |
| Top tuning stage on run 39's ECO checkpoint (flow) | | hold-buffer repeaters swapped (78), lane pins in the slow-net repair (75 nets, 161 buffers); after rounds 1 to 4: setup -72.4, -121.2, -26.1, -29.3 ps SS, hold -40.2, +4.7, +5.0, +5.0 ps FF, 0, 2, 0, 0 pins over slew or capacitance; round 5 crashed in `repair_timing`; run 40 without the lane pins: -61.2, -101.9, -31.4, -28.3 ps, 23, 24, 23, 22 pins | 41, 40 (flow, working trees before 9abca9d) |
| Top finished with 9abca9d's tuning stage (flow, `signoff`, own checks) | | tuning rounds as run 41's, then the marker round: setup -123.2 ps SS, hold +4.8 ps FF, 4 pins over, 2 markers; `signoff`: SIGNOFF OPEN (26 passed; slack -123.2 ps, 4 pins over slew up to 936.9 ps, two M3 spacings, record open); IR 1.52% VSS, 0.91% VDD, 179.82 mW (estimates, typical-only SRAM views); flat timing func setup -135.8 ps SS, hold -1.6 ps FF, 17 and 5 pins over (fail); clk skew 198.6 ps SS, pclk 140.8 ps, lanes 1 and 5 at 43.5 ps (fail); correlation 33.8%, 37.0%, 60.6% (fail) | 42 (9abca9d, scratch clone; `signoff` in the main checkout at 5506840) |
| Top tuning stage and finish at the head (flow) | | on run 43's ECO checkpoint: rounds 1 to 4 as run 41's (setup -72.4, -121.2, -26.1, -29.3 ps SS, hold -40.2, +4.7, +5.0, +5.0 ps FF, 0, 2, 0, 0 pins over slew or capacitance); the marker round changed nothing; end -29.3 ps SS, hold +5.0 ps FF, 3 markers, 1 h 55 min; finish +106.3 ps setup at FF | 44 (flow, 7da77d6) |
| Clock skew and insertion (own check) | skew within the 30 ps allowance | lane 42.8 ps SS, 37.4 ps FF; top clk 200.0 ps SS, 142.5 ps FF, insertion 681.5 to 881.6 ps SS, pclk 140.8 ps SS (all fail); lanes 1 and 5 at 43.8 ps from the top's mean (fail), the others within 20.1 ps at SS | 23, 44; lane at SS from 37's `make signoff` on run 23's layout (`check_clock_tree.tcl`) |
| Correlation of requirement 8 | C within 10%, stages within 15 ps on 95% | lane: M2 0.843, M3 1.018, M4 0.978, M5 0.880; placement 50.6%, tree 66.2%, global route 81.6%; top: M2 0.992, M3 1.562, M4 0.876, M6 0.761, M7 1.054; 34.3%, 37.6%, 61.4% against the extraction after the ECO and tuning rounds (both fail); flow and sign-off SPEF resistance equal on the lane (9.019 Mohm) | 23, 44 (`correlation.py`) |
| Scan shift through every chain | every chain | lane 4 of 4 (9 of 9 checks), top 40 of 40 | 23, 35 (`check_scan_shift.py`) |
| No control output unknown after reset (Icarus) | every output | 13 of 13 at both levels | CI at 5229b44 |
| Testbench, coverage, mutants | pass | lane: bench 9/9, lines and branches 100%, mutants 96.7%, control 100%; top: bench 14/14, lines 99.2%, branches 98.7%, mutants 93.3% (28 of 30), control 100% | 23, 44 (`signoff`) |

Die and core outlines measured on the layouts: lane die 98.496 x 99.360 um,
core 97.632 x 98.280 um; top die 441.936 x 222.480 um, core 441.072 x
221.400 um (sign-off's figures of runs 23 and 25, unchanged since runs 14
and 16).

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the reference model, the RTL of both levels, both testbenches, coverage and
mutants, the technology set-up, the lane from RTL to a signed-off GDS
with its LEF and Liberty views (run 23, SIGNOFF PASS; again on the GDS
without header dates in run 36; its views over input slew since 61fa37c;
rebuilt from RTL with the scan enable timed in shift mode in run 43,
SIGNOFF PASS). Each level's flow is set by its one settings file, which
lists its stages and hardened blocks (8f1ed00). Sign-off times the scan
enable in shift mode at both levels (8f1ed00 and 6dc4943; the lane in run
43, the top in run 44).
The top's layout at the head (run 44) gave SIGNOFF OPEN; run 36's
SIGNOFF PASS (29 checks) was on the lanes' earlier views and is not what
the head's flow builds, so the top is listed as open. The flow's extraction carries the kit's via
resistances, and the lane's final SPEF holds the same resistance as
sign-off's (`runs/23_via_resistance.rst`). The finish writes its GDS
without header dates, so a rebuilt layout gives the same file, and the
top's finish stamp holds the lane's GDS.

The bench runs in Verilator's two states, where a bit that nothing drives
reads 0. Two own checks of `scripts/check_rtl.py` look for such bits:
`make lint` (`verilator -Wall` on both levels' RTL, with only the warnings
that `scripts/lint.vlt` lists and gives reasons for) and `make
check-search-x` (one search of the top in Icarus Verilog's four states,
with known inputs, a target-set step of 32 that halves after the second
pass, every output known in every cycle and the result as expected). Both
pass on the RTL at the head, and each fails on the search's halved
target-set step with its bit 11 left undriven
(`tests/cases/check_rtl_undriven_bad.sh`: the lint reports UNDRIVEN and
WIDTHTRUNC, and the search run `res_data` unknown while the result is
offered). That fault passes the bench, since the halved step's bit 11
is 0 in every cycle (a 6-bit step above 1 halves to at most 31, and 0 and
1 stay), which is what an undriven bit reads in two states. The search run
follows one path: a bit left undriven where that path does not carry it to
a port passes it, and Icarus takes the else branch of an `if` on an
unknown condition, which can hide an unknown. The lint looks at every bit
of every signal, whether a run reaches it or not. These results come from
CI at e45e20c (`runs/reports/rtl_checks_e45e20c.txt`).

Open:

* The top at the head (`runs/44_top_signoff.rst`,
  `runs/43_scan_enable.rst`, `runs/39_top_density.rst`,
  `runs/40_tune_rounds.rst`): run 44's sign-off is OPEN on setup at SS
  and on three M3 spacings, as the status at the top of this file gives.
  What stands in the way:
  * The repair rounds after routing time the nets that they touch on
    estimates, and twice a round left a path far worse once routed: a
    slow-net cut that put a copy of the core reset's repeater 175 um from
    its driver (-388.6 ps after the ECO's second round), and two hold
    buffers behind a register that drives 18 pins (-358.8 ps after the
    tuning stage's second round). The next round mended each, but the
    stages end on whatever their last round left.
  * The global router stopped the second repair pass with GRT-0228 again
    (run 38 and run 39; the scratch build at 0.45 in its fourth pass), so
    global routing ended with hold at -100.9 ps at FF and the ECO put in
    1,504 hold buffers. d05f8e5 drops such a pass and ends on the last
    pass's routes. Which state of the router leads to it was not traced,
    and no `tool:` row is written, since sign-off is not concerned.
  * The worst paths after tuning are a sample input into the frontend's
    beat registers, a scan input that crosses the die from the east edge
    to lane 4, and the frontend's fill counter into the replay unit's bus
    registers through a chain of twelve slew buffers in series.
  * One bus register drives all eight lanes up to 280 um away; registers
    copied per column, as the search's weight copies are (run 26), would
    shorten those nets. That is an RTL change after freeze, not made.
  * The clock balance at global routing pads every branch up to the 95th
    percentile of the arrivals; in run 39 the latest sinks stood at 826.1
    ps before any pad and the target at 786.1 ps, so 530 pads went in.
    Run 38's padding made the capture gate's branch later (sinks 487.5
    to 721.5 ps before, 662.7 to 833.0 ps after); neither was traced.
  * `repair_design` builds long-wire repeaters from the hold buffers,
    from placement on (10 at placement, 35 at global routing and 78 in
    the final layout of run 39, HB1xp67 or HB2xp67 named `wire`; 28 on
    run 36's), and run 39's worst path ran through six of them. Since
    9abca9d the tuning stage swaps them for BUFx4, which mends them late.
    Barring every HB*xp67 outside hold repair from placement on was
    tried in a scratch build only (`runs/40_tune_rounds.rst`, section 5):
    no HB repeater at placement, but its global routing needed a second
    scratch change (an incremental route allowed to end with congestion
    after 3,446 hold buffers), ended at setup -146.7 ps and hold -78.9 ps
    at FF, and the build was stopped in its ECO stage. The lane, rebuilt
    with those scratch changes, came out byte-identical.
  * After run 41's third tuning round the worst paths were scan inputs
    that cross the die into lanes 4 and 0, whose budget counts from the
    port registers' mean clock arrival (about 300 ps after the lanes'
    clock pins), and the replay unit's select into its bus registers.
    The fourth and fifth rounds changed two to four nets each.
  * The tuning stage's marker round moves only its own repeaters
    (c69c5cc). Moving the repeaters of `repair_design` on the markers'
    nets, as 9abca9d did, cost run 42 94 ps of setup: a moved repeater's
    input net runs the whole way, and no round repairs it afterwards. Run
    44's stage ended with three markers on such nets, the output nets of
    `wire1276`, `wire6576` and `wire825` at the south edges of lanes 4, 5
    and 6, and sign-off's routing check reads them as three M3 spacings.
  * `repair_timing` crashed (signal 11, in its buffer removal) in run
    41's fifth tuning round; the round limit of 4 ends the stage before
    that call. Whether the crash repeats in a session of its own was not
    tried.

  Flat timing fails on run 44's layout (its figures are in the targets
  table), and it counts top cells over the slew limit behind lane outputs
  that sign-off on the views does not (`u_search.capture_lowrel[87]/D` at
  407.8 ps), so the views' output drive is softer than the lane's real
  cells on long nets. The
  flat-timing case of a482fb6 has not yet run against a layout that
  passes the slew count.
* The top's shift mode bounds the scan enable's setup into the pclk
  domain by 10 ns, and sign-off's SDC check holds every `set_max_delay`
  to the specification's longest, 1.17647 ns (`cerise_rpo:sdc:limits/shift`
  in `signoff/pending`, also for the early run). The bound of one
  functional clk period was written for the synchronized crossings, and
  no bound below the tester's 3,000 ps window can be met by an input that
  feeds both domains. Other forms were tried on run 43's placed top: a
  false path on the launch from the other clock leaves those pins with no
  crossing bound (`constrained` fails), and a bound through the port or
  through the port net's load pins matches no path in sign-off's
  `exceptions` audit (`runs/43_scan_enable.rst`).
* `make signoff` in a clean clone (run 37, `runs/37_lane_inputs.rst`)
  rebuilt the signed-off layouts byte for byte, but not in one call. The
  first call, at 34338e3, built the technology, both levels' synthesis,
  the lane to GDS with its views and the top to its ECO stage; it was
  ended when the tuning stage's experiment of 623ab51 and bab6ac0, pulled
  into the clone before that stage, was stopped. The clone was then moved
  to b8501b5, whose stage files are 7bdc6c7's, and a second call rebuilt
  only what its stamps asked for: the tuning stage, the finish, views and
  hand-off, every check and both sign-offs. Against the main build: the
  lane's `7_eco.odb`, `6_final.odb`, DEF, GDS, LEF and three Liberty views,
  and the top's `1_synth.v`, checkpoints from the floorplan to `7_tune.odb`
  (including run 35's `7_eco.odb`, first made in a scratch copy),
  `6_final.odb`, DEF, GDS, LEF and three Liberty views are identical; the
  SPEFs differ only in their date line. The second call's sign-offs gave
  SIGNOFF PASS rpo_lane (27 checks) and SIGNOFF PASS cerise_rpo (29
  checks, `lock` not applicable in a clone); its clock-tree, correlation
  and flat-timing steps failed as listed here, so it exited 1
  (`runs/reports/37_make_signoff.txt`). No single call has yet run the
  current flow from RTL to sign-off, and at the head the flow rebuilds the
  top from its placement on the new lane views (run 38).
* Margins at sign-off are small: run 44's hold +5.0 ps at FF and slew
  319.3 ps at SS against 320 (run 36: clock-pin slew 52.9 ps at TT
  against 60). The tuning stage's
  registers at ports (58, found from timing paths) are not sign-off's 163,
  and its unrouted estimate of a chain read 66 to 76 ps early against the
  extraction; its target of 30 ps before the mean was set from a dry
  session on run 35, and the port skew's margin (46.6 ps of 58.8 at SS)
  rests on it (`runs/36_top_tune.rst`).
* The top's ECO stage (`runs/35_top_eco.rst`) left 56 pins over slew or
  capacitance by its own count, which the tuning stage then took; its
  slow-net cut skips a net whose every sink is slow, which leaves such
  nets to `repair_design`. Routing the nets of the router's last markers
  again made the markers more, not fewer, in both of its rounds where it
  ran (3 to 6 to 9, 7 to 11); its third round's detailed route ended on 0.
  Its option that frees cells near changed ones is not used by the top:
  with 3 um it freed 7,271 cells and its global route did not finish in
  27 minutes.
* The comment on the marker round in `flow/stages/7_tune.tcl` says that
  the router kept its four markers from its 11th iteration (it reached
  them in its 9th and 6th), that global-routing adjustments gave the same
  four (that session was stopped at four after six iterations) and that
  M2 and M4 strips gave 356 (after three iterations, stopped). It was left
  as it is, since an edit would run the stage again;
  `runs/36_top_tune.rst` gives the figures.
* The tuning stage's slow-net repair leaves alone nets driven from a
  port or a lane, and a net whose slow sinks lie on both sides of its
  driver, or in two lane columns, gets one chain towards their common
  centre, which may help little. Which nets the stage skipped for these
  reasons was not logged. The lanes' input pins count since 9abca9d.
* Within `flow/stages/7_tune.tcl`, the repair round and the marker round
  each carry their own copy of the legalizing with held cells, the
  rerouting of touched nets, the checkpoint, the extraction and the next
  session (about 25 lines each); folding them into one procedure would
  run the stage again (51 minutes). The port-register chains mend after
  the detailed route what the clock tree stage leaves (a deep gated branch
  whose far end arrives late); the fix at that depth is not made.
* The tuning stage repeats code of the ECO stage (the round's legalizing
  and routing of touched nets, the session chaining, `iterm_xy`,
  `sta_pin`, `electrical_violations`), since sharing it through
  `flow/stages/7_eco.tcl` or a library file would rebuild the top's ECO
  stage or every stage; `repair_design` still times its buffers without
  parasitics in both stages.
* The repair at global routing does not converge. Run 32 repaired once in
  the routing session, where hold repair is slow (3 buffers for 2,612
  endpoints in about 40 minutes; the cause was not traced) and setup read
  +11.3 ps after repair and -103.6 ps once rerouted. Run 33 repaired in
  passes in one fresh session, whose incremental routes ignored the other
  nets (41,856 router markers; stopped). Run 34 ran each pass in its own
  session with a full route after it: each route moved the clock arrivals
  as much as the repair moved the data, and the last left setup -102.8 ps
  and hold -77.5 ps at FF at global routing.
* The threshold-voltage swaps run only on extracted parasitics: on
  global-route parasitics an undone pass did not restore the timing
  (scratch on run 34's global route); the cause was not traced. The hold
  swaps of run 34 (168 cells) left the worst hold path at FF unchanged.
* What the cut clock leaves and pclk's port buffer did to the skew was not
  separated from what the global routes after the padding did.
* `flow/stages/6_grt.tcl`'s comments name run 34 for the slow hold repair
  with every route in the session; that was run 34's first attempt at the
  stage, recorded in `runs/33_top_grt_repair.rst`.
* The ECO stage reads the SDC again after the SPEF only where the level
  sets `eco_sdc_after_spef` (the top, from 8638364). The lane's ECO rounds
  still time its port budgets from the clock arrivals of an unannotated
  design; they were left so that the lane's layout and sign-off stand.
* Left as they are in `flow/stages/7_eco.tcl`, since any edit there
  makes the top's ECO stage (about two hours) run again before run 35's
  layout could be shown unchanged: `repair_clock_slew` and
  `split_slow_buffer_nets` each carry their own copy of the sink judging,
  the side grouping and the centre finding, `clock_slew_violations`
  repeats that judging once more, and the driver copies repeat the leaf
  cut of `flow/stages/5_cts.tcl`; `clock_mended` also counts the slow-net
  cuts; the copy path of `repair_clock_slew` has no guard against leaving
  a driver with no loads (the slow-net cut has one; it did not happen in
  run 35, whose `structure` check passed); and the comment on
  `eco_marker_reroutes` does not say that the reroutes made the markers
  more in run 35. The clock mending and the lane pads mend after the
  detailed route what the tree stage leaves, whose wire estimate misses
  the tree nets' resistance; the fix at that depth is not made.
* Left as they are, since each change would rebuild both levels:
  `flow/stages/5_cts.tcl` creates and connects a clock buffer in four
  places (core root, SRAM buffers, port buffer, leaf pieces) without a
  shared procedure; the top's `grt_hold_repair` setting is no longer read
  on its path through the repair passes; `repair_electrical` reads the
  whole SDC again to restore one case analysis.
* The top's clock skew is 200.0 ps at SS (own check, run 44; run 36:
  166.5 ps) and pclk's 140.8 ps (run 36: 98.8 ps; run 34: 52.0 ps, before
  the ECO's three repeaters on pclk's root net). Run 36's port-register chains hang four
  more loads on the capture gate's output; how much of the 11.1 ps they
  added was not measured apart. The tree builder's estimate on M7 missed
  much of the tree nets' resistance: on run 34's extraction the capture
  gate's level-1 net reached its leaf buffers with up to 264 ps of slew.
  The registers' arrivals hardly moved between the global route and the
  extraction (-6.4 ps on average), so the spread already stands at the
  global-routing stage.
* Flat timing reads -127.7 ps of setup at SS where sign-off on the lanes'
  Liberty views reads +14.7 ps (run 36; run 35: -118.4 against +6.1 ps),
  on paths from the replay bus into the lanes' hold buffers. Run 37 traced
  the difference to the slew at the lanes' pins, which the scalar views
  could not see; the views of 61fa37c time it (run 38). On run 39's top,
  built on them, flat timing reads -91.2 ps where sign-off reads -55.7 ps,
  and its worst path, a scan input into lane 4, reads 40.5 ps worse inside
  the lane than at its pin. On run 36, flat hold at FF read -5.0 ps on a
  path from lane 4 into `u_search.capture_sqerr[86]`, where sign-off read +3.0 ps;
  the tuning stage's hold target (2 ps) leaves no room for the 4 to 6 ps by
  which flat timing reads hold through a block worse.
* The correlation of requirement 8 fails at both levels: the estimates
  before routing give vias almost no resistance while the extraction counts
  the kit's (lane run 23: 50.6%, 66.2% and 81.6% of the worst endpoints
  within 15 ps), and at the top M3 reads 1.155 and M6 0.767 of extraction
  (run 36). A per-layer calibration of the top's C by run 32's ratios was
  tried in run 33 and withdrawn: the ratios come from detailed-route
  lengths and the estimates use global-route lengths.
* The lane's clock skew (42.8 ps at SS, 37.4 ps at FF, run 37's clean rebuild of run 23's layout) is over the 30 ps allowance that the
  placement margin assumes; setup still met at sign-off.
* In `doc/design_review.rst`, R10 (IR drop with pad-sized sources) and R12
  (spine traffic) were judged on runs without the top's routed ECO. Run 36
  passes sign-off's IR check at 1.52% (VSS; VDD 0.93%) against 1.6%. The IR pass rests on a
  strap lying near the line where sign-off draws each lane's current;
  placed midway, the same straps read 1.73% and 1.65% in the own solve
  (run 25's layout).
* Before run 37, `make signoff` last ran whole at 78e0030 (3 hours 20
  minutes with 4 threads, `runs/reports/32_make_signoff.txt`): it rebuilt
  both levels to GDS and exited 1 on the clock-tree, correlation and flat
  timing steps and the top's SIGNOFF OPEN of that flow.
* Mutants that survive: at the lane, a clock-gate enable stuck at 1
  (`u_branch_metric.u_gate`) with no effect at the lane's ports under its
  protocol; at the top, lane 3's `score_valid` reset (the top reads only the
  OR of all eight, which rise together), and the reset of the replay
  select copies (`word_replay`, stuck out of reset). The first two show
  only to a probe inside the design, which the bench rules forbid; lane
  3's fault is caught by the lane's own bench. The third was reasoned
  to be equivalent at the ports, without a proof: a copy that misses its
  reset follows `half_valid`, which the same reset clears, so it can only
  load a different bus word while the core is in reset, when `bus_valid`
  is low.

## RTL freeze

RTL freeze is declared at 0610f43. The last RTL changes were the search's
one-hot lane select (d597fdd, from run 26's routed setup) and the replay
select copies (0610f43, from run 29's routed setup), and run 32's whole
sign-off passed `equiv`, `rtl`, `gatesim`, `bench`, `coverage` and
`mutants` on them. A later RTL change needs a reason from a report, a
review or a failing test.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog (the scan and four-state checks), KLayout's Python module (`$PYTHON_EXE`) for layout pictures, GNU make,
python3 and sha256sum, and the ASAP7 kit as installed with the flow scripts'
platform folder (`$FLOW_HOME/platforms/asap7`).

## Building

`make` rebuilds everything from committed files: the technology set-up, the
lane from RTL to GDS with its LEF and Liberty views, then the top to GDS.
Single stages run as `make LEVEL=rpo_lane place` or `make LEVEL=cerise_rpo
synth`, and `make LEVEL=<level> handoff` collects GDS, LEF, Liberty,
netlist, SPEF and SDC. A stage reruns only when the content of its inputs
changes. `make signoff` runs both levels to GDS, the project's own checks
(RTL lint, floorplan, scan shift, four-state reset and search, clock
tree, correlation, flat timing and each check's failing case) and `signoff run` on both levels.
Since 34338e3 it runs steps side by side where they do not need each
other: the top's synthesis beside the lane's layout, the lane's checks and
sign-off beside the top's layout, and the top's checks beside its
sign-off. `THREADS` sets the flow's threads (4 by default; the layouts
repeat only at a fixed count) and `SIGNOFF_JOBS` the sign-off runs' jobs;
`build/signoff_steps/` holds each step's log, status and times.
Its steps were run one by one for runs 13 to 17, 23 to 25, 32, 34, 35 and 36; `make
signoff` ran end to end in a clean clone of d90629d, whose top layout
stopped in its ECO, and again at 78e0030, and in two calls in a clean
clone of 34338e3 and b8501b5 in run 37 (see above).
The test command is

    bash .ci/run

which runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the RTL lint, the four-state reset and search runs, the lane's flow
through placement with its floorplan and scan checks, the checks' own
failing cases, the top's synthesis and `signoff run --early` at both
levels. It passed 15 of 15 steps in a clean
clone with an empty HOME at e45e20c, the latest commit it was run on
(15 minutes); `runs/README.rst` lists every CI run and its result. The layout stages
after placement, the clock-tree, correlation and flat-timing checks and
their failing cases are not in CI, since they need the routed levels; they
run under `make signoff`. The script checks for Icarus Verilog and for
KLayout's Python module as well, and apt brings Icarus if it is missing.

## Documents

* `doc/specification.rst`: arithmetic, search, pass timing, clocks, resets and
  the physical plan.
* `doc/interface.rst`: ports, registers and every protocol, with the outcome
  wherever requests meet.
* `doc/design_review.rst`: the review cases and their fixes.
* `doc/floorplan.rst`: outlines, pins, power grid, bumps and scan.
* `doc/technology.rst`: the cell lists, per-layer R and C, margins, synthesis
  and constraints.
* `doc/integration.rst`: clocks, resets, port budgets, pins, power and
  hand-off views for the SoC.
