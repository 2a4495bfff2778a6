===========================================
Scatter-gather unit interface specification
===========================================

This document gives what is seen at the ports and registers of the SGU, at
both levels (``sgu_top`` and ``sgu_partition``). Signals of the ``clk``
domain are sampled on the rising edge of ``clk``, and those of the ``pclk``
domain on the rising edge of ``pclk``. The structure behind the ports is in
the specification.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the unit can accept a request (registered)
   * - ``req_opcode``
     - in
     - 2
     - ``clk``
     - 0 gather, 1 scatter, 2 scatter-add, 3 histogram increment
   * - ``req_mask``
     - in
     - 16
     - ``clk``
     - lane enables, bit k for lane k
   * - ``req_base``
     - in
     - 32
     - ``clk``
     - base added to every lane's index
   * - ``req_index``
     - in
     - 256
     - ``clk``
     - 16 indices of 16 bits
   * - ``req_data``
     - in
     - 512
     - ``clk``
     - 16 data words of 32 bits
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - a gathered vector is offered (register)
   * - ``ret_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the vector
   * - ``ret_data``
     - out
     - 512
     - ``clk``
     - 16 gathered words of 32 bits (register)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, word aligned
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data (register)
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - access complete (register)
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - access failed (register)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects the reset pins in place of the reset synchronizers
   * - ``scan_in``
     - in
     - 61
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 61
     -
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are 0. Scan chain c of
partition p is bit p x 10 + c, the top's ``clk`` chains are bits 40 to 59 and
its ``pclk`` chain is bit 60.

Request and return handshakes
=============================

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. The unit samples the payload only at that edge,
so ``req_valid`` may be lowered or the payload changed at any time before it.
``req_ready`` is a register and does not depend on ``req_valid``. It falls
only when at least 128 accepted vectors have not yet completely issued, and
it is low in every cycle in which the core's synchronized reset is asserted.

``ret_valid`` and ``ret_data`` are registers. A vector is taken at a rising
edge at which ``ret_valid`` and ``ret_ready`` are both high. Once
``ret_valid`` is high it stays high, with ``ret_data`` unchanged, until that
edge. ``ret_ready`` may be held low for any time. Gathers then wait in the
unit, and ``req_ready`` falls once the queue is full. ``ret_valid`` is low
while the core's synchronized reset is asserted.

Lanes and packing
=================

Lane k of a bus of W-bit fields is bits [k x W + W - 1 : k x W]. That gives
``req_index`` [16k+15:16k], ``req_data`` [32k+31:32k], ``ret_data``
[32k+31:32k] and ``req_mask`` bit k.

Opcodes and mask
================

.. list-table::
   :header-rows: 1

   * - ``req_opcode``
     - Operation
     - Effect on each enabled lane's word
     - Return
   * - 0
     - gather
     - none
     - the word's value
   * - 1
     - scatter
     - written with the lane's data
     - none
   * - 2
     - scatter-add
     - the lane's data added
     - none
   * - 3
     - histogram increment
     - 1 added, lane data ignored
     - none

A lane whose ``req_mask`` bit is 0 does nothing, and in a gather it returns
0. A gather with no enabled lane returns a vector of zeros.

Additions are unsigned. Without the saturating mode they wrap modulo 2^32.
With it the result stops at 0xFFFFFFFF. Each vector carries the saturating
mode (CTRL bit 1) as it stands in the clock domain of ``clk`` at its
handshake edge, so a change affects only vectors accepted after it. A plain
scatter is not affected by the mode.

Memory contents are not initialized and are not cleared by any reset.

Address map
===========

The local memory holds 8192 words of 32 bits. Each enabled lane addresses
the word::

    address = (req_base + index) mod 8192

with the 16-bit index zero-extended. The lane has wrapped when the full 33-bit
sum exceeds 8191. For example, base 0x0000_1FFF with index 1 addresses word 0
and has wrapped, and base 0x0001_0000 with index 5 addresses word 5 and has
wrapped. Every wrapped lane enabled by ``req_mask`` is counted in
WRAPPED_LANES, and is otherwise handled like any other lane.

The word's bank and partition follow from its address: partition addr[1:0],
bank in the partition addr[4:2] and row addr[12:5]. They matter for timing
only.

Same-word rule for plain scatters
---------------------------------

When several enabled lanes of one scatter vector address the same word, only
the highest of those lanes writes it. The lower lanes are dropped before the
vector is queued.

Ordering and conflicts
======================

For a given order of requests, results do not depend on timing. Where
requests meet on one word or one resource the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lanes of one gather on one word
     - every such lane returns the same value
   * - lanes of one scatter on one word
     - the highest enabled lane's data is written
   * - lanes of one scatter-add on one word
     - every lane's data is added
   * - lanes of one histogram increment on one word
     - the word grows by the number of such lanes
   * - vectors on one word, one after another, with any opcodes
     - they take effect in request order, so a gather sees every earlier
       write and update and no later one
   * - updates in saturating mode
     - the result does not depend on their order, because the saturation is
       unsigned
   * - slot conflicts (two enabled lanes of one slot group, l[3:2], on one
       partition)
     - timing only
   * - bank conflicts (two enabled lanes of one vector on one bank, whether
       or not they share a word, or vectors on different words of one bank)
     - timing only
   * - collisions of a queue write and a queue read in one even or odd set
     - timing only
   * - results of several banks of one partition for one slot
     - timing only, each result delayed at most as section Partition rules
       gives

Returns
=======

Every gather returns exactly one vector, and returns come back in request
order. Scatters, scatter-adds and histogram increments return nothing.

Latency
=======

Counting the request handshake cycle as cycle 0, a gather accepted while the
unit holds nothing older reaches the head of the queue in cycle 4. This fixed
entry latency is the same for every opcode.

The gather latency is counted from the head. With no conflicts and
``ret_ready`` high, ``ret_valid`` first goes high for the gather in cycle 12,
so::

    gather_latency_cycles = (cycle in which ret_valid is first high) - 4 = 8

The specification's limit is 12. A gather with no enabled lane may return
sooner, in request order.

Throughput
==========

Each figure is measured on a steady stream with ``ret_ready`` held at 1. It
is the number of cycles between the first and the last event of the stream,
divided by the work of the events after the first, up to and including the
last. For gathers the event is a return handshake. Streams of updates return
nothing, so their event is a request handshake once the queue has filled and
``req_ready`` paces the stream at the rate at which the unit drains it. The gather and
scatter-add streams have no slot or bank conflicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stream
     - Work
     - Limit
   * - ``gather_cycles_per_vector``
     - unit-stride gathers
     - vectors
     - 1.0
   * - ``scatter_add_cycles_per_vector``
     - unit-stride scatter-adds, the base advanced by 32 words per vector, so
       every vector updates new words in the same 16 banks
     - vectors
     - 2.0
   * - ``same_bin_cycles_per_update``
     - histogram increments to one word, with any number of enabled lanes
       per vector
     - updates (enabled lanes)
     - 1.0

The figures hold for every accepted ``BANK_QUEUE_DEPTH``. The queue gives out
one vector per cycle for any arrival pattern. For example, gathers queued
behind a standing backlog still return one per cycle while new requests
arrive every other cycle.

APB
===

The port is AMBA APB3 with wait states. An access has a setup phase
(``apb_sel`` = 1, ``apb_enable`` = 0) and an access phase (``apb_sel`` = 1,
``apb_enable`` = 1) that lasts until ``apb_ready`` is 1. ``apb_rdata`` and
``apb_slverr`` are valid in the cycle in which ``apb_ready`` is 1. The master
holds the address, direction and write data for the whole access.

.. list-table::
   :header-rows: 1

   * - Case
     - Completion
     - ``apb_slverr``
     - Effect
   * - mapped register, core running
     - after wait states
     - 0
     - the write is performed, or the read returns a snapshot
   * - write to a read-only register
     - after wait states
     - 0
     - ignored
   * - unmapped address
     - first access-phase cycle
     - 1
     - none, ``apb_rdata`` = 0
   * - core in reset, as seen on the ``pclk`` side
     - first access-phase cycle
     - 1
     - none, ``apb_rdata`` = 0

Register map
------------

Offsets are byte offsets. Every address not in the table is unmapped,
including 0x00C.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5347_5501
     - bits 31:8 identifier 0x53_4755, bits 7:0 revision
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 counter enable, bit 1 saturating mode, bit 2 clear counters
       (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 busy, bits 15:8 queue level
   * - 0x010
     - SLOT_CONFLICT_CYCLES
     - RO
     - 0
     - cycles in which the head vector holds two remaining lanes of one slot
       group that target one partition
   * - 0x014
     - BANK_STALL_CYCLES
     - RO
     - 0
     - cycles in which some bank held a request that could not enter its
       pipeline
   * - 0x018
     - GATHER_VECTORS
     - RO
     - 0
     - gather vectors that left the head of the queue
   * - 0x01C
     - SCATTER_VECTORS
     - RO
     - 0
     - scatter vectors that left the head
   * - 0x020
     - SCATTER_ADD_VECTORS
     - RO
     - 0
     - scatter-add vectors that left the head
   * - 0x024
     - HISTOGRAM_VECTORS
     - RO
     - 0
     - histogram increment vectors that left the head
   * - 0x028
     - WRAPPED_LANES
     - RO
     - 0
     - enabled lanes whose 33-bit sum exceeded 8191

Bits not listed read 0. STATUS busy is 1 while a vector waits or issues, a
bank credit is outstanding, a return entry is allocated, or ``ret_valid`` is
high. The queue level is the number of vectors accepted and not yet
completely issued, saturating at 255.

The revision in ID bits 7:0 is 0x01 in the base design. Each of its bits is
driven by a tie cell, so a later revision can change it by metal alone.

Counters
--------

The counters are 32 bits wide. From Release 1.3 (ECO 1) they saturate: an
addition whose sum passes 0xFFFF_FFFF leaves the counter at 0xFFFF_FFFF, and
the counter holds there until CTRL bit 2 or ``rst_n`` clears it. WRAPPED_LANES
can add up to 16 in one cycle, and a sum past the top also gives 0xFFFF_FFFF.
A read therefore returns 0xFFFF_FFFF for any count of at least 2^32 - 1.
Releases 1.2 and earlier wrap modulo 2^32. The counters count only in
``clk`` cycles in which CTRL bit 0 is 1. Writing CTRL with bit 2 set clears
them all, and ``rst_n`` clears them. Every vector that leaves the head counts
once in the counter of its opcode, including a vector with no enabled lane.
Wrapped lanes are counted at address generation, vectors when they leave the
head and bank stalls a few cycles after the stall, so a read taken right
after traffic stops may not yet include the last events.

Overflow flag (ECO 2)
---------------------

The flag is present only in the ECO 2 layout, whose ID reads 0x5347_5502
(revision 0x02). The base layout reads STATUS bit 1 as 0.

STATUS bit 1 is a sticky overflow flag shared by the seven counters. It is
set when a counter counts and its sum passes 0xFFFF_FFFF, which needs CTRL
bit 0 at 1 in that ``clk`` cycle. A sum of exactly 0xFFFF_FFFF does not set
it, and neither do events at a saturated counter while counting is disabled.
Once set, the flag reads 1 until CTRL bit 2 or ``rst_n`` clears it, at the
same edge as the counters. The saturating mode (CTRL bit 1) has no effect on
it.

An addition that passes the top at ``clk`` edge N sets the flag at edge
N + 1. A read snapshot taken at edge M returns the flag as it stood before
M. A flag that was 0 therefore reads 0 for M up to N + 1 and 1 from N + 2
on, unless a clear comes in between. A clear or reset wins over a set. A
clear performed at edge N or N + 1, or the synchronized core reset asserted
at either edge, leaves the flag at 0.

Transfers between the clocks
----------------------------

A mapped access crosses to the ``clk`` domain by a request and acknowledge
handshake. A write is performed, and a read's snapshot is taken, at one
``clk`` edge between the start of the access (its setup phase) and the cycle
in which ``apb_ready`` is 1. A read therefore returns the register's value at
some edge in that window. A request whose handshake comes after a CTRL write
has completed carries the new saturating mode. One whose handshake comes
before the write's setup phase carries the old one, and one in between may
carry either.

With both clocks at their nominal periods we estimate about four wait states
for a mapped access (one ``pclk`` cycle to raise the request, under one for
the ``clk`` side, two for the acknowledge synchronizer and one for the ready
register). The count varies by one with the phase of the clocks. The next
access can take a few more, because the handshake must return to idle first.
The master must wait for ``apb_ready`` and rely on no count.

Resets
======

Both resets are active low and may be asserted and released at any time.
Each is synchronized in its own domain by two flip-flops, for assertion and
release alike, so it acts two to three edges of its clock after the pin
changes. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 6 ``pclk`` periods (60 ns) and 4 ``clk`` periods
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns) and 3 ``pclk`` periods plus 3 ``clk``
       periods

Both clocks must run during either reset. Outside a reset either clock may
stop, and an access waits while ``clk`` is stopped. The lengths are derived
in the specification, section Clocks and resets.

Core reset alone
----------------

* ``req_ready`` and ``ret_valid`` are low in every cycle in which the
  synchronized core reset is asserted.
* The request queue is emptied and every vector in flight is dropped.
  Accepted gathers that have not returned never return.
* Memory contents are kept. Each lane of a vector in flight may or may not
  have been applied, but never in part. Writes to one word still land in
  request order, so each word holds the result of a leading part of its
  requests.
* CTRL returns to 0x0000_0001 and the counters to 0.
* The APB side keeps running. While it sees the core in reset, every access
  completes in its first access-phase cycle with ``apb_slverr`` = 1 and
  ``apb_rdata`` = 0. It sees the reset two to three ``pclk`` edges after the
  core does, so an access that starts close to either edge of the core reset
  may complete either way. An access that was waiting when the core reset
  arrived completes with ``apb_slverr`` = 1, or, if the core had already
  answered, normally with the data taken before the reset. A read never
  returns cleared data as good.
* The first request offered in the first cycle with ``req_ready`` high after
  the reset is accepted and served normally.

APB reset alone
---------------

* ``apb_ready`` is low in every cycle in which the synchronized APB reset is
  asserted.
* The APB side returns to idle. An access cut by the reset may or may not
  take effect.
* The configuration and the counters are unchanged, and request and return
  traffic goes on.
* The first access after the reset completes normally.

Both resets together have both effects.

Partition ports
===============

The partition is placed four times inside ``sgu_top``. Slot s of a bus of
W-bit fields is bits [s x W + W - 1 : s x W]. Every pin except ``clk``,
``scan_en`` and the scan ports goes straight into or comes straight from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low, used synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs
   * - ``slot_req_valid``
     - in
     - 4
     - slot s carries a request
   * - ``slot_req_opcode``
     - in
     - 12
     - per slot, bits 1:0 opcode, bit 2 saturating mode
   * - ``slot_req_bank``
     - in
     - 12
     - per slot, bank in the partition (addr[4:2])
   * - ``slot_req_row``
     - in
     - 32
     - per slot, row (addr[12:5])
   * - ``slot_req_data``
     - in
     - 128
     - per slot, lane data
   * - ``slot_req_lane``
     - in
     - 8
     - per slot, lane within the slot group (lane = 4s + this)
   * - ``slot_req_tag``
     - in
     - 16
     - per slot, return buffer entry (used by gathers)
   * - ``slot_rsp_valid``
     - out
     - 4
     - slot s carries a gather result
   * - ``slot_rsp_data``
     - out
     - 128
     - per slot, the gathered word
   * - ``slot_rsp_lane``
     - out
     - 8
     - per slot, the request's lane within the slot group
   * - ``slot_rsp_tag``
     - out
     - 16
     - per slot, the request's tag
   * - ``credit_return``
     - out
     - 8
     - bit b, one entry of bank b's queue was freed
   * - ``event_bank_stall``
     - out
     - 1
     - some bank held a request that could not enter its pipeline

Partition rules
---------------

* The partition has no ready signal and never refuses a request. The top must
  never have more requests for one bank outstanding (sent and not yet
  returned by ``credit_return``) than ``BANK_QUEUE_DEPTH``.
* Requests to one bank are served in the order in which they arrive, and
  requests that arrive in one cycle in slot order. Results follow from that
  order by the rules of section Ordering and conflicts.
* A gather's result leaves on the slot on which the request came in, with the
  request's lane and tag. No result is dropped, and the top must take every
  result in the cycle in which it is offered.
* Each slot takes one result per cycle from the banks of the partition,
  chosen round-robin over the eight banks. A bank offers its oldest result
  until it is taken. While it waits, every other bank has at most one result
  taken on that slot, so a result waits at most one cycle for each other bank
  that offers on the slot in that time. When all eight banks offer results
  for one slot, a result therefore waits at most 7 cycles. Beyond this bound
  the order of results from different banks is free.
* A request on the pins in cycle t that finds its bank queue empty and can
  enter the bank pipeline at once sets ``credit_return`` for its bank in
  cycle t + 2, and for a gather its result appears on ``slot_rsp_*`` in cycle
  t + 4. A bank returns at most one credit per cycle.
* ``event_bank_stall`` is 1 in the cycle after one in which some bank held a
  request that could not enter its pipeline.
* ``rst_n`` is registered once at the input, so the partition enters and
  leaves reset one cycle after the pin. In reset its bank queues are empty
  and ``slot_rsp_valid``, ``credit_return`` and ``event_bank_stall`` are 0.
  Memory contents are kept.
