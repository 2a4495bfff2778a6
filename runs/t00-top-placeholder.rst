Top with a placeholder partition abstract
=========================================

Before the partition's own views existed, we ran the top through detailed placement, and once
through the clock tree and global route, with a placeholder abstract: the partition's planned
outline (149.58 x 91.80 um at depth 8) with its pins on the right half of its bottom edge, and a
Liberty view whose pins are registered. The die came to 309.10 x 320.22 um: two partition widths
and a 9.94 um channel, and two partition heights and a spine band of 136.62 um from the cut count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - WNS / TNS (ps)
     - Overflow (gcell edges)
   * - Synthesis
     - 47,469 (13,661 flops)
     - not timed
     - not routed
   * - Detailed placement, density 0.45
     - 55,736
     - -7.0 / -7.0 (ideal clocks)
     - not routed
   * - Global route before the tree
     - 55,736
     - -15.0 / -24.1, 2 endpoints
     - 57
   * - Clock tree and repair, then global route
     - about 77,000
     - 0 / 0 (hold +6.3)
     - 71

At a placement density of 0.55 the trial global route overflowed on 101 gcell edges, most of them
at the corners of the queue SRAMs, which is why the density was lowered. In the last global route
0.2% of the die is over capacity, near the corner of the first odd queue SRAM, with M4 46% and M6
50% used.

The worst path before the tree was the same-word compare of the address generation into the
queue input register. One address bit feeds fifteen comparators through weak inverters, and
repair after the tree closed it. After the tree, ``ret_ready`` into the clock gate of the return
output registers missed by 40 ps, because that gate sits near the tree root and is clocked about
370 ps before the registers.

The clock tree and repair added about 20,700 hold buffers. About 17,800 of them were on scan-shift
paths, because the scan chains could not be reordered by clock leaf once repair had buffered scan
nets. The rest were on the port registers (the port budgets' minimum input delay of 0), on the
return input registers (the placeholder partition has no clock latency) and on head buffer
entries. The reorder was then made to work through buffers. The SRAM clock lead came to 27 to
64 ps at the fast corner against the planned 60 ps.

Not run: detailed routing, sign-off. The placeholder gives no real partition timing, so these
figures judge the floorplan and congestion only.
