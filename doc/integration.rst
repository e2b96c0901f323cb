=============================
wfq_sched Integration Notes
=============================

1 Block
=======

wfq_sched is one flat hard block on ASAP7, and the chip carries eight of them, one per 400G egress port group. It is
configured with ``SUMMARY_ENTRIES`` = 48. Its clocks are ``clk`` at 0.900 ns and ``ring_clk`` at 5.000 ns, and it
has one supply and one ground. Signals use M1 to M7, and M8 and M9 carry the block's power.

The outline was fixed at RTL freeze and is given below. All coordinates in these notes are relative to the lower-left
corner of the die.

.. table:: Outline

   ===========  ==================================
   Item         Value
   ===========  ==================================
   Die          207.738 x 160.920 um, 33,429 um2
   Core         203.418 x 156.600 um, 31,855 um2
   Core margin  2.160 um on every side
   Keep-out     North-east corner, section 6
   ===========  ==================================

Figures taken from a layout name their run. The figures of run R13 come from the layout of release 1.3, which was
built with its hand-off views from the RTL of commit 8a80b97 and the flow scripts unchanged since. A clean ``make
signoff`` of commit 1c5111f rebuilt the same layout and views, with only the dates in the GDS changed, and gave
SIGNOFF PASS, so release 1.3 is signed off on that commit. Run R11, the layout of release 1.2 (commit 8a9717e), is
named where the notes compare with it.

2 Pins
======

2.1 Placement
-------------

Pins are placed by interface, on the edge that faces the neighbour, in the regions listed below. Pins on the west
and east edges are on M4, and pins on the north and south edges on M5. Within its region the layout tool orders the
pins, so the bits of a bus are not in index order and their order can change from one run to the next.

.. list-table:: Pin regions
   :header-rows: 1
   :widths: 10 34 56

   * - Edge
     - Ports
     - Region
   * - West
     - ``qm_enq_*``
     - North third of the core's west edge
   * - West
     - ``qm_hs_*``
     - Middle third of the core's west edge
   * - West
     - ``qm_gnt_*``
     - South third of the core's west edge
   * - East
     - ``mac_credit_*``
     - From 1 um above the sublist store to 1 um below the keep-out
   * - South
     - ``ring_*``, ``clk``, ``rst_n``
     - From the west end of the core to 1 um west of the sublist store
   * - North
     - ``scan_*``
     - West half of the die

No pin lies on the stretch of the north or east edge that borders the keep-out.

2.2 Coordinates
---------------

The tables of this section are generated from the final DEF of run R13 by ``python3 scripts/pin_table.py --run R13
--out doc/pins.inc``, run after ``make final``.

.. include:: pins.inc

3 Clocks and resets
===================

3.1 Clocks
----------

Each clock enters on one pin and drives its own tree inside the block. The two clocks are asynchronous to each other
and meet only in the ring unit, through synchronizers. The SRAM clock pins are clocked at the depth of the flops. The
clocks are listed below.

.. table:: Clocks

   ============  =====  ===========  ===========  ========================
   Clock         Edge   ``func``     ``shift``    Pin capacitance, SS
   ============  =====  ===========  ===========  ========================
   ``clk``       South  0.900 ns     10.000 ns    13.03 fF (R13)
   ``ring_clk``  South  5.000 ns     10.000 ns    3.25 fF (R13)
   ============  =====  ===========  ===========  ========================

The insertion delay is the mean clock arrival at the block's flops, measured from the clock pin. Port budgets count
from this arrival (section 4), so the chip's tree must deliver the clock to the block's pin earlier than to the
neighbour's flops by this delay. The figures below come from the clock and timing reports of the sign-off of run R13,
at the slow (SS), typical (TT) and fast (FF) corners. The macros are not counted among the flops.

.. table:: Insertion delay and skew, run R13

   ============================================  =============  =============  =============
   Figure (ps)                                   SS             TT             FF
   ============================================  =============  =============  =============
   ``clk`` insertion delay, mean                         261.1          194.1          156.3
   ``clk`` arrival, least to greatest              246.0-298.9    184.6-218.1    146.5-173.8
   ``clk`` skew over 13,954 flops                         52.8           33.5           27.3
   ``clk`` skew at 175 port registers                     13.2            8.7            7.2
   ``ring_clk`` insertion delay, mean                     89.7           65.8           52.2
   ``ring_clk`` arrival, least to greatest           85.4-94.4      61.8-69.1      48.4-54.9
   ``ring_clk`` skew at 26 port registers                  3.9            3.7            3.6
   ============================================  =============  =============  =============

The skew at the port registers is the greatest distance of a port register's clock arrival from the mean. Sign-off
holds it to 45 ps for ``clk`` and 250 ps for ``ring_clk`` in the ``func`` mode. The worst clock slew at a flop is
30.5 ps at TT (R13), against the sign-off limit of 60 ps. Most registers sit behind clock gates, which synthesis
builds from register enables, and the gated branches widen the spread of arrivals. At SS the spread is 52.8 ps over
the flops and 13.2 ps at the port registers, against 60.0 and 21.1 ps in R11. The Liberty models of section 8 carry the
insertion delay of each clock as clock-tree arcs.

3.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, may be asserted and
released asynchronously, and are released inside the block through a two-stage synchronizer of their own domain, so
the chip needs no reset synchronizer for the block. Both clocks must run while either reset is low, because the core
flops take a synchronous reset from their synchronizer and the reset length covers the handshake between the domains.
Each reset's minimum length and its effect alone are listed below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 13 17 35 35

   * - Reset
     - Minimum length
     - Released
     - Effect when asserted alone
   * - ``rst_n``
     - 40 ns, 45 ``clk`` cycles
     - On the second or third rising ``clk`` edge after the pin rises. A 256-cycle sweep of the flow context
       follows, during which ``qm_enq_ready`` is low and ring requests for the node are refused.
     - ``qm_enq_ready`` and ``qm_gnt_valid`` are low and head status is dropped. The credit counter is 0, and the
       MAC returns its credits after the release. The ring node keeps forwarding other frames. A ring access in
       flight is answered refused, or done if it had completed, and a write answered done is still undone by the
       reset and the sweep.
   * - ``ring_rst_n``
     - 40 ns, 8 ``ring_clk`` cycles
     - On the second or third rising ``ring_clk`` edge after the pin rises
     - ``ring_out_data`` and ``ring_out_frame`` are low and ``ring_in_*`` is ignored. The frame in progress is lost,
       and a ring access in flight gets no complete response. The QM and MAC interfaces work on without a break.

The length of 40 ns is derived in section 7.2 of the wfq_sched Specification. Section 7.3 gives the outcome of a
reset of one domain in each phase of a ring transfer, and section 5 of the wfq_sched Interface gives the state of
each port during and after each reset. The ring master may repeat any request that received no response, because
every write in the register map can be repeated without harm. The QM and the MAC must restart with the core reset.

4 Port budgets
==============

A budget counts from the mean clock arrival at the port registers of section 3.1. An input budget (max) is the latest
time after that arrival at which the input is valid at the pin, and the input must hold until the arrival itself
(min 0). An output budget (max) is the time that the neighbour needs ahead of the next edge, and an output can change
at the earliest at the arrival (min 0). The budgets of the constraints are listed below by mode.

.. table:: Port budgets by mode

   ======================================================  ============  ============  ============
   Ports                                                   Clock         ``func``      ``shift``
   ======================================================  ============  ============  ============
   ``qm_*`` inputs and outputs                             ``clk``       360 ps        360 ps
   ``mac_credit_*`` inputs                                 ``clk``       450 ps        450 ps
   ``ring_in_*`` inputs, ``ring_out_*`` outputs            ``ring_clk``  2,250 ps      2,250 ps
   ``scan_in[10:0]``, ``scan_out[10:0]``                   ``clk``       360 ps        3,000 ps
   ``scan_in[11]``, ``scan_out[11]``                       ``ring_clk``  360 ps        3,000 ps
   ``scan_en``                                             none          held at 0     held at 1
   ``rst_n``, ``ring_rst_n``                               none          900 ps        900 ps
   ======================================================  ============  ============  ============

The reset pins carry no budget against a clock. The constraints bound the path from each reset pin to the first stage
of its synchronizer to 900 ps and leave its hold side untimed. Sign-off checks the constraints against budgets of its
own configuration. These are 360 ps for ``qm_*`` and ``scan_*``, 450 ps for ``mac_credit_*`` and 2,250 ps for
``ring_*`` in ``func``, and 360 ps for every port in ``shift``, so the budgets above are equal or tighter.

Every output is driven straight from a flop. The constraints drive every input from a BUFx4_ASAP7_75t_L and load
every output with 4 fF, which stand for a flop or buffer of the neighbour. A neighbour that drives more weakly or
loads more heavily uses part of its budget. The input capacitances of the slow model of R13 reach 26.5 fF on the
``mac_credit_*`` inputs, 21.0 fF on the ``qm_*`` inputs, 13.2 fF on ``scan_in``, 19.0 fF on ``scan_en``, which also
drives the test enable of 1,276 clock gates, and 0.7 fF on the ``ring_in_*`` inputs.

5 Power
=======

5.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. The supply pins are the block's vertical M9 straps, 19 for each
net in R13, listed in section 2.2. The grid below them is described in section 9 of the wfq_sched Specification.
Sign-off gives the power below for the sustained-workload run of the testbench at TT in the ``func`` mode.

.. table:: Power at TT, run R13

   ====================================  ===========
   Figure                                Value
   ====================================  ===========
   Total                                 154.6 mW
   Macros, 20                            123.7 mW
   Clock tree                            10.8 mW
   Leakage                               3.1 mW
   ====================================  ===========

These figures are estimates. The macros have typical views only, and sign-off takes their power as the Liberty
clock-pin energy plus the specified 1.5 mW for each fakeregfile_128x64 and 0.8 mW for each fakeram7_256x32. The
activity comes from a simulation without cell delays, so glitch power is left out.

5.2 Feed points
---------------

The chip grid joins the block through bump pads over its M9 straps. The pads form two interleaved square arrays at
an assumed bump pitch of 43.2 um, with the pad centres below. Each pad is 16 um square, and its via array joins every
M9 strap of its net that lies wholly under it, over the 16 um that the pad covers.

.. table:: Bump pads

   =====  ==============================  ==========================================
   Net    Pad centres (um)                M9 straps under each pad, x (um), R13
   =====  ==============================  ==========================================
   VDD    (10.8 + 43.2i, 21.6 + 43.2j)    10.26 + 43.2i
   VSS    (21.6 + 43.2i, 43.2 + 43.2j)    15.66 + 43.2i and 26.46 + 43.2i
   =====  ==============================  ==========================================

Here i runs from 0 to 4 and j from 0 to 2, so each net has 15 pads. Sign-off feeds each covered strap at points 2 um
apart along the pad, 120 points on VDD and 240 on VSS in R13. ``make feed-points`` writes them from the final layout
with scripts/feed_points.py into the sign-off configuration, and the committed points are equal to those written
from the straps of R13, as ``make check-feed-points`` requires. A chip bump map that differs from this one needs new
feed points and a new run of the IR-drop check.

5.3 IR-drop share
-----------------

Static IR drop is computed from ideal sources at the feed points and must stay within 3% of the supply per rail at
TT, 21 mV at 0.7 V. In the chip the drop of the package, the bumps and the chip grid above the feed points adds to
the drop of the block, so the chip's limit is shared between the two levels. The share that the block uses is
listed below.

.. table:: IR-drop share, run R13

   =====  ===========  ========================  ================================
   Rail   Limit        Block drop                Left of 3% for the levels above
   =====  ===========  ========================  ================================
   VDD    3%, 21 mV    2.85%, 19.9 mV            0.15%, 1.1 mV
   VSS    3%, 21 mV    2.15%, 15.0 mV            0.85%, 6.0 mV
   =====  ===========  ========================  ================================

The worst point on VDD lies in the sublist store, at (198.5, 99.4) um, and the worst point on VSS lies in the
sublist store too, at (182.2, 19.8) um (R13). A chip that holds the whole path from the supply to the cells to 3% per
rail therefore has almost nothing left for its own grid on VDD. The chip's split of the limit must give the block at
least the share above.

6 Keep-out
==========

The north-east corner is kept free for the process monitor. The keep-out is 15% of the core width by 20% of its
height, snapped outward to whole sites and rows and carried out to the corner of the die. Its extent is given below.

.. table:: Keep-out, run R13

   ========  ===================================
   Edge      Coordinate
   ========  ===================================
   West      x = 175.014 um
   South     y = 127.512 um
   East      x = 207.738 um, the die edge
   North     y = 160.920 um, the die edge
   ========  ===================================

The keep-out holds no cells of the block and no routing of the block on M1 to M4, which the final layout check of
R13 confirms. The block's M8 and M9 supply straps cross it, and its signal routing on M5 to M7 may cross it. The
abstract LEF leaves the keep-out open on M1 to M4 and on the threshold-voltage implant layers, so that the monitor
can be placed and routed there (section 8).

7 Scan
======

The block has twelve scan chains, shifted in the ``shift`` mode at 100 MHz with ``scan_en`` high and both clocks at
10 ns. The chip must hold ``scan_en`` low in functional mode, which the ``func`` constraints assume. ``scan_en`` also
drives the test enable of every clock gate. The chains are stitched by location after placement and reordered by
clock arrival in runs of 32 flops once the clock tree is built, and their order is handed off as a scan DEF traced
from the final netlist (section 8). The RTL drives ``scan_out`` low, so the chains shift in the netlist and not in an
RTL simulation. The chains of the routed netlist of R13 are listed below. An inverting chain delivers at
``scan_out`` the complement of the bit shifted in.

.. table:: Scan chains, run R13

   ==============  ===============  ================  ============  =======  ==========
   Chain           Input            Output            Clock         Flops    Inverting
   ==============  ===============  ================  ============  =======  ==========
   0 to 4, 6 to 9  ``scan_in[n]``   ``scan_out[n]``   ``clk``       1,268    no
   5, 10           ``scan_in[n]``   ``scan_out[n]``   ``clk``       1,269    yes
   11              ``scan_in[11]``  ``scan_out[11]``  ``ring_clk``  144      no
   ==============  ===============  ================  ============  =======  ==========

The chains hold 14,094 of the block's 14,102 flops. No chain crosses clock domains, and the reset synchronizers stay
off the chains. The scan shift simulation of R13 shifted every chain through in the routed netlist.

8 Hand-off views
================

8.1 Files
---------

``make views`` writes the hand-off views from the final layout into ``build/views``, and ``make signoff`` builds
them too. The views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - File
     - Content
   * - GDS
     - ``wfq_sched.gds``
     - The final layout. The 20 macros are cells without geometry (section 8.2).
   * - Empty cells
     - ``wfq_sched.gds_cells.txt``
     - The cells that the GDS places but that hold no layout, with their instance counts
   * - Abstract LEF
     - ``wfq_sched.lef``
     - Outline, signal pins, the M9 supply straps, and obstructions over the whole die on M1 to M9, with the
       keep-out cut out of M1 to M4 and the implant layers
   * - Liberty
     - ``wfq_sched_slow_func.lib``, ``wfq_sched_slow_shift.lib``, ``wfq_sched_fast_func.lib``,
       ``wfq_sched_fast_shift.lib``
     - Timing models at SS (0.63 V, 100 °C) and FF for each mode, on the extracted parasitics, with clock-tree arcs
   * - Netlist
     - ``wfq_sched.v``
     - The final netlist with the chains stitched, without well taps and fillers
   * - SPEF
     - ``wfq_sched.spef``
     - Parasitics of the final layout. One set of extraction rules serves both corners.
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
flow writes their instances into the GDS as empty cells of the same names. The hand-off GDS therefore holds no layout
for the twenty macros. The chip merge must take the layout of both macros from the memory release, by cell name, and
DRC and LVS of the block inside the macros are only as complete as that merge.

8.3 Constraints
---------------

The project's constraints compute the port budgets on the layout, from the mean clock arrival at the registers.
``make views`` loads them on the final layout with the clock tree built, at SS, TT and FF at once, and writes them
back resolved. Each port delay then names its reference register, the register whose clock arrival is nearest the
mean of all registers at every corner, and the file sources nothing. The header of each file names the two reference
registers and the mean arrival of each clock. The driving cell is given without its library, so that the file reads
at any corner. The reference registers are named in the handed-off netlist, so the SDC serves timing of the block
from its netlist and SPEF. At the chip, where the block is a Liberty model, the chip's own registers take the place
of the port budgets.

8.4 Timing models
-----------------

Each Liberty model is written in a session that holds only its own corner, so that the fast model does not take the
slow clock-to-output delays. The models are written from the handed-off SDC without its driving cell, because that
cell's delay would otherwise be counted into every arc. Path exceptions with ``-through`` or ``-to`` are left out of
the models, so a model can be tighter than the block. The macros' timing in every view rests on their typical-only
Liberty views with a 10% derate, and is an estimate.

The setup and hold constraints of the models include the block's derates. Their clock-to-output delays and clock
insertion delays do not, and take the chip's derates as the delay of any cell does. The arcs are read at the chip's
slews and loads, while the block's budgets assume a BUFx4_ASAP7_75t_L driver and a 4 fF load. The record Hand-off
Views Read Back on R13 compares the models with the netlist views and with sign-off at every QM, MAC and ring port,
and section 9.3 lists the gaps that it found.

The models give the insertion delay of the block's trees at each clock pin. In the slow model of R13 it lies between
157 and 300 ps on ``clk`` and between 72 and 91 ps on ``ring_clk``, at the smallest clock slew of the tables. A chip
register on the same clock net as the block's clock pin, with no tree of its own, sees the edge that much earlier
than the block's registers, and hold into the block's inputs then fails. The chip's tree must deliver the clock to the
neighbours' port registers at the block's mean register arrival, which the port budgets of section 4 assume.

9 Known limits
==============

9.1 Open items
--------------

The open items of section 12 of the wfq_sched Specification and the project items that the sign-off configuration
lists as pending are given below with their figures, together with the insertion wait, which release 1.1 bounds and
measures. The specified figures stand, and each open item stays open until a run meets it.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Specified or needed
     - Measured or found
   * - Cell count
     - About 75,000 instances
     - 86,320 synthesized cells at 48 entries, 109,431 placed instances after routing (R13), against 89,042 and
       108,456 in R11. Release 1.2 aimed at 85,000 and 108,000 and missed both (run record R11, section 6).
   * - Insertion wait
     - An insertion lands within 492 grants of taking V, so that every tag compare stays exact
     - Bounded by reasoning at 58 grants for an enqueue and 16 for a reinsertion (section 4.4.5 of the wfq_sched
       Specification). The assertions ``tag_wait`` and ``row_wait`` hold every bench run to 92 decisions in the
       tag unit and 400 in the row unit. The longest wait in the twelve bench runs on the RTL of release 1.1,
       commit dcd8b34, is 23 grants, in the resets run (``make insertion-wait``).
   * - Split beside a landing split
     - From 40 sublists on, a full row splits only between full neighbours, or where both halves pair to 17 or more
       with them
     - Seen once in the deep-flows run on the RTL of commit c25b734. A row was split on a neighbour's count from
       before that neighbour's own split and a delete had landed, and two sublists were left with 8 flows each.
       Below 40 sublists release 1.1 splits first and owes the merge as for a delete. From 40 on the case stands,
       and the merge owed for the other pair of that sublist clears both pairs.
   * - Store writes per slot
     - Three row writes per slot in the port budget
     - The row unit writes at most two rows per slot, in C1 and C2, and the workload counts of section 5.2 of the
       wfq_sched Memory Map confirm this on commit dcd8b34. The slot model's write budget is one row wider than the
       RTL's.
   * - Most sublists at 48 entries
     - 45 sublists with no merge owed
     - 45 are reached in the slot model and no run passes them. 46 are neither reached nor excluded, and 47 are
       excluded by reasoning, not by a formal proof on the RTL. ``sublist_bound`` holds every bench run to 46.
   * - Global-route overflow
     - No gcell edge over capacity at the end of global routing
     - 34 gcell edges, 35 tracks over capacity, at the end of the global-route stage (R13), against 23 edges in
       R11. Of these, 18 lie on two adjacent gcell columns of the summary array at x = 82.7 to 83.8 um, and 6 beside
       the row unit's channel at x = 159 um. Detailed routing ends with no marker.

Release 1.1 closed four items that release 1.0 listed here. In the sign-off bench of R13 the workload run, the
deep-flows run and the equal-weight phase of the refill run, with every weight reciprocal at 64, each give 333 grants
and 333 enqueues per 1,000 cycles, so the enqueue rate with small weights and the grant rate with deep flows are
met. In every bench run ``sublist_order`` holds the finish order of the sublists, and ``owed_merges`` holds the
merges owed to 8.

9.2 Margins and hand-off limits
-------------------------------

The figures that the layout meets with little or no margin, and the limits of the hand-off views, are listed below.

.. list-table:: Margins and hand-off limits
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Specified or needed
     - Measured or found
   * - Setup margin at SS
     - Slack at least 0
     - +4.69 ps (R13), on the path from the row unit's ``u_row.image1[427]`` into the summary's owed second-least
       start tag ``u_row.u_summary.owed_port1_second[0]``, about 0.5% of the 900 ps period. At the ports the least
       setup slack is 26.2 ps in sign-off, 25.6 ps in the netlist views and 23.0 ps in the slow model, all at
       ``qm_hs_length[5]``.
   * - Eligible latency
     - At most 12 cycles without contention
     - 12 cycles at worst by the stage count of section 4.5 of the wfq_sched Specification and in the latency run of
       the sign-off bench (R13), met with no margin
   * - IR-drop share
     - A split of the chip's limit between the levels
     - The block uses 2.85% on VDD and 2.15% on VSS of 3% (R13, section 5.3)
   * - Macro views
     - Corner views of the macros
     - Typical views only. Timing and power of every path that touches a macro are estimates.
   * - Macro layout in the GDS
     - The full layout
     - The macros are empty cells, and sign-off DRC and LVS took them as their LEF pins (section 8.2)
   * - DRC coverage
     - The whole die
     - The DRC deck ran on 72 of the die's 357 windows (R13). Markers of 16 rules that stock blocks also break,
       77,460 of them, are not judged.
   * - LVS
     - Device-level comparison
     - The kit has no LVS deck. The metal and vias of the GDS were traced to the cells' pins, and no device was
       extracted (R13).

9.3 Views read back
-------------------

The hand-off views of R13 were read back as the chip reads them, in the record Hand-off Views Read Back on R13.
Every QM, MAC and ring port has positive slack in the models, the netlist views and sign-off. The gaps are listed
below.

.. list-table:: Read-back gaps, run R13
   :header-rows: 1
   :widths: 30 70

   * - Views compared
     - Gap
   * - Timing models and netlist views, outputs
     - The models read the outputs up to 27.7 ps better for setup, at the ring outputs at SS, and up to 33.2 ps worse
       for hold, at the QM outputs at SS. The record of R07 put most of this gap down to the load, one flop input at
       the test top against the 4 fF of the budgets. In R11 the two figures were 47.3 and 28.0 ps, both at the ring
       outputs.
   * - Timing models and netlist views, inputs
     - Within 23.2 ps at every interface and corner, the largest for setup at the MAC inputs at SS, where the model
       reads 23.2 ps lower. The gap was 21.5 ps in R11, and it was not traced on R13.
   * - Netlist views and sign-off
     - Within 13.7 ps, except the QM outputs, which the netlist views read 37.4 and 32.8 ps lower at SS for setup
       and hold, and 19.3 and 17.2 ps lower at FF. The record of R07 traced this difference to the two timers, not
       to the SDC or the extraction.
   * - Not read back
     - The ``shift`` models and SDC and the TT corner. No chip was placed or routed with the abstract, no test
       pattern tool read the scan DEF, and the GDS was not merged with macro layouts.
