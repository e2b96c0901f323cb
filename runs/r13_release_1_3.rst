.. ----------------------------------------------------------------------------
.. r13_release_1_3.rst
.. Release 1.3 layout, age and head-status mends
.. ----------------------------------------------------------------------------

==================================================
R13 Release 1.3 layout, age and head-status mends
==================================================

1 Faults of release 1.2
=======================

Two faults of the RTL of release 1.2 (commit 8a9717e) broke the scheduling rules, and a third was found while
mending them. Each now has its mend in the RTL (commits afa5df4 and 8a80b97) and, for the first two, a bench case
that fails on the RTL of release 1.2 and passes on the mended RTL (commit a8252b9).

1.1 Age behind the V it is used with
------------------------------------

``wfq_flow_ctx`` registered an enqueue's age in C2 from the group's stored age and missed ticks, while
``wfq_vtime`` counted the crossings of multiples of 2^16 from the V register a cycle after each update and paid
them out one pulse per cycle. The age read in C2 lacked the crossings of the update at the end of that C2 and up to
two more still unpaid from the update before, but the start tag took the updated V in the next C0. After a jump of V
to S_floor an idle flow could read age 2 after four crossings, and max(V, F_last) then aliased. The restart of an
empty status was built from the same late pulses.

The crossings of each update are now counted in the C0 after it, from V against its value before the update, and
added at once, saturating, to every age group's missed count, every in-flight record's count and the pending
empty-status count. An enqueue adds that C0's crossings to the age it read in C2, so the age always agrees with the
V that its start tag takes (specification section 3.5).

The case ``age_at_jump`` of the tag_wrap run sets up the failing case: flow B (R = 16) idle with last finish tag 1
and age 2, V at 131,161, and flow A (R = 4,095, 16,383 bytes) the only stored flow. B's context read falls in the C2
whose V update jumps to 262,194. On the RTL of release 1.2, in each of the three transfer phases:

::

    ERROR cycle 104382: granted flow 10 (S 262194 F 300817), model expects flow 6 (S 262194 F 262195), V 262194 T 262194
    ERROR cycle 104423: flow 6 not granted ahead of the second frame of flow 10 (enqueue in C2)
    ERROR cycle 104551: VTIME after flow 6 and the second frame of flow 10 (enqueue in C2) reads 0x24b8881, model 0x2002bde

1.2 Head-status writes one per slot
-----------------------------------

``wfq_tag`` writes the low half of each head status in C2, one per slot, in record order. A new-flow enqueue waited
while its flow's empty status was not yet written, and the row unit planned a reinsertion only once its head length
was written (``hs_ins_written``). Two statuses answered in one slot, which a QM answering in 1 to 8 cycles gives
often, left a backlog that later statuses queued behind, so reinsertions and enqueues waited whole slots beyond the
latency table.

Nothing waits for these writes now. A reinsertion is handed to the row unit as soon as it is in its insertion
register, and a grant of a flow whose head-length write is still queued takes L from the record of that status. A
new-flow enqueue makes its context read at once and takes F_last from the answered empty record, then from the
pending empty-status register, then from the context. The enqueue's low-half write, and a newer status of the same
flow, supersede a queued low-half write, which then leaves the macro alone. STATUS's flow count falls when the empty
status is answered.

The case ``answered_in_one_slot`` of the latency run answers three statuses within one slot, the middle one empty,
and then an empty status with a new-flow enqueue of its flow behind two statuses still to be written. On the RTL of
release 1.2:

::

    ERROR cycle 1182: head status in C2: eligible latency 9 cycles, derived 6
    ERROR cycle 2367: granted flow 710 (S 482361 F 482489), model expects flow 712 (S 482370 F 482430), V 482514 T 482514
    ERROR cycle 2435: flow 712 not granted between the reinsertions of flows 711 and 710

The reference model was brought to the specification where these cases needed it: an enqueue takes V and its age
in the C0 after its context read, a reinsertion takes V in the cycle after its transfer, and the in-flight floor uses
the records as they stood in the decision's C0.

1.3 Forwarded last finish tag without an age
--------------------------------------------

With the enqueue no longer waiting, F_last is forwarded from a record for as long as the status waits for its
writes, and the forwarded case took max(V, F_last) with no age. A lone flow of R = 4,095 and 16,383-byte frames
moves V by about 131,000 units a grant, so a few grants in that wait could alias the forwarded tag just as the
stored one. The forwarded tag now takes the age counted by its record or by the pending register since the answer.
No bench case reaches this wait with V moving that far, so it rests on the argument of specification section 3.5.

1.4 Review of the changed plan
------------------------------

The changed specification, interface and memory map were reviewed against the requirements by a reviewer who had
no part in them, with no access to the RTL. No serious fault was shown. Eight minor findings, seven of them about
wording or outcomes that the documents did not state, are design review findings C30 to C37, each closed in the
documents.

2 Constraints and CI
====================

Both SDC files derated only the macros' cell delays, so the library's 50 ps setup and hold checks of both macros
stood underated, where the timing plan (specification section 10) counts 55 ps each. ``set_timing_derate
-cell_check`` with 1.10 late and 1.10 early now gives 55 ps for both checks. Read on the global-route database of
this run at SS:

::

    u_flow_ctx.g_bank[0].u_low.u_macro/addr_in[6]
      55.00  282.80   library hold time
     -55.00 1027.57   library setup time

The routed stage of CI had an allowance of 9 ps of setup. It now has none: a routed miss must stand in
``signoff/pending`` as ``routed-setup-slack`` or ``routed-hold-slack``.

3 Layout
========

The layout is that of release 1.2 (run R11) in every script and setting, on the mended RTL and the derated SDC. A
first layout of the RTL of commit afa5df4, before the forwarded age of section 1.3, placed at −42.6 ps and left 53
edges over at global routing. The RTL of commit 8a80b97 then gave the layout of this run, with the stage figures
below, each read at the end of its stage.

::

    synthesis            86,340 cells (86,320 as sign-off counts them), 14,102 registers
    placement            setup WNS -39.8 ps, TNS -4159.1 ps (slow corner, placement parasitics), 104,431 cells
    global routing       worst slack max -28.99, min 5.30 ps; 35 gcell edges exceed the adjusted capacity by 35 tracks
    detailed routing     0 markers at the end
    routed report        setup WNS 0.4 ps, hold worst slack 7.2 ps (slow and fast corners, extracted)

Synthesis gives 86,340 cells against 89,062 for release 1.2 (89,042 as sign-off counts them). The RTL of release
1.2 with the derated SDC synthesizes to 87,571, so about half of the difference follows the SDC and half the RTL.
The count stays open against the 85,000 of release 1.2.

The C1 stage into the context address read −26.4 ps at placement, against +34.1 ps in the first layout, and +9.7 ps
in the routed report. The path that sets the margin at global routing runs from the row unit's queue through the
target search into the plan's masks (``u_row.front_mask_a[15]``, −32.3 ps), launched 74 ps after its capture clock.

The routed layout holds 6,630 hold cells against 4,874 in R11, while the macros' hold checks rose from 50 to 55 ps.
None of them drives a C0 or C1 net (``make check-hold-cells``). Which paths took the added cells was not traced.

The overflow has moved with the placement. 18 of the 34 edges lie on
two adjacent gcell columns at x = 82.7 to 83.8 um in the summary array, from y = 124 to 141 um, and 6 beside the row
unit's channel centre line at x = 159 um. 19 of the 34 lie on gcell columns of core M5 strap pairs.
``runs/r13_congestion.png`` shows them. No change aimed at the overflow was made in this release.

4 Sign-off
==========

``make signoff NUM_CORES=8`` on the layout above, in the development checkout while the testbench was being
extended, passed every check but ``mutants`` and ``record``. Two mutants drawn from the new logic survived (25 of 30
caught, 83.3%, as in a separate mutation run on commit 68d2661), and the recorded figures were those of R11. The cases of commit 1c5111f catch the two mutants of the age and
forwarding logic (specification section 11.3), and ``runs/signoff.csv`` took the figures of this layout.

::

    PASS  slack        42 of 42 items passed, 915 s
    PASS  ir           2 of 2 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 2557 s
    FAIL  mutants      1 of 2 items passed, 2975 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  record       21 of 23 items passed, 0 s
            fail synth_cells: 86320, recorded as 89042 (within 1.78e+03)
            fail wire_length_um: 1.0049e+06, recorded as 1.0534e+06 (within 2.11e+04)

A clean ``make signoff NUM_CORES=8`` of commit 1c5111f in a fresh clone then rebuilt the layout, whose final DEF,
netlist, SPEF and hand-off views came out identical byte for byte to those of the build above, and gave SIGNOFF PASS
with every one of the project's own checks passed:

::

    PASS  mutants      2 of 2 items passed, 2928 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion wait: at most 26 grants in 12 runs, limit 492
    PASS eligible latency: 12 cycles, the limit is 12

Coverage is 98.9% of lines and 98.4% of branches, and the mutation check catches 27 of 30 (90%) and 17 of 20 in
control logic (85%). ``signoff run signoff/wfq_sched.toml --release -j 6`` on the same build gave SIGNOFF PASS as
well:

::

    PASS  mutants      2 of 2 items passed, 3087 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is signed off on commit 1c5111f. ``bash .ci/run`` in a fresh clone of commit 8bdcbed with an empty
``HOME`` ended with ``ci: 25 passed, 0 failed`` in 19 minutes, the routed check reading +0.4 ps of setup against its
limit of zero.

5 Figures before and after
==========================

The table sets the sign-off figures of this layout against those of R11.

=============================  ==================  ==================
Figure                         R11 (release 1.2)   R13 (release 1.3)
=============================  ==================  ==================
Synthesized cells              89,042              86,320
Placed setup at SS             −41.2 ps            −39.8 ps
Global-route worst slack       −48.5 ps            −29.0 ps
Global-route overflow          23 edges            34 edges, 35 tracks
Routed report, setup           +1.2 ps             +0.4 ps
Setup at SS                    +6.69 ps            +4.69 ps
Hold at SS, FF                 +13.0, +4.9 ps      +18.2, +7.1 ps
Hold cells                     4,874               6,630
Placed instances               108,456             109,431
SLVT share                     27.0%               26.8%
Clock skew, port skew, slew    60.0, 21.1, 36.3    52.8, 13.2, 30.5 ps
Static IR drop, VDD and VSS    2.84%, 2.15%        2.85%, 2.15%
Power at TT                    153.7 mW            154.6 mW
Wire length                    1,053,450 um        1,004,901 um
=============================  ==================  ==================

At sign-off the setup margin at SS is set inside the row unit, from the first row image into the summary's owed
second-least start tags:

::

    setup/func/SS pass 0.004687 ns (at least 0), u_row.image1[427]$_DFFE_PP_/QN to u_row.u_summary.owed_port1_second[0]$_DFFE_PP_/D
    hold/func/SS  pass 0.01821 ns (at least 0), u_row.image1[374]$_DFFE_PP_/QN to u_row.back_compact_b[482]$_DFFE_PP_/SI

6 Findings and unchecked items
==============================

- Sign-off's ``rtl`` check rests 82 of 44,423 compare points on 20,000 random cycles, against 3 in R11. They are
  bits of the row unit's counts (``u_row.back_count_a[1]`` and the like). The check passes, and ``equiv`` proves the
  final netlist equal to the synthesized one, but those points of the RTL comparison are not proved.
- The forwarded age of section 1.3 has no bench case that reaches a long write wait with V moving far.
- The mutant of the reinsertion's compare against the head of entry 44 survives with no reason (specification
  section 11.3).
- The paths of the new forwarding logic start at the context read data, a stage that the routed report reads at
  +24.8 ps. They were not listed one by one.
