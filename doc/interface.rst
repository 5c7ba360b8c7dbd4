=============================
Sandgrouse-IFU interface
=============================

This document specifies what is seen at the ports and in the configuration registers of
``sandgrouse_ifu``, the level ``ifu``. It is the reference for the testbench and the reference
model. All signals are synchronous to the rising edge of ``clk``. "Cycle t" is the clock period
that ends with rising edge t, and a signal "sampled in cycle t" is taken at the end of that cycle.
Every input is registered before it reaches logic, and every output comes straight from a
register. There are two exceptions. The redirect kill path is described under `Fetch`_, and the memory
ports' request queues compare the bank of a request with the queued ones as it is taken. A port's valid
also opens the clock gate of the register that takes its data.

Ports
=====

Clock, reset and test (west edge)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - The one clock, 1.136 ns (880 MHz) in functional mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode. It is also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one for each chain.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Driven low in the RTL, and connected to the chains when scan is inserted.

Fabric (north edge)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``fab_in_valid``
     - in
     - 1
     - A configuration word from the router is on ``fab_in_data``.
   * - ``fab_in_data``
     - in
     - 32
     - Configuration packet word.
   * - ``fab_in_credit``
     - out
     - 1
     - High for one cycle for each ingress word that the block has freed from its buffer.
   * - ``fab_out_valid``
     - out
     - 1
     - A reply word is on ``fab_out_data``.
   * - ``fab_out_data``
     - out
     - 32
     - Reply packet word.
   * - ``fab_out_credit``
     - in
     - 1
     - High for one cycle for each egress word that the router has freed from its buffer.
   * - ``fab_chan_ready``
     - in
     - 32
     - One level per fabric channel. High while the channel has data for this tile. It wakes waiting threads.
   * - ``fab_link_rst_n``
     - out
     - 1
     - Registered copy of the block's reset, which resets the router's end of the configuration link.

Decode and redirect (east edge, upper part)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``dec_valid``
     - out
     - 1
     - A fetch bundle is presented. Every cycle with ``dec_valid`` high transfers one bundle.
   * - ``dec_ready``
     - in
     - 1
     - Decode can take bundles (see `Flow control with a registered ready`_).
   * - ``dec_bundle``
     - out
     - 64
     - Two RV32 instruction words. Bits [31:0] hold the word at the lower address.
   * - ``dec_pc``
     - out
     - 15
     - Byte address of the bundle. Bits [14:3] give the aligned bundle address, bit 2 is set when the
       thread entered this bundle at its second word, and bits [1:0] are 0.
   * - ``dec_thread``
     - out
     - 3
     - Thread that fetched the bundle.
   * - ``dec_redirect_valid``
     - in
     - 1
     - A redirect for thread ``dec_redirect_thread``.
   * - ``dec_redirect_thread``
     - in
     - 3
     - Thread of the redirect.
   * - ``dec_redirect_pc``
     - in
     - 32
     - New byte address. Bits [14:2] are used, the other bits are ignored.
   * - ``dec_redirect_op``
     - in
     - 2
     - 0 jump, 1 wait, 2 halt, 3 reserved (acts as halt).
   * - ``dec_redirect_channel``
     - in
     - 5
     - Fabric channel that a wait waits on.

Memory ports (east edge, middle part)
-------------------------------------

``dp_ld1_`` has the same ports as ``dp_ld0_``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``dp_ld0_valid``
     - in
     - 1
     - Load request.
   * - ``dp_ld0_ready``
     - out
     - 1
     - The port's request queue can take a request in this cycle.
   * - ``dp_ld0_addr``
     - in
     - 12
     - 64-bit word address. Bits [3:0] select the bank and bits [11:4] the row.
   * - ``dp_ld0_rvalid``
     - out
     - 1
     - Load data is returned in this cycle.
   * - ``dp_ld0_rdata``
     - out
     - 64
     - Load data.
   * - ``dp_st_valid``
     - in
     - 1
     - Store request.
   * - ``dp_st_ready``
     - out
     - 1
     - The store queue can take a request in this cycle.
   * - ``dp_st_addr``
     - in
     - 12
     - 64-bit word address.
   * - ``dp_st_data``
     - in
     - 64
     - Store data. Stores always write the whole word.

Descriptors (east edge, lower part)
-----------------------------------

``dp_desc1_`` has the same ports as ``dp_desc0_``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``dp_issue_valid``
     - out
     - 1
     - A descriptor is issued into register file entry ``dp_issue_index``. Every cycle with it high is one issue.
   * - ``dp_issue_ready``
     - in
     - 1
     - The datapath can take issues (see `Flow control with a registered ready`_).
   * - ``dp_issue_index``
     - out
     - 5
     - Register file entry of the issued descriptor.
   * - ``dp_issue_thread``
     - out
     - 3
     - Owning thread of the issued descriptor.
   * - ``dp_retire_valid``
     - in
     - 1
     - The stream of entry ``dp_retire_index`` has ended.
   * - ``dp_retire_index``
     - in
     - 5
     - Entry to retire.
   * - ``dp_desc0_index``
     - in
     - 5
     - Entry to read on read port 0.
   * - ``dp_desc0_data``
     - out
     - 128
     - Content of the entry, two cycles after its index.

Index ports are 5 bits wide for every setting of ``DESC_ENTRIES`` (12 to 20, 20 as built).

Reset
=====

``rst_n`` is registered once where it enters the block and once more in each unit. When ``rst_n`` is
first sampled low in cycle t, the units are in reset from cycle t+2. When ``rst_n`` is first sampled
high again in cycle r, the units leave reset at the start of cycle r+2 and work normally from then on.
``rst_n`` low in a single sampled cycle is a complete reset. There is only one clock, so every unit of the
block resets together.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Behaviour in reset and after it
   * - Memory port ready (``dp_ld0_ready``, ``dp_ld1_ready``, ``dp_st_ready``)
     - Low from cycle t+2 to cycle r+2, so no request is taken while the queues are in reset. Memory port
       ready rises in cycle r+3.
   * - All valid and credit outputs
     - Low from cycle t+3 until the units leave reset.
   * - ``fab_link_rst_n``
     - Low from cycle t+2 to cycle r+1, high from cycle r+2. The router must hold its end of the link in reset
       while it is low. The ingress takes words in every cycle in which ``fab_link_rst_n`` is high.
   * - Fabric link
     - A packet in progress is dropped. Both credit counters reset to the other side's buffer depth (4 words),
       so no credit crosses the link at reset release. Egress words not yet sent are dropped.
   * - Memory ports
     - Queued requests and loads in flight are dropped and get no ``rvalid``. Stores that have not issued by
       cycle t+2 are lost. Memory contents are kept.
   * - Fetch
     - All threads become idle and every bundle in flight is dropped. The instruction cache is invalidated.
   * - Descriptors
     - Every register file entry becomes free, every pre-decoded slot empties and every descriptor list is
       cleared. Retires sampled while in reset are ignored.
   * - Configuration registers
     - Take their reset values (see `Registers`_).

A request that the datapath presents in the first cycles after reset (cycle r+1 or r+2) is not taken,
since ready is still low, and it must be held until ready rises in cycle r+3.

Flow control with a registered ready
====================================

``dec_ready`` and ``dp_issue_ready`` are registered before they reach any logic. The block therefore
presents ``dec_valid`` (or ``dp_issue_valid``) in cycle u only if ``dec_ready`` (or ``dp_issue_ready``)
was high in cycle u-2, and the receiver takes every bundle or issue that is presented. While ready
stays high the block can present one bundle and one issue every cycle.

A receiver that lowers ready in cycle t can still get a bundle or issue in cycle t and another in cycle
t+1, so up to two arrive while its ready is low. None arrives from cycle t+2 until two cycles after ready
is high again. The receiver must have room for both. For example, when ``dp_issue_ready`` is high in
cycle 9 and low from cycle 10 during a burst of one issue per cycle, issues arrive in cycles 10 and 11
and none in cycle 12. A receiver with a buffer can keep ready high in every cycle that starts with at least
three free places, because a bundle or issue can then still arrive in that cycle and in each of the next
two.

The memory request ports use plain valid and ready. A request transfers in a cycle in which both its
valid and its ready are high. Outside reset, ready comes from a register and is high in cycle t exactly
when the port's two-entry queue has room for a request at the end of cycle t. The datapath can hold valid high
with the request unchanged for as long as ready is low.

Local memory
============

The local memory holds 32 KB as 16 banks of 256 words of 64 bits. A 15-bit byte address selects the
bank with bits [6:3] and the row with bits [14:7]. The memory ports carry 64-bit word addresses (byte
address bits [14:3]), so bank = ``addr[3:0]`` and row = ``addr[11:4]``. A 32-byte code line lies in four
consecutive banks and a 16-byte descriptor in an even and odd bank pair.

Each port (``dp_ld0``, ``dp_ld1``, ``dp_st``) has a two-entry request queue and issues its requests in
order, the oldest as soon as its bank is free. Each bank serves one request per cycle, and requests for one
bank issue in the order they were taken at the ports. A queue head therefore waits for every older request
for its bank, including one that stands second in another port's queue. Requests taken in the same cycle
issue in port order, ``dp_ld0`` first, then ``dp_ld1``, then ``dp_st``. A store writes its bank in the cycle
it issues. The instruction fill and the descriptor prefetch share
one 128-bit internal read port, which reads an even and odd bank pair, takes only banks that no datapath
request uses in that cycle, and serves the fill before the prefetch.

A load that is taken in cycle t, finds no older request for its bank waiting on any port, and finds its
own port's queue empty ahead of it returns its data with ``rvalid`` in cycle t+4. A load that waits returns
later, and by cycle t+9 at the latest, since older requests can hold it back by at most 5 cycles. Each load
port returns its data in request order.

Results where requests meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Load and store to one word, taken in different cycles
     - The one taken first reaches the bank first. A load returns the value written by the last store to
       that word that was taken before it.
   * - Load and store to one word, taken in the same cycle
     - The load reads the old value, then the store writes.
   * - Two loads to one bank in the same cycle
     - ``dp_ld0`` reads first. ``dp_ld1`` reads one cycle later and returns in cycle t+5.
   * - A store waiting behind a load to its bank
     - The store waits, and a later conflict-free load on another port still returns in cycle t+4.
   * - Fill or descriptor read against a datapath store to the same word
     - The order is free. Internal reads are not ordered against stores still in the store queue. Software
       must see the store complete (a load of the word returns the new value) before it writes
       ``DLIST_COUNT`` or invalidates the instruction cache.
   * - Fill against a store to code already in the instruction cache
     - The cache is not coherent with stores. A cached line keeps its old content until a write of
       ``CONTROL`` invalidates the cache. A write of ``CONTROL`` also invalidates a line whose fill is under
       way.

Throughput: with no bank conflicts the block takes a load on each load port and a store in every cycle.

Fetch
=====

Each thread in the running state fetches 64-bit bundles at consecutive aligned addresses from its
program counter. Bundles of one thread reach ``dec_`` in program order. The fetch unit picks one running
thread per cycle in rotation, so bundles of different threads interleave in an order that is free.
Addresses wrap from 0x7FF8 to 0x0000. The instruction cache holds 4 KB in two ways of 64 lines of 32
bytes. A miss stops only the thread that missed while the line is filled from local memory, and other
threads keep fetching.

A redirect presented in cycle t (``dec_redirect_valid`` high) is taken when the thread named is running
in cycle t+1, after the redirect has been registered. Redirects for threads in any other state are
ignored. From cycle t+1 on, no bundle of that thread from
before the redirect is presented. A bundle of that thread presented in cycle t itself transfers as usual,
and decode must drop it. The operations are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Op
     - Effect on the thread
   * - 0 jump
     - Fetch continues at ``dec_redirect_pc``.
   * - 1 wait
     - The thread waits on channel ``dec_redirect_channel`` and resumes at ``dec_redirect_pc`` when it wakes.
   * - 2 halt
     - The thread becomes idle.
   * - 3
     - Reserved. Acts as halt.

A waiting thread wakes when ``fab_chan_ready`` of its channel is high. The input is a level, so a channel
that is already high when the wait is taken wakes the thread at once, and no wake-up is lost. A waiting
thread whose channel is high in cycle c, no earlier than the cycle in which its wait is taken, runs from
cycle c+2. A redirect for it presented in cycle c+1 or later is taken, and one presented earlier is
ignored. A redirect
for a thread that waits on a miss is taken as usual. The fill completes and installs its line, and the
thread then fetches from the new address.

Bundles in flight are limited by the output buffer, so a ready held high gives one bundle every cycle
when the fetched lines hit in the cache.

Descriptors
===========

Each thread has a descriptor list in local memory, set by ``DLIST_ADDR`` and ``DLIST_COUNT``. The prefetcher
reads the list's descriptors in order, 16 bytes each, computes each one's end address, and places it in the
thread's own pre-decoded slot, which holds one descriptor. A thread whose own slot is full or being read can
read further descriptors into a pool of 4 shared slots, up to all four of them, still in list order. When a
thread's own slot is taken, its oldest shared slot that is full moves into the own slot at the same edge, so
the thread can issue again in the next cycle. Every thread keeps its own slot, so no thread is starved of
prefetch by another's use of the pool. An issue picker rotates over the threads with a full own slot. In one cycle it checks the chosen descriptor and, if it may issue, writes it to the lowest-numbered
free register file entry. ``dp_issue_valid`` follows in the next cycle. A descriptor that cannot issue stays
in its slot, and the picker moves on to the next thread after every choice, so one thread's blocked descriptor never holds back
another thread's. Issue order is kept within each thread.

A descriptor refused for a hazard or by the reservation is marked blocked, and the picker passes over it until
an entry is freed, because only a freed entry can remove the cause. A descriptor that did not issue only because
``dp_issue_ready`` was low is not blocked. When every full slot is blocked, no descriptor is checked until a
retire is sampled or a slot fills.

Descriptor format
-----------------

A descriptor is 16 bytes at a 16-byte aligned address, with bits [63:0] in the lower 8 bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - base
     - Byte address of the first element.
   * - [31:16]
     - length
     - Number of elements.
   * - [47:32]
     - stride
     - Bytes from one element to the next.
   * - [49:48]
     - type
     - Element type and size. 0 BF16 (2 bytes), 1 FP32 (4 bytes), 2 INT8 (1 byte), 3 64-bit word (8 bytes).
   * - [50]
     - write
     - 1 when the stream writes local memory, 0 when it only reads it.
   * - [55:51]
     - channel
     - Fabric channel of the stream.
   * - [58:56]
     - thread
     - Owning thread. It must equal the thread whose list holds the descriptor.
   * - [63:59]
     - reserved
     - Ignored.
   * - [79:64]
     - reserved
     - Ignored. The register file entry holds the end address here.
   * - [127:80]
     - control
     - Passed to the datapath unchanged.

End address and errors
----------------------

The end address is the last byte that the stream touches::

    end = base + (length - 1) * stride + size - 1

computed without overflow. For example an FP32 write at 0x100 of length 2 and stride 4 ends at 0x107, and
a BF16 read at 0x7FC0 of length 40 and stride 2 ends at 0x800F, which is an error.

A descriptor is an error when its length is 0 (code 1), its end is above 0x7FFF (code 2, which includes a
base above 0x7FFF), or its thread field differs from the list's thread (code 3). The first of these in
that order gives the code. An error descriptor is not issued. Its thread goes to the fault state with the
code in ``THREAD_STATE``, its list is cleared (``DLIST_COUNT`` reads 0, and ``DLIST_ADDR`` is undefined
until written) and its slots emptied. An error is acted on only when its
descriptor reaches the thread's own slot, so every descriptor ahead of it in the list issues first. Reads of
descriptors after it that are already under way are dropped when they return, and no descriptor after it
issues.

Register file entry
-------------------

An entry holds the descriptor as read, with bits [79:64] replaced by ``{1'b0, end[14:0]}``. Bits [63:59]
are 0 in the entry. This is what ``dp_descN_data`` returns.

Hazard check and issue
----------------------

Ranges are compared as 64-bit word indices, bits [14:3] of base and end, because stores write whole
words. A descriptor is a hazard when its word range overlaps the word range of any valid entry, of any
thread, and at least one of the two has the write bit set. Two reads never conflict.

A thread that holds no entry can always take one. A thread that holds one or more can take another only
while the free entries outnumber the threads that hold none. Every thread that holds no entry counts,
whatever its state and whether or not its slot is full, because counting only threads with a waiting
descriptor can deadlock. With 20 entries and none held, 8 entries are kept back, one for each thread, and
12 are shared, so one thread can hold at most 13. An issue and a retire of the same thread in one cycle
leave its count unchanged.

A descriptor issues in cycle t when it is the picker's choice, it is not a hazard, an entry is free for
its thread, and ``dp_issue_ready`` was high in cycle t-1. The entry written in cycle t is checked against
the next candidate in cycle t+1, so dependent descriptors can issue on consecutive cycles when the first
does not conflict with the second.

The entry that the next issue would take, the lowest-numbered free one, is known before the check. In every
cycle with a candidate and ``dp_issue_ready`` high in the cycle before, that entry is written with the
candidate whether or not it issues, and only its valid bit depends on the check. A free entry can therefore hold a descriptor that was checked and did not issue.
Such a descriptor is checked again later and issues in its turn, and nothing at the ports shows the earlier
copy.

Retire and read ports
---------------------

A retire sampled in cycle t frees its entry at the end of cycle t+1. From cycle t+2 the entry no longer
counts for hazards or for the reservation, and an issue decided in cycle t+2 can reuse it. A retire
sampled in cycle t is ignored unless its entry is valid in cycles t and t+1, and a retire of an index of
``DESC_ENTRIES`` or above is ignored.

A read port samples its index in cycle t and shows in cycle t+2 the content of that entry as it stands in
cycle t+1. A read port shows 0 for an entry that is free in cycle t+1 and for an index of ``DESC_ENTRIES`` or
above, so after a reset every read shows 0 until an entry is issued. For example, with a retire of entry 4
sampled in cycle 10, a read of entry 4 sampled in cycle 10 shows the descriptor in cycle 12, and one sampled
in cycle 11 shows 0 in cycle 13.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Issue and retire of one entry
     - A retired entry is free for issues decided two cycles after the retire is sampled.
   * - Two candidates for one free entry
     - Only one descriptor issues in a cycle.
   * - Dependent descriptors of one thread or of two threads
     - The second waits until the first is retired, whatever their threads. It is blocked after its first
       refusal and checked again from the cycle after a retire is sampled, so with the first descriptor's
       retire sampled in cycle t it can issue in cycle t+2.
   * - Read of a free entry
     - Shows 0, even when the entry holds a descriptor that was checked and not issued.

Throughput: with any number of threads whose lists hold descriptors that do not conflict, and retires
keeping entries free, one descriptor issues every two cycles, which is the rate at which the internal port
takes descriptor reads. One thread alone reaches it too, and issues in bursts of one every cycle from its
own slot and the shared slots it fills, up to five descriptors. With eight threads a burst can take every
own slot in turn. The prefetcher only takes bank pairs that the datapath leaves free, so the lists must lie in banks
that the datapath's traffic of the moment does not use. A descriptor that can issue waits at most seven
cycles for the picker.

A descriptor list must be completely written before it is started by a write of ``DLIST_COUNT``, and
each of its descriptors must stay unchanged in memory until it has issued. The prefetcher can read a
descriptor at any time between the start of its list and its issue, and nothing orders that read
against a store. A store to a descriptor that has not issued yet may therefore take effect or not. For
example, when D1 waits in its thread's slot on a hazard with D0, a store of a new base into D1 is not
seen, and D1 issues with the old base. A descriptor may be changed once ``dp_issue_valid`` has shown
it, or after its list has been stopped by an error or a reset.

The block guarantees each thread one entry only. A program must therefore be able to finish with one
descriptor of each thread in flight, and a stream must never wait for a stream whose word range conflicts
with its own, whether of its own thread or another. A program that breaks either rule can hang with any
number of entries.

Threads
=======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - State
     - Code
     - Meaning
   * - idle
     - 0
     - Not fetching. The state after reset and after a halt.
   * - running
     - 1
     - Fetching.
   * - waiting
     - 2
     - Waiting on a fabric channel, not fetching.
   * - fault
     - 3
     - Stopped by a descriptor error, not fetching and not issuing.

A start (``THREAD_STATE`` write with bit 0) puts the thread in the running state at ``THREAD_START``, from
any state, and clears its fault code. A halt (bit 1) makes it idle, and wins over a start in the same
write. In one cycle a descriptor error wins over a redirect, which wins over a configuration command to
the same thread, and the command that loses is dropped. No bundle of a thread's earlier stream is
presented after the reply to a read that follows its halt or start, or that shows its fault. Descriptor prefetch and issue go on in every state but fault.

Configuration
=============

Configuration packets arrive on ``fab_in_`` one word per cycle, and replies leave on ``fab_out_``. The block
buffers 4 ingress words and returns a credit on ``fab_in_credit`` for each word it frees. The router has an
ingress buffer of 4 words for this link, and the block sends a reply word only while it holds a credit,
counting ``fab_out_credit`` pulses back in.

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:30]
     - op
     - 1 write, 2 read, 3 read reply (egress only). 0 is an error.
   * - [29:24]
     - tag
     - Returned in the reply.
   * - [23:12]
     - reserved
     - 0 in replies, ignored on ingress.
   * - [11:0]
     - address
     - Register address.

A write is a header followed by one data word. A read is a header alone, and the block replies with a
header of op 3, the same tag and address, followed by the data word. Replies leave in the order of their
reads. Packets act in arrival order, so a read returns the value of every earlier write. A header with
op 0 or 3 is dropped as a one-word packet and counted in ``STATUS``. A write to an
unmapped or read-only address is ignored, and a read of one returns 0.

Registers
---------

Thread registers stand at 0x010 + 4 x thread + offset. Bits outside the listed fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x5A16_1401
     - [31:16] 0x5A16, [15:8] ``DESC_ENTRIES``, [7:0] 1. The reset value is given for 20 entries.
   * - 0x001
     - ``CONTROL``
     - W
     - 0
     - [0] writing 1 invalidates the instruction cache. Reads 0.
   * - 0x002
     - ``STATUS``
     - R
     - 0
     - [15:0] state of thread t in [2t+1:2t], [20:16] valid register file entries, [31:24] dropped
       packets (saturates at 255).
   * - +0
     - ``THREAD_START``
     - RW
     - 0
     - [14:2] start address. Other bits read 0.
   * - +1
     - ``THREAD_STATE``
     - RW
     - 0
     - Write: [0] start, [1] halt. Read: [1:0] state, [5:4] fault code, kept until a start, [12:8]
       channel of the last wait.
   * - +2
     - ``DLIST_ADDR``
     - RW
     - 0
     - [14:4] byte address of the next descriptor to read. Other bits read 0. The address wraps from
       0x7FF0 to 0x0000.
   * - +3
     - ``DLIST_COUNT``
     - RW
     - 0
     - [15:0] descriptors left to read. A write sets it.

Writes to ``DLIST_ADDR`` or ``DLIST_COUNT`` while the count is not 0 take effect for the next read, and a
read already under way, including one that waits for free banks, completes with the old address.

Idle
====

The block is idle when every thread waits on a fabric channel, every descriptor list and slot is empty and
no configuration packet is under way. The clock keeps running. The neighbours are quiet then too. The
datapath presents no load or store, reads no new register file entry and retires none, the decoder sends
no redirect, and the router sends no word, though it may return credits. Each keeps the last value on its
address, data and index ports. These are the conditions of the idle power figure. A request made in idle
is served as usual.

In idle only the control state stays clocked: the thread states, the fabric link's pointers and credit
counters and its credit output register, the valid, age and ready bits of the memory port queues, the
register file's valid bits, the registered inputs, the reset registers and the clock-gate enable registers.
The same holds when threads wait with descriptors blocked in their slots by a hazard or by the reservation,
since a blocked descriptor is not checked.
Credits returned by the router during idle are counted, and a read packet that arrives ends the idle
period.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its supply pins are its M9 straps, each
2 um wide, running north to south every 6 um for each net. The tile feeds the block through bumps over it:
VDD and VSS bumps each on a 50 um pitch in both directions, the VSS array shifted by half a pitch in both
directions from the VDD array, each bump landing on the M9 strap of its net below it. We count the VDD
bumps from 25 um and the VSS bumps from 50 um in each direction from the die's south-west corner, which puts
16 VDD and 12 VSS bumps over the block. Static drop inside the block, from those bumps to any cell or SRAM
pin, must stay within 2% of the supply on each net at full load.
