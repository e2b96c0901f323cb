.. ----------------------------------------------------------------------------
.. views_readback_r07.rst
.. Hand-off views of R07 rewritten and read back
.. ----------------------------------------------------------------------------

===============================
Hand-off Views Read Back on R07
===============================

1 Setup
=======

The hand-off views were written again from the signed-off final layout of run R07, with the views scripts of
commit fbae231, and read back once as the chip would read them. The final layout was taken as built by R07, and
``make`` found every stage up to date, so no stage of the flow ran. The commands were these.

::

    make views views-readback NUM_CORES=4
    make check-lef-keepout-fails

The sign-off figures are those of the R07 sign-off run, from its timing facts of the ``func`` mode at SS and FF.

2 Views
=======

2.1 Changes
-----------

Four faults of the earlier views were found, and the table gives each with the view that replaced it.

==============  ============================================  ==================================================
View            Before                                        After
==============  ============================================  ==================================================
SDC             copies of the project's constraints, which    written with ``write_sdc`` from the final layout at
                source the sign-off command's procedure       SS, TT and FF, 405 lines, each of the 232 port
                file and read ``::clock_tree_built``          delays with its reference register; nothing sourced
Abstract LEF    M1 to M9 obstructed over the whole die,       the keep-out cut out of M1 to M4 and the four
                keep-out included                             implant layers; M5 to M9 unchanged
GDS             said to hold the macros                       the 20 macro instances are empty cells, listed in
                                                              ``wfq_sched.gds_cells.txt``
Scan chains     none                                          ``wfq_sched.scandef``, 12 chains, 13,313 flops
==============  ============================================  ==================================================

The reference registers of the SDC are ``u_row.back_compact_b[651]$_DFFE_PP_`` for ``clk`` and
``u_ring.read_data[9]$_DFFE_PP_`` for ``ring_clk``, chosen at the three corners at once. On the views' parasitics
the mean register arrival of ``clk`` is 246.0 ps at SS, 183.7 ps at TT and 148.4 ps at FF. The Liberty models, now
written from the resolved SDC, came out byte for byte as before. A slow model written from the SDC without its
derates had the same clock-to-output and clock insertion tables but other setup and hold constraints, so the
constraints carry the block's derates and the delays do not.

2.2 Checks
----------

The check of the abstract refused the abstract as written and passed the opened one.

::

    FAIL keep-out open        4 obstructions on M1-M4 over the keep-out (175.065, 127.440) to (207.738, 160.920) um: M1 0 0 207.738 160.92, ...
    PASS obstructions         M1-M7 obstruct the block outside the keep-out
    check-lef-keepout-fails: the check refused the closed keep-out, as it must

    lef_keepout: opened 175.014 127.512 207.738 160.920 um on LVTN LVTP SLVTN SLVTP M1 M2 M3 M4
    PASS keep-out open        0 obstructions on M1-M4 over the keep-out (175.065, 127.440) to (207.738, 160.920) um
    PASS obstructions         M1-M7 obstruct the block outside the keep-out

The two tests that the SDC rule runs on each written file were run once by hand on the project's own constraints,
which they must refuse, and each did.

::

    views: constraints/wfq_sched.func.sdc has no port budget with a reference register
    views: constraints/wfq_sched.func.sdc does not stand alone

The scan DEF generator was also run once on the broken netlist of ``make check-scan-fails``, and stopped with
``check_scan: chain 2: reaches scan_in[5] instead of scan_in[2]``.

3 Read-back
===========

3.1 Method
----------

Each corner was read in two fresh sessions of the layout tool. In the first, the abstract and the corner's ``func``
model were read with a top that registers each of the 92 QM, MAC and ring port bits with a ``DFFHQNx1_ASAP7_75t_L``
on its clock, and the views' SDC was applied to the top command by command. The 232 port budgets, whose reference
register lies inside the model, and the 4 derates on the macro cells were left out, and the other 138 commands
applied. Each input gave the model's setup and hold constraint, and each output its clock-to-output delay, which were
turned into the slack that the block's budget leaves (budget counted from the sign-off reference register's
arrival, derated late or early as sign-off derates it). In the second session, the views' netlist, SPEF and SDC were
read at block level, and ``read_sdc`` took the SDC in full. The worst slack from each input and to each output was
reported.

::

    READBACK slow model sdc applied 138 budgets_left 232 macro_derates_left 4
    READBACK slow model port qm_hs_length[12] input setup 220.787 510.410
    READBACK slow netlist sdc read
    READBACK slow netlist port qm_hs_length[12] input setup 0.000 16.636
    PASS pins slow: 121 in the abstract, 121 in the model

3.2 Results
-----------

The table gives the worst slack of each interface by the model, by the netlist views and by sign-off, in ps.

======  ============  =====  ======  =======  ========  ===============  ==================
Corner  Ports         Check  Model   Netlist  Sign-off  Model - netlist  Netlist - sign-off
======  ============  =====  ======  =======  ========  ===============  ==================
SS      QM inputs     setup  24.6    16.6     18.7      +7.9             -2.1
SS      QM inputs     hold   43.9    39.4     34.7      +4.4             +4.7
SS      QM outputs    setup  235.4   215.7    243.8     +19.7            -28.0
SS      QM outputs    hold   93.4    119.7    150.7     -26.3            -31.0
SS      MAC inputs    setup  113.0   132.2    129.1     -19.2            +3.0
SS      MAC inputs    hold   80.7    77.8     85.6      +2.9             -7.7
SS      ring inputs   setup  2152.6  2154.3   2167.8    -1.7             -13.5
SS      ring inputs   hold   36.5    30.0     29.3      +6.5             +0.7
SS      ring outputs  setup  2482.6  2455.9   2463.4    +26.6            -7.5
SS      ring outputs  hold   69.7    95.7     99.9      -26.1            -4.2
FF      QM inputs     setup  235.7   238.0    234.8     -2.4             +3.2
FF      QM inputs     hold   22.2    13.1     9.4       +9.1             +3.7
FF      QM outputs    setup  377.5   361.4    373.9     +16.2            -12.5
FF      QM outputs    hold   40.1    62.2     81.4      -22.1            -19.2
FF      MAC inputs    setup  253.4   260.9    250.5     -7.5             +10.4
FF      MAC inputs    hold   63.2    54.2     60.9      +9.0             -6.7
FF      ring inputs   setup  2361.9  2363.8   2370.5    -2.0             -6.7
FF      ring inputs   hold   13.8    9.6      8.9       +4.2             +0.7
FF      ring outputs  setup  2541.6  2528.7   2531.9    +13.0            -3.3
FF      ring outputs  hold   31.6    46.2     48.8      -14.7            -2.6
======  ============  =====  ======  =======  ========  ===============  ==================

Every figure is positive. Sign-off lists a port only where it starts or ends the worst path to an endpoint, which
28 of the 53 QM inputs do for setup and 49 for hold; the other interfaces are complete.

3.3 Gaps
--------

The model reads each output up to 26.6 ps better for setup and up to 26.3 ps worse for hold than the netlist. The
top loads each output with one flop input, while the block's budgets load it with 4 fF. With the net of
``qm_gnt_flow[7]`` loaded to 4 fF at the top, its early clock-to-output delay at SS rose from 369.0 to 388.8 ps, so
the load accounts for about 20 ps of the 26 ps. The rest is of the order of the 10.3 ps of clock reconvergence credit
that the netlist gives this path between the output register and the reference register, which the model, seen
from its clock pin, cannot give. At the inputs, model and netlist agree within 9.1 ps, except MAC setup at SS, where
the model is 19.2 ps worse; that difference was not traced.

The netlist views agree with sign-off within 13.5 ps, except at the QM outputs, which they read 28.0 and 31.0 ps
lower at SS, for setup and hold, and 12.5 and 19.2 ps lower at FF. With the sign-off run's own parasitics and its SS
reference register in place of the views', the layout tool still gave 216.4 ps for setup and 123.5 ps for hold at
these outputs. With the project's own constraints, which source the procedure file, it gave 215.3 and 122.2 ps. The
difference therefore lies neither in the resolved SDC nor in the extraction, but between the layout tool's timer and
the sign-off command's at these paths. It was not pursued, because the views give the lower figures.

With the top's registers on the bare clock net, hold into the block's QM inputs failed at the top by up to 127.1 ps
at SS and 84.4 ps at FF, and into the MAC inputs by 5.7 ps at FF. These registers see the clock edge before the
block's registers by the block's insertion delay, which the chip's tree must match at the neighbours' registers.

4 Not checked
=============

The ``shift`` models and SDC and the TT corner were not read back. The abstract was read, but no chip was placed or
routed with it, so the open keep-out rests on the script's check of the obstructions. No test pattern tool read the
scan DEF. The GDS was not merged with macro layouts, since the kit has none.
