t07: global route overflow at the centre SRAMs, and the partition grid (p03)
============================================================================

The top's global route of run t06 ended with 500 gcell edges one or two tracks over capacity
(M4 215, M6 187, M2 83), all between x 90 and 195 um and y 100 and 150 um. The detailed router
cleared them, but the parasitic estimates and the repair after global routing then rest on a
route that does not exist. The partition's ended with 7 (M4 5).

Diagnosis
---------

We read the route guides of t06 (``route.guide``) and counted, for vertical cut lines across the
band, the guides of horizontal layers that cross each line, and traced each crossing net back
and forward through its gates to the named registers, SRAMs and ports at its ends.

.. list-table::
   :header-rows: 1

   * - Cut (x, um)
     - Where
     - M2
     - M4
     - M6
     - Sum
   * - 100
     - under the west centre SRAM
     - 1,527
     - 1,444
     - 1,023
     - 3,994
   * - 124.2
     - its pin edge
     - 1,893
     - 2,107
     - 1,341
     - 5,341
   * - 142
     - die centre
     - 1,932
     - 1,978
     - 1,044
     - 4,954
   * - 159.8
     - the east centre SRAM's pin edge
     - 1,658
     - 2,288
     - 1,371
     - 5,317
   * - 175
     - under the east centre SRAM
     - 1,489
     - 1,424
     - 1,096
     - 4,009

East-west demand peaks between the two centre SRAMs, and their pin edges stand right at the
peak. Of the 992 nets that cross the west pin edge between y 105 and 130 um, 339 run from the
queue input register (``u_request_queue.stage_entry``) to SRAM write data and the head buffers,
140 more to the head buffers alone, and 76 from the head buffers to the issue registers: the
queue's 768-bit write data goes from the centre to all six SRAMs and its read data comes back.
At the pin edge the SRAM takes M2 and M4 for its whole height, and its 512 pins take every M4
track of the lower 25 um of the edge, while the route keeps a quarter of every track for
detailed routing. Overflowed gcells also stood in columns at the band's M5 straps, whose via
stacks from M2 take M3 and M4 at every rail.

Trials
------

Each trial ran to global route with the t06 partition views, 8 threads, from one change to
the settings (slack is setup at SS after the repair that follows the tree, from the flow's
report).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflowed edges
     - Setup after the tree (ps)
   * - t06
     - centre gap 12.96 um, pin channels 8.64 um
     - 500
     - -21.8
   * - t1gap
     - centre gap 17.28 um
     - 98
     - -15.3
   * - t2chan
     - gap 19.44 um, channels 7.56 um
     - 108
     - +6.1
   * - t3screen
     - gap 17.28 um and a 30% density screen in front of the centre pin windows
     - stopped: the legalizer's check failed on the screen
     - not reached
   * - t4keep
     - t2chan and a 6.48 um cell keep-out in front of the centre pin windows, 26 um high
     - 82
     - +1.1
   * - t5keep
     - t1gap and the keep-out, 30 um high
     - 74
     - -10.0
   * - t6dens
     - t5keep at placement density 0.42
     - 76
     - -11.3
   * - t7dens
     - t4keep at density 0.42, keep-out 30 um high
     - 93
     - -46.9

The wider centre gap moves the pin edges out of the peak and gives the centre logic a quarter
more room, and took the overflow from 500 to 98. The keep-out leaves the first microns in front
of a pin window to the pins' own wires (74). A lower density changed nothing here, so 0.45
stays. t5keep's settings were adopted (commit ``cd0d56a``).

Result
------

The top was then rebuilt on the new partition views (the partition's grid change below) and
with the cell spacing of the clock tree stage (``runs/ir-hot-spots.rst``). Its global route ends
with 144 overflowed gcell entries in the congestion report (154 edges in the route's summary:
M6 92, M4 29, M2 17), against 431 entries (500 edges) for t06, and setup after the hold ECO
reads +66.8 ps in the flow (t06: +42.2) with hold +13.7 ps. The ECO added or resized 2,620 cells
(t06: 1,063). The whole sign-off of this layout (``--record``, on a clean checkout of commit
``8f4f120``) gives SIGNOFF PASS with setup +65.3 ps at SS (t06: +37.2) and hold +9.0 ps at FF
(t06: +11.9). Hold is 2.9 ps lower but meets its target. The ECO's own analysis of the
routed top read +13.7 ps after its repair, and the sign-off reads its worst endpoint 4.7 ps
lower; we did not trace the difference further. The partition's sign-off (p03) gives setup +39.4 ps (p02: +16.9) and hold +7.9 ps
(p02: +4.7). The pictures show each overflowed gcell (red horizontal, blue vertical) over the
macros' outlines, before (t06) and after:

.. image:: t07-congestion-before.png
.. image:: t07-congestion-after.png

What remains stands on the two centre pin edges, inside the pin windows and at the SRAMs'
lower corners. We read it as the route's reserve of a quarter of each track set against a
pin window whose pins use every M4 track: no placement of the logic can clear that, and the
layer plan would need the pins on another edge or layer, which the SRAM's abstract does not
offer. The overflow is not zero, and this item stays open.

Partition (p03)
---------------

The partition's 7 edges stood in the rows along its bottom edge (y 10 to 17 um), where the slot
ports' logic sends every slot's wires east-west to the eight banks. Its grid was changed for
the IR map (M5 straps every 2.7 um in place of 5.4 um, ``runs/ir-hot-spots.rst``), and the
denser via stacks took M4 tracks in the same rows: 19 edges (M2 9, M4 8, M6 2) in trial p2m5
and in the rebuilt partition, against 8 at a 3.6 um pitch (trial p4m5), which left 3 IR hot
spots. We kept the 2.7 um pitch, which clears every hot spot of the partition, and list its
overflow as open.

.. image:: p03-congestion.png

Not run
-------

- No trial reached detailed routing; only the rebuilt levels (p03, t07) were routed in detail.
- The density screen (t3screen) could not be judged, since the legalizer's check stopped on it.
