# Cerise-RPO

Cerise-RPO is the retry parameter optimizer of a hard-disk read channel. After
a failed decode it loads the sector's 6-bit samples into eight sample banks,
replays a 4,096-sample window through eight detector lanes at once, each with
its own gain, bias, target set and detector scaling, and runs a compass search
around the best point until it converges. The winner goes out on a 128-bit
valid/ready port. It is built on ASAP7 at 850 MHz with the team's own Yosys
and OpenROAD Tcl flow, as eight hardened lanes (`rpo_lane`) and a top level
(`cerise_rpo`) with 16 SRAMs.

<img src="runs/img/cerise_rpo_final_run32.png" width="560" alt="cerise_rpo finished in run 32: eight lanes in two rows around the spine, M7 over them">

The design is **not signed off**. The lane (`rpo_lane`) is: its sign-off
run 23 gave SIGNOFF PASS with 27 checks passed, and rebuilds at 28db357
and ebb6899 gave the same DEF, LEF, Liberty views and SPEF. The top
(`cerise_rpo`) has a finished layout and a whole sign-off for the first
time since run 25: run 32 (built from synthesis at 0610f43, finished at
78e0030 on its detailed route, because the top's ECO does not route) gave
SIGNOFF OPEN with 26 checks passed, the lock compared, and slack, clocks,
electrical and record open (setup -100.5 ps at SS, hold -47.7 ps at FF,
1,141 pins over the slew limit). DRC, LVS, IR drop, equivalence, gate-level
simulation, bench, coverage and mutants pass on it. RTL freeze is declared
at 0610f43. Each figure names the run that made it, and
`runs/README.rst` gives each run's commit. The figures of this README come
from the commit 78e0030 and earlier.

## Targets and results

The specification's targets and the measured results are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane setup at SS with 5% OCV, extracted | 850 MHz (1,176 ps) | lane +7.1 ps (func), +6,620.6 ps (shift) | 23 (`signoff`) |
| Lane hold, extracted, both modes | no violation | +43.8 ps SS, +26.3 ps TT, +6.3 ps FF | 23 (`signoff`) |
| Top setup and hold, both modes, SS and FF, extracted | no violation | finished without ECO: setup -100.5 ps at SS (func), output setup -20.4 ps, hold -8.4 ps SS, -31.5 ps TT, -47.7 ps FF (both modes) | 32 (`signoff`) |
| Flat timing across the hierarchy | no violation | func: setup -382.4 ps SS (through the lanes' pins), hold -29.3 ps SS, -47.7 ps FF; shift passes | 32 (`scripts/flat_timing.py`) |
| Window interval | at most 4,150 cycles | 4,145 | 32 (`signoff` bench) |
| Turnaround, last sample to next pass | at most 54 cycles | 50 | 32 (`signoff` bench) |
| Add-compare-select | one cycle | one cycle (`rtl/rpo_acs.sv`) | by construction |
| Lane size | about 25,000 cells | 24,927 logic cells (26,557 with buffers) at synthesis, 31,398 placed with tree, hold buffers and fill | 23 |
| Top's own size | about 16,000 cells | 11,742 logic cells at synthesis, 12,882 placed, 16,512 routed with the tree and hold buffers | 24, 25 |
| Whole design | about 216,000 placed cells | 211,150 cells over both levels (sign-off's count) | 25 (`signoff`) |
| Equalizer taps | 8 to 12 | 12 | 01 |
| SLVT share | at most 32% | lane 0.4%, top 1.1%, routed | 23, 32 (own clock-tree check) |
| Lane starting utilization | 52% | 52.9% after the scan swap | 13 |
| Spine and channels | at most 12 um | 11.88 um spine, 11.95 um channels | 16 (`make check-floorplan`) |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.331% (2.31 mV); top 1.52% (10.6 mV, VSS) | 23, 32 (`signoff`) |
| Router and sign-off DRC | none | lane 0 and 0; top 0 and 0 | 23, 32 |
| Power (workload) | reported | lane 22.19 mW; top with its eight lanes 179.25 mW | 23, 32 (`signoff`) |
| Top clock after global routing (SS) | | sinks 474.1 to 621.9 ps before padding, 576.7 to 658.4 ps after; setup -103.6 ps, hold -27.6 ps SS and -78.9 ps FF after repair; detailed route setup -100.5 ps, hold -8.4 ps SS, 0 markers in 21.3 min | 32 (flow) |
| Clock skew and insertion (own check) | skew within the 30 ps allowance | lane 37.4 ps; top clk 99.5 ps SS, 90.8 ps FF, insertion 583.9 to 683.3 ps SS, pclk 98.6 ps SS (both fail) | 23, 32 (`check_clock_tree.tcl`) |
| Correlation of requirement 8 | C within 10%, stages within 15 ps on 95% | lane: M2 0.843, M3 1.018, M4 0.978, M5 0.880; placement 50.6%, tree 66.2%, global route 81.6%; top: M2 0.929, M3 1.181, M4 0.939, M6 0.786; 30.2%, 35.9%, 64.2% (both fail); flow and sign-off SPEF resistance equal on the lane (9.019 Mohm) | 23, 32 (`correlation.py`) |
| Scan shift through every chain | every chain | lane 4 of 4 (9 of 9 checks), top 40 of 40 | 23, 32 (`check_scan_shift.py`) |
| No control output unknown after reset (Icarus) | every output | 13 of 13 at both levels | CI at 5229b44 |
| Testbench, coverage, mutants | pass | lane: bench 9/9, lines and branches 100%, mutants 96.7%, control 100%; top: bench 14/14, lines 99.2%, branches 98.7%, mutants 96.7%, control 100% | 23, 25 (`signoff`) |

Die and core outlines measured on the layouts: lane die 98.496 x 99.360 um,
core 97.632 x 98.280 um; top die 441.936 x 222.480 um, core 441.072 x
221.400 um (sign-off's figures of runs 23 and 25, unchanged since runs 14
and 16).

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the reference model, the RTL of both levels, both testbenches, coverage and
mutants, the technology set-up, and the lane from RTL to a signed-off GDS
with its LEF and Liberty views (run 23, SIGNOFF PASS). The flow's
extraction now carries the kit's via resistances, and the lane's final SPEF
holds the same resistance as sign-off's (`runs/23_via_resistance.rst`).

Open:

* The top is finished without an ECO (run 32, `runs/32_top_finished.rst`),
  so its slew, capacitance and hold misses stay in the layout. The ECO's
  global route on the routed top does not converge: the routed wires of
  the unchanged nets count against its resources (M2 11% below the
  global-routing stage), its incremental route ran for over two hours in
  run 29, and allowed to stop with congestion it left the detailed router
  at 1,787 markers after 12 iterations. The top's ECO stage therefore runs
  no round (78e0030).
* Run 32's whole sign-off (78e0030, lock compared) is SIGNOFF OPEN with 26
  checks passed. Setup misses by 100.5 ps at SS from
  `u_search.capture_lowrel[96]` (an SDFHx1 into two wire buffers) to the
  score registers (33 endpoints), output setup by 20.4 ps at `res_data[3]`;
  hold misses by 8.4 ps at SS, 31.5 ps at TT and 47.7 ps at FF (170
  endpoints at FF, mostly scan inputs); 1,141 pins are over the slew limit
  and 6 hold buffers over their capacitance limit; clock-pin slew reaches
  136.1 ps at TT against 60 (24 pins). `runs/signoff.csv` has no top row,
  since no top run has passed.
* The hold repair at global routing does almost nothing at the top (3
  buffers for 2,612 endpoints in run 32, 58 in run 29) and takes 40 to 55
  minutes on one thread. Allowing setup violations did not change that
  (scratch on run 32's tree); the cause was not traced.
* At global routing the setup repair reported +11.3 ps, but the same
  session read -103.6 ps after the legalization and incremental route that
  follow it (run 32). Not traced.
* The clock padding after global routing does not reduce the spread of the
  arrivals much (run 32: 474.1 to 621.9 ps before, 576.7 to 658.4 ps
  after), and the top's clock skew is 99.5 ps at SS (own check, run 32).
  The tree is built on the placement estimate, whose clock wires read a
  third to a quarter of the global route's capacitance (run 29).
* Flat timing reads -382.4 ps of setup at SS on paths through the lanes'
  pins, where sign-off on the lanes' Liberty views reads -100.5 ps (run
  32). The difference was not traced.
* The correlation of requirement 8 fails at both levels: the estimates
  before routing give vias almost no resistance while the extraction counts
  the kit's (lane run 23: 50.6%, 66.2% and 81.6% of the worst endpoints
  within 15 ps), and at the top M3 reads 1.181 and M6 0.786 of extraction
  (run 32).
* The lane's clock skew (37.4 ps) is over the 30 ps allowance that the
  placement margin assumes; setup still met at sign-off.
* In `doc/design_review.rst`, R10 (IR drop with pad-sized sources) and R12
  (spine traffic) were judged on runs without the top's ECO. Run 32 passes
  sign-off's IR check at 1.52% (VSS) against 1.6%. The IR pass rests on a
  strap lying near the line where sign-off draws each lane's current;
  placed midway, the same straps read 1.73% and 1.65% in the own solve
  (run 25's layout).
* A clean `make signoff` of 78e0030 with 4 threads
  (`runs/reports/32_make_signoff.txt`) rebuilt both levels from RTL to GDS
  with the same lane views and layout as run 23 and the same top DEF and
  SPEF (the date aside) as run 32. Its floorplan, scan, four-state and
  failing-case steps passed (flat timing's one-net lane SPEF case now
  rejected with its expected message), the clock-tree, correlation and flat
  timing checks failed as listed above, and the lane's sign-off gave
  SIGNOFF PASS rpo_lane (27 checks; `lock` not compared in a clone). The
  top's sign-off gave SIGNOFF OPEN with 25 checks passed (slack, clocks,
  electrical and record open, `lock` not compared), so `make signoff` ran
  to its end in 3 hours 20 minutes and exited 1 on the failed steps.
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
Its steps were run one by one for runs 13 to 17, 23 to 25 and 32; `make
signoff` ran end to end in a clean clone of d90629d, whose top layout
stopped in its ECO, and again at 78e0030 (see below).
The test command is

    bash .ci/run

which runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the lane's flow through placement with its floorplan and scan
checks, the checks' own failing cases, the top's synthesis and
`signoff run --early` at both levels. It passed 12 of 12 steps in a clean
clone with an empty HOME at 8dd7550, af4ddb7, ff4fcf5, 302ce55, 9f69ecf,
85a3812, 1a991d0, 5538939, 5229b44, 0b016f4, 37e0dd7, 28db357, ebb6899 and 053c4db. The layout stages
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
