# Cerise-RPO

Cerise-RPO is the retry parameter optimizer of a hard-disk read channel. After
a failed decode it loads the sector's 6-bit samples into eight sample banks,
replays a 4,096-sample window through eight detector lanes at once, each with
its own gain, bias, target set and detector scaling, and runs a compass search
around the best point until it converges. The winner goes out on a 128-bit
valid/ready port. It is built on ASAP7 at 850 MHz with the team's own Yosys
and OpenROAD Tcl flow, as eight hardened lanes (`rpo_lane`) and a top level
(`cerise_rpo`) with 16 SRAMs.

<img src="runs/img/cerise_rpo_place.png" width="560" alt="cerise_rpo placed: eight lanes in two rows around the spine">

The design is **not signed off**. Both levels are synthesized and placed, and
the function passes its testbenches, coverage and mutants. The lane is also
routed, and its first whole `signoff` run failed on hold at FF, scan-enable
slew, IR drop and checks whose configuration has since been completed. The
top's clock tree, routing and sign-off are the next pass. The placement
figures below come from commit 215411c and the routed lane's from 7af7955;
each names the run that made it (runs are listed in `runs/README.rst`).

## Targets and results

The specification's targets and the measured results are listed below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 850 MHz (1,176 ps) | lane +64.9 ps, top +72.3 ps, placed, ideal clocks | 06, 07 |
| Lane setup and hold, extracted, both modes | no violation | setup +14.7 ps; hold -5.8 ps at FF on 4 endpoints | 09 (`signoff`) |
| Window interval | at most 4,150 cycles | 4,145 | top bench `+test=workload` |
| Turnaround, last sample to next pass | at most 54 cycles | 50 | top bench `+test=workload` |
| Add-compare-select | one cycle | one cycle (`rtl/rpo_acs.sv`) | by construction |
| Lane size | about 25,000 cells | 24,893 logic cells (26,521 with buffers) at synthesis, 25,841 placed | 02, 06 |
| Top's own size | about 16,000 cells | 11,742 logic cells at synthesis, 12,899 placed | 07 |
| Equalizer taps | 8 to 12 | 12 | 01 |
| SLVT share | at most 32% | lane 0%, top 1.8% | 06, 07 |
| Lane starting utilization | 52% | 52.0% | 02 |
| Spine and channels | at most 12 um | 11.88 um spine, 11.95 um channels | 05 |
| Scan shift through every chain | every chain | lane 4 of 4, top 35 of 35 (lane chains through their ports) | `make check-scan` on runs 06 and 07 |
| No control output unknown after reset (Icarus) | every output | 13 of 13 at both levels | `make check-reset-x` at f66b5ea |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.67% VDD, 0.75% VSS; top not run | 09 (`signoff`) |
| Top setup and hold, both modes, SS and FF, extracted | no violation | not run | |
| Correlation of requirement 8 | 10% C, 15 ps on 95% | not run | |
| Testbench, coverage, mutants | pass | lane: bench 9/9, coverage, mutants pass; top: bench 13/13, coverage, mutants 26 of 30 and 17 of 20 | `signoff --only` at 215411c (coverage) and 9cbcf77 (CI in a clean clone) |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the reference model, the RTL of both levels, the lane and top testbenches
(6 and 9 runs, all passing), coverage and mutants at both levels, the
technology set-up, synthesis, floorplans, power grids, scan insertion and
placement of both levels with timing met at placement.

Open, each listed in `signoff/pending` where it is a check of the project's
own:

* the top's clock tree, routing, fill, GDS and its whole `signoff run`;
* the lane's misses of run 09 (hold at FF, scan-enable and scan-output
  buffering, IR drop, a rerun of DRC on the finished GDS), each in
  `signoff/pending` with its figure;
* flat timing across the hierarchy and the correlation of requirement 8;
* the surviving mutants, which pass the bars but are listed as weaknesses.
  At the lane: a clock gate's test enable stuck at 0, which only a scan shift
  run can see, and a power-only clock-gate enable stuck at 1 that no output
  shows. At the top, whose testbench sees only the winner: four in lanes whose
  score never decided a result (lane 2's saturated metric difference, lane 3's
  score reset, one address bit of lane 6's delay line, one survivor read of
  lane 0's detector) and three in control (lane 7's score reset value, lane
  0's flush load, lane 4's read clock-gate enable). Whether the lane
  testbench catches these same mutants was not run.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module (`$PYTHON_EXE`) for layout pictures, GNU make,
python3 and sha256sum, and the ASAP7 kit as installed with the flow scripts'
platform folder (`$FLOW_HOME/platforms/asap7`).

## Building

`make` rebuilds everything from committed files: the technology set-up, then
the lane through placement and its abstract, then the top through placement.
Single stages run as `make LEVEL=rpo_lane place` or `make LEVEL=cerise_rpo
synth`. A stage reruns only when the content of its inputs changes. The test
command is

    bash .ci/run

which runs `signoff run --only lock,design,bench,mutants` at both levels, the
lane's flow through placement with its floorplan and scan check, the check's
own failing case, the top's synthesis and `signoff run --early` at both
levels.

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
