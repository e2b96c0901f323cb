=====================
wfq_sched Interface
=====================

1 Ports
=======

wfq_sched connects to the queue manager (QM) on its west edge, to the transmit credits of the egress MAC on its east
edge, and to the daisy-chained register ring and the clocks and resets on its south edge. Scan ports are on the
north edge. The ports of an interface share a prefix. Budgets count from the mean clock arrival at the port
registers, and each output comes straight from a flop. The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 0.900 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 5.000 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring reset, active low, asserted asynchronously
   * - ``qm_enq_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - Enqueue request
   * - ``qm_enq_ready``
     - out
     - 1
     - ``clk``
     - 360 ps
     - Enqueue accepted when high together with ``qm_enq_valid``
   * - ``qm_enq_flow``
     - in
     - 10
     - ``clk``
     - 360 ps
     - Flow id
   * - ``qm_enq_length``
     - in
     - 14
     - ``clk``
     - 360 ps
     - Head frame length in bytes, 1 to 16,383
   * - ``qm_enq_new_flow``
     - in
     - 1
     - ``clk``
     - 360 ps
     - 1 when the flow goes from idle to backlogged, 0 when the frame joins a backlogged flow
   * - ``qm_hs_valid``
     - in
     - 1
     - ``clk``
     - 360 ps
     - Head status of the oldest unanswered grant, no ready
   * - ``qm_hs_flow``
     - in
     - 10
     - ``clk``
     - 360 ps
     - Flow id of the granted flow
   * - ``qm_hs_length``
     - in
     - 14
     - ``clk``
     - 360 ps
     - New head frame length in bytes when not empty
   * - ``qm_hs_empty``
     - in
     - 1
     - ``clk``
     - 360 ps
     - The flow has no more frames
   * - ``qm_gnt_valid``
     - out
     - 1
     - ``clk``
     - 360 ps
     - Grant pending, held until ``qm_gnt_ready``
   * - ``qm_gnt_ready``
     - in
     - 1
     - ``clk``
     - 360 ps
     - QM takes the grant
   * - ``qm_gnt_flow``
     - out
     - 10
     - ``clk``
     - 360 ps
     - Granted flow, which sends its head frame
   * - ``mac_credit_valid``
     - in
     - 1
     - ``clk``
     - 450 ps
     - Credits returned this cycle
   * - ``mac_credit_count``
     - in
     - 8
     - ``clk``
     - 450 ps
     - Number of frame places returned this cycle
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 2.25 ns
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - 2.25 ns
     - High with byte 0 of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 2.25 ns
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - 2.25 ns
     - High with byte 0 of a frame
   * - ``scan_en``
     - in
     - 1
     -
     - shift only
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 12
     - both
     - shift only
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - shift only
     - Scan chain outputs, stitched after placement

A budget on an input is the time after the clock edge at which the input is valid at the latest. A budget on an
output is the time before the next clock edge that the neighbour needs. In the ``shift`` mode both clocks run at 10
ns with ``scan_en`` high.

2 Queue manager interface
=========================

2.1 Enqueue
-----------

The enqueue port is valid/ready. A transfer takes place on a rising edge of ``clk`` with ``qm_enq_valid`` and
``qm_enq_ready`` both high. Once raised, ``qm_enq_valid`` stays high with a stable payload until the transfer.
``qm_enq_ready`` does not depend on ``qm_enq_valid`` in the same cycle. At most one enqueue is taken per slot of
three cycles, and ``qm_enq_ready`` can be low in some cycles without any of the conditions below.

The new-flow flag tells the scheduler whether the enqueue changes the set of backlogged flows.

* With ``qm_enq_new_flow`` = 1 the flow was idle and becomes backlogged. It is inserted with the start tag of
  section 3.2 of the wfq_sched Specification, computed from its last finish tag and from V at its context read, and
  the low half of the context takes the head length and the active bit. The flow count rises by one.
* With ``qm_enq_new_flow`` = 0 the frame joins a flow that is already backlogged or in flight. The enqueue is
  accepted with no insertion and no context write, because the next head length of the flow reaches the scheduler
  through its head status.

``qm_enq_ready`` is low in each cycle in which one of the following holds.

* The core is in reset, or the context sweep after the reset has not ended.
* A WEIGHT, CTX_LOW or CTX_HIGH access is in progress in the core, from its second cycle to the cycle after its
  last. An enqueue can still transfer at the edge that ends the first cycle of the access, and it is then ahead of
  the access (section 4.4).
* The enqueue input stage or the enqueue insertion queue is full.
* Backlogged and in-flight flows number ``8 * SUMMARY_ENTRIES``. The block is configured with ``SUMMARY_ENTRIES``
  = 48, which sets this limit at 384, as section 1.3 of the wfq_sched Specification explains.

``qm_enq_length`` must be 1 to 16,383. A length of 0 is used as written and gives a finish tag equal to the start
tag.

2.2 Grant
---------

``qm_gnt_valid`` is driven from the head of a grant queue of four entries and is held, with ``qm_gnt_flow`` stable,
until a rising edge with ``qm_gnt_ready`` high. Each grant allows the QM to send the head frame of the granted flow.
A flow never has more than one grant outstanding, and at most four grants are outstanding in all. A grant stops
counting as outstanding at the edge that takes its head status into the input register.

2.3 Head status
---------------

Head status has no ready. The QM answers each grant with one head status, in grant order. For a grant transferred at
the end of cycle t, ``qm_hs_valid`` is high for one cycle in one of cycles t + 1 to t + 8. Full rate depends on this
latency, as section 4.7 of the wfq_sched Specification derives.

A head status with ``qm_hs_empty`` = 0 gives the new head length of the flow in ``qm_hs_length`` and reinserts the
flow. A head status with ``qm_hs_empty`` = 1 makes the flow idle, and ``qm_hs_length`` is ignored. The head status
is matched with the oldest outstanding grant.

2.4 Requests that meet
----------------------

Requests on the QM ports can meet on one flow, on one sublist row or on the credit and record resources. The outcome
of each case is listed below. Where the order is free, the outcome does not depend on which request is taken first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Empty head status of flow f, and an enqueue of f with the new-flow flag in the next cycle, or in any cycle
       before the empty-status context write has landed
     - The enqueue does not wait for the status to be written. Its last finish tag comes from the answered status
       while the low-half write of the status is queued, from the pending empty-status register until the high half
       is written, and from the context after that. Its start tag is max(V, F_last), as if the write had landed, in
       each slot phase.
   * - Empty head status of flow f and an enqueue of f with the new-flow flag in the same cycle
     - The head status is taken first, and the enqueue then follows the row above.
   * - Non-empty head status of flow f and an enqueue of f with the new-flow flag clear, in any cycles
     - Order free. The enqueue makes no insertion and no context write.
   * - Head status and enqueue of different flows in the same cycle
     - Both are taken. The head status is never refused.
   * - Enqueue with the new-flow flag set for a flow that is backlogged or in flight
     - Not checked. The flow is inserted a second time and the flow count rises. The QM must not send it.
   * - Enqueue with the new-flow flag clear for an idle flow
     - Not checked. The enqueue is accepted with no effect, and the flow is not scheduled. The QM must not send it.
   * - Reinsertion and enqueue insertion into one sublist in the same slot
     - One read-modify-write of the row. With equal finish tags the reinsertion is placed first. An insertion goes
       after the entries already stored with an equal finish tag, and equal finish tags are granted in order of
       insertion.
   * - Head status when no grant is outstanding, or for a flow other than that of the oldest outstanding grant
     - Dropped, and the protocol error counter rises. The oldest outstanding grant stays outstanding.
   * - Head status during the core reset
     - Dropped and not counted.
   * - ``qm_gnt_ready`` low
     - Decisions go on while credits, records and queue room last. Each decision takes a credit and a record, and
       the grant waits in the queue. With the queue full, or four grants outstanding, no decision is made.
   * - ``qm_gnt_ready`` low with zero credits
     - No decision is made. Grants already in the queue stay valid and transfer when ``qm_gnt_ready`` rises, since
       their credits were taken at the decision.
   * - Enqueue in the first cycle after the core reset
     - Not taken. ``qm_enq_ready`` rises after the 256-cycle sweep.

3 MAC credits
=============

A credit is one free frame place in the MAC. A return is sampled at a rising edge of ``clk`` with
``mac_credit_valid`` high and carries ``mac_credit_count``, which may be 0 to 255. The counter adds it at the next
edge, and the credits can serve a decision whose C0 begins at that edge or later (wfq_sched Specification, section
2.1). Each grant decision takes one credit at the edge that ends its slot. The counter is 12 bits wide and saturates
at 4,095. A return and a decision that reach the counter at the same edge are both applied, and a protocol error
is counted when together they would take it past 4,095.

The counter is 0 after the core reset. The MAC restarts with the core and then returns one credit for each free
frame place. The core reset synchronizer releases on the second or third rising edge of ``clk`` after ``rst_n``
rises. A return sampled on the fourth edge or later is counted, and one sampled earlier may be lost. With zero
credits no decision is made.

4 Register ring
===============

4.1 Frames
----------

A ring frame is eight bytes on consecutive ``ring_clk`` cycles, with ``ring_in_frame`` high on byte 0 only. Its
bytes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Opcode
   * - 2, 3
     - Register address [15:8], [7:0]
   * - 4 to 7
     - Data [31:24] to [7:0]

The opcodes are listed below. A response carries the opcode of the request with bit 7 set, and bit 6 also set when
the request is refused.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Opcode
     - Meaning
   * - 0x01
     - Read request
   * - 0x02
     - Write request
   * - 0x81, 0x82
     - Read or write done
   * - 0xC1, 0xC2
     - Read or write refused, because of a bad address, a write to a read-only register, the core in reset or the
       context sweep running

A request with hop 0 and another opcode is refused in the same way, and its response carries its opcode with bits 7
and 6 set.

4.2 Node
--------

The node forwards every byte two ``ring_clk`` cycles after it arrives, because it needs the opcode in byte 1 before
it can send byte 0. There are three exceptions.

* A request frame (opcode bit 7 clear) with hop 0 is taken by this node and not forwarded. Once the access is
  complete the node sends a response frame with hop 0 and the address of the request. Its data bytes hold the read
  data for a read done, and a copy of the request data otherwise.
* A request with a hop count other than 0 is forwarded with the hop count lowered by one.
* A response passes unchanged.

At most one frame is on the ring at a time, because the ring master waits for each response. The node never holds a
second frame. While no frame passes, ``ring_out_data`` and ``ring_out_frame`` are 0. A request reaches the core
through a four-phase level handshake, and a context access waits for the enqueue slot of the flow-context schedule.

4.3 Registers
-------------

Registers are 32 bits wide at byte addresses. Reserved bits read as 0, except in CTX_LOW and CTX_HIGH, which keep
and return every bit as written. The map is listed below. A request to any other address, and a write to a register
whose access is RO, is refused.

.. list-table::
   :header-rows: 1
   :widths: 17 12 12 15 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5746_5131
     - Block identity
   * - 0x0004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] sweep done, [27:16] backlogged and in-flight flows
   * - 0x0008
     - ERRORS
     - R, W1C
     - 0x0000_0000
     - [7:0] parity errors, [15:8] protocol errors, [23:16] ring refusals, each saturating at 255
   * - 0x000C
     - CREDITS
     - RO
     - 0x0000_0000
     - [11:0] MAC credit counter
   * - 0x0010
     - VTIME
     - RO
     - 0x0000_0000
     - [25:0] V
   * - 0x0014
     - GRANTS
     - RO
     - 0x0000_0000
     - Grants taken by the QM at the grant port, wrapping at 2^32
   * - 0x1000 + 4 × flow
     - WEIGHT
     - RW
     - 0x0000_0FFF
     - [11:0] weight reciprocal R of the flow, 4 to 4,095
   * - 0x2000 + 8 × flow
     - CTX_LOW
     - RW
     - 0x0000_0000
     - Low half of the flow's context word, parity bit included
   * - 0x2004 + 8 × flow
     - CTX_HIGH
     - RW
     - 0x0000_0FFF
     - High half of the flow's context word, parity bit included

A write to ERRORS clears the bits written as 1. An error counted in the same cycle as the clear is counted after it.
The protocol error counter counts head status that matches no grant and credit overflow. The ring refusal counter
counts requests that this node refused. The parity and protocol counters live in the core and the core reset clears
them. The ring refusal counter lives in the ring domain, and only the ring reset clears it.

The flow count of STATUS rises at the edge that transfers an enqueue with the new-flow flag. It falls at the edge
that ends the answer cycle of an empty head status, which is the first edge after the transfer edge of that status.

Every request is refused until the sweep after the core reset ends, reads of ID and STATUS included. An answered
read of STATUS therefore always shows bit 0 set. The reset values of WEIGHT, CTX_LOW and CTX_HIGH are those written
by the sweep.

A WEIGHT write is a read and a later write of the high half, in two slots. It is allowed on any flow and takes
effect at the completion of the write. Finish tags computed after it use the new R, and those computed before it
keep the old one. The write also updates the in-flight records and the pending empty-status write of the flow, so
the high-half write of an empty status that follows carries the new R.

CTX_LOW and CTX_HIGH read and write the raw halves of the context word in section 3 of the wfq_sched Memory Map,
parity bit included, and the word is written exactly as given. A wrong parity bit is found at the next read of that
half. These registers must be used only on idle flows, and a last finish tag written through CTX_HIGH must lie in the
range that section 3.4 of the wfq_sched Specification gives. The scheduler checks neither. A write to a backlogged or
in-flight flow lasts until a head-status write of the flow lands over it.

WEIGHT, CTX_LOW and CTX_HIGH accesses wait while an empty head status of their flow has context writes queued, as
section 4.4 states, so an access never meets a flow whose last head status is still being written.

4.4 Requests that meet
----------------------

Ring accesses can meet QM traffic on one flow or on the enqueue slot. The outcome of each case is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - WEIGHT, CTX_LOW or CTX_HIGH access and enqueue in the same slot
     - The access takes the enqueue slot. It uses the C2 of the enqueue's context read, and a CTX_LOW access also
       the C0 of the enqueue's low-half write. A WEIGHT write takes two slots, one for its read and one for its
       write. ``qm_enq_ready`` follows the rule of section 2.1. Accesses to the other registers take no enqueue slot.
   * - Enqueue of flow f with the new-flow flag accepted before a WEIGHT or CTX_HIGH write to f
     - Order free. The enqueue makes its context read first whenever it can make it in the C2 that the access would
       take, and it then uses the old R and last finish tag. While a full insertion queue holds the enqueue in its
       input register, the access can go first, and the enqueue then uses the new R or the written tag.
   * - Enqueue of a flow between the read and the write of a WEIGHT write to it
     - Does not occur. No enqueue makes its context read in the C2 of the write, so an enqueue waiting across the
       WEIGHT write reads the new R after it.
   * - WEIGHT, CTX_LOW or CTX_HIGH access to flow f while an empty head status of f is in the head-status input
       register, or answered with its low-half write not yet made
     - The access waits. It is taken in the first C2 that follows the low-half write of every such status and
       carries no enqueue context read, and the high half of the status is written in the C0 between. A CTX_HIGH
       read then returns {F_record, R} as the status wrote it, a WEIGHT read returns that R, a WEIGHT write writes
       back that last finish tag with the new R, and a CTX_HIGH write lands after the status write and is kept. A
       CTX_LOW access is made in the C0 after that C2. A read returns the active bit and the length cleared by the
       status, or the low half that an enqueue of f has written since, and a write is kept.
   * - CTX_HIGH write to an idle flow
     - The age of the flow is not changed. The next enqueue with the new-flow flag starts at V when the age is 3,
       and otherwise from the written last finish tag, which must lie in the range of section 3.4 of the wfq_sched
       Specification.
   * - CTX_LOW write to a backlogged or in-flight flow with a non-empty head status whose low-half write is queued
     - Not checked. The write is made at once. When the queued write lands after it, that write replaces the half
       with the active bit and the new head length, and a grant of the flow before that takes its length from the
       head status. The written half is kept only when the queued write has landed first.
   * - WEIGHT write to a backlogged flow held in the structure
     - Its stored tags keep the old R. Its next grant reads the new R, which the finish tag of its next reinsertion
       then uses.
   * - WEIGHT write to a flow in flight
     - The in-flight record takes the new R at the write. A reinsertion whose product L × R is formed after the
       write uses it, and one formed in the cycle of the write or earlier keeps the old R. No head-status write
       waits for the WEIGHT write. An empty status whose low-half write is made in the C2 of the WEIGHT write, or
       later, writes its high half in the C0 after that low-half write, after the WEIGHT write, with the new R.
   * - WEIGHT write to an idle flow
     - The next enqueue with the new-flow flag uses the new R.
   * - CTX_LOW or CTX_HIGH read of an active flow
     - The half is returned as stored.
   * - Any request during the core reset or the sweep
     - Refused.
   * - Parity error on any context read
     - The parity error counter rises, and the data is used as read.

5 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. Section 7 of the wfq_sched Specification gives the
minimum reset lengths, the sweep and the outcome of a reset of one domain in each phase of a ring transfer. The port
states during and after each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - During the core reset
     - After the core reset
   * - ``qm_enq_ready``
     - Low
     - Low until the 256-cycle sweep ends
   * - ``qm_gnt_valid``
     - Low
     - Low until the first decision, which needs a credit
   * - ``qm_hs_valid``
     - Ignored
     - Head status with no grant outstanding is dropped and counted
   * - ``mac_credit_*``
     - Ignored
     - Counted when sampled on the fourth ``clk`` edge after ``rst_n`` rises, or later
   * - ``ring_*``
     - The node forwards, and requests for it are refused
     - Requests for the node are refused until the sweep ends

During the ring reset ``ring_out_data`` and ``ring_out_frame`` are low, ``ring_in_*`` is ignored and the QM and MAC
ports work normally.
