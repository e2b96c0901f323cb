.. ----------------------------------------------------------------------------
.. r07_c0_c1_hold.rst
.. Hold delay kept off the C0 and C1 nets
.. ----------------------------------------------------------------------------

==========================================
R07 Hold delay kept off the C0 and C1 nets
==========================================

1 Setup
=======

The specification keeps hold delay off the C0 and C1 endpoint nets, so that
the decision loop through the store and the context carries no delay cell.
The signed-off layout of run R06 still had three hold cells there: two on
context address bits and one on a store read enable. A query of the saved
databases showed that all three came from the timing repair after global
routing. The clock-tree database had none of them.

The RTL of commit 9bb329b was laid out again on the frozen outline with
``make final route NUM_CORES=8``. Only the global-route and routed stages
changed; the stages before them gave the same databases as in R06.

2 Change
========

``flow/grt_pre.tcl`` marks the 95 nets that drive the store's ``raddr_in``
and ``ren_in`` pins and the context's ``addr_in`` and ``ce_in`` pins as
don't-touch before the global-route repair (commit 1839658). The flag is
kept in the database, so the routed repair leaves these nets alone too.
Hold at those pins is then mended on the branches ahead of the
multiplexers.

The first layout with the change had no hold cell on these nets, and
sign-off read setup at SS as +0.45 ps, but its routing check failed:

::

    FAIL  routing      5 of 7 items passed
          fail rules/Lef58SpacingEndOfLine/M4: 1 ... _013892_ and inst:u_row.u_store.g_macro[3].u_sram.u_macro
          fail rules/Metal_Spacing/M4: 2 ... VSS and _013892_ at 178.122 51.300 um, ...

The three markers sat at read-data pin 58 of store macro 3 and stayed
through every round of the routed stage, which reroutes only the nets that
carry a marker. A trial on the routed database that also rerouted the 19
nets with pins within 1.5 um of the markers cleared them. The routed stage
now does this in any round that follows one that left as many markers as
before (commit 3502ed2). The round 3 of this run rerouted 20 nets, and the
router ended with 0 markers.

3 Result
========

The layout was built from a clean checkout of commit 3502ed2 with ``make
signoff NUM_CORES=8`` (45 minutes), which gave the same final DEF as the
trial, byte for byte. The table gives its sign-off figures against R06.

=================================  ====================  ====================
Figure                             R06                   R07
=================================  ====================  ====================
Hold cells on C0 and C1 nets       3                     0
Hold cells at other macro inputs   744                   729
Setup at global route (SS)         -43.1 ps              -47.1 ps
Routed report, setup               -5.8 ps               -6.6 ps
Setup WNS, SS / TT / FF            +0.25 / +158.6 /      +0.65 / +158.0 /
                                   +230.7 ps             +229.9 ps
Hold worst slack, FF / SS          +7.0 / +19.8 ps       +7.0 / +19.3 ps
Shift mode setup, SS               +658.4 ps             +658.6 ps
Clock latency (SS), skew           255 ps, 44.6 ps       255 ps, 45.3 ps
Port register skew                 11.9 ps               13.6 ps
Largest clock slew (TT)            33.4 ps               34.2 ps
Placed cells, after routing        109,880               110,040
Cell area                          15,357 um2            15,362 um2
Router markers, DRC violations     0, 0                  0, 0
Power at TT                        158.8 mW              158.8 mW
Static IR drop, VDD / VSS          2.87% / 2.35%         2.87% / 2.35%
=================================  ====================  ====================

The hold cells at the other macro inputs sit on the store's write data
(652), the context's write data (72), and write addresses and enables (5).
Of the clock ECO's trial, 14 leaf nets got a later clock, and the routed
report went from -8.1 ps to -6.5 ps.

4 Sign-off
==========

The verdict lines of the clean run read as below.

::

    PASS  slack        42 of 42 items passed, 724 s
          setup/func/SS: 0.000647 ns (at least 0), u_tag.write_index[1]$_SDFFE_PP0P_/QN
                         to u_row.front_pointer_a[4]$_DFFE_PP_/D
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS Vt mix                 29448 SLVT of 110040 logic cells, 26.8% (limit 28%)
    PASS floorplan check
    check_scan: 12 chains, all pass
    FOURSTATE PASS
    PASS eligible latency: 12 cycles, the limit is 12

The figures were then recorded in runs/signoff.csv by a second sign-off run
on the same build (``signoff run signoff/wfq_sched.toml -j 6 --record``).

5 Unchecked
===========

``make check-hold-cells`` now holds the routed layout to no hold cell on
these pins. It passes on R07 (0 of 5,368 hold cells) and fails on the R06
layout, with the three cells of section 1. The count by other macro pins
comes from a query of the final database that is not part of the flow.
Setup at SS is met by 0.65 ps, so the margin is, in effect, zero.
