.. ============================================================================
.. 03_top_bench.rst : first top testbench runs and the driver fix
.. ============================================================================

=====================================
Top testbench: first runs
=====================================

The first runs of the top testbench failed all nine plusargs. Loads landed
one beat off, or never closed, and each failure pointed at the sample port::

   ERROR t=11736.480 ns res_data mismatch: expected score 59358 sqerr 59326
         lowrel 2 ... got score 59099 sqerr 59099 lowrel 0
   ERROR t=2849.120 ns setup load: STATUS.LOAD still set after the last beat

A trace of the front end showed ``smp_valid`` and ``smp_ready`` both 1 at a
falling edge while their AND, the enable of the beat register's clock gate,
was still 0. The gate's latch therefore closed on a stale enable and the beat
was taken a cycle late. The testbench drives the sample port and the resets
from the methods of a class, and the simulator (Verilator 5.046 with
``--timing``) did not re-evaluate the design's combinational logic on those
writes. Registers that read the inputs directly were unaffected, which is why
the lane testbench and the APB driver, both outside the class, passed. A
ten-line reproduction without the design behaved the same way.

The testbench now routes every input that the class drives through a module
process that copies it to the pin 1 ps after the class writes it (commit
882a690). The RTL was not changed. The runs then gave::

   FIGURE window_cycles 4145
   FIGURE turnaround_cycles 50
   BENCH PASS                   (all nine runs)

Under ``signoff run signoff/cerise_rpo.toml --only lock,design,bench,coverage``
the bench passed 13 of 13 items and coverage 3 of 3.
