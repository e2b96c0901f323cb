.. ----------------------------------------------------------------------------
.. r12_rail_straps.rst
.. Global-route overflow of release 1.2, traced to the strap columns
.. ----------------------------------------------------------------------------

=====================================================================
R12 Global-route overflow of release 1.2, traced to the strap columns
=====================================================================

The release 1.2 layout (R11, commit 8a9717e) is signed off, but global routing ends 23 gcell edges over capacity,
one track each, against a target of none. This run traces those edges to the power grid's strap columns, tries
twelve changes aimed at them, and takes the most promising one, the rails joined on M3 straps, through a full
sign-off. That layout failed the IR limit and was not kept. The RTL, the netlist and the testbench are those of
R11 throughout, and the flow at commit 0673b6c is again that of R11. Section 5 traces the setup margin at the
head-status port, which run record R11 left open.

1 Where the overflow lies
=========================

All 23 edges are horizontal, so the crowded layers are M2, M4 and M6. Twenty of them lie in the gcell column of a
core M5 strap pair or the column beside it (x modulo 5.4 um between 1.8 and 3.0 um, with the pairs' centres at
2.56 um), and so do 32 of the 33 gcells that the first route's report lists. Most lie in the row unit's channel
between the store groups, on the pair at x = 159.0 um, which is the channel's centre line, and on the pair at
153.6 um.

Each M5 strap was joined to every rail of its net by a stack of V2, V3 and V4 arrays with M3 and M4 landings, as
in this extract of the R11 database:

::

    VDD via VIA45_1_2_58_58  159.192 80.707 159.312 80.753
        M4 -0.052 -0.012 0.052 0.012
    VDD via VIA34_1_2_58_52  159.206 80.713 159.298 80.747
    VDD via VIA23_1_3_36_36  159.202 80.716 159.302 80.744

The M4 landing is 24 nm tall on a 48 nm track pitch and is centred on the rail, which falls anywhere between two M4
tracks, so with its spacing it takes one or two tracks. A VDD and a VSS stack in every rail pitch (0.54 um) thus
take about two of the eleven M4 tracks in each strap column. The horizontal edges there had 14 to 24 tracks of
capacity. The channel's centre line carries the most east-west wiring, because the row unit's two halves each
face one store group. In R11, 560 scan hops alone cross it, since the location walk of the stitch takes columns
10 um wide and the one from 150 to 160 um lies across the line.

2 Changes tried
===============

Each change was judged at global routing, from the netlist of R11, with everything else as at commit 0add463. The
overflow is given at four points of the stage: the first route, after the repair of slew and capacitance, after
the timing repair, and at its end. Slack is the flow's figure at SS at the end of the stage, and instances are the
logic instances then.

==============================================  ==================  ==========  ==========  ===========  ====
Change                                          Overflow (edges)    Slack at    Instances   Placed       Kept
                                                                    global                  slack
                                                                    route
==============================================  ==================  ==========  ==========  ===========  ====
None (R11, for reference)                       36, 40, 23, 23      −48.5 ps    108,455     −41.2 ps     \-
Router effort: 100 rounds, no early end         36, 40, 23, 23      −48.5 ps    108,455     −41.2 ps     no
Router without timing weights on nets           37, 37, 56, 44      −64.8 ps    108,056     −41.2 ps     no
VSS and VDD M5 straps 1.35 and 4.05 um apart    35, 36, 28, 28      −65.3 ps    110,258     not taken    no
Placement aims at 0.9 of the routing capacity   23, 27, 19, 19      −38.3 ps    107,965     not taken    no
Scan columns one strap pitch wide, edges on     460, 464, 360, 360  −15.4 ps    not taken   not taken    no
the strap pairs
The same with the 0.9 aim                       883, 866, 823, 823  −342.9 ps   not taken   not taken    no
Rails joined by M3 straps of 90 nm              15, 16, 29, 18      −35.0 ps    108,091     −44.9 ps     no
M3 straps with the 0.9 aim                      16, 14, 13, 13      −23.8 ps    109,787     −51.9 ps     no
M3 straps, stacks to M6 of two cut rows         13, 13, 10, 10      −66.0 ps    108,067     not taken    no
M3 straps, reorder in 10 ps bins of arrival     16, 16, 30, 19      −31.3 ps    107,936     −44.9 ps     no
M3 straps and an M6 pair at the top edge        12, 12, 11, 11      −66.9 ps    107,567     −69.5 ps     no
M3 straps of 162 nm and an M6 pair at the top   15, 15, 44, 33      −22.5 ps    105,350     −71.4 ps     no
==============================================  ==================  ==========  ==========  ===========  ====

The router stops on its own after 26 rounds, with or without a larger limit, and writes the same database, so its
effort is not what limits the count. Without timing weights it ends with more edges over, not fewer.

Split strap pairs put one stack a rail pitch into each column instead of two in one. The overflow then followed
the VSS straps, which stood beside the channel's centre line, and the tree needed 3,408 hold cells against 2,522,
so the placement that this grid drew was the worse one.

The placer's aim at 0.9 of the capacity took the overflow from 23 to 19 and moved it north of the west store
groups, still on strap columns (14 of 19). Scan columns one strap pitch wide took the scan wire at the first
placement from 106.5 mm to 93.7 mm, but the main placement then moved the flops out of their narrow columns, and
the scan wire grew to 119.7 mm against 104.0 mm. Bins of 10 ps left the reorder's runs as they were (7,143 hops
from an earlier to a later clock before and 7,144 after), because the arrivals inside a run lie within a few
picoseconds, and the tree's repair then needed 4,442 hold cells against 3,018 with the exact order.

The M3 straps, section 3, gave the largest gain at the first route, from 36 to 15 edges. The variants built on them
give fewer edges still (10 to 13), but each one whose placement was timed placed further from timing than the M5
grid: −44.9 to −71.4 ps against −41.2 ps, and the target is 45 ps. The two with an M6 pair at the top edge, which
section 3 shows the drop to need, placed at −69.5 and −71.4 ps. Every change of the grid also changes what the
placer draws, so a gain of a few edges at the end of the stage is within the spread of these runs.

3 The M3 straps
===============

In commit 9b9dbbc the core straps that join the rails are on M3, 90 nm wide, where the M5 straps stood, so the
store macros and their pin edges do not move. Each M3 strap takes every rail of its net through a V2 array of two
cuts, and reaches M6 only where it crosses an M6 strap of its net, through a stack of V3, V4 and V5 arrays of
five cuts. M5 carries no core strap. The V2 and V3 landings of the old stacks had already taken the M3 tracks
under the straps, so M3 lost little. Global routing's capacity, in tracks over the die after the reserves, changed
as below.

=====  ===========  ===========
Layer  R11          R12 trial
=====  ===========  ===========
M3     914,083      894,579
M4     682,845      692,885
M5     870,864      921,731
=====  ===========  ===========

A clean ``make signoff NUM_CORES=8`` of commit 9b9dbbc in a fresh clone rebuilt the layout and ran sign-off (52
minutes). Every check passed except the drop on VDD:

::

    FAIL  ir           1 of 2 items passed, 1228 s
            fail drop/VDD: 3.041 % (at most 3), 21.3 mV at clkbuf_leaf_261_clk (162.972, 158.49)
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL wfq_sched (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
    levels, faults

The largest drop on the cells, from sign-off's voltage file, rose in every band of the core, and most in the top
rows:

=================================  =========  =========
Region                             R11        R12 trial
=================================  =========  =========
Rows above y = 150 um              15.7 mV    21.3 mV
Row unit's channel, y below 127    15.5 mV    18.2 mV
West of the store groups           11.6 mV    13.4 mV
Macros                             19.9 mV    20.2 mV
=================================  =========  =========

A rail now reaches M6 over up to 2.7 um of M3 strap, 0.654 ohm a square and 90 nm wide, where the M5 strap had 0.463
ohm a square and 120 nm, so most rails see 2 to 3 mV more. The core is 29 strap pitches tall and the M6 pattern
starts 0.5 um above its bottom edge, so the top rows hang 4.9 um above the last M6 pair, fed from one end only, and
the chip grid has no bump pad north of y = 116 um. An extra M6 pair under the top edge, with or without wider M3
straps, answers the second cause, but both placements drawn on those grids missed the placed-slack target (table of
section 2), so neither was taken to sign-off.

The trial also ended with 108,798 instances against 108,456, because 5,909 hold cells were needed against 4,874
(``make check-hold-cells``). Setup at SS was +7.84 ps and hold +19.7 ps at SS and +6.4 ps at FF. The global route's
last report is drawn in ``runs/r12_congestion.png`` (``make congestion-map`` on the trial's build).

4 Outcome
=========

Commit 0673b6c reverts the grid, and release 1.2 stays the layout of R11, signed off on commit 8a9717e. Its 23
edges over capacity stay in ``signoff/pending`` as the best figure of a layout that passes sign-off. The twelve
changes of section 2 and the soft blockage of run record R11, section 6, were aimed at these edges, and none of them
cleared the count. What limits it:

- The row unit's channel carries its largest east-west demand across its centre line, where a strap pair stands by
  construction: the channel is seven strap pitches wide and the store pin edges stand midway between pairs.
- Each strap column takes about two M4 tracks a rail pitch through the landings of the stacks down to the rails.
  Moving the stacks off M4 frees the tracks but costs drop, and in the trial the top rows, where no bump pad lies,
  went 0.3 mV over the limit.
- The rest lie where a layer ends: over the macros only M6 runs east to west, and south-west of the keep-out M2 to
  M4 stop.

The next step is a grid whose rail straps leave M4 free and whose top rows are fed from a pair at the edge, with the
placement judged over several draws before a layout is taken to sign-off.

5 Margin at the head-status port
================================

The setup margin of release 1.2 is set by the queue manager's head-status length into the tag unit's product, at
+6.69 ps, where release 1.1 had 30.6 ps at its QM inputs. Sign-off's SS report of R11 shows where it goes:

::

    clkbuf_leaf_66_clk/Y (BUFx6f_ASAP7_75t_L)                              0.2459
    u_row.u_summary.g_entry[41].u_content_gate.u_icg/GCLK (ICGx8DC)         0.2795
    u_row.u_summary.g_entry[41].mask_q[0]$_DFF_P_/CLK                       0.2823
    input external delay                                          0.3600    0.6423
    hold129741/Y (HB1xp67_ASAP7_75t_L)                            0.0387    0.7199
    u_tag.hs_in_product[10]$_DFF_P_/D                                       1.0793
    clkbuf_leaf_394_clk/Y (BUFx4_ASAP7_75t_L)                               1.1368
    u_tag.hs_in_product[10]$_DFF_P_/CLK                                     1.1370
    slack (MET)                                                             0.0067

The input budget counts from the reference register of the constraints, the one nearest the registers' mean arrival,
which is now a summary register behind its entry's clock gate, clocked at 282.3 ps. The product register hangs on an
ungated leaf and is clocked at 237.0 ps, 45.3 ps earlier, so the path has 45 ps less than a port path between
registers at the mean. The port's net also carries a hold cell of 38.7 ps ahead of all its loads. Either a later
leaf for the product registers or the hold delay moved onto the branches that need it would give the margin back.
Neither was changed here, since the path meets sign-off.
