=================================
Scatter-gather unit specification
=================================

Design
======

The scatter-gather unit (SGU) is the memory unit that sits beside the
register file of one vector core of the imaging DSP. The camera SoC carries
four cores, so the SGU is placed four times. It owns 32 KB of local data
memory in 32 single-port banks of 256 x 32 bits and serves 16-lane vectors of
four kinds: gather, scatter, scatter-add and histogram increment. It runs at
1.06 GHz (943 ps) in ASAP7.

A vector enters at a valid/ready request port on the west edge. Every lane
adds its 16-bit index to the vector's 32-bit base to form a word address. The
vector waits in a 128-entry request queue, and at the head of the queue its
lanes are sent through a two-stage crossbar to the banks. A gather's results
are collected in a return buffer and leave at a valid/ready return port in
request order. Scatters, scatter-adds and histogram increments return nothing.
Each bank has its own request queue and a read-modify-write pipeline that
folds consecutive updates of one word into a pending sum, so repeated
increments of one histogram bin run at one per cycle.

An APB port on its own 100 MHz clock holds the identifier, the control bits
and the event counters.

The behaviour seen at the ports is specified in the interface specification.
This document gives the structure behind it and the budgets that the layout
must meet.

Levels and names
================

The design is hardened in two levels. The partition is built once and placed
four times, and the top holds everything else.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - First synthesis (run r01)
   * - partition
     - ``sgu_partition``
     - ``u_partition0`` to ``u_partition3``
     - 24,000 each
     - 16,602 each at ``BANK_QUEUE_DEPTH`` 4
   * - top
     - ``sgu_top``
     - one
     - 17,000 of its own
     - 47,469 of its own

The plan's total was 4 x 24,000 + 17,000 = 113,000 cells, with 38 SRAM
macros. The first synthesis moved the split: the top is about 47,500 cells,
because its registers alone are 13,661 (the return buffer, the queue's head
buffers and the port registers), and the partition is about 16,600 at the
chosen depth. The synthesized total is 113,877 (section Sizing parameter).

The shared sizes and opcodes are in the package ``sgu_pkg``. The partition is
instantiated without parameter overrides, so both levels read the same
values. Memories, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Instances
   * - ``sgu_queue_ram``
     - ``fakeram7_64x256``
     - ``u_queue_even0..2`` and ``u_queue_odd0..2`` in the top
   * - ``sgu_bank_ram``
     - ``fakeram7_256x32``
     - one in each of ``u_bank0..7`` in every partition
   * - ``sgu_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - queue staging, return buffer entries, bank pipelines, counters
   * - ``sgu_sync``
     - two flip-flops
     - level signals between ``clk`` and ``pclk``
   * - ``sgu_reset_sync``
     - two flip-flops and a test multiplexer
     - ``rst_n`` and ``presetn``

The clocks are ``clk`` (core) and ``pclk`` (APB). The SDC clock names equal
the port names. The modes are ``func`` and ``shift``.

Function and address map
========================

The opcodes are 0 gather, 1 scatter, 2 scatter-add and 3 histogram increment.
A histogram increment adds 1 and ignores the lane's data. ``req_mask`` enables
lanes, and a disabled lane does nothing and returns 0 in a gather.

Each lane forms a 13-bit word address as (``req_base`` + zero-extended index)
modulo 8192. A lane whose 33-bit sum exceeds 8191 has wrapped and is counted
in an APB counter. The address splits as follows:

* partition = addr[1:0]
* bank within the partition = addr[4:2] (global bank = addr[4:0])
* row within the bank = addr[12:5]

A unit-stride vector therefore touches 16 different banks, four in each
partition. Lane l owns slot l[3:2] on every partition port, and l[1:0] is its
number within that slot group. The four lanes of a unit-stride vector that go
to one partition lie in four different slot groups, so such a vector has no
slot conflict.

A plain scatter keeps only the highest enabled lane that writes a given word.
Lower lanes to the same word are masked at address generation, which takes
120 comparators. Because all lanes add the same base, two lanes meet on one
word exactly when their indices agree in bits 12:0, so the comparators can
work on the indices in parallel with the adders. Scatter-add and histogram
increment apply every lane.

The optional saturating mode (CTRL bit 1) makes scatter-add and histogram
increment saturate at 0xFFFFFFFF instead of wrapping modulo 2^32. It is
unsigned, so the result does not depend on the order of the updates. Each
vector carries the mode as it stood at its request handshake, in its queue
entry and as ``slot_req_opcode`` bit 2, so a change affects only vectors
accepted after it.

Requests to one word take effect in request order across vectors, whatever
their opcodes. The outcomes for every case where requests meet are listed in
the interface specification, section Ordering and conflicts.

Top pipeline
============

Cycle numbers name the cycle in which a register's output holds the vector.
Cycle 0 is the cycle at whose end ``req_valid`` and ``req_ready`` are both
high. H is the cycle in which the vector is at the head of the queue, and H =
4 when the unit holds nothing older.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Content
   * - 1
     - A0
     - west-edge port registers, loaded on the handshake
   * - 2
     - A1
     - 16 base-plus-index adders, wrap flags, same-word mask for plain
       scatters
   * - 3
     - A2
     - queue input register, written into its set or bypassed into that set's
       head buffer
   * - H
     - head
     - head buffer, per-lane partition, slot and bank, slot arbitration,
       credit check, crossbar stage 1
   * - H+1
     - issue
     - issue registers beside each partition's pins
   * - H+2 to H+5
     - partition
     - section Partition and bank pipeline
   * - H+6
     - return in
     - return input registers beside the partition pins
   * - H+7
     - assembly
     - return buffer entry complete and selected for retirement
   * - H+8
     - return out
     - ``ret_valid`` and ``ret_data`` registers at the west edge

The A0 to A2 stages never stall. ``req_valid`` and ``ret_ready`` drive the
load enables of their port registers through a buffer tree, because a
valid/ready port must act on the other side's signal in the same cycle.
Registering them first would either repeat or lose a vector, or halve the
rate. Every other west-edge signal goes straight to or from a register at the
edge.

A gather that finds the unit empty is at the head in cycle 4 (the fixed entry
latency) and ``ret_valid`` rises in cycle 12. The gather latency is counted
from the head, 8 cycles against the limit of 12. A gather with no enabled
lane may return sooner, in request order.

Request queue
=============

The queue holds 128 vectors in six ``fakeram7_64x256``. An entry is 16 x
(13-bit address + 32-bit data) + 16 lane enables (after the same-word mask) +
2 opcode bits + 1 saturate bit = 739 of the 768 bits of three macros side by
side. The wrap flags are counted at A1 and not stored.

Vectors take sequence numbers in acceptance order. The even set
(``u_queue_even0..2``) holds the even sequence numbers and the odd set
(``u_queue_odd0..2``) the odd ones, so a write and a read can go on in the
same cycle as long as they fall in different sets.

* Each set has its own head buffer of two entries. A set reads its SRAM into
  its head buffer in every cycle in which the set is not written and its head
  buffer will have room. Both sets may read in the same cycle.
* When a read and a write need one set in the same cycle, the write wins. The
  second head buffer entry covers the lost read.
* The issue stage takes vectors alternately from the even and the odd head
  buffer, which keeps sequence order.
* A vector whose set holds nothing older in the SRAM, and has no read in
  flight, goes from A2 straight into its set's head buffer.

With these rules the queue takes in and gives out one vector per cycle for
any arrival pattern. An earlier arrangement with a single read-ahead path in
sequence order lost its read to a write so often, with requests arriving
every other cycle, that queued gathers drained at half rate. The per-set head
buffers remove that case, because each set has to supply a vector only every
second cycle and is written at most every second cycle.

``req_ready`` is a register. It falls only when at least 128 vectors wait in
the unit (accepted and not yet completely issued) and rises again once space
frees.

Issue
=====

The head vector's remaining lanes are its enabled lanes not yet issued. In
cycle H the following happens for every partition p and slot s:

* Slot arbitration picks the lowest remaining lane of slot group s that
  targets p.
* The credit check lets the picked lane for bank b issue only if credit[b] is
  greater than the number of lanes picked for b in lower slots of the same
  partition.
* Crossbar stage 1 routes each issuing lane to slot s of its partition's
  issue register.

A slot conflict is two remaining lanes of one slot group that target one
partition. They issue in successive cycles, and every such cycle counts in
SLOT_CONFLICT_CYCLES. The vector leaves the head in the cycle in which its
last remaining lane issues, and the next vector's lanes issue in a later
cycle, never in the same one.

A gather takes a return buffer entry in its first issue cycle and waits at
the head while no entry is free. Its tag is the entry's index. A gather with
no enabled lane still takes an entry and returns a vector of zeros.

Credits
-------

The top keeps one credit counter per bank (32), reset to
``BANK_QUEUE_DEPTH``. A credit stands for one free bank-queue entry and comes
back when the bank's request enters the bank pipeline::

    credit[b] <= credit[b] - issued(b) + credit_return(b)

The credit loop is four cycles. A request decided in H is in the issue
register in H+1 and enters its bank in H+2 when it bypasses the bank queue.
``credit_return`` holds the credit in H+3, the top's capture register in H+4,
and the issue decision of H+4 uses it. Four requests to one bank are
therefore in the loop at once, and a depth of 4 sustains one request per bank
per cycle.

No register may be added anywhere in this loop (issue, partition input,
crossbar stage 2, credit return, credit capture). With one more register the
loop takes five cycles, and at depth 4 a bank then takes four requests in
five cycles, 1.25 cycles per update against the limit of 1.0. The floorplan
therefore puts the issue and credit capture registers beside each
partition's pins and gives every hop of the loop one cycle. Spare cycles may
be used only on the return side (H+5 to H+8).

Crossbar
--------

The crossbar has two stages. Stage 1 in the top gives every partition port
four slots, each fed from the four lanes of its slot group. Stage 2 in each
partition routes the four slots to the eight banks and pushes up to four
requests per cycle into the bank queues, in slot order.

Partition and bank pipeline
===========================

Every partition pin is registered on both sides, except ``clk``, ``scan_en``
and the scan ports. ``rst_n`` of the partition is the top's synchronized core
reset, registered once at the partition input and then fanned out. The
partition has no configuration input.

Each of the eight banks has a bank queue of ``BANK_QUEUE_DEPTH`` entries
(opcode 3, row 8, data 32, slot 2, lane 2, tag 4, 51 bits), a
``fakeram7_256x32`` and a read-modify-write pipeline. The queue is a FIFO with
up to four pushes per cycle in slot order and one pop per cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Content
   * - H+2
     - S0
     - slot input registers, crossbar stage 2, bank queue push or bypass, the
       enter decision, SRAM address and controls at the macro pins
   * - H+3
     - S1
     - SRAM ``rd_out``
   * - H+4
     - S2
     - read data registered at once, pending compare, 32-bit add, select
   * - H+5
     - pending
     - write-type result written to the SRAM in this cycle (write-back),
       gather result in the slot output register at the pins
   * - H+6
     - previous-pending
     - the pending register one cycle later

Enter decision
--------------

The request at the head of the bank queue, or the bypassing request from the
slot input register when the queue is empty, is in S0. Write-type requests
are scatter, scatter-add and histogram increment.

* It needs a value if it is a gather, scatter-add or histogram increment.
* It matches in flight if a write-type request with the same row is in S1 or
  S2. It then needs no read, because forwarding supplies the value.
* The port is busy when a write-back happens in this cycle.

The request enters the pipeline unless it needs a read while the port is
busy, or it is a gather and its result would have no room. Otherwise it waits
(a bank stall), and its credit returns late. Entering frees the queue entry,
and ``credit_return`` for the bank is set in the next cycle. Once in the
pipeline a request never stalls, and the write-back always has the port.

Forwarding and write-back
-------------------------

In S2 the value is taken, newest first, from:

#. the pending register if its row matches,
#. else the previous-pending register if its row matches,
#. else the registered SRAM data.

The new value is the lane's data for a scatter, value + data for a
scatter-add and value + 1 for a histogram increment, each unsigned and
saturating at 0xFFFFFFFF when the vector's saturate bit is set, else modulo
2^32. A gather returns the value.

A write-type result goes into the pending register and is written to the SRAM
in that cycle. Two write registers are needed because of how the match works.
A write that is in S1 when a later request is in S0 sits in the pending
register when that request reaches S2. A write that is in S2 at that time sits
in the previous-pending register. Both are still missing from what the later
request would have read, so both are compared, and the newer one wins. An
example is a scatter to word 0, a scatter to word 32 (same bank, next row) and
a gather of word 0 in consecutive cycles into one bank. The gather skips its
read and must find word 0 in the previous-pending register, behind a newer
pending write to another row.

Every write to a bank passes the same compare and write-back stage. A plain
scatter replaces the pending value and an update adds to it, so writes to one
word land in the SRAM in request order, whatever their opcodes.

Port use
--------

A plain scatter uses the single port once, for its write. A scatter-add or
histogram increment of a word not in flight uses it twice (read in S0, write
three cycles later), so a bank takes a new word every two cycles. Updates that
match a write in flight skip the read, so updates to one bin run at one per
cycle per bank. A gather uses the port once.

Gather results go to a return arbiter per slot. Each bank has two result
entries for results that the arbiter did not take, and a bank never drops a
result (section Protocol models, Decisions). Without stalls the partition takes 3 cycles from its slot input
register (H+2) to its slot output register (H+5).

Return buffer
=============

The return input registers (four slots on each of four partitions) write lane
data into the entry named by the tag and set its done bit. Entries retire
strictly in allocation order, so returns come back in request order. An entry
holds 16 x 32 bits of data and 16 done bits.

The number of entries comes from the reserve-to-free loop. The issue decision
in H takes the entry, and the entry is freed when its vector is loaded into
the ``ret_data`` register at the end of H+7, so the decision in H+8 can take
it again. At one gather per cycle the gathers decided in H to H+7 all hold an
entry, so a latency of L cycles from the head to ``ret_valid`` needs L
entries. We provide 10 (``RETURN_ENTRIES``), enough for the planned latency of
8 and for two return-side stages if the layout needs them. We first planned
12, which covered stages up to the latency limit of 12, but each entry costs
about 2,700 cells at the top (run r01), so the two that no planned stage needs
were dropped. The tag is 4 bits.

Entries are reserved at issue, so the partitions never see back-pressure.
When ``ret_ready`` is held low the buffer fills and gathers wait at the head.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything except the APB side of the crossing
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and its half of the handshake

In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

Both resets are active low. Each passes a two-flop synchronizer
(``sgu_reset_sync``) in its own domain, for assertion and release alike, and
the synchronized reset is the synchronous reset of every register in that
domain. No ASAP7 scan flip-flop has an asynchronous reset, and an
asynchronous assertion feeding synchronous resets could complete a transfer
on the same edge that clears its register. ``req_ready``, ``ret_valid`` and
``apb_ready`` are low in every cycle in which their domain's synchronized
reset is asserted. When ``test_mode`` is 1 the reset pin replaces the synchronizer
output. The partitions get the top's synchronized core reset and register it
once at their input.

Minimum reset lengths
---------------------

Both clocks must run during a reset.

``rst_n`` must be low for at least 6 ``pclk`` periods (60 ns) and at least 4
``clk`` periods.

* On the ``clk`` side the reset must be caught by the synchronizer and reach
  the partitions through their input register. Four ``clk`` periods keep the
  synchronized reset asserted on at least three edges, which covers that
  extra register with an edge to spare.
* On the ``pclk`` side an access waiting for the acknowledge must see the core
  reset and end before the core leaves it, or the core would take a stale
  request after release. The core's synchronized reset asserts within 3
  ``clk`` periods of the pin falling and stays asserted until at least 2
  ``clk`` periods after it rises. The ``pclk`` synchronizer shows it within 3
  ``pclk`` periods (two flops and the phase of the first sampling edge), and
  the access completes and drops its request on the next ``pclk`` edge. The
  pin must therefore be low for more than 4 ``pclk`` periods plus 1 ``clk``
  period. The 60 ns cover that while ``clk`` is faster than 20 ns, and the 4
  ``clk`` periods once it is slower than 13.3 ns.

``presetn`` must be low for at least 4 ``pclk`` periods (40 ns) and at least
3 ``pclk`` periods plus 3 ``clk`` periods.

* The ``pclk`` synchronizer must catch the reset and hold it for one edge on
  which every ``pclk`` register is reset. That edge clears the request of a
  cut access, at most 3 ``pclk`` periods after the pin falls.
* The ``clk`` side sees the request through two flops, so it can still raise
  the acknowledge of the cut access up to 2 ``clk`` periods after the request
  falls. The ``pclk`` side samples the acknowledge for its first access after
  the reset no earlier than the first ``pclk`` edge after the pin rises. An
  acknowledge that rises after that sample completes the new access with the
  cut access's snapshot as good data, so the pin must be low for at least 3
  ``pclk`` periods plus 2 ``clk`` periods. The second minimum leaves one
  ``clk`` period spare, and at 943 ps the first governs. A minimum in ``pclk``
  periods alone does not hold once ``clk`` is slower than ``pclk``.

APB crossing
============

The only copy of the configuration lives in the ``clk`` domain. Writes reach
it, and reads leave it, through a four-phase request and acknowledge
handshake.

#. The ``pclk`` side holds the address, direction and write data in
   registers and raises the request, but only while its synchronized
   acknowledge is low.
#. The ``clk`` side sees the request through two flops. It performs the
   write, or copies the addressed register into a snapshot register, and
   raises the acknowledge.
#. The ``pclk`` side sees the acknowledge through two flops, captures the
   snapshot, completes the access and drops the request.
#. The ``clk`` side sees the request fall and drops the acknowledge.

Only the request, the acknowledge and the core reset state pass through
synchronizers. The address, write data and snapshot are held still by the
handshake while the other side reads them. Their paths are bounded to one
``clk`` period with ``-ignore_clock_latency``, well inside the two cycles that
the request or acknowledge spends in its synchronizer.

The snapshot register has no reset. A core reset that arrives after the
snapshot was taken cannot clear it, so a read whose acknowledge was seen
returns the data taken before the reset. Without this, a core reset in the
middle of a read could return cleared data as good.

The ``pclk`` side also synchronizes the core's reset state. While it sees the
core in reset, a new access completes at once with ``apb_slverr`` = 1 and
``apb_rdata`` = 0, and an access waiting for the acknowledge completes the
same way and drops its request. ``presetn`` alone leaves the configuration
and counters as they are. ``rst_n`` alone returns them to their reset values.

Scan and clock gates
====================

All flip-flops are scanned except the flops of ``sgu_reset_sync`` and
``sgu_sync``. The reset synchronizers are bypassed by ``test_mode`` in test,
and the data synchronizers are kept as plain flop pairs so that nothing is
added to their settling path. After synthesis the plain flip-flops are swapped
for ``SDFHx1``, whose only output is QN, and stitched by location. A chain
holds flops of one clock domain only, at most 1,000 of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Chains
     - Top port index
   * - each partition p
     - ``clk``
     - 10
     - p x 10 + c for chain c (0 to 39)
   * - top
     - ``clk``
     - 20
     - 40 to 59
   * - top
     - ``pclk``
     - 1
     - 60

Ten chains cover a partition of up to 10,000 flops and twenty cover the top's
own ``clk`` flops up to 20,000, which leaves room above the plan's 12,000. The
partition's ``scan_out`` is tied to 0 in the RTL and connected by stitching.

Clock gates (``sgu_clock_gate``) sit on the queue staging, the return buffer
entries, the bank pipelines and the counters. Their test enable is
``scan_en``, so every gated flop shifts.

Floorplan
=========

The four partitions sit at the corners of the die, flush with its edges, and
the top's logic and queue SRAMs fill a cross-shaped spine between them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
   * - ``u_partition0``
     - NW
     - R0
   * - ``u_partition1``
     - NE
     - MY
   * - ``u_partition2``
     - SW
     - MX
   * - ``u_partition3``
     - SE
     - R180

The partition's pins lie on the edge that faces the horizontal spine band
(its south edge in R0), in the half nearest the die centre (its east half in
R0). With the orientations above every copy's pins face the centre, next to
the issue and return registers.

Partition
---------

The eight bank SRAMs stand in one row along the outer long edge. Their signal
pins are all on the west edge of the macro on M4, so a macro cannot be turned
by 90 degrees. They are placed in four pairs with their pin edges facing each
other across a shared channel (MY on the left of each pair, R0 on the right,
in the partition's own R0 frame), and each channel opens toward the banks'
queues and read-modify-write logic. Crossbar stage 2 and the slot registers
sit at the inner corner by the pins. The row takes 8 x 8.36 = 67 um of the
long edge for the macros, which leaves about 73 um for the four channels.

The outline is fixed at RTL freeze from the first synthesis at 56%
utilization, counting standard cells, taps and macros over the core::

    outline area = (cell area + macro area) / 0.56
    macro area   = 8 x 8.36 um x 42.0 um = 2,809 um2

The aspect ratio stays at about 140 : 85, with the long edge east-west. The
plan's first estimate was 11,600 um2 (about 140 x 85 um). At
``BANK_QUEUE_DEPTH`` 4 the first synthesis (run r01) gives 2,695 um2 of
standard cells. With the scan swap (328 um2) and taps, port buffers and
repair (351 um2, as measured at depth 8) the placed cells come to 3,374 um2,
and the core at 56% to (3,374 + 2,809) / 0.56 = 11,041 um2. The core is
134.89 x 81.81 um and the die, with 1.08 um for the pins at every edge,
137.05 x 83.97 um. Run p01 placed it at 55.9%.

The partition has 400 pins (225 inputs, 175 outputs). At one pin per two M5
tracks (96 nm) they take 38 um of the 70 um half-edge.

Spine band
----------

The band runs across the full width of the die between the north and south
partition rows, and a vertical channel of 10 um runs between the partition
columns. We read "channel" as the gap between a partition and its neighbour
(the band, another partition or the die edge), and every such gap is at most
10 um. The band holds all top logic and the queue SRAMs:

* west end: port registers and address generation,
* the queue SRAM row across the band, as three slice pairs (below),
* centre: head buffers' word-address slice, slot arbitration, credit counters,
  and the issue and return registers at the partition pins,
* south-centre: the APB block, reached through the southern vertical channel.

A queue entry is 739 bits over three SRAMs of 256 bits, the same slices in
both sets, and slice k of the staging register writes ``u_queue_even<k>`` and
``u_queue_odd<k>``, whose read data load slice k of the head buffers. The six
macros therefore stand in one row as three pairs: even k mirrored (MY, pins
east) and odd k upright (R0, pins west), facing a 24.3 um channel that holds
the slice's staging and head buffer registers. Slice 0, which holds the word
addresses that the issue decodes, is the centre pair, and slices 1 and 2
stand west and east of it, back to back. The row stands 6.48 um above the
band's middle, where the lower half carries more east-west wires.

The first floorplan of the SGU architecture plan (section Floorplan) put the
even set in the west half and the odd set in the east half, pins toward the
centre. On that row the outer SRAMs' wires
crossed the inner SRAMs on M6, the only horizontal layer over an SRAM, and
every set's pins met at the centre gap: the global route overflowed there by
154 gcell edges (run t07). The paired row keeps every SRAM wire in its own
channel, and the global route ends without overflow (run t10).

The band's height comes from a cut count, made for the first floorplan's row
and kept with the outline at the RTL freeze. Only M4 and M6 run east-west for
signals, since M2 serves the cells and M8 and M9 carry power. A north-south
cut between the even queue set and the centre carries the write entry to the
odd set (739 bits), the even set's read entry (739) and the return data
(about 520), about 2,000 nets at full gather rate.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M4 pitch, tracks per um of height
     - 48 nm, 20.8
   * - M6 pitch, tracks per um of height
     - 64 nm, 15.6
   * - Both layers, half of the tracks usable
     - 18.2 per um
   * - Height for 2,000 nets, cut clear of the macros
     - 2,000 / 18.2 = 110 um
   * - Height for 2,000 nets, cut through a queue macro (M4 lost over 46.8
       um)
     - (4,000 + 46.8 x 20.8) / 36.5 = 136 um

We take the cut through a queue macro, rounded to whole rows: 136.62 um (506
rows). The plan's 130 um would need 53% of the tracks there. The first global
route of the top (run t01) left 73 gcell edges one track over, which the
detailed router cleared.

Die
---

The die is 2 x 137.052 + 9.936 = 284.04 um wide and 2 x 83.97 + 136.62 =
304.56 um high, 0.0865 mm2. The vertical channel is 9.936 um, so that the die
is a whole number of sites and the mirrored partitions' M5 pins land on the
top's tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Check
   * - west
     - request, return, ``clk``, ``rst_n`` (1,336)
     - at one pin per two tracks of M4 and M6 they need 73 um of the 130 um
       band
   * - south
     - APB, ``pclk``, ``presetn`` (83), scan and test (124)
     - at one pin per two tracks of M5 and M7 they need about 11 um, so they
       are centred on the vertical channel

Routing layers are M1 to M6 in the partitions and up to M7 at the top. M8
and M9 carry power only.

Spare cells
-----------

Both levels carry islands of spare cells, so that a functional fix after
tape-out can be made in metal alone. The mix follows each level's own cell
usage in synthesis: flip-flops are 27% (partition) and 29% (top) of the
cells, inverters 17% and 15%, and AND-OR and OR-AND gates of three to eight
inputs about 45%, with two-input NAND and NOR under 5%. The kit has no 2:1
multiplexer, so ``AO22x2`` with one of the island's inverters stands in for it.
Every island holds the same cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - scan flop, clocked from the tree and in a scan chain
   * - ``INVx2``
     - 2
     - inverter, select complement of the multiplexer
   * - ``NAND2x2``, ``NOR2x2``
     - 1 each
     - two-input gates
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - complex gates
   * - ``AO22x2``
     - 1
     - 2:1 multiplexer with an inverter
   * - ``XOR2x2``
     - 1
     - parity, compare
   * - ``BUFx4f``
     - 1
     - long ECO nets
   * - ``TIELOx1``
     - 1
     - holds every input of the island

The gates are of size 2 where the kit has it, because an ECO net cannot be
sized. The island's distance from the logic follows from what such a net may
cost at SS. An ``AOI22x1`` adds about 4.9 ps per fF and an ``x2`` gate 2.6 ps
per fF, and M2 to M4 carry 0.15 to 0.19 fF per um, so 20 um of wire costs at
most 18 ps from an ``x1`` gate and 9 ps from an ``x2`` gate, with under 1 ps
of wire RC. Every logic cell must therefore lie within 20 um (Manhattan) of
an island's anchor after global placement. The tree, repair and legalization
then move cells, and the island's middle lies up to 3.5 um from its anchor, so
the final layout is held to 35 um from an island's middle (31 ps from an
``x1`` gate, 16 ps from an ``x2`` gate at SS).

The core is cut into squares, 17 um in the partition and 18 um at the top,
and a square that holds at least 100 logic cells after global placement gets
an island at its logic cell nearest the mean, which puts the islands among the
bank pipelines, queues and crossbar stage of the partition and in the spine's
logic either side of the queue SRAMs. Logic farther than 20 um from every
island, in the channels between macros, gets islands of its own. The pitch
gives spares of 1.5 to 2% of the level's logic area. Islands are placed after
global placement, so the placer's routability spreading does not see them. At
the top an island's anchor keeps 2 um clear of the gcells whose global route
overflowed in Release 1.4 (run t12) and of the pin keep-outs and strips.

In the partition, spare flops leave the clock net while the tree is built,
because on the tree they had leaves of their own some 40 ps after the
registers' mean, and each scan path into them needed hold cells. After the
tree each is hung on the tree net, ahead of any clock gate, whose clock
reaches it nearest the registers' mean arrival at FF, at a cost of 0.3 ps per
um of distance. At the top the same rule loaded leaves that had little slew in
hand, and their clock slew at TT passed 60 ps, so there the tree builder
serves the spare flops as it serves the registers. Either way a spare flop
that an ECO uses keeps its scan path and needs no new clock sink. Spares
are named ``spare_NNN_CELL_K`` by island, with the island's tie
``spare_NNN_tie``, and an ECO finds them by that name and by place.

The revision bits of the ID register are driven by tie cells of their own
(``sgu_revision``). The layout finds each one as the only tie cell in the
fan-in of its read-snapshot register, keeps it and its net from the floorplan
stage's dead-logic removal and tie-fanout repair, and places a tie of the
other polarity beside it (``revision_partner_B``), whose output drives a net
of its own with no load (``revision_partner_B_out``), so that the partner is a
cell of the netlist from the start. A change of revision moves the read
multiplexer's input to the partner's net.

Power grid and IR
=================

In the partition, M1 rails are tied to M5 and M6 straps, and the M6 straps are
the partition's supply pins. The SRAMs' M4 supply pins are reached by the M5
straps. The top uses the same grid in the band, with M7 straps every 10.8 um
a net. Over each partition a grid of its own takes M7: pairs of 0.544 um
straps (VDD and VSS, 0.072 um apart) every 2.7 um, one pair straddling the
partition's vertical centre line, joined to its M6 pins by 7 x 3-cut V6
arrays. At the queue SRAMs' edges the band's M5 straps reach the M6 strap over
each SRAM's edge, and the rows beside an SRAM have a strap of each net within
2.7 um, half the M5 pitch, of their end; these straps are added before the
detailed route (run t11). The M8 and M9 meshes carry 1.4 um straps, both nets alternating every
2.5 um, so that four straps of each net lie under every pad. Run t05 records
how each of these was chosen. Bumps on
a 50 um pitch cover the whole die, VDD and VSS in a checkerboard, so each
rail's bumps are 71 um apart on the diagonal. Each bump feeds the M9 straps
under a 20 um square pad, and these feed points are the sources for IR
analysis.

The limit on static drop is 3% per rail at 1.25 times power-virus power, at
both levels. Static drop scales with current, so this
is 3 / 1.25 = 2.4% at 1.0 times that power. The drop from a bump to a cell is
the top's drop (bump to partition pin) plus the partition's (pin to cell), so
the 2.4% is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.0 x power virus
     - At 1.25 x
   * - top (bumps to partition pins)
     - 2.0%
     - 2.5%
   * - partition (its pins to its cells)
     - 0.4%
     - 0.5%
   * - sum
     - 2.4%
     - 3.0%

The top takes the larger share because it carries the whole current from
sparse bumps. The planning estimate of the power virus was 110 to 150 mW at TT, of which
47 mW is SRAM (32 x 1.0 mW + 6 x 2.5 mW); the runs replaced it
(225.0 mW in run t09, with each SRAM's Liberty power added to these figures). The
partition's current travels only from the nearest M7 crossing down
to its cells. The SRAM figures are estimates, since no characterized SRAM
power exists.

Hot spots in the power-virus IR map are cleared by added straps and vias and
by spreading clustered clock buffers, without losing slack. The straps take
tracks from the congested band, so each change is recorded with its figures
before and after.

A hot spot is a window of 4 x 4 um whose mean static drop exceeds the median
drop of the 1 um squares in the 8 um ring around it by more than 5% of the
level's share above, and which holds a pin whose drop exceeds half of that
share (1.0% at the top, 0.2% in the partition, at 1.0 times power-virus
power). The window is smaller than the 5.4 um pitch of the band's M5 and M6
straps, so it isolates one cluster of cells, and the ring's median is the
local level of the grid. ``scripts/ir_hot_spots.py`` lists each spot with the
cells inside it from the sign-off run's pin voltages, and fails while any
stands.

Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV
derates and 10% on the SRAMs, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk`` period
     - 943 ps
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - register to register
     - 915 ps, less clock-to-Q and setup
   * - partition pins, outside (70%)
     - 660 ps as input and output delay in the partition's constraints
   * - partition pins, inside (30%)
     - 283 ps, 255 ps after uncertainty
   * - request and ``ret_ready`` inputs
     - 425 ps outside, 490 ps inside, about 460 ps after setup for the
       ``req_valid`` and ``ret_ready`` load-enable trees
   * - ``req_ready``, ``ret_valid``, ``ret_data`` outputs
     - 470 ps outside, 445 ps inside for clock-to-Q and the wire to the pin
   * - APB inputs and outputs
     - 4 ns outside, 5.97 ns inside the 10 ns ``pclk`` period
   * - ``clk`` to ``pclk`` crossings
     - 943 ps, ``set_max_delay -ignore_clock_latency``, no hold check
   * - port registers
     - within 47 ps (5% of the period) of the mean clock arrival
   * - ``shift`` mode
     - 10 ns on both clocks, same uncertainty

Port input delays have a minimum of 0. Every partition pin is registered on
both sides, so a boundary path is one top register, the channel and one
partition register, and the 70/30 split gives the top side the longer run
from the band.

Flip-flops and clock buffers are LVT, and SLVT is held to at most 32% of the
cells.

SRAM clock advance
------------------

The SRAM clock pins are clocked about 60 ps ahead of the registers that drive
them. The macros need 50 ps of hold on every input, and with 8 ps of hold
uncertainty an advance of 58 ps or more meets hold for any register-to-SRAM
path without delay cells. About 1,600 inputs at the top and 340 per partition
would otherwise need several hold buffers each. The advance must hold at the
fast corner, where tree delays are smallest, so it will be somewhat larger at
the slow corner.

The cost falls on the SRAM inputs, which have 943 - 60 - 50 - 28 = 805 ps
less clock-to-Q. The read data gains the same time. ``rd_out`` is valid 240
ps after the SRAM clock (218 ps plus 10% for the typical-only view), 180 ps
after the register clock, and is registered at once.

Known long paths
----------------

* The combining path in S2 (pending compare, 32-bit add, select), fixed to
  one cycle so that back-to-back bin updates do not stall.
* The issue decision, which fans out to 16 lanes, 32 credit counters, the
  return buffer allocation and the head buffer advance.
* The bypass into the bank pipeline in S0 (crossbar stage 2, enter decision,
  SRAM pins), with the 60 ps advance taken off.
* The same-word mask comparators at A1.
* SRAM read data, 240 ps as above.

Our estimate of the combining path uses LVT cells of the kit's slow-corner
library at light load (inverter about 16 ps, NAND2 22 ps, XOR2 30 ps,
flip-flop clock-to-Q 62 ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate
   * - clock-to-Q, row compare against pending and previous-pending, 3:1
       value select
     - 180 ps
   * - 32-bit prefix adder
     - 250 ps
   * - saturation and result select
     - 95 ps
   * - fan-out and wire to the pending and result registers
     - 60 ps
   * - setup
     - 25 ps
   * - total
     - 610 ps against 915 ps

Throughput and latency
======================

The figures hold without slot or bank conflicts and at any
``BANK_QUEUE_DEPTH`` from 4 to 12.

* Gather, one vector per cycle. The head issues all 16 lanes of a
  conflict-free vector in one cycle, the queue gives out one vector per cycle,
  each bank takes one read per cycle and each slot returns one result per
  cycle. The return buffer of 10 entries covers the 8-cycle reserve-to-free
  loop.
* Scatter-add, two cycles per vector when every vector updates new words in
  the same 16 banks. Each new word needs the bank's port twice.
* Updates to one bin, one per cycle per bank. Every update after the first
  matches a write in flight and skips its read, and the credit loop of four
  cycles keeps the bank fed at depth 4.
* Plain scatter uses the port once, so a conflict-free stream also runs at one
  vector per cycle.
* Gather latency from the head to ``ret_valid``, 8 cycles (table in section
  Top pipeline). The fixed entry latency from the handshake to the head is 4,
  so a port-level bench sees 12 from the handshake and subtracts 4.

The limits are 1.0, 2.0 and 1.0 cycles and 12 cycles. The measurement rules
are in the interface specification, sections Latency and Throughput.

Sizing parameter
================

``BANK_QUEUE_DEPTH`` is the number of entries in each bank queue. It is
planned at 8, and any value from 4 to 12 is accepted, since the throughput
figures hold at 4 and above. It is set once, after the first synthesis, to the
value that brings the placed cell count of the whole design (four partitions
and the top) nearest 113,000. Each entry adds 51 flip-flops per bank, with
their write enables and a wider read multiplexer, so the count per entry is
taken from the first synthesis. The value is never raised to pad the count.

The first synthesis (run r01) gave 16,602, 23,144 and 29,361 cells per
partition at depths 4, 8 and 12, and 47,469 for the top at any depth, so the
synthesized totals are 113,877, 140,045 and 164,913. We set
``BANK_QUEUE_DEPTH`` to 4. The credit loop is four cycles, so depth 4 still
sustains one request per bank per cycle, and the throughput runs pass at 4 and
12 (``make depth``).

Verification plan
=================

The top-level testbench is self-checking and sees only the ports. It keeps a
memory image, applies every request in request order and checks every
return, every counter read and every port rule of the interface
specification. The partitions are tested where they stand. The runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``power_virus``
     - One scatter-add vector accepted and issued every cycle, random data,
       no conflicts, alternating between the two halves of the banks so that
       each bank gets a new word every two cycles, and a standing queue
       backlog so that the queue is read and written and nothing bypasses.
       The bench checks that rate. Its activity gives power and IR.
   * - ``throughput``
     - The gather, scatter-add and same-bin figures. Requests arriving every
       other cycle over a standing backlog, which must drain at full rate.
       Also run at ``BANK_QUEUE_DEPTH`` 4 and 12 from a make target that
       builds a copy of the package.
   * - ``latency``
     - One gather into an empty unit. Prints the end-to-end count and
       ``gather_latency_cycles``. Then the return select's bound of the
       interface specification: a bank result held behind a stream of
       gathers from one other bank and from the seven others in turn, at
       every slot of every partition, waits at most one cycle for each other
       offering bank (``return_select_wait_cycles``).
   * - ``backpressure``
     - Random gaps on ``req_valid`` and random ``ret_ready``, return order,
       the return buffer filling, ``req_ready`` falling only with 128 vectors
       waiting.
   * - ``apb``
     - Register map, reset values, ignored writes to read-only registers,
       unmapped addresses, counter enable and clear, every counter against
       the traffic, saturating mode changed with updates queued in every
       bank.
   * - ``ordering``
     - Lanes on one word within a vector for each opcode, vectors on one word
       in a row with mixed opcodes, wrap, and the directed cases from the
       design review and the bank pipeline model (update, scatter, gather
       and update to one word in consecutive cycles, scatter of word 0,
       scatter of word 32 and gather of word 0 into one bank).
   * - ``conflicts``
     - Slot conflicts, bank conflicts and even/odd queue collisions, with
       results unchanged and the stall counters checked.
   * - reset runs
     - Each reset alone in mid-traffic and at every phase of a request
       handshake and an APB transfer, both together, each at its minimum
       length from a random state, an access in the first cycle after each
       reset, configuration kept or restored as specified, APB during core
       reset.
   * - ``model_trace``
     - Mixed random traffic generated by the reference model, with every
       return and counter compared with the model's results.

Protocol models
===============

The ordering of requests to one word is the main job of the unit, so we
model-checked it in Murphi before the bank pipeline RTL was written. There
are two models. The message model follows vectors from the request port
through credits, bank queues and tagged returns to the return port. The bank
pipeline model follows one bank cycle by cycle, with its queue, S0 issue
rule, SRAM, pending and previous-pending registers and result entries, as
section Bank pipeline states them. Both are kept at the smallest size at
which requests collide.

``make model`` builds both with Rumur (Debian package ``rumur``, version
2025.02.02), compiles the generated C with ``-O2 -mcx16`` and runs each
verifier on 4 threads with a limit of five minutes. Logs go to
``build/model/``. The target is not part of CI. It fails on any error, on a
cover that is never hit and on a run past the limit. It also rebuilds the
bank pipeline without its previous-pending register and requires that run
to fail with a gather data error, so the target shows that the checks can
fail.

Message model
-------------

``murphi/sgu_messages.m`` treats every transfer between the top and a bank
as a message on an ordered channel. A message that the receiving state
does not expect is an error.

- Three vectors are accepted per run, with two lanes each. The opcode is
  gather, scatter or scatter-add, and each lane is disabled or aimed at one
  of two banks. Each bank holds one word, so two enabled lanes on one bank
  always meet on one word. Lane data is 2 x sequence + lane + 1, which is
  unique within a run (values wrap modulo 8).
- The top holds one waiting vector behind the head, one credit counter per
  bank (``BANK_QUEUE_DEPTH`` = 2) and a return buffer of two entries.
- Lanes of the head vector issue one at a time in any order, each only with
  a credit for its bank. This covers every order that slot arbitration and
  the credit check can produce. A gather takes a return entry before its
  first lane and waits at the head while none is free. The next vector
  issues only after the head has left.
- A bank has a queue of two entries and an abstract pipeline holding up to
  two requests, which it applies to its word one at a time in queue order.
  Entering the pipeline frees the queue entry and sends a credit back.
- Returns carry the tag and lane. The top takes them from either bank in
  any order, so returns of one vector arrive out of order.
- Entries retire in allocation order when every lane is done.

The sequential model applies each vector when it is accepted, lane by lane,
and stores the expected value of every gather lane.

.. list-table:: Message model checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Per bank, credits + slot requests in flight + queue entries + credits
       in flight = ``BANK_QUEUE_DEPTH``. The allocated return entries are
       exactly the tags in the allocation list.
   * - Unexpected messages
     - Error on a slot request into a full bank queue, a credit return with
       no credit outstanding, a return for a free tag and a return for a lane
       that is already done or disabled.
   * - Data
     - Every retired lane equals the sequential model (0 for a disabled
       lane). Memory equals the sequential model once the unit is drained.
   * - Order
     - Vectors retire in increasing request order.
   * - Deadlock
     - Rumur's stuck-state detection. Every rule moves a request, credit or
       return forward and none moves one back, so the state graph has no
       cycle and a stuck state is the only way to miss completion.

Bank pipeline model
-------------------

``murphi/sgu_bank_pipeline.m`` is one bank. Each model cycle evaluates
S2, the result grant, S0 and the write-back from the registers, then
updates every register at once.

.. list-table:: Bank pipeline model state
   :header-rows: 1

   * - Model state
     - Hardware
   * - ``incoming``
     - slot input registers, up to two requests in slot order
   * - ``queue``
     - bank queue, 2 entries, with bypass when empty
   * - ``s1``
     - request in S1, and the SRAM read data when a read was made in S0
   * - ``s2``
     - request in S2 and the read data register
   * - ``pending``, ``previous``
     - pending write (row, value), and the same one cycle later
   * - ``results``
     - result entries, the oldest being the result register
   * - ``sram``
     - single-port SRAM of 2 rows, one read or one write per cycle

The source offers four requests per run over both rows and all four
opcodes, with 2-bit data. Adds wrap modulo 4, or stop at 3 when the
vector's saturating bit is set. Up to two requests arrive in one cycle as
two lanes of one vector, so they share the opcode and mode, and two plain
scatters in one cycle never share a row because of the same-word mask.
Requests may arrive in any cycle while the bank has a free entry. A freed
entry may be reused in the next cycle, which is sooner than the four-cycle
credit loop allows, so the source covers every arrival pattern that the top
can make. In each cycle in which the bank has a result, the slot return
arbiter may or may not take it.

The sequential model applies each request on arrival, in request order, and
stores the gather value or the value written.

.. list-table:: Bank pipeline model checks
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every gather value and every value written equal the sequential
       model. The SRAM equals it once drained. A value taken from a skipped
       read is an error.
   * - Ownership
     - The SRAM never takes a write older than the one it holds. No gather
       result is dropped and the bank queue never overflows.
   * - Order
     - Gathers leave the bank in request order.
   * - Liveness
     - From every reachable state a drained state can be reached (Rumur
       liveness property), whatever the result grant did before.
   * - Throughput
     - A gather never waits for result room unless a result is held, so a
       bank that is never held back takes one gather per cycle.
   * - Review cases
     - Covers that must be hit: update, scatter, gather and update to one
       word in consecutive cycles (review finding R6), scatter row 0,
       scatter row 1 and gather row 0 in consecutive cycles, the same with a
       scatter-add in place of the gather, and all result entries held.

Decisions
---------

These rules were not fixed before the models and must stand in section
Bank pipeline.

- A bank has two result entries, the result register and one more. A
  gather enters S0 only if the held results plus the gathers in S1 and S2,
  less the result that the slot return arbiter takes in the same cycle, are
  fewer than two. The slot return arbiter takes the oldest held result
  first. With one entry, or with two entries and a count that ignores the
  arbiter's grant, the third gather in a row waits (see Counterexamples).
  Counting the grant puts the arbiter on the S0 path to the SRAM enable.
  The RTL therefore starts the SRAM read for a waiting candidate before the
  room is known, and a gather that then waits reads again.
- Pending wins over previous-pending when both hold the row of the request
  in S2, because pending is newer. The reverse order fails.
- The read in S0 is skipped for a write of the same row in S1 or S2 only.
  A write in the pending register blocks any read through the port-busy
  rule, and the read is made after the write-back. The skip affects only
  throughput: a model that always reads also passes.
- In the message model, lanes of one vector reach a bank in any order, so
  results depend on the same-word mask for plain scatters. Without the mask
  the model fails.
- The message model uses two banks of one word each rather than one bank,
  so that returns arrive out of order and tags are exercised.

Results
-------

.. list-table:: make model, 4 threads (1 for the variant)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 8,379,823
     - 37,700,980
     - 46 s
     - no error, cover hit
   * - Bank pipeline model
     - 5,555,635
     - 7,794,940
     - 139 s
     - no error, 4 covers hit
   * - Bank pipeline without previous-pending
     - 1,808,541
     - 2,054,701
     - 19 s
     - gather data error, as required

Most of the bank pipeline run is the liveness pass, which runs on one
thread. The whole target took 3 minutes 34 seconds.

Each check was also seen to fail on a changed copy of its model: without
the port-busy stall, with previous-pending preferred to pending, with one result entry, with a count of held results alone, without the same-word mask, without the credit
decrement at issue, with retirement before every lane is done (return for a
free tag), with an entry never freed and with credits never captured
(deadlock).

Counterexamples
---------------

Without the previous-pending register, Rumur gives a shortest trace of two
requests. Rows are named by Rumur's symmetry classes.

::

   Assertion failed: gather value differs from the sequential model
   Rule "request arrives", op: SCATTER, row: row_t_1, data: 1
   Rule "clock"                     s1.valid:true
   Rule "clock"                     s2.valid:true
   Rule "request arrives", op: GATHER, row: row_t_1
   Rule "clock"                     s1.rdata:0  pending.row:row_t_1  pending.value:1
   Rule "clock"                     sram[row_t_1]:1  s2.rdata:0  pending.valid:false
   Rule "clock"

The scatter enters S0 in cycle 1. The gather to the same row enters S0 in
cycle 3, while the scatter is in S2. It reads the SRAM because no write is
in S1, and the scatter is written back only in cycle 4. In cycle 5 the
gather is in S2, the pending register is empty, and the gather returns the
stale 0 in place of 1. With the register, the read is skipped in cycle 3
and previous-pending supplies 1 in cycle 5. Review finding R6 and the
second review case are the same hazard with other requests in the
intervening cycles.

.. list-table:: Other counterexamples
   :header-rows: 1

   * - Change
     - Shortest failing sequence at the bank
   * - Previous-pending preferred to pending
     - Scatter A = 0, scatter A = 1, gather A in consecutive cycles returns 0.
   * - No port-busy stall
     - Scatter A = 1, two idle cycles, gather A returns 0, because the read
       shares the cycle of the write-back.
   * - One result entry
     - Two gathers in one cycle: the second waits with no back-pressure.
   * - Two result entries, grant not counted
     - Gathers in three consecutive cycles: the third waits.
   * - Two result entries, held results alone counted
     - Gathers in consecutive cycles with the arbiter refusing twice: a
       result is dropped.
   * - No same-word mask
     - A scatter with both lanes on one word, issued in the reverse lane
       order, leaves the lower lane's data in memory.

Directed tests
--------------

Each counterexample becomes a directed test at the ports. Unless a test
says otherwise, every request is a one-lane vector (``req_mask`` = 0x0001, ``req_base`` = 0, lane 0 index
= word, lane 0 data = value), and ``ret_ready`` stays high. Consecutive
cycles means handshakes in consecutive cycles with the unit idle
beforehand, so the requests reach the bank in consecutive cycles. Words A =
0x045 and B = 0x065 lie in one bank (partition 1, bank 1, rows 2 and 3).
Before each test A is set to 5 by a scatter, followed by at least 20 idle
cycles.

.. list-table:: Directed tests
   :header-rows: 1

   * - Test
     - Requests
     - Expected
   * - write, idle, read
     - scatter A = 9, one idle cycle, gather A
     - gather returns 9
   * - second review, gather
     - scatter A = 9, scatter B = 3, gather A
     - gather returns 9
   * - second review, scatter-add
     - scatter A = 9, scatter B = 3, scatter-add A + 4, idle, gather A
     - gather returns 13
   * - R6
     - scatter-add A + 1, scatter A = 7, gather A, scatter-add A + 1, idle,
       gather A
     - gathers return 7 and 8
   * - newest write wins
     - scatter A = 2, scatter A = 9, gather A
     - gather returns 9
   * - read after write-back
     - scatter A = 9, two idle cycles, gather A
     - gather returns 9
   * - held result
     - scatter-add 0x000 + 1, two idle cycles, gather 0x000, gather 0x004
     - both gathers return in order with the right values. The first
       gather waits one cycle for the port, so both results reach the slot 0
       return arbiter in one cycle and one is held.
   * - gather rate per bank
     - at least 8 unit-stride gather vectors with one base, all 16 lanes, in
       consecutive cycles
     - one vector returned per cycle, BANK_STALL_CYCLES unchanged
   * - same-word scatter
     - one scatter vector, all 16 lanes on A, lane l data = l
     - A holds 15

What the models leave out
-------------------------

- One bank in the pipeline model, with 2 rows, 2-bit data, a queue of 2 and
  4 requests per run. With 5 requests it had explored 11.6 million states
  after five minutes without finishing, so it was cut to 4, the smallest
  number that holds review case R6.
- Up to two requests per cycle at a bank instead of four. The queue depth
  of 4 to 12 changes how long a request waits, not the pipeline rules.
- The credit loop's timing (the pipeline model returns credits early, the
  message model after any delay), the crossbars, the per-slot output
  registers, the bank stall event, the APB side and resets.
- In the message model, histogram and the saturating mode (the pipeline
  model covers both), the even and odd request queue sets and head
  buffers, and the cycle timing of every hop.
- Liveness is checked as reachability of the drained state. Fairness of the
  slot return arbiter is assumed, not checked.
