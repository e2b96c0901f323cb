.. ----------------------------------------------------------------------------
.. r01_place_128.rst
.. First placement, 128 summary entries
.. ----------------------------------------------------------------------------

================================================
R01 First placement at 128 summary entries
================================================

1 Setup
=======

The whole RTL was synthesized with ``SUMMARY_ENTRIES`` = 128 and taken through
the floorplan and placement at 900 ps, with scan flops swapped in and stitched,
clock gates, 5% derates, 10% on the macros and the specification's
uncertainties. Parasitics are the placer's estimates, and the clock is ideal.
The RTL was the uncommitted revision that followed commit d4a81ba, whose row
unit did not elaborate in synthesis, so the run repeats only approximately
from any commit.

2 Result
========

The synthesis and placed reports gave the figures below.

===========================  ==================
Figure                       Value
===========================  ==================
Synthesized cells            136,808
Registers                    19,655
Placed instances             164,561
Cell area                    22,201 um2
Utilization after placement  68.8%
Setup WNS (slow corner)      -345 ps
Setup TNS                    -2,004 ns
Hold (ideal clock)           +14.5 ps
SLVT share                   25.0%
===========================  ==================

The worst path of each stage is listed below.

====================================  ========  ===============================================
Stage                                 Slack     Endpoint
====================================  ========  ===============================================
C0, threshold to store read address   -305 ps   ``u_row.u_store.g_macro[7]...raddr_in[0]``
C1, store data to context address     -274 ps   ``u_flow_ctx.g_bank[3].u_low...addr_in[0]``
C2, context data to threshold         -304 ps   ``u_vtime.threshold[13]``
Store write data                      -50 ps    ``u_row.u_store.g_macro[7]...wdata_in[8]``
Context write data                    -16 ps    ``u_flow_ctx.g_bank[0].u_low...wd_in[31]``
====================================  ========  ===============================================

3 Diagnosis
===========

The cell count is 1.8 times the planned 75,000, and above the 110,000 cells
that one sign-off level fits on this machine. By unit the summary array took
78,045 cells and the row unit 38,822, against plan figures of 45,000 and
16,000. The summary cost is about 610 cells an entry, nearly twice the plan's
350, mostly in the entry update network and the two 19-bit compares of each
entry.

The C0 path was about 470 ps of 19-bit compare, 200 ps of first-eligible
select and 250 ps of pointer mux and buffering to the twelve macros. The
misses come from logic depth, not from the floorplan: the macro and pin
arrangement kept the store address nets short.

4 Decision
==========

``SUMMARY_ENTRIES`` is set to 48, the bottom of the accepted range and the value
nearest 75,000 cells, and the decision loop is re-pipelined for the C0, C2 and
landing paths. Both steps are taken into the next run.
