.. ============================================================================
.. integration.rst : notes for integrating Cerise-RPO into the SoC
.. ============================================================================

==============================
Cerise-RPO integration notes
==============================

1 Design
========

Cerise-RPO sits beside the read channel's main detector. The front end loads
a failed sector over the sample port, firmware configures and starts a search
over APB, and the winner returns on the result port. The block is a hard
macro of about 442 x 222 um with its own M8 and M9 supply mesh. The ports,
registers and protocols are given in the Cerise-RPO interface document.

2 Clocks and resets
===================

The block takes two clocks, asynchronous to each other, and a reset for each.
They are listed below.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Frequency
     - Notes
   * - clk
     - 850 MHz
     - core, lanes, sample and result ports; pin at the centre of the south edge
   * - pclk
     - 200 MHz
     - APB; pin on the west edge
   * - rst_n
     - at least 32 clk
     - active low, synchronized inside; resets the core alone
   * - presetn
     - at least 8 pclk
     - active low, synchronized inside; resets the APB side alone. ``presetn`` also resets the APB bridge, so no transfer is held through it.

Either reset can be applied alone at any time. What each does is given in the
Cerise-RPO specification, section 6.2, and at the ports in the interface
document, section 8. In test mode both synchronizers are bypassed.

3 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers. The
sample and result ports take 530 ps of input delay and 590 ps of output delay
at 850 MHz, and APB takes 2.0 ns each way at 200 MHz. Every input is timed
with a BUFx4_ASAP7_75t_L driver and every output with 10 fF. In shift mode
every port takes 30% of the 10 ns period, and ``scan_en`` takes it on both
clocks. The crossings between clk and
pclk are bounded to 1.176 ns inside the block.

4 Pins
======

The south edge carries, from west to east, the sample port, ``clk`` and
``rst_n``, and the result port, each in the bit order of its neighbour's
interface (``flow/pins/cerise_rpo_south.pins``). APB is on the west edge and
the scan and test pins on the east edge. There are 35 scan chains: chains 0 to
31 run through the lanes (lane n, chain c is chain 4n + c), 32 and 33 are the
top's clk chains and 34 its pclk chain. The scan flops have only an
inverting output, so a chain inverts once for each of its flops. The chain
lengths are in the scan-chain reports under ``runs/reports``.

5 Power
=======

The block's supply is fed from VDD and VSS bumps on a 50 um pitch for each
rail, with the bump columns over the four sample-bank strips. M8 and M9 carry
only power. The static drop budget inside the block is 2% of the supply, 0.4%
in a lane and 1.6% at the top.

6 Hand-off views
================

The Makefile builds the LEF and the Liberty views at SS, TT and FF of the lane
and of the block, one corner per session. ``make LEVEL=cerise_rpo handoff``
collects the block's GDS, LEF, Liberty views, netlist, SPEF and SDC from the
finished top, after rerunning any stage whose inputs have changed. The views
come from the latest finished top layout, which the README's status names with
its sign-off. The top is not signed off.
