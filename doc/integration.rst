=============================
wfq_sched Integration Notes
=============================

1 Block
=======

wfq_sched is delivered as one flat hard block on ASAP7, and the chip carries eight of them, one per 400G egress port
group. Each block is configured with ``SUMMARY_ENTRIES`` = 48 and schedules up to 384 flows at once, backlogged or
in flight, out of 1,024 flow ids. The queue manager sees ``qm_enq_ready`` low while 384 flows are held.

The size was chosen after the first synthesis. At 128 entries the block gave 136,808 cells (run record R01), 1.8
times the planned 75,000 and more than one sign-off level fits on the build machine. The value 48 is the bottom of the
accepted range and the value that comes nearest 75,000 cells, as section 1.3 of the wfq_sched Specification states.

The outline was fixed at RTL freeze. The die is 207.738 × 160.920 um (33,429 um²), with a core of 203.418 × 156.600
um inset by 2.16 um on every side and a keep-out in its north-east corner. All coordinates below are relative to the
lower-left corner of the die, and they are those of the final layout. Signals use M1 to M7, and M8 and M9 carry the
block's power.

2 Pins
======

Pins are placed by interface, in the order of the data flow inside the block. Pins on the west and east edges are on
M4, and pins on the north and south edges on M5. Within an interface the pins follow the order of the port list in
section 1 of the wfq_sched Interface, and vector bits go in ascending order. The sides and spans are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Edge
     - Interface
     - Pins
     - Span and order
   * - West
     - QM enqueue (``qm_enq_*``)
     - 27
     - Northernmost group, beside the tag unit, y = 106.6 to 109.1 um
   * - West
     - QM head status (``qm_hs_*``)
     - 26
     - Below the enqueue group, y = 54.4 to 56.8 um
   * - West
     - QM grant (``qm_gnt_*``)
     - 12
     - Southernmost group, beside the grant output registers, y = 2.2 to 3.6 um
   * - East
     - MAC credits (``mac_credit_*``)
     - 9
     - Between the top of the sublist store and the keep-out, y = 117.1 to 117.9 um
   * - South
     - Register ring (``ring_in_*``, ``ring_out_*``) with ``ring_clk`` and ``ring_rst_n``
     - 20
     - West of the sublist store, x = 37.6 to 46.5 um, inputs west of outputs
   * - South
     - ``clk``, ``rst_n``
     - 2
     - ``rst_n`` at x = 5.2 um and ``clk`` at x = 111.3 um
   * - North
     - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 25
     - West half, x = 2.7 to 103.8 um

No pin lies on the part of the north or east edge that borders the keep-out, that is x above 175.0 um on the north
edge or y above 127.5 um on the east edge.

3 Clocks and resets
===================

``clk`` (0.900 ns) and ``ring_clk`` (5.000 ns) are asynchronous to each other and meet only in the ring unit,
through synchronizers. Each clock enters as one pin and has a separate tree inside the block, balanced to the SRAM
clock pins. The timing models give the insertion delay of each clock, for the chip to balance the registers of the
block against those of the neighbours. In the ``shift`` mode both clocks run at 10 ns.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. Each is released inside the block
through a two-stage synchronizer of its domain, and the chip needs no reset synchronizer for the block. Section 7.2
of the wfq_sched Specification gives the minimum reset lengths. The queue manager and the MAC must restart with the
core reset. The MAC returns its credits after the release, as section 3 of the wfq_sched Interface states.

4 Port budgets
==============

The budgets are counted from the mean clock arrival at the port registers. An input budget is the latest time after
that arrival at which the input is valid at the pin, and an output budget is the time that the neighbour needs
before the next edge. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Ports
     - Clock
     - Input
     - Output
     - Neighbour
   * - ``qm_*``
     - ``clk``
     - 360 ps
     - 360 ps
     - Queue manager, adjacent on the west
   * - ``mac_*``
     - ``clk``
     - 450 ps
     -
     - Egress MAC
   * - ``ring_in_*``
     - ``ring_clk``
     - 2.25 ns
     -
     - Previous ring node
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 2.25 ns
     - Next ring node
   * - ``scan_*``
     - both
     - shift only
     - shift only
     - Test access

Each output is driven straight from a flop, and each QM and MAC input goes to a flop through a short path. The
constraints drive the inputs from a BUFx4_ASAP7_75t_L, a buffer of the primary threshold voltage, and load the
outputs with 4 fF, which stands for a flop or buffer of the neighbour. A neighbour that drives more weakly or loads
more heavily uses part of its budget.

5 Power
=======

5.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. Its supply pins are its vertical M9 straps, 2.0 um wide, with VDD
centred at x = 10.26 + 10.8k um and VSS at x = 4.86 + 10.8k um for k = 0 to 18, each running the full height of the
core. The
grid below them is described in section 9 of the wfq_sched Specification. The macros add 24.4 mW, 1.5 mW for each of
the twelve fakeregfile_128x64 and 0.8 mW for each of the eight fakeram7_256x32.

5.2 Feed points
---------------

The chip grid joins the block through bump pads over its M9 straps. The pads form two interleaved square arrays at
an assumed bump pitch of 43.2 um, with the pad centres below. Each pad is 16 um square, and its via array joins every
M9 strap of its net that lies wholly under it, over the 16 um that the pad covers.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Net
     - Pad centres (um)
     - Straps under each pad
   * - VDD
     - (10.8 + 43.2i, 21.6 + 43.2j)
     - one, at x = 10.26 + 43.2i
   * - VSS
     - (21.6 + 43.2i, 43.2 + 43.2j)
     - two, at x = 15.66 + 43.2i and 26.46 + 43.2i

Here i runs from 0 to 4 and j from 0 to 2, so each net has 15 pads. Sign-off feeds each covered strap at points
2 um apart along the pad, 120 points on VDD and 240 on VSS, which scripts/feed_points.py writes from the final layout.

The static IR drop of the block is computed from these points and must stay within 3% of the supply per rail at the
typical corner. That limit is the share of the block. The drop of the chip grid up to the pads adds to it and is
budgeted at the chip level.

6 Keep-out
==========

The north-east corner is kept free for the process monitor. The keep-out spans 15% of the width and 20% of the
height of the core, from x = 175.0 um and y = 127.5 um to the corner of the die. It contains no cells of the block and no
routing on M1 to M4. Block signals on M5 to M7 and the M8 and M9 power straps may cross it. The wires of the monitor
leave the keep-out across the north or east edge of the block on M1 to M4. The abstract LEF leaves the keep-out open on
M1 to M4 and on the threshold-voltage implant layers, from x = 175.014 um and y = 127.512 um, the edges to which the
layout snapped it, so that the monitor can be placed and routed there.

7 Scan
======

The block has twelve scan chains, tested in the ``shift`` mode at 100 MHz with ``scan_en`` high. Each chain runs
from ``scan_in[n]`` to ``scan_out[n]`` and holds about 1,000 flops. The flops of the ring domain form a separate
chain, and no chain crosses clock domains. Reset synchronizers are not in any chain. ``scan_en`` also drives the
test enable of the clock gates, and the chip must hold it low in functional mode. The chains are stitched by
location after placement, and their order is delivered as a scan DEF traced from the final netlist (section 8). Each
scan flop shifts from its ``SI`` pin to its ``QN`` pin, so every flop inverts, and the scan DEF gives the parity of
each chain: on R07 the chains of 1,197 flops deliver the complement of what entered at ``scan_in``.

8 Hand-off views
================

8.1 Files
---------

The block is handed off with the views below. ``make views`` writes them from the final layout into
``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``wfq_sched.gds``
     - Layout of the block, with the standard cells merged. The twelve fakeregfile_128x64 and eight fakeram7_256x32
       instances are empty cells (section 8.2).
   * - Empty cells
     - ``wfq_sched.gds_cells.txt``
     - The cells that the GDS places but that hold no layout, with their instance counts
   * - Abstract LEF
     - ``wfq_sched.lef``
     - Outline, signal pins, VDD and VSS pins on the M9 straps, and obstructions on M1 to M9 over the whole die, with
       the keep-out cut out of M1 to M4 and the implant layers
   * - Liberty
     - ``wfq_sched_slow_func.lib``, ``wfq_sched_slow_shift.lib``, ``wfq_sched_fast_func.lib``,
       ``wfq_sched_fast_shift.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 °C) and the fast corner, for the ``func`` and ``shift``
       modes, on the extracted parasitics below. Each clock pin carries the insertion delay of its tree.
   * - Netlist
     - ``wfq_sched.v``
     - Final netlist with scan stitched, without well taps and fillers
   * - SPEF
     - ``wfq_sched.spef``
     - Extracted parasitics of the final layout. One set of extraction rules serves both corners.
   * - SDC
     - ``wfq_sched.func.sdc``, ``wfq_sched.shift.sdc``
     - Block constraints by mode, resolved on the final layout (section 8.3)
   * - Scan chains
     - ``wfq_sched.scandef``
     - The twelve chains as a DEF ``SCANCHAINS`` section, each from ``scan_in[n]`` to ``scan_out[n]`` with its flops
       in shift order, and a table of lengths, clocks and inversion parity
   * - Memory map
     - The wfq_sched Memory Map
     - The role, address, contents and read cycle of each macro

8.2 Macro layouts
-----------------

The kit has no layout for fakeregfile_128x64 and fakeram7_256x32, only their LEF and Liberty views, and the layout
flow writes their instances into the GDS as empty cells of the same names. The
hand-off GDS therefore holds no layout for the twenty macros. The chip merge must take the layout of both macros from
the memory release, by cell name, and DRC and LVS of the block inside the macros are only as complete as that merge.

8.3 Constraints
---------------

The project's constraints compute the port budgets on the layout, from the mean clock arrival at the registers.
``make views`` loads them on the final layout with the clock tree built, at SS, TT and FF at once, and writes them
back resolved. Each port delay then names its reference register, the register whose clock arrival is nearest the
mean of all registers at every corner, and the file sources nothing. The header of each file names the two reference
registers and the mean arrival of each clock. The driving cell is given without its library, so that the file reads
at any corner. The reference registers are named in the handed-off netlist, so the SDC serves timing of the block from
its netlist and SPEF. At the chip, where the block is a Liberty model, the chip's own registers take the place of
the port budgets.

8.4 Timing models
-----------------

Each Liberty model is written in a session that holds only its own corner, so that the fast model does not take the
slow clock-to-output delays. The models are written from the handed-off SDC without its driving cell, because that
cell's delay would otherwise be counted into every arc, which would make hold at the chip look better than it is.
Path exceptions with ``-through`` or ``-to`` are left out of the models, so a model can be tighter than the block
itself. The block's own sign-off stands for those paths.

The setup and hold constraints of the models include the block's derates. Their clock-to-output delays and clock
insertion delays do not, and take the chip's derates as the delay of any cell does. The arcs are read at the chip's
slews and loads, while the block's budgets assume a BUFx4_ASAP7_75t_L driver and a 4 fF load. The record Hand-off Views Read Back on R07 compares the models with the netlist views and with
sign-off at every QM, MAC and ring port.

The models give the insertion delay of the block's trees at each clock pin. In the slow model it lies between 217 and
319 ps on ``clk`` and between 44 and 52 ps on ``ring_clk``, at the smallest clock slew of the tables. A chip register
on the same clock net as the block's clock pin, with no tree of its own, sees the edge that much earlier than the
block's registers, and hold into the block's inputs then fails. The chip's tree must deliver the clock to the
neighbours' port registers at the block's mean register arrival, which the port budgets of section 4 assume.
