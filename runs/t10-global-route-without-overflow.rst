t10: global route without overflow at both levels (top t10, partition p05)
=========================================================================

Runs t07 and p03 ended their global routes with 154 overflowed gcell edges at the top and 19 in
the partition, which the detailed router cleared (``runs/t08-global-route-trials.rst``). This
record gives the cause found at the top, the trials judged at global route, and the layouts of
commit ``342ba0b``, whose global routes end with no overflowed gcell edge at either level.

Cause at the top
----------------

A queue entry is 739 bits wide and spread over three SRAMs of 256 bits, the same slices in both
sets (``rtl/sgu_request_queue.sv``): bits 0 to 255 (the 16 word addresses and lane 0's data) in
``u_queue_even0`` and ``u_queue_odd0``, bits 256 to 511 in ``even1`` and ``odd1``, bits 512 to
738 (lanes 10 to 15, the lane enables and the opcode) in ``even2`` and ``odd2``. Each staging
register bit of slice k writes even k and odd k, and the read data of even k and odd k load
slice k of the head buffers. The row of t07 put the even set in the west half and the odd set
in the east half, each set's pins toward the centre, so the wires of slices 1 and 2 (over 1,000
of each set) crossed the inner SRAMs on M6, the only horizontal layer over an SRAM, and every
set's pins met at the centre gap. That is where t07's overflow stood.

Change
------

Commit ``411cfb7``, with the ECO changes of ``d159876`` and ``342ba0b`` after the global route.

- **Top, SRAM row** (``flow/sgu_top/macro_place.tcl``): each slice stands as a pair, even k
  mirrored with its pins east and odd k upright with its pins west, facing each other across a
  channel of 24.3 um that holds the slice's staging and head buffer registers. Slice 0, whose
  word addresses the issue decodes, is the centre pair; slices 1 and 2 stand west and east,
  back to back with it. No SRAM wire crosses another SRAM. The top's global-route wire fell
  from 1.23 m (t09) to 1.02 m.
- **Top, row height**: the row stands 6.48 um above the band's middle. The half below the row
  carries more east-west wires (request data from the west edge, the return path, the slots of
  the south partitions): across x 165 um in trial strip6.48 the route guides held 1,475 wires
  on M2, M4 and M6 below the row and 1,224 above it.
- **Top, partition pin strips**: no cells in a strip of 6.48 um in front of each partition's pin
  row. In the mirrored east copies, slots 0 and 1, whose data come from the west pair, stand
  east of slots 2 and 3, whose data come from the east pair; their wires cross right at the pin
  edge, and with their drivers in the first rows the runs all fell into the first gcell rows
  (61 edges at x 160 to 170 um, y 80 to 100 um in trial pairsrc).
- **Top, M6 straps** (``flow/sgu_top/pdn.tcl``): the band's M6 straps are 0.16 um wide in place
  of 0.288 um, which gives M6 back some of its tracks beside and over the SRAM row.
- **Placement, both levels**: the placer's routing estimate ended with its most crowded 1% of
  gcells above its target (top 1.22 times, partition 1.02 times, in t07 and p03), since its
  spreading met the density goal before the crowded cells had swollen enough. ``GLOBAL_PLACEMENT_ARGS`` looks at routes from an earlier
  overflow (0.6) and against a lower target (top 0.85 with a steeper swelling, partition 0.9).
- **Partition density** 0.58 in place of 0.62: the logic fills the strip below the SRAM row,
  where M2 and M4 carried up to 80% of their tracks across the whole width.
- **Top ECO** (``flow/sgu_top/eco_hold.tcl``): hold is judged at the typical corner as well as
  the fast one, with the partition's typical view (``d159876``); the placement blockages become
  soft once the ECO's cells stand, taps are added in the rows that lost theirs under the pin
  strips (238), and fill then covers the keep-outs and strips (``342ba0b``).
- **Make** (``980a995``): the partition's fast view is a prerequisite of the top's synthesis. An
  incremental build had kept the fast view of the partition's previous layout; clean builds
  were not affected.

Trials
------

Each trial is a run of the flow to the global route with one set of changes, 8 threads, on the
p03 partition views unless the row says otherwise. "Setup" is the worst setup after the repair
that follows the tree, in the flow's own timing. The router stops once every overflowed edge
still has free tracks, whether 30 or 100 rounds are allowed; on these layouts that was after 5
or 6 rounds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflowed edges
     - Setup (ps)
   * - t07
     - as signed off in t09
     - 154 (M6 92, M4 29, M2 17)
     - +4.5
   * - trc
     - placement's routability settings alone (0.6, target 0.9)
     - 95 (M6 63), still at the centre pin windows
     - +8.7
   * - pairs
     - slice pairs alone
     - 199 (M4 112, M2 54), in front of the south-east partition's pins
     - +17.4
   * - pairsrc
     - pairs and the routability settings
     - 61 (M4 40), x 160 to 170 um, y 80 to 100 um
     - +31.1
   * - strip3.24, strip6.48
     - pairsrc with pin strips of 3.24 or 6.48 um
     - 65; 32
     - +27.9; +32.1
   * - up4.32 to up8.64
     - strip6.48 with the row 4.32, 6.48, 7.56 or 8.64 um above the middle
     - 23; 9; 15; 13
     - +17.2; +22.1; +33.6; -1.3
   * - t85
     - up6.48 with target 0.85 and a steeper swelling
     - 9
     - +16.2
   * - thalo
     - up6.48 with rows cut 2.16 um above and below the SRAMs
     - 7
     - +7.5
   * - kb90, kb85
     - up6.48 and t85 with a soft keep-out 4.32 um below each pin window
     - 43; 21
     - +23.4; +19.5
   * - lp60, lp40
     - up6.48 with east-west nets longer than 60 or 40 um kept to M5 to M7
     - 1,795; 14,953 (M6): M6 cannot carry them
     - +10.0; +16.3
   * - va
     - up6.48 with the centre channel 27.54 um and the outer ones 22.68 um
     - 46
     - -16.3
   * - vb
     - up6.48 with pin keep-outs 4.32 um wide
     - 16
     - +32.8
   * - m6a
     - up6.48 with M6 straps 0.16 um wide
     - 1 (M3)
     - +16.7
   * - m6b
     - vb with M6 straps 0.16 um wide
     - 6
     - +26.8
   * - f1
     - m6a on the p05 partition
     - 3 (M3 2, M7 1)
     - +8.2
   * - f2
     - f1 with target 0.85 and a steeper swelling (adopted, run t10)
     - 0
     - +0.8

Small changes move the result by tens of edges around the same level (9 to 46 from one
starting point), as in t08. The adopted set is the one in which every change has the cause
above behind it and the route ends at zero; f1, one setting apart, ends at 3.

Partition trials, at global route, on the p03 layout's inputs:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflowed edges
     - Setup (ps)
   * - p03
     - as signed off in p04 (density 0.62)
     - 19 (M2 9, M4 8, M6 2)
     - +24.9
   * - ps40
     - a screen of 40% density over the pin row's end
     - stopped at detailed placement: taps under the screen
     - not timed
   * - prc, prc2, prc3
     - routability settings (target 0.9; 0.9 and steeper; 0.85 and steeper)
     - 2; 1; 1
     - +42.7; +29.3; +29.2
   * - prc58
     - density 0.58 with prc2's settings
     - 0; slow view +8.8 ps, one more hold buffer on the ``slot_req_data`` input paths
     - +26.6
   * - pv3
     - density 0.60 with prc2's settings
     - 0; slow view +19.2 ps
     - not read
   * - pv2
     - density 0.58 with prc's settings (adopted, run p05)
     - 0; slow view +36.0 ps
     - not read

Result
------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``342ba0b`` (57 minutes,
15 cores) rebuilt both layouts and gave SIGNOFF PASS at both levels (runs p05 and t10). The
own IR hot-spot check fails at the top (below); every other own check passed. The partition's
global route and the top's, up to the ECO, are bit for bit those of the working build
(``5_1_grt`` digests equal), and the working build's top up to ``3_5_place_dp`` equals trial f2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (p04, t09)
     - After (p05, t10)
   * - Global route, overflowed gcell edges: partition / top
     - 19 / 154
     - 0 / 0
   * - Detailed route violations: partition / top after the ECO
     - 0 / 0
     - 0 / 0
   * - Top global-route wire (grt's total) / sign-off's routed wire
     - 1.23 m / 1.06 m
     - 1.02 m / 0.88 m
   * - Sign-off setup at SS: partition / top
     - +39.4 / +65.4 ps
     - +34.8 / +20.0 ps
   * - Sign-off hold (worst corner): partition / top
     - +7.9 / +13.3 ps
     - +6.1 / +14.2 ps (top at FF; TT +17.4, SS +18.4)
   * - Flat timing, top: setup SS / hold FF / hold SS
     - +48.1 / +8.3 / +13.8 ps
     - +27.0 / +7.9 / +17.4 ps
   * - Shift-mode setup: partition / top
     - +2.76 / +4.59 ns
     - +2.75 / +4.58 ns
   * - Static drop at 1.0 times the power virus, partition (VDD / VSS)
     - 0.18% / 0.17%
     - 0.19% / 0.17%
   * - Same, top (VDD / VSS)
     - 1.015% / 1.036%, no hot spot
     - 1.034% / 1.063%, 3 hot spots (own check fails)
   * - Power at the power virus, TT: partition / whole unit
     - 40.2 / 225.0 mW
     - 40.3 / 220.6 mW
   * - Logic cells of every level (sign-off's all_levels_cells) / placed cells
     - 113,198 / 148,536
     - 113,030 / 146,322
   * - Top ECO: cells added or resized / taps added
     - 5,486 / none
     - 3,712 / 238
   * - SLVT share of cells
     - 5.5%
     - 3.7%
   * - Port registers against the mean clock arrival (SS): partition / top
     - 3.9 / 31.7 ps
     - 20.4 / 20.2 ps

Both levels meet every timing target, and the partition stays above the figures that the
global route item named (setup +16.9 ps, hold +4.7 ps). The top's hold (+14.2 ps) is above
t06's +11.9 ps; its setup is 17 ps below t06's +37.2 ps and 45 ps below t09. The top's worst
setup path is the request port's level counter: ``req_valid`` into ``u_request_port.queue_level``,
an input-port path of 12 cells whose capture register's clock arrives 44 ps before the
registers' mean arrival, from which the port budget counts. In trial f1, one placement setting
apart with 3 overflowed edges, the same sign-off slack check read +41.8 ps with other worst
paths, so the loss is the layout's draw on that one cone and not a slower structure; we did not
pull that register's clock later or restructure its cone.

The IR hot-spot check (``scripts/ir_hot_spots.py``, specification section Power grid and IR)
lists three spots at the top, all beside the west pair's even SRAM (``u_queue_even1``, x 2.7 to
36 um): VSS x 4 to 15 um, y 129 to 137 um (1.063%, the request port's input registers and their
hold buffers just below the SRAM's corner), VSS x 21 to 29 um, y 130 to 137 um (1.026%, a clock
buffer and logic below the SRAM), and VDD x 35 to 43 um, y 163 to 170 um (1.034%, repair buffers at
the SRAM's pin edge). With the row 6.48 um higher, the rows below that SRAM at the west edge hold
cells again, where t07's west-edge spot stood before the row covered it. The drops stay under the
2.0% limit; the check fails, and this stays open.

Pictures
--------

Overflowed gcell edges over the macros' outlines after the change, top and partition (none;
drawn by ``scripts/congestion_map.py`` from the final congestion report, which lists no edge).
Before: ``t07-congestion-before.png``, ``t07-congestion-after.png`` (t06 and t07) and
``p03-congestion.png``.

.. image:: t10-congestion-top.png
.. image:: p05-congestion.png

The flow's ``congestion.rpt`` of the top keeps the listing that the router wrote at its fifth
round (2 edges, at x 129 um and x 154 um beside the centre pair's SRAMs), which its last round
cleared; the route's final report (``5_1_grt.log``, ``Final congestion report``) gives 0 on
every layer, and the incremental route after power recovery reports no overflow.

Not run
-------

- The trials were judged at global route; only f1 and f2 were taken through detailed routing
  and the ECO, with the sign-off's slack check alone (f1: setup +41.8 ps, hold +12.6 ps; f2:
  setup +19.9 ps, hold +2.6 ps before the typical-corner ECO, +14.2 ps with it).
- No trial changed the partition's pin order or the queue's slices, which the frozen RTL fixes.
- Two trials against the IR hot spots, on the inputs of ``989388a``, kept cells out of the rows
  below the west SRAM (6.48 or 4.32 um, from the die edge to the SRAM's east edge) and raised the
  pin keep-outs to 36 um: their global routes ended with 16 and 5 overflowed edges, and they were
  not taken further. No grid change near the SRAMs was tried.
