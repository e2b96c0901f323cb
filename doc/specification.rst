=========================
wfq_sched Specification
=========================

1 Design
========

1.1 Function
------------

wfq_sched is the egress worst-case fair weighted fair queueing (WF2Q+) scheduler of one 400G port group of the
carrier router traffic manager. It holds up to ``8 * SUMMARY_ENTRIES`` flows that are backlogged or have a grant in
flight, out of 1,024 flow ids, and decides one grant every three core cycles at 1.111 GHz. In the same three cycles
it accepts one newly backlogged flow from the queue manager (QM) and reinserts one granted flow from its head
status. The block is one flat level on ASAP7 with 20 SRAM macros, planned at about 75,000 standard-cell instances.

The block is configured with ``SUMMARY_ENTRIES`` = 48, the default of the top level, and therefore holds up to 384
flows at once. Section 1.3 gives the reason.

The flow context table was planned on four single-port 256x64 macros, which the memory release withdraws. It is
rebanked onto eight fakeram7_256x32 macros. Each bank keeps its 64-bit word in two 32-bit halves, one macro each,
with the same word layout, the same addressing and the same one-cycle read as before. The sublist store of twelve
two-port fakeregfile_128x64 macros is unchanged.

Each flow has a weight share w of the port, held as its weight reciprocal R. The frames of a flow get a start tag
and a finish tag in virtual time. The scheduler grants the flow with the least finish tag among those whose start
tag is at or below the eligibility threshold, and virtual time V then advances by the granted length.

1.2 Units
---------

The block is built from the units below, one module per file. Memories, clock gates and synchronizers sit behind the
wrappers ``wfq_sram_sp256x32``, ``wfq_sram_2p128x64``, ``wfq_clock_gate``, ``wfq_sync`` and ``wfq_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Function
   * - Tag unit
     - ``wfq_tag``
     - Takes enqueues and head status, computes start and finish tags, keeps the in-flight grant records and the
       pending empty-status write, issues up to two insertions per slot
   * - Flow context
     - ``wfq_flow_ctx``
     - Eight single-port macros, bank decode, per-half access schedule, parity, reset sweep, per-flow age
   * - Summary array
     - ``wfq_summary``
     - ``SUMMARY_ENTRIES`` entries in flops kept in finish order, eligibility search, insertion-target search, entry
       shift network, one clock gate per entry
   * - Row unit
     - ``wfq_row``
     - Winner select in a row, insert, overflow move, split, merge, free-row pool, same-row forwarding
   * - Sublist store
     - ``wfq_sublist_store``
     - Twelve two-port macros forming one 768-bit row per sublist
   * - Virtual-time unit
     - ``wfq_vtime``
     - V, the eligibility threshold and the crossings that advance the ages
   * - Grant unit
     - ``wfq_grant``
     - Grant port, grant queue, MAC credit counter, decision enable
   * - Ring unit
     - ``wfq_ring``
     - Ring node in the ``ring_clk`` domain, frame decode, register map, level handshake into the core

1.3 Sizing
----------

A summary entry holds the least and second-least start tags, the head finish tag, a 16-bit valid mask and the row
pointer, 80 bits in all. The summary array and the row unit grow with ``SUMMARY_ENTRIES``, while the other units
keep their size. The accepted range is 48 to 128, and throughput does not depend on it.

The first synthesis of the whole block, at ``SUMMARY_ENTRIES`` = 128, gave 136,808 cells (run record R01). This is
1.8 times the planned 75,000 and more than one sign-off level fits on the build machine. The split by unit measured
at 128 entries is listed below, and it takes the place of the plan's unit estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Cells at 128 entries
   * - Summary array
     - 78,045
   * - Row unit
     - 38,822
   * - Tag unit
     - 6,927
   * - Flow context
     - 4,293
   * - Ring unit
     - 1,058
   * - Virtual-time unit
     - 773
   * - Grant unit
     - 438

``SUMMARY_ENTRIES`` is therefore set to 48, the bottom of the accepted range and the value that comes nearest 75,000
cells. The block then holds up to 384 flows at once, and the sublist bound of section 4.4 holds at this size. Cell
counts at 48 entries belong to the run records and are not repeated here.

At 48 entries the summary array takes about 750 cells per entry and the row unit about 38,000 cells, against the
plan's 350 and 16,000 (run record R11, section 1). An entry holds 96 register bits, each with up to five sources,
and each bit of the library's only flop with a scan twin gives QN alone, so most register bits also drive an
inverter. The row unit holds the 768-bit row four times. Release 1.2 turns register enables into clock gates in
synthesis, which removes the hold multiplexer of every enabled bit and most of their inverters, and reorders the
scan chains after the clock tree, which removes most hold delay from the scan hops.

2 Decision slot
===============

2.1 Slot cycles
---------------

A slot is three core cycles, C0, C1 and C2, given by the one-hot ``slot_phase`` counter, which resets to C0. The
decision loop closes within one slot, and the synchronous reads of the two memories are its stage boundaries. The
decision path is shown below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Decision path
   * - C0
     - The least start tag of each summary entry is compared with the threshold T, each group of eight entries
       against its own copy of T. The first eligible entry in finish order is taken, and its row pointer drives the
       sublist-store read address. Each store column of three macros takes the address and read enable from its own
       select, steered by its own registered copy of the C0 flag.
   * - C1
     - The row leaves the macros. The first eligible entry of the row in finish order is taken. Its flow reaches the
       grant read address of both flow-context halves through a tree of 2:1 selects steered by the eligible bits.
   * - C2
     - Head length L and weight reciprocal R leave the flow context, or L comes from an in-flight record (section
       5). The winner's valid bit is cleared, the entry's new least start tag is selected, V is updated and the grant
       is registered.

Beside the decision path the summary array, the row unit and the tag unit prepare the next update of V and the
insertions. Their work in each cycle is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work beside the decision path
   * - C0
     - The summary entries are taken in groups of four. Each group is ordered by least start tag from the tags that
       land at the end of C0, and its first two places are registered. The row unit can plan the head-status
       reinsertion that is in the tag unit's insertion register. The ages take the crossings of the V update that
       ended the last C2 (section 3.5).
   * - C1
     - A group whose first place is the winner's entry offers its second place instead. A four-way node over four
       groups gives one least start tag for each 16 entries, and these are registered. The row unit orders each
       group of four flows of the winner's row by start tag, for the delete, and registers the least start tags of
       the insertions landing in the slot and of the pending insertions (section 3.3).
   * - C2
     - Virtual time takes these tags, the new least start tag of the winner's entry and the least start tag of the
       rows landing in the slot. The row unit removes the winner from the order of its group and forms the least
       and second-least start tags of the entry after the delete.

This least-start tree therefore runs over C0, C1 and C2, one stage in each. The free-row pool changes only when an
operation lands at the end of C2, so the first free row is found a cycle early and registered.

A decision is made only when the decision enable is high at C0. It requires a MAC credit, room in the grant queue,
fewer than four grants outstanding and a non-empty structure. Otherwise the slot makes no grant.

Ties in finish tag go to the entry inserted earlier. An insertion is placed after every entry with an equal finish
tag, and within one slot the head-status reinsertion counts as earlier than the enqueue insertion.

2.2 Throughput
--------------

One decision every three cycles of 0.900 ns is 1.111 GHz / 3 = 370.4 M decisions/s, or 333.3 decisions per 1,000
cycles. A 400 Gb/s group sending 115-byte frames occupies 135 bytes of line time per frame and sends
400 × 10^9 / (135 × 8) = 370.4 M frames/s, one frame per slot. The enqueue port accepts one new flow per slot at the
same rate. The sustained-workload run must show at least 333 grants and at least 333 enqueues per 1,000 cycles.

3 Tags and virtual time
=======================

3.1 Tag unit and weight reciprocal
----------------------------------

A tag counts port time in units of 128 bytes. Tags are 19 bits wide and compared modulo 2^19, with a at or before b
when (b − a) mod 2^19 is below 2^18. The unit is chosen as the smallest power of two that keeps the tag increment of
one frame below 2^17, for the reason given in section 3.4. With the largest frame of 16,383 bytes and the smallest
share of about 1/1,024, one frame can take up to 16,383 × 1,023.75 ≈ 16.8 MB of port time. Divided by 2^17 this is
just under 128 bytes, which sets the unit.

The weight reciprocal is R = 4 / w, an unsigned 12-bit number with two fraction bits. Its range 4 to 4,095 covers
shares from the whole port (R = 4) down to 4 / 4,095, about 1/1,024 of the port. The two fraction bits give a step
of 0.25 in 1/w, which is fine at the small shares where many flows share the port. A frame of L bytes at share w
takes L / w bytes of port time, which is L × (R / 4) / 128 = L × R / 512 tag units. The finish increment is
therefore

   Δ = ceil(L × R / 512),

and its largest value is ceil(16,383 × 4,095 / 512) = ceil(131,032.002) = 131,033, which is below 2^17 = 131,072.
Rounding up charges a flow at most one unit more than its exact share per frame. The ring may write values from 4 to
4,095.

3.2 Start and finish tags
-------------------------

Every insertion carries a start tag S and a finish tag F = S + Δ. The start tag depends on where the insertion comes
from, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Insertion
     - Start tag
   * - Enqueue with the new-flow flag, age below 3
     - S = max(V, F_last), with F_last from the flow context, or forwarded from the answered empty record of the
       flow or from the pending empty-status register
   * - Enqueue with the new-flow flag, age 3
     - S = V
   * - Non-empty head status (reinsertion)
     - S = max(V, F_winner), with F_winner and R from the in-flight record of the flow

All maxima and minima on tags are taken modulo 2^19 relative to V. The length in the finish tag is the length given
with the enqueue, or the new head length given with the head status.

Each source takes V at a fixed stage. An enqueue takes V in the C0 cycle in which its context read returns F_last
and R. A reinsertion takes V in the cycle in which its head status is issued to the tag arithmetic. A status is
issued in the cycle after its transfer edge, while it is in the head-status input register, or later while an earlier
status waits to issue or the multiplier stage is held behind both full insertion registers. A later wait in the
insertion queue of the row unit delays the insertion but does not change its start tag. From the edge that takes V,
the start tag holds V back as a candidate of S_floor (section 3.3) until the flow is granted.

An enqueue with the new-flow flag makes its context read in the first C2 it can use, and it does not wait for an
empty head status of its flow to be written. F_last is forwarded from the answered empty record of the flow while the
low-half write of that status is queued, then from the pending empty-status register until its high-half write lands
in the C0 after the low-half write, and it comes from the flow context after that. R always comes from the context,
because a weight write updates the context, the records and the pending register alike. A forwarded F_last comes with
the age of its status, counted from the answer (section 3.5).

The low-half write of the enqueue in C0 supersedes a queued low-half write of the empty status of its flow, and a
status answered for a flow supersedes a queued low-half write of an older status of the same flow. A superseded write
leaves the macro unwritten when its turn comes, so it cannot land over the newer one. The high-half write and age
restart of a superseded empty status still follow in turn.

A winner is normally taken with its start tag at or below V. When every stored start tag is above V, the threshold
of section 3.3 lets the winner be taken early, with S_winner above V. Its in-flight record then keeps
F_winner − (S_winner − V) in place of F_winner, with V as it was before the update at the grant. The flow is charged
from V for that frame. An early grant then moves its next start tag no further ahead of V than a grant at V would.

3.3 Virtual time and threshold
------------------------------

V is 26 bits. V[25:7] is the 19-bit tag integer and V[6:0] the byte fraction. V thus counts bytes of port time and
wraps together with the tags. At each grant V is updated to

   V' = max(V + L, S_floor),

where L is the granted length in bytes and S_floor is the least of the start tags stored after the delete and
insertions of this slot and the finish tags held in the in-flight records, the record of this slot's winner
included. Each record holds the finish tag as charged in section 3.2, so an early winner enters S_floor with
F_winner − (S_winner − V). The next start tag of an in-flight flow is at least the finish tag of its record.
Including those tags keeps V from passing the next start tag of a flow that is in flight. When nothing is stored or
in flight, V' = V + L.

The candidates for S_floor are listed below, with the insertions or flows that each covers and the point at which
it is taken for the V update at the end of C2. At 48 entries these are eight candidates.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Candidate
     - Covers
     - Taken
   * - Least start tag of each group of 16 summary entries, three at 48 entries
     - Every stored flow outside the winner's entry, by the least-start tree of section 2.1
     - Registered at the C1 edge, from the entries as they stand in C0
   * - New least start tag of the winner's entry
     - The flows left in the winner's entry after the delete
     - Formed in C2
   * - Least start tag of the landing insertions
     - The one or two insertions of the row operation that lands at the end of this C2
     - Registered at the C1 edge
   * - Least start tag of the pending insertions
     - The insertion planned in C0 when the front operation of the row unit is an insertion, the six entries of
       the row unit's enqueue queue, and the tag stage, insertion register and skid entry of the tag unit's
       enqueue path
     - Registered at the C1 edge
   * - Least finish tag of the in-flight records
     - Every record that is not answered by an empty status and not yet handed to the row unit as a reinsertion
     - Two registered levels, from the records as they stand in C0. A record whose empty status is in the
       head-status input register in C0 still counts in that slot and leaves from the next.
   * - Charged finish tag of this slot's winner
     - The grant of this slot
     - Formed in C2

An enqueue takes V at the C0 edge and sits in the tag stage through C1, so the V update at the end of that slot
counts it already. It then moves through the insertion register, the skid entry, the queue and the planned and
landing insertions into a summary entry, and each of these is a candidate, so it is counted at every later update
until its grant. A reinsertion starts at or after the finish tag of its record, so the record stands for it from the
cycle that takes V until the row unit takes the reinsertion. Taken in C0 it is the planned insertion, and taken in C1
it is covered by its record until the end of that slot and lands in the next.

All pairs of candidates are compared at once, and S_floor is the candidate at or before every other. Each candidate
is also compared with V + L. The difference V − 128 × C for candidate C comes from registers, so only a short carry
out of the low 14 bits follows the head length, and these compares run beside the V + L add. The select of V' comes
last.

The pairwise minimum equals the minimum that a tree of two-input minimums would give only while all candidates lie
less than 2^18 apart, because only there is the modular order total. Section 3.4 shows that the candidates of one
slot always lie less than 2^18 apart.

The eligibility threshold used at C0 is T = max(V, S_min_stored), where S_min_stored is the least start tag over the
summary entries. A non-empty structure therefore always has an eligible flow, and a slot with a decision enable
never goes idle while a flow is stored. T is loaded with V at the end of C2 into one copy for each eight summary
entries and one more for the landing registers of the summary array, seven copies at 48 entries. Each group of eight
entries compares against its own copy in C0.

3.4 Largest tag span
--------------------

The modular compare orders two tags correctly when they are less than 2^18 = 262,144 units apart. This section
bounds every tag against V and then each pair of tags that a compare of the design meets. Two finish tags can lie
more than 2^18 apart, so the finish-tag compares of an insertion use the banded order given at the end of the
section.

First, a finish tag exceeds its own start tag by at most Δmax = 131,033, which is below 2^17.

Second, the next start tag of a flow stays less than 2^17 ahead of V. A winner is taken with S_winner at or below V
at the grant, or its record is charged from V as section 3.2 states. The finish tag in its record is therefore at
most V + Δ, with V taken at the grant. The grant then advances the tag integer of V by at least floor(L / 128)
units, because V' is at least V + L in bytes. Seen from V after the grant, the finish tag in the record is therefore
at most Δ − floor(L / 128) ahead. This is largest for a frame of 16,383 bytes at R = 4,095:

   ceil(16,383 × 4,095 / 512) − floor(16,383 / 128) = 131,033 − 127 = 130,906 units.

V never decreases, and the margin only grows while the flow is in flight or idle. A reinsertion starts at
S = max(V, F_winner) and an enqueue of an idle flow at S = max(V, F_last), where F_last is the finish tag of the
last grant of that flow. Both are V or a finish tag bounded as above. A start tag is therefore at most 130,906
units, and less than 2^17, ahead of V when it is made.

Third, a finish tag lies at most 130,906 + 131,033 = 261,939 units ahead of V.

Fourth, a tag falls behind V only while its flow waits as eligible, stored or on its way into the structure. The
bound below holds whatever the shares 4 / R of the backlogged flows sum to. Shares that sum to at most 1 do not keep
the lag within one frame of the largest length, because the next frame of a flow is out of the structure during the
loop of section 4.6. Once V passes the finish tag F of a waiting flow, every start tag made later is at least V, so
every frame with a finish tag at or before F already exists, stored, on its way in or in flight. Each other flow
holds at most one such frame that is not yet granted, and V moves by at most 128 units at each grant, because the
waiting flow's start tag is a floor candidate behind V, whether the flow is stored or still on its way in (section
3.3). While every grant after V passes F goes to a frame that finishes at or before F, as it does once the flow is
stored, V therefore passes F by at most 8 × ``SUMMARY_ENTRIES`` × 128 = 49,152 units.

Fifth, an insertion takes V at a fixed stage (section 3.2) and lands a few slots later, three without contention by
section 4.5. Each grant in between moves V by at most 128 units past the insertion's start tag, because that start
tag is a floor candidate. P denotes this movement, 128 units for each grant between the stage that takes V and the
landing. The insertion's own finish tag therefore lands up to P − Δ behind V, and more grants can follow before it
is granted. If a grant after V passes F goes to a frame that finishes after F, no stored frame then finishes at or
before F. Only the frames on their way in at that grant can still go before the insertion, at most 16 besides its
own: the tag stage, insertion register and skid entry of the enqueue path, the multiplier stage and the two
insertion registers of the reinsertion path, the row unit's queue of six and the two insertions each of the planned
and the landing operation. Otherwise the count of the fourth point holds. Finish tags therefore lie at most

   B = max(49,152, P + 16 × 128) = max(49,152, P + 2,048)

units behind V, and start tags at most B + 131,033. The bounds of this section hold while P is at most 62,976 units,
that is while an insertion lands within 492 grants of taking V. Three limits set this figure: B at most 2^16 for the
banded order below, 261,939 + P below 5 × 2^16 for the same order ahead of V, and B + 384 + 196,608 below 2^18 for
the idle window of section 3.5, which binds first: at 493 grants the sum reaches 2^18. At that limit B is 65,024 and
start tags lie at most 196,057 units behind V. Section 4.4.5 bounds the wait of the row unit's policy.

Sixth, the winner is the eligible flow with the least finish tag. A finish tag F given by a grant is therefore at or
before the finish tag of every flow that was stored and eligible at that grant. For any stored or pending start tag
S_X, either X was stored and eligible at the grant, and F ≤ S_X + Δ_X, or X took V after the grant or was pending
or not eligible at it, and S_X is at least V at the grant less P. In both cases F lies at most 131,033 + P units
ahead of S_X, and a start tag made from F lies at most that far ahead of S_X too.

The compares of the design and the largest span that each can meet are listed below, in units.

.. list-table::
   :header-rows: 1
   :widths: 30 28 16 26

   * - Compare
     - Tags met
     - Largest span
     - Reason
   * - Eligibility in C0 and C1, and of landing and owed summary entries
     - Start tag against T
     - B + 131,033, or 130,906 + P
     - T = V while a stored start tag lies behind V. Otherwise every stored start tag is above V.
   * - Early winner test in the tag unit
     - Start tag against V
     - B + 131,033
     - Fifth and Second
   * - Least-start tree, row order of four, least of the queue and of the other pending insertions, the stored
       least of T
     - Start tag against start tag
     - B + 131,033, or 131,033 + P
     - Fifth and Sixth
   * - S_floor pairs of section 3.3
     - Start tags and in-flight finish tags
     - B + 131,033, or 131,033 + P
     - Fifth and Sixth. Two finish tags in flight lie within B + 131,033.
   * - Floor candidates against V + L
     - Start or finish tag against V
     - B + 131,033
     - Fifth and Second
   * - Reinsertion start, max(V, F_winner)
     - Record finish tag against V
     - 131,033
     - Second and Fifth
   * - Enqueue start, max(V, F_last), age below 3
     - Last finish tag against V
     - B + 196,992
     - Section 3.5
   * - Least finish tag of the in-flight records
     - Finish tag against finish tag
     - B + 131,033
     - Second and Fifth
   * - Insertion position in a row, order of two insertions into one row, insertion-target search
     - Finish tag against finish tag
     - 261,939 + P + B
     - Banded order below

Every compare but the last meets two tags less than 2^18 apart, where the 19-bit modular compare is exact. The pair
of the floor compare formed from the separate bounds, a stored start tag 131,161 units behind V and a winner's finish
tag 131,033 ahead, cannot occur, because by the sixth point such a finish tag lies at most 131,033 + P ahead of the
start tag.

Finish tags lie from B units behind V to 261,939 + P ahead, a range wider than 2^18. For example, an enqueue
of one byte takes V, and two grants land before it does, the first moving V by 128 units. The second winner is taken
early and charged from the newer V. Its reinsertion then finishes 2 × 131,033 units after that V and 262,193 units
after the finish tag of the enqueue. The insertion compares of finish tags therefore use a banded order. With b = (F[18:16] − V[18:16]) mod 8
for a finish tag F, a tag with b of 7, 0 or 1 lies less than 2^17 ahead of V, and a tag with b of 3, 4 or 5 lies
2^17 or more ahead. When one tag of a pair falls in the first band and the other in the second, the first is the
earlier. Every other pair is ordered by the modular compare. A pair 2^18 or more apart always has one tag less than
2^16 ahead of V and the other at least 3 × 2^16 ahead, so the order is exact while every finish tag lies from 2^16
behind V to less than 5 × 2^16 = 327,680 ahead of it, which the limit on P keeps.

The bounds assume that every last finish tag comes from a grant. A CTX_HIGH write (wfq_sched Interface, section
4.3) does not change the age of its flow (section 3.5). An idle flow of age 3 starts its next enqueue at V whatever
tag was written. Below age 3, V has advanced by less than 3 × 2^16 units since the write, so a tag written at most
2^16 = 65,536 units behind V lies less than 2^18 behind V at the enqueue, and max(V, F_last) is exact. A tag written
at most 130,906 units ahead of V keeps the start tag within the second point. The written tag must therefore lie
between V − 65,536 and V + 130,906, with V taken at the write, or the flow can start far ahead of V.

The spans reached by the tag_wrap run of the testbench on the RTL of commit ac59c4b are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Measure
     - Reached
     - Bound
   * - Stored start tag behind V, six flows of share 1 beside one flow of R = 4,095
     - 131,575
     - B + 131,033
   * - In-flight finish tag ahead of V
     - 131,033
     - 131,033
   * - Floor candidates of one grant
     - 131,319
     - B + 131,033
   * - Finish tags of an insertion and a stored flow
     - 262,193
     - 261,939 + P + B

In the same run on the RTL of commit c13cad8, a one-byte enqueue takes V in the slot of the grant of the only stored
flow, whose frame of 16,383 bytes at R = 4,095 finishes 131,033 units ahead. In each of its three transfer cycles V
ends 127 units past the enqueue's start tag, the advance of V + L for the granted frame. On the RTL before that
commit the enqueue was not yet a floor candidate, V ended 131,033 units past its start tag and a flow at V was
granted ahead of it.

3.5 Idle aliasing
-----------------

A flow that stays idle keeps its last finish tag in the context while V moves on. After long enough the tag would
alias, and max(V, F_last) could place the flow far ahead of V. A 2-bit saturating age per flow, held in flops in
``wfq_flow_ctx``, detects this. The age counts the multiples of 2^16 that the tag integer V[25:7] crosses, counted
from its top three bits V[25:23]. It saturates at 3, and the core reset clears it. V changes only at the edge that
ends C2. One update crosses at most two multiples, because it moves V at most to the charged finish tag of its
winner, 131,033 units ahead. In the next C0 the crossings of that update are taken as V[25:23] less its value before
the update, and at the end of that C0 they are added at once to every age, saturating at 3.

The age of a flow restarts from 0 in the answer cycle of an empty head status of the flow, the cycle in which the
status is in the head-status input register, and it counts the crossings of every later update. An answer in C0
does not count the crossings of that C0, because their update came before the answer. The restart is written with
the high half of the empty-status write in C0 and carries the crossings counted since the answer together with those
of that C0, so the age reads as if it had restarted at the answer. An enqueue reads the age of its flow in C2, and
the crossings of the update at the end of that C2 are added in C0, where its start tag takes V, so the age always
agrees with the V that the start tag takes. The context word holds no generation count, and the weight reciprocal
has all 12 bits of its field.

The ages are kept in 32 groups of 32 flows. Each group sits behind one clock gate, which opens only for a restart
of one of its flows and during the core reset. Beside each group a 2-bit count, saturating at 3, holds the crossings
that the group has missed since it was last written. A read adds that count to the stored age, and a restart
rewrites the whole group with the missed crossings and those of its C0 added. The answered in-flight records and the
pending empty-status register hold a count of the same kind for the restart.

After k crossings since the flow went idle, V has advanced by more than (k − 1) × 2^16 and less than (k + 1) × 2^16
units. The age therefore gives the following guarantees.

* Age 3 means that V has advanced by more than 2 × 2^16 = 131,072 units. The flow went idle with F_last at most
  130,906 units ahead of V. F_last now lies behind V, and S = V is the result that max(V, F_last) would give without
  aliasing. This holds however long the flow has been idle, also after any number of wraps of V.
* Age 0, 1 or 2 means that V has advanced by less than 3 × 2^16 = 196,608 units. When the flow went idle, F_last was
  at least V − (B + 384), because its frame was granted before V passed F_last by more than B units (section 3.4)
  and at most three more grants of at most 128 units each came before the head status. F_last therefore lies
  between V − (B + 196,992) and V + 130,906. B is 49,152 while insertions land within 368 grants of taking V, which
  gives V − 246,144, and at most 65,024 at the limit on P, which gives V − 262,016. Both lie inside the modular
  window of ±2^18, where the compare in max(V, F_last) is exact.

The age cannot tell a flow idle for at least 2 × 2^16 and less than 3 × 2^16 units of V, which may still have age 2,
from a recently idle one. Such a flow keeps S = max(V, F_last). This is correct, because F_last then lies behind V
and the compare, still inside the window, gives V. The window in use reaches from V − 262,016 to V + 130,906 at the
limit on P, which leaves 128 units to the 2^18 limit behind V.

An enqueue that follows an empty head status of its flow before the high half of that status is written takes
F_last forwarded, as section 3.2 states. Its age is then the crossings counted by the record or the pending
register since the answer, with those of the C0 that takes V added, which is the age that the restart will write.
V can move by up to about 131,000 units a grant while the status waits for its writes, so the forwarded tag needs
the age as much as a stored one.

4 Insertions and sublist maintenance
====================================

4.1 Insertion sources
---------------------

Backlogged flows are held in up to ``SUMMARY_ENTRIES`` sublists of 16 entries, one row each in the sublist store.
Each row is kept in finish order, with the flow and both tags per entry. A granted flow leaves the structure and
returns by reinsertion when its head status reports more frames.

Each slot serves up to two insertions. The head-status reinsertion cannot be refused, and there is at most one per
grant. Enqueue insertions wait in a queue of six behind the tag arithmetic, and the tag unit keeps two reinsertions
ready, in its insertion register and a second register behind it, in record order. Each source has separate tag arithmetic
and target search. Two insertions into one sublist in a slot are made as one read-modify-write. A row written in a
slot is forwarded to reads of it in the next two slots.

4.2 Store port budget
---------------------

The two-port store gives three row reads and three row writes per slot. The decision takes one read. The other two
reads and the three writes serve, in this order of priority, an owed merge, the head-status reinsertion and the
enqueue insertions. Maintenance uses the read and write of the reinsertion in slots without one, and two enqueue
insertions may go in one slot when nothing else needs the ports, which wins back an enqueue slot lost to
maintenance. In the row unit as built, a slot that plans a merge makes no insertion (section 4.4.1). The uses in one slot are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Use
     - Reads
     - Writes
   * - Decision, read address in C0
     - 1
     - 0
   * - Head-status reinsertion, or maintenance when there is none
     - 1
     - 1
   * - Enqueue insertion
     - 1
     - 1
   * - Second enqueue insertion, or the extra write of a move or split
     - 0
     - 1
   * - Total
     - 3
     - 3

4.3 Full rows, deletes and merges
---------------------------------

An insertion into a full row splits it into rows of 8 and 9, using a free row, while more than eight summary
entries are free (fewer than 40 sublists at N = 48). A split needs one more write and no other read, so it leaves
both halves with room and keeps the next slot's insertions going. With eight free entries or fewer the row first
moves its tail entry to the head of the next sublist, if that sublist has room, or else its head entry to the tail
of the previous sublist, if that one has room, and it splits only when both neighbours are full. A move is a
read-modify-write of the neighbour, one more read and one more write.

A delete writes no row. It clears the winner's bit in the valid mask of the summary entry, and the row is compacted
the next time it is written. When a delete leaves sublist i with c_i + c_(i−1) ≤ 16 or c_i + c_(i+1) ≤ 16, a merge
of that pair is owed. A split beside a neighbour of 8 flows or fewer owes a merge in the same way. The merge compacts both rows into the left one, which keeps finish order, returns the other
row to the free pool and removes its summary entry.

``qm_enq_ready`` is low while backlogged and in-flight flows number ``8 * SUMMARY_ENTRIES``, which is 384 in the
configured block, because a reinsertion cannot be refused.

4.4 Sublist bound
-----------------

The invariant is that any two finish-adjacent sublists hold at least 17 entries together, except for pairs whose
merge is owed. A pair is owed a merge while its counts sum to 16 or fewer, and m denotes the number of merges that
would clear every such pair. Carrying out those merges leaves a structure in which the invariant holds everywhere,
since a merged sublist is larger than either part. In that structure the k − m sublists contain floor((k − m) / 2)
disjoint adjacent pairs of at least 17 entries each, and together they hold the S stored flows, at most 8N for
N = ``SUMMARY_ENTRIES``. So 17 × floor((k − m) / 2) ≤ S, and

   k ≤ 2 × floor(S / 17) + 1 + m.

The bound with no merge owed is worked out below for the two ends of the accepted range.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - N
     - Flows 8N
     - 2 × floor(8N / 17) + 1
     - Owed merges that fit in N
   * - 128
     - 1,024
     - 2 × 60 + 1 = 121
     - 7
   * - 48
     - 384
     - 2 × 22 + 1 = 45
     - 3

The row unit never makes more than N sublists, because a split is refused while every summary entry is in use, or
all but one while another split is landing. The bound above decides how far below N the count stays, and that
depends on how long merges can be kept owed.

4.4.1 Row-unit policy as built
..............................

The slot model in ``model/row_model.py`` plays the row unit of ``wfq_row`` and ``wfq_summary`` slot by slot. It
represents the following behaviour of the RTL.

* An operation is planned in C0 and C1 of one slot against the summary entries as the previous slot left them, and
  lands at the end of C2 of the next slot. The delete of a decision lands at the end of its own slot. An insertion
  still landing is projected into the counts that the plan reads, but not into the heads that the target search
  compares, and a row of a merge, move or split still landing is not used by the plan at all.
* An insertion with finish tag k waits a slot when an insertion x still landing in a row other than entry 0 has
  x ≤ k in banded order while k's search ends before that row. The delete of the slot between can move the row's
  head past x, and k would then be placed ahead of x in the sublist before (findings C15 and C19 of the wfq_sched
  Design Review). This holds for both insertions of the landing operation, the second one checked against the row
  it lands in.
* In C0 the first pair in finish order whose counts sum to 16 or fewer and that shares no row with the operation
  still landing is merged. A slot that plans a merge makes no insertion.
* Otherwise C0 plans the primary insertion. It is the head-status reinsertion in the tag unit's insertion register,
  else the head of the enqueue queue. The queue holds six insertions behind the tag unit's input, tag, insertion
  and skid registers. A queue head refused in two slots goes first, and the reinsertion then waits.
* A full target row splits into rows of 8 and 9 while the summary holds fewer than N − 8 sublists. From N − 8
  sublists on it moves its tail entry to the next sublist, or else its head entry to the previous one, when that
  sublist has room and is not being written. It then splits when both neighbours are full or absent, or when a
  neighbour with room is being written and the previous sublist holds at least 9 entries and the next at least 8
  (or is absent). Otherwise the insertion waits.
* In C1 a secondary insertion is planned. When the primary is the reinsertion, it is the next reinsertion from the
  tag unit's second register while the queue holds fewer than four insertions, else the queue head. Otherwise it is
  the reinsertion, if the queue head has not gone first and the queue holds no second insertion, or else the second
  queued insertion. It goes into a row that holds at most 15 entries, or into the primary's row when both fit in 17
  with the primary's move or split. It is not planned when the primary overflows its row. With no primary, the
  reinsertion goes alone. On equal finish tags a reinsertion goes ahead of an enqueue insertion, and two
  reinsertions keep record order.
* The decision is held while the queue head has lost four slots to merges.
* A sublist emptied by a delete keeps its summary entry, count 0 and its head until it is merged.

The model abstracts the rest. It keeps each sublist as a list of entries and applies a landing to it exactly, which
the RTL achieves by forwarding rows, so the store ports, images and compaction are not modelled. The reinsertion is
offered to the secondary insertion in the slot of its head status and to the primary from the next slot on. Credits
are always available, at most four grants are outstanding and sixteen records held, and the QM answers a grant
four slots after it. Ring accesses take no enqueue slot. Traffic from tags (the C3, random and deep-flow workloads) uses
the tag arithmetic of section 3 and picks the first eligible flow. The adversaries choose each insertion's sublist
and each winner freely, without regard to eligibility, so they can reach states that real tags cannot, but no run of
them covers every choice.

4.4.2 Scaled rows
.................

The scaled search visits every state reachable on counts alone, for rows of 4 to 8 entries with the thresholds
scaled (halves of C/2 and C/2 + 1, neighbours of C/2 + 1 and C/2 for a split beside a row being written). In each
slot the adversary chooses the winner's row and the targets of the primary and secondary insertions, each or none,
and the stored flows stay within the given total. Decisions are never held and an insertion source is never
missing, so the search covers every choice of the row unit and more. A full row splits first while the sublists
number less than the bound with no merge owed minus one, which mirrors the full size, where split first stops at 40
sublists against a bound of 45. The results are listed below, from ``python3 model/row_model.py --scaled`` at
commit b704531 (run time 64 s).

=====  =======  =====  =======  ========  ==============  ============  ===========
Row    Entries  Flows  States   Most      Bound with no   Most sparse   Most owed
                                sublists  merge owed      pairs         merges
=====  =======  =====  =======  ========  ==============  ============  ===========
4      5        10     3,483    5         5               4             3
4      6        12     7,934    5         5               4             3
4      9        14     16,941   6         5               4             3
6      8        17     28,414   5         5               4             3
6      8        18     41,608   5         5               4             3
8      8        22     81,496   5         5               4             3
8      8        24     158,415  5         5               4             3
=====  =======  =====  =======  ========  ==============  ============  ===========

The policy exceeds the bound with no merge owed by one sublist in one of the seven configurations, and by two in
none. Because a merge takes the first sparse pair that shares no row with the operation still landing, no pair can
be kept waiting by insertions into its rows, and the owed merges stay at 3 in every configuration (4 in the policy
of release 1.0).

4.4.3 Full size
...............

The same run plays a sequence on counts at N = 48. It starts from 45 sublists alternating 1 and 16 (375 flows)
and fills the first row from the second while each slot inserts into the first row. In the policy of release 1.0
that kept the first sparse pair's merge waiting and reached 46 sublists in slot 32. Now the second pair, of 14 and 1
flows, is merged in slot 1 because it is clear of the landing row, and the sequence never passes 45 sublists. The
same sequence through the slot model with entries and tags also stays at 45 sublists (379 flows active). No run of
the model at 48 entries passes 45 sublists, the bound with no merge owed, so there is no sequence above it to play on
the RTL. ``sublist_bound`` holds every run of the testbench to 46, the scaled search exceeds the bound by one in one
configuration, and section 11.3 shows that 47 sublists cannot be reached at 48 entries.

The full-size runs play the patterns below, each with three seeds where seeded and 6,000 measured slots after the
fill.

* Sublists alternating 16 and 1, preloaded up to the bound, with adversaries that fill full rows, raise the sublist
  count or keep the first merge waiting.
* Greedy and random adversaries from an empty structure.
* Equal-weight flows of one frame each, case C3 of the wfq_sched Design Review.
* Random weights and lengths with one frame per flow.
* The workload run of the testbench, 352 flows of one frame with lengths of 1 to 16,383 bytes, with every weight
  reciprocal at 4,095 as in that run, at 64 and at 4.
* Deep flows of up to eight frames, with new flows arriving.
* Rate adversaries, which aim at the enqueue rate.

The figures below come from ``make model`` at commit b704531, which runs ``python3 model/row_model.py --entries 48``
(285 s) and ``--entries 128`` (704 s), with the most and least values over the runs of each pattern.

The results are listed below. The order breaks count the slots in which a sublist left finish order.

==============================  ====  ========  ======  ======  ==========  ==========  ======
Pattern                         N     Most      Most    Most    Least       Least       Order
                                      sublists  sparse  owed    enqueues    grants      breaks
                                                pairs   merges  per 1,000   per 1,000
                                                                cycles      cycles
==============================  ====  ========  ======  ======  ==========  ==========  ======
Alternating 16 and 1            128   121       11      6       –           –           0
Alternating 16 and 1            48    45        8       5       –           –           0
Greedy and random adversaries   128   101       6       4       –           –           0
Greedy and random adversaries   48    41        6       3       –           –           0
One frame per flow (C3)         128   66        2       2       333.3       333.3       0
One frame per flow (C3)         48    26        2       2       333.3       333.3       0
Random, one frame per flow      128   99        2       2       333.3       333.3       0
Random, one frame per flow      48    39        2       2       333.3       333.3       0
Workload run, reciprocal 4,095  128   94        3       2       333.3       333.3       0
Workload run, reciprocal 4,095  48    35        4       3       333.3       333.3       0
Workload run, reciprocal 64     128   101       2       2       333.3       333.3       0
Workload run, reciprocal 64     48    38        2       2       333.3       333.3       0
Workload run, reciprocal 4      128   94        2       2       333.3       333.3       0
Workload run, reciprocal 4      48    33        2       2       333.3       333.3       0
Deep flows and new flows        128   101       2       2       333.3       333.3       0
Deep flows and new flows        48    39        2       2       333.3       333.3       0
Rate adversaries                128   119       4       3       319.2       316.3       0
Rate adversaries                48    42        4       3       224.6       327.9       0
==============================  ====  ========  ======  ======  ==========  ==========  ======

Every required pattern gives 333.3 enqueues and 333.3 grants per 1,000 cycles at both sizes, and ``make model``
holds each run to that figure. In release 1.0 the same runs gave 314.1 enqueues for case C3, 315.0 for the workload
run at reciprocal 64 and 256.8 grants with deep flows at 48 entries. Split first keeps the tail rows from staying
full, the order check and the second reinsertion keep both insertion sources moving, and the sixteen records and the
queue of six absorb the slots lost to merges. The rate adversaries, which aim at the enqueue rate with insertions
chosen freely, stay below 333 (224.6 enqueues and 327.9 grants at 48 entries). They are not a workload of the
specification. The most owed merges are 5 at 48 entries and 6 at 128, within the bound of section 4.4.5, and no run
breaks finish order.

4.4.4 Row-unit assertions
.........................

The RTL is held to the results above by the assertions listed below: ``sublist_bound``, ``sparse_pairs`` and
``owed_merges`` at the end of ``wfq_summary``, ``merge_planned``, ``crowded_split``, ``sublist_order`` and
``row_wait`` among the checks of ``wfq_row``, and ``tag_wait`` among those of ``wfq_tag``. They are active in every
run of the testbench, and synthesis ignores them: ``make synth`` keeps 14,090 registers with and without the set of
release 1.1, whose arrays and counters drive no output. The summary's counts and valid bits change only at the landing edge
that ends C2, and so does the operation still landing. In C1 and C2 both therefore hold what the plan saw in C0. The
assertions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 34 22 30

   * - Assertion
     - Property
     - Sampled
     - Reason
   * - ``sublist_bound``
     - At most 2 × floor(8N / 17) + 2 = 46 sublists at N = 48, and a split lands only while a summary entry is free
     - In C2, before the landing edge, with the merge that lands at that edge counted as made
     - 46 sublists are reached and 47 cannot be (section 11.3)
   * - ``merge_planned``
     - When a pair of adjacent sublists holds 16 flows or fewer and shares no row with the operation still landing,
       a merge of the first such pair in finish order is planned
     - In C1, on the plan registered at the end of C0
     - Step 2 of the argument in section 11.3
   * - ``crowded_split``
     - With 2 × floor(8N / 17) + 1 = 45 or more sublists at N = 48, a split is planned only while a pair of 16 flows
       or fewer exists
     - In C2, on the plan as revised in C1 for the secondary insertion
     - Such a split needs more than 384 flows, as derived below
   * - ``sparse_pairs``
     - Every pair of adjacent sublists that holds 16 flows or fewer is owed. It was so before the landing, the
       landing's delete reached one of its sublists, it holds a half of a split that landed with at most N − 8
       sublists, or it shares a sublist with such a pair.
     - In the C0 after each landing
     - Only deletes and split-first splits leave such pairs (section 4.3). A split planned with fewer than N − 8
       sublists lands with at most one more. It first showed finding C9 of the wfq_sched Design Review.
   * - ``owed_merges``
     - The merges that would clear every pair of 16 flows or fewer, each merged sublist checked again against the
       one before it, number at most 8
     - In the C0 after each landing
     - The bound of section 4.4.5
   * - ``sublist_order``
     - The last flow of every stored sublist finishes at or before the first flow of the next stored sublist, in
       banded order, with the finish tags taken from a copy of each row as last written
     - In every C0
     - Finding C15 of the wfq_sched Design Review
   * - ``tag_wait``, ``row_wait``
     - At most 92 decisions from an insertion taking V to its hand-over to the row unit, and at most 400 from there
       to its landing, a decision at the landing edge included
     - At each hand-over and each landing
     - Together the limit of 492 grants of section 3.4

The rows of the operation still landing are its row A and, when it has one, its row B, which is the merge partner,
the spill neighbour or the row of the secondary insertion. Row B counts even when the move planned into it is not
needed because a delete made room in row A. These rows are the only reason that ``merge_planned`` admits for a pair
passed over. The row unit does not hold a merge back for a held decision or for a refused queue head.

The property of ``crowded_split`` follows from the flow limit. Take 2m + 1 adjacent sublists with no pair of 16 flows
or fewer, one of which holds c flows and has neighbours of at least 9 and 8 flows, or none. The others form m
disjoint adjacent pairs of at least 17 flows, or m − 1 such pairs beside the two neighbours, so the sublists hold at
least 17m + c flows. A split is planned only on a row whose count, with the plain insertion still landing, is 16
with one insertion planned into it, or 15 with two, and whose neighbours are full, absent, or hold at least 9 and 8
flows (section 4.4.1). These counts are at least those of the summary, so they hold no such pair either. The
stored, landing and planned flows are distinct, so 17m + 17 flows would be needed. With m = floor(8N / 17) this
exceeds 8N at both ends of the accepted range, 391 against 384 at N = 48 and 1,037 against 1,024 at N = 128.

``sublist_bound`` is sampled in C2 with the merge landing at that edge counted as made. The summary then holds
every delete up to the last slot's and every merge planned up to the last slot, which is the model's state at the
end of the last slot. The pair check of ``sparse_pairs`` needs the pairs from before the landing as well as after
it, so it runs in the next C0 on the landed state and on the split, merge and delete of the landing cycle. A delete
that finds its row in a landing image is folded into that image, so both landing rows count as reached by it. A pair
that shares a sublist with an owed pair is accepted because the owed merge takes that sublist with it. Section 12
lists the run in which this occurs. The bound is the parameter ``MOST_SUBLISTS`` of ``wfq_summary``, and the
sublist count from which ``crowded_split`` applies is the parameter ``CROWDED_ENTRIES`` of ``wfq_row``.

None of the assertions fired in the twelve runs of the testbench on commit 5056697, in the simulator. In release
1.0 a copy of ``wfq_row`` that printed each sampled check counted 938 checks of ``merge_planned`` and 956 planned
splits, none of them with 44 sublists or more. No run reaches the range of ``crowded_split``, which is seen to fail
only on the faulty copies of section 11.2.

4.4.5 Owed merges and insertion wait
....................................

The owed merges are bounded by an argument. A merge is planned in C0 whenever a pair of 16 flows or fewer shares no
row with the operation still landing, and it has priority over every insertion. Only a slot without such a pair can
plan a split. The landing rows are at most two, so at most four sparse pairs touch them, two when the landing
operation is a split, and five or more owed merges therefore force a merge. Each delete adds at most one owed merge,
each split that lands beside sparse neighbours at most two, and each merge that lands removes one. Counting the
slot in flight, the owed merges stay at most 8, and at most 6 from 40 sublists on, where splits follow the old
order. The slot model gives at most 5 at 48 entries and at most 6 at 128 in its adversary runs, and the scaled
search at most 3 at every size it visits. ``owed_merges`` holds every run of the testbench to 8.

An insertion waits after taking V in the tag unit's registers, in the row unit's queue and in the plan. The wait in
grants is bounded for each source.

* An enqueue reaches the insertion register one cycle after taking V and waits there, or in the skid entry, while
  the queue of six is full, and then in the queue. In each slot the queue head is planned or the slot is lost to a
  merge, to a refusal by a row still landing or by the order check, or to the reinsertion. After four slots lost to
  merges the decisions are held until the head is planned, and after two refusals the head goes before the
  reinsertion, so each place costs at most seven slots with a grant. Eight places give at most 56 grants, and the
  plan and the landing two more.
* A reinsertion takes V at its issue and waits in the multiplier stage and the two insertion registers. Its grant
  record stays in use until it is handed over, and every grant in between takes one of the sixteen records, so at
  most sixteen grants pass before the decisions stop for want of a record.

Both lie far below the limit of 492 grants of section 3.4. ``tag_wait`` and ``row_wait`` hold every run to 92
decisions in the tag unit and 400 in the row unit, and ``make insertion-wait`` prints the longest of each run.

4.5 Eligible latency
--------------------

A flow must be eligible in the structure within 12 cycles of its enqueue or head status when nothing contends. The
latency counts clock edges from the edge that transfers the request into its input register, edge 0, to the edge
that writes the summary entry. A transfer in C0, C1 or C2 is one whose transfer edge ends a cycle of that phase. The
summary is written only on the last edge of a slot, and the entry takes part in the decision of the next C0 without
a further wait.

Every stage of both paths is bound to one cycle of the slot. The enqueue reads the high half of the flow context
only in C2, and the row unit plans an enqueue insertion only in C0. The row unit lands an insertion at the end of
the slot after the one that planned it, because every operation lands at the end of C2, where the summary entries,
the free-row pool and virtual time take its result. The stages of the enqueue path are listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Enqueue stage
     - Cycle
     - Edges
   * - Wait in the input register for the context read
     - C0, C1
     - 0 to 2
   * - Flow-context read of the high half
     - C2
     - 1
   * - Start tag and carry-save product L × R
     - C0
     - 1
   * - Finish-tag add into the insertion register
     - C1
     - 1
   * - Insertion queue
     - C2
     - 1
   * - Target search and plan
     - C0
     - 1
   * - Row read
     - C1
     - 1
   * - Compaction of the row and insert positions
     - C2
     - 1
   * - Insertion into the row image
     - C0
     - 1
   * - Row write
     - C1
     - 1
   * - Summary write
     - C2
     - 1
   * - Total
     -
     - 10 to 12

The edge in the insertion queue costs no time of its own, because the plan waits for C0 in any case. The row image
is written to the store in C1 and its least start tags reach the summary in C2, so a plain insertion passes the
cycle in which a move, a split or a second insertion forms its second image.

The head-status path needs no context read, because R and F_winner come from the in-flight record. Its product
L × R is formed in the transfer cycle from the port, with R of the oldest unanswered record, so the insertion
register is loaded at edge 1. The row unit takes the reinsertion from that register whatever head-status writes are
still queued. In C0 it takes it as the primary insertion, with the stages above from the plan on. In C1 it takes it
as the secondary insertion, into row B, which is read in C2, compacted in C0, inserted in C1 and written with the
summary in C2, five edges in all. A reinsertion whose insertion register is loaded for a C2 cycle waits for the next
C0.

The latency of each transfer cycle follows from these stages and is listed below. Edges are counted from the
transfer edge.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Transfer in
     - Enqueue context read, edge
     - Enqueue summary write, edge
     - Head-status plan
     - Head-status summary write, edge
   * - C0
     - 2
     - 11
     - C0, edge 2 to 3
     - 8
   * - C1
     - 1
     - 10
     - C0, edge 1 to 2
     - 7
   * - C2
     - 3
     - 12
     - C1, edge 1 to 2
     - 6

The worst cases are 12 edges for an enqueue transferred in C2, which meets the limit with none to spare, and 8
edges for a head status transferred in C0. Head-status writes still queued for the flow context change none of these
figures, because neither path waits for them. A new-flow enqueue that follows an empty head status of its flow keeps
the figure of its transfer cycle, because it takes F_last forwarded (section 3.2). The only contention is a ring
access, a wait behind another insertion or a merge. A ring access to WEIGHT, CTX_LOW or CTX_HIGH takes the enqueue
slot, and ``qm_enq_ready`` is held low around it as section 2.1 of the wfq_sched Interface states.

At the ports, the decision that follows the summary write registers its grant at the third edge after the write, so
with the grant queue empty ``qm_gnt_valid`` is first high in a C0 cycle (section 4.6). The grant transfers at the
fourth edge when ``qm_gnt_ready`` is high, and the latency run of the testbench measures each latency as the grant's
transfer edge minus 4. It takes the slot phase from the first cycle of such a grant, transfers an enqueue and a head
status in each of C0, C1 and C2, and fails unless each measured latency equals the table above. In
``make check-latency`` at commit a8252b9 each of the 21 transfers measured its derived latency, and the worst was 12
cycles.

4.6 Grant-to-eligible loop
--------------------------

A granted flow leaves the structure until its head status is reinserted and receives at most one grant per loop.
Counting the decision's C0 as cycle 0 and the edge that starts cycle k as edge k, the loop runs as follows.

1. The grant is registered at edge 3 and ``qm_gnt_valid`` is high in cycle 3. With ``qm_gnt_ready`` high the grant
   transfers at edge 4.
2. The QM answers within 8 cycles of the grant transfer. ``qm_hs_valid`` is high in one of cycles 4 to 11 and the
   head status transfers at an edge from 5 to 12.
3. The head-status path of section 4.5 writes the summary entry at the first slot end that is at least 6 edges after
   the transfer edge, a slot end being an edge whose number is a multiple of 3. For transfer edges 10, 11 and 12
   this is edge 18.

The flow is therefore eligible again in the decision of cycle 18, six slots after its grant. A QM that answers in
one cycle transfers the head status at edge 5 and the entry is written at edge 12, four slots after the grant.

One flow thus receives at most one grant in six slots, which is 1/6 of the decisions or 61.7 M grants/s. The port
runs at full rate only when at least six flows are backlogged, which leaves a stored flow in each slot while up to
five others are in flight. With a QM that answers in one cycle, four flows are enough.

The few-flows run of the testbench measures both loops: four flows reach full rate with a QM that answers in one
cycle, and six flows with an 8-cycle answer, where five flows give 277 grants per 1,000 cycles (commit 47afdff).

4.7 Outstanding grants
----------------------

The scheduler keeps at most four grants outstanding. A grant is outstanding from its grant register edge until its
head status is in the head-status input register, which counts as the answer. Each grant holds an in-flight record
with its flow, its finish tag as charged in section 3.2 and R, and the answer adds the head length and the empty
flag. The record stays after the answer until the turn of its low-half write has come and, for a non-empty status,
the reinsertion has been handed to the row unit. The records have sixteen storage entries, so that answered
records can finish these steps while four newer grants are outstanding, and a run of slots in which the row unit
takes no reinsertion does not hold the decisions (finding C21 of the wfq_sched Design Review). A decision needs a free storage entry and
fewer than four outstanding grants, or four of which one is answered in the same cycle.

Four outstanding grants suffice at the largest QM latency of 8 cycles. A grant decided at cycle 0 becomes
outstanding at edge 3 and is answered at the transfer edge of its head status, edge 12 at the latest. The decision
four slots later samples its enable in cycle 12 and finds that grant answered, while the grants of the three slots
between are the other three outstanding. Full rate therefore needs both the limit of four and the 8-cycle answer. A
QM that answered in 9 cycles would answer one edge too late and cost every fourth slot its grant. A grant held by
``qm_gnt_ready`` low stays outstanding longer in the same way, because the latency counts from the transfer.

5 Grants, credits and head status
=================================

The grant unit keeps a queue of four grants, drives ``qm_gnt_valid`` from its head and counts the MAC credits. A
decision takes its credit, and a grant waiting in the queue already holds one. Section 3 of the wfq_sched Interface
gives the rules of the counter.

The QM answers every grant with exactly one head status, in grant order. A head status is matched with the oldest
outstanding grant, and one that matches no outstanding grant is dropped and counts a protocol error. A non-empty
head status starts the reinsertion of section 3.2 and writes the new head length into the low half. An empty head
status writes the low half with the active bit and the length cleared, and the high half in the C0 after that write
with {F_record, R} from a pending register. The low-half writes go at most one per slot in C2, in record order, and
never wait. No insertion waits for them, and a ring context access waits only for those of the empty statuses of its
own flow (section 6.2). An empty head status also restarts the age of the flow, as section 3.5 states.

A reinsertion can be granted before the head-length write of its status lands. A write counts as queued until the
end of its turn, so a write whose turn is the grant's own C2 is queued, because it lands after the grant read of C1.
The grant then takes L in C2 from the record of that status instead of the read data. The record used is the newest
answered record of the flow, when its status is not empty and its low-half write has not been made before this C2.
Older records of the flow never match, because the newer status supersedes them (section 3.2).

The flow count rises by one at each enqueue with the new-flow flag and falls by one at each empty head status, at
the edges that section 4.3 of the wfq_sched Interface gives for STATUS. The Interface also gives the port-level rules
and the outcome wherever requests meet.

6 Memories
==========

6.1 Sublist store
-----------------

Twelve fakeregfile_128x64 macros, both ports on ``clk``, form one 768-bit row per sublist. A row holds 16 entries of
a 10-bit flow, a 19-bit start tag and a 19-bit finish tag. The fields are grouped so that the start tags come from
the macros nearest the compare logic. The write mask is tied high, because rows are written whole. The bit
assignment is given in section 2 of the wfq_sched Memory Map.

6.2 Flow context
----------------

The flow context holds 1,024 words of 64 bits in eight fakeram7_256x32 macros. The bank is ``flow[9:8]``, the row
``flow[7:0]``, and macro 2 × bank + half holds one half, with half 1 the high half. The high half holds the parity
bit, the last finish tag and R. The low half holds the parity bit, the active bit and the head length. Even parity
covers each half and is checked on each read. A parity error raises the parity error counter, and the data is used
as read.

The fields are split so that each half sees at most three accesses per slot, one per cycle. A single 64-bit word
would see four (enqueue read, enqueue write, grant read and head-status write) and could not keep one enqueue and
one reinsertion per slot. Each half is read and written in fixed cycles of the slot, which section 3 of the
wfq_sched Memory Map lists with the bit fields of both halves. The grant reads both halves in C1. An enqueue with
the new-flow flag reads the high half in C2 and writes the low half in a later C0. A head status writes the low half
in C2, and an empty one also writes the high half in the next C0.

A non-empty head status needs no context read, because the grant read placed R in the in-flight record. An enqueue
with the new-flow flag clear makes no context access. A ring access takes the place of the enqueue in the schedule.
A weight write through the ring reads the high half in one C2 and writes it back with the new R in the C2 of the
next slot. Like every ring context access, it waits while an empty head status of its flow is in the head-status
input register or has its low-half write queued, and it starts in a later C2, after the high half of that status is
written. Its read therefore returns the last finish tag of the status. The head-status writes never wait for it. In
the C2 of its write the in-flight records of the flow take the new R, and so does the pending register of an empty
status of the flow whose low-half write is made in that C2. Every empty status of the flow with its low-half write
in that C2 or later therefore writes its high half with the new R, in the C0 after the low-half write. A reinsertion
whose product L × R was formed in that C2 or earlier keeps the old R.

6.3 Reset sweep
---------------

After the core reset the context is written in 256 cycles, rows 0 to 255 in all eight macros at once. Each high half
receives 0x0000_0FFF (parity 0, last finish tag 0, R = 4,095) and each low half 0x0000_0000. ``qm_enq_ready`` stays
low and the ring is refused until the sweep ends.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The block has two clocks, which meet only in the ring unit. They are listed below with their modes and
uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - func
     - 0.900 ns
     - 27 ps
     - 8 ps
   * - ``ring_clk``
     - func
     - 5.000 ns
     - 150 ps
     - 8 ps
   * - both
     - shift
     - 10.000 ns
     - 300 ps
     - 8 ps

``ring_clk`` is asynchronous to ``clk``. A ring request crosses into the core by a four-phase level handshake, with
a two-flop ``wfq_sync`` on the request and on the acknowledge. Address, write data and read data are held while the
handshake is open. The SRAM clock pins join the register tree once it is built, so that they are clocked at the
depth of the flops, as section 10 describes.

7.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a two-stage
``wfq_reset_sync`` in their own domain, on the second or third rising edge of their clock after the input rises.
Core flops use a synchronous reset from that synchronizer, because ASAP7's scan flops have no asynchronous reset,
and only flops that must hold a value at reset are reset. Every clock-gate enable that feeds a reset flop includes
the reset. Each domain receives the reset state of the other through a synchronizer and keeps its side of the
handshake idle while the other is in reset. The sweep-done level of the core does not cross into the ring domain.
The core checks it at the moment it serves a request and refuses every request while the sweep runs.

During the core reset ``qm_enq_ready`` and ``qm_gnt_valid`` are low and head status is dropped. After release the
sweep of section 6.3 runs. The credit counter is 0 after the reset. The core reset clears the parity and protocol
error counts. The ring refusal count lives in the ring domain, and only the ring reset clears it.

The minimum reset lengths follow from the handshake loop. A two-flop synchronizer passes a level in at most three
edges of its clock, one for the level to meet an edge and two stages.

* ``rst_n``. The ring side must see the reset level of the core (three ``ring_clk`` edges, 15 ns) and withdraw its
  request at the next ``ring_clk`` edge (5 ns). The request synchronizer of the core keeps sampling during the reset.
  The core serves again no earlier than the third ``clk`` edge after ``rst_n`` rises, on the request level taken by
  the first of these edges. The withdrawn request must therefore be low by the time ``rst_n`` rises, with one ``clk``
  cycle (0.9 ns) for the first synchronizer stage. This is 15 + 5 + 0.9 = 20.9 ns, about 21 ns.
* ``ring_rst_n``. The loop adds no length here. The ring side raises no new request before a whole request frame of
  eight ``ring_clk`` cycles has arrived after the release. By then the withdrawn request has reached the core and the
  dropped acknowledge has come back, at most 5 + 2.7 + 0.9 + 15 = 23.6 ns after the reset began. The length is set
  so that a ``ring_clk`` edge falls while the input is low (5 ns), with one ``clk`` cycle of margin. This is
  5 + 0.9 = 5.9 ns, about 6 ns.

Both resets are specified at eight ``ring_clk`` cycles, 40 ns, which covers either derivation with at least 19 ns to
spare. For ``rst_n`` this is 40 / 0.9 = 44.4, rounded up to 45 ``clk`` cycles. The testbench applies each reset at
this length.

7.3 One-domain reset outcomes
-----------------------------

A reset of one domain alone abandons the ring transfer in flight and leaves both sides idle. The outcome depends on
the phase of the handshake in which the reset is asserted, as listed below. The ring master may repeat any request
that received no response, because each write in the register map can be repeated without harm.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Handshake phase
     - Core reset alone
     - Ring reset alone
   * - Idle
     - Requests for this node are answered refused until the sweep ends. Other frames are forwarded.
     - The frame being received or sent is lost. ``ring_out_data`` and ``ring_out_frame`` are low during the reset.
   * - Request raised, not yet seen by the core
     - The ring side withdraws the request when it sees the core reset and answers refused. No access is made.
     - The request is withdrawn. If the core has already taken it, the access completes with no response.
   * - Access in progress in the core
     - The access is abandoned and the ring side answers refused. A partial access leaves no effect, because the
       core's state after release is the reset state.
     - The access completes in the core and no response is sent. A context access that sees the ring reset
       withholds its acknowledge.
   * - Acknowledge raised, not yet seen by the ring
     - The ring side answers done if the acknowledge reaches it no later than the reset level, else refused. A
       completed write is undone by the reset and the sweep.
     - The core drops its acknowledge when the withdrawn request reaches it. No response is sent.
   * - Response being sent, or request and acknowledge returning to idle
     - The response already taken is sent complete. The handshake returns to idle.
     - The response frame is cut off. The core drops its acknowledge when the idle request reaches it and returns
       to idle.

A reset of both domains together leaves the registers and the context in the reset state, and the ring is refused
until the sweep ends.

7.4 Scan and clock gating
-------------------------

Twelve scan chains run at 100 MHz in the ``shift`` mode with ``scan_en`` high, balanced at about 1,000 flops each.
The flops of the ring domain form a separate chain, and no chain crosses clock domains or ends on a synchronizer's
first stage. Reset synchronizers stay out of the chains. Scan flops are swapped in after the floorplan and stitched
by location after a first global placement, and ``scan_out`` is tied low in the RTL. Once the clock tree is built,
the flops of each run of 32 neighbours in a chain are put in order of falling clock arrival, so that few hops go
from a flop clocked early to one clocked later, which would need hold delay at the fast corner.

Clock gates are ICGs (ICGx1_ASAP7_75t_L) with the test enable on ``scan_en``, so every gate is open in the
``shift`` mode. The RTL instantiates ``wfq_clock_gate`` where a group of registers shares one enable: four gates per
summary entry and one per age group of the flow context. Synthesis turns the enables of the other registers into
gates of the same cell (1,052 gates for 6,992 bits in release 1.2), and the layout moves their test enable from a tie
cell to ``scan_en`` when it swaps in the scan flops.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.3:1 rectangle, wider than tall, sized for 61% utilization at the start of placement. Scan flops
are swapped in before placement starts, so the cell area counts each flop at the size of its scan twin. The outline
was fixed at RTL freeze, on RTL commit 9bb329b with ``SUMMARY_ENTRIES`` = 48, from the cell area of that synthesis.
The derivation is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells, flops at the size of their scan twins
     - 13,234.8 um², of which 970.8 um² for scan
   * - 12 × fakeregfile_128x64, 8.36 × 33.6 um
     - 3,370.75 um²
   * - 8 × fakeram7_256x32, 8.36 × 42.0 um
     - 2,808.96 um²
   * - Macros together
     - 6,179.7 um²
   * - Total placed area
     - 19,414.5 um²
   * - Core area at 61%
     - 19,414.5 / 0.61 = 31,827 um²
   * - Height, sqrt(31,827 / 1.3), rounded up to whole rows
     - 156.600 um
   * - Width, 1.3 × 156.47 um, rounded up to whole sites
     - 203.418 um
   * - Core
     - 203.418 × 156.600 um = 31,855 um², 60.95% at the start of placement
   * - Core margin
     - 2.16 um
   * - Die
     - 207.738 × 160.920 um = 33,429 um²

The north-east keep-out for the process monitor is 15% of the core width by 20% of its height, 30.5 × 31.3 um of
core, with its edges on whole sites and rows. It reaches from x = 175.0 um and y = 127.5 um to the corner of the
die. It carries a hard placement blockage and routing blockages on M1 to M4.

Below the keep-out 125.3 um of core height remain. A column of four fakeregfiles is 4 × 33.6 = 134.4 um tall and
does not fit, while a column of three with two gaps of 6 um, 112.8 um, fits. The sublist store is therefore four
columns of three.

8.2 Macro arrangement
---------------------

The macros stand upright in R0 or MY, because their pins lie along one long edge on M4. The floorplan follows the
data flow, with the regions listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - West band, full height
     - QM pins, tag unit, grant output registers
   * - East, from the south edge up to below the keep-out
     - Sublist store as two groups of two columns facing each other across the row unit, from x = 115.7 to
       202.6 um and y = 3.2 to 116.0 um, with the start-tag macros in the inner columns, nearest the compare logic
   * - Between the two store groups
     - Row unit, in a channel from x = 140.3 to 178.1 um
   * - West of the sublist store, against its west group
     - Flow context as four back-to-back pairs, one per bank, from x = 18.8 to 108.2 um and y = 38.6 to 80.6 um,
       with the pairs 7.5 um apart
   * - Centre and west of centre, beside the flow-context block
     - Summary array, virtual-time unit
   * - South edge, west of the sublist store
     - Ring unit and ring pins
   * - East edge, between the sublist store and the keep-out
     - MAC credit pins and credit counter
   * - North-east corner
     - Keep-out

Both columns of a store group face the row unit. Each outer column faces the back of its inner column across a pin
channel, and its nets, about 400 per group, reach the row unit over the inner column on M5 to M7. The flow-context
block is 42.0 um of macro plus a 2 um halo above and below, hence at least 46 um tall. It sits beside the row unit,
because the C1 path ends at its farthest macro.

The store columns are placed on the core M5 strap grid of section 9, whose pitch is 5.4 um. A strap pair beside a
pin edge would leave the M4 pins no way up, so every store pin edge stands midway between two strap pairs. The row
unit's channel between the inner pin edges of the two groups is seven strap pitches, 37.8 um, wide enough to hold
the row registers. Each pin channel between an outer column and the back of its inner column is three strap pitches
less a macro width, 7.84 um, and carries no cell rows.

The pin centres of the store macros stand midway between M5 tracks, and each pin is reached by an M4 stub from
outside the macro. With the pins centred on tracks the router dropped vias onto them whose M4 enclosure came within
spacing of the macro's own M4 supply shapes.

Over a macro M2 and M4 are blocked, so only M6 runs east to west, and the first route overflowed over the macros by
4,839 tracks. Stacked store macros therefore stand 6 um apart, so that M2 and M4 can pass east to west between them.

Over a macro M6 is the only layer that runs east to west, and the read data of the inner west column crosses it
there, because the decision registers that take the row sit west of the store group, beside the summary array. Global
routing keeps a reserve of 25% of the tracks on M2 to M4, for pin access and via landings, and of 10% on M5 to M7,
which have no cell pins and over a macro carry only such crossings. The reserves are set with the floorplan, so the
placer judges congestion from the same capacities as the router.

The shift and insert network of the row unit is built from AO and OA cells with many pins, packed tightly between
the store groups. An AO or OA cell of seven pins or more keeps one free site on either side, so that M2 keeps enough
tracks there. Padding the six-pin cells as well raised the placer's least feasible density from 0.80 to 0.85 and
left more overflow, not less (run record R08).

9 Power grid
============

Signals use M1 to M7, and M8 and M9 carry power only. The grid is built from the layers below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - Horizontal
     - Rails along the cell rows
   * - M5, M6
     - Vertical, horizontal
     - Straps at a 5.4 um pitch over the standard-cell area
   * - M5 over macros
     - Vertical
     - Grid over each macro's M4 supply pins
   * - M7
     - Vertical
     - Landing straps at a 10.8 um pitch from M6 to M8, cut to 3.5 um either side of each M8 strap, each joined to
       the M6 straps that it crosses by 28 cuts at a 78 nm pitch
   * - M8, M9
     - Horizontal, vertical
     - Mesh of 2.0 um straps, the widest wire of the layers, with one VDD and one VSS strap every 10.8 um

The M5 straps join the rails by stacks of V2 to V4 whose M4 landings take about two M4 tracks a rail pitch in each
strap column, and most of the global-route overflow lies on those columns. Straps on M3 that reach M6 only where
they cross its straps left those tracks free, but raised the static drop on VDD to 3.04% at the top rows, which lie
4.9 um above the last M6 pair and far from any bump pad (run record R12).

Every M7 strap gets its landings, those in the row unit's channel between the store groups included, because the
store macros' current is highest there. With the landings left out of the channel and six V6 cuts to a crossing, the
step from M7 down to M6 carried the largest share of the drop.

The supply pins of the block are its M9 straps. The chip grid feeds them through the bump pads that the wfq_sched
Integration Notes give, each joining the M9 straps of its net that lie under it, and the static IR drop is computed
from the points under those pads. It must stay within 3% per rail at the typical corner, which is 21 mV at 0.7 V, with 1.5 mW per
fakeregfile_128x64 and 0.8 mW per fakeram7_256x32, 24.4 mW of macro power in all.

10 Timing plan
==============

Setup is closed at SS (0.63 V, 100 °C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the
typical-only macro views. LVT is the primary threshold voltage and gives the flops and the clock tree. SLVT is
placed by slack and limited to 28% of the logic cells. Of the 900 ps period, 873 ps remain after the 27 ps
uncertainty and about 830 ps after the 5% derate.

The macro views give 218 ps from clock to output and 50 ps of setup and hold. With the 10% derate these become 240
ps and 55 ps, and the macro inputs need 55 + 8 = 63 ps of hold at FF. A 19-bit compare-and-select level costs about
130 ps at SS. The stage budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Path
     - Content
     - Estimate
   * - C0
     - 19-bit compare against a copy of T per eight entries and first-one select over all entries, pointer mux,
       one select per store column, wire to its three macros, 55 ps address setup
     - 660 ps
   * - C1
     - 240 ps macro output, 16 compares, tree of 2:1 selects for the flow, wire to the farthest flow-context macro,
       55 ps setup
     - 810 ps
   * - C2, V update
     - 240 ps flow-context output, 2:1 select of L with the length of an in-flight record, V add beside the short
       carries of the compares against V + L, select of V'
     - 725 ps
   * - Enqueue start tag, C0
     - 240 ps flow-context output, 3:1 select of F_last with the forwarded tags, age select, 19-bit max against V,
       setup at the tag stage
     - 520 ps
   * - Insertion
     - 240 ps row output, forwarding mux, position compare, shift-insert, write setup
     - 560 ps
   * - Insertion plan, C0 and C1
     - Two banded finish-tag compares against every summary head, pick of one result by the source of the
       insertion, first-one select, pointer mux, the plan's checks, setup at the plan registers
     - 830 ps

C1 sets the floorplan. The winner select of the row unit sits between the store groups and beside the flow-context
block. The second-least start tag kept in each summary entry turns the new least start tag in C2 into a 2:1 select.
The S_floor candidates are compared in pairs, as section 3.3 describes.
The target search of an insertion compares the head finish tag of every entry with the finish tag of the queued
enqueue and with that of the reinsertion at once, and the source of the insertion then picks one of the two
results. The source depends on the plan of C0 and on the tag unit's insertion registers, and decided ahead of the
compares it cost the plan paths about 150 ps (run record R09). Splits, moves and merges work on registered rows.

A grant takes L from an in-flight record while the head-length write of its flow is queued (section 5). The record
is found from flops beside the macro read, by a match of the winner's flow against the sixteen records and a
one-hot select of 14 bits, about 200 to 230 ps against the macro's 240 ps. Only a 2:1 select of about 25 ps is left
on the path from L to V + L, which takes C2 from about 700 to about 725 ps. In C0 the enqueue takes F_last from the
read data, the pending register or a record, and its age from the stored age or a forwarded crossing count. Both
selects are steered from flops, so only the 3:1 select and the max against V follow the macro output. These figures
are estimated from the RTL and have not been timed on a layout.

The row unit's policy of release 1.1 adds the following to the stage budgets. The order check compares the finish
tags of the two landing insertions with both search operands, four banded compares from flops in parallel with the
compare bank, and picks the compare bit of each landing row from the bank by the registered row index, beside the
first-one select. Both join the plan's acceptance after the select, like the conflict checks with the landing rows,
so they add about one gate level to the acceptance and none to the search. The merge finder masks the pairs on the
landing rows by a decode of their registered indices ahead of its first-one select, one gate level. In C1 after a
primary reinsertion, the reinsertion operand of the compare bank comes from the second insertion register through a
2:1 select steered by flops (finding C22 of the wfq_sched Design Review), about 25 ps at the bank's input. The queue
of six forms each next place for every pop count from flops, so the pop count of the plan picks one of three places
at the end. The first free row is searched in two registered steps, and the in-flight minimum over sixteen records
keeps two compare levels a cycle with the four quarters registered. Run record R11 gives the paths that set the
margin of each stage on the layout of release 1.2, and R10 those of release 1.1. Hold delay goes only on the registered short branches ahead of the address and write-data muxes, never on the
C0 and C1 endpoint nets. All outputs come from flops. The port budgets are given in the wfq_sched Integration Notes.

The macro clock pins are taken off the clock before the clock tree is built, so that the tree does not give the
macros a tree of their own ahead of the flops. Once the tree is built, each macro gets a copy of its nearest leaf
buffer, driven from that leaf's parent net and placed at the macro's clock pins, with at least the drive of a
BUFx6f. A leaf that feeds clock gates counts too, so that a macro among gated registers is clocked at the depth of
their gates. The macros are thus clocked at the depth of the flops or of their gates. Clock wires are estimated on M5. The constraints are sourced again once the tree is built, so
that the port budgets count from the mean clock arrival at the port registers.

Setup and hold are repaired at both corners after the clock tree and again after global routing. After detailed
routing they are repaired on extracted wires, and each round is routed and extracted again. Hold repair uses the HB
delay cells. The nets that drive the store's read address and enable and the context's address and enable are closed
to repair from global routing on, which keeps hold delay on the branches ahead of the muxes. The repairs after placement, after the clock tree and after global routing are each followed by a cap
on SLVT, which swaps the SLVT cells that lose least back to their LVT twins. The cap is 25% of the logic cells after
the placement repair and 27% after the two later ones, below the limit, which the final layout check of section 11.2
holds.

11 Verification plan
====================

11.1 Testbench
--------------

The testbench is self-checking and uses a transaction-level reference model, written from this specification, as its
scoreboard. It has the twelve runs below, each selected by ``+test=``, which together take less than 40 s.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - Sustained traffic at one enqueue and one grant per slot. It prints ``FIGURE grants_per_kcycle N`` and
       ``FIGURE enqueues_per_kcycle N``, each at least 333. It confirms the latencies of the wfq_sched Memory Map
       and gives the activity for power.
   * - ``latency``
     - Idle latency from enqueue and from head status to the first possible grant, with each port transferring in
       C0, C1 and C2. Each measured latency must equal its derived figure in section 4.5, and the worst must stay
       within 12 cycles. Each grant must first be high in a C0 cycle, as the loop of section 4.6 states. Three
       statuses answered within one slot, the middle one empty, with the third status's reinsertion eligible 6
       edges after its transfer. An empty status and a new-flow enqueue of its flow transferred together behind
       two statuses still to be written, with the enqueue's start tag taken from V as it stands in the C0 after its
       context read, in the first C2 after the transfer. Seventeen empty statuses, each with a one-byte new-flow
       enqueue of its flow, behind writes held back a slot, whose last finish tags, forwarded from the queued
       records and lying ahead of V, must give the grant order.
   * - ``fill``
     - Fill to ``8 * SUMMARY_ENTRIES`` flows, 384 in the configured block, with adversarial finish order
       (sublists alternating 16 and 1), enqueue held at capacity, no flow lost. Up to 44 sublists alternating 1
       and 16, with every sublist boundary probed by a flow at V, a flow at V inserted inside the lower half of
       the last row as it splits, ahead of three flows at V, and a delete that coincides with a merge landing.
       Finish order across sublists (finding C15 of the wfq_sched Design Review): a new flow is planned into the
       second sublist in the slot whose decision takes that sublist's first flow, and a second new flow that
       finishes between it and the sublist's new head is planned in the next slot, while the flows of the first
       sublist are not yet eligible. The two must be granted in finish order. The run places each step in its slot
       from the transfer edges and the first cycle of that grant, and fails when they differ from the plan. Built
       with ``BENCH_ROW_PROBE`` defined, the testbench also reads the plans and the summary head in the row unit and
       fails unless they show the interleaving. The sign-off builds it without, because there the testbench may
       not reach inside the design. Finish order behind a second landing insertion: a reinsertion and a new flow y
       are planned into that sublist in the slot whose decision takes its first flow, and a new flow that finishes
       between y and the reinsertion, ahead of the new head, is planned in the next slot and must be granted after
       y. Its steps are placed from the transfer edges and, with ``BENCH_ROW_PROBE``, read in the row unit as above.
       Order check against a second insertion into another row: a leading flow is planned into the first sublist
       and a reinsertion that starts ahead of V into the second, and a new flow at V whose search ends in the
       second sublist is planned in the next slot, so it must not wait and must be granted by the decision of the
       first slot after its landing. Its steps are placed and read in the same way. Finish order behind a second
       insertion into another row: a reinsertion y goes into the second sublist in the slot whose decision takes
       that sublist's first flow, and a second reinsertion that starts at V with y and finishes between y and the
       sublist's new head is searched in the next slot, while the flows of the first sublist are not yet eligible,
       so it must wait for y, and y must be granted first. Order check three bands ahead of V: a new flow x that
       finishes three bands ahead of V lands in the second sublist while the reinsertion of that sublist's first
       flow, which starts with x and finishes after it, is searched and ends in the first sublist, so it must wait
       and x must be granted first. Merge ahead of a waiting insertion: at the bound, entries 29 and 30 are left
       with 16 flows together while a move lands in entries 31 and 32, and a new flow at V heads the queue. The
       merge of entries 29 and 30 goes first, so the decision of the slot in which that flow would land without the
       merge must grant another flow, and the next decision must grant it.
   * - ``few_flows``
     - One to six backlogged flows and shares below the port rate. The grant interval of each flow against the loop,
       full rate from six flows, and an in-flight flow whose next start V must not pass.
   * - ``deep_flows``
     - Flows with deep queues granted every slot while new flows arrive. Both throughput figures and the new flows'
       first grants. Two flows granted in consecutive slots whose head statuses return in adjacent cycles (C0 and
       C1, then C1 and C2) with reinsertions of equal finish tag, taken in one slot as the primary and as the
       secondary from the second insertion register, must be granted in record order. Built with
       ``BENCH_ROW_PROBE``, the testbench also reads in the row unit that both were taken in one slot.
   * - ``refill``
     - Empty head status followed by a new-flow enqueue of the same flow in each slot phase and in adjacent cycles,
       and the meaning of the new-flow flag. A new-flow enqueue in the same cycle as the empty status of its flow
       and up to three cycles later, in each slot phase, against the derived latency of section 4.5. Then the
       sustained traffic of the workload run with equal weights: new flows of one frame each, with every weight
       reciprocal written to 64 through WEIGHT beforehand, filled to 300 flows without credits and measured over
       6,000 cycles with credits always available. It prints ``FIGURE equal_weight_grants_per_kcycle N`` and
       ``FIGURE equal_weight_enqueues_per_kcycle N``, each at least 333.
   * - ``tag_wrap``
     - V and the tags through several wraps of 2^19, flows idle for ages 0 to 3 and across the 2 × 2^16 to 3 × 2^16
       band, reinsertion starts against V. Three backlogged flows whose shares sum to twice the port rate, whose
       reinsertions restart at V. An opening with leading start tags over 23 full sublists, the next start stepped
       down one row place per round, then a split of a full sublist between full neighbours, with every grant and
       the VTIME readings checked. The tag spans of section 3.4: a start tag more than Δmax + 128 behind V, a finish
       tag Δmax ahead, and an enqueue overtaken by an early winner whose reinsertion finishes more than 2^18 after
       it, tried at six credit offsets. A one-byte enqueue, transferred in C2, C0 and C1, that takes V in the slot
       of the grant of the only stored flow, with V read back after the grant and the enqueue granted ahead of a
       flow at V and of a flow whose last finish tag is written through CTX_HIGH 130,905 units ahead of V. An
       enqueue from such a last finish tag, inserted with a reinsertion into a row whose deletes left a flow
       behind V at place 13, more than 2^18 before the enqueue, tried at six offsets. With V steered below a
       multiple of 2^16 by flows granted alone, 23 sublists whose heads all fall in the band just below V's, and
       an enqueue from such a last finish tag, more than 2^18 after every head, that must go into the last sublist.
       A reinsertion three or more bands ahead of V and past the next multiple of 2^18 after every head of 40
       sublists of flows that are not eligible, which must go into the last sublist and, once V has passed its
       start, still wait for the flows of that sublist that finish before it. A reinsertion that takes V 99 units
       below a multiple of 2^16 and waits behind two merges and a queue head that goes first while V passes the
       multiple, searched in the band just below V's while a new flow lands in a later sublist three bands ahead of
       V and more than 2^18 after it, the new flow's last frame granted after the reinsertion took V. The
       reinsertion must not wait for the new flow, and the decision of the slot after its landing must grant it.
       Its steps are placed from the transfer edges. Built with ``BENCH_ROW_PROBE``, the testbench also reads these
       searches and plans in the row unit. An idle flow of age 2 whose new-flow enqueue reads its context in the C2
       whose V update crosses two multiples of 2^16, transferred in C2, C0 and C1: it must take age 3 and start at
       the updated V, be granted ahead of the next frame of the flow granted at the jump, and VTIME must then read
       as the model gives. Sixteen flows gone idle with last finish tags ahead of V, while V crosses two multiples
       of 2^16 and stays behind every tag: each must come back with age 2 and start at its last finish tag, after a
       flow at V.
   * - ``credits``
     - Credit counting, zero credits, saturation and overflow, grant backpressure with ``qm_gnt_ready`` low, and
       credits after reset.
   * - ``ring``
     - Register reads and writes, hop forwarding, refusals, weight writes to backlogged and in-flight flows, raw
       context access. Weight writes racing grants and empty statuses, with each weight read back.
   * - ``errors``
     - Parity errors through raw context writes, head status with no grant, credit overflow, clearing of the error
       counters, and the parity error counter saturated at 255.
   * - ``resets``
     - Each reset alone at its minimum length in each handshake phase and in mid-traffic, both together, from a
       random start state, and an access on each port in the first cycle after each reset ends.
   * - ``random``
     - Random traffic, weights and ring accesses against the model.

A copy of the RTL without the order check against the row of a second insertion into another row fails the fill
run, at ``sublist_order`` and, with assertions off, at the first grant of the finish-order case behind such an
insertion. The runs leave one path of the row unit's policy without a case that fails when the path is broken. A
copy of the RTL that never takes the second reinsertion register passes all twelve runs, because two reinsertions
taken in one slot or in two give the same grants at the ports. Only the build with ``BENCH_ROW_PROBE`` sees the
pairing. With the queue empty its data registers are not reset, so the order check's result is unknown in the
four-state simulator, and the plan masks it with the queue head's valid bit.

11.2 Other checks
-----------------

The project's checks cover what the testbench and the sign-off do not. Each is run by its own make target, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Check
     - Target
     - What it covers
   * - Row-unit slot model
     - ``make model``
     - The policy of section 4.4.1 at 48 and 128 entries, the scaled search and the sequence to 46 sublists
   * - Four-state reset simulation
     - ``make check-fourstate``
     - No control output of the RTL is unknown once both resets are released, from an unknown start
   * - Scan shift simulation
     - ``make check-scan``
     - All 12 chains traced in the routed netlist and shifted in the simulator with ``scan_en`` high
   * - Floorplan check
     - ``make check-floorplan``
     - Outline, utilization, keep-out, pin sides, macro orientation, scan chains, routing layers and the SLVT share
       of the logic cells against the limit of section 10, on the placed layout
   * - Final layout check
     - ``make check-final``
     - The targets of the floorplan check on the final layout
   * - Latency
     - ``make check-latency``
     - The 12-cycle eligible latency of section 4.5, from the latency run
   * - Memory-map schedule
     - ``make memory-map-confirm``
     - The reads and writes of every macro in each slot cycle of the workload run, against the schedule of the
       wfq_sched Memory Map
   * - Schedule assertions
     - ``make check-schedule-assertion-fails``
     - The macro schedule assertions of the RTL fail on a copy with a store write moved from C1 to C0 and on a copy
       with the high-half write of C0 made a read

The four-state, scan, floorplan, latency and memory-map checks each have a target with the suffix ``-fails``, which
feeds the check a broken input and must see it refused. The final layout check runs the script of the floorplan check.

The assertions of section 4.4.4 are seen to fail by ``make check-row-assertions-fails``. It breaks one rule of the
row unit in each of eight copies of the RTL, and passes only when the named run of each copy fails in the simulator
with the message of its assertion. The copies are listed below, and the target passed on commit 13a1aca.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Broken rule
     - Run
     - Assertion
   * - No merge is planned
     - ``fill``
     - ``sublist_bound``, at 47 sublists
   * - A merge also waits while the queue head has been refused in two slots
     - ``resets``
     - ``merge_planned``
   * - The merge finder sees only pairs of 4 flows or fewer
     - ``random``
     - ``crowded_split``, past 45 sublists
   * - A full row splits without looking for room in its neighbours, from 40 sublists on too
     - ``fill``
     - ``sparse_pairs``
   * - Merges are planned only from 40 sublists on
     - ``fill``
     - ``owed_merges``, 9 owed
   * - No order check against the operation still landing
     - ``fill``
     - ``sublist_order``, in the finish-order case
   * - The row unit's insertion-wait limit lowered to 3 decisions
     - ``workload``
     - ``row_wait``
   * - The tag unit's insertion-wait limit lowered to 3 decisions
     - ``random``
     - ``tag_wait``

The skew at the port registers and the clock slew are measured by the clocks check of the sign-off, so the project
has no script of its own for them. The constraints set no slew limit on clock paths, so no check of clock slew per
pin is needed.

11.3 Surviving mutants
----------------------

The mutation check of the sign-off applies each mutant to one compare or bit of the synthesized logic. It draws its
mutants from the text of each expression, so the same mutants are drawn in every run on this RTL. The reasons below
rest on the RTL and on counts, taken in all twelve runs, of the cycles in which the mutated term differs from the
original. The counts come from a copy of the testbench with a monitor bound to the design, which is not part of the
testbench. No formal proof was run.

Directed cases of the fill and tag_wrap runs catch every drawn mutant of the banded order of section 3.4 and of the
order check against the operation still landing. Three mutants of this draw survived the testbench of commit cdb02ee
until directed cases were added for them, two in the fill run and one in the tag_wrap run, and all three are caught:

* The near test of the reinsertion operand in the order check against the primary insertion still landing
  (``x_le_hs``), with band 7 always taken as near. A new flow x that finishes three bands ahead of V lands in the
  second sublist while the reinsertion y of that sublist's first flow, which starts with x and finishes about 5,000
  units after it, is searched. The decision of the slot before has taken the sublist's second flow, so its head lies
  after y, and y's search ends in the first sublist. The mutant finds y ahead of x, so y does not wait, goes into
  the first sublist and is granted before x once both are eligible.

* The merge finder with the pair of entries 29 and 30 blocked by every landing operation. With the sublists at the
  bound of the fill run, the keeper of row 16 is taken alone from entry 30, which leaves entries 29 and 30 with 16
  flows, while a move out of the full entry 31 is planned and blocks the pair of entries 30 and 31. A new flow k at
  V heads the queue in the next slot. That slot merges entries 29 and 30, so k is planned a slot later, and the
  decision of the slot in which k lands must grant another flow. The mutant plans k in place of the merge, and that
  decision grants k.

* The near test of the reinsertion operand in the order check against the secondary insertion still landing
  (``y_le_hs``), with band 7 dropped. In the tag_wrap run V stands 100 units below a multiple of 2^16 over five
  sublists of nine flows. The reinsertion of the first sublist's head, whose frame is one unit, takes V before the
  next grant moves V past the multiple, so it finishes in the band just below V's. A frame of the largest increment
  is granted after that, and the new flow y that follows it finishes three bands ahead of V and 262,164 units after
  the reinsertion. Two merges and a queue head refused in two slots hold the reinsertion until C0 of slot 6 of the
  case, in which the queue head and y land in the last sublist and the reinsertion's search ends in the first. The
  decision of slot 8 must grant the reinsertion. The mutant takes y as at or before the reinsertion, so the
  reinsertion waits one more slot and that decision grants another flow.

The mutant of ``split_pairs`` in the earlier form of this section is not drawn on this RTL.

The mutants drawn from the age and forwarding logic of ``wfq_tag`` are caught by the cases ``age_ahead_of_v`` of the
tag_wrap run (bit 0 of a record's crossing count stuck at 1) and ``forwarded_behind_writes`` of the latency run (bit
10 of a forwarded last finish tag stuck at 1). Each mutant acts on one record, so each case takes sixteen or more
flows through consecutive grants and uses every record.

The mutation check (``signoff run signoff/wfq_sched.toml --only lock,design,bench,coverage,mutants -j 3``) on the
testbench of commit 1c5111f catches 27 of 30 mutants over all modules (90 %) and 17 of 20 in control logic (85 %),
where 3 more are proved equivalent. On commit 68d2661, before those two cases, it caught 25 of 30 (83.3 %). The
five survivors below have a reason that no run catches them, and for each the reasoning finds no input sequence that
a check built from this specification could catch. A sixth survivor, in control logic, has none.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason no run catches it
   * - ``wfq_row``, ``decision_in_a``, the merge term stuck at 1
     - The term differs only in a slot in which no row A lands, or in which a reinsertion lands alone in row B with
       row A unused. Port 1 is then not written and the image of row A is not forwarded. In the second case both
       pointers hold row B, so a hit in the first image comes with a hit in the second and the late delete is
       already set. The runs meet the changed term in 102,744 slots, 2,785 of them with an operation landing, and
       never with a change of the late delete or of a landing mask.
   * - ``wfq_tag``, ``record_release``, the head compare stuck at 1
     - Records are issued, multiplied and handed to the row unit in order, so the record whose reinsertion
       transfers is the head whenever the head is written, not empty and not yet handed over. No run transfers
       another record in that state.
   * - ``wfq_summary``, count of entry 47, bit 1 of the port-2 count inverted
     - Port 2 writes entry 47 only when the summary already holds 47 sublists, as explained below. The runs reach
       at most 44 sublists and never write entry 47 through port 2.
   * - ``wfq_summary``, delete select of entry 18, the port-2 term stuck at 1
     - A delete and a port-2 landing meet on one entry only when the winner's row is the row whose image port 2
       writes. The winner is then found in that image and deleted late, so the summary delete is not applied. No run
       has the two meet on any entry.
   * - ``wfq_summary``, valid bit of entry 47, the shift term stuck at 0
     - A shift into entry 47 needs a split while the summary holds 47 sublists, as explained below. The runs shift
       entry 47 in 3,944 cycles, but entries 46 and 47 are never valid, so the shifted bit is 0 either way.
   * - ``wfq_summary``, banded finish compare of the reinsertion against the head of entry 44 (``hs_le``), the
       compare stuck at 1
     - Not explained. The compare matters only while entry 44 is valid, which needs 45 sublists, and the runs reach
       at most 44. Whether the policy of section 4.4.1 reaches 45 sublists from fewer is not settled: the slot
       model holds 45 only from a preloaded 45 (section 4.4.3). The mutant stays listed as a miss.

Both mutants of entry 47 act only when a split lands while 47 sublists are held, or when 48 are held. With at most
384 flows stored, the bound of section 4.4 allows 46 sublists only with a merge owed and 47 only with two. The slot
model settles the question for the policy of section 4.4.1 at 48 entries.

In release 1.0, 46 sublists were reached by the sequence of section 4.4.3, in 33 slots from 45 sublists alternating
1 and 16. The policy of release 1.1 merges the first sparse pair clear of the landing rows, which cuts that sequence
short at 45, and no run of the slot model passes 45 sublists at 48 entries (section 4.4.3).

47 sublists cannot be reached. The argument uses the policy of section 4.4.1, the fact that stored and landing flows
never exceed 384, and two minimums that ``python3 model/row_model.py --scaled`` (commit 884a0f2) finds by enumerating
every row of 45 counts with no sparse pair. Such a row holds at least 390 flows when one sublist is full and its
neighbours hold at least 9 and 8 or are absent, and at least 387 when that sublist holds 15 or more and its neighbours
at least 8 and 7.

1. Only a landing split adds a sublist and only a landing merge removes one. One operation lands per slot, so the
   count changes by at most one from one slot to the next.
2. A merge is planned in every slot whose view holds a sparse pair that shares no row with the operation still
   landing, as ``merge_planned`` checks in every run. From 40 sublists on a full row splits only as the old order
   allows, so the split conditions below hold in every view with 45 sublists or more. When that operation is a split, its row holds
   15 or more entries in the view, and its neighbours hold at least 7. The split's own conditions gave them at least
   9 and 8, a landing merge, move or split leaves the near neighbour at least that large, and the one delete of a
   slot lowers one row by one. So the row has no sparse pair, and a merge is planned in the slot after any split
   whenever a sparse pair exists.
3. Suppose 47 sublists are first held at the end of slot u + 1. They come from a split planned in slot u, so 46 were
   held at the end of slot u and no merge was planned in slot u.
4. If the operation that landed at the end of slot u was a split, the view of slot u held 45 sublists, and by step 2
   no sparse pair. The split planned in slot u needs a full row whose neighbours hold at least 9 and 8 or are full or
   absent in that view, which takes 390 flows.
5. Otherwise 46 sublists were also held at the end of slot u − 1. Let the last rise to 46 before that be the landing
   of a split planned in slot w, at the end of slot w + 1 ≤ u − 1. A merge planned in slot w + 1 would land alone at
   the end of slot w + 2 ≤ u and lower the count to 45, which the choice of w as the last rise excludes. So none was
   planned, and by step 2 the view of slot w + 1 held 45 sublists and no sparse pair. The row about to split held 15 or more entries there, with neighbours of at
   least 8 and 7 or none, which takes 387 flows.

Both cases need more than 384 flows, so 47 sublists are never held at 48 entries, entry 47 is never written and no
input sequence can make the two mutants of entry 47 differ at the ports. The argument covers every input sequence for
the policy as section 4.4.1 states it, in release 1.0 and 1.1 alike. It is an argument by hand with two enumerated
minimums, not a formal proof on the RTL, and the reading of the RTL behind section 4.4.1 was not checked by a tool.
It was not worked for 128 entries.

12 Open items
=============

The measurements below fall short of the figures that this specification states, or a reasoned case shows that a
rule can be broken. The specified figures stand, and each item stays open until a run meets them.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Item
     - Specified
     - Measured or found
   * - Cell count, section 1.3
     - About 75,000 instances
     - 86,320 synthesized cells at 48 entries in release 1.3 (run R13), against 89,042 in release 1.2, 95,004 in
       release 1.1 and 87,050 in release 1.0. The summary entries' load network, the inverters after QN and the four
       row images make the difference to the plan (run record R11, section 1). Run record R13 gives the placed
       instances.
   * - Split beside a landing split, section 4.3
     - From 40 sublists on, a full row splits only between full neighbours, or where both halves pair to 17 or more
       with them
     - Seen by ``sparse_pairs`` in the deep_flows run on the RTL of commit c25b734 of release 1.0. A full row planned
       between two full neighbours split one slot after its previous neighbour had split and lost a flow to a
       delete, because the plan read that neighbour's count from before the landing, and two sublists were left
       with 8 flows each. Below 40 sublists release 1.1 splits first and owes the merge as for a delete. From 40 on
       the case stands: the merge owed for the other pair of that sublist takes it with it, so one merge still
       clears both pairs and the assertion accepts the pair.
   * - Store writes per slot, section 4.2
     - Three row writes per slot in the port budget, which the slot model of section 4.4 may spend
     - The row unit writes the store only in C1 and C2, at most two rows per slot, and never in C0. The assertions
       and the workload counts of the wfq_sched Memory Map, section 5, confirm this on commit c219bad. The model's
       write budget is one row wider than the RTL's.
   * - Most sublists at 48 entries, section 4.4
     - The bound with no merge owed, 45 sublists
     - 45 sublists are reached in the adversary runs of the model and by the sequence of section 4.4.3, and no run
       passes them. 46 are neither reached nor excluded: the scaled search exceeds its bound by one in one of seven
       configurations. 47 are excluded by the argument of section 11.3, which is not a formal proof on the RTL.
       ``sublist_bound`` holds every run of the testbench to 46.
   * - Mutant of the reinsertion's compare against the head of entry 44, section 11.3
     - A test that catches each drawn mutant, or a reason that no input sequence can
     - The mutant survives and has no reason: the compare acts only with 45 sublists, which no run reaches.
