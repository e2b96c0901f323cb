.. ----------------------------------------------------------------------------
.. views_readback_r11.rst
.. Hand-off views of R11 read back
.. ----------------------------------------------------------------------------

===============================
Hand-off Views Read Back on R11
===============================

1 Setup
=======

The hand-off views of release 1.2 were written with the layout by the clean ``make signoff NUM_CORES=8`` of commit
8a9717e (run R11), and read back once as the chip would read them, with the method of the record Hand-off Views
Read Back on R07, section 3.1. The read-back ran in that build's checkout after ``signoff run --release``, so that
its figures come from the same layout and the same sign-off run. ``make`` found the views up to date, so no view and
no stage of the flow was written again.

::

    make views-readback NUM_CORES=4

The abstract and both models carry the same signal pins, and the SDC reads in full at the test top.

::

    PASS pins slow: 121 in the abstract, 121 in the model
    PASS pins fast: 121 in the abstract, 121 in the model
    SDC slow: read in full with the netlist; at the top 138 commands applied, 232 port budgets and 4 macro derates left to the block
    SDC fast: read in full with the netlist; at the top 138 commands applied, 232 port budgets and 4 macro derates left to the block

2 Results
=========

The table gives the worst slack of each interface by the model, by the netlist views and by sign-off, in ps.

======  ============  =====  ======  =======  ========  ===============  ==================
Corner  Ports         Check  Model   Netlist  Sign-off  Model - netlist  Netlist - sign-off
======  ============  =====  ======  =======  ========  ===============  ==================
SS      QM inputs     setup  5.4     12.3     6.7       -6.9             +5.6
SS      QM inputs     hold   49.8    36.4     32.8      +13.4            +3.6
SS      QM outputs    setup  235.7   207.3    248.4     +28.4            -41.1
SS      QM outputs    hold   100.9   121.6    153.2     -20.7            -31.6
SS      MAC inputs    setup  114.3   129.2    125.4     -14.9            +3.8
SS      MAC inputs    hold   134.9   117.9    113.7     +16.9            +4.2
SS      ring inputs   setup  2054.9  2065.3   2077.0    -10.4            -11.7
SS      ring inputs   hold   51.3    29.8     30.4      +21.5            -0.6
SS      ring outputs  setup  2438.9  2391.6   2417.6    +47.3            -26.0
SS      ring outputs  hold   59.4    87.4     104.7     -28.0            -17.3
FF      QM inputs     setup  223.9   230.5    226.3     -6.6             +4.2
FF      QM inputs     hold   25.9    14.4     14.8      +11.5            -0.3
FF      QM outputs    setup  378.3   363.4    383.8     +14.9            -20.4
FF      QM outputs    hold   42.2    58.3     75.6      -16.1            -17.3
FF      MAC inputs    setup  256.3   269.4    259.6     -13.2            +9.9
FF      MAC inputs    hold   81.6    60.7     62.8      +20.9            -2.1
FF      ring inputs   setup  2311.4  2316.4   2321.3    -5.1             -4.9
FF      ring inputs   hold   22.1    11.8     12.1      +10.3            -0.3
FF      ring outputs  setup  2523.0  2500.9   2513.9    +22.0            -13.0
FF      ring outputs  hold   24.5    39.1     47.8      -14.6            -8.8
======  ============  =====  ======  =======  ========  ===============  ==================

Every figure is positive. The smallest is the setup of the ``qm_hs_length`` inputs at SS: 5.4 ps in the slow
model, 12.3 ps in the netlist views and 6.7 ps at sign-off, against 31.0, 27.0 and 30.6 ps in R10. The port
registers' clock arrivals now lie up to 21.1 ps from the mean arrival that the port budgets count from, against
10.1 ps in R10 (sign-off ``clocks``), since most of them sit behind clock gates. That accounts for part of the drop;
the paths were not traced further. The block's worst setup path at sign-off, +6.69 ps, is one of these, from
``qm_hs_length[4]`` into ``u_tag.hs_in_product[10]``.

3 Gaps
======

The gaps of R10 and R11 are compared below, in ps.

===================================================  =================  =================
Gap                                                  R10                R11
===================================================  =================  =================
Model above netlist, outputs, setup                  30.1               47.3
Model below netlist, outputs, hold                   29.4               28.0
Model and netlist, inputs, largest difference        11.6               21.5
Netlist below sign-off, QM outputs, SS setup / hold  36.9 / 27.7        41.1 / 31.6
Netlist below sign-off, QM outputs, FF setup / hold  18.3 / 15.7        20.4 / 17.3
Netlist and sign-off, other interfaces, largest      17.2               26.0
Hold miss at the top, QM inputs, SS / FF             126.4 / 91.5       113.5 / 78.2
Hold miss at the top, MAC inputs, SS / FF            11.7 / 20.4        none / none
===================================================  =================  =================

The model reads the ring outputs at SS 47.3 ps better for setup than the netlist views, and the ring inputs at SS
21.5 ps better for hold. Both gaps grew from R10, where the ring unit's registers had no clock gates. The record of
R07 put the output gap down to the top's load of one flop input against the budgets' 4 fF; the growth on R11 was not
traced. The netlist views read the QM outputs lower than sign-off by 41.1 ps (setup) and 31.6 ps (hold) at SS, the
difference between the two timers that R07 showed. With the top's registers on the bare clock net, hold into the QM
inputs failed at the top by up to 113.5 ps at SS and 78.2 ps at FF, and into ``ring_in_data[0]`` by 1.8 ps at FF.
The chip's tree must match the block's insertion delay at the neighbours' registers, as the wfq_sched Integration
Notes state.

4 Not checked
=============

The ``shift`` models and SDC and the TT corner were not read back. No chip was placed or routed with the abstract,
no test pattern tool read the scan DEF, and the GDS was not merged with macro layouts, since the kit has none. The
causes of the larger model gaps at the ring unit were not measured on R11.
