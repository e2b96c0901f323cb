=========================
wfq_sched Design Review
=========================

1 Findings
==========

The plan was checked against the requirements by working concrete cases through it and recomputing its budgets.
Findings R1 to R12 concern the plan and C1 to C7 the micro-architecture decisions that refine it. C8 to C18 were
found later, in the RTL, its runs, the layout and the row unit's slot model, and C11 and C12 by a design check of the
change for C10. C19 to C26 come from the review of the row unit's policy of release 1.1 (sections 4.1 to 4.4 and 10
of the wfq_sched Specification), made with the requirements and the changed plan before the RTL was written. C27 to
C37 come from the release 1.3 rework of the ages and head-status writes, C27 to C29 from failing cases of the RTL
before it and C30 to C37 from the review of its changed plan. Each finding has a failing case. Its fix is part of the
specification, or, where the frozen RTL keeps the fault, it is listed as an open item in section 12 of the wfq_sched
Specification. The findings are listed below, each with the test or run that covers it. Bench runs are named by their
``+test=`` argument, the row-unit model is the slot model of section 4.4 of the wfq_sched Specification, and run
records are named by their number.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Twenty deep flows are granted every slot with non-empty head status, and a new flow arrives. With one
       insertion per slot the new flow never enters, or head status backs up outside the structure.
     - Serious
     - Two insertions per slot, reinsertion and enqueue, each with separate tag arithmetic and target search. Store
       port budget redone.
     - ``deep_flows``, ``workload``
   * - R2
     - A granted flow needs at least four slots to become eligible again. One backlogged flow cannot take each slot,
       and two flows get half the port.
     - Serious
     - The loop, the per-flow grant limit and the number of flows for full rate are derived with the QM latency.
     - ``few_flows``, ``latency``
   * - R3
     - An empty head status of flow 7 is followed one cycle later by a new-flow enqueue of flow 7. The enqueue reads
       the high half before the empty-status write lands and starts from a stale last finish tag.
     - Serious
     - Until the high half of the empty status is written, the enqueue takes the last finish tag and the age of that
       status from its in-flight record or from the pending empty-status register.
     - ``refill``
   * - R4
     - From sublists alternating 16 and 1 entries, each insertion lands in a different full row. Each split breaks
       two neighbour pairs, and the sublist count passes 128 after 9 slots (48 entries overflow in 5).
     - Serious
     - Delete by valid mask, move into a neighbour with room before any split, split only between full neighbours,
       enqueue held at ``8 * SUMMARY_ENTRIES`` flows, bound proved at 48 and 128 entries.
     - Row-unit model, ``fill``, the sublist assertions in every run
   * - R5
     - A ring write changes the weight of flow 5 while it is in flight. The later empty-status write restores the
       old weight from the in-flight record, because the 256x32 macro has no bit mask.
     - Serious
     - Weight write as a read and a later write that also updates the in-flight records and pending write of the
       flow. The weight write waits for the queued empty-status writes of the flow, not they for it (C30, C32).
     - ``ring``
   * - R6
     - With toggle handshakes, a ring reset alone makes the core see a new request and repeat a write, and a core
       reset alone lets a request complete unserved.
     - Serious
     - Four-phase level handshake resetting to idle on both sides, each domain seeing the reset of the other,
       minimum reset lengths derived from the loop.
     - ``resets``
   * - R7
     - A synchronous reset cannot reach a summary entry whose clock gate is off. A stale entry survives the reset
       and can win the first decision.
     - Minor
     - Every clock-gate enable that feeds a reset flop includes the reset.
     - ``resets``
   * - R8
     - A column of four fakeregfiles is 134.4 um tall and does not fit below the keep-out. Four columns of three
       facing one way push about 1,170 nets over the inner column.
     - Serious
     - Four columns of three, as two groups facing each other across the row unit.
     - Floorplan check on the placed and final layouts
   * - R9
     - The V update through a 16-way masked minimum, and a split in C2, exceed the usable period of about 830 ps.
     - Serious
     - Second-least start tag kept per summary entry, which makes the new least start tag a 2:1 select. Splits,
       moves and merges on registered rows.
     - Placed timing, run record R01, and routed timing at sign-off
   * - R10
     - C1 ends at all eight flow-context macros. The far pair and hold buffers on the address net take C1 past 830
       ps.
     - Serious
     - Flow context as one compact block beside the row unit, C1 budgeted to the farthest macro, hold delay only on
       registered short branches.
     - Placed timing, run record R01, and routed timing at sign-off, run records R05 to R07. In R07 the C0 and C1
       nets are closed to repair from global routing on, no hold cell drives a C0 or C1 pin, and setup at SS meets.
   * - R11
     - The unit estimates summed to 59,100 cells, short of the stated size.
     - Minor
     - Estimates redone to about 81,000 cells at 128 entries, and ``SUMMARY_ENTRIES`` set after the first
       synthesis. That synthesis gave 136,808 cells at 128 entries, and the parameter is set to 48.
     - Synthesized cell count, run record R01
   * - R12
     - The flow-context band was as tall as its 42.0 um macros, with no halo.
     - Minor
     - Block at least 46 um tall.
     - Floorplan check
   * - C1
     - Flow A (share 1/2) is in flight and flow B (share 1/1,000) is the only stored flow, with 1,500-byte frames. V
       jumps to the start tag of B, 1,500,000 bytes ahead, past the next start of A, and a new flow C then waits
       about 500 frames.
     - Serious
     - S_floor includes the finish tags of in-flight grants, and the threshold is T = max(V, least stored start
       tag).
     - ``tag_wrap`` (V never passes the next start of an in-flight flow), ``few_flows``
   * - C2
     - Two flows with reciprocal 1.5 are reinserted from their finish tags without regard to V. Their tags fall
       behind V without limit and alias.
     - Serious
     - Reinsertion start tag S = max(V, F_winner).
     - ``tag_wrap`` (three flows whose shares sum to twice the port rate)
   * - C3
     - Equal-weight flows of one frame each make each delete owe a merge. Maintenance then takes enqueue slots, and
       only 213 enqueues per 1,000 cycles are accepted.
     - Serious
     - Maintenance uses the read and write of the reinsertion in slots without one. Enqueue insertions queue (two
       entries), and two may go in one slot to win back a lost slot. The row unit as built queues four and makes no
       insertion in a slot that plans a merge, and its model falls short on this case (C14).
     - Row-unit model, ``workload``
   * - C4
     - The new-flow flag had no defined meaning. Read one way a flow is lost, read the other way it is held twice.
     - Serious
     - Flag 1 is an idle flow becoming backlogged, inserted from its last finish tag. Flag 0 is a frame joining a
       backlogged flow, with no insertion and no write.
     - ``refill``, ``fill``
   * - C5
     - A generation count stored in the context wraps with a period of 5.4 ms. A flow idle for a multiple of that
       period restarts far ahead of V.
     - Serious
     - 2-bit saturating age per flow in flops, cleared when the flow empties and raised at each crossing of a
       multiple of 2^16 units by V. At age 3 the flow starts at V. The weight reciprocal takes the 12 bits.
     - ``tag_wrap``
   * - C6
     - The MAC credit count after reset was undefined, which either stops the port or overruns the MAC.
     - Serious
     - Counter resets to 0. The MAC restarts with the core and then returns one credit per free frame place.
     - ``credits``, ``resets``
   * - C7
     - Flow B (share 1/2) is in flight whenever flow A (share 1/1,024) is the only stored flow. A is then taken
       through T above V, and each such grant moves the next start of A about 12,000 units further ahead of V. After
       about 22 grants the tags of A pass 2^18 ahead of V and the modular compare fails.
     - Serious
     - A winner taken above V is charged from V. Its in-flight record keeps F_winner − (S_winner − V).
     - ``few_flows``, ``tag_wrap``
   * - C8
     - An enqueue transferred in a C2 cycle reaches the summary 12 edges after its transfer, where the stage count
       gave at most 10. The count took the input register as an edge of its own, though the transfer edge loads it,
       and left out the insertion queue, the compaction of the row before the insert and the row write before the
       summary write. For the head status it counted two edges of tag arithmetic and a wait of up to two cycles,
       where the product formed beside the input register and the plan in C1 give one edge and a wait of at most one.
     - Minor
     - Eligible latency derived again stage by stage for a transfer in each slot cycle: enqueue 11, 10 and 12 edges,
       head status 8, 7 and 6. The RTL is unchanged, because each stage is bound to its slot cycle and none waits
       without cause. The worst enqueue meets the 12-cycle limit with none to spare.
     - ``latency``, ``make check-latency``
   * - C9
     - A full row is planned to split between two full neighbours while its previous neighbour is itself splitting
       and loses a flow to the same slot's delete. The second split lands beside a sublist of 8 flows, and the pair
       of 16 was made by no delete.
     - Minor
     - Release 1.1 removes the case. A full row splits first while more than eight summary entries are free, and
       a split beside a sparse neighbour owes its merge like a delete. From 40 sublists on the old order applies
       and the case stands as before: the merge owed for the other pair of that sublist removes it.
     - ``sparse_pairs``, ``merge_planned``, ``owed_merges`` and ``sublist_bound`` assertions in every run,
       ``deep_flows``, ``make check-row-assertions-fails``
   * - C10
     - Flow X enqueues a one-byte frame and takes V. Before X lands, one grant moves V by 128 units and flow W
       (R = 4,095) is then taken early and charged from the newer V. W's reinsertion finishes 262,193 units after X,
       and the modular compare puts it before X. A flow at V inserted next lands between them and is granted ahead
       of X, whose finish tag is less.
     - Serious
     - Finish tags of an insertion are compared in a banded order against V wherever a pair can lie 2^18 or more
       apart. The floor pair formed earlier from separate bounds, a start tag 131,161 units behind V and a finish
       tag 131,033 ahead, cannot occur, because a grant's finish tag is at or before that of every eligible stored
       flow. Every compare has a derived span, listed in section 3.4 of the wfq_sched Specification.
     - ``tag_wrap`` (directed tag-span phases), ``fill`` (a flow at V inside the lower half of the last split row)
   * - C11
     - Flow W (R = 4,095, 16,383 bytes, start V, finish V + 131,033) is the only flow stored and nothing is in
       flight. A one-byte new-flow enqueue of flow E takes V in C0 of the slot in which W is granted. E reaches the
       row unit's queue only at the C2 edge, after the pending least start tag was registered at the C1 edge, so V
       jumps to W's finish tag where V + L gives V + 127. E lands 131,025 units behind V, past the lag bound and the
       banded window, and a flow at V is then granted ahead of E. With the queue full, an enqueue was missed for
       several updates.
     - Serious
     - The tag stage, insertion register and skid entry of the enqueue path go to the row unit, which orders them
       with the planned insertion and registers their least with that of the queue at the C1 edge as the pending
       candidate. The V update takes the same register, so its path gets no deeper. The candidates of S_floor are
       listed with the point at which each is taken in section 3.3 of the wfq_sched Specification.
     - ``tag_wrap`` (pending-enqueue phase, the enqueue transferred in C2, C0 and C1), seen to fail on the RTL
       before the fix. ``make synth`` before and after.
   * - C12
     - An insertion's own finish tag lags V by up to P − Δ when it lands. After 513 grants of 16,383 bytes P is
       65,660, and a one-byte enqueue lands 65,659 units behind V, in band 6 when V[15:0] is below 123. Against a
       stored finish tag 196,485 units or more ahead of V the modular compare then orders the pair wrongly, although P
       stays below the stated limit of 65,742.
     - Minor
     - The lag bound becomes B = max(49,152, P + 1,536), which adds the frames still on their way in that can be
       granted first. The limit becomes P at most 63,488 units, an insertion landing within 496 grants of taking V,
       set by B at most 2^16, by the ahead side of the banded order and by the idle window of section 3.5 of the
       wfq_sched Specification, which reaches V − 262,016 at that limit.
     - Found by reasoning. Release 1.1 lowers the limit to 492 grants (C23) and holds every run to it with the
       ``tag_wait`` and ``row_wait`` assertions, and ``make insertion-wait`` prints the longest wait of each run.
   * - C13
     - The sublist bound was shown in a model of a policy that the row unit does not run. As built, a planned merge
       takes the slot, only the first sparse pair is tried, and an insertion into one of its rows in every slot
       keeps that merge waiting. From 45 sublists alternating 1 and 16, 33 slots reach 46 sublists at 48 entries
       with 374 flows, one over the bound with no merge owed.
     - Serious
     - The slot model plays the policy as built, and the bound is stated with the merges owed. 47 sublists are
       shown unreachable at 48 entries by the argument of section 11.3 of the wfq_sched Specification. In release
       1.1 a merge skips a pair on the landing rows, and the sequence stops at 45 sublists.
     - Row-unit model, scaled search, the sequence on counts and the fewest flows for a split beside 45
   * - C14
     - Flows of equal or small weight fill the last sublists. A move out of a full row refuses the next slot's
       insertion into it and merges take whole slots, so the enqueue rate falls below 333 per 1,000 cycles: 314.1
       for case C3 at 48 entries in the model, and 286 in the workload run with every weight reciprocal at 64.
     - Serious
     - Release 1.1: a full row splits first while more than eight summary entries are free, because a split reads
       no other row, so the next slot's insertion into either half goes ahead. The slot model gives 333.3 for case
       C3 and the workload run at reciprocals 4, 64 and 4,095, and the equal-weight phase gives 333.
     - Row-unit model, equal-weight phase of ``refill``
   * - C15
     - A plain insertion still landing is not in the heads that the target search compares. After the first flow
       of its sublist is deleted, a later insertion with a finish tag between the landing one and the new head goes
       into the sublist before, which then ends above the next one's head.
     - Serious
     - Release 1.1: an insertion at or after an insertion still landing whose target search ends before that
       insertion's row waits a slot. The row's compare bit is picked from the search by the registered row index,
       and the finish tags of the landing insertions are compared with the search operands. The ``sublist_order``
       assertion checks the order of every pair of stored sublists in each C0.
     - Finish-order case of ``fill``, seen to fail before the fix, ``sublist_order`` in every run, row-unit
       model (order breaks)
   * - C16
     - Global routing of run R07 ended 194 gcell edges over capacity, 174 of them on M6 over the inner west store
       column. Read data of that column leaves its east pin edge and turns back over the macro to the decision
       registers west of the store group, and over a macro only M6 runs east to west. The router's reserve of 25% on
       every layer left M6 there about six tracks a gcell.
     - Minor
     - Reserves of 25% on M2 to M4 and 10% on M5 to M7, set with the floorplan for the placer and the router alike,
       and padding for the seven-pin AO and OA cells only. A fence for the decision registers in the row unit's
       channel was tried and left more overflow.
     - Run records R08 and R09, congestion maps
   * - C17
     - The layout picture of the README showed the macro outlines only. The standard cells were not visible, so a
       reader could not see the data flow across the floorplan.
     - Minor
     - The picture draws every standard cell in the colour of its unit, found from the flop names and the nets of
       few pins, with the macros and the keep-out.
     - ``make image``, which fails when fewer than 90% of the logic cells get a unit
   * - C18
     - The secondary insertion of C1 chose its operand, the reinsertion or a queued enqueue, from the plan of C0
       and from the tag unit's write index, and only then drove it into the 48 compares of the target search. Run
       R07 met setup on this path by 0.65 ps, and a layout of the RTL of commit bdd95d0 missed it by 54 ps.
     - Serious
     - Both operands are searched side by side, and the choice picks one of the two results after the compares.
       The function is unchanged.
     - Run record R09, sign-off ``slack``, the twelve bench runs

   * - C19
     - The order check tested the secondary insertion only when it went into another row. Sublist 5 holds 100,
       200 and 260 and sublist 4 ends at 90. A primary 150 and a secondary 120 are planned into sublist 5, and the
       decision deletes 100, so the head becomes 200. A queued 130 is then searched into sublist 4, which ends with
       130 after sublist 5 starts with 120.
     - Serious
     - Every insertion still landing is checked against the head of the row it lands in, sublist A for a second
       insertion into the same row. The slot model's check matches, and its bound runs give no order break.
     - ``sublist_order`` in every run, the same-row case of ``fill``, row-unit model (order breaks)
   * - C20
     - A merge that skips a pair on the landing rows merged the next sparse pair instead, and the queue head lost
       three slots to merges in a row. The decision was held in slot 1385 of the workload run at reciprocal 4,095,
       seed 501, which gave 332.94 grants per 1,000 cycles.
     - Serious
     - The decision is held after four slots lost to merges, not three. The model gives 333.3 grants in that
       workload with the bound runs at 45 sublists.
     - Row-unit model, ``workload``, ``merge_planned`` in every run
   * - C21
     - With deep flows and new flows together the grant records filled during runs of merge and split slots, with
       three to five reinsertions waiting, and the model gave 331.8 to 332.7 grants per 1,000 cycles at 48 entries,
       below the locked figure of 333.
     - Serious
     - Sixteen grant records, four of them outstanding, an insertion queue of six, and the second reinsertion
       taken only while the queue holds fewer than four. The model gives 333.3 grants and enqueues at 48 and 128
       entries.
     - Row-unit model, ``deep_flows``
   * - C22
     - The secondary insertion's reinsertion operand is picked from two registers before the 48 compares of the
       target search, the select that C18 took out of that path, with the plan path estimated at the whole usable
       period.
     - Serious
     - The select is steered by flops (the C1 phase and the registered source of the primary), so it adds one
       select level at the compares' input. Its cost is judged by the routed paths into the plan registers.
     - Sign-off ``slack`` and the plan paths of run record R10
   * - C23
     - The second reinsertion register is one more place on the way in. With the queue of six, 16 frames can be
       granted before an insertion that has taken V, and the lag bound B = P + 16 × 128 reaches the idle window's
       limit at 493 grants.
     - Minor
     - The insertion-wait limit of section 3.4 of the wfq_sched Specification becomes 492 grants, held by the
       ``tag_wait`` and ``row_wait`` assertions with 92 and 400 decisions.
     - ``tag_wait`` and ``row_wait`` in every run, ``make insertion-wait``
   * - C24
     - The order check refused an insertion when the landing row was entry 0 and the insertion lay below its head,
       although the search then targets entry 0 itself. The workload run at reciprocal 4,095 lost grants to it in
       the model.
     - Minor
     - No order check at entry 0.
     - Row-unit model
   * - C25
     - The owed-merge argument counted deletes only, but a split beside sparse neighbours adds two owed merges
       (8, 16 and 7 plus one insertion give 8, 8, 9 and 7), and ``sparse_pairs`` still stated that only deletes
       leave such pairs.
     - Minor
     - Owed merges are bounded with splits counted: a split is planned only while every sparse pair touches the
       landing rows, so five owed merges force a merge, and they stay at most 8. ``sparse_pairs`` admits the pairs
       of a split-first landing, and the broken copy for split order now splits without looking for room from 40
       sublists on.
     - ``owed_merges`` and ``sparse_pairs`` in every run, scaled search, ``make check-row-assertions-fails``
   * - C26
     - With two reinsertions of equal finish tag in one row, the rule that a reinsertion goes first on a tie would
       put the second record ahead of the first.
     - Minor
     - A tie goes to the reinsertion only against an enqueue. Two reinsertions keep record order.
     - Equal-tag reinsertion case of ``deep_flows``
   * - C27
     - The age that an enqueue read in C2 lacked the crossings of the V update at the end of that C2 and up to two
       crossings of the update before, not yet added. Flow B (R = 16) was idle with F_last = 1 when the grant of
       flow A moved V from 131,161 to 262,194. B read age 2 after four crossings, its max(V, F_last) aliased, and
       VTIME read 0x024B8881 where 0x02002BDE is right.
     - Serious
     - The crossings of each update are counted in the next C0 and added there to every age at once, and an
       enqueue adds the crossings of that C0 to the age it read (section 3.5 of the wfq_sched Specification).
     - ``tag_wrap``, the enqueue at a jump of V (``age_at_jump``)
   * - C28
     - Head-status low-half writes go one per slot. When two statuses were answered in one slot, later
       reinsertions waited for their writes, and a new-flow enqueue waited for the write of its flow's empty
       status, whole slots beyond the latency table. The enqueue of flow F took V a slot late and started at
       320,774 instead of 318,311, and the summary write of the reinsertion of flow R came after edge 6.
     - Serious
     - Nothing waits for the writes. The grant length and F_last are forwarded from the records, and a superseded
       write leaves the macro alone (sections 3.2 and 5 of the wfq_sched Specification).
     - ``latency``, statuses answered in one slot (``answered_in_one_slot``)
   * - C29
     - An enqueue that followed an empty status of its flow took F_last forwarded from the record or the pending
       register and always used max(V, F_last). V can move about 131,000 units a grant while the status waits for
       its writes, so the forwarded tag could alias like a stored one.
     - Serious
     - The forwarded tag takes the crossing count of its own status, counted from the answer (section 3.5 of the
       wfq_sched Specification).
     - Argument of section 3.5 of the wfq_sched Specification, no bench case
   * - C30
     - An empty status of flow f is answered with three low-half writes queued ahead of it, and STATUS counts f
       idle from the next edge. A CTX_HIGH write in the slots before f's own writes would be overwritten by its
       high-half write, and a CTX_LOW read would return the active bit still set.
     - Minor
     - A WEIGHT, CTX_LOW or CTX_HIGH access waits while an empty status of its flow is in the head-status input
       register or has its low-half write queued, and is taken in a C2 after that write, once the high half is
       written too. The RTL holds the access back in this way, so the failing case cannot occur. A CTX_LOW write to
       a flow with a queued non-empty write is kept only if that write lands first (section 4.4 of the wfq_sched
       Interface).
     - Document
   * - C31
     - A grant read in C1 meets a head-length write of its flow whose turn is the C2 of the same slot. The plan
       did not say whether that write counts as queued, so the grant could take the old length.
     - Minor
     - A write counts as queued to the end of its turn. The grant takes L from the newest answered record of its
       flow that is not empty, not superseded and not yet written (section 5 of the wfq_sched Specification).
     - Document
   * - C32
     - An empty-status write was to wait for a WEIGHT write of its flow, and the plan did not say whether the
       writes of later records stalled behind it.
     - Minor
     - No head-status write waits. The records and the pending register take the new R at the WEIGHT write, and an
       empty status answered after the WEIGHT read writes its high half with the new R in the C0 after its
       low-half write (section 6.2 of the wfq_sched Specification, section 4.4 of the wfq_sched Interface).
     - Document. The racing weight writes of ``ring`` read every weight back, but no case is placed on the C2 of
       a status write.
   * - C33
     - Section 3.5 of the wfq_sched Specification kept B at 49,152 while insertions land within 372 grants of
       taking V. B = max(49,152, P + 2,048) passes 49,152 once P exceeds 47,104 units, which is 368 grants.
     - Minor
     - 368 grants. The windows of V − 246,144 and V − 262,016 that follow are unchanged.
     - Document
   * - C34
     - The CTX_HIGH window was stated as a bound at the write, but the write does not restart the age. A tag
       written at V − 246,144 to a flow of age 0 lies 346,144 behind V after one crossing and 100,000 units, and
       aliases. A tag written at V + 100,000 to a flow of age 3 is not used, because the enqueue starts at V.
     - Minor
     - A CTX_HIGH write keeps the age. At age 3 the next enqueue starts at V. Below age 3, V moves by less than
       3 × 2^16 after the write, so max(V, F_last) is exact for a tag written from V − 65,536 to V + 130,906
       (section 3.4 of the wfq_sched Specification).
     - Document
   * - C35
     - The crossings were described as the changes of V[23], but one update can cross two multiples of 2^16 and
       leave V[23] unchanged.
     - Minor
     - The crossings are counted from V[25:23] (section 3.5 of the wfq_sched Specification).
     - Document
   * - C36
     - Section 2.1 of the wfq_sched Interface held ``qm_enq_ready`` low while an access owned the enqueue slot and
       section 4.4 until it completed, and an enqueue accepted before a WEIGHT write could take the old or the new R.
     - Minor
     - One rule for ``qm_enq_ready`` in section 2.1 of the wfq_sched Interface. The order of an enqueue accepted
       before the access is free. It reads first and takes the old R unless a full insertion queue holds it
       (section 4.4 of the wfq_sched Interface).
     - Document
   * - C37
     - The C2 budget held the flow-context output alone, without the head length taken from an in-flight record,
       and the enqueue's forwarded F_last and age in C0 had no budget.
     - Minor
     - C2 about 725 ps with the record-length select, and the enqueue's start tag in C0 about 520 ps, both
       estimates (section 10 of the wfq_sched Specification).
     - Document
