======================
wfq_sched Memory Map
======================

1 Macros
========

wfq_sched contains 20 SRAM macros from the release of the ASAP7 platform. Twelve two-port fakeregfile_128x64 form
the sublist store, and eight single-port fakeram7_256x32 form the flow context. All macros are clocked by ``clk``,
and a read returns its data in the cycle after the address. The macros are listed below.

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

2 Sublist store
===============

2.1 Address and contents
------------------------

Store row r is the row of the sublist whose summary entry holds row pointer r. Rows 0 to ``SUMMARY_ENTRIES`` − 1 are
used, and the row unit keeps the free ones in a pool. A row is 768 bits, spread over the twelve macros at the same
address, with macro k holding row bits [64k + 63 : 64k]. Macro k is the instance
``u_row.u_store.g_macro[k].u_sram.u_macro``. The write mask is tied high, because rows are written whole.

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

The fields held by each macro follow from these positions, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Macro
     - Row bits
     - Contents
   * - 0 to 3
     - [255 : 0]
     - Start tags of entries 0 to 12, start-tag bits [8:0] of entry 13
   * - 4
     - [319 : 256]
     - Start-tag bits [18:9] of entry 13, start tags of entries 14 and 15, finish-tag bits [15:0] of entry 0
   * - 5 to 8
     - [575 : 320]
     - Remaining finish tags, through finish-tag bits [5:0] of entry 14
   * - 9
     - [639 : 576]
     - Finish-tag bits [18:6] of entry 14, finish tag of entry 15, flows of entries 0 to 2, flow bits [1:0] of entry
       3
   * - 10, 11
     - [767 : 640]
     - Remaining flows, through the flow of entry 15

2.2 Read and write cycles
-------------------------

The store serves three row reads and three row writes per slot, one of each per cycle. The cycles are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Read (address in this cycle, data in the next)
     - Write
   * - C0
     - Decision row, addressed by the row pointer of the winning summary entry, data used in C1
     - Reinsertion, enqueue insertion or maintenance
   * - C1
     - Reinsertion, enqueue insertion or maintenance row
     - Reinsertion, enqueue insertion or maintenance
   * - C2
     - Reinsertion, enqueue insertion or maintenance row
     - Reinsertion, enqueue insertion or maintenance

A read of a row in the cycle in which it is written returns the old word. The row unit does not use such a read, and
forwards a row written in a slot to reads of it in the next two slots.

3 Flow context
==============

3.1 Address and contents
------------------------

The context word of a flow is 64 bits in two halves. The bank is ``flow[9:8]``, the address in the macro is
``flow[7:0]``, and macro 2 × bank + half holds one half, with half 1 the high half. The low half of a bank is the
instance ``u_flow_ctx.g_bank[bank].u_low.u_macro`` and the high half ``u_flow_ctx.g_bank[bank].u_high.u_macro``. The
macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - Macro
     - Bank
     - Half
     - Flows
     - Word bits
   * - 0
     - 0
     - Low
     - 0 to 255
     - [31:0]
   * - 1
     - 0
     - High
     - 0 to 255
     - [63:32]
   * - 2
     - 1
     - Low
     - 256 to 511
     - [31:0]
   * - 3
     - 1
     - High
     - 256 to 511
     - [63:32]
   * - 4
     - 2
     - Low
     - 512 to 767
     - [31:0]
   * - 5
     - 2
     - High
     - 512 to 767
     - [63:32]
   * - 6
     - 3
     - Low
     - 768 to 1,023
     - [31:0]
   * - 7
     - 3
     - High
     - 768 to 1,023
     - [63:32]

The fields of the word are listed below. Each half carries an even parity bit, and the half with its parity bit
holds an even number of ones. The sweep after the core reset writes each word as section 6.3 of the wfq_sched
Specification states.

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
     - Reserved, written 0
   * - Low
     - [15]
     - [15]
     - Active (1 while backlogged or in flight)
   * - Low
     - [14]
     - [14]
     - Reserved, written 0
   * - Low
     - [13:0]
     - [13:0]
     - Head length in bytes

3.2 Read and write cycles
-------------------------

Each macro makes one access per cycle, three per slot. Read data is used in the cycle after the address. The
schedule is listed below.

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

The grant read in C1 gives the head length L and weight reciprocal R of the winner in C2, where V is updated and the
in-flight record is written. The enqueue read in C2 gives the last finish tag and R to the tag arithmetic in the
next C0. A ring access to the high half uses C2 and to the low half uses C0, in place of the enqueue.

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

Word bits [43:32] held the weight reciprocal and a generation count together in the withdrawn organization. They now
hold R alone, because a per-flow age in flops replaced the generation count. No bit of the word moved, and no read
gained a cycle.

The sustained-workload run (``+test=workload``) confirms the latencies. It keeps one enqueue read and one grant read
in each slot. An added cycle on either read would lower its figures below the targets listed below. The measured figures come from the bench check of
``make bench`` on commit 6575161.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Measured
   * - Grants per 1,000 cycles
     - at least 333
     - 333
   * - Enqueues per 1,000 cycles
     - at least 333
     - 333
