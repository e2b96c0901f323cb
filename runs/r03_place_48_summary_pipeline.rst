.. ----------------------------------------------------------------------------
.. r03_place_48_summary_pipeline.rst
.. Placement after the summary's late start-tag landing
.. ----------------------------------------------------------------------------

=====================================================
R03 Placement after the summary's late tag landing
=====================================================

1 Setup
=======

The RTL of commit 030096d was placed with ``make place NUM_CORES=8`` and the
flow of commit 5fc889a. Against R02 it carries the six-slot head-status loop
(commit 47afdff) and the summary change of commit 030096d: the least and
second-least start tags of an insertion or delete land in holding registers at
the end of C2 and reach the entries at the end of C0, and the row pointer goes
through a tree of 2:1 selects steered by the eligible bits.

2 Result
========

The table compares this run with R02.

===========================  ==============  ==============
Figure                       R02             R03
===========================  ==============  ==============
Synthesized cells            85,763          88,384
Synthesis worst slack        -447 ps         -393 ps
Core (um)                    197.0 x 151.7   198.1 x 152.6
Placed instances             101,642         105,149
Utilization after placement  67.4%           67.6%
Setup WNS (slow corner)      -239 ps         -195 ps
Setup TNS                    -1,007 ns       -281 ns
Hold (ideal clock)           +13.1 ps        +17.4 ps
SLVT share                   25.0%           25.0%
Scan chains (clk)            11 x 1,147      11 x 1,171-1,172
===========================  ==============  ==============

The worst path of each stage is listed below.

====================================  ========  ========
Stage                                 R02       R03
====================================  ========  ========
C0, threshold to store read address   -200 ps   -146 ps
C1, store data to context address     -191 ps   -150 ps
C2, context data to V and threshold   -209 ps   -195 ps
Store read enable                     -199 ps   -159 ps
Context write data                    -74 ps    +2 ps
Store write data                      +34 ps    0 ps
====================================  ========  ========

3 Diagnosis
===========

TNS fell to a quarter, because the entries' least and second-least tags are
no longer endpoints of the delete and insertion paths. The worst path is now
the V update in C2 (flow-context read data, head length, V + L, the floor and
the maximum), ending at ``u_vtime.vtime[4]`` with -195 ps. The C0 and C1
paths end in one weak gate of the row unit's read-address and read-enable
select, which drives all twelve store macros.

4 Next step
===========

Split the store address and enable select into one driver per group of
macros with the decision term last, register each entry's eligibility at the
end of C2 from the next threshold, and take the L + V add of C2 apart from the
floor comparison.
