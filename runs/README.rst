====
Runs
====

One row for each run that decided something, failed ones included. Figures are at SS with 5% OCV
unless a column says otherwise. WNS and TNS are setup slack at the clock named, hold is the worst hold
slack at FF, overflow is global-route overflow, DRC counts detailed-route violations. Area is standard
cell area without fill. Each run with a record has a file of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Clock (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-16
     - 954a29d
     - synthesis
     - 1.092
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,385 (before scan)
     - `synth-16 and synth-20`_
   * - synth-20
     - 20f19f7
     - synthesis
     - 1.092
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,385 (before scan)
     - `synth-16 and synth-20`_
   * - place-1
     - bea3c53
     - placement
     - 1.136
     - +0.062
     - 0
     - not run
     - not run
     - not run
     - 5,952 after scan swap
     - `place-1`_
   * - grt-1
     - e5030f6
     - global route
     - 1.136
     - +0.061
     - 0
     - +0.015 (FF)
     - 0
     - not run
     - 7,060 with clock tree and repair
     - `cts-1 and grt-1`_
   * - route-1
     - 828497c
     - detailed route, fill, GDS
     - 1.136
     - +0.043 (sign-off)
     - 0
     - +0.008 (FF, sign-off)
     - 0
     - 12
     - 6,917
     - `route-1 and signoff-1`_
   * - signoff-2
     - c80fb00
     - whole sign-off of route-1
     - 1.136
     - +0.043
     - 0
     - +0.008 (FF)
     - 0
     - 12
     - 6,917
     - `signoff-2`_
   * - place-2
     - e84151f
     - placement
     - 1.136
     - +0.077
     - 0
     - not run
     - not run
     - not run
     - 5,891 after scan swap
     - `place-2`_
   * - grt-2
     - e59eb9f (RTL of 60e912e)
     - global route
     - 1.136
     - +0.063
     - 0
     - +0.015 (FF)
     - 0
     - not run
     - not recorded
     - `cts-2 and grt-2`_
   * - grt-3
     - 6f5c0aa (frozen RTL)
     - global route
     - 1.136
     - +0.054
     - 0
     - +0.011 (FF)
     - 0
     - not run
     - 7,743 at sign-off
     - `route-2 and signoff-3`_
   * - route-2
     - 5a59ce2 (frozen RTL)
     - detailed route, fill, GDS
     - 1.136
     - +0.068 (sign-off)
     - 0
     - -0.007 (FF, sign-off)
     - 0
     - 0
     - 7,743
     - `route-2 and signoff-3`_
   * - eco-1
     - 6095d19 (on route-2)
     - repair on the routed database
     - 1.136
     - +0.067 (flow)
     - 0
     - -0.010 (FF, flow)
     - n/a
     - 0
     - not recorded
     - `eco-1`_
   * - route-3
     - f62be7b (RTL of f1f17f2)
     - detailed route, repair, fill, GDS
     - 1.136
     - +0.040 (sign-off)
     - 0
     - +0.005 (FF, sign-off)
     - 0
     - 0
     - 7,644
     - `route-3 and signoff-6`_
   * - eco915-1
     - 26f6eb1 (on route-3)
     - 915 MHz round, fill, GDS
     - 1.092
     - +0.014 (sign-off)
     - 0
     - +0.005 (FF, sign-off)
     - n/a
     - 0
     - 7,644
     - `eco915-1 and signoff915-2`_
   * - grt-8
     - 622e63c (on route-3's placement)
     - global route
     - 1.136
     - +0.046
     - 0
     - +0.015 (FF)
     - 0
     - not run
     - not recorded
     - `cts-8 to release-2`_
   * - clean-1
     - 6c42ed7
     - detailed route, stopped
     - 1.136
     - +0.069 (flow, route)
     - 0
     - -0.007 (FF, flow)
     - 0
     - 0
     - not recorded
     - `cts-8 to release-2`_
   * - route-4
     - 622e63c (run clean-2, empty build folder)
     - detailed route, repair, fill, GDS
     - 1.136
     - +0.045 (sign-off)
     - 0
     - +0.005 (FF, sign-off)
     - 0
     - 0
     - 7,642
     - `cts-8 to release-2`_
   * - eco915-2
     - 622e63c (run clean-2, on route-4)
     - 915 MHz round, fill, GDS
     - 1.092
     - +0.019 (sign-off)
     - 0
     - +0.005 (FF, sign-off)
     - n/a
     - 0
     - 7,642
     - `cts-8 to release-2`_
   * - grt-9
     - working tree before 96a9082 (on route-4's placement)
     - global route
     - 1.136
     - +0.046
     - 0
     - +0.009 (FF)
     - 0
     - not run
     - 7,403
     - `cts-9 to release-3`_
   * - grt-10
     - working tree before 96a9082 (on route-4's placement)
     - global route
     - 1.136
     - +0.047
     - 0
     - +0.011 (FF)
     - 0
     - not run
     - 7,414
     - `cts-9 to release-3`_
   * - grt-11
     - working tree before 96a9082 (on route-4's placement)
     - global route
     - 1.136
     - +0.015 (-0.012 at 1.092 ns)
     - 0
     - +0.012 (FF)
     - 0
     - not run
     - 7,353
     - `cts-9 to release-3`_
   * - grt-12
     - working tree before 96a9082 (from route-4's global placement)
     - global route, stopped at its scan enable report
     - 1.136
     - +0.057
     - 0
     - not reported
     - 0
     - not run
     - not reported
     - `cts-9 to release-3`_
   * - cts-13
     - ac352a9 (from route-4's global placement)
     - clock tree, stopped
     - 1.136
     - +0.046
     - 0
     - +0.013 (FF)
     - n/a
     - n/a
     - not recorded
     - `cts-9 to release-3`_
   * - route-5
     - ae4b4bb, final stage and after at c9fc82f (run clean-3, empty build folder)
     - detailed route, repair, fill, GDS; 915 MHz round failed
     - 1.136
     - +0.045 (sign-off)
     - 0
     - +0.003 (FF, sign-off)
     - 0
     - 0
     - 7,082
     - `cts-9 to release-3`_

synth-16 and synth-20
=====================

The first synthesis of the whole RTL, with ``DESC_ENTRIES`` at the planned 16, gave 32,994 logic cells
(7,124 flops, 26 clock gates) and 18 macros. That is well under the 50,000-cell estimate, which counted
14,000 cells each for the local memory and the register file. Our local memory came out at about 6,700
cells and the register file at about 8,700, because the port queues hold precomputed bank selects and the
register file keeps no more than the entry data and a slot-by-entry hazard table. No logic is added to
reach a size, so ``DESC_ENTRIES`` takes the top of its 12 to 20 range, the setting that comes nearest.
At 20 entries synthesis gives 37,684 logic cells (7,776 flops, 30 clock gates), 19,427 um2 with macros
(``make cells``). A 12-entry build was not synthesized, since it moves the count away from the estimate.

.. list-table::
   :header-rows: 1

   * - DESC_ENTRIES
     - Logic cells
     - Flops
     - Commit
   * - 16
     - 32,994
     - 7,124
     - 954a29d
   * - 20
     - 37,684
     - 7,776
     - 20f19f7

place-1
=======

The first placement of the full design, at commit bea3c53 (RTL as of 20f19f7), on the floorplan that the
plan describes: core 212.60 x 177.12 um from 54% utilization at 1.2 to 1, 53.9% measured at the floorplan,
banks in four columns, cache ways on the north edge east of column 3, 8 scan chains of 972 flops. Setup
slack at SS with ideal clocks and placement parasitics was +61.7 ps at 1.136 ns and +35.3 ps at 1.092 ns,
with no failing endpoint. All ten worst paths start at ``dp_st_addr`` or ``dp_st_valid``, the store port's
inputs, which the store queue decodes to a bank and compares against the other ports' queued banks before
its first register (see the plan's Pipelines section). The worst register-to-register path has more slack
than these. Hold was not repaired or judged at this stage.

Excerpt of build/ifu/reports/place_1092ps.rpt::

    place at 1092 ps, slow corner: WNS 35.3 ps, TNS 0.0 ps, 0 failing endpoints
    Startpoint: dp_st_addr[1] (input port clocked by clk)
    Endpoint: u_lm.u_st.second_mask[1]_reg
                          436.8  436.8 ^ input external delay
         13   10.9  137.4  139.9  670.8 v _42950_/Y (INVx1_ASAP7_75t_R)
                    15.7    0.0 1003.2 v u_lm.u_st.second_mask[1]_reg/D (SDFHx1_ASAP7_75t_L)
                          -23.4 1038.6   library setup time
                                  35.3   slack (MET)

The fabric strip above the banks came out at 9.1 um instead of the planned 14 um, because the measured cell
area (5,952 um2 after the scan swap) is below the plan's 7,000 um2 estimate, and the core follows the
specification's 54% and 1.2 to 1. The fabric logic places partly east of the strip, next to the ``fab_``
pins at the north-east.

cts-1 and grt-1
===============

The clock tree and global route of place-1, at commit e5030f6, with repair at both corners after the SDC
was read again on the built tree. Global routing finished with no overflow on any layer (M2 at 31% and M3
at 36% of their adjusted capacity, build/ifu/logs/grt.log). Setup slack at SS with estimated parasitics was
+60.5 ps at 1.136 ns and +20.7 ps at 1.092 ns, and hold slack +23.7 ps at SS and +15.0 ps at FF, with no
failing endpoint. The 1.092 ns worst path now runs from the internal port's grant register
(``u_lm.fill_pair``) to a bank, the cycle-1 path that the plan expected to bind.

The tree misses the plan. scripts/clock_tree_report.py on grt.odb (slow corner, estimated parasitics)::

    register and SRAM clock pins        7794 pins, insertion mean  459.2, min  399.8, max  542.0 ps, skew 142.2 ps
    clock gate clock pins                 30 pins, arrival mean  333.3, min  280.5, max  364.5 ps (planned at about 100 ps)
    registers on port paths lie -28.0 to +27.8 ps from their mean
    clock_tree_report: FAIL, mean insertion 459.2 ps against the plan's 300 ps

The tree builder treats the clock gates as sinks of one large ungated tree, so the gates stand 280 to 365 ps
down the tree instead of near its root, and every buffer above them toggles in idle. That is also the
largest part of the idle power miss (see idle-1). The fix is a trunk of our own from the clock pin to the
gates at the block centre, with the tree builder run only on the nets below the gates.

idle-1
======

scripts/idle_power.py on cts.odb (TT libraries, estimated parasitics, macros by their typical-only model,
so an estimate) gave idle standard-cell power of 4.62 mW against 20.57 mW at full load, 22.5% at
1.136 ns, and 22.5% at 1.092 ns, against the specification's 15%. The idle figure splits into 1.88 mW of
clock buffers above the gates, 0.37 mW in the descriptor read ports' output registers, whose gates the
bench reopens in idle by changing the read index, about 1.1 mW of logic that toggles because the bench
drives random addresses and data with valid low, and the flops that stay on the ungated clock (port
queue payloads, the ingress buffer words, the register file's valid bits and hazard table, the thread
table). The SLVT share of grt.odb is 0.37% (174 of 47,429 cells), within the plan's 10%.

route-1 and signoff-1
=====================

Detailed routing of grt-1 at commit 828497c ran 64 iterations in 94 minutes and stopped with 12
violations, all M4 spacing where two stacked banks abut. Each is the upper bank's ``rdata[0]`` pin, 0.048 um
above the lower bank's M4 obstruction, which no routing can clear, so the router spent half its time on
them. The fix is a small gap between stacked banks in ``flow/macros.tcl``. Fill, the final database and the
GDS followed (498,395 filler cells).

The first whole sign-off run on that GDS (``make signoff``, at commit 828497c) ended in SIGNOFF FAIL with 24
checks passed. Timing passed in both modes at every corner with extracted parasitics and 5% OCV. Bench,
coverage, mutants, gate simulation on both netlists, equivalence, RTL against netlist, crossings, placement,
macros, grid, power, IR drop, DRC and LVS passed. The failures were::

    FAIL  structure    fail constant_output: 17 constant outputs not listed under [[allow]]
    FAIL  electrical   fail slew/func/SS: 23 pins over; worst _64647_/A 0.4432 ns (at most 0.32)
                       fail port_buffers: 29 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/TT: 106.92 ps (at most 60), u_lm.column[2].u_column.load1_bank[3]_reg/CLK; 34 of 7776 pins over
    FAIL  routing      fail rules/Metal_Spacing/M4: 12 in .../routing/violations.txt
    ERROR record       runs/signoff.csv has no row for ifu: run once with --record, and commit it

The structure items are bits that the interface defines as 0 or ignores, now listed under ``[[allow]]``
with that reason. The clock slew comes from hanging each SRAM clock pin on a register leaf net up to 64 um
away, and the electrical slew from the single tie cell's long buffered net. Both fixes are committed
(6d2530f) and not yet run through routing. The port buffers are not yet added.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-1)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +42.5 / +187.1 / +266.7 ps
   * - Hold slack, func, SS / TT / FF
     - +26.9 / +16.2 / +7.7 ps
   * - Power on the workload, all / macros
     - 71.6 / 55.6 mW (estimate, typical-only SRAM model)
   * - Static IR drop
     - 0.50% (3.5 mV), fed from all 20 M9 pin shapes, so optimistic
   * - Die
     - 216.918 x 181.44 um, 39,358 um2
   * - Core, utilization
     - 212.598 x 177.12 um, 56.9% with taps, tree and repair
   * - Placed cells, cell area
     - 47,429, 6,917 um2
   * - Wire length, vias
     - 467,830 um, 539,233
   * - DRC
     - 0 markers outside the 16 rules that stock blocks also break (84 of 418 windows checked)

Excerpt of build/ifu/reports/route_summary.txt (the flow's own extraction, 6 to 18 ps more pessimistic than
sign-off's at FF)::

    setup SS/FF: dp_ld1_addr[0] (input, 40% budget) -> u_lm.u_ld1.second_mask[1]_reg: +60.9 ps SS, +283.6 ps FF
    hold SS/FF : dp_st_data[1] (input, min 0) -> u_lm.bank[0].u_bank.wdata[1]_reg: +13.1 ps SS, -5.8 ps FF (TNS -5.9 ps)

signoff-2
=========

The whole sign-off of route-1's database again, at commit c80fb00, with the port bits that the interface
fixes at 0 or ignores listed under ``[[allow]]``, and with ``--record``, which wrote runs/signoff.csv::

    SIGNOFF FAIL ifu (not signed off): 25 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure now passes, and the failures left are those of signoff-1, each listed in signoff/pending. The
figures are those of signoff-1.

idle-2
======

A study run of the RTL of commit c1916ff, which adds activity gates on the wide registers that hold in
idle and keeps the bench's buses quiet in the idle window, taken by the same flow through the clock tree
on 4 threads into a build folder of its own. scripts/idle_power.py on that clock tree database (TT
libraries, estimated parasitics, typical-only SRAM model, so an estimate) gave:

.. list-table::
   :header-rows: 1

   * - Case
     - Idle / full load at 1.136 ns
     - Ratio (the same at 1.092 ns)
   * - idle-1, RTL of 20f19f7, committed bench
     - 4.623 / 20.573 mW
     - 22.5%
   * - quiet bench alone, same database
     - 2.723 / 20.573 mW
     - 13.2%
   * - activity gates alone, committed bench
     - 3.146 / 19.911 mW
     - 15.8%
   * - both, c1916ff
     - 1.082 / 19.911 mW
     - 5.4%

Ungated flops fell from 954 to 230 and the ungated part of the tree from 1.61 to 0.76 mW. What is left in
idle is the tree that feeds the 46 clock gates (0.30 mW), delay buffers from level balancing (0.22 mW) and
the clock pins of the 230 ungated flops (0.25 mW). Setup slack after the tree was +44.4 ps at 1.136 ns and
+18.0 ps at 1.092 ns, and the worst new gating check had 173 ps of slack at 1.092 ns. The study was not
routed, so the routed figures in this folder are still those of the earlier RTL.

place-2
=======

Placement of the gated RTL (c1916ff) at commit e84151f, with stacked banks 0.29 um apart and ``buffer_ports``
in the place stage (181 input and 507 output buffers). The core is 212.274 x 176.850 um at 53.9%, and the
strip above the banks 8.0 um. Setup slack at SS with ideal clocks was +76.7 ps at 1.136 ns and +50.3 ps at
1.092 ns, with no failing endpoint. The floorplan check passes on it. It was not taken further this time.

Own checks on route-1
=====================

The project's own checks on route-1's database with its SPEF (scripts/checks.mk): scan shift passes
through all 8 chains of 972 flops, and SLVT share is 0.37%. Idle power is 4.771 against 20.720 mW of
standard-cell power, 23.0% at 1.136 ns, and 4.961 against 21.553 mW, 23.0% at 1.092 ns (TT, estimate with
the typical-only SRAM model, which adds 36.8 mW in the workload window and 2.32 mW of leakage in idle).
The clock tree report gives a mean insertion of 417.3 ps at SS (355 to 498 ps) and port registers from
-33.1 to +26.7 ps of their mean, both over the plan's figures.

cts-2 and grt-2
===============

The first run of the plan's own clock trunk, at commit e59eb9f on the RTL of 60e912e (the last RTL before
the second plan review), from place-2. The trunk has a BUFx12 in each bank channel at mid-height (x = 28.9
and 82.3 um) and one at its end east of column 3. The tree builder ran only below it, on the two roots and
the 44 gated clocks. The unit gates' clock pins came out at about 130 ps from the pin at SS, against 280 to
365 ps in grt-1.

The separately built trees ended 345 to 552 ps from the pin, a spread of 200 ps between groups, so the
groups were then padded: 121 buffers of about 25 ps, at an activity gate's clock input or a unit gate's
output, brought every group within 25 ps of 530 ps. The mean insertion at SS is 503 ps with placement
parasitics (the stock tree of grt-1 gave 459), so the plan's 300 ps is missed by more than before. Every
register now lies behind a gate or a root fed over the whole die, and the padding raises the early groups to
the latest one.

Two faults showed on the way. Padding after an activity gate left the gate 200 ps before its registers, and
the store port's valid pin, which opens that gate, missed by 10 ps, so activity gates are now padded at
their clock input. And with ``scan_en`` free in the flow, its paths to the unit gates at the trunk started
global route at -161 ps and bought SLVT buffers. ``scan_en`` is 0 in the functional mode and its setup
paths exist only at 10 ns, so the flow now leaves it out of setup repair and still repairs its hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 1.136 ns
     - Setup at 1.092 ns
     - Hold at SS
     - Hold at FF
   * - cts-2
     - +52.5 ps
     - +11.5 ps
     - +25.5 ps
     - +13.0 ps
   * - grt-2
     - +63.2 ps
     - +21.0 ps
     - +30.7 ps
     - +14.8 ps

Global routing had no overflow (M2 at 31.5%, M3 at 35.8%). The run was not routed further, because the
frozen RTL followed.

route-2 and signoff-3
=====================

The first full run of the frozen RTL (a428fc4, with the shared prefetch slots, blocked slots and entry
gates from registered state), at commit 5a59ce2, in which the unit gates' enable registers are clocked
with the other registers. The outline is the fixed one, core 215.838 x 179.820 um, 54.0% at the floorplan.
Synthesis gave 42,902 cells with the macros (38,630 logic cells at sign-off), 8,445 flops in 8 chains of
1,055 and 1,056. An earlier try of this run clocked the enable registers from the trunk, and the new
prefetch gate's enable, a full stage of logic from registers 400 ps later, missed by 474 ps at the clock
tree stage, so that try was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 1.136 ns
     - Setup at 1.092 ns
     - Hold at SS
     - Hold at FF
   * - place-3 (ideal clocks)
     - +60.1 ps
     - +23.9 ps
     - not judged
     - not judged
   * - cts-3
     - +48.8 ps
     - +22.4 ps
     - +19.3 ps
     - +9.7 ps
   * - grt-3
     - +54.1 ps
     - +20.6 ps
     - +12.2 ps
     - +11.4 ps
   * - route-2, flow extraction
     - +63.2 ps
     - not reported
     - +4.7 ps
     - -6.9 ps
   * - signoff-3
     - +68.4 ps
     - not run
     - -0.6 ps
     - -7.3 ps

Global routing had no overflow (M2 at 33.7%, M3 at 37.1%). Detailed routing took 72 minutes and ended with
no violation, so the gap between stacked banks removed the 12 M4 markers of route-1.

The whole sign-off run on route-2's GDS (``make signoff``, signoff-3) passed 24 checks, among them DRC
(on 88 of 437 windows), LVS, IR drop (0.49%), equivalence, the RTL match, gate simulation, crossings and
setup in both modes at every corner. It failed on hold, two electrical items, clock-pin slew and the record,
and on two rows of ``signoff/pending`` under which nothing fails any more (the M4 markers and the port
buffers)::

    fail hold/func/FF: -0.007305 ns (at least 0), scan_in[1] to u_lm.load1_head_bank[1]_reg/SI; 12 of 18648 endpoints miss
    fail slew/func/SS: 14 pins over; worst u_lm.u_st.u_second_gate.u_icg/ENA 0.3635 ns (at most 0.32)
    fail slew/func/TT: 79.56 ps (at most 60), u_lm.bank[0].u_bank.wdata[7]_reg/CLK; 27 of 8445 pins over
    SIGNOFF FAIL ifu (not signed off): 24 passed; failed: routing, slack, electrical, record; open: clocks

The hold misses are scan shift paths from one flop's output straight to the next one's scan input, which
extraction after detailed routing makes a few ps faster than the estimates that hold repair used. The slew
misses are nets that only the extracted parasitics show over the limit. Both call for a repair stage on the
routed database, which is not yet in the flow. The clock-pin slew fell from 107 to 79.6 ps with a
leaf buffer at each SRAM clock pin, and stays over the 60 ps that sign-off sets at TT.

Other figures of signoff-3: standard-cell area 7,743 um2 and 54,640 placed cells, power 72.2 mW at full
load of which 55.2 mW in the macros (estimate, typical-only SRAM model), mean clock arrival 494 ps at SS,
port skew 52.4 ps, 0.38% SLVT.

The own checks on it: scan shift passes through all 8 chains, SLVT share is 0.38%, and the clock tree
report gives a mean insertion of 503.2 ps at SS against the plan's 300 ps, with the registers on port paths
from -42.4 to +37.2 ps of their mean against the plan's 30 ps (both open). Idle power is 6.0% at both clocks (1.285 against 21.540 mW of standard-cell power at 1.136 ns, 1.334 against
22.406 mW at 1.092 ns, on the final netlist with the TT parasitics, with a blocked descriptor in every slot
during idle). The macros add 36.5 mW at full load and their 2.32 mW of Liberty leakage in idle. These rest
on the typical-only SRAM model, so they are estimates. The hand-off views (``make handoff``) were written
from this database.

signoff-4
=========

The same database signed off again at commit 808cd70 with ``--record``, which wrote ``runs/signoff.csv``
with the figures of the frozen RTL. Every figure of signoff-3 came out the same. The run passed 25 checks,
and the record check failed only because its own pending row had nothing left under it::

    fail pending/*: nothing fails under the pending row ifu:record:*: remove the row
    SIGNOFF FAIL ifu (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The row is removed, so slack, electrical and clocks, all in ``signoff/pending``, are what stays open.

eco-1
=====

The first run of the repair stage on the routed database (``flow/eco.sh``, commit 6095d19 before its
second pass was added), on route-2. It read the flow's own extraction, which matched sign-off's: the
typical-corner clock-pin slew report gave 79.6 ps at ``u_lm.bank[0].u_bank.wdata[7]_reg/CLK`` with 49
pins over 52 ps, as signoff-3 did. Seven clock leaves, all but one behind the store port's gates, had their
buffer beside the parent up to 90 um from their sinks, so the slew came from the wire and was nearly the
same at every corner (84.5, 79.6 and 78.4 ps at SS, TT and FF). The stage moved each of those buffers to
the middle of its sinks, fixed 17 slew misses with 19 buffers and 2 resizes at 15% margin, and added 53
hold buffers at 5 ps margin. Rerouting the 152 changed nets stopped once with DRT-1231 at
``u_drf.entries[1969]_reg/D``, a pin on an untouched net, and went through once its neighbourhood (92 nets)
was rerouted too. The stage took 45 minutes, 10 of them in the failed first routing.

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - route-2
     - eco-1
   * - Clock-pin slew at TT, worst
     - 79.6 ps, 49 pins over 52 ps
     - 51.4 ps, none over 52 ps
   * - Setup at 1.136 ns, SS
     - +63.2 ps
     - +67.0 ps
   * - Setup at 1.092 ns, SS
     - +28.3 ps
     - +29.7 ps
   * - Hold at SS
     - +4.7 ps
     - +4.4 ps
   * - Hold at FF
     - -6.9 ps
     - -9.8 ps

Hold got worse. The worst paths end at ``u_lm.u_st.second_payload`` registers, whose leaf had moved: their
clock now arrives 356.6 ps after the edge at FF against 274 ps at the launching flop, and hold repair had
run on the old clock, since the moved leaves' parasitics were still the old extraction. The stage now
repairs hold in a second pass on the routed and extracted result of the first whenever a leaf moves. eco-1
was not taken further, because the fault-restart fix and the wider straps below called for a new run.

ir-1
====

Sign-off's IR drop on route-2 with the tile's bumps as the only sources (``scripts/bump_sources.py``,
commit 11197ba): VDD bumps on a 50 um pitch from (25, 25) um, VSS bumps from (50, 50) um, each landing on
the nearest M9 strap of its net, 16 VDD and 12 VSS points::

    fail drop/VDD: 2.0177 % (at most 2), 14.1 mV at u_lm.bank[1].u_bank.u_ram (10.52, 65.616)
    fail drop/VSS: 3.8329 % (at most 2), 26.8 mV at u_lm.bank[0].u_bank.u_ram (10.52, 22.944)

The worst points are the banks in the south-west corner, 37 um west and 27 um south of the nearest VSS
bump, and the M9 straps were 1.6 um wide every 10.8 um. With the M8 and M9 straps of the same database
drawn 4 um wide by a scratch script (their vias unchanged), the drop fell to 0.86% on VDD and 1.37% on
VSS, so it is mostly lateral along those straps. The layers allow 2 um at most, so the grid now has 2 um
straps every 6 um on M8 and M9 (2.25 times the metal), from the floorplan of the next run on.

cts-4 to grt-6: the clock tree, slew and hold at their causes
=============================================================

These runs took route-2's placement (frozen RTL, commit 5a59ce2) through the clock tree and global route
only, each with one set of changes, to find and fix the causes of route-2's misses. The flow of cts-4
is commit 1f00522, of grt-5 commit 044d00c and of cts-6 and grt-6 commit c3a497d, all on the branch that
a084dbd merged up to cts-4's changes. Figures are the flow's own (SS with 5% OCV and the placement or
global-route estimate) and the own clock tree report (SS, no derate).

Hold. Read side by side, ``scan_in[1]`` to ``u_lm.load1_head_bank[1]_reg/SI`` at FF had +24.4 ps at global
route and -7.3 ps at sign-off. The input's reference, the mean clock arrival, fell from 320.1 to 308.6 ps,
and the data net from the input buffer to the scan input was estimated at 18.6 fF against 11.3 fF extracted
(22.1 ps of data delay less in all). On ``int_rdata[80]_reg`` to a column register's scan input the launch
clock arrived 17.7 ps earlier after extraction, because an upper gated clock net was estimated at 35.9 fF of
wire against 22.3 fF. Over the block the platform's layer capacitance ran 1.30 times the extraction on
clock nets and 1.09 times on signals, and the register clock arrivals at FF fell 2 to 20 ps (mean 12) from
global route to extraction. The uneven part of that is what moves hold, by -11.9 ps at the fifth
percentile of endpoints and up to -31.7 ps on port to scan-input paths. grt-5 judges hold with 0.85 of each
layer's capacitance at the fast corner, the data nets' early delay at 0.7 and a 20 ps margin, which on
route-2's numbers predicts 2 sign-off misses at -2.1 ps instead of 12 at -7.3 ps, for ten times the hold
buffers. Not confirmed by a detailed route.

Slew. The worst pin of route-2, ``u_lm.u_st.u_second_gate.u_icg/ENA``, was slow because the tree builder
had moved the store gate 60 um from the small gate that drives its enable. The configuration registers'
data pins sat at the end of a 142 um net, where extraction gave 42% more slew than the estimate. With the
gates held and a 30% slew margin in repair, pins over 70% of the limit went from 693 to 22.

Clock-pin slew at TT. A buffer's TT output transition is 0.67 to 0.74 of its SS value in the Liberty
tables, but on leaves whose slew comes from the wire TT keeps up to 0.95 of SS (route-2), so the tree
stage holds leaves to 55 ps at SS. The tree builder here has no slew limit of its own, so ``flow/cts.tcl``
splits leaves over the limit among their sinks, and a session with only the TT libraries reports the TT
figure at the tree stage and at global route.

Insertion. Before cts-4 the latest groups were the bank column trees, fed from the activity root at the
trunk's end and run back west across the banks, and every other group was padded up to them. cts-4 clocks
the column gates from the trunk buffers in the bank channels and holds the trunk's end and the unit gates
in place for the tree builder, which had moved them 40 to 75 um (66 ps of wire). The latest group is then
the return gate (483 ps, named in cts-6's log). The trunk alone reaches its end at 141 ps at SS, the
activity root's tree takes about 160 ps more to the gates, and the gated trees 140 to 150 ps, so the plan's
300 ps is out of reach with this trunk.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-3 (route-2)
     - cts-4 / grt-4
     - grt-5
     - cts-6 / grt-6
   * - Mean insertion at SS, own report
     - 510.7 ps
     - 463.7 / 462.4 ps
     - 462.4 ps
     - 463.9 / 462.6 ps
   * - Port registers from their mean
     - -44.1 to +40.8 ps
     - -38.5 to +33.4 ps
     - -38.5 to +33.4 ps
     - -30.2 to +32.3 ps
   * - Clock-pin slew at TT, worst, grt
     - 86.8 ps, 41 pins over 60
     - 52.1 ps
     - 52.1 ps
     - 55.7 ps
   * - Setup at 1.136 / 1.092 ns, grt
     - +54.1 / +20.6 ps
     - +63.5 / +19.6 ps
     - +60.1 / +16.1 ps
     - +64.7 / +20.7 ps
   * - Hold at FF, grt
     - +11.4 ps
     - +2.0 ps
     - +13.4 ps (fitted estimate)
     - +20.0 ps (fitted estimate)
   * - Hold buffers at grt
     - 660
     - 456
     - 4,471
     - 4,393

No run had overflow or a slew or capacitance miss at global route. cts-6 also pads early leaves within each
group. What went unchecked: none of these was routed in detail, so whether grt-5's hold estimate closes
sign-off's misses is a prediction only.

route-3 and signoff-6
=====================

The first full run with the fault-restart fix in the RTL (f1f17f2), the wider M8 and M9 straps, the clock
tree of cts-4 and the repair stage, built by the flow of f62be7b (its stage hashes are that commit's; the
run was made in a second build folder from a084dbd, whose flow files are the same). Synthesis gave 41,954
cells with the macros and 8,445 flops in 8 chains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 1.136 ns
     - Setup at 1.092 ns
     - Hold at SS
     - Hold at FF
     - Clock-pin slew at TT
   * - cts-7
     - +54.2 ps
     - +22.1 ps
     - -4.3 ps
     - +2.1 ps
     - 47.4 ps
   * - grt-7
     - +38.8 ps
     - +12.4 ps
     - +25.5 ps
     - +14.1 ps
     - 46.9 ps
   * - route-3, flow extraction
     - +69.0 ps
     - not reported
     - +12.3 ps
     - -6.7 ps
     - 45.0 ps
   * - eco-2, flow extraction
     - +40.5 ps
     - +14.1 ps
     - +12.4 ps
     - +4.0 ps
     - 45.0 ps
   * - signoff-6
     - +40.5 ps
     - not run
     - +17.2 ps
     - +5.5 ps
     - 45.0 ps

The tree stage split 5 leaves with 15 buffers and padded 33 groups with 144 buffers towards 483.9 ps;
register insertion at SS came to 418.0 / 455.6 / 501.0 ps (min, mean, max, with OCV). Global routing
had no overflow (M2 33.9%, M3 37.5%) and inserted 770 hold buffers. Detailed routing took 65 minutes with
no violation left. The repair stage (eco-2) found no clock leaf over 56 ps at TT and no slew miss,
added 12 hold buffers and rerouted 24 nets in one pass, which took 40 minutes, most of it in the
router's passes over the whole die. The flow's report at 1.136 ns after the stage reads +40.5 ps, as
sign-off does, while the route stage's +69.0 ps came from port references computed before the SPEF
was read.

The first sign-off run on it (signoff-5) passed every check and failed only on three rows of
``signoff/pending`` that had nothing left under them (hold, slew and clock-pin slew), which were then
removed::

    fail pending/hold/*: nothing fails under the pending row ifu:slack:hold/*: remove the row
    drop/VDD 0.91186 % (at most 2), 6.38 mV at u_lm.bank[14].u_bank.u_ram (100.68, 107.904)
    drop/VSS 1.7784 % (at most 2), 12.4 mV at u_lm.bank[0].u_bank.u_ram (10.52, 22.944)
    port_skew/func/SS/clk pass 0.048674 ns (at most 0.0568), u_lm.store_head_bank[12]_reg/CLK at 0.4831, mean 0.4344
    slew/func/TT pass 44.98 ps (at most 60), u_lm.bank[0].u_bank.wdata[7]_reg/CLK; 0 of 8445 pins over

signoff-6 is the same database at f62be7b with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF PASS ifu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (signoff-3)
     - route-3 (signoff-6)
   * - Setup at SS, 1.136 ns
     - +68.4 ps
     - +40.5 ps
   * - Hold at FF
     - -7.3 ps, 12 endpoints
     - +5.5 ps
   * - Pins over the slew limit at SS
     - 14
     - 0
   * - Clock-pin slew at TT
     - 79.6 ps
     - 45.0 ps
   * - IR drop from the bumps, VDD / VSS
     - 2.02% / 3.83% (ir-1)
     - 0.91% / 1.78%
   * - Port skew, sign-off
     - 52.4 ps
     - 48.7 ps
   * - Mean clock insertion at SS, own report
     - 503.2 ps
     - 442.0 ps
   * - Placed cells, cell area
     - 54,640, 7,743 um2
     - 51,946, 7,644 um2
   * - Power on the workload (estimate)
     - 72.2 mW
     - 70.3 mW

The own checks on signoff-6's netlist and parasitics: scan shift passes through all 8 chains (1,055 and
1,056 flops), SLVT share is 0.33% (173 of 51,946 cells), the four-state reset check and the entry-count
bench pass, and the routed pins match the pin file. The clock tree report gives 442.0 ps of mean insertion
against the plan's 450 ps, and fails on the port registers, which lie -23.5 to +52.6 ps from their mean
against the plan's 30 ps. The latest are the store queue's head bank registers on leaves that the tree
stage split (R18). Idle power is 5.7% at 1.136 ns (1.084 against 19.153 mW of
standard-cell power, on the final netlist with the TT parasitics and a blocked descriptor in every slot
during idle), and the SRAMs add their 2.3 mW of leakage in idle. These rest on the typical-only SRAM
model, so they are estimates. ``make handoff`` wrote every view of this database.

What went unchecked: DRC ran on 88 of the die's 437 windows, as sign-off draws them. R18 and R19 of the
second review are open, and their fixes need a new tree, so they are left to the next run.

eco915-1 and signoff915-2
=========================

The 915 MHz round (``make eco915``) on route-3's final database, with signoff-6's SS and FF parasitics.
Before repair the round read +14.1 ps of setup at SS at 1.092 ns and +4.0 ps of hold at FF (flow
extraction), and +5.5 ps of hold at FF with sign-off's parasitics, since the flow repairs every stage at
1.092 ns. Repair at 10 ps of setup margin and 5 ps of hold margin found nothing to do, so the round
touched no instance (``eco/check_eco.py``: 0 of 51,964, every flop, SRAM and clock gate in place), and its
database has route-3's wires. A first try routed that unchanged database again and did not converge
(178 markers after two passes of the whole die, the router's own markers at its tiles' edges, which
sign-off leaves out), so a round that changes nothing now only extracts its database.

The first sign-off run at 1.092 ns (signoff915-1) passed 27 checks, ``frozen`` among them, and failed on
power and IR because the workload ran at the bench's default 1.136 ns::

    fail period/clk: the workload test=workload runs clk at 1.136 ns, and the mode func signs it off at 1.092 ns

The configuration now passes ``+period_ns=1.092`` to the workload. signoff915-2, at 26f6eb1 with
``--record``: ::

    SIGNOFF PASS ifu_eco915: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures at 1.092 ns: setup +14.1 ps at SS and +251.9 ps at FF, hold +5.5 ps at FF, port skew 48.7 ps
against 54.6 ps, clock-pin slew 45.0 ps at TT, IR drop 0.93% on VDD and 1.81% on VSS at 71.8 mW on the
workload (estimate), DRC on 88 of 437 windows and LVS clean, and ``frozen`` reports no change to the logic,
clock tree, pins, pin order or outline (0 cells added, removed, resized or moved, 0 nets rerouted). The own checks on signoff915-2's netlist and
parasitics: ``eco/check_eco.py`` passes (0 of 51,964 instances touched against 4%), scan shift passes
through all 8 chains, SLVT share is 0.33% against the specification's 25%, idle power is 5.6% at 1.092 ns
(1.125 against 19.923 mW of standard-cell power, estimate), and the clock tree report gives route-3's
figures (insertion passes, port registers +52.6 ps against 30 fails). ``make handoff-eco915`` wrote the
views at 1.092 ns. ``make test-routed-checks`` on route-3 showed every own check of a routed database
rejecting its bad inputs (28 cases: scan shift, SLVT share, clock tree, idle power, pins, ECO extent and
frozen cells, bump feed points).

release-1
=========

``signoff run ... --release`` on both configurations at commit 54d78e0, on route-3 and eco915-1, each
with nothing pending in sign-off's terms (the own clock tree row of ``signoff/pending`` has no colon, so
sign-off does not read it)::

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` and passed. No tag was made, since the
run from an empty build folder that a release rests on has not been made. CI on a clean clone then
stopped at the floorplan check on ``gpl.odb``, because placement's slew repair had strung ``scan_en``
through 65 buffers to ``dp_desc1_data[100]_reg``, one more than the check's loop bound. The bound is
raised. The chain itself is a weakness of the scan enable's tree, listed in the README.

cts-8 to release-2
==================

R18 and R19 of the second review, fixed in the tree stage at 622e63c (``flow/cts.tcl``), judged first at
global route from route-3's placement in a scratch build folder (cts-8, grt-8), then built with
everything else by one ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from an empty build folder on a
clean checkout of 622e63c (run clean-2). The split buffers now take the input of the leaf driver that
they replace, and that driver goes. That alone left ``rst_entry_n_reg`` 82.5 ps before the port
registers' mean at the tree stage, because the tree builder had hung it on the ungated root's level-1
net, so a split buffer whose registers come more than half a pad before their group's mean now gets pads
ahead of it (3 pads on one, 1 on three others). Balancing runs after the SRAM clock buffers, counts pads
from the delay measured in the round before, gives pads back, and ends when every group lies within half a
pad of the target (four rounds; group means 471.1 to 496.2 ps at SS, 141 pads).

A second clean run at the commit before (clean-1, 6c42ed7) was started at the same time as a fallback.
Its stages to detailed route gave route-3's figures line for line (synthesis, placement, tree and route
logs' timing lines equal), which shows that the flow repeats at 8 threads. It was paused after its route
and then stopped, since two detailed routes (27 GB each) do not fit the machine's 47 GB at once; clean-2
waited 26 minutes at its route stage for clean-1's to end. clean-2 took 213 minutes, 86 of them in
detailed route (26 of those paused) and 47 in the repair stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (signoff-6)
     - route-4 (signoff-7)
   * - Port registers from their mean, own report at SS: grt / final
     - -30.6 to +52.1 / -23.5 to +52.6 ps
     - -17.8 to +21.2 / -33.8 to +28.7 ps
   * - Sign-off port skew at SS / FF
     - 48.7 / 33.5 ps
     - 41.1 / 24.4 ps
   * - Mean insertion at SS, own report
     - 442.0 ps
     - 441.9 ps
   * - Setup at SS, 1.136 ns / 1.092 ns (grt)
     - +38.8 / +12.4 ps
     - +45.7 / +19.3 ps
   * - Setup at SS, sign-off, 1.136 / 1.092 ns
     - +40.5 / +14.1 ps
     - +45.1 / +18.7 ps
   * - Hold at FF / TT / SS, sign-off
     - +5.5 / +8.8 / +17.2 ps
     - +5.5 / +8.9 / +9.2 ps
   * - Hold buffers at grt / repair stage
     - 770 / 12
     - 830 / 12
   * - Clock-pin slew at TT
     - 45.0 ps
     - 42.3 ps
   * - IR drop VDD / VSS at 1.136 ns
     - 0.91% / 1.78%
     - 0.91% / 1.78%
   * - Placed cells, cell area
     - 51,946, 7,644 um2
     - 51,936, 7,642 um2

Global route had no overflow. Detailed routing ended with no violation; the repair stage (eco-3) added
12 hold buffers and 3 other cells, hit DRT-1231 on one pin and routed the 77 nets beside the changed cells
again, and left +5.1 ps of hold at FF in the flow's extraction. The 915 MHz round (eco915-2) read +19.3 ps
of setup at 1.092 ns and +5.1 ps of hold at FF before repair, changed nothing and only extracted.

    SIGNOFF PASS ifu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ifu_eco915: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    port_skew/func/SS/clk pass 0.041138 ns (at most 0.0568), u_lm.column[0].u_column.internal_pair[1]_reg/CLK at 0.4754, mean 0.4343; 0 of 993 port registers over
    hold/func/FF pass 0.005456 ns (at least 0), u_lm.load0_row[1]_reg/QN to u_lm.bank[15].u_bank.u_ram/addr_in[1]
    setup/func/SS pass 0.018682 ns (at least 0), dp_ld0_addr[0] to u_lm.u_ld0.second_mask[2]_reg/D   (1.092 ns)

Own checks in the same run: reset_xcheck and bench_entries pass; scan shift passes through all 8 chains
on both databases; SLVT is 0.39% (200 of 51,936); idle power is 5.7% at 1.136 ns (1.082 against 19.100 mW)
and 5.7% at 1.092 ns (1.123 against 19.868 mW), estimates on the typical-only SRAM model; the ECO extent
is 0 of 51,954 instances with all 8,509 frozen cells in place; the routed pins match the pin file and the
integration notes' tables. The clock tree report passes the 450 ps of insertion and fails the port
spread at -33.8 ps against 30 ps, so ``make signoff`` ends with ``failed: checks eco915``. The earliest
port registers are the register file's issue and retire registers (``dp_issue_*``, ``u_drf.retire_*``,
``u_drf.u_read*.index_held``) on the ungated root: 17.8 ps before the mean at global route and 34.1 ps
after extraction. The tree stage balances on placement estimates, which put clock wire about 1.3 times
over the extraction (issue analysis of route-2), so the wire-heavy branches come earlier once extracted.
This is the third routed tree to miss the 30 ps (route-2, route-3, route-4); it stays in
``signoff/pending`` with this figure. A fix would balance on extracted clock wires, in the repair stage
on the routed database, and is not made.

release-2: ``signoff run ... --release`` on both configurations in clean-2's checkout, with its new
``runs/signoff.csv``, nothing pending in sign-off's terms::

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 30 passed; not applicable: antenna, rebuilt, levels, faults

What went unchecked: DRC ran on 88 of the die's 437 windows, as sign-off draws them. The hand-off views
of both databases were written (``make handoff``, ``make handoff-eco915``) and checked only for presence.

cts-9 to release-3
==================

Release 1.1 rebuilds the block with the same RTL, outline and limits, to recover the hold buffers of
release 1.0 at their cause. The changes were judged at global route in scratch build folders from
route-4's placement (cts-9 to grt-12, cts-13), then built with everything else by one ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` from an empty build folder on a clean checkout of ae4b4bb (run
clean-3).

Cause, as read on route-4's databases with ``make hold-census``: of 7,958 hold buffers, 5,395 end on SI
pins. The chains from global placement follow position alone, so 3,447 of 8,437 neighbouring pairs cross
between gates or roots and carry 4,864 buffers, 2,621 pairs on different leaves of one gate carry 1,022,
and the 2,369 pairs on one leaf carry 11. Every endpoint was repaired with 15 ps of margin over the 8 ps
uncertainty, a margin set for clock paths that part at the trunk.

Fixes, each judged at global route first:

- Chains in clock order after the tree (``flow/scan_order.tcl``, cts-9). Alone, with the old 15 ps
  margin, the tree stage's hold buffers fell from 7,116 to 2,032; neighbours on one leaf rose to 7,656,
  across groups fell to 54 (``scan: neighbours ... before, ... after`` in the tree stage's log).
- Margins by path class (``flow/hold_margins.tcl``) from route-4's estimate against extraction
  (``make hold-error``, table in the plan). With the first class margins and BUFx2 (cts-10, grt-10) the
  tree stage still needed 2,026 buffers. Read with its hold buffers taken out, cts-10 had 323 failing
  endpoints from input ports (163 by more than 40 ps), 197 at SRAM inputs and 122 across groups, so the
  remaining buffers are functional hold, mostly from the port reference's derate (R22).
- The HB4xp67 delay cell for hold repair (cts-11, grt-11): 1,103 cells at the tree stage in place of
  2,026 BUFx2, and 298 at global route, with every pin accessible in the router's pin access analysis on
  grt-11. Its delay defeated hold repair's setup guard: setup at 1.092 ns went from +20.2 to -11.9 ps in
  the global route stage's last repair (R23). A first pass with 100 ps more setup margin and a BUFx2
  pass after it kept +20.1 ps (grt-12).
- The scan enable tree (``flow/scan_enable.tcl``, place-2 under grt-12): 776 synthesis buffers 66 deep
  replaced by 372 buffers 5 deep.
- Margins at the 99.9th percentile (cts-13: 17 ps across groups, 19 ps at SRAM inputs) took the tree
  stage to 2,539 cells for 2,313 endpoints, because about 5,300 paths across groups lie between 15 and
  19 ps before repair. The release takes the 99th percentile (11 and 16 ps) and leaves the last percent
  to the repair on the routed database. cts-13 was the first start of the release run, stopped at
  global route.

Run clean-3: ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` from an empty build folder on a clean
checkout of ae4b4bb. The tree stage added 1,365 hold cells and global route 103 (grt-14: setup +55.6 ps
at 1.136 ns, +20.3 ps at 1.092 ns, hold +10.7 ps at FF, no overflow). The repair stage on the routed
database added 8 cells and needed four routing attempts (DRT-1231 on three scan pins of flops beside
changed cells). Sign-off then failed on the netlist: the scan enable tree names each net after its own
buffer, which a Verilog netlist cannot hold (``Cannot add cell \scan_en_column_0 because a signal with the
same name was already created``), and 371 nets had no parasitics. The final stage now renames such nets
(c9fc82f), and ``make signoff`` was run again in the same folder, which rebuilt the final stage, GDS and
everything after it:

    SIGNOFF PASS ifu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (signoff-8)

The 915 MHz round failed in its setup repair (RSZ-0074 on net ``_00906_``), so release 1.1 has no 915 MHz
database and no ``--release`` run; it is not tagged. Own checks on route-5: scan shift passes through all
8 chains, SLVT 0.27%, idle 6.8% at 1.136 ns (1.289 against 18.877 mW, estimate), the clock tree report
passes the port spread (25.8 ps against 30) and fails the mean insertion (504.7 ps against 450, route-4
441.9 ps, cause not read).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (release 1.0, signoff-7)
     - route-5 (clean-3, signoff-8)
   * - Hold buffers in the final database
     - 7,958 BUFx2
     - 1,474 (1,463 HB4xp67, 11 BUFx2)
   * - Hold buffers by end pin: SI / D / SRAM / repair or port buffer / other / mixed
     - 5,395 / 279 / 162 / 776 / 727 / 619
     - 108 / 290 / 0 / 224 / 813 / 39
   * - Chain neighbours on one leaf / one gate / across groups
     - 2,369 / 2,621 / 3,447
     - 7,656 / 727 / 54
   * - Scan enable depth, latest arrival at SS after the port
     - 66, 2,773 ps (at placement)
     - 5, 417 ps (global route)
   * - Placed cells, cell area, wire length
     - 51,936, 7,641.8 um2, 500,533 um
     - 45,178, 7,082.0 um2, 489,524 um
   * - Standard-cell power on the workload at 1.136 ns (sign-off, estimate)
     - 14.96 mW (70.21 total)
     - 14.81 mW (70.05 total)
   * - Idle at 1.136 ns (own check, estimate)
     - 5.7% (1.082 against 19.100 mW)
     - 6.8% (1.289 against 18.877 mW)
   * - Setup at SS, 1.136 ns; at 1.092 ns
     - +45.1 ps; +18.7 ps
     - +44.9 ps; no 915 MHz database
   * - Hold at FF / TT / SS
     - +5.5 / +8.9 / +9.2 ps
     - +2.5 / +3.7 / +3.8 ps
   * - Port register spread (own), sign-off port skew
     - -33.8 to +28.7 ps, 41.1 ps
     - within 25.8 ps, 28.4 ps
   * - IR drop, worst rail
     - 1.78%
     - 1.78%

Not run or not done: the 915 MHz round, ``--release`` on either database, the hand-off views of a 915 MHz
database, the idle check at 1.092 ns, and a reading of why the mean insertion rose.
