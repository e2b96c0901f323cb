.. ----------------------------------------------------------------------------
.. r08_congestion.rst
.. Global-route overflow traced to its causes
.. ----------------------------------------------------------------------------

===============================================
R08 Global-route overflow traced to its causes
===============================================

1 Setup
=======

Runs R06 and R07 went to detailed routing with global routing 256 gcell edges over capacity at its first route and
194 after the repairs of the global-route stage. The router cleared them, but the overflow showed where the layout
was short of tracks. This run traced the overflow to its causes and tried a fix for each, judged at placement or
at global route. Each trial is a flow run from the stage that changed, with ``make grt`` or ``make route`` at 6 or
8 threads. Trials A and B laid out the RTL of commit 9bb329b (that of R07), and trials C to H the RTL of commit
3187127, which adds the banded finish-tag order of design review C10 and 2,376 cells.

The congestion maps are drawn by ``make congestion-map`` (``scripts/congestion_map.py``) from the last congestion
report of the global-route stage. The map before is that of R07. The map after is that of run R09.

.. image:: r08_congestion_r07.png

2 Where the overflow lay
========================

In R07, 174 of the 257 tracks over capacity at the first route were on M6, and the map puts them in a column over
the east half of the inner west store column, between 40 and 110 um up. Over a macro only M6 runs east to west. A
query of the nets in those gcells found read data of the inner west column: its pins face east into the row unit's
channel, but 304 start-tag bits and the flows of the decision row go to decision registers (``u_row.dec2_starts``,
``dec2_order``) that the placer had put west of the store group, at about 88 um, beside the summary array. The
wires leave the pin edge and turn back west over the macro. The report of the global router gave M6 there about six
tracks a gcell after its reserve of 25%, which the platform sets on every layer.

Smaller groups lay at the keep-out's south-west corner, where M1 to M4 stop at the obstruction and row-unit cells
placed in the band under the keep-out reach the channel, and along the summary array's east side.

3 Trials
========

The trials are listed below. Overflow is that left after the repairs of the global-route stage, in gcell edges.

=====  ============================================================  ===========  ==========================
Trial  Change                                                        Overflow     Outcome
=====  ============================================================  ===========  ==========================
A      Fence of 8 x 32.9 um in the channel for the 462 decision      770          rejected
       registers (``u_row.dec1_*``, ``dec2_*``), R07 RTL             (placed)
B      Reserve of 10% on M5 to M7 at global route, 25% kept on M2    5            kept, as trial F
       to M4, R07 RTL
C      Trial B on the RTL of commit 3187127                          85           the RTL moved the overflow
D      C and a soft placement blockage over the band between the     73           rejected
       east store group and the keep-out
E      C with padding for AO and OA cells of seven pins or more      35           kept
       only, one site a side
F      E with the reserves set at the floorplan, so that the         19           kept
       placer's congestion estimate uses them too
G      F with the M2 to M4 reserve at 20%                            32           rejected
H      F with the placer's inflation settings raised                 19           no change
=====  ============================================================  ===========  ==========================

Trial A is judged at placement, where the placed layout of R07 gave 495 edges in the same estimate and placed setup
at SS fell from -45.8 to -60.9 ps. A fence holds its own cells alone, so it was sized to the registers and the
logic that reads them stayed west: the summary's recompute of the least start tag draws ``dec2_starts`` towards the
48 entries it writes, and the 304 tags crossed the store group from the fence instead of from the pins.

Trial B keeps the 25% reserve where cell pins need access and via landings, on M2 to M4, and gives M5 to M7, which
have no cell pins and over a macro carry only crossings, 10%. On the RTL of R07 it left 5 edges, and the routed
layout read -8.8 ps of setup in the flow's own report with no router marker.

The banded compare of C10 added 2,376 cells, and the placer's least feasible density rose to 0.85 of the free area.
The overflow of trial C lay in M2 and M4 along the summary array's east side and in the channel, where cells were
dense, not over the macros. The padding of six-pin AO and OA cells, added in R04 for the channel, took 1,386 um2
across the whole block. Keeping it for the seven-pin cells alone, one site a side, brought the least feasible
density to 0.80 (trial E). In trial F the placer judges congestion with the same reserves as the router.

Trials D, G and H did not help. The soft blockage moved the row unit's cells and cost 1.8 ps of routed setup, a
narrower reserve on M2 to M4 is not supported by the layout and let the placer pack tighter, and the placer's
inflation settings changed nothing.

4 Result
========

The flow keeps trial F: ``flow/fastroute.tcl`` sets the reserves with the floorplan, and ``flow/padding.tcl`` pads
the seven-pin cells. In run R09 the first route ended 12 edges over capacity and the global-route stage 12, against
256 and 194 in R07. Trial layouts of commits fa96bec and 907dd60 with the same reserves and padding had ended the
stage at 10 and 3 edges. The map after is below.

.. image:: r08_congestion_r09.png

=====================================  ===============  ===============
Figure                                 R07              R09
=====================================  ===============  ===============
Overflow, first route (edges, tracks)  256, 257         12, 12
Overflow, end of global route          194, 197         12, 12
M6 over the inner west column          174 tracks       0
Least feasible placement density       0.84             0.79
Router markers at the end              0                0
=====================================  ===============  ===============

The overflow did not reach zero. The twelve edges left are one track each. Four lie along the summary array's east
side, six in the row unit's channel and two at the west edge of the outer west store column. Along the summary array
they line up with a core M5 strap pair, whose stacked vias down to the M1 and M2 rails take M2 to M4 tracks in every
row, where the fields of 48 entries converge on the target search. Detailed routing was started from these 12 edges
and ended without a marker. The remaining overflow stands in ``signoff/pending`` as a project item.

The map of R07 draws the 190 entries of the stage's last congestion report, where the router's log counts 194 edges.
