=============
Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each fault found is listed with its failing case, the fix now in
the plan and the interface, and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An FP32 write at 0x100, length 2, stride 4, taken to end at 0x104, missed a read at 0x106. Two streams
       writing different bytes of one 64-bit word both store the whole word, so the later one undoes the
       other. A range from 0x7FC0 past 32 KB wrapped to 0x0038 and escaped the check, and so did length 0.
     - high
     - The end address is the last byte touched. The check compares 64-bit word indices. Length 0 or an end
       past 32 KB is a descriptor error, which is not issued and stops its thread with the fault in its status.
     - bench run ``test=hazard``, Murphi message model
   * - R2
     - With one shared pre-decoded queue, thread 1's third descriptor waits behind its first, whose fabric
       data comes from another tile's thread that is stuck behind that tile's own blocked head. Both tiles
       hang. A register file full of receive streams deadlocks the same way.
     - high
     - One pre-decoded slot for each thread, issue order kept only within a thread, and a picker that
       rotates over threads. One register file entry is guaranteed to every thread that holds none.
     - Murphi message model (deadlock, 2 threads, 3 entries), bench run ``test=blocking``
   * - R3
     - A load to an idle column is in its port queue in cycle 1, but a registered gate enable opens the
       gate only for the edge at the end of cycle 2, so the bank misses its sample and returns stale data,
       and a store is lost.
     - high
     - Column gates are activity gates. The enable is decoded in the same cycle from the registered port
       queues and internal stage, plus a bank read in flight so that the column register gets its edge.
     - bench run ``test=memory`` (isolated load and store to each column after idle at 4-cycle latency),
       gating slack in sign-off timing
   * - R4
     - With a registered entry enable, entry 3 takes descriptor A one cycle after issue, so B, which overlaps
       A, is checked against the old entry and issues.
     - high
     - The entry gate's enable comes from the same cycle's issue decision. Valid bits stay ungated so that
       retire can clear them.
     - bench run ``test=hazard`` (dependent descriptors on consecutive cycles), the loop's gating path in
       the placed timing report
   * - R5
     - Load 0 and the store hit bank 5 in cycle 0. Ready for cycle 1 was already high, so a new group is
       taken with nowhere to hold it, and the old store is overwritten or overtaken. A later conflict-free
       load then returned in cycle 7, past the 5-cycle rule.
     - medium
     - A two-entry request queue for each port. Each port issues its oldest request when its bank is free,
       same-bank requests go in arrival order, and loads go before the same cycle's store.
     - bench runs ``test=memory`` and ``test=workload``
   * - R6
     - The output register loads thread 2's next sequential bundle at the same edge that registers the
       redirect, so decode sees an old-path bundle in the next cycle.
     - medium
     - The redirect's valid and thread go from the pins to the output register's load and kill it, within
       the 55% input budget. Decode drops the bundle presented in the redirect cycle itself.
     - bench run ``test=redirect``, placed timing of the kill path
   * - R7
     - The last credits for a status reply come back after the configuration gate has closed, and the
       counter is not clocked, so replies eventually hang.
     - high
     - The fabric link state (ingress stage, both credit counters, the credit output register) is never gated.
     - bench run ``test=idle``
   * - R8
     - Units leave reset two cycles after ``rst_n``, so credits that the router returns at once are lost, and
       a reset of the block alone leaves the router holding stale credits.
     - medium
     - Each credit counter resets to the other side's buffer depth. The output ``fab_link_rst_n`` resets the
       router's end of the link with the block. Loads in flight at reset are dropped, as the interface states.
     - bench run ``test=reset``
   * - R9
     - The 18 SRAMs leak 2.3 mW by their Liberty and have no power-down, while 15% of an estimated 14 mW of
       full-load cell power is 2.1 mW.
     - medium
     - The requirement's reference is standard-cell power, so the idle figure counts standard cells on both
       sides. SRAM clocks are gated in idle, and macro power is reported beside the figure.
     - own idle power script at 1.136 and 1.092 ns
   * - R10
     - Sign-off adds the given 1.5 and 2.5 mW to each macro's own Liberty power, about 74 mW of macros at full
       load, roughly 2.2 W/mm2 for the block.
     - medium
     - The block is one level, so the whole 2% belongs to it. The grid is sized for about 4 mW per bank and
       fed over the M9 block pins.
     - sign-off ``ir`` check, with the figure recorded in the runs

The plan was reviewed again after the first idle power measurement, since its fix adds clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - On the clock tree database, idle standard-cell power was 4.62 mW against 20.57 mW at full load,
       22.5%. The bench drove random addresses, data and read indices with valid low, which reopened the
       read ports' gates and toggled input logic (1.9 mW), and 954 flops (store queue payload, ingress
       words, hazard table) stayed on the ungated clock with their part of the tree (2.7 mW).
     - high
     - The idle definition states that the neighbours are quiet and hold their buses. Activity gates cover
       the port queue payloads, the internal read slots, the ingress words, the register file tables and
       the thread events, leaving 230 ungated flops. R7 still holds, since the link's pointers, credit
       counters and credit output stay ungated. The study on a clock tree database gave 5.4% at both
       clocks (estimate).
     - own idle power script, bench run ``test=idle`` (credits during idle), gating checks in sign-off timing

Cases that held in the review: 54% utilization gives a 218 x 182 um core that holds the bank columns,
channels and top strip; the 645 east-edge pins fit about 182 um; the SRAM read stage is about 420 ps and
the cross-column return about 400 ps at SS; SRAM input hold is met with the planned delay cells.
