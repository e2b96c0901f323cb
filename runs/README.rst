.. ----------------------------------------------------------------------------
.. README.rst
.. Table of layout runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run that decided something, with its record beside this file.
For placed runs, slack is at the slow corner with placement parasitics and
ideal clocks, and hold is the ideal-clock figure. For routed runs, slack and
hold are the sign-off command's (setup at SS, hold at the worse of SS and FF),
overflow is that of global routing in gcell edges, all with free tracks, and
DRC counts the router's markers and the sign-off DRC's violations.

=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================
Run    RTL commit  Stage        WNS (ps)    TNS (ns)   Hold (ps)  Overflow     DRC         Area (cells, um2)
=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================
R01    after       placement    -345        -2,004     +14.5      not routed   not routed  164,561 instances, 22,201
       d4a81ba
R02    7a22b21     placement    -239        -1,007     +13.1      not routed   not routed  101,642 instances, 13,974
R03    030096d     placement    -195        -281       +17.4      not routed   not routed  105,149 instances, 14,234
R04    b58cbeb     sign-off     -231.7      -277.5     +2.6       220 edges    0, 0        105,190 instances, 14,553
R05    9bb329b     sign-off     -38.9       -11.8      +7.0       222 edges    0, 0        107,463 instances, 14,903
R06    9bb329b     sign-off     +0.25       0          +7.0       256 edges    0, 0        109,880 instances, 15,357
R07    9bb329b     sign-off     +0.65       0          +7.0       256 edges    0, 0        110,040 instances, 15,362
R08    3187127     global       +0.4        0          +3.0       19 edges     0, not run  trials; figures of trial F
                   route                                                                   (run record R08)
R09    93e83ae     sign-off     +6.77       0          +5.4       12 edges     0, 0        111,336 instances, 15,499
R10    dcd8b34     sign-off     +10.56      0          +3.2       100 edges    0, 0        120,313 instances, 16,683
R11    8a9717e     sign-off     +6.69       0          +4.9       23 edges     0, 0        108,456 instances, 15,853
R12    9b9dbbc     sign-off,    +7.84       0          +6.4       18 edges     0, 0        108,798 instances, 15,779
                   IR failed
R13    8a80b97     sign-off     +4.69       0          +7.1       34 edges     0, 0        109,431 instances, 15,927
=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================

R09 is release 1.0, signed off on commit 93e83ae. R10 is release 1.1: its layout was signed off on commit 2d674cd
by a clean ``make signoff`` and by ``signoff run --release`` on the same build (run record R10, section 7). R11 is
release 1.2, with the RTL of release 1.1, signed off on commit 8a9717e in the same way (run record R11, section 3).
R12 is a trial of the rails joined on M3 straps, on the netlist of R11. Its sign-off failed the drop on VDD (3.04%
against 3%), and its grid was reverted, so release 1.2 stays the layout of R11 (run record R12).

R13 is release 1.3, with the age and head-status mends of the RTL and the macros' checks derated as the timing
plan states (run record R13). Its layout was signed off on commit 1c5111f by a clean ``make signoff``
and by ``signoff run --release`` on the same build (run record R13, section 4).
