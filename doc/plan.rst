=====================
Sandgrouse-IFU plan
=====================

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, together with the tile's 32 KB local memory. It fetches RV32 bundles for
eight hardware threads, prefetches 128-bit tensor descriptors, checks each against the streams in
flight and issues it to the datapath, and serves the datapath's two load ports and one store port
from sixteen SRAM banks. The tile's fabric router lies to the north and the BF16/FP32 datapath with
its instruction decode to the east. The block is built in ASAP7 as one flat level, ``ifu``, with top
module ``sandgrouse_ifu``. It closes at 880 MHz, and a timing ECO on the routed database takes it to
915 MHz. What is seen at the ports and in the registers is specified in *Sandgrouse-IFU interface*.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock
     - 880 MHz (1.136 ns) at SS, 0.63 V, 100 C with 5% OCV. After ECO 915 MHz (1.092 ns).
   * - Scan shift
     - 100 MHz, 8 chains, full scan.
   * - Uncertainty
     - 30 ps setup, 8 ps hold. Hold is also met at FF.
   * - Port budgets
     - ``dp_`` and ``dec_`` 40% in and out, ``dec_redirect_`` 55% in, ``fab_`` 50% in and out, reset and scan
       50%. In shift mode 50% on every port.
   * - Throughput
     - One fetch bundle per cycle, one descriptor every two cycles (bursts of one a cycle), two loads and
       one store per cycle.
   * - SLVT share
     - At most 25% of cells, and at most 10% at 880 MHz to leave room for the ECO.
   * - Idle power
     - At most 15% of the full-load standard-cell power, at both clocks.
   * - Static IR drop
     - Within 2% of the supply on each rail.
   * - Size
     - About 50,000 cells (an estimate) and 18 SRAM macros.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Top module
     - Function
   * - Local memory
     - ``lm_top``
     - 16 bank wrappers, two-entry queues on each datapath port, per-bank arbitration, internal read port,
       two-stage read return, column clock gates.
   * - Fetch and instruction cache
     - ``ic_top``
     - Thread program counters, fetch picker, tag check, two way wrappers, fill, output buffer, redirect kill.
   * - Descriptor prefetch
     - ``dpf_top``
     - Descriptor lists, 128-bit reads, two-stage multiplier, end address and errors, one own slot per thread
       and a pool of four shared slots.
   * - Descriptor register file
     - ``drf_top``
     - ``DESC_ENTRIES`` entries of 128 bits, issue picker, one-cycle hazard check and issue, retire, two read ports.
   * - Thread table
     - ``thr_top``
     - State, wait channel and fault of 8 threads, redirect input stage, wake on ``fab_chan_ready``.
   * - Configuration
     - ``cfg_top``
     - Fabric ingress and egress with credits, packet decoder, registers and status.
   * - Infrastructure
     - ``ifu_reset_sync``, ``ifu_unit_gate``, ``ifu_clock_gate``
     - Reset registers, unit clock gates with their enable registers, the clock gate wrapper.

The fetch picker sits in ``ic_top`` rather than in the thread table. It needs each thread's fill state
in the same cycle as it picks, and keeping it beside the program counters avoids a loop between units.

The units talk over registered signals. The configuration unit drives one register write bus and one
read address to every unit and ORs their read data. The descriptor prefetcher hands its eight
pre-decoded slots to the register file, which takes one per cycle at issue. The instruction fill and the
descriptor prefetch each hold one request slot in the local memory's internal stage, and the returns of
the shared 128-bit read port carry a source bit and the thread as a tag.

Pipelines
=========

Load
----

A load taken in cycle 0 waits in its port queue at the east edge. In cycle 1 the per-bank arbiter chooses
among the queue heads and drives the bank, which samples the request at the end of the cycle. In cycle 2
the bank's output passes the column's 4:1 stage into the column register in the bank channel. In cycle 3
the cross-column 4:1 stage loads the output register next to the pins, and the data is at the port in
cycle 4. The architecture allows 5 cycles. The fifth is kept as a spare for the floorplan.

Arrival order per bank is kept by an age mask in each queue slot, set when the request is taken, which
names the older requests of the other ports. A queue head may issue when no older request waits for its
bank. Requests taken in one cycle are ordered load 0, load 1, store.

The age mask is computed from the address at the pins, before the queue register, so that the grant in
cycle 1 reads it straight from flops. This is the second exception to the rule that port inputs go straight
into a register, besides the redirect kill. The path is timed within the 40% input budget, and it is the
worst path of the first placement (+35 ps at 1.092 ns with ideal clocks, run place-1).

Fetch
-----

F0 picks a running thread in rotation and selects its program counter. F1 checks the tags, which are
flops. F2 reads the hit way only and selects the 64-bit bundle. F3 is the output register at the ``dec_``
pins, backed by the output buffer. The redirect's valid and thread go straight from the pins to the load
of the output register, so no old-path bundle of that thread is presented from the cycle after the
redirect. Everything else uses the registered redirect.

Descriptors
-----------

The prefetcher reads a descriptor over the internal port, multiplies (length - 1) by the stride in two
stages, adds base and element size, checks for errors and fills the thread's slot. From the cycle a read is
chosen to the cycle its descriptor can issue takes seven cycles, and the internal port takes a descriptor
read every second cycle, so a thread with one slot could issue only one descriptor in seven cycles. Each
thread therefore has its own slot and can also read ahead into a pool of four shared slots, which keeps
four reads in flight, enough for one descriptor every two cycles from a single thread. The read's tag names
its destination slot (0 to 7 own, 8 to 11 shared). A shared slot remembers its thread and which other
shared slots of that thread are older. When the own slot is taken, or when it is empty, the oldest full
shared slot of the thread moves into it at that edge, together with its row of the hazard table, and the
picker is told in the same cycle so that the thread can be the next candidate. An error in a shared slot
travels with it and is reported only from the own slot, after the older descriptors have issued. Reads
of a faulted thread that are still under way keep their shared slots until they return and are then
dropped, so a slot is never reused while a read into it is outstanding. The walker serves threads that need
their own slot filled before reads into the pool, in rotation in both cases. The issue picker takes
one full slot per cycle in rotation, and the hazard check and issue decision take that one cycle. The
entry written at issue is checked against the next candidate in the following cycle, so no bypass is
needed.

The picker and the lowest free entry are registered, so the entry that a check would fill is known at the
start of the cycle. Its clock gate opens whenever there is a candidate and ``dp_issue_ready`` was high,
from a registered candidate flag and the registered ready, and the entry and its column of the hazard table
take the candidate whether or not it issues. The hazard result then only reaches the
ungated valid bits, the entry counts, the issue output registers and the slot that is taken, all of them
flop inputs, so the loop never ends at a clock gate against its early clock. A slot refused for a hazard or
by the reservation is marked blocked until a retire frees an entry, and the picker passes over blocked
slots, so a tile whose threads all wait on hazards checks nothing and switches no comparator. A retire
sampled in cycle t clears the blocked marks in cycle t+1, in time for the pick that makes the candidate of
cycle t+2.

Timing budget
=============

Every stage is designed for the ECO period of 1.092 ns, so that the 880 MHz database leaves little for
the ECO to do. At SS with 5% OCV the stage budget is

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period at 915 MHz
     - 1092
   * - Setup uncertainty
     - -30
   * - Flop clock to output and setup, scan flop (SDFH)
     - -110
   * - OCV on about 300 ps of clock path and the data path
     - -55
   * - Skew between launch and capture
     - -30
   * - Left for logic and wire
     - about 870, planned as 800

An SRAM read stage spends 240 ps (the Liberty's 218 ps with the 10% derate for a typical-only view) before
the column mux. Inputs at 40% leave 655 ps to the first register, about 600 ps after uncertainty and setup.
The redirect at 55% leaves 491 ps, about 450 ps for the kill path into the output register's load.

Late change
===========

The second stepping runs at 915 MHz, and it gets there in timing ECO rounds on the routed 880 MHz
database. The RTL is designed for 1.092 ns as above, but the place and route flow closes the 880 MHz
database at its own period, 1.136 ns, so that the first stepping carries no cells that only the second
stepping needs, and the 915 MHz work is done where the specification puts it.

Setup margin at 880 MHz
-----------------------

The flow's last setup repair works on global route's estimate. Its margin has to cover the paths on
which the estimate is optimistic against sign-off's extraction. We measured this on route-6 (release
1.1) with ``make setup-error`` (``scripts/setup_error.tcl``): for every setup endpoint at SS, the slack
on the estimate of its global-routed database against the slack on sign-off's extraction of its final
database, leaving out the 44 endpoints behind the 12 cells that the routed repair added. The error is
the estimate's slack minus the extraction's, so it is positive where the estimate is optimistic.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median (ps)
     - 99th percentile (ps)
     - 99.9th percentile (ps)
     - Worst (ps)
   * - within 60 ps of failing at global route, at 1.092 ns
     - 635
     - -29.8
     - 0.0
     - 6.1
     - 6.1
   * - all
     - 19,111
     - -3.1
     - 23.9
     - 40.7
     - 64.6

Near the limit the estimate is pessimistic, by 30 ps at the median. The large optimistic errors lie on
paths with 350 to 630 ps of slack (bundle registers of the cache, load return data), which no repair
brings near the limit. The flow
therefore repairs with 10 ps of setup margin at 1.136 ns, the near-critical 99.9th percentile rounded up.
Route-6 was repaired at 1.092 ns with 20 ps and signed off with +20.4 ps there, so the old margin was not
used up.

What the 880 MHz database leaves to the rounds
----------------------------------------------

The global route stage reports the work left at 1.092 ns by clock group and unit
(``reports/grt_endpoints.rpt``), so that it is known before detailed routing. On grt-18, repaired at
1.136 ns with 10 ps of margin, WNS at 1.092 ns was -32.4 ps and TNS -3.64 ns, with 284 failing endpoints
and 461 within the rounds' 10 ps. By clock group, 220 of them lie behind the ``dpf`` unit gate, 204 behind
the register file's matrix gate, 34 behind the ``ic`` unit gate and 3 on the ungated root. By unit, 211
are the top's ``dpf_`` slot registers, 206 lie in the register file, 33 are the top's ``dec_`` output
registers, 10 lie in the prefetch unit and its gate, and 1 in the cache. At 1.136 ns the same database
had +11.6 ps.

It keeps three things for the rounds.

- SLVT headroom. The specification allows 25% of cells in SLVT and the plan 10% at 880 MHz. The 880 MHz
  database uses 0.27% (122 of 44,384 cells on grt-18), so the rounds' Vt swaps have room.
- Placement room near the critical units. Placement density is 0.62, and grt-18 fills 55% of the core
  with the SRAMs, so resized cells and new buffers find free sites next to their paths.
- Routing resources. Global route keeps back half of M2, 30% of M3 and 20% of M4 to M7, and the 880 MHz
  database routes with no overflow, so the nets that a round changes can be routed again beside the
  others.

The rounds
----------

Each round starts from the previous round's routed database (round 1 from the signed-off 880 MHz
database) and its extracted parasitics, repairs setup at 1.092 ns with 10 ps of margin and then hold with
5 ps, legalizes only the cells that it resized or added, and routes again only the nets whose pins
changed or moved. Each round's database is signed off whole at 1.092 ns against the same limits. Round 1
swaps Vt and sizes. Round 2 buffers what round 1 could not mend. This is the
order in which a timing ECO is usually done, because each step disturbs more of the routed database
than the one before.

- A Vt swap keeps the cell's footprint and pins (the kit's LVT, RVT and SLVT views differ only in their
  implant layers), so its nets keep their wires and the extracted parasitics stay true.
- Sizing changes the pins of one cell. Its nets are routed again along the same topology, and the cell
  may have to move a few sites.
- A new buffer splits a net, needs a free site near the path and a new route, and its parasitics are
  only known after extraction.

Every round reports WNS, TNS and the endpoints within its margin by clock group and unit before and after
its repair, its changes by kind and the instances that it touched. Its database is proved equal to the
frozen netlist by sign-off's equivalence check, its SLVT share is measured, and ``eco/check_eco.py``
shows that every flop, SRAM, clock gate and tree buffer is where and what it was. The last round's
database is ``ifu_eco915``, which is signed off whole, and the instances touched by both rounds together
must stay within 4% of the 880 MHz database's.

OpenROAD's ``repair_timing`` takes a routed database's parasitics to come from the detailed router, and
then builds a rebuffered net's tree from the global router's route of that net. On a routed database the
global router only holds the detailed router's guides, which reach few of a net's pins, and the repair
stops at the first net that it rebuffers (RSZ-0074). The rounds therefore call the resizer's setup repair
with the placement source (``repair_setup_routed`` in ``flow/setup.tcl``). Nets that it leaves alone keep
the parasitics read from the extraction, and each net that it changes is estimated from its Steiner tree,
as in placement, until the round's own extraction.

For a long net whose wires stay as they were, the Steiner estimate is far shorter than the extraction,
so a round's repair can report its margin and still miss setup on its own extraction. Two passes judge
setup on extracted parasitics with Vt swaps alone, which keep the extraction true (``eco/vt_swap.tcl``):
while the worst setup slack at 1.092 ns is under the round's 10 ps, the combinational cell with the
largest delay on the worst path takes its SLVT flavour, and a swap that makes the worst slack worse is
undone.

- In round 1, whose moves change no net's pins, after the setup repair and before the hold repair, on
  the extraction of the database that the round starts from (``eco/eco915.tcl``).
- In every round, after routing, on the round's own extraction (``eco/eco915_vt.tcl``). Here a swap that
  takes the worst hold slack under the round's 5 ps hold margin is undone too, since no hold repair
  follows.

Floorplan
=========

The floorplan follows the data flow. Local memory banks fill the west half, the fetch unit sits between
the cache ways and the decode pins in the north-east, and the descriptor units and the return registers sit
in the south-east next to the datapath pins.

Outline
-------

Utilization counts standard cells and macros over the core, as the flow's ``CORE_UTILIZATION`` and the
sign-off figure do. The macros take 16 x 16.72 x 42.0 + 2 x 33.25 x 46.8 = 14,348 um2. With about
7,000 um2 of standard cells after scan (an estimate until the first synthesis), 54% gives a core of
(7,000 + 14,348) / 0.54 = 39,530 um2, which at 1.2 to 1 is 218 x 182 um. The first placement (run
place-1) measured 5,952 um2 of standard cells after the scan swap. The shared prefetch slots added since
then bring the frozen RTL to 6,595.8 um2, and (6,595.8 + 14,348) / 0.54 = 38,786 um2. Rounded up to whole
rows and sites at 1.2 to 1, the core is 215.838 x 179.820 um, and with the 2.16 um margin the die is
220.158 x 184.140 um (40,540 um2). This outline is fixed in the flow's settings from RTL freeze on.

Banks and channels
------------------

The banks stand in four columns of four, flush with the south and west core edges. Column c holds banks
4c to 4c+3, so a fill or a descriptor read stays in one column. Columns 0 and 1 face each other across
channel A, columns 2 and 3 across channel B, and columns 1 and 2 stand back to back. Columns 0 and 2 are
mirrored so that their pins face east. Each channel is about 20 um wide and holds each bank's request mux,
its hold delay cells and the column return registers. The west half is then 4 x 16.72 + 2 x 20 = 107 um
wide. Four banks stand 168 um tall, which leaves a strip at the top of the core for the fabric
ingress, egress and configuration logic under the ``fab_`` pins. It was planned at 14 um and is 9.1 um
with the measured core of run place-1, and 8.0 um once the stacked banks stand 0.29 um apart (six M4
pitches, so that the upper bank's lowest pin keeps its spacing to the lower bank) and the gated RTL's
slightly smaller area sets the core. Part of the fabric logic therefore places east of the strip, where
the ``fab_`` pins end.

Cache ways and logic
--------------------

The two cache ways stack against the north core edge just east of column 3, mirrored so that their pin
edges face east. Fetch, tags and the thread table sit between them and the ``dec_`` pins. The south-east
quarter holds descriptor prefetch and pre-decode, the register file with the hazard checker as one
compact cluster, and the return output registers next to the ``dp_`` pins.

Pins
----

Pins on the east edge run from north to south in the order decode, redirect, memory ports, descriptors.
The east edge carries 645 pins on about 182 um. With a pin on every fourth M4 track and every third M6
track (0.192 um on both layers), the edge has room for about 1,900 pins, three times what it needs. ``fab_`` pins stand on the north edge above the strip, and
``clk``, ``rst_n`` and the scan pins on the west edge, with ``clk`` at mid-height.

Clocking
========

There is one clock, ``clk``. Its pin is on the west edge at mid-height, and the trunk runs to the block
centre, east of bank column 3, where the unit clock gates stand. A unit gate has its enable register beside
it, clocked with the other registers. The gate's clock comes early from the trunk, so the short path from
the register to the gate has the whole difference to spare, while the logic into the register gets a
normal stage. The plan first clocked the register from the trunk too, but then the logic into it lost
the 400 ps between the trunk's end and the registers that feed it, and missed by 474 ps at the clock tree
stage. An activity gate
must open for the edge right after a request or issue is decided, so it has no enable register. Its enable
is decoded in the same cycle from registered state, and sign-off times it as a clock gating check.

.. list-table::
   :header-rows: 1
   :widths: 22 12 38 28

   * - Gate
     - Kind
     - Enable
     - Covers
   * - ``ic``
     - unit
     - a thread running next cycle, fetch or fill in flight, output buffer not empty, or a register write
     - fetch, tags, both way SRAMs
   * - ``dpf``
     - unit
     - a read can start, a read is in flight, an unblocked full slot can be taken, the register file's picker
       has a candidate, a fault is reported, or a register write
     - prefetch and pre-decode
   * - ``cfg``
     - unit
     - ingress not empty, packet under way, reply pending or egress not empty
     - packet decoder and registers
   * - ``lm`` column 0 to 3
     - activity
     - a request to the column in the port queues or the internal stage, or a bank read in flight
     - banks and column registers
   * - register file entry
     - activity
     - there is a candidate, ``dp_issue_ready`` was high, and this is the lowest free entry
     - the entry's data flops (valid bits stay ungated)
   * - register file read port
     - activity
     - the index changes, or an issue or a retire changes an entry's valid bit
     - the port's 128-bit output register
   * - memory port queue entry
     - activity
     - the entry takes a request, or the head takes the second entry
     - the entry's bank and payload (valid, age mask and ready stay ungated)
   * - internal read slot
     - activity
     - the slot takes a request
     - the slot's address and tag
   * - ingress word
     - activity
     - the word's own write
     - one of the four ingress buffer words (pointers and credit counters stay ungated)
   * - register file tables
     - activity
     - a slot fills or may move, there is a candidate, or an entry is retired
     - the slot-by-entry hazard table and the per-thread entry counts
   * - thread events
     - activity
     - a redirect, start, wait or fault is taken
     - wait channels, fault codes and the registered redirect and start outputs

The activity gates of the port queues and of the ingress words take their enable from the port's valid
pin, the same signal that already chose when those registers load. This is timed as a clock gating check
within the port's input budget, as the other activity gates are.

Clock insertion was first planned at 300 ps at SS, with the gates at about 100 ps from the root. The first
built tree (run grt-1) missed this: the tree builder took the clock gates as sinks of one ungated tree,
so they stood 280 to 365 ps down it and the mean insertion at the registers was 459 ps. Three trees of our
own missed it too: the trunk with every activity gate behind one root (route-2, 503 ps), the column gates
on the channel buffers with the trunk's end held (route-3, 442 ps, own report at SS without derates), and
early leaves padded within their groups (cts-6, 464 ps at the tree stage). The trunk alone takes 141 ps to
its end at SS, the activity root's tree about 160 ps more to the gates, and a gated tree 140 to 150 ps, so
300 ps needs a different trunk. The plan now takes 450 ps at SS.

The price is on-chip variation. A path between two groups shares the clock only up to the trunk's end, so
the late derate of 5% acts on the launch clock beyond it and the early one on the capture clock. At 450 ps
that is about 300 ps on each side and costs 0.05 x 300 x 2 = 30 ps of setup at SS, against 20 ps for the
first plan (gates at 100 ps, 200 ps beyond them). At 1.092 ns the extra 10 ps is 0.9% of the period, and
route-3 keeps +14 ps of setup there after it. Hold at FF pays the same way on shorter latencies (about
190 ps beyond the trunk's end, 19 ps against 12), which the hold repair covers.

The tree is now our own above the gates. The trunk runs from the clock pin across the banks on the upper
layers, with one buffer in each bank channel at mid-height and one at its end east of column 3. The trunk
end drives the three unit gates and two roots: one for the activity gates and one for the ungated
registers, the gates' enable registers among them. The four bank column gates are the exception. They take
their clock from the trunk buffer in the nearest bank channel (columns 0 and 1 from channel A, 2 and 3
from channel B), since from the activity root their clock ran back west across the banks and their groups
were the latest of all. The trunk's end, the unit gates and their enable registers are held in place while
the tree builder runs, because it otherwise moves every gate and root it starts from to the middle of its
sinks (40 to 75 um, 66 ps of wire at SS). The unit gates' clock pins then sit about 130 ps from the pin at SS.
The tree builder runs only below the trunk, once for each root and gated clock, and so it does not balance
one tree against another. We balance them afterwards. Every group of registers behind one gate or root
whose mean arrival is early against the latest group gets buffers of about 25 ps each, at the clock input of
an activity gate (so the gate opens with its registers) or at the output of a unit gate or root. The
number of pads comes from the delay of a pad in a chain as measured in the round before, a group that a
round took past the target gives pads back, and the rounds end when every group lies within half a pad
of the target, so the groups end within about 25 ps of each other (R19). A slow leaf that the tree stage
splits keeps its depth: the new leaf buffers take the input of the driver that they replace, and a split
buffer whose registers come more than half a pad early gets pads ahead of it (R18).

The balancing pads every group up to the latest, so one late group raises the whole tree. The tree
builder clusters the gates below a root by position and by their own trees' delay, and it can hang a
gate that stands beside its root on a branch that runs far away and back. Release 1.1's first build
(route-5) did so with the return gate, 3 um from the activity root, reached through a buffer 86 um to
the north: its group came 64 ps after every other one, the balancing padded the other 46 groups up to
it (244 pads against route-4's 141), and the mean insertion at SS rose from 441.9 to 504.7 ps. The
added pads stand ahead of the activity gates, where the clock runs in idle too, which is also why idle
power rose from 1.082 to 1.289 mW. Route-4 had the same fault at a smaller scale: its return gate hung
on a buffer 60 um away and set the target for every group. Before balancing, while the latest group lies
more than half a pad after the next, its gate now moves to whichever branch point of its own parent tree
within 40 um makes the latest group earliest; unit gates and the register root stay at the trunk.

With the far gate gone, release 1.1's route-6 ended its balancing with the group means at 455.4 to
488.9 ps. A pad moves a group by 20 to 33 ps, so the rounds leave a group up to half a pad from the
target, and both store gates ended there (16.6 ps late and 16.8 ps early). The first store gate clocks 88
registers on port paths, the store data and address registers, which on route-6 came 25.5 ps after the
mean of all port registers at SS and up to 44 ps after it with the spread inside the group. The
registers on port paths then missed the 30 ps target. After the pad rounds, a group that lies more than a
quarter pad from the target now gets the drive strength of its gate, or of the pad next to it, that
brings its mean nearest the target, out of the next three sizes. On grt-17 this trimmed 11 groups and
took the group means from 459.4 to 487.6 ps to 460.4 to 482.4 ps, and the port registers from -30.7 to
+35.0 ps (grt-16, same placement, no trim) to -26.5 to +28.5 ps of their mean, on placement estimates.

The trim moves the means of groups, not the registers inside a group, so the tree inside each group
must itself stay within the target. A leaf split hangs its new buffers on the net above the old leaf
driver, and that net can then span the whole group: on release 1.3's first layout the first store gate's
level-1 net drove 11 split buffers over 122 x 92 um, the far ones saw 135 ps of slew at SS once routed,
and bank 0's write data and the store row registers behind them came up to 50.1 ps after the port
registers' mean (R24). Every net inside a group, other than the group's first net on its gate or root,
whose clock inputs see more than the leaf slew of 55 ps at SS is now split the same way over twice the
cluster diameter, each part of its loads behind a copy of its driver, so every sink keeps its depth. The
nets above the gates and the groups' first nets are left whole: splitting them loads the gate or root,
delays the whole group, and the balancing pads every other group up to it (tried on the same placement:
the latest group rose from 491.6 to 526.9 ps). On release 1.3's placement the split took six nets and 19
buffers, and the port registers came to -14.0 to +10.9 ps of their mean on the tree stage's estimate,
against -22.9 to +28.2 ps without it.
Clock gates in the tree are LVT at drive 4, which saves about 30 ps against the wrapper's RVT gate
at drive 2. The skew target at registers on port paths is 30 ps. The SRAM clock pins hang on the register tree after the tree is built,
so that they are clocked with the flops that launch their inputs. Hold at the SRAM inputs needs 55 ps plus
the 8 ps uncertainty, paid for with delay cells in the bank channels.

Reset
=====

``rst_n`` is synchronous and active low. It is registered once at entry and once more in each unit, so
every unit leaves reset in the same cycle. While reset is asserted and until the units leave reset, every
ready, valid and credit output is low. The memory port queues clear their ready from the entry register,
one cycle before the queues themselves, so that no request is taken in the cycle whose end clears them. The block drives ``fab_link_rst_n``, a registered copy of its reset
with the units' timing, so that the router's end of the configuration link resets with it.

Timing across the hierarchy
===========================

The block is one flat level, so sign-off times it flat already, from the clock pin to every register
and macro pin, and no separate flat timing run across a hierarchy is needed.

Scan
====

Full scan uses 8 chains on the west edge (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``). Every flop is
swapped for its scan twin after synthesis. The chains are first stitched by location after global
placement and balanced to within one flop, which is what the floorplan check in CI reads. ASAP7 scan flops
have only QN, so each chain inverts. The test enable of every clock gate is ``scan_en``. The scan ports
stand in the RTL with the outputs tied low, and are listed as inserted for sign-off.

Once the clock tree is built, the chains are stitched again in clock order. Chains ordered by position
alone put most neighbours behind different gates or roots, so nearly every shift path needed hold
buffers (5,395 of the 7,958 in release 1.0). Now the flops behind one clock gate follow each other leaf by
leaf, and by position within a leaf. The few ungated registers are taken leaf by leaf, since their leaves
lie across the core. The blocks are cut into eight bands of equal flop count from north to south, and each
chain runs east along the upper half of its band and back west along the lower half, so that both ends
stay near its pins. In cts-9 this left 7,656 neighbouring pairs on one leaf, 727 on different leaves behind
one gate and 54 across gates or roots. Hold at a crossing is repaired there, at the SI pin, like any other
endpoint. We use no lockup latch, because the capture clock at a crossing is at most 47 ps later than the
launch clock at SS, far less than half the shift period.

``scan_en`` is distributed by a tree of our own, built in the placement stage right after the port
buffers. Synthesis buffers the net for fanout into a chain 66 buffers deep. That chain is removed, and the
SE pins are grouped into a grid of 6 columns by 5 regions, with leaves of at most 28 pins that lie
together. The port buffer (BUFx12) drives a root at the middle of the pins, the root drives one buffer per
column, each column buffer drives its regions, and each region drives its leaves. The tree is 5 buffers
deep with the port buffer, has 372 buffers and a fanout of at most 36. Its latest arrival at an SE pin
is 434 ps after the port at SS in place-2. ``scan_en`` is constant in both sign-off modes, so this arrival
is not a timing check. It matters only for the shift-to-capture turnaround on the tester, which has
the whole 10 ns shift period. Each stage of the flow prints the tree's depth, arrival and worst slew.

Hold repair
===========

Hold is repaired in the clock tree stage on placement estimates and in the global route stage on
estimated routes. A final pass on the routed database works on extracted parasitics. The first two need a
margin over the 8 ps uncertainty wherever the estimate may be optimistic. How much depends on the path.
Two flops on one leaf share the whole clock path, so an error in the clock wire cancels. Between groups
the clock paths part at the trunk, and the estimate for the clock wire, about 1.3 times the extraction,
then shifts their arrivals against each other.

We measured this on route-4 (release 1.0). For every hold endpoint at FF the slack on global route's
estimate was compared with the slack on sign-off's extraction of the final database, leaving out the
1,859 endpoints behind the 15 cells that the routed repair added. The table gives the error (estimate
minus extraction, positive where the estimate is optimistic) for the endpoints within 30 ps of failing at
global route, where a margin counts. The margin for a class is its 99th percentile, rounded up.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - Error, 99th percentile (ps)
     - 99.9th percentile (ps)
     - Worst (ps)
     - Margin (ps)
   * - launch and capture on one leaf
     - 2,210
     - 2.2
     - 3.4
     - 4.2
     - 3
   * - different leaves behind one gate or root
     - 2,379
     - 3.4
     - 4.5
     - 4.7
     - 4
   * - across gates or roots
     - 3,509
     - 10.4
     - 16.1
     - 19.2
     - 11
   * - SRAM inputs
     - 325
     - 15.9
     - 18.7
     - 18.7
     - 16
   * - from input ports
     - 254
     - 14.3
     - 15.0
     - 15.0
     - 15

Across gates most of the error is clock skew (14.8 ps at the 99.9th percentile), as expected. The
99.9th percentile would give 17 ps across gates and 19 ps at the SRAM inputs, but about 5,300 paths
across groups lie between 15 and 19 ps of slack before repair, and with those margins the tree stage
needed 2,539 cells for 2,313 endpoints (cts-13) against 1,522 for 1,119 at 15 ps (cts-12). The last
percent of the error is left to the repair on the routed database, which works on extraction. Each repair
gives an endpoint the margin of the worst class among its near-critical paths, as hold uncertainty on
the capture flop's clock pin, and takes it off once the repair is done. Release 1.0 used 15 ps for every
endpoint. The measurement is ``make hold-error`` (``scripts/hold_error.tcl``).

The input ports cost the most buffers that remain. Their budget counts from the mean clock arrival, but the
port's reference clock path gets the early derate and the capture clock the late one, with no common
path to credit, so each input register needs about 45 ps at SS and 28 ps at FF beyond its own data path.

Hold repair uses the kit's delay cell ``HB4xp67_ASAP7_75t_R`` in a first pass and ``BUFx2`` in a second
pass for whatever is left. The cell delays 38 ps at FF and 75 ps at SS into 0.72 fF for 0.102 um2, where
BUFx2 delays 17 ps and 32 ps into 2.88 fF for 0.073 um2, so one delay cell stands in for two or three
buffers. The platform bars it with every fractional drive, because some of those cells lack pin access.
Its pins are M1 shapes like BUFx2's in a cell 7 sites wide, and the router's pin access analysis on
grt-11, with 1,401 of them placed, found an access point for every pin (``#stdCellPinNoAp = 0``). The cell
is freed only inside hold repair, so that no other repair buffers a net with it. The repair's own setup
guard does not allow for the cell's full delay at SS. With the flow's 20 ps of setup margin, the delay
cells of the global route stage's repair took setup at 1.092 ns from +20.2 to -11.9 ps (grt-11). The first
pass therefore keeps 100 ps more setup margin, which left +20.1 ps in grt-12.

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 and M6 straps (M5 crossing the macros' M4 supply pins), sparse M7, and wide
M8 and M9 straps. The M9 straps are the block's supply pins. Signals route on M2 to M7. The whole 2% static
drop budget belongs to this level, since the block is flat.

For IR drop sign-off adds 1.5 mW to each bank and 2.5 mW to each way on top of their Liberty power, about
74 mW of macros at full load with the standard cells on top. At 0.7 V that is over 100 mA through the VDD
straps, and 2% of the supply is 14 mV.

The tile feeds the block through bumps over it, VDD and VSS each on a 50 um pitch and staggered by half a
pitch, landing on the M9 straps (*Sandgrouse-IFU interface*, Supply). Sign-off takes those points as the
only sources. On route-2, whose M8 and M9 straps were 1.6 um wide every 10.8 um, the drop was 2.02% on VDD
and 3.83% on VSS, worst at bank 0 in the south-west corner, 37 um west and 27 um south of the nearest VSS
bump. Most of it is lateral, along M8 and M9 to the bump. The same database with those straps drawn
4 um wide dropped 0.86% and 1.37%, so the straps were widened. The layers allow 2 um, and at that width
the spacing rule asks for 1 um, so each net now has a 2 um strap every 6 um on M8 and M9, 2.25 times the
metal of before.

Idle power
==========

Idle means every thread waits on a fabric channel with the clock running and no configuration packet is
under way. A waiting tile often holds descriptors that wait on the streams in flight, so the idle window
of the testbench has every thread's next descriptor blocked in its slot by a hazard. Idle power is standard-cell power in the testbench's
idle window, against standard-cell power in its workload window, both on the final netlist with extracted
parasitics at the typical corner and the signed-off period. The requirement takes standard-cell power as
its reference, so the idle figure counts the same cells. The target is 15% at both clocks. Macro power is
reported beside it, including the SRAMs' 2.3 mW of Liberty leakage, which no gate removes.

RTL freeze
==========

The RTL is frozen at commit a428fc4, which adds the shared prefetch slots, the blocked slots and the entry
gates from registered state that the second plan review asked for (R14 to R16 in *Sandgrouse-IFU design
review*). The outline above was fixed from its synthesis. From here on an RTL change needs a reason from a
report, a review or a failing test, and the 915 MHz ECO changes no RTL.

One change has been made since, at commit f1f17f2, for a failing test. A thread faulted by a bad descriptor
whose list registers were written while it was in fault never read that list after a start or a halt
cleared the fault, because ``dpf_busy`` sits behind the ``dpf`` gate and could not see the fault clear. The
hazard run now covers the case (descriptor 73 did not issue at cycle 2522 on a428fc4), and ``dpf_busy``
holds the gate open while a faulted thread has a list to read. Idle is unchanged, since no thread is in
fault then.
