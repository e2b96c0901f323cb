======================
wfq_sched Memory Map
======================

1 Macros
========

1.1 Shapes
----------

wfq_sched contains 20 SRAM macros from the release of the ASAP7 platform. Twelve two-port fakeregfile_128x64 form
the sublist store, and eight single-port fakeram7_256x32 form the flow context. All macros are clocked by ``clk``,
and a read returns its data in the cycle after the address. The two shapes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 10 22 26

   * - Memory
     - Macro
     - Count
     - Wrapper
     - Unit
   * - Sublist store
     - fakeregfile_128x64 (1R1W)
     - 12
     - ``wfq_sram_2p128x64``
     - ``wfq_sublist_store``
   * - Flow context
     - fakeram7_256x32 (1RW)
     - 8
     - ``wfq_sram_sp256x32``
     - ``wfq_flow_ctx``

The macro views are typical only, with 218 ps from clock to output and 50 ps of setup and hold. Timing figures that
rest on them are estimates.

1.2 Instances
-------------

Each macro is listed below by its instance path, which is the same in the RTL and in the layout. The address, the
contents and the slot cycles of each are given in sections 2 and 3. A cycle of a read is the cycle in which the
address is presented, and the data is used in the cycle after it. The place is the column of the floorplan, with
levels counted from the south.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 15 15

   * - Instance
     - Address
     - Contents
     - Read, write
     - Place
   * - ``u_row.u_store.g_macro[0].u_sram.u_macro``
     - Row pointer
     - Row bits [63:0]
     - C0 C1 C2, C1 C2
     - West inner, level 0
   * - ``u_row.u_store.g_macro[1].u_sram.u_macro``
     - Row pointer
     - Row bits [127:64]
     - C0 C1 C2, C1 C2
     - East inner, level 0
   * - ``u_row.u_store.g_macro[2].u_sram.u_macro``
     - Row pointer
     - Row bits [191:128]
     - C0 C1 C2, C1 C2
     - West inner, level 1
   * - ``u_row.u_store.g_macro[3].u_sram.u_macro``
     - Row pointer
     - Row bits [255:192]
     - C0 C1 C2, C1 C2
     - East inner, level 1
   * - ``u_row.u_store.g_macro[4].u_sram.u_macro``
     - Row pointer
     - Row bits [319:256]
     - C0 C1 C2, C1 C2
     - West inner, level 2
   * - ``u_row.u_store.g_macro[5].u_sram.u_macro``
     - Row pointer
     - Row bits [383:320]
     - C0 C1 C2, C1 C2
     - East inner, level 2
   * - ``u_row.u_store.g_macro[6].u_sram.u_macro``
     - Row pointer
     - Row bits [447:384]
     - C0 C1 C2, C1 C2
     - West outer, level 0
   * - ``u_row.u_store.g_macro[7].u_sram.u_macro``
     - Row pointer
     - Row bits [511:448]
     - C0 C1 C2, C1 C2
     - East outer, level 0
   * - ``u_row.u_store.g_macro[8].u_sram.u_macro``
     - Row pointer
     - Row bits [575:512]
     - C0 C1 C2, C1 C2
     - West outer, level 1
   * - ``u_row.u_store.g_macro[9].u_sram.u_macro``
     - Row pointer
     - Row bits [639:576]
     - C0 C1 C2, C1 C2
     - East outer, level 1
   * - ``u_row.u_store.g_macro[10].u_sram.u_macro``
     - Row pointer
     - Row bits [703:640]
     - C0 C1 C2, C1 C2
     - West outer, level 2
   * - ``u_row.u_store.g_macro[11].u_sram.u_macro``
     - Row pointer
     - Row bits [767:704]
     - C0 C1 C2, C1 C2
     - East outer, level 2
   * - ``u_flow_ctx.g_bank[0].u_low.u_macro``
     - ``flow[7:0]``, flows 0 to 255
     - Word bits [31:0]
     - C0 C1, C0 C2
     - Bank 0 pair, west
   * - ``u_flow_ctx.g_bank[0].u_high.u_macro``
     - ``flow[7:0]``, flows 0 to 255
     - Word bits [63:32]
     - C1 C2, C0 C2
     - Bank 0 pair, east
   * - ``u_flow_ctx.g_bank[1].u_low.u_macro``
     - ``flow[7:0]``, flows 256 to 511
     - Word bits [31:0]
     - C0 C1, C0 C2
     - Bank 1 pair, west
   * - ``u_flow_ctx.g_bank[1].u_high.u_macro``
     - ``flow[7:0]``, flows 256 to 511
     - Word bits [63:32]
     - C1 C2, C0 C2
     - Bank 1 pair, east
   * - ``u_flow_ctx.g_bank[2].u_low.u_macro``
     - ``flow[7:0]``, flows 512 to 767
     - Word bits [31:0]
     - C0 C1, C0 C2
     - Bank 2 pair, west
   * - ``u_flow_ctx.g_bank[2].u_high.u_macro``
     - ``flow[7:0]``, flows 512 to 767
     - Word bits [63:32]
     - C1 C2, C0 C2
     - Bank 2 pair, east
   * - ``u_flow_ctx.g_bank[3].u_low.u_macro``
     - ``flow[7:0]``, flows 768 to 1,023
     - Word bits [31:0]
     - C0 C1, C0 C2
     - Bank 3 pair, west
   * - ``u_flow_ctx.g_bank[3].u_high.u_macro``
     - ``flow[7:0]``, flows 768 to 1,023
     - Word bits [63:32]
     - C1 C2, C0 C2
     - Bank 3 pair, east

The inner store columns face the row unit, and the bank 3 pair of the flow context stands nearest the store. In each
pair the low half is placed in R0 with its pins to the west and the high half in MY with its pins to the east. The
reset sweep of section 3.3 also writes every flow-context macro, in every cycle, before the schedule starts.

2 Sublist store
===============

2.1 Address and contents
------------------------

Store row r is the row of the sublist whose summary entry holds row pointer r. Rows 0 to ``SUMMARY_ENTRIES`` − 1 are
used, and the row unit keeps the free ones in a pool. A row is 768 bits, spread over the twelve macros at the same
address, with macro k holding row bits [64k + 63 : 64k]. The write mask is tied high, because rows are written whole.

A row holds 16 entries, numbered from 0 in finish order as the row was last written. The valid mask of the summary
entry marks the live entries, because a delete clears a mask bit and writes no row. The fields are grouped so that
all start tags lie in the macros nearest the compare logic. Their positions in the row are listed below, for entry e
from 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Field
     - Bits
     - Row bits of entry e
     - Row bits, all entries
   * - Start tag
     - 19
     - [19e + 18 : 19e]
     - [303 : 0]
   * - Finish tag
     - 19
     - [304 + 19e + 18 : 304 + 19e]
     - [607 : 304]
   * - Flow
     - 10
     - [608 + 10e + 9 : 608 + 10e]
     - [767 : 608]

The fields held by each macro follow from these positions, as listed below. A field named without bits lies whole
in the macro.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Macro
     - Contents
   * - 0
     - Start tags of entries 0 to 2, start-tag bits [6:0] of entry 3
   * - 1
     - Start-tag bits [18:7] of entry 3, start tags of entries 4 and 5, start-tag bits [13:0] of entry 6
   * - 2
     - Start-tag bits [18:14] of entry 6, start tags of entries 7 to 9, start-tag bits [1:0] of entry 10
   * - 3
     - Start-tag bits [18:2] of entry 10, start tags of entries 11 and 12, start-tag bits [8:0] of entry 13
   * - 4
     - Start-tag bits [18:9] of entry 13, start tags of entries 14 and 15, finish-tag bits [15:0] of entry 0
   * - 5
     - Finish-tag bits [18:16] of entry 0, finish tags of entries 1 to 3, finish-tag bits [3:0] of entry 4
   * - 6
     - Finish-tag bits [18:4] of entry 4, finish tags of entries 5 and 6, finish-tag bits [10:0] of entry 7
   * - 7
     - Finish-tag bits [18:11] of entry 7, finish tags of entries 8 and 9, finish-tag bits [17:0] of entry 10
   * - 8
     - Finish-tag bit [18] of entry 10, finish tags of entries 11 to 13, finish-tag bits [5:0] of entry 14
   * - 9
     - Finish-tag bits [18:6] of entry 14, finish tag of entry 15, flows of entries 0 to 2, flow bits [1:0] of
       entry 3
   * - 10
     - Flow bits [9:2] of entry 3, flows of entries 4 to 8, flow bits [5:0] of entry 9
   * - 11
     - Flow bits [9:6] of entry 9, flows of entries 10 to 15

2.2 Read and write cycles
-------------------------

The twelve macros are always read and written together at one row address. Each column of three macros takes its
read address from its own select, steered by its own copy of the C0 flag, so the four copies must agree. The read
port serves three rows per slot and the write port two, in the cycles listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Read (data used in the next cycle)
     - Write
   * - C0
     - Decision row, addressed by the row pointer of the winning summary entry
     - None
   * - C1
     - Row A of the operation planned in C0: the target row of the first insertion, or the left row of a merge
     - First image: row A of the operation read in the slot before, with its insertions
   * - C2
     - Row B of that operation: the row of a second insertion, the neighbour of a move, or the right row of a merge
     - Second image: row B, the new row of a split, or the merged row at the address of row A

Each operation is read in one slot and written in the next, so it writes at most two rows. The store could take a
third write in C0, which section 4.2 of the wfq_sched Specification counts in its budget, but the row unit never
uses it. A read of a row in the cycle in which it is written returns the old word. The row unit replaces such data
with its image registers, and forwards a row written in a slot to reads of it in the next two slots.

3 Flow context
==============

3.1 Address and contents
------------------------

The context word of a flow is 64 bits in two halves. The bank is ``flow[9:8]``, the address in the macro is
``flow[7:0]``, and macro 2 × bank + half holds one half, with half 1 the high half. The low half of a bank is the
instance ``u_flow_ctx.g_bank[bank].u_low.u_macro`` and the high half ``u_flow_ctx.g_bank[bank].u_high.u_macro``.

The fields of the word are listed below. Each half carries an even parity bit, and the half with its parity bit
holds an even number of ones.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Half
     - Half bits
     - Word bits
     - Field
   * - High
     - [31]
     - [63]
     - Even parity over bits [30:0] of the high half
   * - High
     - [30:12]
     - [62:44]
     - Last finish tag (19 bits)
   * - High
     - [11:0]
     - [43:32]
     - Weight reciprocal R (12 bits, two fraction bits)
   * - Low
     - [31]
     - [31]
     - Even parity over bits [30:0] of the low half
   * - Low
     - [30:16]
     - [30:16]
     - Reserved, written 0 except through CTX_LOW
   * - Low
     - [15]
     - [15]
     - Active (1 while backlogged or in flight)
   * - Low
     - [14]
     - [14]
     - Reserved, written 0 except through CTX_LOW
   * - Low
     - [13:0]
     - [13:0]
     - Head length in bytes

3.2 Read and write cycles
-------------------------

Each macro makes at most one access per cycle, three per slot, and only one bank of each half is accessed in a
cycle. Read data is used in the cycle after the address. The schedule is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Half
     - C0
     - C1
     - C2
   * - High
     - Write of an empty head status (last finish tag, R)
     - Grant read, data used in C2
     - Enqueue read, data used in the next C0, or ring access
   * - Low
     - Enqueue write (head length, active), or ring access
     - Grant read, data used in C2
     - Head-status write (new head length, or active and length cleared)

The grant read in C1 addresses both halves of the winner's bank and gives the head length L and weight reciprocal R
in C2, where V is updated and the in-flight record is written. The enqueue read in C2 gives the last finish tag and
R to the tag arithmetic in the next C0. A ring access to the high half uses C2 and to the low half uses C0, in place
of the enqueue, and may be a read or a write. A WEIGHT write reads the high half in one C2 and writes it in the C2 of
the next slot, in which no enqueue read is made. A superseded head-status write (wfq_sched Specification, section
3.2) leaves the low half unaccessed in its C2.

3.3 Reset sweep
---------------

After the core reset all eight macros are written at rows 0 to 255 in 256 consecutive cycles, whatever the slot
cycle, with the words that section 6.3 of the wfq_sched Specification states. The schedule of section 3.2 starts
when the sweep ends.

4 Comparison with the withdrawn organization
============================================

The flow context was planned on four single-port 256x64 macros, one per bank, which the release withdraws. The eight
fakeram7_256x32 keep the same bits and the same latencies, as compared below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Four 256x64 macros
     - Eight fakeram7_256x32 macros
   * - Bank select
     - ``flow[9:8]``, macro = bank
     - ``flow[9:8]``, macros 2 × bank and 2 × bank + 1
   * - Address in the macro
     - ``flow[7:0]``
     - ``flow[7:0]``
   * - Word bits [63:32]
     - Macro data [63:32]
     - High-half macro data [31:0]
   * - Word bits [31:0]
     - Macro data [31:0]
     - Low-half macro data [31:0]
   * - Field positions in the word
     - As in section 3.1
     - As in section 3.1
   * - Read latency
     - 1 cycle
     - 1 cycle
   * - Grant read
     - Address in C1, data in C2
     - Address in C1 to both halves, data in C2
   * - Enqueue read
     - Address in C2, data in the next C0
     - Address in C2 to the high half, data in the next C0
   * - Accesses per slot per macro
     - Four needed (enqueue read and write, grant read, head-status write), three available
     - At most three, one per cycle
   * - Reset sweep
     - 256 cycles, four macros in parallel
     - 256 cycles, eight macros in parallel

Word bits [43:32] held the weight reciprocal and a generation count together in the withdrawn organization. They now
hold R alone, because a per-flow age in flops replaced the generation count. No bit of the word moved, and no read
gained a cycle. The sublist store is unchanged by the release.

5 Schedule checks
=================

5.1 Assertions
--------------

The RTL asserts the schedule of sections 2.2, 3.2 and 3.3 at the wrapper pins of every macro, in every run of the
testbench. The checks of the store sit at the end of ``wfq_row`` and those of the flow context at the end of
``wfq_flow_ctx``, where the slot cycle is known. A macro access that the schedule does not allow in its cycle fails
the run with a message that names the memory, the macro or bank and the cycle (for example ``sublist store macro 0:
write in C0``). Synthesis ignores the assertions, and it gives the same netlist of 86,621 cells with them as without
them (``make synth`` on commit 8a823cf and on its parent).

``make check-schedule-assertion-fails`` copies the RTL twice. In one copy the first-image store write is moved from
C1 to C0, and in the other the high-half write of C0 is made a read. Each copy must fail the workload run on its
assertion's message.

5.2 Counts of the sustained workload
------------------------------------

``make memory-map-confirm`` runs the workload run of the testbench (``+test=workload``) with a counter bound to each
macro wrapper. The counter is not part of the testbench. It counts the reads and writes of its macro in each slot
cycle once the core reset has ended, and counts the sweep apart. ``scripts/check_memory_map.py`` then fails the run
when a macro is accessed in a cycle that the schedule does not allow it, when a use that the workload must make is
never seen, when the sweep differs from 256 writes of each flow-context macro, when the twelve store macros differ,
or when the two halves of a bank see different grant reads. The workload makes no ring access, so ring reads of the
low half in C0 and ring writes of the high half in C2 are allowed but not required. ``make
memory-map-confirm-fails`` shows the check refusing three faulty logs.

The counts below are the output of ``make memory-map-confirm`` in the clean sign-off of release 1.2, commit 8a9717e
(run R11), which passes. Release 1.2 has the RTL of release 1.1, and the counts equal those of commit dcd8b34. The run made 2,401 grants and 2,401 enqueues and measured 333 grants and 333 enqueues per 1,000 cycles.

.. code-block:: text

   Instance                                      Read C0     C1     C2  Write C0     C1     C2  Sweep
   u_row.u_store.g_macro[0].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[1].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[2].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[3].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[4].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[5].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[6].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[7].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[8].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[9].u_sram.u_macro          2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[10].u_sram.u_macro         2401   2384    364         0   2191    557      0
   u_row.u_store.g_macro[11].u_sram.u_macro         2401   2384    364         0   2191    557      0
   u_flow_ctx.g_bank[0].u_high.u_macro                 0    725    725       725      0      0    256
   u_flow_ctx.g_bank[0].u_low.u_macro                  0    725      0       725      0    725    256
   u_flow_ctx.g_bank[1].u_high.u_macro                 0    652    652       652      0      0    256
   u_flow_ctx.g_bank[1].u_low.u_macro                  0    652      0       652      0    652    256
   u_flow_ctx.g_bank[2].u_high.u_macro                 0    512    512       512      0      0    256
   u_flow_ctx.g_bank[2].u_low.u_macro                  0    512      0       512      0    512    256
   u_flow_ctx.g_bank[3].u_high.u_macro                 0    512    512       512      0      0    256
   u_flow_ctx.g_bank[3].u_low.u_macro                  0    512      0       512      0    512    256
   PASS memory map: 20 macros within the schedule, every scheduled use seen

Every flow of the workload carries one frame, so each grant is answered by an empty head status. The flow context
therefore shows, summed over the banks, 2,401 grant reads of each half in C1, 2,401 enqueue reads of the high half in
C2 and enqueue writes of the low half in C0, and 2,401 head-status writes of the low half in C2 and empty-status
writes of the high half in C0. These equal the grants and enqueues of the run. The store read one decision row per
grant in C0, and its 2,748 row writes fell in C1 and C2, against 3,249 in release 1.0. No store macro was written
in C0.

The workload keeps one enqueue read and one grant read in each slot, and both throughput figures reach the
specification's 333 per 1,000 cycles. An added cycle on either read would move its access out of the cycles above
and fail the assertions of section 5.1.
