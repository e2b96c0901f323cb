.. ----------------------------------------------------------------------------
.. r10_release_1_1.rst
.. Release 1.1 layout with the row unit's new policy
.. ----------------------------------------------------------------------------

==========================================================
R10 Release 1.1 layout with the row unit's new policy
==========================================================

1 Setup
=======

Run R10 lays out the row unit's policy of release 1.1 (specification section 4.4.1) on the frozen outline: split
first below 40 sublists, the order check against the operation still landing, the merge of the first sparse pair
clear of the landing rows, a second reinsertion register, sixteen grant records, an insertion queue of six, the
first free row in two registered steps and the decision hold after four slots lost to merges. The floorplan, grid,
clock-tree and repair scripts are those of R09. One trial layout came first, and the release build was made from a
clean checkout.

2 Trial
=======

The trial laid out commit 13a1aca with ``make final NUM_CORES=6`` and was judged by ``signoff run
signoff/wfq_sched.toml --only slack,electrical``. Its figures by stage are listed below.

=====================================  ===================  ==========================================
Stage                                  Worst setup at SS    Notes
=====================================  ===================  ==========================================
Synthesis estimate                     −43 ps               95,024 cells, 14,090 registers
Placement, placement parasitics        −76.4 ps             TNS −22.6 ns, 118,760 cells, 69.8% full
After the clock tree and its repair    −45.6 ps             117,207 instances
Global route, after the SLVT cap       −54.0 ps             120,271 instances, 100 gcell edges over
Flow's routed report                   +0.7 ps              0 router markers
Sign-off ``slack``                     +10.56 ps            hold +3.24 ps, both modes and corners
=====================================  ===================  ==========================================

Against R09 at placement, the endpoints that lost most were the summary entries' landing registers (second-least
start tag −24.0 to −79.1 ps, least start tag −7.2 to −66.3 ps), the second image of the row unit (−21.1 to −76.5
ps), the insertion queue (−23.5 to −36.2 ps, through the order check and the pop count) and virtual time's
threshold copies (−38.8 to −50.4 ps). The image paths end in chains of small buffers on the selects that fan out to
the 768 image bits, which the repairs after the clock tree and global routing rebuilt. The queue's next places were
formed for every pop count from flops in commit 13a1aca, which took the pop count out of the middle of the chain.

The sign-off bench of the next commit then failed two runs in the simulator that starts registers at random values:

::

    fail run/test=resets: %Error: wfq_tag.sv:1032: Assertion failed in wfq_tb.dut.u_tag
    fail run/test=random,seed=7: BENCH FAIL, after: ERROR cycle 21282: flow 302 granted 6 times for 5 frames

The queue's places for two pops read the valid bit of a place past the sixth. The four-state simulator gave it as
unknown, which kept the push out, while the sign-off bench read it as set, so one enqueue went into two places and
its flow was granted twice. The place past the last one is now free only behind a full queue (commit dcd8b34).
The release build of commit dcd8b34 gave the same final DEF as the trial, byte for byte, so synthesis had built the
read past the end as not set, and the trial's sign-off figures are those of the release layout.

3 Release build
===============

The release build laid out commit dcd8b34 from a clean checkout with ``make final views NUM_CORES=8`` and recorded
``runs/signoff.csv`` with ``signoff run signoff/wfq_sched.toml --record``. A clean ``make signoff NUM_CORES=8`` of
commit 9c9cf2f, whose later commits change only check code, the text of four port declarations and documents, then
gave the same synthesized netlist, byte for byte, and the same layout. Its verdict and the project's own checks:

::

    SIGNOFF OPEN wfq_sched (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults
    PASS Vt mix                 32678 SLVT of 120313 logic cells, 27.2% (limit 28%)
    PASS floorplan check
    PASS hold cells on guarded pins: 0 of 4259 hold cells
    check_scan: 12 chains, all pass
    FOURSTATE PASS
    PASS eligible latency: 12 cycles, the limit is 12
    insertion wait: at most 23 grants in 12 runs, limit 492
    PASS memory map: 20 macros within the schedule, every scheduled use seen
    check-feed-points: the feed points lie on the final layout's straps

Each own check's broken-input run was refused, as it must be. ``signoff run --release`` was not run on this build,
because its bars admit no open item and the mutant check was open. Section 7 gives the sign-off of the release
commit.

The table gives the sign-off figures of R10 against those of R09.

=================================  ====================  ====================
Figure                             R09                   R10
=================================  ====================  ====================
Setup WNS, SS / TT / FF            +6.77 / +152.7 /      +10.56 / +154.1 /
                                   +233.9 ps             +225.6 ps
Hold worst slack, FF / SS          +5.4 / +18.4 ps       +3.2 / +8.4 ps
Shift mode setup, SS               +676.9 ps             +662.7 ps
Clock latency (SS), skew           249 ps, 33.2 ps       245 ps, 40.8 ps
Port register skew                 17.6 ps               10.1 ps
Largest clock slew                 31.8 ps               36.7 ps
Synthesized cells                  87,050                95,004
Placed cells, after routing        111,336               120,313
Cell area                          15,499 um2            16,683 um2
Global-route overflow (edges)      12                    100
Router markers, DRC violations     0, 0                  0, 0
IR drop, VDD / VSS                 2.88% / 2.25%         2.87% / 2.19%
Power at TT                        158.5 mW              161.6 mW
Coverage, lines / branches         99.4% / 98.9%         99.1% / 98.6%
Mutants, all / control             90% / 85%             87% / 65%
=================================  ====================  ====================

The record run gave:

::

    PASS  slack        42 of 42 items passed, 667 s
    PASS  ir           2 of 2 items passed, 1589 s
           drop/VDD 2.8666 % (at most 3), 20.1 mV at u_row.u_store.g_macro[11].u_sram.u_macro
    FAIL  mutants      1 of 2 items passed, 2290 s
           fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
    SIGNOFF FAIL wfq_sched (not signed off): 26 passed; failed: mutants

4 Paths that set the margin
===========================

The table names the worst path of each stage at SS. The placed figures come from ``flow/report_placed.tcl`` on
the trial's placement, which the release build repeats, and the signed-off one from the sign-off slack report.

=============================  ==============  =====================================================
Stage                          Placed slack    Worst endpoint at placement
=============================  ==============  =====================================================
C0, store read address         −7.2 ps         ``u_row.u_store.g_macro[4]`` read address
C1, context address            −11.0 ps        ``u_flow_ctx.g_bank[0].u_low`` address
Store write                    −10.9 ps        ``u_row.u_store.g_macro[7]`` write address
Context write                  +8.4 ps         ``u_flow_ctx.g_bank[3].u_low`` write data
From store read data           −23.6 ps        ``u_flow_ctx.g_bank[0].u_low`` enable
From context read data         −64.3 ps        ``u_tag.enq_tag_product[14]``, the enqueue product
Whole design                   −76.4 ps        summary landing registers and the second image
=============================  ==============  =====================================================

The repairs after the clock tree and global routing took the design to +10.56 ps at sign-off, where three stages
share the margin, as the sign-off setup report at SS gives them:

::

    u_row.image1[360]              -> u_row.u_summary.owed_port1_second[8]   0.0106 slack (MET)
    u_row.u_store.g_macro[1]       -> u_row.win_start[2]                     0.0106 slack (MET)
    u_flow_ctx.g_bank[2].u_low     -> u_vtime.threshold_copies[93]           0.0120 slack (MET)

These are the landing of the first image into the summary's owed second-least start tags (C2), the row read data
into the winner's start tag (C1) and the flow-context read into virtual time's threshold (C2). The head-status port
path into the tag unit's product and the insertion plan, which set the margin of R09, are not among them.

5 Findings and unchecked items
==============================

Global routing ended 100 gcell edges over capacity, 12 in R09, almost all horizontal and of one track. They lie
over the summary array in the north-west and above the inner west store column (``make congestion-map``), where
the order check's compare bits of the landing rows, the merge finder's mask and the wider queue add wires across the
entries. Detailed routing ends with no marker and the layout passes DRC, so the overflow stands in
``signoff/pending``. The edges exceed the capacity left after the layer reserves of the floorplan (25% on M2 to M4,
10% on M5 to M7), and the router reports that every one of them still has free tracks:

::

    [INFO GRT-9010] 100 gcell edges exceed the adjusted capacity by 101 tracks; all have free tracks.

The first route improves in every extra round and stops in round 26 of 30. On the tree database of the clean build
of commit cdb02ee, the stage was repeated with ``GLOBAL_ROUTE_ARGS`` allowing 100 rounds: it stopped in round 26
again with the same 100 edges, and 92 after the repair, so more rounds do not clear it.

Sign-off's ``rtl`` check proves all but 11 of 44,387 compare points, which rest on 20,000 random cycles. They are
bits 1 and 2 of counts of 16 inputs: ``back_count_a``, ``back_count_b`` and ``front_count_a`` (the counts of a
row's valid mask), ``back_position_b``, ``back_position_x`` and ``back_position_y`` (the counts of 16 finish-tag
compares) and the count of one summary entry. The RTL writes each count as a chain of 16 five-bit additions, and
synthesis builds an adder tree over about 900 cells. The two share no internal points, and the register-by-register
compare stops at its conflict budget before the middle carry bits are decided. The same points were left in R09.
The counters were not rebuilt, because a carry-free count from the compaction's valid bits would lengthen the paths
that end in these registers, which this layout meets with little margin. The project's equivalence check proves the
final netlist equal to the RTL (``make equiv``, and sign-off ``equiv``).

Sign-off's mutants check catches 65% of the 20 control mutants, against at least 70%. Five of the seven survivors
sit in the new order check and in the banded compares of the target search with tags near a band boundary, and the
testbench lacks a case for the order check of a second insertion into another row (specification section 11.1).

6 Mutants after the release build
=================================

Four directed cases were added to the fill and tag_wrap runs for the surviving control mutants (specification
section 11.1). On the RTL of the release, ``signoff run signoff/wfq_sched.toml --only
lock,design,bench,coverage,mutants`` in a fresh clone with them gave:

::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 324 s
    control_mutants_percent 80.0, mutants_percent 86.7

Mutants 90, 95 and 109 are now caught. 98, 104, 106 and 108 survive: the first two need tags three bands ahead of
V or a reinsertion behind a 2^16 boundary with the landing insertion 2^18 after it, and the last two a delete that
meets a second-image landing and a write of entry 47, which section 11.3 of the specification argues cannot occur.
The layout, the netlist and every other check are those of the clean ``make signoff`` above. The whole sign-off
with the new cases is given in section 7.

7 Clean sign-off of the release commit
======================================

A clean ``make signoff NUM_CORES=8`` of commit cdb02ee in a fresh clone, which holds the directed cases of section
6, rebuilt the synthesized netlist (95,004 cells) and the layout of R10 and ran every check. It took 77 minutes. The
verdict and the mutant check:

::

    PASS  mutants      2 of 2 items passed, 3154 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals that of the release build in section 3, except the mutants (87% of all, 80% of
control). The gate-level runs of the synthesized and final netlists passed with the new cases (sign-off
``gatesim``, 24 of 24 items). The project's own checks passed, and each broken-input run was refused.

``signoff run signoff/wfq_sched.toml --release -j 6`` on the same build then took 43 minutes and gave:

::

    PASS  mutants      2 of 2 items passed, 2552 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The eight surviving mutants of this commit, as the mutant check names them, are listed below.

=======  =========  ======================================================================================
Mutant   Draw       Change
=======  =========  ======================================================================================
0        all        ``wfq_summary`` line 419, ``pair_clear``: the compare with ``landing_index_a`` stuck at 1
1        all        ``wfq_row`` line 1484, ``decision_in_a``: the merge term stuck at 1
4        all        ``wfq_tag`` line 400, ``record_release``: the head compare stuck at 1
16       all        ``wfq_summary`` line 746, count of entry 47: bit 1 of the port-2 count inverted
98       control    ``wfq_pkg`` line 61, ``x_le_hs``: the band-7 term stuck at 1
104      control    ``wfq_pkg`` line 61, ``y_le_hs``: the band-7 term stuck at 0
106      control    ``wfq_summary`` line 672, delete select of entry 18: the port-2 term stuck at 1
108      control    ``wfq_summary`` line 716, valid bit of entry 47: the shift term stuck at 0
=======  =========  ======================================================================================

Directed cases for three of them were then added to the testbench (specification section 11.3): the fill run's
cases for mutants 98 and 0 in commit 608ecf8, and the tag_wrap run's case for mutant 104 in commit 2d674cd. A clean
``make signoff NUM_CORES=8`` of each commit in a fresh clone rebuilt the same netlist and layout and passed, with
every own check and its broken-input run. The release commit is 2d674cd.

=========  ============  ==============  =================  ===============================================
Commit     Mutants, all  Mutants, ctrl   Whole run          Verdict
=========  ============  ==============  =================  ===============================================
cdb02ee    87% (26/30)   80% (16/20)     77 min, 43 min     SIGNOFF PASS, ``--release`` SIGNOFF PASS
608ecf8    90% (27/30)   85% (17/20)     54 min             SIGNOFF PASS
2d674cd    90% (27/30)   90% (18/20)     52 min, 36 min     SIGNOFF PASS, ``--release`` SIGNOFF PASS
=========  ============  ==============  =================  ===============================================

The verdict of the ``--release`` run of 2d674cd:

::

    PASS  mutants      2 of 2 items passed, 2130 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors of 2d674cd are mutants 1, 4, 16, 106 and 108, each argued unreachable at the ports in section 11.3 of
the specification. Every other figure of the three runs equals that of the release build in section 3. Release
1.1 is therefore signed off on commit 2d674cd, with the layout and figures of R10. ``runs/signoff.csv`` stays as
recorded from the release build of dcd8b34, and the record check matched it in every run. The global-route overflow
of section 5 and the open items of the specification, section 12, remain.
