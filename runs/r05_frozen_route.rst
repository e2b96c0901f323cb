.. ----------------------------------------------------------------------------
.. r05_frozen_route.rst
.. Frozen RTL routed, with the timing repair on extracted wires
.. ----------------------------------------------------------------------------

==========================================================
R05 Frozen RTL routed, with the repair on extracted wires
==========================================================

1 Setup
=======

The RTL of commit 9bb329b (shorter C0, C1 and C2 paths) was taken through the
whole layout on the frozen outline with ``make final NUM_CORES=8`` at commit
45e6980, which holds the route hook of commit 97be36c, the 2.0 um M8 and M9
mesh of commit 16f1aca and the bench of commit 5c6331a. The whole sign-off
command then ran on its final DEF and GDS (``signoff run
signoff/wfq_sched.toml -j 6 --record``, 36 minutes), and its figures are in
runs/signoff.csv.

2 Steps to this run
===================

Each row below is one run of the whole layout. Routed slack is the project's
own report on extracted parasitics at both corners (make route); sign-off
slack is the sign-off command's at SS.

=====================================================  ==========  ==========  ==========
Change                                                 Placed      Routed      Sign-off
=====================================================  ==========  ==========  ==========
R04 (RTL of R03)                                       -227.6 ps   not run     -231.7 ps
RTL of 9bb329b, no repair on extracted wires           -33.6 ps    -60.7 ps    not run
Repair on extracted wires after detailed routing       -33.6 ps    -43.5 ps    -39.3 ps
Floorplan-stage repair held to the don't-use list      -72.1 ps    -93.2 ps    not run
xp cells allowed in every stage                        -48.5 ps    -52.9 ps    not run
Useful skew up to 45 ps, repair rounds for any gain    -33.6 ps    -43.5 ps    not run
Outline frozen at the size it had (this run)           -33.6 ps    -43.5 ps    -38.9 ps
=====================================================  ==========  ==========  ==========

The repair on extracted wires runs in the detailed-routing hook. Before it,
hold at the macro write-data inputs was 40 ps short on the extracted wires
although placement and global-route parasitics had shown it met. The two
don't-use runs were undone: without the weak xp cells, the flow's first
repair at the floorplan placed the block 38 ps worse, and with them allowed in
every later repair the routed block was 9 ps worse. The tree builder's trial
found no skew that paid, and the third repair round was undone for too
little gain, so those two settings changed nothing.

3 Result
========

The figures below are from the sign-off report of this run.

================================  ===========================================
Figure                            R05
================================  ===========================================
Core (um)                         203.418 x 156.600 (frozen), die 207.738 x 160.920
Synthesized cells                 86,601
Placed cells, after routing       107,463
Utilization (cells and macros)    66.5%
Setup WNS, SS / TT / FF           -38.9 / +128.7 / +206.1 ps
Setup endpoints missed (SS)       804 of 28,146, 11.81 ns in all
Hold worst slack, FF / SS         +7.0 / +18.8 ps
Shift mode setup, SS              +681.9 ps
Clock latency (SS), skew          247 ps, 37 ps
Port register skew                12.9 ps
Largest clock slew                29.4 ps
Router violations, DRC            0, 0
SLVT share of logic cells         25.1%
Power at TT, of it macros         157.6 mW, 123.9 mW
Static IR drop, VDD / VSS         4.36% / 8.94%
Lines and branches covered        99.5% / 99.0%
Mutants caught, all / control     90% / 85%
================================  ===========================================

The verdict was FAIL: 26 checks passed; ir failed and slack was open.

::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.038905 ns (at least 0), u_row.u_store.g_macro[2].u_sram.u_macro/rdata_out[6]
                 to u_row.win_finish[7]$_DFFE_PP_/D; 804 of 28146 endpoints miss, by 11.81 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.3557 % (at most 3), 30.5 mV at clkbuf_macro_7 (144.612, 75.33)
            fail drop/VSS: 8.9436 % (at most 3), 62.6 mV at hold38542 (173.745, 17.28)
    SIGNOFF FAIL wfq_sched (not signed off): 26 passed; failed: ir; open: slack

4 Diagnosis
===========

Setup misses by 4.3% of the period over 804 endpoints. The worst paths leave
the store macros in C1 and end at the winner registers and the context
address, or run through the summary's least-start tree. The routed report by
stage gives C0 -16.7 ps, C1 context address -30.5 ps, paths from the store
-43.5 ps and from the context -31.0 ps. A macro is clocked by its own copy of a
leaf buffer, which drives both clock pins and arrives about 100 ps after the
flops at SS. A trial on the routed database, swapping every macro clock buffer
without routing again, shows the trade between the paths into and out of the
macros.

=====================  =========  ========  ==============  ============  ============
Macro clock buffer     WNS        C0        From the store  From context  Context addr
=====================  =========  ========  ==============  ============  ============
As built (x4f to x6f)  -43.5 ps   -16.7 ps  -43.5 ps        -31.0 ps      -30.5 ps
BUFx5                  -48.3 ps   -13.2 ps  -48.3 ps        -41.6 ps      -32.4 ps
BUFx6f                 -41.9 ps   -26.9 ps  -32.3 ps        -31.2 ps      -27.7 ps
BUFx8                  -41.9 ps   -28.6 ps  -31.0 ps        -34.3 ps      -22.8 ps
BUFx12f                -43.8 ps   -43.8 ps  -18.4 ps        -23.9 ps      -18.4 ps
=====================  =========  ========  ==============  ============  ============

No macro clock timing closes both sides, so the last 40 ps need shorter paths
on both sides of the macros, not skew. Of the 735 hold cells that drive macro
inputs directly, 703 sit on the store's write data and 26 on the context's
write data, as planned; two sit on C0 endpoint nets (one store read address
bit and one read enable), against the rule that hold delay stays off them.

The drop fell from 14.9% and 18.6% (R04) with the wider M8 and M9 mesh. The
VSS feed points lie 4.9 um off the nearest M8 VSS strap, so each feed's
current first runs along a 2.0 um M9 strap (0.2 ohm a micron), and the VSS
drop is twice the VDD drop. Sign-off counts the macros' Liberty clock-pin
energy on top of the specification's macro power, so the macros draw 123.9 of
the 157.6 mW, most of it under the store in the south-east, where both
drops peak.

5 Next step
===========

Put each feed point on the crossing of an M9 and an M8 strap of its net, and
measure the drop again. Setup and the drop stay open with these figures.
