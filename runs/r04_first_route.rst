.. ----------------------------------------------------------------------------
.. r04_first_route.rst
.. First route to GDS and first whole sign-off run
.. ----------------------------------------------------------------------------

===================================================
R04 First route to GDS and first sign-off run
===================================================

1 Setup
=======

The RTL of commit b58cbeb (the R03 RTL with its later bench changes) was taken
through clock tree, global and detailed routing, final report and GDS with the
flow of commit 2f0f118 and the route hook of commit 447722e, all with
``make final NUM_CORES=8``. The whole sign-off command then ran on the final
DEF and GDS (``signoff run signoff/wfq_sched.toml -j 6``, 39 minutes).

2 From the first routes to a clean route
========================================

The first route of the R03 floorplan overflowed in global routing by 4,839
tracks and left 194 markers and unrouted nets in detailed routing. The
congestion report put nearly all of it in a band from x = 120 to 150 um over
the full height, which is the west store group. Over a macro only M6 runs
east to west, because M2 and M4 are blocked there, and the row unit's data
crossed that group to reach logic placed west of it. Each later change
followed from the reports of the run before it, as the table shows.

==============================================================  ==============  ===================
Change (cumulative)                                             GRT overflow    DRT markers
==============================================================  ==============  ===================
R03 floorplan, 26 um row-unit channel, macros 1.08 apart        4,839           194, unrouted nets
Channel 40 um, stacked macros 6 um apart (M2 and M4 pass)       189             1,228
Pin edges midway between M5 straps, on M5 tracks                258             2,979
Pin channels without rows, density 0.64                         225             3,223
Pin centres midway between M5 tracks                            257             372
Outline counts the scan flops at their twins' size              239             435
One free site beside AO/OA cells of six pins                    332             110
Two free sites for seven pins or more                           255             105
HB delay cells for hold, hold margin 3 ps                       235             100
Router's off-track option and finishing pass                    235             38
No M7 landings in the row-unit channel, marker nets rerouted    220             0
==============================================================  ==============  ===================

The pin-edge runs showed the main trap. With the store's pins centred on M5
tracks, the router dropped vias onto the pins, and their M4 enclosure came
within the spacing of the macro's own M4 supply shapes (5,279 markers on the
worst run). With the pins midway between tracks, each pin is reached by an M4
stub from outside the macro. The last markers sat under the via stacks of the
M7 landings in the row-unit channel. With no landings there and one round of
rip-up and reroute on the 43 nets that still carried a marker, the route
closed.

3 Result
========

The figures below are from the layout of this run and its sign-off report.

================================  ===========================================
Figure                            R04
================================  ===========================================
Core (um)                         203.1 x 156.3 (aspect 1.30), die 207.5 x 160.7
Synthesized cells                 88,364
Placed cells, after routing       105,190
Utilization (cells and macros)    65.6%
Setup WNS, SS / TT / FF           -231.7 / -3.6 / +99.4 ps
Setup endpoints missed (SS)       2,600 of 27,538
Hold worst slack, FF / SS         +2.6 / +13.5 ps
Shift mode setup, SS              +675.9 ps
Clock latency (SS), skew          219 ps, 40 ps
Port register skew                14.7 ps
Router violations, DRC            0, 0
SLVT share of logic cells         27.8%
Power at TT, of it macros         156.0 mW, 123.8 mW
Static IR drop, VDD / VSS         14.9% / 18.6%
================================  ===========================================

The sign-off verdict was FAIL: 24 checks passed; crossings, ir and record
failed; mutants and slack were open.

::

    OPEN  slack        40 of 42 items passed
            fail setup/func/SS: -0.23173 ns (at least 0), u_row.u_summary.g_entry[18].least_q[5]$_DFF_P_/QN
                 to u_row.u_summary.stage_tag[0][16]$_DFF_P_/D; 2600 of 27538 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 14.919 % (at most 3), 104 mV at u_row.u_store.g_macro[11].u_sram.u_macro
            fail drop/VSS: 18.622 % (at most 3), 130 mV at u_row.u_store.g_macro[1].u_sram.u_macro
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 97 crossings with no [[crossing]] entry
    SIGNOFF FAIL wfq_sched (not signed off): 24 passed; failed: crossings, ir, record; open: mutants, slack

4 Diagnosis
===========

Setup is the RTL of R03 and the worst path is still in the summary's
least-start tree; the spread placement of this floorplan costs it about 30 ps
against R03. The crossings were correct but not yet listed in the sign-off
configuration, and runs/signoff.csv did not exist yet, so record could not
compare.

The drop is led by the macros. Sign-off counts the macros' Liberty clock-pin
energy (1.345 pJ a clock edge on each clock pin, about 6 mW a store macro at
1.111 GHz) on top of the specification's 1.5 mW and 0.8 mW a macro, so the
twenty macros draw 123.8 of the 156 mW. The worst points are on the east store
column, farthest from the M9 feed points, and even the cell nearest a feed
point sees 17 mV. The M8 and M9 straps (1.6 um at a 21.6 um pitch per net,
0.25 ohm a micron in sign-off's sheet resistance) carry the current from 15
feed points a net, and they are the largest share of the drop.

5 Next step
===========

Take the placed-timing RTL into this floorplan, list the crossings, record
the run's figures, and give the M8 and M9 mesh its widest straps (2.0 um) at
half the pitch.
