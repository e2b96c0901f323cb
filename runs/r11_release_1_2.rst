.. ----------------------------------------------------------------------------
.. r11_release_1_2.rst
.. Release 1.2 layout, area recovery on the frozen outline
.. ----------------------------------------------------------------------------

==========================================================
R11 Release 1.2 layout, area recovery on the frozen outline
==========================================================

1 Where the cells of R10 go
===========================

Release 1.1 (run R10) synthesizes to 95,024 cells, of which 14,090 are registers, and places 120,313 logic
instances after routing. The figures below were taken from the release build of R10 with
``scripts/cell_breakdown.py``, from a synthesis of the same RTL with the units kept apart (``make synth-units``)
and from the layout's stage logs. Cells of the flat netlist that carry no register name are given to the unit of
the nearest register that they feed, so that split is an estimate. The units kept apart give 93,411 cells, 1,613
fewer than the flat netlist.

The table gives the synthesized cells by unit and kind, with the units kept apart.

=================  =====  ===========  ======  =======  =========  ==============  ======
Unit               Flops  Clock gates  Logic   Buffers  Inverters  Of which on QN  Total
=================  =====  ===========  ======  =======  =========  ==============  ======
Summary array      4,629  192          24,120  254      6,668      4,371           35,863
Row unit           5,043  0            26,353  368      6,791      4,787           38,567
Tag unit           1,747  0            6,492   29       2,298      1,565           10,566
Flow context       2,130  32           1,849   4        275        66              4,298
Virtual time       184    0            1,896   33       481        182             2,594
Ring unit          251    0            497     1        289        235             1,038
Grant unit         99     0            220     0        116        87              435
Top                7      0            17      4        22         7               50
Total              14,090 224          61,444  693      16,940     11,300          93,411
=================  =====  ===========  ======  =======  =========  ==============  ======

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

=====================================  =========  ============  ==============================================
Origin                                 Placement  After routing  Added by
=====================================  =========  ============  ==============================================
Synthesized cells and tie cells        88,599     69,297        synthesis, ties split per load at the floorplan
Rebuilt logic (``remap``)              6,974      31,044        timing repair, which rebuilt cones of logic
Repair buffers (``rebuffer``)          19,789     14,839        timing-driven placement and timing repair
Port and load buffers                  156        140           placement
Clock tree (``clkbuf``)                0          732           clock-tree synthesis and the macro branches
Hold cells (``hold``)                  0          4,259         hold repair after the tree and global routing
Total logic instances                  115,518    120,313
=====================================  =========  ============  ==============================================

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
Synthesis now turns register enables into clock gates (``set_clock_gating`` with ``ICGx1_ASAP7_75t_L``, tools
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

The equivalence job compares each gated register with its enable (``clock_gates: as_enables``), and sign-off's
``rtl`` check proves the gated netlist on its own.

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
Smallest gated set of two bits                 546 cells more                                         no
Chains stitched by clock gate, groups in       Hold cells at global route 1,180 against 5,565, but     no
order of their centres                         144 edges over and −66.8 ps against 11 and −41.7 ps;
                                               scan nets 152 mm against 95 mm
Chains by clock gate inside 20 um tiles        177 edges over, −70.8 ps, 109,901 instances             no
Chains by clock gate inside 10 um tiles        157 edges over, −44.3 ps, 110,289 instances             no
Chains by RTL clock gate inside 10 um tiles    36 edges over, −66.2 ps, 109,375 instances              no
Chains stitched after the main placement       47 edges over, −73.4 ps, 111,678 instances; by clock    no
                                               gate as well, −154.2 ps
Runs of 48 by clock gate after the tree        52 edges over, −49.7 ps, 108,931 instances              no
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

In the trial the reorder turned 7,045 of the hops in the reordered runs that went from an earlier to a later clock
into 830, and removed 426 branch cells:

::

    scan reorder: 433 runs of 32 reordered, 426 branch cells removed
    scan reorder: hops from an earlier to a later clock, 7045 before and 830 after, in the reordered runs

The routed trial then held 5,242 hold cells instead of 7,513, and 107,031 logic instances instead of 110,899.
Hops between flops of different gates still carry most of the hold cells (4,088 on 7,725 such hops), because a hop
from a later to an earlier clock on separate branches still sees the derated clock paths below the gates.
