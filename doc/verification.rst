============
Verification
============

The block is verified at its ports by a self-checking testbench, ``ifu_tb``, written from the interface
specification without reference to the RTL's internals. A Python reference model gives the expected
results. The testbench drives every input at the falling edge of the clock and judges every output there,
so it behaves the same on the RTL and on the netlists, and it judges nothing before a reset has acted.

How the testbench works
=======================

Each run reads one script from ``tests/cases``. The scripts are written by ``model/make_cases.py``, which
builds every test step by step while ``model/ifu_ref.py`` follows the block's state, so each expected value
in a script comes from the model. A script is a list of 320-bit records: stores that fill the local memory,
configuration packets with their expected replies, descriptor records with the model's register file
entry and error code, memory request streams with the model's take cycle, return cycle and data for each
request, thread starts, redirects, and waits with time limits. Its first record gives the number of
register file entries it was written for. The testbench takes the entry count of the design from
``+entries`` (20, the size as built, when it is not given) and fails a script written for another count.

Four agents sit around the design, one for each interface. Each keeps its own scoreboard, which applies the
rules of the interface specification to what it sees, and compares with the script where the script gives
a result.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - What it drives and checks
   * - Memory ports
     - Presents requests and holds them until taken. It models the two-entry queues and the bank order rules,
       and checks ``ready`` in every cycle, the return cycle of every load (exactly t+4 without a conflict),
       the returned data against the memory image, and the model's take and return cycles in model phases.
       Stores not yet written when a reset acts make their word unknown.
   * - Decode
     - Drives ``dec_ready``, redirects and channel levels. It checks that a bundle comes only two cycles after
       ``dec_ready`` was high, or in receiver mode that no bundle arrives while its buffer is full, that every bundle is the next one of its thread in program order, from the right
       start, jump or resume address, with the content of memory, that no old-path bundle follows a redirect
       and that no thread fetches while idle, halted or waiting on a low channel.
   * - Descriptors
     - Drives ``dp_issue_ready``, retires and both read ports, and has the same receiver mode. Each issue
       must be the next descriptor of its thread, go into the lowest free entry, and obey the hazard and
       reservation rules as the entries stood in the decision cycle, with retires freeing entries two
       cycles after they are sampled. The read ports are checked two cycles after each index, and the
       content of each issued entry against the model. A free entry, and an index of ``DESC_ENTRIES`` or
       above, must read 0 (see below).
   * - Router
     - Sends packets only with ingress credits, keeps a 4-word egress buffer and returns a credit for each
       word it frees. It checks every reply, that the block never overfills the router's buffer, and that it
       never returns more credits than words sent.

In receiver mode the decode or descriptor agent acts as a receiver with a buffer of a few places that
drains at a random rate. It keeps ready high only in cycles that start with three or more free places, as
the interface's section on flow control with a registered ready allows, so when it lowers ready it has
room for exactly the two arrivals that can still come. Any further arrival finds the buffer full and fails
the run. The script also requires the buffer to have filled a given number of times, so that ready really
fell in the middle of a burst.

Around reset the top level checks that every ready, valid and credit output is low from cycle t+3 through
cycle r+2, that every memory port ready is low in cycle t+2 as well, and that ``fab_link_rst_n`` is low
exactly from t+2 to r+1. The router end resets with
``fab_link_rst_n``. A watchdog stops any run at 200,000 cycles, and every wait in a script has its own
time limit. The local memory is filled only through the store port, so the runs hold from a random start
of every register and memory, as gate-level simulation starts them.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Run
     - What it checks
     - Review finding
     - Model check counterexample
   * - ``workload``
     - Eight threads loop on 3.5 KB of cached code with ``dec_ready`` high, eight looping descriptor lists
       issue with retires 3 to 6 cycles later, and two loads and a store go every cycle without bank conflicts.
       Every bundle, issue and load is checked. It prints the four rates over a 2,400-cycle window and fails
       when one is below the sustained figure of the specification less 0.5%. After the window both agents
       become receivers (4 places draining at 70% for decode, 3 places at 45% for issues) for 800 cycles,
       and each must have filled at least 10 times.
     - R5 throughput, ready after it falls
     -
   * - ``idle``
     - Every thread has issued a stream that receives from the fabric into its own buffer, and the next
       descriptor of its list reads that buffer, so it waits in the thread's slot on a hazard. All threads
       then wait on low channels. The router holds four reply words, so the block's
       egress credits are spent, and returns them one by one in the idle window. A status read then gets its
       reply, and raising one channel wakes its thread at the resume address. Between the idle marks every
       agent holds its address, data and index ports at their last value, as the interface's Idle section
       says the neighbours do, while the router still returns credits. After the window a retire of one
       thread's stream must let its blocked read issue within 40 cycles, while the other reads stay blocked.
       The probe build (below) checks the window from inside.
     - R7, R11, blocked slots in idle
     -
   * - ``config``
     - Reset value of every register and of unmapped addresses, read and write of every field, writes to
       read-only and unmapped addresses and to aliases above 0x030, reserved header bits, tags, dropped
       packets up to saturation, data words that look like dropped headers, six reads against a full router
       buffer, list registers of threads in fault, and start against halt in one write.
     - R7, R8 credits
     -
   * - ``memory``
     - An isolated load and store to each column after idle at exactly four cycles, then with two threads
       filling from local memory: load and store to one word in one cycle and in neighbouring cycles, two
       loads to one bank, three ports to one bank, the next conflict-free load, both load ports on one bank
       until the queues fill, sustained conflict-free traffic, and random conflicts on twelve words.
     - R3, R5
     - a request overtaking a second queued request for its bank, the wrong port priority, ready computed
       before the capture of the cycle, the one-cycle rule for a request with no older request for its bank
   * - ``hazard``
     - Pairs of descriptors in two full slots, issued on consecutive cycles, with the model's hazard decision:
       FP32 write at 0x100 against reads at 0x106 and 0x108, bytes of one word, reads only, word boundaries,
       stride 0, ranges that contain each other, the top of memory. Held ranges inside the candidate. A burst
       of eight from full slots with dependent descriptors of one thread. Errors: 0x7FC0 past 32 KB, length 0,
       thread field, the order of codes, base past 32 KB, product overflow, and an end of exactly 0x7FFF,
       each seen in ``THREAD_STATE`` and ``STATUS``. A list written to ``DLIST_ADDR`` and ``DLIST_COUNT`` of a
       thread still in fault, 40 cycles later a start (thread 1) or a halt (thread 3) that clears the fault,
       and then the list must issue, with both list registers read back before and after (see `Fault found
       in the RTL`_). Then a start that clears the fault. The end address of a walking one in length and in
       stride, every pair, and of random operands with ends at 0x7FFF and
       0x8000, in 32 lists that each stop at a range error (256 entries read back with their end). A
       descriptor error of a thread that waits on a channel, after which the channel rises and the thread
       stays in fault without fetching, while a waiting thread without an error wakes. Eight full slots
       issue into a receiver of five places that never drains. Exactly five issues arrive, the last two
       while ready is low, and the other three follow once the receiver drains.
     - R1, R4, ready after it falls
     - a byte compare in place of word indices, a compare of the first word alone, the entry written a
       cycle late
   * - ``blocking``
     - A thread blocked by a hazard while another issues six descriptors, and retires of indices 18 to 21
       and 31, whose entries are empty or beyond the register file, which must be ignored. For every entry
       in turn a write held there, against which the next descriptor of every thread must wait, recorded
       once as the entry is written under seven full slots and once as the eighth slot fills, with the
       register file filled one issue at a time so that every thread holds and retires every entry. Then
       one thread filling the register file up to the reservation (13 entries, the model's figure) while
       each other thread still gets its entry, and ``STATUS`` counting 13 and then 20.
     - R2, R4
     - no reservation, held counts that drift from the entries, a picker that moves on only when it issues
   * - ``redirect``
     - Start at a second word, wrap from 0x7FF8 to 0, jumps with ignored address bits at every delay after the
       previous one to cached and missing lines with ``dec_ready`` high and random, jumps during a fill, wait
       and halt at every delay, wake by a channel, a wait on a channel already high, redirects for a thread
       that is not running, five threads missing at once, redirects while ``dec_ready`` is low and the
       output buffer holds bundles of two threads, and new code after an invalidate. Then all eight threads
       fetch 1 KB of code into the cache and wait on low channels, new code is stored over it through the
       store port, and the cache is invalidated while every thread waits. While they still wait a list
       address is written and read back and a one-descriptor list is started and must issue. The first
       thread woken, and then every other, must fetch the new code.
     - R6, writes behind closed unit gates
     -
   * - ``reset``
     - Three resets of 1, 2 and 6 cycles in the middle of fetch, issue, loads and stores with conflicts, a
       packet cut after its header and replies in the router's buffer. In the first cycle after each reset a
       load, a store, a retire, a redirect and a status read are presented. Afterwards threads and lists run
       again and every data word is read back. A fourth reset comes while every thread waits and every unit
       gate is closed, after new code was stored over cached lines, list addresses were written and three
       packets were dropped. Afterwards every ``THREAD_START``, ``THREAD_STATE``, ``DLIST_ADDR`` and
       ``STATUS`` must read its reset value, and a started thread must fetch the new code. Last come resets of
       1, 2 and 5 cycles with the memory ports quiet, each followed by a load and a store presented from cycle
       r+1 and held until taken. The model gives their take in cycle r+3 and the load's return in r+7, and
       both words are read back.
     - R8, reset behind closed unit gates
     -
   * - ``random`` seeds 1 to 3
     - Six threads with random jumps, waits, channel levels and ``dec_ready``. Eight lists of 12 to 40
       descriptors in a 1 KB window with 30% writes, errors in two lists, random ``dp_issue_ready`` and retire
       delays. 4,500 memory requests with random gaps on 40 words, each with the model's take cycle, return
       cycle and data. Configuration reads, writes and dropped packets in between. Final thread states, list
       counts and ``STATUS`` from the model.
     - all
     - all of the above
   * - ``single``
     - Thread 0 alone with a list of 1,400 descriptors that never conflict: reads of 0x6800 to 0x6FFF and,
       every eighth, a write of a word of its own above 0x7000. With ``dp_issue_ready`` low for 200 cycles
       the list is prefetched, and then two issues must come on consecutive cycles. With retires 3 to 6
       cycles after issue it prints the issue rate and the longest run of back-to-back issues over a
       2,000-cycle window, after the longest such run from the prefetched list, and fails below 0.5 per cycle (one issue is allowed for where the window cuts).
     - one thread at the full descriptor rate
     -

The R2 and R4 cases run at the 20 entries of the block as built in these runs. The design review asks for
R4 at 12 and 20 entries, which the next section covers.

Probes on internal names
========================

The interface cannot show whether a unit is clocked, and sign-off's bench may not reach inside the
design, so three properties are checked by probes on internal names in a separate build.
``tb/ifu_tb_probe.sv`` is bound into ``ifu_tb`` and reads ``ifu_tb.dut.u_gate_dpf.clock_on`` (the enable
register of the ``dpf`` unit gate), ``ifu_tb.dut.u_drf.candidate`` (the issue picker's registered
candidate) and the internal read port of the local memory by hierarchical name.

* Between the idle marks of the ``idle`` run the gate must stay closed and the candidate must not change,
  and at least 500 idle cycles must be probed.
* Every internal read return (``u_lm.int_rvalid``) must answer a fill or descriptor read that the memory
  issued since it last left reset, since a reset drops every read in flight. Returns before the first
  reset are not judged, so the check holds from a random start.

``tb/run_probes.sh`` builds the bench with the probe on the RTL (or on another RTL folder given as its
argument), runs ``idle`` and ``reset``, and fails unless both runs pass, ``idle`` prints its
``PROBE idle_cycles`` line and ``reset`` probed at least one internal return. These names belong to the
RTL as it stands, so a change of them makes the build fail rather than pass. CI runs the probe build
after sign-off. ``tb/run_probes_bad.sh`` applies ``tests/cases/probe_dpf_gate.patch`` and
``tests/cases/probe_column_reset.patch`` to copies of the RTL under ``build/probes_bad`` and fails unless
the probe build fails on each, for its own reason (see `Checks seen failing`_).

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Run
     - RTL
     - ``dpf`` gate open
     - Candidate changes
   * - ``idle`` with blocked slots
     - commit d4f87b2
     - 0 of 800 cycles
     - 0
   * - ``idle`` with blocked slots
     - one slot per thread, commit 60e912e
     - 800 of 800 cycles
     - 799
   * - ``idle`` with empty lists (the script before blocked slots)
     - one slot per thread, commit 60e912e
     - 0 of 800 cycles
     - 0

At commit d4f87b2 the probe build passes and prints
``PROBE idle_cycles 800 dpf_gate_open_cycles 0 candidate_changes 0`` for ``idle`` and
``PROBE internal_returns 261 unrequested_returns 0 at_open_dpf_gate 0`` for ``reset``. On the one-slot RTL
the idle probe failed, because a blocked slot kept the prefetch unit clocked and the picker moved a new
candidate onto the comparators every cycle. The present RTL leaves blocked slots out of the prefetch
gate's enable and out of the pick until a retire releases them. The idle power script takes its activity
from the window of this run.

Read ports on free entries
==========================

The register file writes its lowest free entry at every check, whether or not the candidate issues, so
a free entry can hold a descriptor that never issued. The interface therefore has a read port show 0 for
an entry that is free and for an index of ``DESC_ENTRIES`` or above. The model holds the rule as
``ifu_ref.FREE_ENTRY_READS_ZERO`` (set), and the first record of every script carries it to the bench,
which then expects 0 from every read of a free entry. After a reset every entry is free, so every read
must show 0 until an entry is issued. The entry counts as free in cycle t+1 when its retire was sampled
in cycle t-1 or earlier, so with a retire of entry 4 sampled in cycle 10 a read sampled in cycle 10
shows the descriptor and one sampled in cycle 11 shows 0. The scripts in ``tests/cases`` were written
again for this rule at commit acd39a3. The one-slot RTL showed a free entry's last content, and with the
scripts for one rule the RTL built for the other failed ``hazard`` at its first read of a retired entry
(cycle 167) in both directions.

Descriptor lists in the reference model
=======================================

The interface requires a descriptor list to be completely written before it is started and each
descriptor to stay unchanged until it has issued. ``ifu_ref.StartedLists`` follows the descriptors of
every started list until the script knows them issued (a wait for one of them or for all issues, or a
reset), and every store that a script makes through the store port is checked against them. A store into
one of those words stops ``model/make_cases.py`` with ``ListRuleError``. No script of the bench breaks the
rule. ``tests/cases/list_store_bad.py`` is the bad input: a thread's D0 writes a buffer that D1 reads, D0
issues and D1 waits on the hazard, and the script then stores a new base into D1. It must exit with the
error ``store to word 202, which holds descriptor 1 of thread 1's started list (record 1), before it has
issued``, and CI fails unless it does. Looping lists of the workload are armed by the bench itself and are not followed.

Fault found in the RTL
======================

A case now held in the hazard run found a missed wake-up of the prefetch unit's clock gate in the RTL of
commit d4f87b2, and the present RTL fixes it. A thread faults on a descriptor of length 0, and its
``DLIST_ADDR`` and ``DLIST_COUNT`` are then written while it is in fault. Prefetch goes on in every state
but fault (see the interface's Threads section), and the written registers take effect for the next read, so
the list must be read once a start or a halt clears the fault. In the RTL of commit d4f87b2 it was never
read. In the cycle of the list writes the unit still sees the fault, so its busy register stays 0 and the
gate closes again. The start or halt opens the gate for one edge as a configuration write, but the fault
clears only at that edge, so busy cannot see it either, and nothing opens the gate until the next
configuration write.

The ``hazard`` run holds this case in its error phases, after the R1 errors have faulted seven threads. For
thread 1 (cleared by a start) and then thread 3 (cleared by a halt) the script writes a two-descriptor list,
reads back ``DLIST_COUNT`` and the fault state, waits 40 cycles (long enough for a gate without the fix to
close), sends the command, and expects both descriptors to issue within 200 cycles and the list registers to
read the end of the list and 0. ``list_written_in_fault`` in ``model/make_cases.py`` writes this part of
``tests/cases/hazard.hex``. On the RTL of commit d4f87b2 the run fails from both starts.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - RTL
     - Start
     - First failure of ``hazard``
   * - commit d4f87b2, before the fix
     - zeros
     - cycle 2522, ``descriptor 73 did not issue in 200 cycles`` (thread 1, after the start)
   * - commit d4f87b2, before the fix
     - ones
     - cycle 2521, the same message
   * - with the fix
     - zeros and ones
     - none, ``BENCH PASS``

The halt case fails as well. After the start case has failed, the log of the zeros start shows ``descriptor
75 did not issue in 200 cycles`` at cycle 3002, for thread 3. Thread 1's list was read only after the next
configuration write, so its issues came after the bench had stopped waiting for them.

The fix adds ``| (|(more & thr_fault))`` to ``dpf_busy`` in ``dpf_top.v``, so a faulted thread with
descriptors left to read keeps the gate open until its fault clears. In idle no thread is in fault, so the
gate stays closed there. With the fix all twelve runs pass from zeros and from ones, ``hazard``,
``blocking`` and ``config`` pass at 12 entries, and the probe build passes with 0 of 800 idle cycles with
the gate open. A first attempt that opened the gate for one more cycle after each configuration write
(``cfg_wr_valid`` in the enable) read the first descriptor twice. The gate closed again in the cycle after
the read started, so the unit missed the memory taking its request and offered it once more. Whatever
opens this gate must keep it open in the cycle after a read starts.

``tb/run_case.sh RUN [RTL folder]`` runs one script of the bench from zeros and from ones on the RTL or on
another RTL folder. ``tests/cases/dpf_fault_wake.patch`` turns the present ``dpf_top.v`` back into that of
commit d4f87b2, and ``tb/run_case_bad.sh`` applies it to a copy under ``build/cases_bad`` and fails unless
``hazard`` fails from both starts with the message above.

Checks seen failing
===================

Each check below was run once against a bad input, either on a copy of the RTL that the repository does
not keep, on a copy patched by a file in ``tests/cases``, or on the one-slot RTL of commit 60e912e.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``ic`` gate enable without its register write term
     - ``redirect`` fails. After the invalidate that every waiting thread sleeps through, woken thread 3
       presents the old word at 0x0980 (cycle 6066).
   * - Unit gate enable register not forced on in reset
     - ``reset`` fails. After the reset with every gate closed, ``THREAD_START`` of thread 0 reads 0x800
       and ``DLIST_ADDR`` 0x1800 where 0 is due, and thread 0 fetches the old code at 0x0800.
   * - ``dp_issue_ready`` registered twice
     - ``workload`` and ``hazard`` fail with an issue arriving two cycles after ready fell into a full
       receiver (for example cycle 1867 of ``hazard``, five places full).
   * - ``dec_ready`` registered twice
     - ``workload`` fails with a bundle arriving into the full four-place receiver (cycle 5756).
   * - Idle with blocked slots on the one-slot RTL (commit 60e912e)
     - ``tb/run_probes.sh`` fails with the ``dpf`` gate open in 800 of 800 idle cycles, see above.
   * - ``single`` on the one-slot RTL (commit 60e912e)
     - The run fails at 0.143 issues per cycle, see below.
   * - The mutant of ``dpf_top.v`` line 480 (below), ``tests/cases/probe_dpf_gate.patch`` on the RTL with
       the fix
     - ``tb/run_probes.sh`` fails at cycle 619 of ``idle`` with the ``dpf`` gate open in 800 of 800 idle
       cycles. ``tb/run_probes_bad.sh`` expects this failure.
   * - The mutant of ``lm_column.v`` line 35 (below), ``tests/cases/probe_column_reset.patch`` on commit
       d4f87b2
     - ``tb/run_probes.sh`` fails in ``reset`` with three internal returns that nothing asked for, at
       cycles 637, 733 and 832, each in the third cycle after the memory unit left reset.
       ``tb/run_probes_bad.sh`` expects this failure.
   * - ``tests/cases/dpf_fault_wake.patch``, the RTL of commit d4f87b2 before the fix
     - ``hazard`` fails at cycle 2522 from zeros and 2521 from ones with ``descriptor 73 did not issue in
       200 cycles``, see `Fault found in the RTL`_. ``tb/run_case_bad.sh`` expects this failure.
   * - A store into a started list's descriptor before its issue
     - ``tests/cases/list_store_bad.py`` exits with ``ListRuleError``.

Other register file sizes
=========================

The testbench never overrides the design's parameters, so ``scripts/bench_entries.sh`` builds the top
again for each size. It copies the RTL to ``build/bench_entries/N``, changes only the default of
``DESC_ENTRIES`` in the top, builds the testbench with ``verilator --binary --timing`` on the kit's models
(the bank model with a plain write in place of its OR, the clock gate of ``tests/xcheck``, and our way
model), and runs ``hazard``, ``blocking`` and ``config`` at 1.136 ns with ``+entries=N`` on scripts that
``model/make_cases.py --entries N`` writes. Other runs do not depend on the entry count. The script fails
when a build or a run fails, and when the scripts for the size as built differ from those in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Entries built
     - Scripts for
     - Runs
     - Result
   * - 12
     - 12
     - hazard, blocking, config
     - pass
   * - 20
     - 20
     - hazard, blocking, config
     - pass
   * - 20
     - 12
     - hazard, blocking, config
     - all three fail

The last row is the check against a bad input (``scripts/bench_entries.sh --cases 12 20``). The hazard run
sees issues into entries 12 and above, the blocking run sees a thread take entries past the reservation
of 12, and the configuration run reads an ``ID`` of 0x5A161401 where 0x5A160C01 is due. A run at 16
entries passes as well. The three rows hold at commit f840c68, as they did on the one-slot RTL.

Measured figures
================

At commit f840c68 and 1.136 ns the workload run gives these rates over its 2,400-cycle window.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Figure
     - Measured
     - Goal
   * - ``fetch_rate`` (bundles per cycle)
     - 1.0000
     - 0.995
   * - ``desc_rate`` (issues per cycle)
     - 0.5000
     - 0.495
   * - ``load_rate`` (loads per cycle)
     - 2.0000
     - 1.99
   * - ``store_rate`` (stores per cycle)
     - 1.0000
     - 0.995

The fetch rate counts only the bundles that decode keeps, not the one presented in a redirect cycle.
Eight threads share the loop, which hides the restart of the thread that jumps. Descriptor prefetch reads
over the internal port only banks that no datapath request uses, so the workload places its descriptor
lists in bank pairs 0 to 3 as blocks of four descriptors, armed again block by block, and streams its
loads and stores through banks 8 to 15. On the one-slot RTL, with the lists spread over all banks, the
rate fell to about 0.38, because the datapath then took the bank pair that the prefetcher needed about a
quarter of the time. That case has not been run on the present RTL. After the window the decode receiver
filled 19 times and the issue receiver 42 times.

All twelve runs take about 0.5 s of processor time together on the RTL, and sign-off's bench check, with
its build, took 41 s at commit f840c68.

The ``single`` run passes at commit f840c68. The second column gives the figures of the one-slot RTL of
commit 60e912e, on which it failed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure of ``single``
     - f840c68
     - 60e912e
     - Goal
   * - ``single_thread_desc_rate`` (issues per cycle)
     - 0.5000
     - 0.1430
     - 0.5
   * - ``single_thread_prefetched_burst`` (issues back to back after prefetch)
     - 5
     - 1
     - 2 or more
   * - ``single_thread_longest_burst`` (issues back to back in the window)
     - 1
     -
     - none

With the shared slots the thread reads ahead of its own slot, so the prefetched list issues five
descriptors back to back, and in the window the thread issues every second cycle. On the one-slot RTL the
thread issued one descriptor every seven cycles. Its slot emptied at issue, and only then did the next
read start over the internal port, through the multiplier and the end address into the slot. The burst
after prefetch failed in its second cycle (cycle 3017), since nothing stood behind the one slot.

Mutants and coverage
====================

These figures come from ``signoff run signoff/ifu.toml --only lock,design,bench,coverage,mutants -j 4``
on the RTL with the fix in ``dpf_top.v`` and the ``hazard`` run that holds the list written in fault, with
20 register file entries. Every item passed (lock 2 of 2, design 14 of 14, bench 15 of 15, coverage 3 of 3,
mutants 2 of 2). The bench check took 39 s with its build, and the twelve runs 0.42 s of processor time.
At commit d4f87b2, before the fix, the control draw caught 20 of 20 and the other figures were the same.
No line or branch is excluded and no module is kept from mutation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Measured
     - Bar
   * - Mutants caught, all modules
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 14 of 20
   * - Lines reached
     - 100% (704 of 704)
     - 90%
   * - Branches reached
     - 100% (289 of 289)
     - 90%

Sign-off set aside one mutant of the draw of all modules by its own rule, without a proof, and drew another
in its place. It is the scan enable of a clock gate stuck at 0 (number 19). At commit d4f87b2 it also set
aside ``~redir_take`` stuck at 1 in the start decode of ``thr_top`` (number 105, control draw), whose
proof then finished in 2.4 s. On the RTL with the fix the same proof ran out of its processor time after
12 s, so the mutant now counts as a survivor. The fix in ``dpf_top.v`` is the only RTL change between the
two runs.

Earlier draws on the one-slot RTL left the survivors below, and each got a test from the specification.
At that time the draw of all modules caught 23 of 30 and the control draw 19 of 20 before these tests,
and the branches reached were 98.8%.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Test added for it
   * - ``lm_top.v``, the prefetch blocked by every grant of load port 1
     - The workload run fails when ``desc_rate`` falls below 0.495. With the mutant it is 0.
   * - ``thr_top.v``, a descriptor error that leaves thread 5 waiting
     - The hazard run faults eight waiting threads and raises their channels. Thread 5 fetches.
   * - ``dpf_csa_level.v``, one majority bit of the first carry-save level
     - The walking one of length 512 and stride 32 in the hazard run gets a range error.
   * - ``drf_top.v``, entry 8 never freed by a retire
     - The blocking run issues into entry 9 while entry 8 is the lowest free one.
   * - ``drf_top.v``, a retire of entry 5 by thread 7 not counted for the thread
     - Thread 0 takes 14 entries in the reservation phase of the blocking run, where 13 are allowed.
   * - ``drf_top.v``, the hazard of slot 4 against entry 4 not recorded when the entry is written
     - The blocking run holds a write in entry 4 against every slot.
   * - ``ic_out.v``, the output buffer's second bundle taken while the first is killed (coverage)
     - The redirect run redirects a thread while ``dec_ready`` is low and the buffer holds two threads.

Three mutants survive in the draw of all modules, numbers 16, 22 and 25 of ``mutants/mutants.csv``, and one
in the control draw, number 105. None of them changes what the interface specification constrains, so no
port test of the specification can catch them. To see what the ports do show, we ran the RTL of commit
d4f87b2 and a mutated copy side by side in every run of the bench as it then stood, from a start of zeros
and of ones, and compared every output in every cycle. That comparison
and the mutated copies stay in the build folder. It was seen failing on a copy with a wrong ``ID`` value,
where it found the difference at the first read of ``ID``.

* ``lm_column.v`` line 35, reset value 1 for bit 0 of column 0's ``internal_pair``. The column takes its
  reset only when its gate is open, that is when a read was in flight as reset began. The column then
  returns an internal read that nothing asked for in the third cycle after the unit leaves reset (cycle
  r+4 in the terms of the interface's Reset section). The probe build on
  ``tests/cases/probe_column_reset.patch`` shows this after each of the three resets in mid-traffic of
  the ``reset`` run (cycles 637, 733 and 832, with tags 8, 0 and 8), and none after the fourth reset,
  when every gate is closed. Each return has the prefetch source bit, so the fetch unit ignores it, and
  the prefetch unit's gate is closed at that edge. Its enable in cycle r+3 can come from prefetch work,
  a pick of the register file or a configuration write. The first two have nothing to act on after a
  reset, and the first write after reset reaches the registers two cycles too late. Had the gate been
  open, the return would have filled a slot and issued a descriptor that no list holds.

  The side-by-side runs show what the ports can see. Outputs differ only in the ``reset`` run, in 12
  cycles, all on ``dp_ld0_rdata`` and ``dp_ld1_rdata`` while their ``rvalid`` is low. The false return
  opens the gate of the memory's output registers, which then load 0 into the load data where the RTL
  holds the last returned word. The interface gives load data no value while ``rvalid`` is low, and the
  RTL itself loads 0 there whenever another port or the internal port returns, so a test that held the
  load data still would fail on the RTL. The probe build is the only check that catches this mutant.
* ``ifu_unit_gate.v`` line 14, the enable register of the configuration gate stuck at 1. The decoder
  then takes a word that arrives during idle one cycle earlier, so its credit and any reply come one
  cycle earlier. The interface gives no latency for either, so no test of the specification can tell.
  What the gate saves is measured by the idle power script.
* ``dpf_top.v`` line 480, bit 4 of ``~drf_slot_blocked`` inverted in ``slot_takeable``, which feeds only
  the enable of the prefetch unit's gate. A blocked slot of thread 4 then holds the gate open, and a full
  slot of thread 4 that is not blocked is left to the register file's pick term, which opens the same
  gate in every such cycle. The mutant therefore only adds edges to the prefetch unit's clock. In the
  side-by-side runs no output differs in any cycle of the 24 runs, although the mutated gate is open in
  800 of the 800 idle cycles. An edge added to a gate whose closing is safe changes nothing at the
  outputs, so a port test that tells this mutant apart must find a cycle in which the RTL's gate is
  closed when the unit has work, and such a test fails on the RTL. The search for one found exactly that
  fault (see `Fault found in the RTL`_). On the RTL of commit d4f87b2, a variant of that case with a
  descriptor of thread 4 blocked in its slot while thread 1's fault was cleared passed on the mutant and
  failed on the RTL. The fix opens the gate in that case too. The variant was not run again.

  The idle rule of the interface (only control state is clocked in idle) can be seen at the ports only
  as data outputs that hold, and this mutant changes no output. The probe build catches it, but it
  cannot move into sign-off's bench. With ``tb/ifu_tb_probe.sv`` added to the bench files of a copy of
  ``design.json`` in the build folder, sign-off's design check fails ``bench/inside`` with 13 places where
  the bench reaches inside the design. The names would not hold either: the mutant runs simulate a
  flattened netlist, and the synthesized and final netlists are flat too, where the enable register is
  ``\u_gate_dpf.clock_on`` and the gate cell is ``ICGx2_ASAP7_75t_R`` after synthesis and
  ``ICGx4_ASAP7_75t_L`` after the flow. One hierarchical name cannot serve the RTL, the mutant runs and
  the gate-level runs.
* ``thr_top.v`` line 101, ``~redir_take`` stuck at 1 in ``start_hit``. A start command for a thread is then
  also passed to the fetch unit in a cycle in which the same thread's redirect is taken, and it clears the
  thread's fault code. The fetch unit gives the redirect priority for the new address, and a thread whose
  redirect is taken is running and so has no fault code, so we expect the ports to show little or nothing.
  A port test would also have to land the command in the redirect's cycle, but the interface leaves free
  the moment a configuration command takes effect, so the bench cannot aim at that cycle.

Misses and limits
=================

* The probes read internal names, so they run only in their own build and not in sign-off's bench, its
  mutant check or on netlists.
* Four mutants survive, as described above. The ones in ``dpf_top.v`` and ``lm_column.v`` are caught
  only by the probe build, and the ones in ``ifu_unit_gate.v`` and ``thr_top.v`` by nothing.
* Sign-off set aside one mutant by its own rule and without a proof, the scan enable of a clock gate.
* Sign-off's gate-level check was not part of the run with the fix, nor at commit d4f87b2.
* CI runs both ``tb/run_case_bad.sh`` and ``tb/run_probes_bad.sh``, after the probe runs. ``make signoff`` runs
  neither.
* ``scripts/bench_entries.sh`` is an own script outside sign-off's bench check, which runs the block as
  built.
* Bundles presented in a redirect cycle are checked for program order but not counted.
* Where the interface leaves an outcome free, nothing is checked: the order of fills and descriptor reads
  against stores still queued, and the moment a configuration command, a halt or a wake takes effect.
  A halted thread may present bundles for 40 cycles after the halt was sent, and a thread that faults
  may stop at any time.
* The wait channel field of ``THREAD_STATE`` is checked only while the thread waits, and the fault code
  after a halt is not checked.
