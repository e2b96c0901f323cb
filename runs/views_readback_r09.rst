.. ----------------------------------------------------------------------------
.. views_readback_r09.rst
.. Hand-off views of R09 read back
.. ----------------------------------------------------------------------------

===============================
Hand-off Views Read Back on R09
===============================

1 Setup
=======

The hand-off views of release 1.0 were written by the clean ``make signoff`` of commit 93e83ae (run R09), which
builds them with the layout, and read back once as the chip would read them, with the method of the record Views
Read Back on R07, section 3.1. The read-back ran in the same checkout after sign-off, so that its figures come from
the same layout and the same sign-off run.

::

    make views-readback NUM_CORES=4

The abstract kept the keep-out open on M1 to M4, as the sign-off run's own checks showed.

::

    PASS keep-out open        0 obstructions on M1-M4 over the keep-out (175.065, 127.440) to (207.738, 160.920) um
    PASS obstructions         M1-M7 obstruct the block outside the keep-out
    PASS pins slow: 121 in the abstract, 121 in the model
    PASS pins fast: 121 in the abstract, 121 in the model
    SDC slow: read in full with the netlist; at the top 138 commands applied, 232 port budgets and 4 macro derates left to the block

2 Results
=========

The table gives the worst slack of each interface by the model, by the netlist views and by sign-off, in ps.

======  ============  =====  ======  =======  ========  ===============  ==================
Corner  Ports         Check  Model   Netlist  Sign-off  Model - netlist  Netlist - sign-off
======  ============  =====  ======  =======  ========  ===============  ==================
SS      QM inputs     setup  14.8    11.3     6.8       +3.5             +4.5              
SS      QM inputs     hold   45.4    40.0     37.2      +5.5             +2.8              
SS      QM outputs    setup  217.8   212.0    247.3     +5.8             -35.3             
SS      QM outputs    hold   73.1    86.8     112.0     -13.7            -25.2             
SS      MAC inputs    setup  120.0   142.9    137.1     -22.9            +5.8              
SS      MAC inputs    hold   83.6    75.5     77.7      +8.1             -2.1              
SS      ring inputs   setup  2173.1  2173.7   2183.9    -0.6             -10.2             
SS      ring inputs   hold   35.7    30.2     29.6      +5.5             +0.5              
SS      ring outputs  setup  2485.8  2459.6   2465.6    +26.1            -5.9              
SS      ring outputs  hold   69.7    95.5     99.7      -25.9            -4.1              
FF      QM inputs     setup  233.7   238.4    233.9     -4.7             +4.6              
FF      QM inputs     hold   29.2    19.5     18.3      +9.6             +1.3              
FF      QM outputs    setup  370.5   360.6    378.1     +9.9             -17.5             
FF      QM outputs    hold   27.5    43.4     57.5      -15.8            -14.2             
FF      MAC inputs    setup  260.1   267.3    257.3     -7.2             +9.9              
FF      MAC inputs    hold   56.6    44.8     49.6      +11.8            -4.8              
FF      ring inputs   setup  2370.0  2371.4   2377.7    -1.5             -6.3              
FF      ring inputs   hold   12.1    8.3      7.5       +3.8             +0.8              
FF      ring outputs  setup  2543.0  2530.3   2533.1    +12.7            -2.9              
FF      ring outputs  hold   31.9    46.3     49.0      -14.5            -2.7              
======  ============  =====  ======  =======  ========  ===============  ==================

Every figure is positive. The worst is the setup of ``qm_hs_length[4]`` at SS, 6.8 ps at sign-off, which is also
the block's worst setup path in R09.

3 Gaps
======

The gaps have the causes found on R07. The model reads the outputs up to 26.1 ps better for setup and up to 25.9 ps
worse for hold than the netlist, most of it from the top's load of one flop input against the budgets' 4 fF. The
model reads MAC setup at SS 22.9 ps worse than the netlist, a difference that was not traced, as on R07. The
netlist views read the QM outputs 35.3 ps (setup) and 25.2 ps (hold) lower than sign-off at SS, the difference
between the two timers that R07 showed, and the views give the lower figures.

With the top's registers on the bare clock net, hold into the QM inputs failed at the top by up to 119.5 ps at SS and
79.0 ps at FF, and into the MAC inputs by 14.2 ps at FF. The chip's tree must match the block's insertion delay at
the neighbours' registers, as the wfq_sched Integration Notes state.

4 Not checked
=============

The ``shift`` models and SDC and the TT corner were not read back. No chip was placed or routed with the abstract,
no test pattern tool read the scan DEF, and the GDS was not merged with macro layouts, since the kit has none.
