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

A second review of the plan worked six more cases through it. Cases that needed no change in the design
are listed too, with the test that now shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The cache holds old code, every thread waits on the fabric and new code is stored over it. An
       invalidate then arrives while the ``ic`` gate is closed, so the valid bits would get no edge and a
       woken thread would run the old code.
     - high
     - None needed. The ``ic`` and ``dpf`` enables already include any register write, and every unit gate
       is forced open during reset. A copy of the RTL without the write term fetched old code, and one
       without the reset term kept old register values.
     - bench runs ``test=redirect`` (invalidate while all threads wait) and ``test=reset`` (reset behind
       closed gates)
   * - R13
     - With ready registered, a receiver that lowers ready in cycle 10 still gets an issue or bundle in
       cycles 10 and 11. The plan promised one, so a receiver with one spare place would lose the second.
     - high
     - The interface states that two transfers can arrive while ready is low, in the cycle it falls and
       the next. The design already presents a transfer only when ready was high two cycles before.
     - bench receivers with exactly that room in runs ``test=workload`` and ``test=hazard``
   * - R14
     - With one pre-decoded slot per thread, one thread issues about one descriptor in 7 cycles (0.143
       measured), so three threads or fewer miss one every two cycles and no thread issues on consecutive
       cycles.
     - high
     - A pool of four shared slots behind the per-thread slots. A thread reads ahead into free shared
       slots in list order, and its oldest full shared slot moves into its own slot as that is taken. An
       error is reported when its descriptor reaches the own slot. One thread now reaches 0.500 and bursts
       of five.
     - bench run ``test=single`` (rate at least 0.5, back-to-back issue)
   * - R15
     - Every thread waits on the fabric with its next descriptor held in its slot by a hazard. The full
       slots kept the ``dpf`` gate open and the picker rotating, so an idle tile drew far more than an idle
       run with empty lists.
     - high
     - A slot refused for a hazard or by the reservation is blocked until an entry is released. The picker
       takes only unblocked slots and the ``dpf`` gate opens only for work. The idle run now holds blocked
       slots.
     - bench run ``test=idle``, ``tb/run_probes.sh`` (gate closed and candidate constant in idle), own idle
       power script
   * - R16
     - The register file entry gates took their enable from the issue decision, so the whole hazard loop
       ended at a clock gate against its early clock, about 200 ps shorter than a flop-to-flop stage.
     - medium
     - The entry that the next issue would take is known from registered state, and its gate opens
       whenever a candidate is checked. Only the valid bits, counts and issue outputs depend on the check,
       and a free entry reads 0. The entry gates' enables then had 539 ps of slack at placement.
     - gating checks in sign-off timing, bench run ``test=hazard``
   * - R17
     - A thread stores a new base into a descriptor that the prefetcher has already read into its slot.
       The old descriptor issues, and nothing said which one should.
     - medium
     - The interface states the programmer's rule that a list must be completely written before it is
       started and each descriptor stay unchanged until it has issued. The reference model refuses a store
       that breaks it.
     - reference model check, with ``tests/cases/list_store_bad.py`` as its failing input

Cases that held in the review: 54% utilization gives a 218 x 182 um core that holds the bank columns,
channels and top strip; the 645 east-edge pins fit about 182 um; the SRAM read stage is about 420 ps and
the cross-column return about 400 ps at SS; SRAM input hold is met with the planned delay cells.
