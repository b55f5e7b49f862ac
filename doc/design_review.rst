.. ============================================================================
.. design_review.rst : worked cases of the architecture plan and their fixes
.. ============================================================================

========================
Cerise-RPO design review
========================

1 Method
========

The architecture plan of Cerise-RPO was checked by reading it and working
concrete cases through it by hand. A first reading looked in turn at ordinary
operation, at limits, errors and mode changes, and at the budgets, and found
the cases R1 to R12. A second reading found the cases S1 to S3, which concern
START, the resets and the first pass of a search. Neither reading included a
simulation or a tool run.

The fix of every functional case is carried by the Cerise-RPO specification or
the Cerise-RPO interface, and the table gives the section that carries it as
the design now stands. Where a later fix replaced an earlier one, the later
form is given. The physical fixes of R10 to R12 are carried by the physical
plan (Cerise-RPO specification, section 7). Each row names the test or run
that covers its case. A row marked passing has its test in place and passing
at commit 215411c (the top testbench's named runs, the lane testbench, or the
floorplan check on the placed lane). The physical rows were judged on the
top's layouts: R12 on the global and detailed routes of run 16 (no
global-route overflow, no detailed-router marker) and on the global routes of
runs 19 to 21 (no overflow); R10 by the ``ir`` check of ``signoff``, which
failed on run 17 (2.37% on VDD and 2.91% on VSS against the specification's
1.6%) and passed on run 22 with the lanes' M6 and M7 straps (0.91% and
1.52%). Run 22 judged run 21's route finished without its ECO, by a partial
sign-off run. Run 24's routes (no overflow, no detailed-router marker) and
run 25, a whole sign-off run of run 24's route finished without its ECO
(1.52%), judge them again on the present flow. The runs are recorded under
``runs/``.

2 Findings
==========

The cases, their severity, their fixes and their coverage are listed below.

.. table:: Cases and fixes

   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | No.  | Failing case                           | Severity | Fix as the design stands                   | Covered by                   | Status  |
   +======+========================================+==========+============================================+==============================+=========+
   | R1   | Scaling was applied to the             | high     | Scaling multiplies the equalizer output    | ``+test=review``, a search   | passing |
   |      | reliabilities alone. From centre scale |          | ahead of the branch metrics and the error, | whose best scale lies inside |         |
   |      | 4 with step 4, lane 6 (scale 8) made   |          | and the threshold is unscaled. The score   | the range and must end there |         |
   |      | the same decisions and squared error   |          | adds the low-reliability count, shifted by |                              |         |
   |      | with twice the reliabilities, so its   |          | WEIGHT, to the squared error.              |                              |         |
   |      | low-reliability count was never higher |          | Specification, sections 3.3 and 3.7.       |                              |         |
   |      | and the search always drove the scale  |          |                                            |                              |         |
   |      | to the top of its range.               |          |                                            |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R2   | A pass began with the delay line, path | medium   | The delay line and the path metrics are    | ``+test=review``, one point  | passing |
   |      | metrics and survivors left by the      |          | cleared at the start of each pass, the     | in two lanes after different |         |
   |      | previous pass, so one point scored     |          | initial survivors never reach the output,  | earlier points, equal scores |         |
   |      | differently by lane and by pass. The   |          | and the rest of the last window word is    | required. Lane testbench.    |         |
   |      | turnaround plan also counted the soft  |          | discarded. The turnaround plan totals 50   | ``+test=workload`` for the   |         |
   |      | output as 24 cycles instead of 1 + 24. |          | of the 54 cycles. Specification, sections  | turnaround                   |         |
   |      |                                        |          | 3.2, 3.5, 3.6 and 5. Interface, section    |                              |         |
   |      |                                        |          | 6.3.                                       |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R3   | The first words of the next pass are   | medium   | The first pass of a search fetches its own | ``+test=review``, two        | passing |
   |      | broadcast during the flush, before the |          | first words after START, and the unpack    | searches back to back on     |         |
   |      | search is known to end. A following    |          | buffers are held empty while no search     | different sectors and        |         |
   |      | search on a new sector or window       |          | runs. Specification, section 5. Interface, | windows                      |         |
   |      | started with up to 21 stale samples.   |          | section 6.3.                               |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R4   | No port marks a pass boundary, so the  | medium   | A pass has no data-dependent timing. The   | ``+test=workload`` and its   | passing |
   |      | window interval and the turnaround     |          | workload runs one search with NOSTOP set   | figure lines. Lane testbench |         |
   |      | could not be measured without looking  |          | to pass limits P and P + k and derives     |                              |         |
   |      | inside the design.                     |          | ``window_cycles`` and                      |                              |         |
   |      |                                        |          | ``turnaround_cycles`` from the times of    |                              |         |
   |      |                                        |          | START and ``res_valid``. The lane          |                              |         |
   |      |                                        |          | testbench checks one sample a cycle at the |                              |         |
   |      |                                        |          | lane ports. Specification, section 5.      |                              |         |
   |      |                                        |          | Interface, section 6.3.                    |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R5   | A reset of one domain alone broke the  | high     | Each domain's reset reaches the other      | ``+test=reset_core``,        | passing |
   |      | toggle handshakes. After ``presetn``   |          | through a synchronizer, and both ends of   | ``+test=reset_apb``,         |         |
   |      | alone the request toggle was 0 while   |          | the handshake are cleared while either     | ``+test=reset_both``,        |         |
   |      | the core's copy was 1, so the core saw |          | reset is asserted. An access that needs    | ``+test=reset_sweep``        |         |
   |      | a commit and wrote cleared staging     |          | the core gets PSLVERR while the core is in |                              |         |
   |      | data into all target sets. After       |          | reset. The minimum reset lengths cover the |                              |         |
   |      | ``rst_n`` alone the core repeated the  |          | crossing with one cycle of margin.         |                              |         |
   |      | last command.                          |          | Specification, section 6.2. Interface,     |                              |         |
   |      |                                        |          | sections 3.1 and 8.                        |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R6   | A TSET_COMMIT issued right after START | high     | The core decides START and copies the      | ``+test=review``, START      | passing |
   |      | completed before the synchronized busy |          | configuration when it accepts. The START   | followed at once by          |         |
   |      | flag reached pclk. It was accepted and |          | transfer completes only after that answer, | TSET_COMMIT and by a STATUS  |         |
   |      | wrote the target-set SRAM during the   |          | so the core refuses a TSET_COMMIT that     | read                         |         |
   |      | first pass.                            |          | follows. The busy flag on the APB side was |                              |         |
   |      |                                        |          | removed (S2). Specification, section 4.3.  |                              |         |
   |      |                                        |          | Interface, sections 3.1, 3.3 and 7.        |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R7   | START was accepted during an open      | medium   | START gets PSLVERR from the first accepted | ``+test=review``, START in   | passing |
   |      | load. With sector B half loaded, the   |          | beat until the word holding the last       | mid-load and a STATUS read   |         |
   |      | search ran over a mix of two sectors   |          | sample is written, and STATUS.LOAD shows   | during a load                |         |
   |      | and its result was taken as sector     |          | the open load. Interface, sections 3.2,    |                              |         |
   |      | A's.                                   |          | 3.3, 4 and 7.                              |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R8   | With ``res_ready`` held low, a new     | medium   | ``smp_ready`` stays low and START is       | ``+test=review``, a result   | passing |
   |      | sector was loaded and a second search  |          | refused until the result has been taken. A | held for longer than a       |         |
   |      | ended while the first result still     |          | core reset drops a waiting result.         | search, then a second        |         |
   |      | waited, so the first result was        |          | Interface, sections 3.3, 4, 5, 7 and 8.    | search. ``+test=reset_core`` |         |
   |      | overwritten.                           |          |                                            |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R9   | The start point was never scored. From | medium   | In the first pass lane 7 evaluates the     | ``+test=review``, a search   | passing |
   |      | gain 250 with step 16, pass 1 always   |          | centre itself, and its score is the        | that starts at its optimum   |         |
   |      | moved to the clamped gain 255, and the |          | centre's score. Specification, sections    | and must report it, and one  |         |
   |      | search could end worse than where it   |          | 4.1 and 4.2.                               | that starts near a range     |         |
   |      | started.                               |          |                                            | edge                         |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R10  | With one point source per bump, a 50   | high     | Each bump is modelled as its 16 um pad,    | ``ir`` check of ``signoff``  | passing |
   |      | um bump cell over a sample bank        |          | the bump columns are lined up with the     | at each level with pad-sized |         |
   |      | drawing at least 3.0 mW gave at least  |          | bank strips, and the drop is split 0.4% to | sources, run record under    |         |
   |      | 2.0% IR drop in the top alone.         |          | the lane and 1.6% to the top, as in the    | ``runs/``                    |         |
   |      |                                        |          | sign-off limits. The source model and the  |                              |         |
   |      |                                        |          | bump layout are in the Cerise-RPO          |                              |         |
   |      |                                        |          | floorplan and power grid document, section |                              |         |
   |      |                                        |          | 4.3, and the split in the specification,   |                              |         |
   |      |                                        |          | section 7.3.                               |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R11  | The lane outline was sized before the  | medium   | Starting utilization is measured after the | ``scripts/check_floorplan``  | passing |
   |      | scan swap. A 95 um lane reached 57%    |          | scan swap and before buffering, and the    | in CI, which measures        |         |
   |      | utilization after the swap to SDFH     |          | outline is sized from it (lane about 99    | utilization after the scan   |         |
   |      | flops and 59% with the 2,000 SRAM hold |          | um, die about 445 x 222 um). The lane      | swap                         |         |
   |      | buffers.                               |          | outline is derived in the Cerise-RPO       |                              |         |
   |      |                                        |          | floorplan and power grid document, section |                              |         |
   |      |                                        |          | 2.                                         |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | R12  | The 12 um spine could not carry its    | medium   | The centre and the steps are broadcast     | Global-route overflow and    | passing |
   |      | traffic. At the cut between a lane     |          | once and each lane forms its own point     | congestion map of the top at |         |
   |      | column and the middle channel, 461     |          | from ``pt_index`` (specification, section  | its first placement and      |         |
   |      | signals (eight points, the score       |          | 4.1, and interface, sections 6.1 and 6.3). | route                        |         |
   |      | gather, scan and others) met 437       |          | The APB register file is placed at the     |                              |         |
   |      | tracks on M4 and M6, before the        |          | centre and M6 over the lane rows is kept   |                              |         |
   |      | target-set staging from the west end   |          | for spine traffic, as the specification,   |                              |         |
   |      | was counted.                           |          | section 7.2, and the floorplan document,   |                              |         |
   |      |                                        |          | section 4, give it.                        |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | S1   | START crossed to the core in two or    | high     | The core decides START itself after        | ``+test=second_review``      | passing |
   |      | three clk cycles, during which the     |          | holding ``smp_ready`` low for one cycle. A |                              |         |
   |      | first beat of a load could be          |          | beat accepted in that cycle opens the      |                              |         |
   |      | accepted. The search then ran over a   |          | load, and START gets PSLVERR. Interface,   |                              |         |
   |      | half-overwritten sector, or START was  |          | sections 3.3 and 7.                        |                              |         |
   |      | dropped and the busy flag never        |          |                                            |                              |         |
   |      | cleared.                               |          |                                            |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | S2   | A reset of one domain alone left the   | high     | The APB side keeps no busy flag. An access | ``+test=reset_core``,        | passing |
   |      | busy flag of the APB side wrong. After |          | that needs the core asks the core, which   | ``+test=reset_apb``,         |         |
   |      | ``rst_n`` alone it stayed set and      |          | accepts or refuses from its own state.     | ``+test=reset_sweep``        |         |
   |      | START was refused until ``presetn``.   |          | This replaces the busy flag of the first   |                              |         |
   |      | After ``presetn`` alone it was clear   |          | R6 fix. Specification, section 6.2.        |                              |         |
   |      | while the core still searched, so a    |          | Interface, sections 3.1 and 3.3.           |                              |         |
   |      | configuration write or a new START was |          |                                            |                              |         |
   |      | accepted mid-search.                   |          |                                            |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
   | S3   | With all steps at 1, lane 7 scored the | medium   | After a first pass in which nothing beats  | ``+test=second_review``      | passing |
   |      | start point in the first pass instead  |          | the start point, a pass over all eight     |                              |         |
   |      | of scale - 1. When the start point     |          | neighbours runs with unchanged steps       |                              |         |
   |      | won, nothing improved and all steps    |          | before any halving or end. Specification,  |                              |         |
   |      | were 1, so the search ended at scale   |          | section 4.2, item 2.                       |                              |         |
   |      | 20 although 19 was best.               |          |                                            |                              |         |
   +------+----------------------------------------+----------+--------------------------------------------+------------------------------+---------+
