=================
Integration notes
=================

These notes are for the owners of the tile's router and datapath, and for chip integration. The ports,
protocols and registers are specified in *Sandgrouse-IFU interface*. The plan, with its floorplan and
clocking, is in *Sandgrouse-IFU plan*.

Views
=====

Both databases are handed off: the 880 MHz database that the flow builds, and the 915 MHz database that
the timing ECO makes from it. ``make handoff`` writes the first one's views into ``build/ifu/handoff/`` and
``make handoff-eco915`` the second one's into ``build/ifu_eco915/handoff/``, with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where it comes from
   * - ``sandgrouse_ifu.gds``
     - The final database's DEF streamed with the kit's cell GDS. The SRAM abstracts have no GDS in the
       kit and stay empty cells.
   * - ``sandgrouse_ifu.lef``
     - The abstract of the final database, with the pins and every occupied routing layer blocked.
   * - ``sandgrouse_ifu.v``
     - The final netlist, scan flops, clock tree, repair buffers and fill included.
   * - ``ifu_slow.spef``, ``ifu_fast.spef``
     - Extracted from the final wires with the kit's one set of rules, so both are alike. Sign-off
       extracts its own for each corner.
   * - ``sandgrouse_ifu_slow.lib``, ``sandgrouse_ifu_fast.lib``
     - Timing models at the database's period (1.136 ns and 1.092 ns) with the built tree, each written in
       a session with only that corner loaded and with no driving cell on the ports, so that the clock
       port's driver does not count into every arc. The integrator's own drivers and loads apply.
   * - ``sandgrouse_ifu_func.sdc``, ``sandgrouse_ifu_shift.sdc``
     - The functional and scan shift constraints as the timer read them for the views, driving cells
       included. The committed sources are ``constraints/func.sdc`` and ``constraints/shift.sdc``.
   * - Pin order
     - ``flow/pins/ifu.pins``, committed, and the tables under `Pin order`_.

The views leave out the SRAMs' insides (their timing is the kit's typical-only Liberty with sign-off's
10% derate), any power figure, and the scan chains' order. Netlists, databases, GDS and SPEF are never
committed. They are rebuilt from the repository by ``make`` and ``make eco915``.

Pins
====

The router's pins (``fab_``) are on the north edge on M5, from west to east in the order of the pin file.
The datapath and decode pins (``dec_`` and ``dp_``) are on the east edge, from north to south in the order
decode, redirect, memory ports, descriptors, alternating between M4 and M6 so that neighbours sit on
different layers. ``clk``, ``rst_n`` and the scan pins are on the west edge, with ``clk`` at mid-height.
The supply pins are the M9 straps (``VDD`` and ``VSS``). Signals route on M2 to M7, so M8 and M9 above
the block are free for the tile's grid apart from those straps.

Timing at the ports
===================

Each port's budget is a share of the period, counted from the mean clock arrival at the block's registers.
An input must arrive within the stated share, and an output is valid after the stated share.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 21 21

   * - Ports
     - Input
     - Output
     - At 880 MHz (1.136 ns)
     - At 915 MHz (1.092 ns)
   * - ``dp_`` and ``dec_``
     - 40%
     - 40%
     - 454 ps
     - 437 ps
   * - ``dec_redirect_``
     - 55%
     -
     - 625 ps
     - 601 ps
   * - ``fab_``
     - 50%
     - 50%
     - 568 ps
     - 546 ps
   * - ``rst_n`` and scan
     - 50%
     - 50%
     - 568 ps
     - 546 ps

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded with 4 fF. In scan shift every
port has 50% of the 10 ns period.

Protocol figures the neighbours must match
==========================================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Router's ingress buffer for the configuration link
     - 4 words. The block's egress credit counter resets to it.
   * - Block's ingress buffer
     - 4 words. The router's credit counter must reset to it when ``fab_link_rst_n`` is low.
   * - ``dec_ready`` and ``dp_issue_ready``
     - Registered in the block. After ready falls in cycle t, one more bundle or issue can come in cycle t+1.
   * - Load latency
     - Cycle t+4 for a request taken in cycle t with no older request for its bank and an empty queue
       ahead of it, t+9 at the latest.
   * - Register file read ports
     - Data two cycles after the index.
   * - Retire
     - The entry is free for an issue decided two cycles after the retire.

Clock and reset
===============

The block has one clock, ``clk``, with no generated clocks at its boundary. The port budgets count from the
mean clock arrival at the block's registers, so the tile's clock tree should balance the block as a whole
to the built insertion below. Both databases have the same tree, since the ECO changes no clock buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at the registers (from ``clk``)
     - SS
     - FF
   * - Mean, with sign-off's 5% derates (``clock_latency_ns``)
     - 434 ps
     - 261 ps
   * - Mean, without derates (own report)
     - 442 ps
     -
   * - Registers on port paths, earliest and latest against their mean
     - -33.8 and +28.7 ps
     -
   * - Sign-off's port skew (bar: 5% of the period)
     - 41.1 ps
     - 24.4 ps

The figures are route-4's (signoff-7, run clean-2 at 622e63c), and the 915 MHz database has the same tree. ``rst_n`` is synchronous and is registered inside the block, so it
needs only the 50% budget of an ordinary input. The block drives ``fab_link_rst_n`` to reset the router's
end of the configuration link with it.

Power
=====

The supply is one VDD and one VSS, fed by the tile's bumps over the block (*Sandgrouse-IFU interface*,
Supply): VDD and VSS bumps each on a 50 um pitch, the VSS array half a pitch from the VDD array in both
directions, each landing on the M9 strap of its net. The M9 straps are 2 um wide, every 6 um for each net.
Sign-off takes the 16 VDD and 12 VSS bumps over the block as the only sources, with the SRAMs at their
Liberty power plus 1.5 mW a bank and 2.5 mW a way. The static drop within the block is then 0.91% on VDD
and 1.78% on VSS (route-4, signoff-7, at 70.2 mW on the workload; 0.93% and 1.81% at 1.092 ns, signoff915-3), worst at bank 0 in the south-west corner
for VSS. It is budgeted at the whole 2% of the supply, since the block has one level, so the tile's grid
must add its own drop budget on top. The SRAMs have no power-down, so their 2.3 mW of leakage (by their
Liberty) is present in every state.

The two steppings
=================

The 915 MHz database is the 880 MHz one after one timing round (``make eco915``): same RTL, floorplan, pins,
clock tree and grid. The round found nothing to repair on route-4 and touched no instance, so the
two databases have the same cells and wires, and differ only in the period that their views are timed at.
Both are signed off (signoff-7 at 1.136 ns and signoff915-3 at 1.092 ns). Its views are timed at 1.092 ns, so the port budgets above shrink
with the period and the Liberty's arcs are those of the faster clock.

Pin order
=========

The tables give every signal pin in the order of ``flow/pins/ifu.pins``, with its layer and the position of
its centre in the final database of run route-4 (the 915 MHz database has the same pins). Positions on the west and east edges are heights above the
die's south edge, and positions on the north edge are distances from its west edge. The floorplan spreads
each edge's pins evenly, over the core height on the west and east edges and over the bank columns on the
north edge, and puts each pin on its nearest track. The supply pins are the M9 straps and are not listed.
``make check-pins`` compares the routed pins with the pin file and these tables with the database, and
``make pin-tables`` rewrites the tables.

.. begin pin tables, generated by scripts/pin_table.py, do not edit

.. list-table:: West edge, 19 pins from north to south
   :header-rows: 1
   :widths: 35 15 20 30

   * - Pin
     - Layer
     - Position (um)
     - Interface
   * - ``scan_in[0]``
     - M6
     - 177.232
     - Clock and test
   * - ``scan_in[1]``
     - M6
     - 167.760
     - Clock and test
   * - ``scan_in[2]``
     - M6
     - 158.288
     - Clock and test
   * - ``scan_in[3]``
     - M6
     - 148.880
     - Clock and test
   * - ``scan_out[0]``
     - M6
     - 139.408
     - Clock and test
   * - ``scan_out[1]``
     - M6
     - 129.936
     - Clock and test
   * - ``scan_out[2]``
     - M6
     - 120.464
     - Clock and test
   * - ``scan_out[3]``
     - M6
     - 110.992
     - Clock and test
   * - ``scan_en``
     - M6
     - 101.520
     - Clock and test
   * - ``clk``
     - M6
     - 92.048
     - Clock and test
   * - ``rst_n``
     - M6
     - 82.576
     - Clock and test
   * - ``scan_in[4]``
     - M6
     - 73.168
     - Clock and test
   * - ``scan_in[5]``
     - M6
     - 63.696
     - Clock and test
   * - ``scan_in[6]``
     - M6
     - 54.224
     - Clock and test
   * - ``scan_in[7]``
     - M6
     - 44.752
     - Clock and test
   * - ``scan_out[4]``
     - M6
     - 35.280
     - Clock and test
   * - ``scan_out[5]``
     - M6
     - 25.808
     - Clock and test
   * - ``scan_out[6]``
     - M6
     - 16.336
     - Clock and test
   * - ``scan_out[7]``
     - M6
     - 6.864
     - Clock and test

.. list-table:: North edge, 101 pins from west to east
   :header-rows: 1
   :widths: 35 15 20 30

   * - Pin
     - Layer
     - Position (um)
     - Interface
   * - ``fab_in_valid``
     - M5
     - 2.700
     - Fabric
   * - ``fab_in_data[0]``
     - M5
     - 3.756
     - Fabric
   * - ``fab_in_data[1]``
     - M5
     - 4.812
     - Fabric
   * - ``fab_in_data[2]``
     - M5
     - 5.868
     - Fabric
   * - ``fab_in_data[3]``
     - M5
     - 6.924
     - Fabric
   * - ``fab_in_data[4]``
     - M5
     - 7.980
     - Fabric
   * - ``fab_in_data[5]``
     - M5
     - 9.036
     - Fabric
   * - ``fab_in_data[6]``
     - M5
     - 10.092
     - Fabric
   * - ``fab_in_data[7]``
     - M5
     - 11.148
     - Fabric
   * - ``fab_in_data[8]``
     - M5
     - 12.204
     - Fabric
   * - ``fab_in_data[9]``
     - M5
     - 13.260
     - Fabric
   * - ``fab_in_data[10]``
     - M5
     - 14.316
     - Fabric
   * - ``fab_in_data[11]``
     - M5
     - 15.372
     - Fabric
   * - ``fab_in_data[12]``
     - M5
     - 16.428
     - Fabric
   * - ``fab_in_data[13]``
     - M5
     - 17.484
     - Fabric
   * - ``fab_in_data[14]``
     - M5
     - 18.540
     - Fabric
   * - ``fab_in_data[15]``
     - M5
     - 19.644
     - Fabric
   * - ``fab_in_data[16]``
     - M5
     - 20.700
     - Fabric
   * - ``fab_in_data[17]``
     - M5
     - 21.756
     - Fabric
   * - ``fab_in_data[18]``
     - M5
     - 22.812
     - Fabric
   * - ``fab_in_data[19]``
     - M5
     - 23.868
     - Fabric
   * - ``fab_in_data[20]``
     - M5
     - 24.924
     - Fabric
   * - ``fab_in_data[21]``
     - M5
     - 25.980
     - Fabric
   * - ``fab_in_data[22]``
     - M5
     - 27.036
     - Fabric
   * - ``fab_in_data[23]``
     - M5
     - 28.092
     - Fabric
   * - ``fab_in_data[24]``
     - M5
     - 29.148
     - Fabric
   * - ``fab_in_data[25]``
     - M5
     - 30.204
     - Fabric
   * - ``fab_in_data[26]``
     - M5
     - 31.260
     - Fabric
   * - ``fab_in_data[27]``
     - M5
     - 32.316
     - Fabric
   * - ``fab_in_data[28]``
     - M5
     - 33.372
     - Fabric
   * - ``fab_in_data[29]``
     - M5
     - 34.428
     - Fabric
   * - ``fab_in_data[30]``
     - M5
     - 35.484
     - Fabric
   * - ``fab_in_data[31]``
     - M5
     - 36.540
     - Fabric
   * - ``fab_in_credit``
     - M5
     - 37.596
     - Fabric
   * - ``fab_link_rst_n``
     - M5
     - 38.652
     - Fabric
   * - ``fab_out_valid``
     - M5
     - 39.708
     - Fabric
   * - ``fab_out_data[0]``
     - M5
     - 40.764
     - Fabric
   * - ``fab_out_data[1]``
     - M5
     - 41.820
     - Fabric
   * - ``fab_out_data[2]``
     - M5
     - 42.924
     - Fabric
   * - ``fab_out_data[3]``
     - M5
     - 43.980
     - Fabric
   * - ``fab_out_data[4]``
     - M5
     - 45.036
     - Fabric
   * - ``fab_out_data[5]``
     - M5
     - 46.092
     - Fabric
   * - ``fab_out_data[6]``
     - M5
     - 47.148
     - Fabric
   * - ``fab_out_data[7]``
     - M5
     - 48.204
     - Fabric
   * - ``fab_out_data[8]``
     - M5
     - 49.260
     - Fabric
   * - ``fab_out_data[9]``
     - M5
     - 50.316
     - Fabric
   * - ``fab_out_data[10]``
     - M5
     - 51.372
     - Fabric
   * - ``fab_out_data[11]``
     - M5
     - 52.428
     - Fabric
   * - ``fab_out_data[12]``
     - M5
     - 53.484
     - Fabric
   * - ``fab_out_data[13]``
     - M5
     - 54.540
     - Fabric
   * - ``fab_out_data[14]``
     - M5
     - 55.596
     - Fabric
   * - ``fab_out_data[15]``
     - M5
     - 56.652
     - Fabric
   * - ``fab_out_data[16]``
     - M5
     - 57.708
     - Fabric
   * - ``fab_out_data[17]``
     - M5
     - 58.764
     - Fabric
   * - ``fab_out_data[18]``
     - M5
     - 59.820
     - Fabric
   * - ``fab_out_data[19]``
     - M5
     - 60.876
     - Fabric
   * - ``fab_out_data[20]``
     - M5
     - 61.932
     - Fabric
   * - ``fab_out_data[21]``
     - M5
     - 62.988
     - Fabric
   * - ``fab_out_data[22]``
     - M5
     - 64.044
     - Fabric
   * - ``fab_out_data[23]``
     - M5
     - 65.148
     - Fabric
   * - ``fab_out_data[24]``
     - M5
     - 66.204
     - Fabric
   * - ``fab_out_data[25]``
     - M5
     - 67.260
     - Fabric
   * - ``fab_out_data[26]``
     - M5
     - 68.316
     - Fabric
   * - ``fab_out_data[27]``
     - M5
     - 69.372
     - Fabric
   * - ``fab_out_data[28]``
     - M5
     - 70.428
     - Fabric
   * - ``fab_out_data[29]``
     - M5
     - 71.484
     - Fabric
   * - ``fab_out_data[30]``
     - M5
     - 72.540
     - Fabric
   * - ``fab_out_data[31]``
     - M5
     - 73.596
     - Fabric
   * - ``fab_out_credit``
     - M5
     - 74.652
     - Fabric
   * - ``fab_chan_ready[0]``
     - M5
     - 75.708
     - Fabric
   * - ``fab_chan_ready[1]``
     - M5
     - 76.764
     - Fabric
   * - ``fab_chan_ready[2]``
     - M5
     - 77.820
     - Fabric
   * - ``fab_chan_ready[3]``
     - M5
     - 78.876
     - Fabric
   * - ``fab_chan_ready[4]``
     - M5
     - 79.932
     - Fabric
   * - ``fab_chan_ready[5]``
     - M5
     - 80.988
     - Fabric
   * - ``fab_chan_ready[6]``
     - M5
     - 82.044
     - Fabric
   * - ``fab_chan_ready[7]``
     - M5
     - 83.100
     - Fabric
   * - ``fab_chan_ready[8]``
     - M5
     - 84.156
     - Fabric
   * - ``fab_chan_ready[9]``
     - M5
     - 85.212
     - Fabric
   * - ``fab_chan_ready[10]``
     - M5
     - 86.268
     - Fabric
   * - ``fab_chan_ready[11]``
     - M5
     - 87.324
     - Fabric
   * - ``fab_chan_ready[12]``
     - M5
     - 88.428
     - Fabric
   * - ``fab_chan_ready[13]``
     - M5
     - 89.484
     - Fabric
   * - ``fab_chan_ready[14]``
     - M5
     - 90.540
     - Fabric
   * - ``fab_chan_ready[15]``
     - M5
     - 91.596
     - Fabric
   * - ``fab_chan_ready[16]``
     - M5
     - 92.652
     - Fabric
   * - ``fab_chan_ready[17]``
     - M5
     - 93.708
     - Fabric
   * - ``fab_chan_ready[18]``
     - M5
     - 94.764
     - Fabric
   * - ``fab_chan_ready[19]``
     - M5
     - 95.820
     - Fabric
   * - ``fab_chan_ready[20]``
     - M5
     - 96.876
     - Fabric
   * - ``fab_chan_ready[21]``
     - M5
     - 97.932
     - Fabric
   * - ``fab_chan_ready[22]``
     - M5
     - 98.988
     - Fabric
   * - ``fab_chan_ready[23]``
     - M5
     - 100.044
     - Fabric
   * - ``fab_chan_ready[24]``
     - M5
     - 101.100
     - Fabric
   * - ``fab_chan_ready[25]``
     - M5
     - 102.156
     - Fabric
   * - ``fab_chan_ready[26]``
     - M5
     - 103.212
     - Fabric
   * - ``fab_chan_ready[27]``
     - M5
     - 104.268
     - Fabric
   * - ``fab_chan_ready[28]``
     - M5
     - 105.324
     - Fabric
   * - ``fab_chan_ready[29]``
     - M5
     - 106.380
     - Fabric
   * - ``fab_chan_ready[30]``
     - M5
     - 107.436
     - Fabric
   * - ``fab_chan_ready[31]``
     - M5
     - 108.492
     - Fabric

.. list-table:: East edge, 645 pins from north to south
   :header-rows: 1
   :widths: 35 15 20 30

   * - Pin
     - Layer
     - Position (um)
     - Interface
   * - ``dec_valid``
     - M4
     - 181.836
     - Decode
   * - ``dec_ready``
     - M6
     - 181.584
     - Decode
   * - ``dec_thread[0]``
     - M4
     - 181.260
     - Decode
   * - ``dec_thread[1]``
     - M6
     - 181.008
     - Decode
   * - ``dec_thread[2]``
     - M4
     - 180.732
     - Decode
   * - ``dec_pc[0]``
     - M6
     - 180.432
     - Decode
   * - ``dec_pc[1]``
     - M4
     - 180.156
     - Decode
   * - ``dec_pc[2]``
     - M6
     - 179.920
     - Decode
   * - ``dec_pc[3]``
     - M4
     - 179.628
     - Decode
   * - ``dec_pc[4]``
     - M6
     - 179.344
     - Decode
   * - ``dec_pc[5]``
     - M4
     - 179.052
     - Decode
   * - ``dec_pc[6]``
     - M6
     - 178.768
     - Decode
   * - ``dec_pc[7]``
     - M4
     - 178.476
     - Decode
   * - ``dec_pc[8]``
     - M6
     - 178.192
     - Decode
   * - ``dec_pc[9]``
     - M4
     - 177.948
     - Decode
   * - ``dec_pc[10]``
     - M6
     - 177.680
     - Decode
   * - ``dec_pc[11]``
     - M4
     - 177.372
     - Decode
   * - ``dec_pc[12]``
     - M6
     - 177.104
     - Decode
   * - ``dec_pc[13]``
     - M4
     - 176.844
     - Decode
   * - ``dec_pc[14]``
     - M6
     - 176.528
     - Decode
   * - ``dec_bundle[0]``
     - M4
     - 176.268
     - Decode
   * - ``dec_bundle[1]``
     - M6
     - 176.016
     - Decode
   * - ``dec_bundle[2]``
     - M4
     - 175.692
     - Decode
   * - ``dec_bundle[3]``
     - M6
     - 175.440
     - Decode
   * - ``dec_bundle[4]``
     - M4
     - 175.164
     - Decode
   * - ``dec_bundle[5]``
     - M6
     - 174.864
     - Decode
   * - ``dec_bundle[6]``
     - M4
     - 174.588
     - Decode
   * - ``dec_bundle[7]``
     - M6
     - 174.288
     - Decode
   * - ``dec_bundle[8]``
     - M4
     - 174.012
     - Decode
   * - ``dec_bundle[9]``
     - M6
     - 173.776
     - Decode
   * - ``dec_bundle[10]``
     - M4
     - 173.484
     - Decode
   * - ``dec_bundle[11]``
     - M6
     - 173.200
     - Decode
   * - ``dec_bundle[12]``
     - M4
     - 172.908
     - Decode
   * - ``dec_bundle[13]``
     - M6
     - 172.624
     - Decode
   * - ``dec_bundle[14]``
     - M4
     - 172.380
     - Decode
   * - ``dec_bundle[15]``
     - M6
     - 172.112
     - Decode
   * - ``dec_bundle[16]``
     - M4
     - 171.804
     - Decode
   * - ``dec_bundle[17]``
     - M6
     - 171.536
     - Decode
   * - ``dec_bundle[18]``
     - M4
     - 171.228
     - Decode
   * - ``dec_bundle[19]``
     - M6
     - 170.960
     - Decode
   * - ``dec_bundle[20]``
     - M4
     - 170.700
     - Decode
   * - ``dec_bundle[21]``
     - M6
     - 170.384
     - Decode
   * - ``dec_bundle[22]``
     - M4
     - 170.124
     - Decode
   * - ``dec_bundle[23]``
     - M6
     - 169.872
     - Decode
   * - ``dec_bundle[24]``
     - M4
     - 169.596
     - Decode
   * - ``dec_bundle[25]``
     - M6
     - 169.296
     - Decode
   * - ``dec_bundle[26]``
     - M4
     - 169.020
     - Decode
   * - ``dec_bundle[27]``
     - M6
     - 168.720
     - Decode
   * - ``dec_bundle[28]``
     - M4
     - 168.444
     - Decode
   * - ``dec_bundle[29]``
     - M6
     - 168.208
     - Decode
   * - ``dec_bundle[30]``
     - M4
     - 167.916
     - Decode
   * - ``dec_bundle[31]``
     - M6
     - 167.632
     - Decode
   * - ``dec_bundle[32]``
     - M4
     - 167.340
     - Decode
   * - ``dec_bundle[33]``
     - M6
     - 167.056
     - Decode
   * - ``dec_bundle[34]``
     - M4
     - 166.764
     - Decode
   * - ``dec_bundle[35]``
     - M6
     - 166.480
     - Decode
   * - ``dec_bundle[36]``
     - M4
     - 166.236
     - Decode
   * - ``dec_bundle[37]``
     - M6
     - 165.968
     - Decode
   * - ``dec_bundle[38]``
     - M4
     - 165.660
     - Decode
   * - ``dec_bundle[39]``
     - M6
     - 165.392
     - Decode
   * - ``dec_bundle[40]``
     - M4
     - 165.132
     - Decode
   * - ``dec_bundle[41]``
     - M6
     - 164.816
     - Decode
   * - ``dec_bundle[42]``
     - M4
     - 164.556
     - Decode
   * - ``dec_bundle[43]``
     - M6
     - 164.304
     - Decode
   * - ``dec_bundle[44]``
     - M4
     - 163.980
     - Decode
   * - ``dec_bundle[45]``
     - M6
     - 163.728
     - Decode
   * - ``dec_bundle[46]``
     - M4
     - 163.452
     - Decode
   * - ``dec_bundle[47]``
     - M6
     - 163.152
     - Decode
   * - ``dec_bundle[48]``
     - M4
     - 162.876
     - Decode
   * - ``dec_bundle[49]``
     - M6
     - 162.576
     - Decode
   * - ``dec_bundle[50]``
     - M4
     - 162.348
     - Decode
   * - ``dec_bundle[51]``
     - M6
     - 162.064
     - Decode
   * - ``dec_bundle[52]``
     - M4
     - 161.772
     - Decode
   * - ``dec_bundle[53]``
     - M6
     - 161.488
     - Decode
   * - ``dec_bundle[54]``
     - M4
     - 161.196
     - Decode
   * - ``dec_bundle[55]``
     - M6
     - 160.912
     - Decode
   * - ``dec_bundle[56]``
     - M4
     - 160.668
     - Decode
   * - ``dec_bundle[57]``
     - M6
     - 160.400
     - Decode
   * - ``dec_bundle[58]``
     - M4
     - 160.092
     - Decode
   * - ``dec_bundle[59]``
     - M6
     - 159.824
     - Decode
   * - ``dec_bundle[60]``
     - M4
     - 159.516
     - Decode
   * - ``dec_bundle[61]``
     - M6
     - 159.248
     - Decode
   * - ``dec_bundle[62]``
     - M4
     - 158.988
     - Decode
   * - ``dec_bundle[63]``
     - M6
     - 158.672
     - Decode
   * - ``dec_redirect_valid``
     - M4
     - 158.412
     - Redirect
   * - ``dec_redirect_thread[0]``
     - M6
     - 158.160
     - Redirect
   * - ``dec_redirect_thread[1]``
     - M4
     - 157.884
     - Redirect
   * - ``dec_redirect_thread[2]``
     - M6
     - 157.584
     - Redirect
   * - ``dec_redirect_op[0]``
     - M4
     - 157.308
     - Redirect
   * - ``dec_redirect_op[1]``
     - M6
     - 157.008
     - Redirect
   * - ``dec_redirect_channel[0]``
     - M4
     - 156.732
     - Redirect
   * - ``dec_redirect_channel[1]``
     - M6
     - 156.496
     - Redirect
   * - ``dec_redirect_channel[2]``
     - M4
     - 156.204
     - Redirect
   * - ``dec_redirect_channel[3]``
     - M6
     - 155.920
     - Redirect
   * - ``dec_redirect_channel[4]``
     - M4
     - 155.628
     - Redirect
   * - ``dec_redirect_pc[0]``
     - M6
     - 155.344
     - Redirect
   * - ``dec_redirect_pc[1]``
     - M4
     - 155.100
     - Redirect
   * - ``dec_redirect_pc[2]``
     - M6
     - 154.768
     - Redirect
   * - ``dec_redirect_pc[3]``
     - M4
     - 154.524
     - Redirect
   * - ``dec_redirect_pc[4]``
     - M6
     - 154.256
     - Redirect
   * - ``dec_redirect_pc[5]``
     - M4
     - 153.948
     - Redirect
   * - ``dec_redirect_pc[6]``
     - M6
     - 153.680
     - Redirect
   * - ``dec_redirect_pc[7]``
     - M4
     - 153.420
     - Redirect
   * - ``dec_redirect_pc[8]``
     - M6
     - 153.104
     - Redirect
   * - ``dec_redirect_pc[9]``
     - M4
     - 152.844
     - Redirect
   * - ``dec_redirect_pc[10]``
     - M6
     - 152.592
     - Redirect
   * - ``dec_redirect_pc[11]``
     - M4
     - 152.268
     - Redirect
   * - ``dec_redirect_pc[12]``
     - M6
     - 152.016
     - Redirect
   * - ``dec_redirect_pc[13]``
     - M4
     - 151.740
     - Redirect
   * - ``dec_redirect_pc[14]``
     - M6
     - 151.440
     - Redirect
   * - ``dec_redirect_pc[15]``
     - M4
     - 151.164
     - Redirect
   * - ``dec_redirect_pc[16]``
     - M6
     - 150.864
     - Redirect
   * - ``dec_redirect_pc[17]``
     - M4
     - 150.636
     - Redirect
   * - ``dec_redirect_pc[18]``
     - M6
     - 150.352
     - Redirect
   * - ``dec_redirect_pc[19]``
     - M4
     - 150.060
     - Redirect
   * - ``dec_redirect_pc[20]``
     - M6
     - 149.776
     - Redirect
   * - ``dec_redirect_pc[21]``
     - M4
     - 149.484
     - Redirect
   * - ``dec_redirect_pc[22]``
     - M6
     - 149.200
     - Redirect
   * - ``dec_redirect_pc[23]``
     - M4
     - 148.956
     - Redirect
   * - ``dec_redirect_pc[24]``
     - M6
     - 148.688
     - Redirect
   * - ``dec_redirect_pc[25]``
     - M4
     - 148.380
     - Redirect
   * - ``dec_redirect_pc[26]``
     - M6
     - 148.112
     - Redirect
   * - ``dec_redirect_pc[27]``
     - M4
     - 147.852
     - Redirect
   * - ``dec_redirect_pc[28]``
     - M6
     - 147.536
     - Redirect
   * - ``dec_redirect_pc[29]``
     - M4
     - 147.276
     - Redirect
   * - ``dec_redirect_pc[30]``
     - M6
     - 147.024
     - Redirect
   * - ``dec_redirect_pc[31]``
     - M4
     - 146.700
     - Redirect
   * - ``dp_ld0_valid``
     - M6
     - 146.448
     - Memory ports
   * - ``dp_ld0_ready``
     - M4
     - 146.172
     - Memory ports
   * - ``dp_ld0_addr[0]``
     - M6
     - 145.872
     - Memory ports
   * - ``dp_ld0_addr[1]``
     - M4
     - 145.596
     - Memory ports
   * - ``dp_ld0_addr[2]``
     - M6
     - 145.296
     - Memory ports
   * - ``dp_ld0_addr[3]``
     - M4
     - 145.020
     - Memory ports
   * - ``dp_ld0_addr[4]``
     - M6
     - 144.784
     - Memory ports
   * - ``dp_ld0_addr[5]``
     - M4
     - 144.492
     - Memory ports
   * - ``dp_ld0_addr[6]``
     - M6
     - 144.208
     - Memory ports
   * - ``dp_ld0_addr[7]``
     - M4
     - 143.916
     - Memory ports
   * - ``dp_ld0_addr[8]``
     - M6
     - 143.632
     - Memory ports
   * - ``dp_ld0_addr[9]``
     - M4
     - 143.388
     - Memory ports
   * - ``dp_ld0_addr[10]``
     - M6
     - 143.120
     - Memory ports
   * - ``dp_ld0_addr[11]``
     - M4
     - 142.812
     - Memory ports
   * - ``dp_ld0_rvalid``
     - M6
     - 142.544
     - Memory ports
   * - ``dp_ld0_rdata[0]``
     - M4
     - 142.236
     - Memory ports
   * - ``dp_ld0_rdata[1]``
     - M6
     - 141.968
     - Memory ports
   * - ``dp_ld0_rdata[2]``
     - M4
     - 141.708
     - Memory ports
   * - ``dp_ld0_rdata[3]``
     - M6
     - 141.392
     - Memory ports
   * - ``dp_ld0_rdata[4]``
     - M4
     - 141.132
     - Memory ports
   * - ``dp_ld0_rdata[5]``
     - M6
     - 140.880
     - Memory ports
   * - ``dp_ld0_rdata[6]``
     - M4
     - 140.604
     - Memory ports
   * - ``dp_ld0_rdata[7]``
     - M6
     - 140.304
     - Memory ports
   * - ``dp_ld0_rdata[8]``
     - M4
     - 140.028
     - Memory ports
   * - ``dp_ld0_rdata[9]``
     - M6
     - 139.728
     - Memory ports
   * - ``dp_ld0_rdata[10]``
     - M4
     - 139.452
     - Memory ports
   * - ``dp_ld0_rdata[11]``
     - M6
     - 139.216
     - Memory ports
   * - ``dp_ld0_rdata[12]``
     - M4
     - 138.924
     - Memory ports
   * - ``dp_ld0_rdata[13]``
     - M6
     - 138.640
     - Memory ports
   * - ``dp_ld0_rdata[14]``
     - M4
     - 138.348
     - Memory ports
   * - ``dp_ld0_rdata[15]``
     - M6
     - 138.064
     - Memory ports
   * - ``dp_ld0_rdata[16]``
     - M4
     - 137.772
     - Memory ports
   * - ``dp_ld0_rdata[17]``
     - M6
     - 137.488
     - Memory ports
   * - ``dp_ld0_rdata[18]``
     - M4
     - 137.244
     - Memory ports
   * - ``dp_ld0_rdata[19]``
     - M6
     - 136.976
     - Memory ports
   * - ``dp_ld0_rdata[20]``
     - M4
     - 136.668
     - Memory ports
   * - ``dp_ld0_rdata[21]``
     - M6
     - 136.400
     - Memory ports
   * - ``dp_ld0_rdata[22]``
     - M4
     - 136.140
     - Memory ports
   * - ``dp_ld0_rdata[23]``
     - M6
     - 135.824
     - Memory ports
   * - ``dp_ld0_rdata[24]``
     - M4
     - 135.564
     - Memory ports
   * - ``dp_ld0_rdata[25]``
     - M6
     - 135.312
     - Memory ports
   * - ``dp_ld0_rdata[26]``
     - M4
     - 134.988
     - Memory ports
   * - ``dp_ld0_rdata[27]``
     - M6
     - 134.736
     - Memory ports
   * - ``dp_ld0_rdata[28]``
     - M4
     - 134.460
     - Memory ports
   * - ``dp_ld0_rdata[29]``
     - M6
     - 134.160
     - Memory ports
   * - ``dp_ld0_rdata[30]``
     - M4
     - 133.884
     - Memory ports
   * - ``dp_ld0_rdata[31]``
     - M6
     - 133.584
     - Memory ports
   * - ``dp_ld0_rdata[32]``
     - M4
     - 133.308
     - Memory ports
   * - ``dp_ld0_rdata[33]``
     - M6
     - 133.072
     - Memory ports
   * - ``dp_ld0_rdata[34]``
     - M4
     - 132.780
     - Memory ports
   * - ``dp_ld0_rdata[35]``
     - M6
     - 132.496
     - Memory ports
   * - ``dp_ld0_rdata[36]``
     - M4
     - 132.204
     - Memory ports
   * - ``dp_ld0_rdata[37]``
     - M6
     - 131.920
     - Memory ports
   * - ``dp_ld0_rdata[38]``
     - M4
     - 131.676
     - Memory ports
   * - ``dp_ld0_rdata[39]``
     - M6
     - 131.408
     - Memory ports
   * - ``dp_ld0_rdata[40]``
     - M4
     - 131.100
     - Memory ports
   * - ``dp_ld0_rdata[41]``
     - M6
     - 130.832
     - Memory ports
   * - ``dp_ld0_rdata[42]``
     - M4
     - 130.524
     - Memory ports
   * - ``dp_ld0_rdata[43]``
     - M6
     - 130.256
     - Memory ports
   * - ``dp_ld0_rdata[44]``
     - M4
     - 129.996
     - Memory ports
   * - ``dp_ld0_rdata[45]``
     - M6
     - 129.680
     - Memory ports
   * - ``dp_ld0_rdata[46]``
     - M4
     - 129.420
     - Memory ports
   * - ``dp_ld0_rdata[47]``
     - M6
     - 129.168
     - Memory ports
   * - ``dp_ld0_rdata[48]``
     - M4
     - 128.892
     - Memory ports
   * - ``dp_ld0_rdata[49]``
     - M6
     - 128.592
     - Memory ports
   * - ``dp_ld0_rdata[50]``
     - M4
     - 128.316
     - Memory ports
   * - ``dp_ld0_rdata[51]``
     - M6
     - 128.016
     - Memory ports
   * - ``dp_ld0_rdata[52]``
     - M4
     - 127.740
     - Memory ports
   * - ``dp_ld0_rdata[53]``
     - M6
     - 127.504
     - Memory ports
   * - ``dp_ld0_rdata[54]``
     - M4
     - 127.212
     - Memory ports
   * - ``dp_ld0_rdata[55]``
     - M6
     - 126.928
     - Memory ports
   * - ``dp_ld0_rdata[56]``
     - M4
     - 126.636
     - Memory ports
   * - ``dp_ld0_rdata[57]``
     - M6
     - 126.352
     - Memory ports
   * - ``dp_ld0_rdata[58]``
     - M4
     - 126.060
     - Memory ports
   * - ``dp_ld0_rdata[59]``
     - M6
     - 125.776
     - Memory ports
   * - ``dp_ld0_rdata[60]``
     - M4
     - 125.532
     - Memory ports
   * - ``dp_ld0_rdata[61]``
     - M6
     - 125.264
     - Memory ports
   * - ``dp_ld0_rdata[62]``
     - M4
     - 124.956
     - Memory ports
   * - ``dp_ld0_rdata[63]``
     - M6
     - 124.688
     - Memory ports
   * - ``dp_ld1_valid``
     - M4
     - 124.428
     - Memory ports
   * - ``dp_ld1_ready``
     - M6
     - 124.112
     - Memory ports
   * - ``dp_ld1_addr[0]``
     - M4
     - 123.852
     - Memory ports
   * - ``dp_ld1_addr[1]``
     - M6
     - 123.600
     - Memory ports
   * - ``dp_ld1_addr[2]``
     - M4
     - 123.276
     - Memory ports
   * - ``dp_ld1_addr[3]``
     - M6
     - 123.024
     - Memory ports
   * - ``dp_ld1_addr[4]``
     - M4
     - 122.748
     - Memory ports
   * - ``dp_ld1_addr[5]``
     - M6
     - 122.448
     - Memory ports
   * - ``dp_ld1_addr[6]``
     - M4
     - 122.172
     - Memory ports
   * - ``dp_ld1_addr[7]``
     - M6
     - 121.872
     - Memory ports
   * - ``dp_ld1_addr[8]``
     - M4
     - 121.644
     - Memory ports
   * - ``dp_ld1_addr[9]``
     - M6
     - 121.360
     - Memory ports
   * - ``dp_ld1_addr[10]``
     - M4
     - 121.068
     - Memory ports
   * - ``dp_ld1_addr[11]``
     - M6
     - 120.784
     - Memory ports
   * - ``dp_ld1_rvalid``
     - M4
     - 120.492
     - Memory ports
   * - ``dp_ld1_rdata[0]``
     - M6
     - 120.208
     - Memory ports
   * - ``dp_ld1_rdata[1]``
     - M4
     - 119.964
     - Memory ports
   * - ``dp_ld1_rdata[2]``
     - M6
     - 119.696
     - Memory ports
   * - ``dp_ld1_rdata[3]``
     - M4
     - 119.388
     - Memory ports
   * - ``dp_ld1_rdata[4]``
     - M6
     - 119.120
     - Memory ports
   * - ``dp_ld1_rdata[5]``
     - M4
     - 118.812
     - Memory ports
   * - ``dp_ld1_rdata[6]``
     - M6
     - 118.544
     - Memory ports
   * - ``dp_ld1_rdata[7]``
     - M4
     - 118.284
     - Memory ports
   * - ``dp_ld1_rdata[8]``
     - M6
     - 117.968
     - Memory ports
   * - ``dp_ld1_rdata[9]``
     - M4
     - 117.708
     - Memory ports
   * - ``dp_ld1_rdata[10]``
     - M6
     - 117.456
     - Memory ports
   * - ``dp_ld1_rdata[11]``
     - M4
     - 117.180
     - Memory ports
   * - ``dp_ld1_rdata[12]``
     - M6
     - 116.880
     - Memory ports
   * - ``dp_ld1_rdata[13]``
     - M4
     - 116.604
     - Memory ports
   * - ``dp_ld1_rdata[14]``
     - M6
     - 116.304
     - Memory ports
   * - ``dp_ld1_rdata[15]``
     - M4
     - 116.028
     - Memory ports
   * - ``dp_ld1_rdata[16]``
     - M6
     - 115.792
     - Memory ports
   * - ``dp_ld1_rdata[17]``
     - M4
     - 115.500
     - Memory ports
   * - ``dp_ld1_rdata[18]``
     - M6
     - 115.216
     - Memory ports
   * - ``dp_ld1_rdata[19]``
     - M4
     - 114.924
     - Memory ports
   * - ``dp_ld1_rdata[20]``
     - M6
     - 114.640
     - Memory ports
   * - ``dp_ld1_rdata[21]``
     - M4
     - 114.396
     - Memory ports
   * - ``dp_ld1_rdata[22]``
     - M6
     - 114.064
     - Memory ports
   * - ``dp_ld1_rdata[23]``
     - M4
     - 113.820
     - Memory ports
   * - ``dp_ld1_rdata[24]``
     - M6
     - 113.552
     - Memory ports
   * - ``dp_ld1_rdata[25]``
     - M4
     - 113.244
     - Memory ports
   * - ``dp_ld1_rdata[26]``
     - M6
     - 112.976
     - Memory ports
   * - ``dp_ld1_rdata[27]``
     - M4
     - 112.716
     - Memory ports
   * - ``dp_ld1_rdata[28]``
     - M6
     - 112.400
     - Memory ports
   * - ``dp_ld1_rdata[29]``
     - M4
     - 112.140
     - Memory ports
   * - ``dp_ld1_rdata[30]``
     - M6
     - 111.888
     - Memory ports
   * - ``dp_ld1_rdata[31]``
     - M4
     - 111.564
     - Memory ports
   * - ``dp_ld1_rdata[32]``
     - M6
     - 111.312
     - Memory ports
   * - ``dp_ld1_rdata[33]``
     - M4
     - 111.036
     - Memory ports
   * - ``dp_ld1_rdata[34]``
     - M6
     - 110.736
     - Memory ports
   * - ``dp_ld1_rdata[35]``
     - M4
     - 110.460
     - Memory ports
   * - ``dp_ld1_rdata[36]``
     - M6
     - 110.160
     - Memory ports
   * - ``dp_ld1_rdata[37]``
     - M4
     - 109.932
     - Memory ports
   * - ``dp_ld1_rdata[38]``
     - M6
     - 109.648
     - Memory ports
   * - ``dp_ld1_rdata[39]``
     - M4
     - 109.356
     - Memory ports
   * - ``dp_ld1_rdata[40]``
     - M6
     - 109.072
     - Memory ports
   * - ``dp_ld1_rdata[41]``
     - M4
     - 108.780
     - Memory ports
   * - ``dp_ld1_rdata[42]``
     - M6
     - 108.496
     - Memory ports
   * - ``dp_ld1_rdata[43]``
     - M4
     - 108.252
     - Memory ports
   * - ``dp_ld1_rdata[44]``
     - M6
     - 107.984
     - Memory ports
   * - ``dp_ld1_rdata[45]``
     - M4
     - 107.676
     - Memory ports
   * - ``dp_ld1_rdata[46]``
     - M6
     - 107.408
     - Memory ports
   * - ``dp_ld1_rdata[47]``
     - M4
     - 107.148
     - Memory ports
   * - ``dp_ld1_rdata[48]``
     - M6
     - 106.832
     - Memory ports
   * - ``dp_ld1_rdata[49]``
     - M4
     - 106.572
     - Memory ports
   * - ``dp_ld1_rdata[50]``
     - M6
     - 106.320
     - Memory ports
   * - ``dp_ld1_rdata[51]``
     - M4
     - 105.996
     - Memory ports
   * - ``dp_ld1_rdata[52]``
     - M6
     - 105.744
     - Memory ports
   * - ``dp_ld1_rdata[53]``
     - M4
     - 105.468
     - Memory ports
   * - ``dp_ld1_rdata[54]``
     - M6
     - 105.168
     - Memory ports
   * - ``dp_ld1_rdata[55]``
     - M4
     - 104.892
     - Memory ports
   * - ``dp_ld1_rdata[56]``
     - M6
     - 104.592
     - Memory ports
   * - ``dp_ld1_rdata[57]``
     - M4
     - 104.316
     - Memory ports
   * - ``dp_ld1_rdata[58]``
     - M6
     - 104.080
     - Memory ports
   * - ``dp_ld1_rdata[59]``
     - M4
     - 103.788
     - Memory ports
   * - ``dp_ld1_rdata[60]``
     - M6
     - 103.504
     - Memory ports
   * - ``dp_ld1_rdata[61]``
     - M4
     - 103.212
     - Memory ports
   * - ``dp_ld1_rdata[62]``
     - M6
     - 102.928
     - Memory ports
   * - ``dp_ld1_rdata[63]``
     - M4
     - 102.684
     - Memory ports
   * - ``dp_st_valid``
     - M6
     - 102.416
     - Memory ports
   * - ``dp_st_ready``
     - M4
     - 102.108
     - Memory ports
   * - ``dp_st_addr[0]``
     - M6
     - 101.840
     - Memory ports
   * - ``dp_st_addr[1]``
     - M4
     - 101.532
     - Memory ports
   * - ``dp_st_addr[2]``
     - M6
     - 101.264
     - Memory ports
   * - ``dp_st_addr[3]``
     - M4
     - 101.004
     - Memory ports
   * - ``dp_st_addr[4]``
     - M6
     - 100.688
     - Memory ports
   * - ``dp_st_addr[5]``
     - M4
     - 100.428
     - Memory ports
   * - ``dp_st_addr[6]``
     - M6
     - 100.176
     - Memory ports
   * - ``dp_st_addr[7]``
     - M4
     - 99.900
     - Memory ports
   * - ``dp_st_addr[8]``
     - M6
     - 99.600
     - Memory ports
   * - ``dp_st_addr[9]``
     - M4
     - 99.324
     - Memory ports
   * - ``dp_st_addr[10]``
     - M6
     - 99.024
     - Memory ports
   * - ``dp_st_addr[11]``
     - M4
     - 98.748
     - Memory ports
   * - ``dp_st_data[0]``
     - M6
     - 98.512
     - Memory ports
   * - ``dp_st_data[1]``
     - M4
     - 98.220
     - Memory ports
   * - ``dp_st_data[2]``
     - M6
     - 97.936
     - Memory ports
   * - ``dp_st_data[3]``
     - M4
     - 97.644
     - Memory ports
   * - ``dp_st_data[4]``
     - M6
     - 97.360
     - Memory ports
   * - ``dp_st_data[5]``
     - M4
     - 97.068
     - Memory ports
   * - ``dp_st_data[6]``
     - M6
     - 96.784
     - Memory ports
   * - ``dp_st_data[7]``
     - M4
     - 96.540
     - Memory ports
   * - ``dp_st_data[8]``
     - M6
     - 96.272
     - Memory ports
   * - ``dp_st_data[9]``
     - M4
     - 95.964
     - Memory ports
   * - ``dp_st_data[10]``
     - M6
     - 95.696
     - Memory ports
   * - ``dp_st_data[11]``
     - M4
     - 95.436
     - Memory ports
   * - ``dp_st_data[12]``
     - M6
     - 95.120
     - Memory ports
   * - ``dp_st_data[13]``
     - M4
     - 94.860
     - Memory ports
   * - ``dp_st_data[14]``
     - M6
     - 94.608
     - Memory ports
   * - ``dp_st_data[15]``
     - M4
     - 94.284
     - Memory ports
   * - ``dp_st_data[16]``
     - M6
     - 94.032
     - Memory ports
   * - ``dp_st_data[17]``
     - M4
     - 93.756
     - Memory ports
   * - ``dp_st_data[18]``
     - M6
     - 93.456
     - Memory ports
   * - ``dp_st_data[19]``
     - M4
     - 93.180
     - Memory ports
   * - ``dp_st_data[20]``
     - M6
     - 92.880
     - Memory ports
   * - ``dp_st_data[21]``
     - M4
     - 92.652
     - Memory ports
   * - ``dp_st_data[22]``
     - M6
     - 92.368
     - Memory ports
   * - ``dp_st_data[23]``
     - M4
     - 92.076
     - Memory ports
   * - ``dp_st_data[24]``
     - M6
     - 91.792
     - Memory ports
   * - ``dp_st_data[25]``
     - M4
     - 91.500
     - Memory ports
   * - ``dp_st_data[26]``
     - M6
     - 91.216
     - Memory ports
   * - ``dp_st_data[27]``
     - M4
     - 90.972
     - Memory ports
   * - ``dp_st_data[28]``
     - M6
     - 90.704
     - Memory ports
   * - ``dp_st_data[29]``
     - M4
     - 90.396
     - Memory ports
   * - ``dp_st_data[30]``
     - M6
     - 90.128
     - Memory ports
   * - ``dp_st_data[31]``
     - M4
     - 89.820
     - Memory ports
   * - ``dp_st_data[32]``
     - M6
     - 89.552
     - Memory ports
   * - ``dp_st_data[33]``
     - M4
     - 89.292
     - Memory ports
   * - ``dp_st_data[34]``
     - M6
     - 88.976
     - Memory ports
   * - ``dp_st_data[35]``
     - M4
     - 88.716
     - Memory ports
   * - ``dp_st_data[36]``
     - M6
     - 88.464
     - Memory ports
   * - ``dp_st_data[37]``
     - M4
     - 88.188
     - Memory ports
   * - ``dp_st_data[38]``
     - M6
     - 87.888
     - Memory ports
   * - ``dp_st_data[39]``
     - M4
     - 87.612
     - Memory ports
   * - ``dp_st_data[40]``
     - M6
     - 87.312
     - Memory ports
   * - ``dp_st_data[41]``
     - M4
     - 87.036
     - Memory ports
   * - ``dp_st_data[42]``
     - M6
     - 86.800
     - Memory ports
   * - ``dp_st_data[43]``
     - M4
     - 86.508
     - Memory ports
   * - ``dp_st_data[44]``
     - M6
     - 86.224
     - Memory ports
   * - ``dp_st_data[45]``
     - M4
     - 85.932
     - Memory ports
   * - ``dp_st_data[46]``
     - M6
     - 85.648
     - Memory ports
   * - ``dp_st_data[47]``
     - M4
     - 85.356
     - Memory ports
   * - ``dp_st_data[48]``
     - M6
     - 85.072
     - Memory ports
   * - ``dp_st_data[49]``
     - M4
     - 84.828
     - Memory ports
   * - ``dp_st_data[50]``
     - M6
     - 84.560
     - Memory ports
   * - ``dp_st_data[51]``
     - M4
     - 84.252
     - Memory ports
   * - ``dp_st_data[52]``
     - M6
     - 83.984
     - Memory ports
   * - ``dp_st_data[53]``
     - M4
     - 83.724
     - Memory ports
   * - ``dp_st_data[54]``
     - M6
     - 83.408
     - Memory ports
   * - ``dp_st_data[55]``
     - M4
     - 83.148
     - Memory ports
   * - ``dp_st_data[56]``
     - M6
     - 82.896
     - Memory ports
   * - ``dp_st_data[57]``
     - M4
     - 82.572
     - Memory ports
   * - ``dp_st_data[58]``
     - M6
     - 82.320
     - Memory ports
   * - ``dp_st_data[59]``
     - M4
     - 82.044
     - Memory ports
   * - ``dp_st_data[60]``
     - M6
     - 81.744
     - Memory ports
   * - ``dp_st_data[61]``
     - M4
     - 81.468
     - Memory ports
   * - ``dp_st_data[62]``
     - M6
     - 81.168
     - Memory ports
   * - ``dp_st_data[63]``
     - M4
     - 80.940
     - Memory ports
   * - ``dp_issue_valid``
     - M6
     - 80.656
     - Descriptors
   * - ``dp_issue_ready``
     - M4
     - 80.364
     - Descriptors
   * - ``dp_issue_index[0]``
     - M6
     - 80.080
     - Descriptors
   * - ``dp_issue_index[1]``
     - M4
     - 79.788
     - Descriptors
   * - ``dp_issue_index[2]``
     - M6
     - 79.504
     - Descriptors
   * - ``dp_issue_index[3]``
     - M4
     - 79.260
     - Descriptors
   * - ``dp_issue_index[4]``
     - M6
     - 78.992
     - Descriptors
   * - ``dp_issue_thread[0]``
     - M4
     - 78.684
     - Descriptors
   * - ``dp_issue_thread[1]``
     - M6
     - 78.416
     - Descriptors
   * - ``dp_issue_thread[2]``
     - M4
     - 78.108
     - Descriptors
   * - ``dp_retire_valid``
     - M6
     - 77.840
     - Descriptors
   * - ``dp_retire_index[0]``
     - M4
     - 77.580
     - Descriptors
   * - ``dp_retire_index[1]``
     - M6
     - 77.264
     - Descriptors
   * - ``dp_retire_index[2]``
     - M4
     - 77.004
     - Descriptors
   * - ``dp_retire_index[3]``
     - M6
     - 76.752
     - Descriptors
   * - ``dp_retire_index[4]``
     - M4
     - 76.476
     - Descriptors
   * - ``dp_desc0_index[0]``
     - M6
     - 76.176
     - Descriptors
   * - ``dp_desc0_index[1]``
     - M4
     - 75.900
     - Descriptors
   * - ``dp_desc0_index[2]``
     - M6
     - 75.600
     - Descriptors
   * - ``dp_desc0_index[3]``
     - M4
     - 75.324
     - Descriptors
   * - ``dp_desc0_index[4]``
     - M6
     - 75.088
     - Descriptors
   * - ``dp_desc0_data[0]``
     - M4
     - 74.796
     - Descriptors
   * - ``dp_desc0_data[1]``
     - M6
     - 74.512
     - Descriptors
   * - ``dp_desc0_data[2]``
     - M4
     - 74.220
     - Descriptors
   * - ``dp_desc0_data[3]``
     - M6
     - 73.936
     - Descriptors
   * - ``dp_desc0_data[4]``
     - M4
     - 73.692
     - Descriptors
   * - ``dp_desc0_data[5]``
     - M6
     - 73.360
     - Descriptors
   * - ``dp_desc0_data[6]``
     - M4
     - 73.116
     - Descriptors
   * - ``dp_desc0_data[7]``
     - M6
     - 72.848
     - Descriptors
   * - ``dp_desc0_data[8]``
     - M4
     - 72.540
     - Descriptors
   * - ``dp_desc0_data[9]``
     - M6
     - 72.272
     - Descriptors
   * - ``dp_desc0_data[10]``
     - M4
     - 72.012
     - Descriptors
   * - ``dp_desc0_data[11]``
     - M6
     - 71.696
     - Descriptors
   * - ``dp_desc0_data[12]``
     - M4
     - 71.436
     - Descriptors
   * - ``dp_desc0_data[13]``
     - M6
     - 71.184
     - Descriptors
   * - ``dp_desc0_data[14]``
     - M4
     - 70.860
     - Descriptors
   * - ``dp_desc0_data[15]``
     - M6
     - 70.608
     - Descriptors
   * - ``dp_desc0_data[16]``
     - M4
     - 70.332
     - Descriptors
   * - ``dp_desc0_data[17]``
     - M6
     - 70.032
     - Descriptors
   * - ``dp_desc0_data[18]``
     - M4
     - 69.756
     - Descriptors
   * - ``dp_desc0_data[19]``
     - M6
     - 69.520
     - Descriptors
   * - ``dp_desc0_data[20]``
     - M4
     - 69.228
     - Descriptors
   * - ``dp_desc0_data[21]``
     - M6
     - 68.944
     - Descriptors
   * - ``dp_desc0_data[22]``
     - M4
     - 68.652
     - Descriptors
   * - ``dp_desc0_data[23]``
     - M6
     - 68.368
     - Descriptors
   * - ``dp_desc0_data[24]``
     - M4
     - 68.076
     - Descriptors
   * - ``dp_desc0_data[25]``
     - M6
     - 67.792
     - Descriptors
   * - ``dp_desc0_data[26]``
     - M4
     - 67.548
     - Descriptors
   * - ``dp_desc0_data[27]``
     - M6
     - 67.280
     - Descriptors
   * - ``dp_desc0_data[28]``
     - M4
     - 66.972
     - Descriptors
   * - ``dp_desc0_data[29]``
     - M6
     - 66.704
     - Descriptors
   * - ``dp_desc0_data[30]``
     - M4
     - 66.444
     - Descriptors
   * - ``dp_desc0_data[31]``
     - M6
     - 66.128
     - Descriptors
   * - ``dp_desc0_data[32]``
     - M4
     - 65.868
     - Descriptors
   * - ``dp_desc0_data[33]``
     - M6
     - 65.616
     - Descriptors
   * - ``dp_desc0_data[34]``
     - M4
     - 65.292
     - Descriptors
   * - ``dp_desc0_data[35]``
     - M6
     - 65.040
     - Descriptors
   * - ``dp_desc0_data[36]``
     - M4
     - 64.764
     - Descriptors
   * - ``dp_desc0_data[37]``
     - M6
     - 64.464
     - Descriptors
   * - ``dp_desc0_data[38]``
     - M4
     - 64.188
     - Descriptors
   * - ``dp_desc0_data[39]``
     - M6
     - 63.888
     - Descriptors
   * - ``dp_desc0_data[40]``
     - M4
     - 63.612
     - Descriptors
   * - ``dp_desc0_data[41]``
     - M6
     - 63.376
     - Descriptors
   * - ``dp_desc0_data[42]``
     - M4
     - 63.084
     - Descriptors
   * - ``dp_desc0_data[43]``
     - M6
     - 62.800
     - Descriptors
   * - ``dp_desc0_data[44]``
     - M4
     - 62.508
     - Descriptors
   * - ``dp_desc0_data[45]``
     - M6
     - 62.224
     - Descriptors
   * - ``dp_desc0_data[46]``
     - M4
     - 61.980
     - Descriptors
   * - ``dp_desc0_data[47]``
     - M6
     - 61.712
     - Descriptors
   * - ``dp_desc0_data[48]``
     - M4
     - 61.404
     - Descriptors
   * - ``dp_desc0_data[49]``
     - M6
     - 61.136
     - Descriptors
   * - ``dp_desc0_data[50]``
     - M4
     - 60.828
     - Descriptors
   * - ``dp_desc0_data[51]``
     - M6
     - 60.560
     - Descriptors
   * - ``dp_desc0_data[52]``
     - M4
     - 60.300
     - Descriptors
   * - ``dp_desc0_data[53]``
     - M6
     - 59.984
     - Descriptors
   * - ``dp_desc0_data[54]``
     - M4
     - 59.724
     - Descriptors
   * - ``dp_desc0_data[55]``
     - M6
     - 59.472
     - Descriptors
   * - ``dp_desc0_data[56]``
     - M4
     - 59.196
     - Descriptors
   * - ``dp_desc0_data[57]``
     - M6
     - 58.896
     - Descriptors
   * - ``dp_desc0_data[58]``
     - M4
     - 58.620
     - Descriptors
   * - ``dp_desc0_data[59]``
     - M6
     - 58.320
     - Descriptors
   * - ``dp_desc0_data[60]``
     - M4
     - 58.044
     - Descriptors
   * - ``dp_desc0_data[61]``
     - M6
     - 57.808
     - Descriptors
   * - ``dp_desc0_data[62]``
     - M4
     - 57.516
     - Descriptors
   * - ``dp_desc0_data[63]``
     - M6
     - 57.232
     - Descriptors
   * - ``dp_desc0_data[64]``
     - M4
     - 56.940
     - Descriptors
   * - ``dp_desc0_data[65]``
     - M6
     - 56.656
     - Descriptors
   * - ``dp_desc0_data[66]``
     - M4
     - 56.364
     - Descriptors
   * - ``dp_desc0_data[67]``
     - M6
     - 56.080
     - Descriptors
   * - ``dp_desc0_data[68]``
     - M4
     - 55.836
     - Descriptors
   * - ``dp_desc0_data[69]``
     - M6
     - 55.568
     - Descriptors
   * - ``dp_desc0_data[70]``
     - M4
     - 55.260
     - Descriptors
   * - ``dp_desc0_data[71]``
     - M6
     - 54.992
     - Descriptors
   * - ``dp_desc0_data[72]``
     - M4
     - 54.732
     - Descriptors
   * - ``dp_desc0_data[73]``
     - M6
     - 54.416
     - Descriptors
   * - ``dp_desc0_data[74]``
     - M4
     - 54.156
     - Descriptors
   * - ``dp_desc0_data[75]``
     - M6
     - 53.904
     - Descriptors
   * - ``dp_desc0_data[76]``
     - M4
     - 53.580
     - Descriptors
   * - ``dp_desc0_data[77]``
     - M6
     - 53.328
     - Descriptors
   * - ``dp_desc0_data[78]``
     - M4
     - 53.052
     - Descriptors
   * - ``dp_desc0_data[79]``
     - M6
     - 52.752
     - Descriptors
   * - ``dp_desc0_data[80]``
     - M4
     - 52.476
     - Descriptors
   * - ``dp_desc0_data[81]``
     - M6
     - 52.176
     - Descriptors
   * - ``dp_desc0_data[82]``
     - M4
     - 51.948
     - Descriptors
   * - ``dp_desc0_data[83]``
     - M6
     - 51.664
     - Descriptors
   * - ``dp_desc0_data[84]``
     - M4
     - 51.372
     - Descriptors
   * - ``dp_desc0_data[85]``
     - M6
     - 51.088
     - Descriptors
   * - ``dp_desc0_data[86]``
     - M4
     - 50.796
     - Descriptors
   * - ``dp_desc0_data[87]``
     - M6
     - 50.512
     - Descriptors
   * - ``dp_desc0_data[88]``
     - M4
     - 50.268
     - Descriptors
   * - ``dp_desc0_data[89]``
     - M6
     - 50.000
     - Descriptors
   * - ``dp_desc0_data[90]``
     - M4
     - 49.692
     - Descriptors
   * - ``dp_desc0_data[91]``
     - M6
     - 49.424
     - Descriptors
   * - ``dp_desc0_data[92]``
     - M4
     - 49.116
     - Descriptors
   * - ``dp_desc0_data[93]``
     - M6
     - 48.848
     - Descriptors
   * - ``dp_desc0_data[94]``
     - M4
     - 48.588
     - Descriptors
   * - ``dp_desc0_data[95]``
     - M6
     - 48.272
     - Descriptors
   * - ``dp_desc0_data[96]``
     - M4
     - 48.012
     - Descriptors
   * - ``dp_desc0_data[97]``
     - M6
     - 47.760
     - Descriptors
   * - ``dp_desc0_data[98]``
     - M4
     - 47.484
     - Descriptors
   * - ``dp_desc0_data[99]``
     - M6
     - 47.184
     - Descriptors
   * - ``dp_desc0_data[100]``
     - M4
     - 46.908
     - Descriptors
   * - ``dp_desc0_data[101]``
     - M6
     - 46.608
     - Descriptors
   * - ``dp_desc0_data[102]``
     - M4
     - 46.332
     - Descriptors
   * - ``dp_desc0_data[103]``
     - M6
     - 46.096
     - Descriptors
   * - ``dp_desc0_data[104]``
     - M4
     - 45.804
     - Descriptors
   * - ``dp_desc0_data[105]``
     - M6
     - 45.520
     - Descriptors
   * - ``dp_desc0_data[106]``
     - M4
     - 45.228
     - Descriptors
   * - ``dp_desc0_data[107]``
     - M6
     - 44.944
     - Descriptors
   * - ``dp_desc0_data[108]``
     - M4
     - 44.700
     - Descriptors
   * - ``dp_desc0_data[109]``
     - M6
     - 44.368
     - Descriptors
   * - ``dp_desc0_data[110]``
     - M4
     - 44.124
     - Descriptors
   * - ``dp_desc0_data[111]``
     - M6
     - 43.856
     - Descriptors
   * - ``dp_desc0_data[112]``
     - M4
     - 43.548
     - Descriptors
   * - ``dp_desc0_data[113]``
     - M6
     - 43.280
     - Descriptors
   * - ``dp_desc0_data[114]``
     - M4
     - 43.020
     - Descriptors
   * - ``dp_desc0_data[115]``
     - M6
     - 42.704
     - Descriptors
   * - ``dp_desc0_data[116]``
     - M4
     - 42.444
     - Descriptors
   * - ``dp_desc0_data[117]``
     - M6
     - 42.192
     - Descriptors
   * - ``dp_desc0_data[118]``
     - M4
     - 41.868
     - Descriptors
   * - ``dp_desc0_data[119]``
     - M6
     - 41.616
     - Descriptors
   * - ``dp_desc0_data[120]``
     - M4
     - 41.340
     - Descriptors
   * - ``dp_desc0_data[121]``
     - M6
     - 41.040
     - Descriptors
   * - ``dp_desc0_data[122]``
     - M4
     - 40.764
     - Descriptors
   * - ``dp_desc0_data[123]``
     - M6
     - 40.464
     - Descriptors
   * - ``dp_desc0_data[124]``
     - M4
     - 40.236
     - Descriptors
   * - ``dp_desc0_data[125]``
     - M6
     - 39.952
     - Descriptors
   * - ``dp_desc0_data[126]``
     - M4
     - 39.660
     - Descriptors
   * - ``dp_desc0_data[127]``
     - M6
     - 39.376
     - Descriptors
   * - ``dp_desc1_index[0]``
     - M4
     - 39.084
     - Descriptors
   * - ``dp_desc1_index[1]``
     - M6
     - 38.800
     - Descriptors
   * - ``dp_desc1_index[2]``
     - M4
     - 38.556
     - Descriptors
   * - ``dp_desc1_index[3]``
     - M6
     - 38.288
     - Descriptors
   * - ``dp_desc1_index[4]``
     - M4
     - 37.980
     - Descriptors
   * - ``dp_desc1_data[0]``
     - M6
     - 37.712
     - Descriptors
   * - ``dp_desc1_data[1]``
     - M4
     - 37.404
     - Descriptors
   * - ``dp_desc1_data[2]``
     - M6
     - 37.136
     - Descriptors
   * - ``dp_desc1_data[3]``
     - M4
     - 36.876
     - Descriptors
   * - ``dp_desc1_data[4]``
     - M6
     - 36.560
     - Descriptors
   * - ``dp_desc1_data[5]``
     - M4
     - 36.300
     - Descriptors
   * - ``dp_desc1_data[6]``
     - M6
     - 36.048
     - Descriptors
   * - ``dp_desc1_data[7]``
     - M4
     - 35.772
     - Descriptors
   * - ``dp_desc1_data[8]``
     - M6
     - 35.472
     - Descriptors
   * - ``dp_desc1_data[9]``
     - M4
     - 35.196
     - Descriptors
   * - ``dp_desc1_data[10]``
     - M6
     - 34.896
     - Descriptors
   * - ``dp_desc1_data[11]``
     - M4
     - 34.620
     - Descriptors
   * - ``dp_desc1_data[12]``
     - M6
     - 34.384
     - Descriptors
   * - ``dp_desc1_data[13]``
     - M4
     - 34.092
     - Descriptors
   * - ``dp_desc1_data[14]``
     - M6
     - 33.808
     - Descriptors
   * - ``dp_desc1_data[15]``
     - M4
     - 33.516
     - Descriptors
   * - ``dp_desc1_data[16]``
     - M6
     - 33.232
     - Descriptors
   * - ``dp_desc1_data[17]``
     - M4
     - 32.988
     - Descriptors
   * - ``dp_desc1_data[18]``
     - M6
     - 32.720
     - Descriptors
   * - ``dp_desc1_data[19]``
     - M4
     - 32.412
     - Descriptors
   * - ``dp_desc1_data[20]``
     - M6
     - 32.144
     - Descriptors
   * - ``dp_desc1_data[21]``
     - M4
     - 31.836
     - Descriptors
   * - ``dp_desc1_data[22]``
     - M6
     - 31.568
     - Descriptors
   * - ``dp_desc1_data[23]``
     - M4
     - 31.308
     - Descriptors
   * - ``dp_desc1_data[24]``
     - M6
     - 30.992
     - Descriptors
   * - ``dp_desc1_data[25]``
     - M4
     - 30.732
     - Descriptors
   * - ``dp_desc1_data[26]``
     - M6
     - 30.480
     - Descriptors
   * - ``dp_desc1_data[27]``
     - M4
     - 30.156
     - Descriptors
   * - ``dp_desc1_data[28]``
     - M6
     - 29.904
     - Descriptors
   * - ``dp_desc1_data[29]``
     - M4
     - 29.628
     - Descriptors
   * - ``dp_desc1_data[30]``
     - M6
     - 29.328
     - Descriptors
   * - ``dp_desc1_data[31]``
     - M4
     - 29.052
     - Descriptors
   * - ``dp_desc1_data[32]``
     - M6
     - 28.816
     - Descriptors
   * - ``dp_desc1_data[33]``
     - M4
     - 28.524
     - Descriptors
   * - ``dp_desc1_data[34]``
     - M6
     - 28.240
     - Descriptors
   * - ``dp_desc1_data[35]``
     - M4
     - 27.948
     - Descriptors
   * - ``dp_desc1_data[36]``
     - M6
     - 27.664
     - Descriptors
   * - ``dp_desc1_data[37]``
     - M4
     - 27.372
     - Descriptors
   * - ``dp_desc1_data[38]``
     - M6
     - 27.088
     - Descriptors
   * - ``dp_desc1_data[39]``
     - M4
     - 26.844
     - Descriptors
   * - ``dp_desc1_data[40]``
     - M6
     - 26.576
     - Descriptors
   * - ``dp_desc1_data[41]``
     - M4
     - 26.268
     - Descriptors
   * - ``dp_desc1_data[42]``
     - M6
     - 26.000
     - Descriptors
   * - ``dp_desc1_data[43]``
     - M4
     - 25.740
     - Descriptors
   * - ``dp_desc1_data[44]``
     - M6
     - 25.424
     - Descriptors
   * - ``dp_desc1_data[45]``
     - M4
     - 25.164
     - Descriptors
   * - ``dp_desc1_data[46]``
     - M6
     - 24.912
     - Descriptors
   * - ``dp_desc1_data[47]``
     - M4
     - 24.588
     - Descriptors
   * - ``dp_desc1_data[48]``
     - M6
     - 24.336
     - Descriptors
   * - ``dp_desc1_data[49]``
     - M4
     - 24.060
     - Descriptors
   * - ``dp_desc1_data[50]``
     - M6
     - 23.760
     - Descriptors
   * - ``dp_desc1_data[51]``
     - M4
     - 23.484
     - Descriptors
   * - ``dp_desc1_data[52]``
     - M6
     - 23.184
     - Descriptors
   * - ``dp_desc1_data[53]``
     - M4
     - 22.908
     - Descriptors
   * - ``dp_desc1_data[54]``
     - M6
     - 22.672
     - Descriptors
   * - ``dp_desc1_data[55]``
     - M4
     - 22.380
     - Descriptors
   * - ``dp_desc1_data[56]``
     - M6
     - 22.096
     - Descriptors
   * - ``dp_desc1_data[57]``
     - M4
     - 21.804
     - Descriptors
   * - ``dp_desc1_data[58]``
     - M6
     - 21.520
     - Descriptors
   * - ``dp_desc1_data[59]``
     - M4
     - 21.276
     - Descriptors
   * - ``dp_desc1_data[60]``
     - M6
     - 21.008
     - Descriptors
   * - ``dp_desc1_data[61]``
     - M4
     - 20.700
     - Descriptors
   * - ``dp_desc1_data[62]``
     - M6
     - 20.432
     - Descriptors
   * - ``dp_desc1_data[63]``
     - M4
     - 20.124
     - Descriptors
   * - ``dp_desc1_data[64]``
     - M6
     - 19.856
     - Descriptors
   * - ``dp_desc1_data[65]``
     - M4
     - 19.596
     - Descriptors
   * - ``dp_desc1_data[66]``
     - M6
     - 19.280
     - Descriptors
   * - ``dp_desc1_data[67]``
     - M4
     - 19.020
     - Descriptors
   * - ``dp_desc1_data[68]``
     - M6
     - 18.768
     - Descriptors
   * - ``dp_desc1_data[69]``
     - M4
     - 18.492
     - Descriptors
   * - ``dp_desc1_data[70]``
     - M6
     - 18.192
     - Descriptors
   * - ``dp_desc1_data[71]``
     - M4
     - 17.916
     - Descriptors
   * - ``dp_desc1_data[72]``
     - M6
     - 17.616
     - Descriptors
   * - ``dp_desc1_data[73]``
     - M4
     - 17.340
     - Descriptors
   * - ``dp_desc1_data[74]``
     - M6
     - 17.104
     - Descriptors
   * - ``dp_desc1_data[75]``
     - M4
     - 16.812
     - Descriptors
   * - ``dp_desc1_data[76]``
     - M6
     - 16.528
     - Descriptors
   * - ``dp_desc1_data[77]``
     - M4
     - 16.236
     - Descriptors
   * - ``dp_desc1_data[78]``
     - M6
     - 15.952
     - Descriptors
   * - ``dp_desc1_data[79]``
     - M4
     - 15.660
     - Descriptors
   * - ``dp_desc1_data[80]``
     - M6
     - 15.376
     - Descriptors
   * - ``dp_desc1_data[81]``
     - M4
     - 15.132
     - Descriptors
   * - ``dp_desc1_data[82]``
     - M6
     - 14.864
     - Descriptors
   * - ``dp_desc1_data[83]``
     - M4
     - 14.556
     - Descriptors
   * - ``dp_desc1_data[84]``
     - M6
     - 14.288
     - Descriptors
   * - ``dp_desc1_data[85]``
     - M4
     - 14.028
     - Descriptors
   * - ``dp_desc1_data[86]``
     - M6
     - 13.712
     - Descriptors
   * - ``dp_desc1_data[87]``
     - M4
     - 13.452
     - Descriptors
   * - ``dp_desc1_data[88]``
     - M6
     - 13.200
     - Descriptors
   * - ``dp_desc1_data[89]``
     - M4
     - 12.876
     - Descriptors
   * - ``dp_desc1_data[90]``
     - M6
     - 12.624
     - Descriptors
   * - ``dp_desc1_data[91]``
     - M4
     - 12.348
     - Descriptors
   * - ``dp_desc1_data[92]``
     - M6
     - 12.048
     - Descriptors
   * - ``dp_desc1_data[93]``
     - M4
     - 11.772
     - Descriptors
   * - ``dp_desc1_data[94]``
     - M6
     - 11.472
     - Descriptors
   * - ``dp_desc1_data[95]``
     - M4
     - 11.244
     - Descriptors
   * - ``dp_desc1_data[96]``
     - M6
     - 10.960
     - Descriptors
   * - ``dp_desc1_data[97]``
     - M4
     - 10.668
     - Descriptors
   * - ``dp_desc1_data[98]``
     - M6
     - 10.384
     - Descriptors
   * - ``dp_desc1_data[99]``
     - M4
     - 10.092
     - Descriptors
   * - ``dp_desc1_data[100]``
     - M6
     - 9.808
     - Descriptors
   * - ``dp_desc1_data[101]``
     - M4
     - 9.564
     - Descriptors
   * - ``dp_desc1_data[102]``
     - M6
     - 9.296
     - Descriptors
   * - ``dp_desc1_data[103]``
     - M4
     - 8.988
     - Descriptors
   * - ``dp_desc1_data[104]``
     - M6
     - 8.720
     - Descriptors
   * - ``dp_desc1_data[105]``
     - M4
     - 8.412
     - Descriptors
   * - ``dp_desc1_data[106]``
     - M6
     - 8.144
     - Descriptors
   * - ``dp_desc1_data[107]``
     - M4
     - 7.884
     - Descriptors
   * - ``dp_desc1_data[108]``
     - M6
     - 7.568
     - Descriptors
   * - ``dp_desc1_data[109]``
     - M4
     - 7.308
     - Descriptors
   * - ``dp_desc1_data[110]``
     - M6
     - 7.056
     - Descriptors
   * - ``dp_desc1_data[111]``
     - M4
     - 6.780
     - Descriptors
   * - ``dp_desc1_data[112]``
     - M6
     - 6.480
     - Descriptors
   * - ``dp_desc1_data[113]``
     - M4
     - 6.204
     - Descriptors
   * - ``dp_desc1_data[114]``
     - M6
     - 5.904
     - Descriptors
   * - ``dp_desc1_data[115]``
     - M4
     - 5.628
     - Descriptors
   * - ``dp_desc1_data[116]``
     - M6
     - 5.392
     - Descriptors
   * - ``dp_desc1_data[117]``
     - M4
     - 5.100
     - Descriptors
   * - ``dp_desc1_data[118]``
     - M6
     - 4.816
     - Descriptors
   * - ``dp_desc1_data[119]``
     - M4
     - 4.524
     - Descriptors
   * - ``dp_desc1_data[120]``
     - M6
     - 4.240
     - Descriptors
   * - ``dp_desc1_data[121]``
     - M4
     - 3.996
     - Descriptors
   * - ``dp_desc1_data[122]``
     - M6
     - 3.664
     - Descriptors
   * - ``dp_desc1_data[123]``
     - M4
     - 3.420
     - Descriptors
   * - ``dp_desc1_data[124]``
     - M6
     - 3.152
     - Descriptors
   * - ``dp_desc1_data[125]``
     - M4
     - 2.844
     - Descriptors
   * - ``dp_desc1_data[126]``
     - M6
     - 2.576
     - Descriptors
   * - ``dp_desc1_data[127]``
     - M4
     - 2.316
     - Descriptors

The south edge has no pins.

.. end pin tables, generated by scripts/pin_table.py
