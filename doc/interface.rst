.. ============================================================================
.. interface.rst : Cerise-RPO ports, registers and protocols
.. ============================================================================

=====================
Cerise-RPO interface
=====================

1 Overview
==========

Cerise-RPO is seen through four groups of ports: the sample port, which loads
a sector, the APB port, which configures and starts a search, the result port,
which returns the winner, and the test ports. Every figure that a testbench
needs is given once, in the section of its port. The arithmetic and the search
are given in the Cerise-RPO specification (sections 3 and 4).

2 Top-level ports
=================

The top-level ports of ``cerise_rpo`` are listed below. Port budgets count from
the mean clock arrival at the registers.

.. table:: Top-level ports

   =======================  ===  =====  ======  =====================================
   Port                     Dir  Clock  Edge    Function
   =======================  ===  =====  ======  =====================================
   clk                      in          south   core clock, 850 MHz
   rst_n                    in   clk    south   core reset, active low
   pclk                     in          west    APB clock, 200 MHz
   presetn                  in   pclk   west    APB reset, active low
   smp_data[47:0]           in   clk    south   eight samples, sample k in [6k+5:6k]
   smp_valid                in   clk    south   beat valid
   smp_last                 in   clk    south   last beat of a load
   smp_ready                out  clk    south   beat accepted at this edge if valid
   res_data[127:0]          out  clk    south   result word
   res_valid                out  clk    south   result valid
   res_ready                in   clk    south   result taken at this edge if valid
   apb_addr[11:0]           in   pclk   west    byte address, bits [1:0] ignored
   apb_sel                  in   pclk   west    select
   apb_enable               in   pclk   west    access phase
   apb_write                in   pclk   west    write
   apb_wdata[31:0]          in   pclk   west    write data
   apb_rdata[31:0]          out  pclk   west    read data
   apb_ready                out  pclk   west    transfer complete
   apb_slverr               out  pclk   west    transfer refused
   scan_en                  in          east    scan shift enable
   test_mode                in          east    test mode, bypasses reset synchronizers
   scan_in[34:0]            in          east    scan chain inputs
   scan_out[34:0]           out         east    scan chain outputs
   =======================  ===  =====  ======  =====================================

Chains 0 to 31 are the lanes' (lane n, chain c is chain 4n + c), chains 32 and
33 are the top's clk chains and chain 34 is its pclk chain. In ``func`` mode
``scan_en`` and ``test_mode`` are 0.

3 APB port
==========

3.1 Protocol
------------

The port is APB3 with PREADY and PSLVERR. A transfer has a setup phase
(``apb_sel`` = 1, ``apb_enable`` = 0) and an access phase (both 1) that lasts until
``apb_ready`` is 1. ``apb_ready`` is 1 for exactly one pclk cycle at the end of
each access phase and 0 at all other times. ``apb_rdata`` carries read data in
that cycle and is zero otherwise, and ``apb_slverr`` is valid in that cycle and
zero otherwise. While the APB side is in reset ``apb_ready`` stays 0.

A register held on the APB side answers with one wait state. An access that
needs the core waits for the core's answer through the request handshake, and
its access phase lasts at most 16 pclk cycles, the ready cycle included. While
the APB side sees the core in reset, such an access is answered with one wait
state and gets PSLVERR, except a STATUS read, which returns CORE_RESET = 1
without error.

3.2 Register map
----------------

The registers are listed below. Unused bits read as zero and are ignored on
write. A read of an unmapped address returns zero with PSLVERR, and a write to
an unmapped address or to STATUS gets PSLVERR and has no effect.

.. table:: Registers

   ======  ===========  ======  ======  =====================================
   Offset  Name         Access  Core    Content
   ======  ===========  ======  ======  =====================================
   0x000   CTRL         W       write   [0] START, reads as zero
   0x004   STATUS       R       yes     core state, see below
   0x008   WINDOW       RW      write   [10:0] first word of the window
   0x00C   CENTRE       RW      write   [25:0] start point
   0x010   STEP         RW      write   [25:0] initial steps
   0x014   SEARCH       RW      write   [7:0] PASSES, [11:8] WEIGHT,
                                        [12] NOSTOP, [23:16] THRESHOLD
   0x020   TSET_DATA0   RW      no      staged target-set bits [31:0]
   ...     ...          RW      no      TSET_DATAk holds bits [32k+31:32k]
   0x03C   TSET_DATA7   RW      no      staged target-set bits [255:224]
   0x040   TSET_COMMIT  W       write   [5:0] target-set index, reads as zero
   ======  ===========  ======  ======  =====================================

WINDOW, CENTRE, STEP, SEARCH and the TSET_DATA registers have no reset. Their
contents are undefined after power-up and survive ``presetn``. A write to WINDOW,
CENTRE, STEP or SEARCH asks the core first and changes the register only if the
core accepts. Reads of them answer from the APB side.

NOSTOP = 1 disables the convergence stop, so the search runs to the pass
limit. PASSES = 0 is taken as 1.

STATUS is read from the core. Its fields are listed below.

.. table:: STATUS fields

   =======  ==========  ====================================================
   Bits     Name        Meaning
   =======  ==========  ====================================================
   [0]      SEARCH      a search is running
   [1]      LOAD        a load is open
   [2]      RESULT      a result waits on the result port
   [3]      CORE_RESET  the APB side sees the core in reset (all other
                        fields are then zero)
   [15:8]   PASSES      passes completed in the running or the last search,
                        0 after a core reset
   =======  ==========  ====================================================

3.3 Core commands
-----------------

Out of reset, the core accepts or refuses each access that needs it, and a
refused access ends with PSLVERR and has no effect. The rules are listed below.

.. list-table:: Core command rules
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Accepted when
   * - CTRL write, START = 1
     - no search, no result waiting and no load open
   * - CTRL write, START = 0
     - always (no effect)
   * - WINDOW, CENTRE, STEP or SEARCH write
     - no search and no result waiting
   * - TSET_COMMIT write
     - no search and no result waiting
   * - STATUS read
     - always

On START the core first drops ``smp_ready`` and waits one cycle, so that a beat
accepted in the same cycle as the request is seen. It then decides. On accept
it copies the configuration and starts the search, and ``smp_ready`` stays low
until the result is taken. On refusal ``smp_ready`` returns to its former value
one cycle after it dropped.

On TSET_COMMIT the core sends the staged 256 bits to every lane's target-set
SRAM at the given index before it answers, so a following access always sees
the new set.

4 Sample port
=============

A beat is accepted at a rising edge of clk at which ``smp_valid`` and
``smp_ready`` are both 1. ``smp_ready`` is a register output. It is 0 while the
core is in reset, from START until the result has been taken, and during the
START decision. It is 1 otherwise.

A load begins with the first beat accepted after a reset or after a beat with
``smp_last`` = 1. Its samples are packed in order, 21 to a word, into words 0,
1, 2 and so on, which are written into the banks (word w to bank ``w[10:8]`` at
address ``w[7:0]``). Word addresses past 2,047 wrap to 0. The beat with
``smp_last`` = 1 ends the load. The word that holds its last sample is padded
with zero samples and written, and the load is closed at most 2 clk cycles
after its last beat. That word may then still be on the lanes' bus, which
delivers it to its bank ahead of any read of a later search. STATUS.LOAD is 1
while a load is open.

5 Result port
=============

The result port is a valid/ready port. When the search ends the core sets
``res_valid`` with the result word, and holds both until a rising edge at which
``res_ready`` is 1. ``res_data`` is zero while ``res_valid`` is 0. The result
word is listed below.

.. table:: Result word

   =========  =============================================================
   Bits       Content
   =========  =============================================================
   [31:0]     score of the winner
   [63:32]    squared error of the winner
   [76:64]    low-reliability count of the winner
   [79:77]    zero
   [105:80]   winner point
   [111:106]  zero
   [119:112]  passes run
   [120]      1 if the search converged, also in a pass that reached the pass
              limit, and 0 if it stopped at the pass limit without converging
   [127:121]  zero
   =========  =============================================================

6 Lane ports
============

6.1 Ports
---------

Every lane port is on clk and is registered inside the lane, and the top
registers the other end, so each crossing of the boundary has a full cycle.
The ports of ``rpo_lane`` are listed below.

.. table:: Lane ports

   ======================  ===  ==============================================
   Port                    Dir  Function
   ======================  ===  ==============================================
   clk                     in   core clock
   rst_n                   in   synchronous reset, active low, at least 4
                                cycles, registered inside the lane, so the
                                lane samples no input at the first edge after
                                ``rst_n`` rises
   bus_word[127:0]         in   beat data
   bus_kind[1:0]           in   beat kind, see below
   bus_addr[7:0]           in   beat address
   bus_valid               in   beat valid
   bank_select             in   this lane's bank is the one that the beat
                                addresses (READ and WRITE beats)
   bank_rdata[127:0]       out  read word, zero when no read returns
   bank_rvalid             out  read word valid
   pt_centre[25:0]         in   centre point
   pt_step[25:0]           in   steps
   pt_first                in   first pass of a search
   pt_load                 in   form the lane's point and load its target set
   pt_index[2:0]           in   the lane's number, tied at the top
   pass_start              in   start a pass
   pass_search             in   a search is running
   pass_threshold[7:0]     in   low-reliability threshold
   score_sqerr[31:0]       out  squared error of the pass
   score_lowrel[12:0]      out  low-reliability count of the pass
   score_valid             out  score valid, one cycle
   scan_en                 in   scan shift enable
   test_mode               in   test mode
   scan_in[3:0]            in   scan chain inputs
   scan_out[3:0]           out  scan chain outputs
   ======================  ===  ==============================================

6.2 Bus beats
-------------

Out of reset, a beat is sampled at a rising edge at which ``bus_valid`` is 1.
The beat kinds are listed below.

.. table:: Bus beat kinds

   =========  ======  =====================================================
   bus_kind   Name    Effect
   =========  ======  =====================================================
   0          REPLAY  ``bus_word`` is the next word of the window
   1          WRITE   with ``bank_select``, write ``bus_word`` at ``bus_addr``
   2          READ    with ``bank_select``, read the word at ``bus_addr``
   3          TSET    ``bus_addr[7]`` = 0 stages ``bus_word`` as the low half,
                      ``bus_addr[7]`` = 1 writes {``bus_word``, staged half}
                      into target set ``bus_addr[5:0]``
   =========  ======  =====================================================

A READ beat sampled at edge E returns the word at ``bank_rdata`` with
``bank_rvalid`` = 1 in the cycle after edge E + 2, so the top samples it at edge
E + 3. Beats act on the bank in the order in which they are sampled. The top
never sends a READ and a WRITE in the same cycle. A READ in flight when
``rst_n`` falls may or may not return.

6.3 Pass protocol
-----------------

Edge P below is the rising edge at which the lane samples ``pass_start`` = 1.

* While ``pass_search`` is 0 the unpack buffer is held empty and REPLAY beats
  are dropped.
* Words 0 and 1 of the window must be sampled before edge P while
  ``pass_search`` is 1.
* Word i, for i = 2 to 195, must be sampled at an edge from
  P + 21(i-1) + 3 to P + 21(i-1) + 18.
* Sample s of the window enters the gain stage at edge P + 2 + s, so the last
  one enters at edge P + 4097. The rest of word 195 is then discarded, and
  REPLAY beats sampled from edge P + 4097 on are words 0 and 1 of the next
  pass.
* ``pt_load`` must be sampled no earlier than edge P + 4110 of the previous
  pass, and ``pass_start`` no earlier than 4 edges after ``pt_load``.
* ``score_valid`` is 1 for exactly one cycle, the cycle after edge P + 4133,
  with ``score_sqerr`` and ``score_lowrel``, so the top samples the score at
  edge P + 4134. Both are zero while ``score_valid`` is 0.
* While ``pass_search`` is 1 no TSET beat is sent and ``pt_index`` is constant,
  and ``pass_search`` falls only after the search's last ``score_valid`` or in
  reset.

The lane forms its point at ``pt_load`` from ``pt_centre``, ``pt_step``, ``pt_first``
and ``pt_index`` (Cerise-RPO specification, section 4.1), and reads the target
set that the point selects.

7 Where requests meet
=====================

The outcome wherever two requests can meet on one resource is listed below.

.. list-table:: Outcomes of meeting requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while a load is open
     - PSLVERR, and the load goes on
   * - START and a first beat in the same cycle, or while ``smp_ready`` closes
     - the beat is accepted and opens the load, and START gets PSLVERR
   * - START while a search runs or a result waits
     - PSLVERR
   * - configuration write or TSET_COMMIT from START until the result is taken
     - PSLVERR, and nothing changes
   * - TSET_COMMIT during a load
     - both complete; bank writes go first on the lanes' bus and the target-set beats take the free cycles, so their order is free
   * - target-set write against the target-set reads at pass start
     - cannot meet, because TSET_COMMIT is refused during a search
   * - STATUS read at any time
     - the core's state when it answered
   * - result not taken (``res_ready`` = 0)
     - ``res_valid`` and ``res_data`` are held, ``smp_ready`` stays 0, and START, configuration writes and TSET_COMMIT get PSLVERR until it is taken

8 Resets
========

Each reset's effect is given in the Cerise-RPO specification (section 6.2). At
the ports it appears as listed below.

.. list-table:: Reset outcomes at the ports
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_n`` during a load
     - the load is abandoned, and the next beat after the reset opens a new load at word 0
   * - ``rst_n`` during a search
     - no result is sent, and STATUS reads idle
   * - ``rst_n`` while a result waits
     - the result is dropped and ``res_valid`` falls
   * - ``rst_n`` during an access that needs the core
     - answered as section 3.1 gives for a core in reset. A TSET_COMMIT may or may not have been written, and every other command has no lasting effect.
   * - access that needs the core, from ``rst_n`` low until the APB side sees the core leave reset
     - answered as section 3.1 gives while the APB side sees the core in reset, which ends at most 4 pclk cycles after the core leaves reset
   * - first beat after ``rst_n`` ends
     - ``smp_ready`` rises when the core leaves reset, and the beat waits until then
   * - ``presetn`` during an access
     - the transfer is abandoned. ``presetn`` also resets the APB bridge, so no transfer is held through it. A START or TSET_COMMIT that the core had already seen takes effect, and a register write may or may not.
   * - ``presetn`` during a search
     - the search goes on and its result is sent
   * - first access after ``presetn`` ends
     - it waits (``apb_ready`` = 0) until the APB side leaves reset, and is then answered
