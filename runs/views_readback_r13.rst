.. ----------------------------------------------------------------------------
.. views_readback_r13.rst
.. Hand-off views of R13 read back
.. ----------------------------------------------------------------------------

===============================
Hand-off Views Read Back on R13
===============================

1 Setup
=======

The hand-off views of release 1.3 were read back once as the chip would read them, with the method of the record
Hand-off Views Read Back on R07, section 3.1. The read-back ran on the build of run R13 in the development checkout,
which holds the layout made from the RTL of commit 8a80b97 and the flow scripts unchanged since, the views written
from it and its sign-off run. A clean ``make signoff`` of commit 1c5111f rebuilt the layout and the views unchanged.
Its final DEF, netlist and SPEF and every view but the GDS are byte for byte those of R13, and the two GDS files
differ only in the dates of their library and structure records. Every stage stamp of the R13 build matched the
hashes of its inputs, and ``make`` found the views up to date, so no view and no stage of the flow was written
again.

::

    make views-readback NUM_CORES=2

The abstract and both models carry the same signal pins, and the SDC reads in full at the test top.

::

    PASS pins slow: 121 in the abstract, 121 in the model
    PASS pins fast: 121 in the abstract, 121 in the model
    SDC slow: read in full with the netlist; at the top 138 commands applied, 232 port budgets and 8 macro derates left to the block
    SDC fast: read in full with the netlist; at the top 138 commands applied, 232 port budgets and 8 macro derates left to the block

The SDC leaves 8 macro derates to the block, against 4 in R11, because the constraints now derate the macros' setup
and hold checks as well as their delays.

2 Results
=========

The table gives the worst slack of each interface by the model, by the netlist views and by sign-off, in ps.

======  ============  =====  ======  =======  ========  ===============  ==================
Corner  Ports         Check  Model   Netlist  Sign-off  Model - netlist  Netlist - sign-off
======  ============  =====  ======  =======  ========  ===============  ==================
SS      QM inputs     setup  23.0    25.6     26.2      -2.6             -0.6
SS      QM inputs     hold   49.8    32.4     32.5      +17.5            -0.1
SS      QM outputs    setup  274.4   251.8    289.3     +22.6            -37.4
SS      QM outputs    hold   35.3    68.4     101.2     -33.2            -32.8
SS      MAC inputs    setup  96.9    120.1    120.8     -23.2            -0.7
SS      MAC inputs    hold   99.6    79.2     80.9      +20.4            -1.7
SS      ring inputs   setup  2225.6  2223.6   2228.0    +2.0             -4.4
SS      ring inputs   hold   47.5    40.9     42.7      +6.5             -1.8
SS      ring outputs  setup  2476.8  2449.0   2462.8    +27.7            -13.7
SS      ring outputs  hold   64.2    85.7     98.5      -21.5            -12.8
FF      QM inputs     setup  231.1   234.9    233.0     -3.8             +1.8
FF      QM inputs     hold   30.4    16.0     15.5      +14.4            +0.5
FF      QM outputs    setup  392.5   375.7    395.0     +16.8            -19.3
FF      QM outputs    hold   9.5     31.4     48.6      -21.9            -17.2
FF      MAC inputs    setup  250.9   262.0    255.0     -11.1            +7.0
FF      MAC inputs    hold   59.7    44.1     46.4      +15.6            -2.3
FF      ring inputs   setup  2398.8  2398.9   2400.3    0.0              -1.4
FF      ring inputs   hold   19.5    15.2     15.2      +4.3             0.0
FF      ring outputs  setup  2540.3  2526.9   2534.2    +13.5            -7.3
FF      ring outputs  hold   28.4    40.7     48.0      -12.3            -7.2
======  ============  =====  ======  =======  ========  ===============  ==================

Every figure is positive. The smallest is the hold of the QM outputs at FF in the fast model, 9.5 ps at
``qm_gnt_valid``, where the netlist views read 31.4 ps and sign-off 48.6 ps. The setup of the ``qm_hs_length``
inputs at SS, the smallest figure of R11, is now 23.0 ps in the slow model, 25.6 ps in the netlist views and 26.2 ps
at sign-off, against 5.4, 12.3 and 6.7 ps in R11. The port registers' clock arrivals lie up to 13.2 ps from the mean
arrival at SS, against 21.1 ps in R11 (sign-off ``clocks``). The block's worst setup path at sign-off, +4.69 ps, no
longer starts at a port. It runs from ``u_row.image1[427]`` into ``u_row.u_summary.owed_port1_second[0]``.

3 Gaps
======

The gaps of R11 and R13 are compared below, in ps.

===================================================  =================  =================
Gap                                                  R11                R13
===================================================  =================  =================
Model above netlist, outputs, setup                  47.3               27.7
Model below netlist, outputs, hold                   28.0               33.2
Model and netlist, inputs, largest difference        21.5               23.2
Netlist below sign-off, QM outputs, SS setup / hold  41.1 / 31.6        37.4 / 32.8
Netlist below sign-off, QM outputs, FF setup / hold  20.4 / 17.3        19.3 / 17.2
Netlist and sign-off, other interfaces, largest      26.0               13.7
Hold miss at the top, QM inputs, SS / FF             113.5 / 78.2       133.8 / 87.0
Hold miss at the top, MAC inputs, SS / FF            none / none        18.4 / 28.6
Hold miss at the top, ring inputs, SS / FF           none / 1.8         none / 5.9
===================================================  =================  =================

The output setup gap of the models fell to 27.7 ps, at the ring outputs at SS. The largest hold gap at the outputs
moved from the ring outputs to the QM outputs at SS, where the model reads 33.2 ps lower than the netlist views.
The largest gap at the inputs is now at the MAC inputs for setup at SS, where the model reads 23.2 ps lower. The
record of R07 put the output gaps down to the top's load of one flop input against the budgets' 4 fF, and the shifts
on R13 were not traced. The netlist views read the QM outputs lower than sign-off by 37.4 ps (setup) and 32.8 ps
(hold) at SS, the difference between the two timers that R07 showed.

With the top's registers on the bare clock net, hold into the QM inputs failed at the top by up to 133.8 ps at SS
(``qm_gnt_ready``) and 87.0 ps at FF. Hold into ``mac_credit_count`` now fails too, by 18.4 ps at SS and 28.6 ps at
FF at ``mac_credit_count[2]``, and into ``ring_in_frame`` and ``ring_in_data[0]`` by 5.9 and 4.8 ps at FF. The chip's
tree must match the block's insertion delay at the neighbours' registers, as the wfq_sched Integration Notes state.

4 Not checked
=============

The ``shift`` models and SDC and the TT corner were not read back. No chip was placed or routed with the abstract,
no test pattern tool read the scan DEF, and the GDS was not merged with macro layouts, since the kit has none. The
header of the handed-off ``func`` SDC gives mean ``clk`` arrivals of 253.3, 186.1 and 147.7 ps at SS, TT and FF,
7.8 to 8.6 ps below the means of sign-off (261.1, 194.1 and 156.3 ps). Its reference register arrives within 0.5 ps
of the sign-off mean at every corner, so the budgets count from the same point, but the cause of the lower header
figures was not traced. The causes of the model gaps were not measured on R13.
