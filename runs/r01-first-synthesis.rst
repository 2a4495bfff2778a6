First synthesis and the bank queue depth
========================================

We synthesized each level at the slow corner (SS libraries, LVT, RVT and SLVT, the SRAM
Liberty last) with registers kept, before any layout, to count cells and set
``BANK_QUEUE_DEPTH``. The counts are synthesized standard cells, buffers included, SRAMs apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Depth 4
     - Depth 8
     - Depth 12
     - Planned
   * - partition (one copy)
     - 16,602 (4,506 flops)
     - 23,144 (6,234 flops)
     - 29,361 (7,962 flops)
     - 24,000
   * - top (own logic)
     - 47,469 (13,661 flops)
     - 47,469
     - 47,469
     - 17,000
   * - whole design, 4 partitions and the top
     - 113,877
     - 140,045
     - 164,913
     - 113,000

Each entry of a bank queue costs about 1,630 cells in a partition, so the depth moves the whole
design by about 6,500 cells a step. The top does not depend on the depth. Depth 4 brings the
total nearest 113,000, and we set it in the package. The top is nearly three times its planned
size. Its registers alone are 13,661, of which the return buffer holds about 5,100 (ten entries of
16 lanes of 32 bits) and the request queue's head buffers and port registers most of the rest, as
the plan review expected (R8). We cut the return buffer from twelve entries to ten, which still
covers the eight-cycle reserve-to-free loop with two spare for return-side stages, and neither
padded nor cut any function.

The placed counts come out higher. Run 2 of the partition placed 18,282 cells at depth 4 (19,719
routed, with the clock tree and hold buffers), so the placed total will be near 130,000. The split
of the specification is corrected to these counts.

Not run here: layout of the depth 8 and 12 netlists beyond the partition's run 1, and timing of
the synthesized netlists (the layout runs judge timing).
