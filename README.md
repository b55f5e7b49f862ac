# Cerise-RPO

Cerise-RPO is the retry parameter optimizer of a hard-disk read channel. After
a failed decode it loads the sector's 6-bit samples into eight sample banks,
replays a 4,096-sample window through eight detector lanes at once, each with
its own gain, bias, target set and detector scaling, and runs a compass search
around the best point until it converges. The winner goes out on a 128-bit
valid/ready port. It is built on ASAP7 at 850 MHz with the team's own Yosys
and OpenROAD Tcl flow, as eight hardened lanes (`rpo_lane`) and a top level
(`cerise_rpo`) with 16 SRAMs.

<img src="runs/img/cerise_rpo_final.png" width="560" alt="cerise_rpo routed: eight lanes in two rows around the spine, M6 and M7 over them">

The design is **not signed off**. The lane (`rpo_lane`) is: its sign-off
run 15 at commit 7436ad3's sources gave SIGNOFF PASS with 27 checks passed.
The top (`cerise_rpo`) was routed and written to GDS in run 16, and its
first sign-off run (run 17) fails; its misses are listed below. The flow
has since changed for the top's clock, IR drop, ports and routing (runs 18
to 21). Run 21 (flow of 85a3812) routed the top with no router marker in
36.9 minutes, but its ECO round did not finish (the router stalled at 6
markers), so the flow has no finished top on that route. A partial sign-off
of run 21's route finished without the ECO (run 22) passes IR drop and
port skew, and still fails setup on a reset-to-clock-gate path, hold, slew
and clock slew. RTL freeze is not declared. Each figure names the run that
made it, and `runs/README.rst` gives each run's commit: the lane's runs 13
to 15 ran on the sources of 7436ad3, the top's runs 16 and 17 on those of
af4ddb7, run 19 on bbbeb8b, run 21 on 85a3812 and run 22 on a scratch
clone of fd64a71.

## Targets and results

The specification's targets and the measured results are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 850 MHz (1,176 ps) | lane +8.8 ps (func), +6,622 ps (shift) | 14, 15 (`signoff`) |
| Lane hold, extracted, both modes | no violation | +31.6 ps SS, +23.1 ps TT, +2.3 ps FF | 14, 15 (`signoff`) |
| Top setup and hold, both modes, SS and FF, extracted | no violation | setup -244 ps at SS (func); hold -97.7 ps at SS, -79.8 ps at FF (both modes); run 21's route without ECO: setup -201.8 ps at SS (reset into a clock-gate enable), hold -72.7 ps SS, -67.6 ps FF | 17, 22 (`signoff`) |
| Flat timing across the hierarchy | no violation | func: setup -45.6 ps SS, hold -89.9 ps SS, -65.6 ps FF; shift: hold +3.6 ps SS, -8.1 ps FF | 17 (`make flat-timing`) |
| Window interval | at most 4,150 cycles | 4,145 | top bench `+test=workload` (run 15's bench at the top, CI) |
| Turnaround, last sample to next pass | at most 54 cycles | 50 | top bench `+test=workload` |
| Add-compare-select | one cycle | one cycle (`rtl/rpo_acs.sv`) | by construction |
| Lane size | about 25,000 cells | 24,927 logic cells (26,557 with buffers) at synthesis, 31,309 placed with tree, hold buffers and fill | 14 |
| Top's own size | about 16,000 cells | 11,742 logic cells at synthesis, 12,886 placed, 15,239 with the tree and hold buffers | 16 |
| Whole design | about 216,000 placed cells | 211,150 cells over both levels (sign-off's count) | 17 (`signoff`) |
| Equalizer taps | 8 to 12 | 12 | 01 |
| SLVT share | at most 32% | lane 0.4%, top 2.1%, routed | 13, 17 |
| Lane starting utilization | 52% | 52.9% after the scan swap | 13 |
| Spine and channels | at most 12 um | 11.88 um spine, 11.95 um channels | 16 (`make check-floorplan`) |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.334%; top 2.37% VDD, 2.91% VSS (run 17, fails); with the lanes' M6 and M7 straps 0.91% VDD, 1.52% VSS (passes; run 21's route without ECO) | 14, 17, 22 (`signoff`) |
| Router and sign-off DRC | none | lane 0 and 0; top 0 and 0; top run 21's router 0 before the ECO, 6 during its round | 13, 14, 16, 17, 21 |
| Power (workload) | reported | lane 22.2 mW; top with its eight lanes 179.4 mW | 14, 17 (`signoff`) |
| Top clock after global routing (register and clock-gate pins, SS) | | run 16 flow 487 to 614 ps (5th to 95th percentile); run 19 530 to 610 ps (range) before the last of three balance passes; setup +11.2 ps, hold -16.8 ps SS and -34.3 ps FF before the ECO | 18, 19 |
| Clock skew and insertion (own check) | skew within the 30 ps allowance | lane 36.9 ps SS, 31.5 ps FF, insertion 256 to 293 ps; top clk 137 ps SS, 110 ps FF, insertion 465 to 602 ps (both fail) | 13, 17 (`make check-clock-tree`) |
| Correlation of requirement 8 | C within 10%, stages within 15 ps on 95% | lane: M3 1.035, M4 0.998, M5 0.883; placement 77.4%, clock tree 90.2%, global route 99.7%; top: M2 0.940, M4 0.863, M6 0.749, M7 1.010; placement 38.4%, clock tree 52.2%, global route 56.3% (both fail) | 13, 17 (`make correlation`) |
| Scan shift through every chain | every chain | lane 4 of 4, top 35 of 35 (lane chains through their stubs) | 13, 16 (`make check-scan`) |
| No control output unknown after reset (Icarus) | every output | 13 of 13 at both levels | CI at 8dd7550 |
| Testbench, coverage, mutants | pass | lane: bench 9/9, lines and branches 100%, mutants 96.7%, control 100%; top: bench 10/10, lines 99.2%, branches 98.7%, mutants 93.3%, control 100%; with 5839acd's bench, mutants 29 of 30 (96.7%), control 20 of 20 | 14; top at d5e12ab and 5839acd (`signoff --only`) |

Die and core outlines measured on the layouts: lane die 98.496 x 99.360 um,
core 97.632 x 98.280 um (run 14); top die 441.936 x 222.480 um, core
441.072 x 221.400 um (floorplan of run 16).

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the reference model, the RTL of both levels, both testbenches, coverage and
mutants, the technology set-up, and the lane from RTL to a signed-off GDS
with its LEF and Liberty views (run 15, SIGNOFF PASS).

Open:

* The top's next layout (run 21, flow of 85a3812, `runs/20_top_route_speed.rst`):
  with global-route adjustments of 0.45, 0.40, 0.30, 0.25, 0.10 and 0.10 on
  M2 to M7 the detailed route ended clean in 36.9 minutes on 10 threads
  (run 19's lower adjustments still had 446 markers after three hours).
  Before the ECO, setup read -12.9 ps and hold -65.3 ps at SS on the flow's
  extraction. The ECO's one round added 1,446 hold buffers and rerouted
  4,848 nets; its detailed route fell to 6 markers and then stalled in its
  49th iteration, and was ended by hand, so there is no ECO database, no
  finish, no own checks on a finished top and no whole sign-off run. The
  ECO does not serve the top as it stands: the hold misses need fixing
  nearer their cause (the clock balance and the tree) rather than by
  1,446 buffers in the crowded spine. Scan shift passes 40 of 40 chains on
  run 21's placement. Its routed picture is
  `runs/img/cerise_rpo_route_run21.png`.
* Run 22, a partial sign-off (`ir`, `clocks`, `electrical`, `slack`,
  `parasitics`) of run 21's route finished without its ECO: IR drop
  passes (0.91% and 1.52%) and port skew passes; setup misses by 201.8 ps
  from the core reset synchronizer into the search's clock-gate enable
  (the synchronizer's clock passes fifteen delay buffers of the tree and
  reaches it 306 ps after the gate's, then 0.97 ns of reset distribution;
  a registered reset near the gates is an RTL change not made here). The
  flow reads that path at +4.6 ps: its extraction has sign-off's wire
  capacitance but 64% of its resistance over the top (6.36 against
  9.92 Mohm, 120,856 against 188,888 resistors, apparently the vias), so
  the flow times long wire-dominated stages up to 30% short and repairs
  against the wrong figures (`runs/20_top_route_speed.rst`); hold
  misses by 72.7 ps at SS and 67.6 ps at FF without the ECO; 982 pins are
  over the slew limit; one leaf of the clock tree spans 141 um and gives
  260 ps of clock slew at TT against 60.
* In `doc/design_review.rst`, R12 (spine traffic) passes on run 16 (no
  overflow, no router marker) and runs 19 to 21 (no overflow), and R10 (IR
  drop with pad-sized sources) passes on run 22, a partial sign-off of a
  layout without its ECO. The IR fix rests on a strap lying near the line
  where sign-off draws each lane's current; placed midway, the same straps
  read 1.73% and 1.65% in the own solve. The clock balance compensates
  routing detours rather than preventing them, and the stronger
  adjustments detour more (188 pads to a target of 637.5 ps against run
  19's 180 to 573 ps).
* The ECO stage at the top holds unchanged cells in place and runs one
  round (`flow/settings/cerise_rpo_eco.tcl`): a round costs 17 minutes of
  incremental global routing and a detailed route of about the first one's
  length, and the router's last markers around the new buffers take most
  of it. The lane keeps its own ECO settings, but its stamps no longer
  match the stage scripts, so `make LEVEL=rpo_lane` would run its stages
  again (with the same settings; a rebuild on bbbeb8b's flow gave run 13's
  views unchanged).
* The top (runs 16 and 17): routed with no DRC marker and written to GDS,
  but its first `signoff run` fails. The clock tree's skew grew to 137 ps at
  SS after routing (445 ps of mean insertion estimated, 542 ps routed), and
  gated branches have clock slews up to 354 ps, so hold misses by 98 ps at
  SS and 80 ps at FF; a reset-to-clock-gate path misses setup by 244 ps;
  1,202 pins are over the slew limit; IR drop is 2.37% and 2.91% against
  1.6% over lane 7; `scan_in[34]` has no port buffer. The ECO stage was
  not run on the top. Each is in `signoff/pending` with its figure. The
  cause of the clock's growth is found (routing detours around the crowded
  spine, run 18), and the structure check now passes with its `[[allow]]`
  entries (`signoff --only structure`).
* The lane's clock skew (36.9 ps) is over the 30 ps allowance that the
  placement margin assumes; setup still met at sign-off.
* The correlation of requirement 8 fails on the lane: placement and clock-tree
  timing are optimistic on lane inputs whose hold buffers come after them,
  and M5 capacitance reads 0.883 of extraction. It is listed in
  `signoff/pending`.
* RTL freeze is not declared: the top has not passed sign-off, so RTL changes
  that its layout may call for are still open.
* Mutants that survive: at the lane, a clock-gate enable stuck at 1
  (`u_branch_metric.u_gate`) with no effect at the lane's ports under its
  protocol; at the top, lane 3's `score_valid` reset (the top reads only the
  OR of all eight, which rise together). Both show only to a probe inside
  the design, which the bench rules forbid (a gate probe in the lane bench
  caught mutant 1 and failed `design` on `bench/inside`, so it was taken
  out); lane 3's fault is caught by the lane's own bench. The survivor read
  of lane 0's detector is now caught by a new search in `+test=lanes`: top
  mutants 29 of 30, control 20 of 20 (`signoff --only bench,mutants` on
  5839acd's bench). Coverage and gatesim have not been rerun with that
  bench.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module (`$PYTHON_EXE`) for layout pictures, GNU make,
python3 and sha256sum, and the ASAP7 kit as installed with the flow scripts'
platform folder (`$FLOW_HOME/platforms/asap7`).

## Building

`make` rebuilds everything from committed files: the technology set-up, the
lane from RTL to GDS with its LEF and Liberty views, then the top to GDS.
Single stages run as `make LEVEL=rpo_lane place` or `make LEVEL=cerise_rpo
synth`, and `make LEVEL=<level> handoff` collects GDS, LEF, Liberty,
netlist, SPEF and SDC. A stage reruns only when the content of its inputs
changes. `make signoff` runs both levels to GDS, the project's own checks
(floorplan, scan shift, four-state reset, clock tree, correlation, flat
timing and each check's failing case) and `signoff run` on both levels.
Its steps were run one by one for runs 13 to 17; `make signoff` itself has
not yet been run end to end from a clean checkout.
The test command is

    bash .ci/run

which runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane's flow through placement with its floorplan and scan
checks, the checks' own failing cases, the top's synthesis and
`signoff run --early` at both levels. It passed 12 of 12 steps in a clean
clone with an empty HOME at 8dd7550, af4ddb7, ff4fcf5, 302ce55, 9f69ecf, 85a3812, 1a991d0 and 5538939. The layout stages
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
