=================================================
Model checks of descriptor issue and memory order
=================================================

The descriptor issue protocol and the order of requests at the local memory were model-checked in Murphi
before their RTL was written. Two models stand in ``model/``. ``issue_messages.m`` describes the protocol
as messages between the prefetcher, the slots, the register file, the datapath and the memory port
queues. ``issue_pipeline.m`` follows the issue pipeline clock by clock with all of its tables. Both run
at the smallest sizes at which requests collide, and both are checked with Rumur (Debian package
``rumur``), whose generated C is compiled with ``cc -O2 -mcx16`` and run on two threads. The runs are
outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make model``
     - Generates, compiles and runs both checkers in ``build/model``. It fails on any error, on a cover
       that is never reached, on a crash and on a run longer than 300 s.
   * - ``make model-broken``
     - Runs one broken variant of each model (the byte compare in the message model, the missing
       reservation in the pipeline model). This target must fail, and it prints the error each checker
       found.
   * - ``make model-variants``
     - Runs every variant listed below and passes only when each one fails with its expected error.

A variant is the model with its ``VARIANT`` constant changed, which switches in one design fault or
drops one of the program rules. Variant 0 is the design as specified.

The message model
=================

Descriptors
-----------

Two threads each walk a list of three descriptors into their own slot, which holds one descriptor.
The prefetcher fills an empty slot with any next descriptor, chosen by the checker among three ranges,
read or write, and with or without a wait. Ranges are counted in 4-byte elements over two 64-bit words.
Taking a base of 0x100, the three ranges are 0x100 to 0x103, 0x104 to 0x10B and 0x108 to 0x10F. They
give two streams on different bytes of one word, a range whose first word lies below a held range while
its last word lies inside it, overlapping element ranges and ranges that do not meet.

Any thread whose candidate passes the check may issue, into any free entry of three. The check is the
specified one. A candidate is a hazard when its word range overlaps that of a valid entry of any thread
and at least one of the two writes. A thread that holds an entry may take another only while the free
entries outnumber the threads that hold none. An issue is a message to the datapath, and one issue is
in flight at a time, which stands for ``dp_issue_ready``. The datapath starts a stream for each issue it
takes, ends the streams in any order and sends one retire message for each. A stream with a wait ends
only after the datapath has taken the other thread's descriptor that it waits on. This is how the model
represents a stream whose fabric data comes from another thread, here or on another tile.

A message that its receiver does not expect is an error. The datapath checks that an issue names an
entry it is not streaming, that the entry is valid and owned by the thread named, and that the issue is
the next descriptor of that thread. The register file checks that a retire names a valid entry.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Each thread's held count equals its valid entries. Every stream and every retire in flight belongs
       to a valid entry. No two valid entries conflict, by a reference definition of conflict that does not
       share code with the hazard check.
   * - Order
     - Every issue reaches the datapath as the next descriptor of its thread.
   * - Deadlock
     - Rumur's stuck-state check. Every state with work left must have a rule that makes progress. The only
       rule enabled once every list is done and every entry free changes nothing.

The block guarantees each thread one entry and no more, so some programs hang on any number of entries.
The model leaves out such programs by two assumptions, and the states in which a program breaks them are
discarded. First, two streams of different threads must not each wait on a descriptor that the other
thread has not issued yet, since such a program also hangs when each thread runs one descriptor at a
time. Second, a stream that waits on another thread must not conflict with that thread's candidate
while the candidate is the descriptor waited on or an earlier one. Variants 8 and 9 drop these
assumptions and show the hang.

Local memory
------------

Each of the ports ``dp_ld0``, ``dp_ld1`` and ``dp_st`` has a two-entry queue, and two banks hold one word
each. One rule is one clock cycle. In each cycle every port whose ready is high may take a request for
either word. A queue head goes to its bank when no request for that bank was taken before it, on any port
and in any queue position, and none was taken in the same cycle on a port earlier in the order
``dp_ld0``, ``dp_ld1``, ``dp_st``. Ready for the next cycle is high when the queue holds fewer than two
requests at the end of the cycle or its head will go to its bank in the next cycle, as the interface
specification states under Flow control with a registered ready. Each store writes the inverse of the
word's last stored value, and each load carries the value it must read, so a load that reads out of
order sees the wrong value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Data
     - A load returns the value of the last store to its word that was taken before it. Loads read before
       the store taken in their cycle.
   * - Order
     - No request reaches its bank ahead of an older request for that bank, by a reference definition that
       does not share code with the arbiter. No bank serves two requests in one cycle.
   * - Messages
     - No port takes a request into a full queue.
   * - Latency
     - A request that is at the head of its queue when taken, with no older request for its bank, reaches
       the bank in the next cycle. No request loses more than 5 cycles to older requests.

The pipeline model
==================

The pipeline model has two threads, three entries and two words. Each descriptor reads or writes word
0, word 1 or both. One
rule is one rising clock edge, with the inputs of that cycle chosen by the checker: ``dp_issue_ready``,
one retire of any entry that the datapath holds, and at most one slot fill. The state holds every table of
the issue unit (slots with range and write bit, entry valid, range, write bit and thread, held counts per
thread, the picker's last choice) and every port register (registered ready, retire register, issue
output register). The datapath side holds the entries whose issue it has seen. A reference copy of each
issued descriptor, kept apart from the entry table, serves the checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - What happens
   * - t
     - The picker chooses the full slot after its last choice, whether or not that choice issued. The
       check reads the entry table and held counts as registered at the start of the cycle, and
       ``dp_issue_ready`` as sampled in cycle t-1.
   * - end of t
     - An issue writes its entry's valid bit, range and thread, counts the entry in its thread's held
       count and empties the slot. The prefetcher may fill the same slot at this edge. A retire sampled
       in cycle t is registered.
   * - t+1
     - ``dp_issue_valid`` is high, and the datapath may retire the entry in this cycle. The next
       candidate is checked against the entry written at the end of cycle t, with no bypass.
   * - end of t+1
     - A retire sampled in cycle t clears its valid bit and its thread's held count.

The checks are that no two valid entries conflict, that held counts equal the valid entries of each
thread, that the free entries never fall below the threads that hold none, that valid bits follow issue
and retire, that the datapath never sees an issue of an entry it still holds, that a retire always names
a valid entry, and that a thread whose candidate could issue is never passed over two cycles in a row.
Dependent descriptors on consecutive cycles, of one thread or of two, are covered by the first of these,
since the second descriptor is checked against the entry written in the previous cycle.

Decisions taken in the models
=============================

The plan left these points open, and the models settle them as follows. The rules that follow from them
are listed under `Rules the specification must state`_.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Decision
   * - Threads that hold none
     - Every thread that holds no entry counts, whatever its state and also while its slot is empty.
       Counting only threads with a full slot hangs (variant 11).
   * - When a wait ends
     - When the datapath has taken the issue of the descriptor waited on.
   * - Which streams wait
     - Reads and writes alike, so a send that waits for the receiver's credit is covered with receives.
   * - Program rules
     - Programs that hang with one descriptor per thread in flight, or that wait on a conflicting
       descriptor, are outside the guarantee and are discarded as assumptions.
   * - Entry choice
     - Any free entry. The lowest-numbered free entry of the interface is one of these choices.
   * - Retire of a free entry
     - An error in both models, since the datapath never sends one there. The block itself ignores it.
   * - Retire timing
     - At most one retire per cycle, of an entry the datapath holds, from the cycle in which it sees the
       issue on.
   * - Issue flow control
     - The datapath takes every issue presented. In the message model one issue is in flight at a time.
       In the pipeline model the block uses ``dp_issue_ready`` as sampled one cycle earlier.
   * - Picker
     - In the message model any thread that can issue may be chosen, which covers every rotation. In the
       pipeline model the picker moves on after every choice, and with two threads rotation means that
       the thread not chosen last goes first.
   * - Slot fill
     - One slot per cycle, including the slot whose descriptor issues in that cycle.
   * - Memory port ready
     - As in the interface specification, high when the queue has room at the end of the cycle, counting
       the head that goes to its bank in that cycle.
   * - Bank access
     - A store writes its bank in the cycle it is granted, and a load reads its bank in the cycle it is
       granted.
   * - Memory size
     - Two words in two banks. With three words, two of them in one bank, the run did not end within 30
       minutes after the ready rule counted the head's issue, so the third word was cut.

Results
=======

Runs on two threads of the project machine. With code generation and compilation, ``make model`` takes
about three minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``issue_messages.m``
     - 1,993,771
     - 14,053,208
     - 148 to 161 s
     - no error
   * - of which descriptors
     - 1,272,823
     - 5,492,636
     - about 40 s alone
     -
   * - of which local memory
     - 720,948
     - 8,560,572
     - 113 s alone
     -
   * - ``issue_pipeline.m``
     - 55,064
     - 2,183,220
     - 12 to 14 s
     - no error
   * - all 15 variants
     -
     -
     - 108 to 112 s together
     - each caught

Every cover is reached, so no check is empty. In the message model a candidate waits on a hazard and is
held back by the reservation, the register file is full of waiting streams (the R2 case of the design
review) and does not hang, a request waits the full 5 cycles, an older request for a bank waits behind
another port's head, and a load and a store to one word are taken in one cycle. In the pipeline model a
candidate waits on a hazard and on the reservation, the register file is full, an issue and a retire of
one thread fall in one cycle, and a dependent candidate stands behind the entry issued in the previous
cycle.

The planned design passed every check. The checker found no fault in the plan's descriptor protocol. It
found one wrong statement in the interface (the t+4 rule for loads) and two figures that the interface
does not give, and each broken variant failed as it must.

Rules the specification must state
==================================

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Rule
     - Evidence
     - Interface specification
   * - Hazards compare 64-bit word indices and the whole word ranges, not bytes and not the first word.
     - variants 1 and 2
     - stated
   * - A thread that holds an entry takes another only while the free entries outnumber the threads that
       hold none.
     - variant 3
     - stated
   * - Every thread that holds no entry counts, in every state and with its slot empty too. With 16
       entries one thread can hold at most 9 while the seven others hold none.
     - variant 11
     - to be added
   * - The block guarantees each thread one entry. A program whose streams wait on other threads must
       complete when each thread has one descriptor in flight.
     - variant 8
     - to be added for programmers
   * - A stream must not wait on a descriptor of another thread, or on a later descriptor than one, whose
       word range conflicts with its own. Whichever issues first blocks the other.
     - variant 9
     - to be added for programmers
   * - The entry's range and thread are written at the end of the issue cycle, in time for the next
       cycle's check.
     - pipeline variant 1
     - stated
   * - A thread's held count changes by its issue minus its retire in each cycle, so an issue and a
       retire of one thread in one cycle leave it unchanged.
     - pipeline variant 2
     - to be added
   * - The picker moves on after every choice, issued or not. A thread whose candidate can issue waits
       at most one cycle less than the number of threads (7 cycles with eight threads).
     - pipeline variant 4
     - rotation stated, bound to be added
   * - A queue head waits while any older request for its bank is queued, on any port and also second in
       another port's queue.
     - variant 4
     - stated as arrival order, to be made explicit
   * - Requests taken in one cycle reach a bank in the order ``dp_ld0``, ``dp_ld1``, ``dp_st``.
     - variant 5
     - stated
   * - Ready counts the capture of its own cycle. It is high in cycle t only when the queue has room at
       the end of cycle t.
     - variant 6
     - stated
   * - A load taken in cycle t returns in cycle t+4 when no older request of its own port and no older
       request for its bank is waiting. An older request of its own port for another bank delays it.
     - variant 7
     - wrong now, to be changed
   * - A request reaches its bank at most 5 cycles later than it would without a conflict, so a load
       returns by cycle t+9 at the latest.
     - bound check
     - to be added
   * - A store writes its bank in the cycle it is granted, so a load granted in the next cycle reads
       the new value.
     - variant 10
     - stated by its outcome

The interface specification under Local memory now says that a load "that finds no older request for its
bank waiting (from any port)" returns in cycle t+4. The checker found a request with no older request
for its bank that waits behind an older request of its own port for the other bank (variant 7). The
queue issues only its oldest request, and a load port returns in request order, so the sentence must
also exclude older requests of the load's own port.

Counterexamples and the bench scenarios that replay them
=========================================================

Each trace is given as the scenario that the testbench should replay. Cycles count from the first
request or issue of the scenario. Words A and B lie in different banks (for example word addresses 0x000
and 0x001).

.. list-table::
   :header-rows: 1
   :widths: 6 18 16 42 18

   * - Var.
     - Change
     - Error found
     - Scenario
     - Bench run
   * - 1
     - hazard check on byte ranges
     - two valid entries conflict
     - Thread 1 issues a read of 0x100 to 0x103. Thread 0's candidate writes 0x104 to 0x10B (FP32,
       length 2, stride 4). The byte ranges do not meet, but both touch word 0x100, so the write waits
       until the read retires.
     - ``hazard``
   * - 2
     - hazard check on the first word only
     - two valid entries conflict
     - Thread 0 issues a write of 0x108 to 0x10F. Thread 1's candidate reads 0x104 to 0x10B. Its first
       word lies below the held range and its last word inside it, so it waits.
     - ``hazard``
   * - 3
     - no reservation
     - deadlock
     - Thread 0 has three streams, each ending only after thread 1's first descriptor has issued, and
       thread 1's first descriptor reaches its slot after them. Thread 0 gets two entries and thread 1's
       descriptor the third. At 16 entries one thread gets 9, and each other thread's first descriptor
       still issues.
     - ``blocking``
   * - 4
     - arbiter compares queue heads only
     - a request overtook an older one
     - In cycle 0 both load ports load A, and the store port stores X to B. In cycle 1 ``dp_ld0`` loads A,
       ``dp_ld1`` loads B and the store port stores Y to B. The load of B is second in its queue behind a
       load of A. It must return X, and the store of Y reaches bank B after it.
     - ``memory``
   * - 5
     - the store first among requests of one cycle
     - a request overtook an older one
     - Both load ports and the store port send to word A in cycle 0. Both loads return the old value, ``dp_ld0`` in cycle 4
       and ``dp_ld1`` in cycle 5, and the store writes in cycle 3.
     - ``memory``
   * - 6
     - ready computed before the cycle's capture
     - a request taken into a full queue
     - All three ports send to word A in cycles 0, 1 and 2 while ready allows. ``dp_st_ready`` must be low
       in cycle 2, because the store queue holds the stores of cycles 0 and 1 and its head reaches the
       bank only in cycle 3. Both load readies stay high.
     - ``memory``
   * - 7
     - the t+4 rule as the interface now words it
     - a request without conflict missed its cycle
     - All three ports send to word A in cycle 0, and ``dp_ld1`` loads B in cycle 1, with no older request
       for bank B.
       It waits behind the ``dp_ld1`` load of A, which reaches its bank in cycle 2, and returns in cycle 6.
       The trace found used the store port, and the load port shows the same case with a visible latency.
     - ``memory``
   * - 8
     - program rule on wait cycles dropped
     - deadlock
     - Thread 1 reads 0x100 to 0x103 and waits on thread 0's second descriptor, thread 0 reads 0x108 to
       0x10F and waits on thread 1's second. Each second descriptor writes the range of its thread's first,
       so it waits on its own thread. The hang is the specified behaviour, and the rule goes to the
       programming notes.
     - none
   * - 9
     - program rule on waits and conflicts dropped
     - deadlock
     - Thread 0 writes 0x100 to 0x103 and waits on thread 1's first descriptor, which reads 0x100 to 0x103
       and is held back by the hazard. The hang is the specified behaviour, and the rule goes to the
       programming notes.
     - none
   * - 10
     - a store writes its bank one cycle late
     - a load returned a stale value
     - The store port stores X to B in cycle 0, and ``dp_ld0`` loads B in cycle 1. The store reaches bank B in
       cycle 1 and the load in cycle 2, and the load returns X in cycle 5.
     - ``memory``
   * - 11
     - only threads with a full slot are kept an entry
     - deadlock
     - Thread 1 issues streams that wait on thread 0's first descriptor while thread 0's list is still
       empty. When thread 0's first descriptor arrives it must find an entry. At 16 entries one thread
       fills up to 9 with every other list empty, then each other list gets a descriptor, which issues.
     - ``blocking``
   * - P1
     - entry range written a cycle after issue
     - two valid entries conflict
     - Thread 1 issues a write of word 0x100 in cycle 1. Thread 0's candidate reads word 0x100 in cycle 2
       and must not issue (design review R4, here across two threads).
     - ``hazard``
   * - P2
     - issue wins over retire in the held count
     - held count differs from the entries
     - Thread 0 issues in cycle 1. The datapath retires that entry in cycle 2, the cycle in which it sees
       ``dp_issue_valid``. Thread 0 issues again in cycle 3, when the retire frees the entry. Repeated,
       this leaves thread 0 short of entries, so afterwards it must still reach 9 entries at 16.
     - ``blocking``
   * - P3
     - no reservation
     - a thread holding none has no free entry
     - Thread 0 takes all three entries while thread 1's slot is empty.
     - ``blocking``
   * - P4
     - picker moves on only when it issues
     - a thread that could issue was passed over twice
     - Thread 1 issues a write of word 0x108. Thread 0's candidate reads word 0x108 and is blocked, while
       thread 1's next candidate, a read of word 0x100, can issue. Thread 1 issues within one cycle, and
       with eight threads within seven.
     - ``blocking``

What the models leave out
=========================

* The models run with two threads, three entries, lists of three descriptors and two words in two
  banks. The figures for 16 entries and eight threads above follow from the rules, not from a run.
* Each bank holds one word, so per-bank order and per-word order coincide in the model.
  Order among different words of one bank has no effect on data, and the run with three words did not
  end within 30 minutes.
* Descriptor errors, faults, thread states, configuration, list registers and reset are not modelled.
* The internal port is not modelled. Fills and descriptor reads take only banks that no datapath request uses, so they
  cannot delay a datapath request, and their order against queued stores is free.
* The end address computation, the descriptor format and the read ports ``dp_desc0`` and ``dp_desc1``
  are left to the bench.
* Load return is not modelled. Every load returns a fixed three cycles after it reaches its bank, so each port returns
  in request order once its requests reach the banks in order.
* Fairness is checked only as the picker's bound. A thread whose candidate conflicts with a region that other threads
  keep reading can wait as long as they keep issuing overlapping reads, since the hazard check gives a
  waiting candidate no priority. This follows from the rules and was not checked.
* Rotation over more than two threads is not checked. The message model's picker may choose any thread
  that can issue.
