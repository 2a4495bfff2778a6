t08: global route at the centre SRAMs' pin windows, trials without a fix
=========================================================================

The t07 top ends its global route with 154 overflowed gcell edges (M6 92, M4 29, M2 17, M3 9,
M5 4, M7 3) and the p03 partition with 19 (M2 9, M4 8, M6 2), each one track over. This record
gives what the route guides and the router's reports of t07 show, and the trials judged at
global route. No trial cleared the overflow; none was adopted. All figures come from runs of
the flow on the inputs of commit ``57e1e4f`` with one change each, 8 threads, on the p03
partition views unless the row says otherwise. The rebuilt t07 and p03 equal the signed-off
ones (same overflow, same slack).

Where the overflow stands
-------------------------

Of the 144 entries of t07's congestion report, 120 lie in two windows, x 110 to 125 um and
x 160 to 170 um, y 100 to 165 um: on and just beyond the pin edges of the two centre queue
SRAMs (``u_queue_even0`` ends at x 119.76 um, ``u_queue_odd0`` starts at 164.32 um). There,
horizontal edges of capacity 6 (M6 over the SRAM) carry 7, and M4 edges in front of the pins
carry one more than their capacity.

- **Pin windows.** ``rd_out`` has 256 pins and ``wd_in`` 256 pins, each set over 12.24 um of the
  SRAM's pin edge, one on every M4 track (0.048 um). A gcell row (0.57 um) has 12 M4 tracks and
  12 pins; the route keeps a quarter of every track in reserve, so 9 of the 12 wires can leave
  on M4 and 3 must go by another layer within the first gcell. The guides show 15 M4 wires
  across the first gcell edge in front of the west centre SRAM's window.
- **M6 over the SRAM row.** Over an SRAM, M6 is the only horizontal layer (the SRAM covers M1 to
  M4). The guides across ``u_queue_even0`` (x 103 um, within the row) hold 337 nets, all on M6:
  191 to the pins of ``u_queue_even1``, 43 to ``u_queue_even2``, 9 to ``u_queue_even0`` and 94
  others, mostly buffered stretches of the same SRAM nets. Across ``u_queue_even1`` 177 of 216
  go to ``u_queue_even2``; across ``u_queue_odd0`` 219 of 354 go to the two outer SRAMs of its
  side. Every gcell row of M6 over the SRAM is full (6 of 6), and the grid's M6 strap pairs
  (every 5.4 um) leave one or two rows in every nine and a half without capacity.
- **Spill at the pin edge.** Across x 117 to 119 um, still over the SRAM, M6 carries 446 nets
  against 409 at x 103 um: 112 nets cross only there, 52 of them to the centre SRAM's own pins.
  Wires that find no M4 track at the pin edge come in over the last microns of the SRAM on M6,
  which the outer SRAMs' wires already fill.
- **The router had converged.** It stops at iteration 18 of 30 in the flow. Without timing, on
  the same placement, it stops at iteration 21 with 86 edges whether 30 or 100 iterations are
  allowed.

The overflow is therefore set by the pin windows, where every track is a pin, together with the
outer SRAMs' wires, which cross the inner SRAMs on the one horizontal layer that passes over
them.

Top trials
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflowed edges
     - Setup after the tree (ps)
   * - t07
     - as signed off
     - 154 (M6 92, M4 29, M2 17)
     - +4.5
   * - region
     - the route's reserve taken off M4 in front of the six pin windows
       (``set_global_routing_region_adjustment`` at 0)
     - 361 (M4 175, M6 131): the region setting only takes capacity away, even at 0 (M4
       811,294 to 806,080 tracks)
     - +4.5
   * - reserve, without timing
     - a reserve of 0.20 or 0.15 on M4 to M7 in place of 0.25, in a route of the same placement
       without timing (86 edges at 0.25)
     - 30 and 28: a smaller reserve alone does not reach zero, and does not act on the cause
     - not timed
   * - m8, without timing
     - every second M8 strap pair taken out of the mesh and M8 opened to signals, in a route of
       the same placement without timing (86 edges as built)
     - 145 (M6 71): 345,156 more M8 tracks leave the crowding at the pin edges as it was
     - not timed
   * - plan5
     - the outer SRAMs' nets kept to M2 to M5, so that none crosses an inner SRAM
     - 383 (M3 102, M5 94): the 8.64 um pin channels cannot carry them upright
     - +4.5
   * - chan
     - pin channels 10.8 um, centre gap 12.96 um
     - 138, now also upright at the centre (x 120 to 160 um)
     - +20.4
   * - up9
     - SRAM row 8.64 um higher, where fewer east-west wires run (968 nets across x 103 um above
       the row, 1,472 below)
     - 119 (M6 82)
     - +29.0
   * - m6thin
     - band M6 straps 0.16 um wide in place of 0.288 um
     - 113 (M6 72)
     - +25.8
   * - up9m6
     - up9 and m6thin together
     - 275 (M6 173)
     - +6.6
   * - halo
     - rows cut 6.48 um beside the SRAMs, so that no M2 rail runs in front of a pin window
     - 120 (M6 46, M4 32)
     - +4.3
   * - tworow
     - the four inner SRAMs stacked in two columns at the centre, the outer two near the die
       edges
     - 12,476 (M6 7,438): the stacked columns close the band's horizontal layers
     - +29.1
   * - outer
     - the outer SRAMs of each side stacked at the die edge (x 2.7 um), the centre SRAMs alone in
       the middle of the band
     - 95 (M6 61, M4 22): the freed band fills with logic whose wires cross the centre SRAMs;
       the east centre SRAM's edge keeps 71 of them
     - +26.9
   * - outer2
     - as outer, the stacked pair 20 um from the centre SRAM's back, that channel kept free of
       cells
     - 99 (M4 49, M6 30), now below the east centre SRAM, at the east partitions' pin edge
     - -1.7
   * - c52
     - the partition at placement density 0.52 (below), the top rebuilt on its views
     - 132; after the hold ECO setup +15.6 ps (t07: +66.8)
     - -13.6

Single changes that each give the pin edges room end between 95 and 138 edges, and two of them
together at 275: the route ends near the same balance, and the changes move the crowded gcells
(to the east partitions' pin edge in outer2) rather than clear them. None was adopted.

Partition trials
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflowed edges
     - Setup after the tree (ps)
   * - p03
     - as signed off (density 0.62, M5 straps every 2.7 um)
     - 19 (M2 9, M4 8, M6 2), in rows y 4 to 19 um at x 68 to 104 um, where the wires from the
       left end of the pin row turn west to banks 0 to 3
     - +24.9
   * - pd58
     - density 0.58
     - 13
     - +35.4
   * - ppin30
     - pins from 30% of the bottom edge in place of half
     - 16
     - +2.5
   * - pd58m36
     - density 0.58, M5 straps every 3.6 um
     - 4
     - +22.6
   * - pd54
     - density 0.54
     - 1
     - +26.1
   * - pd52
     - density 0.52
     - 0
     - +7.9

pd52 was taken to the end of the flow: its slow view's worst setup is +35.7 ps (p03: +48.1 ps),
and the top rebuilt on its views is trial c52 above. A density low enough to clear the
partition's rows cost the partition 12 ps and, through its views, the top 51 ps of setup in that
build, while the top kept its overflow; it was not adopted.

Not run
-------

- No trial was routed in detail, and no trial had a sign-off run.
- Not tried: the outer trials with the logic of each SRAM set fenced near its SRAMs, and any
  change to the queue's structure, which the frozen RTL fixes.
