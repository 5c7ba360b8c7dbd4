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

A second review of the clock tree worked through the change that clocks the four bank column gates from
the trunk buffers in the bank channels, holds the trunk's end and the unit gates in place for the tree
builder, splits slow leaves and pads the groups afterwards. Its figures come from the clock tree stage at
commit a084dbd, with clock arrival taken as sign-off takes it (midway between early and late, 5% OCV) and
placement parasitics, and from the global route stage of the same run where a row says so. The run
before the change is cts-3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The leaf split hangs each group of sinks on a new buffer below the old leaf driver, so those
       registers gain a stage that the balancing of group means does not see. All 38 registers on split
       leaves are port registers, mostly the store queue's head bank, row and second entry registers.
       ``u_lm.store_head_bank[1]_reg`` is clocked 45.4 ps after the mean at SS (501.0 against 455.6 ps)
       and 33.0 ps after it at FF. At global route it is 51.1 ps late at SS, where sign-off allows 54.6 ps
       at 1.092 ns. In cts-3 the same registers were within 1.4 ps of the mean. The own clock tree report
       gives -30.6 to +52.1 ps against the plan's 30 ps. The 915 MHz ECO may resize that leaf buffer but
       cannot take the stage out.
     - medium
     - The split buffers are to take the input of the leaf driver that they replace, so that every
       register keeps its depth in the tree, and balancing runs after the split. Done at 622e63c: the
       old driver and its net are removed. That alone left ``rst_entry_n_reg`` 82.5 ps early, because the
       tree builder had hung it on the ungated root's level-1 net, so a split buffer whose registers come
       more than half a pad before their group's mean now gets pads ahead of it (3 pads there, 1 on
       three others). From route-3's placement (cts-8 and grt-8), ``u_lm.store_head_bank[1]_reg`` is
       clocked within 21.2 ps of the port registers' mean at global route.
     - own clock tree report, sign-off port skew at both clocks
   * - R19
     - Balancing does not bring the groups within about 25 ps of each other, as the plan says. After the
       second round the group means lay from 451.6 to 504.3 ps (the stage's late SS arrival, from its
       log). Columns 2 and 3 were about 9.7 pads short of the 483.9 ps target. The first round rounds
       that up to 10, although its comment says it rounds down, and it sizes them at 25 ps, while a
       chain of lightly loaded pads gives 26.4 to 26.9 ps each. In the saved database the two columns
       stand 20.4 and 23.8 ps past the target, and the second round can only add pads. The
       ``u_drf.u_read0`` gate was left 32.3 ps short with one pad, so its 122 ``dp_desc0_data`` output
       registers are clocked 34.6 to 37.6 ps before the mean at SS. At SS 185 port registers lie more than
       30 ps from the mean, against 16 in cts-3.
     - medium
     - Pads are to be counted from the measured delay of a pad in a chain, a round may remove a pad from
       a group past the target, a last round runs after the SRAM clock buffers, and the stage stops when
       the group means lie more than 25 ps apart. Done at 622e63c, except the stop: balancing now runs
       after the SRAM clock buffers, counts pads to the nearest whole number from the delay measured in the
       round before (23.3, 22.9, 27.0 and 25.8 ps in cts-8), gives pads back where a group passed the
       target, and ends when no group is more than half a pad from it. In cts-8 that took four rounds and
       left the group means 471.1 to 496.2 ps, 25.1 ps apart, so a stop at 25 ps would have failed the
       stage by 0.1 ps; the stage reports the spread instead. The port registers lie -17.8 to +21.2 ps
       from their mean at global route (grt-8), against -30.6 to +52.1 ps in grt-7. On the routed database of the clean run (route-4, signoff-7) they lie -33.8 to +28.7 ps from it, and sign-off's port skew is 41.1 ps (48.7 on route-3); the spread stayed open until R24.
     - balancing lines of the clock tree stage's log, own clock tree report
   * - R20
     - Hold into the bank column registers now fails first at SS. After hold repair (7,144 buffers) and
       legalization, ``int_rdata[64]_reg`` to ``u_lm.column[2].u_column.internal_tag[2]_reg/SI`` misses
       by 4.3 ps at SS and passes by 2.1 ps at FF (cts-3: +19.3 and +9.7 ps at the worst endpoints). A
       column gate's clock leaves the trunk at the channel buffer and runs through ten pads, whose delay
       at FF is 0.58 of that at SS, while the east groups' clock runs over long wires from the trunk's end
       (0.68 from the activity root to a gate). The balance made at SS leaves column 3's registers 36.1 ps
       after the return registers at SS but only 1.7 ps after them at FF. The common path with the east
       ends at the channel buffer, which removes 12.8 ps of pessimism against 18.1 ps within the activity
       root.
     - low
     - None needed in the tree. The global route stage's hold repair at both corners closes it (+25.5 ps
       at SS, +14.1 ps at FF), and every later repair keeps hold at SS.
     - hold at both corners in the global route stage, sign-off hold at SS
   * - R21
     - Release 1.0 carries 7,958 hold buffers, 15.3% of its placed cells, and 5,395 of them sit on shift
       paths. The chains were stitched by position after global placement, so of 8,437 neighbouring pairs
       3,447 crossed between gates or roots and carried 4,864 buffers, while the 2,369 pairs on one leaf
       carried 11. The tree stage repaired every class with the 15 ps margin that only paths between
       groups need.
     - medium
     - The chains are stitched again in clock order after the tree (plan, Scan), and hold margins are
       given by path class from the estimate's measured error (plan, Hold repair). In cts-9 the tree
       stage needed 2,032 buffers instead of 7,116 with the old margin.
     - ``scan:`` lines of the clock tree stage, ``make hold-census``, own scan shift check
   * - R22
     - With the chains in order, the buffers left are on functional paths. With its hold buffers taken out
       again, cts-10 has 323 endpoints from input ports that miss hold, 163 of them by more than 40 ps (``fab_chan_ready[12]`` to
       ``u_thr.chan_ready[12]_reg`` by 92.7 ps at SS). The port's reference clock path takes the early
       derate and the capture clock the late one, with no common path credited, which is about 45 ps at
       SS. The SRAM inputs add 197 endpoints and the paths across groups 122.
     - low
     - Hold repair takes the kit's HB4xp67 delay cell in a first pass, which does the work of two or three
       BUFx2 (plan, Hold repair). The tree stage then needed 1,103 cells instead of 2,026 (cts-11).
     - hold at both corners in the flow's stages and at sign-off, ``make hold-census``
   * - R23
     - The delay cell's delay at SS is more than hold repair's setup guard allows for. In grt-11 the global
       route stage's hold repair took setup at 1.092 ns from +20.2 to -11.9 ps on the store data registers
       of bank 0 (``dp_st_valid`` to ``u_lm.bank[0].u_bank.wdata[29]_reg``, with ``hold9587`` at 109 ps).
     - medium
     - The delay cell pass keeps 100 ps more setup margin, and a second pass with BUFx2 mends whatever it
       leaves. grt-12 kept +20.1 ps at 1.092 ns and +56.5 ps at 1.136 ns.
     - setup lines of the global route stage, sign-off setup at both clocks

Cases that held in this review, on the same database: the column gates' enables still meet their gating
checks at 1.092 ns (setup 245.3 to 400.9 ps at SS, hold 134.7 to 190.1 ps at FF), because the ten pads
put the gates' clock pins at 318 to 354 ps at SS, no earlier than the 322 to 389 ps of cts-3; setup between
the column registers and the rest of the block keeps at least 251.5 ps at SS; the SRAM inputs keep 14.6 ps
of hold at FF and 52.2 ps at SS beyond the derated 55 ps and the 8 ps uncertainty, and 54.7 ps of setup; the
ungated pads, now 123 with the column chains, draw 0.307 mW at TT and 1.136 ns against 0.336 mW for the 135
of cts-3 (estimate), so idle power does not rise; and all 46 clock gates take their test enable from
``scan_en``.

Release 1.3's layout was worked through again after its release run (clean-9) failed the own clock tree
report, with each late register's clock path traced in its routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The registers on port paths lie -31.3 to +50.1 ps from their mean at SS on route-8, against the
       plan's 30 ps. The late ones are bank 0's write data and the store row registers, behind the first
       store gate. The tree builder gave that gate's registers, spread over 122 x 92 um, four leaves of 9
       to 12 pins whose slew broke the limit (70 to 140 ps at SS); the leaf split put each part behind a
       buffer of its own, and all 11 of them hang on the gate's level-1 net. Routed, the net's farthest
       load sees 135 ps of slew and its input comes 39 ps after the driver's output, and the split buffer
       there takes another 49 ps with that slew. Five more nets inside groups broke the limit the same way
       on the tree stage's estimate: the second store gate's, the return gate's, two bank gates' and the
       ungated root's level-1 net. Nothing bounded slew inside a group's tree, and the balancing moves
       only group means.
     - medium
     - Each net inside a group, other than the group's first net, whose clock inputs see more than 55 ps
       at SS is split like a leaf, over twice the cluster diameter (plan, Clocking). At d0b30b3, on the
       same placement, it split six nets with 19 buffers. In release run clean-11 the registers on port
       paths lie -22.0 to +16.1 ps from their mean on the 880 MHz database and -22.2 to +16.2 ps on the
       915 MHz one.
     - ``clock:`` line of the registers on port paths in the tree and global route stages, own clock
       tree report, sign-off port skew
