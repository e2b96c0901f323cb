.. ----------------------------------------------------------------------------
.. views_readback_r10.rst
.. Hand-off views of R10 read back
.. ----------------------------------------------------------------------------

===============================
Hand-off Views Read Back on R10
===============================

1 Setup
=======

The hand-off views of release 1.1 were written with the layout by the release build of commit dcd8b34 (run R10),
and read back once as the chip would read them, with the method of the record Hand-off Views Read Back on R07,
section 3.1. The read-back ran in the release build's checkout after its sign-off run, so that its figures come from
the same layout and the same sign-off run. ``make`` found the views up to date, so no view and no stage of the flow
was written again. The sign-off run of R10 failed only its mutant check, so its timing reports are complete.

::

    make views-readback NUM_CORES=4
    make check-lef-keepout

The abstract keeps the keep-out open on M1 to M4, and the abstract and both models carry the same signal pins.

::

    PASS keep-out open        0 obstructions on M1-M4 over the keep-out (175.065, 127.440) to (207.738, 160.920) um
    PASS obstructions         M1-M7 obstruct the block outside the keep-out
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
SS      QM inputs     setup  31.0    27.0     30.6      +4.0             -3.6
SS      QM inputs     hold   42.7    37.0     30.4      +5.7             +6.6
SS      QM outputs    setup  207.0   182.9    219.8     +24.1            -36.9
SS      QM outputs    hold   118.0   143.2    170.9     -25.3            -27.7
SS      MAC inputs    setup  102.1   99.6     114.5     +2.5             -14.8
SS      MAC inputs    hold   94.8    86.8     89.8      +8.0             -3.0
SS      ring inputs   setup  2094.2  2099.1   2116.3    -4.8             -17.2
SS      ring inputs   hold   36.3    26.3     25.1      +10.0            +1.2
SS      ring outputs  setup  2415.6  2385.5   2397.7    +30.1            -12.2
SS      ring outputs  hold   84.4    113.8    117.6     -29.4            -3.8
FF      QM inputs     setup  243.0   248.0    240.6     -5.0             +7.3
FF      QM inputs     hold   21.2    11.5     6.1       +9.7             +5.4
FF      QM outputs    setup  365.9   347.6    365.9     +18.2            -18.3
FF      QM outputs    hold   45.9    67.6     83.3      -21.7            -15.7
FF      MAC inputs    setup  252.7   260.3    250.0     -7.6             +10.3
FF      MAC inputs    hold   69.6    58.0     65.4      +11.6            -7.4
FF      ring inputs   setup  2332.0  2335.5   2343.5    -3.5             -7.9
FF      ring inputs   hold   13.3    7.5      6.6       +5.8             +0.8
FF      ring outputs  setup  2513.2  2498.5   2503.8    +14.8            -5.4
FF      ring outputs  hold   37.1    53.6     55.9      -16.5            -2.3
======  ============  =====  ======  =======  ========  ===============  ==================

Every figure is positive. The smallest is the hold of ``qm_hs_flow[7]`` at FF, 6.1 ps at sign-off and 11.5 ps in
the netlist views. The least setup slack at a port is at the ``qm_hs_length`` inputs at SS, 27.0 ps in the netlist
views and 30.6 ps at sign-off. The block's worst setup path in R10, +10.56 ps, lies inside the block, from
``u_row.image1[360]`` to ``u_row.u_summary.owed_port1_second[8]``.

Sign-off lists a port only where it starts or ends the worst path to an endpoint, which 28 of the 53 QM inputs do
for setup, 50 for hold at SS and 47 at FF. The other interfaces are complete. A listed port carries the slack of that
path, which need not be its own worst. Sign-off gives ``qm_hs_length[10]`` 332.6 ps for setup at SS, where the
netlist views find 27.0 ps, so the sign-off column of the QM inputs is the worst of the listed paths only.

3 Gaps
======

The comparison gives these lines for the gaps below.

::

    corner  ports         check  arc_ps  model_ps  port                 netlist_ps  port                 signoff_ps  port                 model-netlist  netlist-signoff  signoff_ports  top_slack_ps
    slow    QM inputs     hold    182.3      42.7  qm_hs_length[3]            37.0  qm_hs_length[3]            30.4  qm_hs_flow[7]                 +5.7             +6.6     50 of 53         -126.4
    slow    QM outputs    setup   539.0     207.0  qm_enq_ready              182.9  qm_enq_ready              219.8  qm_enq_ready                 +24.1            -36.9     12 of 12          307.2
    slow    QM outputs    hold    383.5     118.0  qm_gnt_flow[2]            143.2  qm_gnt_flow[2]            170.9  qm_gnt_flow[3]               -25.3            -27.7     12 of 12          330.3
    slow    MAC inputs    setup    63.4     102.1  mac_credit_count[1]        99.6  mac_credit_count[5]       114.5  mac_credit_count[5]           +2.5            -14.8      9 of 9           576.7
    slow    MAC inputs    hold    130.1      94.8  mac_credit_count[6]        86.8  mac_credit_count[6]        89.8  mac_credit_count[6]           +8.0             -3.0      9 of 9           -11.7
    slow    ring inputs   setup   437.2    2094.2  ring_in_data[7]          2099.1  ring_in_data[7]          2116.3  ring_in_data[7]               -4.8            -17.2      9 of 9          4343.6
    slow    ring outputs  setup   246.4    2415.6  ring_out_frame           2385.5  ring_out_frame           2397.7  ring_out_frame               +30.1            -12.2      9 of 9          4589.0
    slow    ring outputs  hold    161.0      84.4  ring_out_data[2]          113.8  ring_out_data[2]          117.6  ring_out_data[2]             -29.4             -3.8      9 of 9           126.8
    fast    QM inputs     hold    116.6      21.2  qm_hs_flow[7]              11.5  qm_hs_flow[7]               6.1  qm_hs_flow[7]                 +9.7             +5.4     47 of 53          -91.5
    fast    MAC inputs    hold     68.2      69.6  mac_credit_count[6]        58.0  mac_credit_count[6]        65.4  mac_credit_count[6]          +11.6             -7.4      9 of 9           -20.4

The model reads the outputs up to 30.1 ps better for setup and up to 29.4 ps worse for hold than the netlist, both at
the ring outputs at SS. The record of R07 put most of this gap down to the top's load of one flop input against the
budgets' 4 fF, and the cause was not measured again on R10. At the inputs the model and the netlist agree within
11.6 ps at every interface and corner. The MAC setup at SS, where the model read 22.9 ps worse than the netlist in
R09 and 19.2 ps in R07, now differs by 2.5 ps. That difference was not traced in any of the three runs.

The netlist views read the QM outputs 36.9 ps (setup) and 27.7 ps (hold) lower than sign-off at SS, and 18.3 and
15.7 ps lower at FF, which is the difference between the two timers that R07 showed, and the views give the lower
figures. Elsewhere the two agree within 17.2 ps. The netlist views read the setup of ``ring_in_data[7]`` at SS
17.2 ps lower than sign-off, and the MAC setup at SS 14.8 ps lower. In R09 the first was 10.2 ps lower and the second
5.8 ps higher. These two gaps were not traced.

With the top's registers on the bare clock net, hold into the QM inputs failed at the top by up to 126.4 ps at SS and
91.5 ps at FF, and into the MAC inputs by 11.7 ps at SS and 20.4 ps at FF. The chip's tree must match the block's
insertion delay at the neighbours' registers, as the wfq_sched Integration Notes state.

The gaps of R09 and R10 are compared below, in ps.

===================================================  =================  =================
Gap                                                  R09                R10
===================================================  =================  =================
Model above netlist, outputs, setup                  26.1               30.1
Model below netlist, outputs, hold                   25.9               29.4
Model and netlist, inputs, largest difference        22.9               11.6
Netlist below sign-off, QM outputs, SS setup / hold  35.3 / 25.2        36.9 / 27.7
Netlist below sign-off, QM outputs, FF setup / hold  17.5 / 14.2        18.3 / 15.7
Netlist and sign-off, other interfaces, largest      10.2               17.2
Hold miss at the top, QM inputs, SS / FF             119.5 / 79.0       126.4 / 91.5
Hold miss at the top, MAC inputs, SS / FF            not given / 14.2   11.7 / 20.4
===================================================  =================  =================

4 Not checked
=============

The ``shift`` models and SDC and the TT corner were not read back. No chip was placed or routed with the abstract,
no test pattern tool read the scan DEF, and the GDS was not merged with macro layouts, since the kit has none. The
causes of the model gaps at the outputs and of the netlist gaps at the ring and MAC inputs were not measured on
R10.
