.. ----------------------------------------------------------------------------
.. r11_release_1_2.rst
.. Release 1.2 layout, area recovery on the frozen outline
.. ----------------------------------------------------------------------------

===========================================================
R11 Release 1.2 layout, area recovery on the frozen outline
===========================================================

1 Where the cells of R10 go
===========================

Release 1.1 (run R10) synthesizes to 95,024 cells, of which 14,090 are registers, and places 120,313 logic
instances after routing. The figures below were taken from the release build of R10 with
``scripts/cell_breakdown.py``, from a synthesis of the same RTL with the units kept apart (``make synth-units``)
and from the layout's stage logs. The worst hold path through each hold cell at both corners was read with
``scripts/hold_paths.tcl`` on the final database, and given to the breakdown with ``--hold-paths``:

::

    python3 scripts/cell_breakdown.py --netlist build/synth/wfq_sched.v \
      --units build/synth-units/wfq_sched.v --def 3_place.def --def 6_final.def --hold-paths hold_paths.txt

Cells of the flat netlist that carry no register name are given to the unit of the nearest register that they feed,
so that split is an estimate. The units kept apart give 93,411 cells, 1,613
fewer than the flat netlist.

The table gives the synthesized cells by unit and kind, with the units kept apart.

=================  ======  ===========  ======  =======  =========  ==============  ======
Unit               Flops   Clock gates  Logic   Buffers  Inverters  Of which on QN  Total
=================  ======  ===========  ======  =======  =========  ==============  ======
Summary array      4,629   192          24,120  254      6,668      4,371           35,863
Row unit           5,043   0            26,353  368      6,791      4,787           38,567
Tag unit           1,747   0            6,492   29       2,298      1,565           10,566
Flow context       2,130   32           1,849   4        275        66              4,298
Virtual time       184     0            1,896   33       481        182             2,594
Ring unit          251     0            497     1        289        235             1,038
Grant unit         99      0            220     0        116        87              435
Top                7       0            17      4        22         7               50
Total              14,090  224          61,444  693      16,940     11,300          93,411
=================  ======  ===========  ======  =======  =========  ==============  ======

Scan flops are swapped in by the layout and are counted here as flops. The row unit's total includes its 12
store macros, and the flow context its 8 context macros.

The plan of specification section 1.3 expected about 350 cells per summary entry and 16,000 for the row unit. At
48 entries the summary array takes 747 cells per entry (2.1 times the plan) and the row unit 38,567 (2.4 times).
The structures that make the difference are the following.

- Every register bit is a DFFHQNx1, the library's only flop with a scan twin, which gives QN alone. With the
  registers kept at the polarity of the RTL, 11,196 of the 95,024 cells are inverters on a QN output (91 per summary
  entry).
- 7,190 register bits have an enable. For 6,428 of them the cell ahead of D takes the register's own output back
  (AO32x1 3,999, AO332x1 1,399, OAI22x1 344 and others), so that cell is the enable's hold multiplexer, often merged
  with the data logic. The summary entries were already behind clock gates in the RTL. The row images, the queue,
  the tag unit's records and the virtual-time copies were not.
- Each summary entry has 96 register bits, and each bit has up to five sources (two landing ports, the delete, and
  the neighbours on either side). This load network takes 8,626 cells, or 180 per entry. A further 9,321 cells are
  shared by several fields of the entries (the start-tag compares, the target search and the shift selects).
- The row unit holds the 768-bit row four times at 880 bits (``image1``, ``image2``, ``back_compact_a`` and
  ``back_compact_b``), 3,520 flops with 9,242 cells of their own logic, and shares 18,344 cells between its other
  registers.

The three leads named before this run were checked as follows.

- The counts of 16 inputs are not a cause. One count alone synthesizes to 28 cells of logic at 900 ps, and the same
  count written as a balanced tree gives the same netlist. The design holds four of them, all in the row unit, so
  they take 112 to 212 cells. The 900 cells that run record R10 gives are those of ``count_le`` as a whole (555 cells
  of logic and 347 flops), where the sixteen banded finish compares cost most.
- The image paths' select nets carry repair buffers, but few of them. Nets that reach 64 or more ``image1`` and
  ``image2`` bits carry 999 of the 19,850 repair buffers at placement and 864 of 14,875 after routing.
- The order check's compare bits, the merge finder's mask and the wider queue account for the growth from R09, not
  for the gap to the plan. Synthesized with the units kept, the commit with the order check and the merge clear of
  the landing rows added 2,920 cells (1,994 in the summary array), and the commit with the sixteen grant records, the
  queue of six and the decision hold added 4,535 (3,589 in the tag unit). The summary array already took 33,970
  cells at R09.

The layout adds instances as listed below.

=====================================  =========  =============  ==============================================
Origin                                 Placement  After routing  Added by
=====================================  =========  =============  ==============================================
Synthesized cells and tie cells        88,599     69,297         synthesis, ties split per load at the floorplan
Rebuilt logic (``remap``)              6,974      31,044         timing repair, which rebuilt cones of logic
Repair buffers (``rebuffer``)          19,789     14,839         timing-driven placement and timing repair
Port and load buffers                  156        140            placement
Clock tree (``clkbuf``)                0          732            clock-tree synthesis and the macro branches
Hold cells (``hold``)                  0          4,259          hold repair after the tree and global routing
Total logic instances                  115,518    120,313
=====================================  =========  =============  ==============================================

The 19,789 repair buffers at placement come from the repair of timing-driven global placement, which keeps its
buffers. Set to throw them away (``GPL_KEEP_OVERFLOW`` = 0), the placement repair put 17,364 back and the design
placed at −108.4 ps instead of −76.4 ps, so these buffers are needed by the slack that placement meets, not by the
placer's settings.

Hold cells were inserted by three repairs: 3,148 after the clock tree, 1,152 after global routing and 8 after
detailed routing. Every repair ran in the functional mode at both corners. By the endpoint that they protect, 2,996
(70%) sit on the scan data inputs of flops, 1,156 on macro pins (920 of them on the store's write data) and 107 on
functional data inputs. Taking each hold cell's worst path and removing its delay, 1,336 cells are needed at FF
only, 234 at both corners and none at SS only. The groups are explained below.

- Scan data inputs: the chains are stitched by location, so a hop is a bare wire from one flop's QN to the next
  flop's SI. Where the next flop sits behind a clock gate and the previous one does not, or behind another gate, its
  clock arrives up to about 27 ps later at FF, against 31 ps of clock-to-output. The context's age groups (989 cells)
  and the summary entries (963 cells) are the largest groups.
- Macro data and address pins: every macro input has a 50 ps hold requirement at both corners, and each macro is
  clocked from its own buffer beside the nearest register leaf, about 47 ps after the launching registers. A store
  write-data path examined in full is over-repaired by about 60 ps at FF.
- Functional data inputs: short paths, mostly into ``back_compact_a`` and ``back_compact_b``, where the compaction
  selects take the row registers directly.

2 Recovery
==========

2.1 Enables as clock gates
--------------------------

The largest cause is the hold multiplexer of every enabled register and the inverter that takes its QN back to it.
Synthesis now turns register enables into clock gates of the cell ``ICGx1_ASAP7_75t_L`` (tools/README.rst,
section 3). It builds 1,052 gates for 6,992 bits and leaves 350 bits in small sets with their multiplexers. The RTL
is unchanged, and the testbench reads every signal as before. The netlist falls from 95,024 to 89,062 cells, and the
synthesis estimate, which missed 900 ps by 43 ps, meets it with 1 ps to spare, because the enable multiplexers
left the ends of the longest paths.

Three changes followed in the layout.

- The gates come from synthesis with their test enable tied low. ``flow/scan_swap.tcl`` moves each to ``scan_en``
  and removes the 1,052 tie cells, so that every register shifts in the ``shift`` mode.
- With most registers behind gates, the nearest leaf of the free tree lay up to 108 um from a store macro, and the
  macros' clocks arrived over 200 ps after the registers. The first trial after the tree missed setup by 81.8 ps
  and put in 8,854 hold buffers in its first hold repair. ``flow/cts_post.tcl`` now also takes leaves that feed
  clock gates, and gives a macro at least a BUFx6f. The first hold repair then put in 2,007 buffers.
- Scan hops between flops behind different gates carried 6,149 of the 7,513 hold cells of the first routed trial,
  against 29 on the 4,074 hops inside one gate's group. ``flow/scan_reorder.tcl`` now reorders the chains once the
  tree is built (section 2.3).

The equivalence job compares each gated register with its enable (``make equiv``, with the job in tools/), and
sign-off's ``rtl`` check proves the gated netlist on its own.

2.2 Attempts that were not kept
-------------------------------

The table lists the other changes that were tried, each judged at synthesis, placement or global routing. Figures
at global routing are taken at the end of that stage, after its repair and the SLVT cap.

=============================================  =====================================================  ==============
Change                                         Result                                                  Kept
=============================================  =====================================================  ==============
Repair buffers of timing-driven placement      Placement repair put back 17,364 buffers; placed at     no
thrown away (R10 netlist)                      −108.4 ps against −76.4 ps
Synthesis goal of least area, with gates       87,134 cells; placed at −91.0 ps, 104,181 instances     no
                                               against −41.2 ps and 103,373
Weak xp cells free in synthesis, with gates    90,359 cells, area 17,036 um2 against 18,855; the       no
                                               layout bars these cells
Counts of 16 written as adder trees            87,066 cells against 89,062 at seed 0, but 87,870       no
                                               against 87,493 at seed 1, so within the spread of
                                               the draw; sign-off ``rtl`` left 13 points on random
                                               cycles instead of 11
Smallest gated set of two bits, with the       87,611 cells against 87,066                             no
count trees
Chains stitched by clock gate, groups in       Hold cells at global route 1,180 against 5,565, but     no
order of their centres                         144 edges over and −66.8 ps against 11 and −41.7 ps;
                                               scan nets 152 mm against 95 mm
Chains by clock gate inside 20 um tiles        177 edges over, −70.8 ps, 109,901 instances             no
Chains by clock gate inside 10 um tiles        157 edges over, −44.3 ps, 110,289 instances             no
Chains by RTL clock gate inside 10 um tiles    36 edges over, −66.2 ps, 109,375 instances              no
Chains stitched after the main placement       47 edges over, −73.4 ps, 111,678 instances; by clock    no
                                               gate as well, −154.2 ps
=============================================  =====================================================  ==============

Stitching the chains by clock gate before placement cut the hold cells, but the scan nets then pulled the flops
of each gate together, and the placement lost more in wire, slack and repair cells than it saved. The reorder is
therefore done after the tree, where the placement stays as it is (section 2.3).

2.3 Scan order after the tree
-----------------------------

``flow/scan_reorder.tcl`` runs in the clock-tree hook, after the tree is built and the constraints are read again,
and before any hold repair. It traces each chain from its scan input through buffers and inverters, cuts it into
runs of 32 flops, and puts the flops of each run in order of falling clock arrival at the fast corner, keeping the
first and last hop of the run in place. Each scan input is then joined to the previous flop's output, and buffers or
inverters of the old scan branch that are left without a load are removed. The placement does not move, and the
chains keep their lengths.

The first version of the script read every run's neighbours from the chain as stitched, so the run after a
reordered run started from the wrong flop, and some flop outputs fed two scan inputs. Its routed trial showed 5,242
hold cells and 107,031 logic instances, but ``make check-scan`` refused it: every chain traced to about half its
length, and 6,410 flops lay on no chain. The script now carries each run's new order into the next, and a check in
it stops the layout if the traced chains do not hold every scan flop. In the release layout the reorder gave:

::

    scan reorder: 433 runs of 32 reordered, 426 branch cells removed
    scan reorder: hops from an earlier to a later clock, 7249 before and 849 after, in the reordered runs

The routed layout then holds 4,874 hold cells instead of 7,513 and 108,456 logic instances instead of 110,899, and
every chain shifts through. Hops between flops of different gates still carry most of the hold cells, because a hop
from a later to an earlier clock on separate branches still sees the derated clock paths below the gates. Putting
the flops of each gate together inside the runs as well, with the groups in order of arrival, gave 108,616
instances at global routing and 62 edges over, against 108,455 and 23, so it was not kept.

3 Release build and sign-off
============================

The release commit 8a9717e holds the changes of section 2 and ``runs/signoff.csv`` as recorded by ``signoff run
--record`` on the trial build of commit 4cc7733, whose synthesized netlist and final DEF the clean build repeated
byte for byte. A clean ``make signoff NUM_CORES=8`` of 8a9717e in a fresh clone rebuilt the netlist and the layout,
ran every check and then the project's own checks, each with its broken-input run (52 minutes):

::

    PASS  mutants      2 of 2 items passed, 2185 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS Vt mix                 29296 SLVT of 108456 logic cells, 27.0% (limit 28%)
    PASS hold cells on guarded pins: 0 of 4874 hold cells
    check_scan: 12 chains, all pass
    FOURSTATE PASS
    PASS eligible latency: 12 cycles, the limit is 12
    insertion wait: at most 23 grants in 12 runs, limit 492
    PASS memory map: 20 macros within the schedule, every scheduled use seen
    check-feed-points: the feed points lie on the final layout's straps

``signoff run signoff/wfq_sched.toml --release -j 6`` on the same build then gave:

::

    PASS  mutants      2 of 2 items passed, 2200 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS wfq_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore signed off on commit 8a9717e. The mutant survivors are those of release 1.1 (1, 4, 16, 106
and 108, specification section 11.3), since the RTL and the testbench did not change. Sign-off's ``rtl`` check now
leaves 3 of 44,387 compare points on random cycles, bit 1 of ``back_count_a``, ``back_position_b`` and
``back_position_x``, where R10 left 11.

4 Figures before and after
==========================

The table sets the sign-off figures of R11 against those of R10.

=================================  ====================  ====================
Figure                             R10                   R11
=================================  ====================  ====================
Synthesized cells (sign-off)       95,004                89,042
Placed logic instances, routed     120,313               108,456
Hold cells                         4,259                 4,874
Clock-tree buffers                 732                   1,190
Clock gates                        224                   1,276
Cell area                          16,683 um2            15,853 um2
Utilization, placed                72.1%                 69.5%
Wire length                        1,131 mm              1,053 mm
Global-route overflow (edges)      100                   23
Setup WNS, placed (SS)             −76.4 ps              −41.2 ps
Setup WNS, SS / TT / FF            +10.56 / +154.1 /     +6.69 / +150.7 /
                                   +225.6 ps             +226.3 ps
Hold worst slack, SS / FF          +8.4 / +3.2 ps        +13.0 / +4.9 ps
Shift mode setup, SS               +662.7 ps             +651.2 ps
Clock latency (SS), skew           245 ps, 40.8 ps       258 ps, 60.0 ps
Port register skew                 10.1 ps               21.1 ps
Largest clock slew                 36.7 ps               36.3 ps
IR drop, VDD / VSS                 2.87% / 2.19%         2.84% / 2.15%
Power at TT                        161.6 mW              153.7 mW
Of it: clock tree, sequential,     7.0 / 13.7 / 17.3     10.4 / 7.2 / 12.3
combinational                      mW                    mW
SLVT share                         27.2%                 27.0%
Router markers, DRC violations     0, 0                  0, 0
=================================  ====================  ====================

The gates cost clock power (10.4 mW against 7.0 mW) and skew (60.0 ps against 40.8 ps over the flops at SS), and
save more in the registers and the logic. The port registers' arrival now lies up to 21.1 ps from the mean, within
the 45 ps that sign-off allows.

5 Paths that set the margin
===========================

At placement the worst endpoints are the second image of the row unit and the summary entries' head finish tags:

::

    u_row.image2[144]$_DFFE_PP_/D                        -41.16 (VIOLATED)
    u_row.u_summary.g_entry[16].head_q[3]$_DFF_P_/D      -35.49 (VIOLATED)

The worst path of each stage at placement is listed below, from ``flow/report_placed.tcl`` on the placement of the
release layout.

=============================  ==============  =====================================================
Stage                          Placed slack    Worst endpoint at placement
=============================  ==============  =====================================================
C0, store read address         −2.7 ps         ``u_row.u_store.g_macro[7]`` read address
C1, context address            +24.6 ps        ``u_flow_ctx.g_bank[0].u_low`` address
Store write                    +88.8 ps        ``u_row.u_store.g_macro[7]`` write address
Context write                  +42.7 ps        ``u_flow_ctx.g_bank[0].u_low`` write data
From store read data           +24.6 ps        ``u_flow_ctx.g_bank[0].u_low`` address
From context read data         −17.4 ps        ``u_tag.enq_tag_product[11]``, the enqueue product
Whole design                   −41.2 ps        second image and summary head tags
=============================  ==============  =====================================================

After the tree and its repair the design read +2.8 ps, and −48.5 ps at the end of global routing, after the SLVT
cap had put 8,081 cells back to LVT. The flow's routed report read +1.2 ps on extracted wires. At sign-off the
margin is set by the head-status port into the tag unit's product and by the summary's owed second-least start tags:

::

    qm_hs_length[4]                    -> u_tag.hs_in_product[10]                    0.006687
    u_row.dec2_position[2]             -> u_row.u_summary.owed_port2_second[18]      0.009084

6 Findings and unchecked items
==============================

Against the targets of this release:

- Synthesized cells: 89,042 against at most 85,000, missed. The gates removed the largest cause. The three
  further attempts of section 2.2 at synthesis (the area goal, the weak xp cells and the counts written as trees)
  missed, the area goal by the least (87,134 in the synthesis report) at a placed slack of −91.0 ps. What remains
  is structure that the specification names: 96 register bits in each of 48 summary entries, each with up to five
  sources and an inverter after QN, and the row held four times.
- Placed instances: 108,456 against at most 108,000, missed by 456. The hold cells on scan hops between flops of
  different gates are the largest group left. Five orders of the chains were tried before placement and after the
  tree (sections 2.2 and 2.3); the one kept gives the fewest instances with the chains intact.
- Global routing: 23 edges of one track each over the reserved capacity, all with free tracks, missed. The edges
  lie in the row unit between the east store groups and south-west of the keep-out (``runs/r11_congestion.png``,
  drawn by ``make congestion-map`` with the title set). The reserves of the floorplan were kept. The gates took
  the count from 100 to 11 in the trial with the chains as stitched, whose edges lay on one line through the row
  unit between the east store groups, and the reorder after the tree added 12 more there and beside the keep-out.
  One change aimed at these edges was tried after the release build: a soft placement blockage at 60% density
  over the channel between the east store groups (x 145 to 166 um, y 10 to 125 um). It left 210 edges over at
  global routing, so the cells it pushed out crowded the wiring elsewhere, and it was not kept. With one targeted
  attempt only, this item stays open in ``signoff/pending``, its cause traced no further than the row unit's
  wiring between the store groups.
- Placed slack at SS: −41.2 ps, within 45 ps, met. Power at TT: 153.7 mW, met.
- The rules of R07 to R10 hold: no hold cell on the C0 and C1 nets, the macro clock buffers inside the fed rail
  (the IR check passes at 2.84%), feed points under the bump pads (``make check-feed-points``) and 27.0% SLVT.

The hold cells were removed at their cause by the scan order (section 2.3) and, at the macro inputs, by the
macros' clock buffers, which now hang at the depth of the clock gates. The trial measurements of sections 2.2 and
2.3 were made on layouts that were not signed off. The throughput, latency and bench figures rest on the testbench
of release 1.1, which did not change, and the row unit's slot model was not run again, since the row unit did not
change.
