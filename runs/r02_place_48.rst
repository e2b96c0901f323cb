.. ----------------------------------------------------------------------------
.. r02_place_48.rst
.. Placement at 48 summary entries
.. ----------------------------------------------------------------------------

=========================================
R02 Placement at 48 summary entries
=========================================

1 Setup
=======

The RTL of commit 7a22b21 (``SUMMARY_ENTRIES`` = 48 by default, head finish
tags kept exact, enqueue queue of four) was synthesized and placed with
``make place NUM_CORES=8``, with the flow settings of commit 5fc889a. The
outline follows from the synthesized area at 61% starting utilization.

2 Result
========

The table compares this run with R01.

===========================  ==============  ==============
Figure                       R01 (128)       R02 (48)
===========================  ==============  ==============
Synthesized cells            136,808         85,763
Registers                    19,655          12,775
Synthesis worst slack        -561 ps         -447 ps
Core (um)                    231.6 x 178.2   197.0 x 151.7
Starting utilization         60.97%          60.91%
Placed instances             164,561         101,642
Utilization after placement  68.8%           67.4%
Setup WNS (slow corner)      -345 ps         -239 ps
Setup TNS                    -2,004 ns       -1,007 ns
Hold (ideal clock)           +14.5 ps        +13.1 ps
SLVT share                   25.0%           25.0%
Scan chains (clk)            11 x 1,773      11 x 1,147-1,148
Scan chain (ring_clk)        144             144
===========================  ==============  ==============

The worst path of each stage is listed below.

====================================  ========
Stage                                 Slack
====================================  ========
C0, threshold to store read address   -200 ps
C1, store data to context address     -191 ps
C2, context data to threshold         -209 ps
Context write data                    -74 ps
Store write data                      +34 ps
====================================  ========

3 Diagnosis
===========

The C0 path still starts at the threshold register and runs through the
19-bit compare of every entry (about 250 ps of AO/MAJ carry logic), the
first-eligible select and the row-pointer mux (about 350 ps), and about 150 ps
of inverter chains that repair inserted to drive the twelve macro address
pins. Excerpt of the C0 path::

    0.0  u_vtime.threshold[13]/CLK (SDFHx2_ASAP7_75t_SL)
  391.8  _119194_/Y (MAJx2_ASAP7_75t_L)        compare
  723.8  _150873_/Y (AO332x1_ASAP7_75t_SL)     first-eligible select
  841.1  _154181_/Y (AO331x1_ASAP7_75t_SL)     pointer mux
  991.1  u_row.u_store.g_macro[7]/raddr_in[5]
  slack -168.1 (VIOLATED)

The cut from 128 to 48 entries took two levels out of the select and the
pointer mux and gained about 100 ps; the rest needs the compare out of C0.
The floorplan holds: the cell-to-macro wires are short, and the pin and
keep-out checks pass.

4 Decision
==========

The next step moves the compare out of C0 by registering each entry's
eligibility at the end of C2 from the next threshold and the entry's next
least start tag, and lands the second-least start tag a cycle later to take
the C2 delete path apart.
