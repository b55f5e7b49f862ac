.. ============================================================================
.. specification.rst : Cerise-RPO functional and physical specification
.. ============================================================================

=====================================
Cerise-RPO retry parameter optimizer
=====================================

1 Design
========

Cerise-RPO finds the read-channel settings that recover a sector after a
failed decode. The front end loads the sector's 6-bit samples once into eight
sample banks. The block then replays one window of 4,096 samples through
eight detector lanes at once. Each lane equalizes and detects the window with
its own point (gain, bias, target set and detector scaling) and returns a
score. The search controller keeps the best point found so far as the centre,
sends its neighbours to the lanes for the next pass, and reports the winner on
the result port when the search ends.

The design has two levels. The top level ``cerise_rpo`` holds the front end,
the APB register file, the replay sequencer, the search controller and the
result port, and eight instances ``u_lane0`` to ``u_lane7`` of the hardened
partition ``rpo_lane``. Each lane holds its sample bank (256 x 128) and its
target-set SRAM (64 x 256), so the design has 16 SRAMs, all inside the lanes.

Ports, registers and the cycle-level protocols are given in the interface
document (Cerise-RPO interface, sections 2 to 6). This document gives the
arithmetic, the search, the clocking and the physical plan.

2 Data formats
==============

2.1 Samples and words
---------------------

A sample is a 6-bit two's complement number (-32 to 31). A sample word is 128
bits and holds 21 samples, sample k in bits ``[6k+5:6k]``. Bits ``[127:126]``
are written as zero and never read.

The sector occupies 2,048 word addresses. Word address ``w`` (11 bits) lies in
bank ``w[10:8]`` at bank address ``w[7:0]``, and bank ``n`` is the sample bank
of lane ``n``. The eight banks together hold 43,008 samples.

2.2 Points
----------

A point has four fields, packed into 26 bits as listed below. The same packing
is used for the centre, for the steps (where every field is unsigned) and for
the winner in the result word.

.. table:: Point fields

   ======  =======  =========================  ==========  ===============
   Field   Bits     Meaning                    Range       Step field
   ======  =======  =========================  ==========  ===============
   gain    [25:18]  unsigned, 16 is unity      0 to 255    8-bit unsigned
   bias    [17:12]  two's complement           -32 to 31   6-bit unsigned
   tset    [11:6]   target-set index           0 to 63     6-bit unsigned
   scale   [5:0]    unsigned, 32 is unity      0 to 63     6-bit unsigned
   ======  =======  =========================  ==========  ===============

2.3 Target sets
---------------

A target set is one 256-bit word of the target-set SRAM. It holds twelve
10-bit two's complement coefficient slots and sixteen 8-bit two's complement
reference levels.

.. table:: Target-set word

   ==================  ====================================================
   Bits                Content
   ==================  ====================================================
   [10k+9:10k]         coefficient c(k), k = 0 to 11, 256 is unity
   [120+8j+7:120+8j]   reference level r(j), j = 0 to 15
   [255:248]           reserved, ignored
   ==================  ====================================================

Slots ``k >= FIR_TAPS`` are ignored. Firmware computes the levels from the
partial-response target, so the lane needs no multiplier for them.

3 Lane arithmetic
=================

Every lane computes the same function of its window, its point and the
target set that the point selects. ``sat_n(v)`` clamps ``v`` to the n-bit two's
complement range, and ``>>>`` is an arithmetic shift right. All other
operations are exact integer arithmetic.

3.1 Gain and bias
-----------------

For window sample ``x(n)``, n = 0 to 4,095::

   y(n) = sat_8( ((x(n) + bias) * gain + 8) >>> 4 )

3.2 Equalizer
-------------

The equalizer is an FIR filter of ``FIR_TAPS`` taps. The delay line is cleared
at the start of every pass, so ``y(n) = 0`` for ``n < 0``::

   z(n) = sum over k = 0 .. FIR_TAPS-1 of c(k) * y(n-k)
   w(n) = sat_10( (z(n) + 128) >>> 8 )

3.3 Detector scaling
--------------------

Scaling multiplies the equalizer output ahead of the branch metrics and the
error, so it changes the decisions and both scores::

   u(n) = sat_8( (w(n) * scale + 16) >>> 5 )

Scaling only the reliabilities would lower the low-reliability count whenever
the scale rose, and the search would then always drive the scale to its
maximum.

3.4 Trellis and branch metrics
------------------------------

The detector works on an eight-state trellis of memory 3. With decided bits
``a(n)``, the state before sample n is ``s = 4a(n-1) + 2a(n-2) + a(n-3)``. The
branch taken at sample n has index ``j = 8a(n) + 4a(n-1) + 2a(n-2) + a(n-3)``,
and its ideal sample is ``r(j)``. It leads from state ``p = j & 7`` to state
``s' = j >> 1``. Each state ``s'``
therefore has two predecessors ``p0 = 2(s' & 3)`` and ``p1 = p0 + 1``, reached by
the branches ``2s'`` and ``2s' + 1``. The two candidate paths into ``s'`` differ
only in the oldest bit ``x = a(n-3)``.

The branch metric of branch j at sample n is::

   bm(n, j) = min( 255, (u(n) - r(j))^2 >> 4 )

3.5 Add-compare-select
----------------------

Path metrics ``pm(s)`` are all zero at the start of every pass. For each sample
n and each state ``s'``::

   c0 = pm(p0) + bm(n, 2s')
   c1 = pm(p1) + bm(n, 2s'+1)
   x  = 1 if c1 < c0, else 0            (a tie selects x = 0)
   pm'(s') = c1 if x = 1, else c0
   delta(s') = min( 255, |c1 - c0| )

The spread between path metrics never exceeds 765 (three branches of at most
255), and two candidates never differ by more than 1,020. A 12-bit modulo
path metric with a modulo compare therefore selects exactly as unbounded
integers do. The reference model uses plain integers.

3.6 Soft output
---------------

Each state keeps a survivor of 24 decision bits ``SR(s, 0..23)`` and 24
reliabilities ``REL(s, 0..23)`` of 8 bits (register exchange, depth 24). Entry 0
is the newest. At each sample, with ``x`` and ``delta`` of state ``s'`` as above,
``q = p_x`` the selected predecessor and ``o = p_(1-x)`` the other::

   SR'(s', 0)  = x
   REL'(s', 0) = delta(s')
   for i = 1 .. 23:
     SR'(s', i)  = SR(q, i-1)
     REL'(s', i) = min(REL(q, i-1), delta(s'))  if SR(q, i-1) != SR(o, i-1)
                   REL(q, i-1)                   otherwise

This is the Hagenauer update, in which a bit's reliability is the smallest
metric difference of a competing path that decides it otherwise.

The output is always taken from state 0. After sample n, for n = 23 to 4,095,
the entry ``SR'(0, 23)`` with ``REL'(0, 23)`` is decided. After the last sample
the entries 22 down to 0 of state 0 follow, one per cycle (the flush). This
gives exactly 4,096 decided bits ``b(0)`` to ``b(4095)`` with reliabilities
``rho(0)`` to ``rho(4095)``, where ``b(i) = a(i-3)``. The initial contents of SR
and REL never reach the output.

3.7 Score
---------

The squared error is taken along the decided path. For m = 0 to 4,092 the
decided branch is ``j(m) = 8b(m+3) + 4b(m+2) + 2b(m+1) + b(m)``, and::

   sqerr  = sum over m = 0 .. 4092 of (u(m) - r(j(m)))^2
   lowrel = number of i in 0 .. 4095 with rho(i) < threshold

``sqerr`` is below 2^28 and ``lowrel`` at most 4,096, so the lane reports them in
32 and 13 bits without saturation. The search combines them as::

   score = sqerr + (lowrel << weight)

which is below 2^29 for every weight from 0 to 15. A lower score is better.

4 Search
========

The search is a compass search around a centre point.

4.1 Lane points
---------------

In a pass, lane L (L = 0 to 7) evaluates the centre moved in dimension
``d = L >> 1`` (0 gain, 1 bias, 2 tset, 3 scale) by plus the step of that
dimension for even L and minus it for odd L. The result is clamped to the
field's range. In the first pass of a search lane 7 evaluates the centre
itself instead, so that the centre always has a measured score.

4.2 Centre update
-----------------

After each pass the lane with the lowest score is the pass's best, and a tie
goes to the lower lane index. In the first pass the centre's score is lane 7's
score. Then, in this order:

1. If the best score is lower than the centre's score, the best lane's point
   and its score become the centre. The steps are unchanged.
2. Otherwise, if the pass was the first, the next pass evaluates all eight
   neighbours of the unchanged centre with unchanged steps. The start point
   alone has then been scored, and its lower neighbour in scaling was not.
3. Otherwise, if every step is at most 1 and the convergence stop is enabled,
   the search ends as converged.
4. Otherwise every step greater than 1 halves (``step >> 1``). A step of 0
   stays 0 and freezes its dimension.

The search also ends when the number of passes reaches the pass limit
``max(PASSES, 1)``, after the centre update of that pass. The winner is the
centre at the end of the search, with its score, squared error and
low-reliability count.

4.3 Configuration
-----------------

The core copies the window start, the start point, the initial steps, the pass
limit, the weight, the threshold and the convergence-stop bit from the APB
registers when it accepts START. Writes to those registers are refused from
then until the result has been taken, so the copy and the registers agree.

5 Pass timing
=============

A pass streams the 4,096 window samples into every lane at one sample a
cycle. A window is replayed from word ``W`` (the window start, 0 to 2,047)
onwards, word addresses counting modulo 2,048. The window holds words ``W`` to
``W+195``, of which the last supplies only its sample 0.

The turnaround counts from the cycle in which the last window sample enters the
gain stage to the cycle in which the next pass's first sample does. The budget
is 54 cycles, which holds one window every 4,150 cycles. The plan is listed
below.

.. table:: Turnaround plan

   ===============================================================  ======
   Step                                                             Cycles
   ===============================================================  ======
   Gain and bias, equalizer, branch metrics, add-compare-select     9
   Soft-output update and flush of the decision depth               1 + 24
   Error square and accumulate                                      3
   Score across the boundary (two registers)                        2
   8-way compare, three levels                                      3
   Centre update, then the lane's own point                         2
   Point across the boundary (two registers)                        2
   Target-set read and coefficient load                             3
   First sample of the next window, already prefetched, in          1
   Total                                                            50
   ===============================================================  ======

The first two words of the next pass are fetched and broadcast during the
flush, so the replay adds nothing. The first pass of a search fetches its own
first words after START, so a word left from an earlier search is never used.
A pass has no data-dependent timing, so the interval between passes is a
constant.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The design has two clocks, which are asynchronous to each other.

.. table:: Clocks

   =====  =====================  =======  ========================================
   Clock  func                   shift    Drives
   =====  =====================  =======  ========================================
   clk    1.17647 ns (850 MHz)   10 ns    lanes, front end, replay, search, result
   pclk   5.0 ns (200 MHz)       10 ns    APB register file
   =====  =====================  =======  ========================================

Setup uncertainty is 35 ps on clk and 150 ps on pclk, and hold uncertainty is
10 ps, in both modes. Setup and hold are signed off at SS (0.63 V, 100 C) and
hold also at FF, with 5% OCV on cells and nets.

6.2 Resets
----------

``rst_n`` (clk) and ``presetn`` (pclk) are active low. Each passes through a
two-stage reset synchronizer whose output is a synchronous reset for its
domain, because the scan flops have no reset pin. Each domain enters and
leaves reset 2 or 3 cycles of its clock after its reset pin falls or rises. A
beat accepted or a transfer answered before the domain enters reset belongs to
the load or transfer that the reset abandons. In test mode (``test_mode`` = 1)
the synchronizer is bypassed and the reset follows its pin.
Every clock gate is enabled while its domain is in reset, so that gated flops
see the reset.

Each domain's synchronized reset is also passed to the other domain through a
two-stage synchronizer as a level. Both ends of the request handshake between
the clocks are cleared while either reset is asserted, so a reset of one
domain alone can neither create nor repeat a command. The minimum lengths
below cover the reset synchronizer, the crossing to the other domain and the
return of the cleared handshake, each with one cycle of margin.

.. table:: Minimum reset lengths

   ========  ================  ====================
   Reset     Minimum length    Equivalent
   ========  ================  ====================
   rst_n     32 clk cycles     37.6 ns, 7.5 pclk
   presetn   8 pclk cycles     40 ns, 34 clk
   ========  ================  ====================

A reset of the core alone (``rst_n``) abandons a search or a load, drops a
result that waits on the result port, and returns the core to idle. The sample
banks and target sets keep their contents. The APB side answers every access
that needs the core with PSLVERR while it sees the core in reset, except a
STATUS read, which returns CORE_RESET = 1 without error.

A reset of the APB side alone (``presetn``) returns the APB interface and its
handshake to idle. The configuration and target-set staging registers have no
reset and keep their contents. The core carries on, so a running search
completes and its result is sent. Later accesses see the core's real state.

6.3 Modes
---------

There are two modes. In ``func`` the case analysis holds ``scan_en`` and
``test_mode`` at 0. In ``shift`` it holds ``test_mode`` at 1 and both clocks
run at 100 MHz. ``scan_en`` is left free there, so that its change between
shift and capture is timed at every scan flop and clock gate against both
clocks.

7 Physical plan
===============

7.1 Sizes
---------

The equalizer has 12 taps. The first synthesis gave 23,140, 23,588, 24,019,
24,356 and 24,893 logic cells (buffers and ties aside) for 8 to 12 taps, so 12
taps come nearest the lane's estimate of 25,000 cells. The top's own logic is
11,742 cells, against an estimate of 16,000. Throughput does not depend on the
tap count.

7.2 Floorplan
-------------

The die is about 2:1 with the long side south. The lanes stand in two rows of
four, and the upper row is mirrored about the x axis so that every lane's pins
face a horizontal spine through the middle of the die. Column c holds lanes c
(lower row) and c + 4 (upper row), because the replay gather and the score
compare pair those lanes first. The spine and the three vertical channels are
at most 12 um wide. The lane outline is sized so that the standard-cell area
after the scan-flop swap, before any buffering, fills 52% of the rows that are
free of macros and halos. The derivation of both outlines, the pin plan, the
power grid with its bump pads and the scan chains are given in the Cerise-RPO
floorplan document.

7.3 Power grid and IR drop
--------------------------

The 2% static drop limit is shared as 0.4% for a lane and 1.6% for the top,
because the drops of the two levels add. Each bump is given to sign-off as its
16 um pad, with feed points on the M9 straps under the pad, because a single
point for each bump reads about twice the drop.

7.4 Technology set-up
---------------------

The cell lists, the per-layer R and C used before routing and the setup
margins of placement, clock tree and global routing are derived in the
Cerise-RPO technology and synthesis document.
