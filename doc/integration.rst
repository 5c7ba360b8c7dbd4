=================
Integration notes
=================

These notes are for the owners of the tile's router and datapath, and for chip integration. The ports,
protocols and registers are specified in *Sandgrouse-IFU interface*. The plan, with its floorplan and
clocking, is in *Sandgrouse-IFU plan*.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where it comes from
   * - Pin order
     - ``flow/pins/ifu.pins``, committed. One line for each port, giving its edge, layer and place in order.
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, committed.
   * - Netlist, GDS
     - ``make handoff`` writes ``sandgrouse_ifu.v`` and ``sandgrouse_ifu.gds`` into ``build/ifu/handoff/``,
       from the final database.
   * - SPEF
     - ``ifu_slow.spef`` and ``ifu_fast.spef`` in the same folder, extracted from the final wires with the
       kit's one set of rules. Sign-off extracts its own for each corner.
   * - LEF and Liberty
     - ``sandgrouse_ifu.lef``, the abstract, and ``sandgrouse_ifu_slow.lib`` and ``sandgrouse_ifu_fast.lib``,
       timing models at 1.136 ns with the built tree, each written in a session with only that corner
       loaded and with ideal input transitions, so that no driving cell counts into the arcs.
   * - SDC for the views
     - ``sandgrouse_ifu.sdc``, the functional constraints as the timer read them for the views.

Netlists, databases, GDS and SPEF are never committed. They are rebuilt from the repository by ``make``.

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
   :widths: 40 20 20 20

   * - Ports
     - Input
     - Output
     - At 915 MHz
   * - ``dp_`` and ``dec_``
     - 40%
     - 40%
     - 437 ps
   * - ``dec_redirect_``
     - 55%
     -
     - 601 ps
   * - ``fab_``
     - 50%
     - 50%
     - 546 ps
   * - ``rst_n`` and scan
     - 50%
     - 50%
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

The block has one clock, ``clk``, with no generated clocks at its boundary. Its insertion delay at SS is
planned at about 300 ps, and the port budgets already count from the mean arrival at the registers, so the
tile's clock tree needs to balance the block as a whole to that figure. ``rst_n`` is synchronous and is
registered inside the block, so it needs only the 50% budget of an ordinary input. The block drives
``fab_link_rst_n`` to reset the router's end of the configuration link with it.

Power
=====

The supply is one VDD and one VSS. The static drop within the block is budgeted at the whole 2% of the
supply, since the block has one level. The tile's grid must therefore add its own drop budget on top.
The SRAMs have no power-down, so their 2.3 mW of leakage (by their Liberty) is present in every state.
