.. ----------------------------------------------------------------------------
.. r06_grid_effort_eco.rst
.. Denser grid, bump pads, repair effort and the clock ECO
.. ----------------------------------------------------------------------------

=============================================================
R06 Denser grid, bump pads, repair effort and the clock ECO
=============================================================

1 Setup
=======

The frozen RTL of commit 9bb329b was laid out again on the frozen outline.
Run R05 had left setup at SS 38.9 ps short and the static drop over 3% on
both rails. Each variant below was built from the same synthesized netlist
through routing with ``make final route NUM_CORES=6`` or ``8`` in a folder of
its own, and judged by the project's routed report (extracted parasitics,
both corners) and by ``signoff run --only ir``, and for the chosen one by
``signoff run --only slack,electrical,clocks``. The whole sign-off of the
result is in section 5.

2 Static IR drop
================

2.1 Where the drop arises
-------------------------

The solver of sign-off was run again on the R05 layout with every wire of one
layer held at the supply, which shows how much of the drop lies below that
layer. The power is sign-off's, 157.6 mW.

==================  ==========  ==========
Held ideal          VDD         VSS
==================  ==========  ==========
Nothing (R05)       4.34%       6.80%
M9                  2.98%       4.00%
M8                  2.79%       3.99%
M7                  2.48%       3.64%
M6                  0.93%       1.57%
M5                  0.85%       1.45%
==================  ==========  ==========

The R05 rows of this table already have each feed on an M8 and M9 crossing of
its net, which cut VSS from 8.94% to 6.80%. The step from M7 down to M6 held
1.6 and 2.1 points. There each M6 and M7 crossing had six V6 cuts, 308 nm
apart, and the channel between the store groups, where the store macros draw
their current, had no M7 landings at all. The drop above M9 came from feeding
each bump at one 2 um point of a 0.4 ohm-a-square strap.

2.2 Fixes
---------

Three changes were made, each for one of these causes.

- V6 arrays at the 78 nm pitch of the via rule, 28 cuts a crossing, 46 nm
  apart against the deck's 45 nm (commit ce71b66).
- M7 landings on every strap, across the channel too (commit ce71b66).
- Each bump fed under its 16 um pad, at points 2 um apart along every strap of
  its net that the pad covers, as the integration notes now state (commit
  b216fe8).

==============================================  ==========  ==========  ==============
Layout, all fed under the pads                  VDD         VSS         Router markers
==============================================  ==========  ==========  ==============
V6 arrays, no landings in the channel           3.59%       4.26%       0
V6 arrays, landings 5.4 um either side          3.01%       4.11%       0
V6 arrays, landings within 6 um of the channel  3.15%       under 3%    0
V6 arrays, landings across the channel          2.87%       under 3%    3
==============================================  ==========  ==========  ==============

Sign-off reports the worse rail only when both pass, so the last two rows give
the worst figure alone. The longer landings were dropped, since they cost M7
tracks and gained less than the landings in the channel.

3 Setup
=======

3.1 The loop through the store
------------------------------

On the R05 layout the worst stages form the decision's own three-cycle loop:
the threshold copies select the store's read address (C0), the row read from
the store gives the winner's start tag (C1), and the winner's tags give the
next threshold (C2). The worst slack of each stage, by store macro, was as
below.

=============  ==========  ==========  ==========  ==========
Store macro    C0          C1          C2          Loop
=============  ==========  ==========  ==========  ==========
0              -3.5 ps     -28.4 ps    -32.5 ps    -64.4 ps
1              -6.6 ps     -37.1 ps    -32.5 ps    -76.2 ps
2              +16.4 ps    -43.0 ps    -32.5 ps    -59.1 ps
3              -16.7 ps    -32.3 ps    -32.5 ps    -81.5 ps
=============  ==========  ==========  ==========  ==========

No clock skew can close a loop of registers, so the last R05 figures needed
shorter paths in the loop itself. Of each stage, wires and their repeaters
took 135 to 214 ps, against 23 to 73 ps for the best wires of the same length.

3.2 Repair effort
-----------------

The layout steps had run at the default effort and the default price of area
against period. ``tools/effort.tcl`` now sets the high effort and prices 1%
of the period at 10% of area in every stage. Four layouts of the same netlist
show the effect, together with the scatter that a change of the grid alone
brings to the placement.

==========================================  ==========  ==========  ==========
Grid                                        Effort      WNS         TNS
==========================================  ==========  ==========  ==========
R05 grid                                    default     -43.5 ps    -19.96 ns
V6 arrays, no landings in the channel       default     -28.7 ps    -6.54 ns
V6 arrays, no landings in the channel       high        -25.9 ps    -3.10 ns
V6 arrays, landings across the channel      default     -20.6 ps    -3.03 ns
V6 arrays, landings across the channel      high        -6.6 ps     -0.15 ns
==========================================  ==========  ==========  ==========

The last layout also routed with no markers. Sign-off read it at -1.5 ps, with
3 of 28,146 endpoints missing by 2.9 ps in all, the worst from
``u_tag.hs_out_index[2]`` to ``u_row.front_mask_b[4]``. More rounds of the
routed repair (8, with the extra rounds) gained nothing: the fifth was undone
for too little gain.

3.3 Clock ECO on the routed database
------------------------------------

The endpoints left are the mask, pointer and queue registers of the row
unit's maintenance front, and most of them launch paths with hundreds of
picoseconds in hand. ``flow/eco_skew.tcl`` runs in the routed stage after the
repair: every register that still misses setup, launches paths with at least
60 ps in hand and keeps 30 ps of hold gets a BUFx4f ahead of its clock pin,
one buffer a leaf net, placed beside its registers while every other cell
stays locked. The touched clock nets are routed again, and the routed repair
runs once more for hold. The try is taken back unless setup ends better with
hold met.

In the routed stage of the final layout the selection found 9 leaf nets,
each with registers to clock later, and left 17 missed endpoints alone. The
flow's log reads as below.

::

    eco: setup -6.5 ps, hold 7.1 ps before
    eco: 9 leaf nets with registers to clock later, 17 ends left alone
    eco: 9 clock buffers, setup -5.4 ps, hold -2.6 ps after
    route: clock ECO kept, setup -6.5 ps to -5.8 ps

The second repair mended hold and cost 0.4 ps of setup. The registers that
are left are those of ``u_row.front_pointer_a``, whose own paths to
``u_row.back_compact_b`` and ``u_row.back_position_x`` have under 25 ps in
hand, so no later clock serves them. The router ended with 0 markers.

4 Result
========

The layout was built from a clean checkout of commit 710f9a8 with ``make
signoff``, whose sign-off verdict was FAIL only because the setup row of the
pending list had nothing left to cover and the recorded figures were those of
R05. With the row removed (commit 946e4f9) the whole sign-off command ran
again on the same GDS and DEF with ``signoff run signoff/wfq_sched.toml -j 6
--record`` (25 minutes), and its figures are in runs/signoff.csv. The table
gives them against R05.

=================================  ====================  ====================
Figure                             R05                   R06
=================================  ====================  ====================
Placed cells, after routing        107,463               109,880
Utilization (cells and macros)     66.5%                 67.9%
Cell area                          14,903 um2            15,357 um2
Setup WNS, SS / TT / FF            -38.9 / +128.7 /      +0.25 / +158.6 /
                                   +206.1 ps             +230.7 ps
Setup endpoints missed (SS)        804 of 28,146         0
Hold worst slack, FF / SS          +7.0 / +18.8 ps       +7.0 / +19.8 ps
Shift mode setup, SS               +681.9 ps             +658.4 ps
Clock latency (SS), skew           247 ps, 37 ps         255 ps, 44.6 ps
Port register skew                 12.9 ps               11.9 ps
Largest clock slew (TT)            29.4 ps               33.4 ps
Global route overflow              222 edges             256 edges
Router markers, DRC violations     0, 0                  0, 0
Wire length                        1.001 m               1.024 m
Power at TT, of it macros          157.6 mW, 123.9 mW    158.8 mW, 123.8 mW
Static IR drop, VDD / VSS          4.36% / 8.94%         2.87% / 2.35%
=================================  ====================  ====================

Global route overflow counts gcell edges over their nominal capacity; every
one of them still had free tracks, and detailed routing resolved them.

Of the 5,219 hold cells, 747 drive macro inputs directly. A query of the final
database places 655 of them on the store's write data, 84 on the context's
write data and 5 on write addresses and enables, as planned. Three sit on
endpoint nets that the plan keeps free of hold delay: two context address bits
(C1) and one store read enable (C0).

5 Sign-off
==========

The verdict lines of the recorded run read as below.

::

    PASS  slack        42 of 42 items passed, 647 s
          setup/func/SS: 0.00025 ns (at least 0), u_tag.write_index[1]$_SDFFE_PP0P_/QN
                         to u_row.front_pointer_a[2]$_DFFE_PP_/D
          hold/func/FF:  0.00704 ns (at least 0), u_row.image1[153]$_DFFE_PP_/QN
                         to u_row.back_compact_a[263]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed, 1106 s
          drop/VDD: 2.8669 % (at most 3), 20.1 mV at u_row.u_store.g_macro[11].u_sram.u_macro
          drop/VSS: 2.3501 % (at most 3), 16.5 mV at clkbuf_macro_2
    PASS  mutants      2 of 2 items passed, 1488 s
    SIGNOFF PASS wfq_sched: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The own checks of ``make signoff`` ran on the same layout in the first run and
passed: the final floorplan check (26.8% SLVT of 109,880 logic cells), the
scan shift through all 12 chains, the four-state run, the 12-cycle latency
check and the feed-point check, each with its run on a broken input.

A second clean checkout, of commit d90994e, then ran ``make signoff
NUM_CORES=8`` from an empty build folder in 42 minutes. Its final DEF is
identical, byte for byte, to the one above, the hand-off views were written,
and the verdict and the own checks read as below.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check-feed-points: the feed points lie on the final layout's straps
    PASS Vt mix                 29462 SLVT of 109880 logic cells, 26.8% (limit 28%)
    PASS floorplan check
    check_scan: 12 chains, all pass
    FOURSTATE PASS
    PASS eligible latency: 12 cycles, the limit is 12

Setup at SS is met by 0.25 ps, so any later change of the layout must be
judged against a margin that is, in effect, zero. The mutation check passed
with six survivors. No better test was found for them, and the specification
gives the reasoning in section 11.3 (Surviving mutants).

6 Unchecked
===========

The own IR check at the specified macro power that was written during these
runs was not kept, because sign-off's drop, with the macros' Liberty energy
counted on top of the specified power, passes on its own. The count of hold
cells by macro pin comes from a query of the final database that is not part
of the flow, so no check holds later layouts to it.
