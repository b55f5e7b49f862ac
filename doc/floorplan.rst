.. ============================================================================
.. floorplan.rst : Cerise-RPO floorplan, power grid and scan
.. ============================================================================

====================================
Cerise-RPO floorplan and power grid
====================================

1 Design
========

Cerise-RPO is built as eight copies of the hardened lane ``rpo_lane`` and the
top level ``cerise_rpo`` around them. The lane is floorplanned, placed and
abstracted first. The top places the eight lane views in two rows of four
around a horizontal spine, and its own logic fills the spine, the channels
between lane columns and a margin along the die edge. The stage scripts are
the same at both levels, and each level's numbers are in its settings file.

2 Lane outline
==============

The outline is sized for a starting utilization of 52%, counted as the
standard-cell area after the scan-flop swap and before any buffering, over the
rows that remain once the macros and their halos have cut them. The derivation
is listed below, for the flow's synthesis of the lane with twelve equalizer
taps. It is repeated by the same steps after any synthesis that moves the
area, and the floorplan stage reports the result.

.. table:: Lane outline

   ==============================================  ============  ==========
   Quantity                                        Value         Unit
   ==============================================  ============  ==========
   Standard-cell area from synthesis               3,042.2       um2
   Flops swapped (DFFHQNx1 to SDFHx1)              4,102
   Area added by the swap (0.0729 um2 each)        299.0         um2
   Cell area after the swap                        3,341.2       um2
   Free rows needed at 52%                         6,425.4       um2
   Rows lost to the SRAMs and their halos          3,171.0       um2
   Core area needed                                9,596.4       um2
   Core chosen (1,808 sites by 364 rows)           97.632 x 98.280 um
   Die (core and 0.432 / 0.54 um margins)          98.496 x 99.360 um
   Starting utilization reached                    52.0          %
   ==============================================  ============  ==========

The die width is a multiple of the 48 nm M5 pitch and the height a multiple of
two rows, so that the lane's pins stay on the top's tracks in either
orientation.

3 Lane floorplan
================

3.1 Macros
----------

The sample bank stands along the west edge and the target-set SRAM in the
south-east corner, as listed below. R180 turns the bank's M4 pins to the east
and puts its read and write data (``rd_out``, ``wd_in``) above its address and
control pins, towards the spine. Both origins sit on multiples of 48 nm in y,
which puts every SRAM pin on an M4 track.

.. table:: Lane macros

   ===============  ================  =================  ===========  ===========
   Instance         Master            Origin (um)        Orientation  Pins face
   ===============  ================  =================  ===========  ===========
   u_bank.u_ram     fakeram_256x128   (0.432, 0.552)     R180         east
   u_target.u_ram   fakeram7_64x256   (64.814, 0.576)    R0           west
   ===============  ================  =================  ===========  ===========

Every macro has a halo of 1.08 um, inside which no row is left. In front of
each SRAM's pin edge a soft placement blockage 4 um wide keeps the placer out
and still takes the buffers of timing repair. Each SRAM input needs about five
hold buffers (BUFx2, 0.073 um2), so the bank's 139 inputs need 51 um2 and the
target-set SRAM's 265 inputs 97 um2, of the 336 and 187 um2 kept. Unpack, control and score are placed
by their connections towards the pins at the north edge, and the equalizer,
branch metrics and detector fill the middle.

3.2 Pins
--------

All 394 signal pins are on the north edge on M5, spread evenly from x = 1.0 to
97.5 um on the nearest track. The order follows the data flow from west to
east, as listed below, with the bits of each bus ascending.

.. table:: Lane pin order, west to east

   =====  ==============================================================
   Group  Ports
   =====  ==============================================================
   1      bank_rdata, bank_rvalid
   2      bus_word, bus_addr, bus_kind, bus_valid, bank_select
   3      clk, rst_n
   4      pt_centre, pt_step, pt_first, pt_load, pt_index
   5      pass_start, pass_search, pass_threshold
   6      score_sqerr, score_lowrel, score_valid
   7      scan_en, test_mode, scan_in, scan_out
   =====  ==============================================================

The lane routes on M2 to M5. Its abstract covers M1 to M5 over the whole
outline and nothing above, so M6 over the lane rows stays free for the
spine.

3.3 Power grid
--------------

The lane grid is listed below. The M5 straps are the lane's supply pins, and
they stop at the core edge, clear of the signal pins. At a pitch of 10.8 um
the rails east of the last strap dropped 0.75% in sign-off's static analysis
(run 09), against the lane's share of 0.4%, so the pitch is 5.4 um and the
last strap stands 3.8 um from the east core edge.

.. table:: Lane power grid

   =====  ===========  ===========  =========  ===========================
   Layer  Width (um)   Pitch (um)   Nets       Connects to
   =====  ===========  ===========  =========  ===========================
   M1     0.018        0.54         VDD, VSS   M2 (cell rails)
   M2     0.018        0.54         VDD, VSS   M5
   M5     0.120        5.4          VDD, VSS   M2, SRAM M4 stripes, top M6
   =====  ===========  ===========  =========  ===========================

Taps (TAPCELL_ASAP7_75t_L) stand every 25 um in each row, which keeps every
cell within the kit's 30 um of a tap.

3.4 Scan
--------

After the floorplan every DFFHQN is rebuilt as the SDFH of the same drive in
the database, with SE on ``scan_en`` and SI left open. After global placement
the flops are shared among the four chains in strips along the north edge,
equal in count. Each chain runs south through the western half of its strip
and back north through the eastern half, so that both ends lie near
``scan_in[c]`` and ``scan_out[c]``. SDFH has only QN, so every chain inverts
at each flop. A chain never ends on the first stage of a synchronizer. A
BUFx4 stands between the last flop and each ``scan_out`` port, since every
port that switches needs a buffer.

4 Top level
===========

4.1 Outline
-----------

The die is derived from the lane outline as listed below.

.. table:: Top outline

   ============================================  ==============
   Quantity                                      Value (um)
   ============================================  ==============
   Lane outline                                  98.496 x 99.360
   Margin along the west and east edges          6.048
   Margin along the south and north edges        5.940
   Channel between lane columns                  11.952
   Spine between the lane rows                   11.880
   Die                                           441.936 x 222.480
   ============================================  ==============

Column c holds lane c below the spine in R0 and lane c+4 above it in MX, so
that every lane's pins face the spine. The columns run from west to east, so
lanes c and c+4 meet in one spine segment and columns 0-1 and 2-3 meet
beside the middle channel. Lane origins are multiples of 48 nm in x. The top
routes on M2 to M7 and crosses the lanes on M6 and M7.

4.2 Pins
--------

The top's pins are placed as listed below. The south order is the pin-order
file, written from the neighbours' interface definitions, with ``clk`` and
``rst_n`` straddling the middle of the south edge.

.. table:: Top pins

   =====  =====  ===========  ================================================
   Edge   Layer  Pitch (um)   Ports, in order
   =====  =====  ===========  ================================================
   south  M5     0.48         smp_data[0:47], smp_valid, smp_last, smp_ready,
                              clk, rst_n, res_data[0:127], res_valid,
                              res_ready
   west   M4     0.192        pclk, presetn and the APB port, about the spine
   east   M4     0.192        scan_en, test_mode, scan_in, scan_out, about
                              the spine
   =====  =====  ===========  ================================================

4.3 Power grid
--------------

The top grid is listed below. M6 straps cross the lanes' M5 straps and land
on them with vias at every crossing. Via arrays between M6 and M7 use a cut
pitch of 0.078 um and between M8 and M9 one of 0.114 um, to keep the cut
spacing of the kit's rules.

.. table:: Top power grid

   =====  ===========  ===========  =============================================
   Layer  Width (um)   Pitch (um)   Use
   =====  ===========  ===========  =============================================
   M1     0.018        0.54         rails of the top's rows
   M2     0.018        0.54         rails of the top's rows
   M5     0.120        10.8         top's rows only, cut out over the lanes
   M6     0.544        10.8         across the lanes, onto their M5 straps
   M7     0.544        10.8         onto M6
   M8     1.600        8.0          mesh
   M9     1.600        7.52         mesh, fed at the bumps
   =====  ===========  ===========  =============================================

The bumps alternate VDD and VSS in a checkerboard, as listed below. A column
stands every fifth of the 110.448 um lane pitch, so one lies on the centre of
each sample-bank strip, where the power density is highest. Each bump is
given to sign-off as its 16 um pad, with feed points every 4 um along each
M9 strap of its net that lies under the pad.

.. table:: Bumps

   ============================  ==================================
   Quantity                      Value
   ============================  ==================================
   First bump (VDD)              (14.840, 12.320) um
   Column and row pitch          22.0896 um and 25.0 um
   Pitch of one rail             44.18 um in x, 50.0 um in y
   Columns by rows               19 by 9 (86 VDD, 85 VSS)
   Pad                           16 x 16 um
   ============================  ==================================

scripts/write_power_sources.tcl reads the M9 straps of the top's grid and
writes the feed points as ``power.sources`` at the end of the top's sign-off
configuration. It stops if a pad has no strap of its net under it.

4.4 Placement density
---------------------

The top's cells cover about 12% of its free rows, but the placer draws them
together towards the lanes' pins in the spine, whose rows are 10.8 um high
(40 rows) once the lane halos are taken off. Repair after placement and at
global routing then adds about a third to their area, in the same place,
so the placer's target density must leave room for it. The figures below
are those of run 39, placed at the target of 0.40 (``place_density``),
with the densest stretch also given for run 38 at 0.60 and a scratch build
at 0.45. That stretch is the 30 um of spine at x 155 to 185 um, which
holds 324 um2 of rows.

.. table:: Top placement density

   ==================================================  ==========  ==========
   Quantity                                            Value       Unit
   ==================================================  ==========  ==========
   Free rows (the placer's count)                      17,378.6    um2
   Cell area after placement                           2,092.6     um2
   Cell area after global routing                      2,775.5     um2
   Densest stretch after global routing, target 0.60   300.5       um2 (93%)
   Densest stretch after global routing, target 0.45   265.2       um2 (82%)
   Densest stretch after global routing, target 0.40   227.2       um2 (70%)
   ==================================================  ==========  ==========

At 0.60 (run 38) the detailed router did not converge in that stretch, and
at 0.40 it reached no violation in its eighth iteration. At 0.40 the cells
fill the whole length of the spine, and some stand in the channels' ends.

4.5 Scan
--------

Chains 0 to 31 pass through the lanes as the RTL connects them. The top's own
flops form chains 32 and 33 on ``clk`` and chain 34 on ``pclk``, stitched in
strips along the east edge like the lane's.

5 Checks
========

scripts/check_floorplan.tcl holds each placed level and its settings to the
targets above: the lane's starting utilization (52% within 1 point), the
halos and pin-edge keep-outs, the pin sides, layers and order, the macro
orientations, the routing and supply layers against the specification's
limits, the top's lane array, channel widths and lane obstructions, and the
scan chains, traced from each ``scan_in`` to its ``scan_out``.
tests/cases/check_floorplan_bad.sh plants three faults in a copy of the placed
lane (the bank mirrored about y only, a pin moved to the south edge, a chain
cut) and passes only if the check rejects it.
