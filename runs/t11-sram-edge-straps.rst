t11: supply straps at the SRAM edges (top t11, partition p05)
=============================================================

Run t10 left three IR hot spots at the top, all beside the west pair's even SRAM
(``u_queue_even1``, x 2.754 to 36.004 um, y 135.36 to 182.16 um): VSS x 4 to 15 um, y 129 to
137 um (1.063%), VSS x 21 to 29 um, y 130 to 137 um (1.026%), and VDD x 35 to 43 um, y 163 to
170 um (1.034%) (``runs/t10-global-route-without-overflow.rst``). This record gives their cause,
the trials and the layout of commit ``80debef``, on which the IR hot-spot check lists none.

Cause
-----

Both kinds of spot stand where rails end far from a strap of their own net. The shapes below
were read from t10's routed database.

- **VDD at the pin edge.** The rows of the channel east of ``u_queue_even1`` start at x 38.178
  um, past the SRAM's 2.16 um halo. The core grid's M5 pair there stands at x 38.04 um (VDD)
  and 38.232 um (VSS): the VSS strap falls in the rows and has its via stacks, but the VDD strap
  falls in the halo, where no rail reaches it, and has none. The VDD rails of those rows ran
  5.26 um from their west end to their first strap (x 43.44 um), fed from one side only, and
  the repair buffers of the spot stood at x 38.4 um, at the rails' open end.
- **VSS below the SRAM.** The core grid's M5 straps stop under the SRAM at y 133.943 um (VSS)
  and 134.213 um (VDD), 1.4 um short of its bottom edge, and the next M6 strap of each net runs
  over the SRAM at y 135.433 um (VDD) and 135.689 um (VSS), so no strap joins them. The rows
  from y 130.4 to 134.2 um were fed only from the M6 strap at y 130.29 um, through M5 ends 3.65
  um long. The request port's input registers, their hold buffers and a clock tree buffer stand
  in those rows, under the SRAM's corner.

The same holds at every SRAM of the row (six bottom edges; the side straps fall differently at
each SRAM), but only at the west SRAM do the dense port registers meet the far end of the
supply: the spots stand 46 um or more from the nearest VSS bump.

The changes were judged first with a trial drop estimate in the layout tool: the routed database,
the sign-off run's power of each instance (SRAMs with their 2.5 mW added), the bump points of
the floorplan and the sign-off's layer resistances, 2 s a rail. Its first runs took the
partitions at 0 W, as the sign-off's instance list gives them; on t10 they listed the same three
spots (1.145% VDD, 1.086% VSS, where the sign-off read 1.034% and 1.063%), and with the straps
below added to t10's routed database, without rerouting, none (0.733% VDD, 1.000% VSS); with
each half of the change alone one or two spots stayed. With M8 or M9 made ideal the VSS drop fell
from 1.000% to 0.59%, so about 0.4% of the worst VSS drop is the spread through the M8 and M9
mesh from bumps 46 um or more away; those straps stay as they are (1.4 um wide, the kit's
maximum being 2.0 um). With each partition at its own run's 40.3 mW, as a whole sign-off run
counts it, the estimate read 1.173% VDD and 1.128% VSS on t10 (2 spots) and 0.878% and 1.049%
on the adopted trial e6 (no spot; the worst pins at partition pins). The estimate is a
diagnosis aid and is not committed; every figure of the result below comes from the sign-off
command.

Change
------

Commit ``80debef``: ``flow/sgu_top/sram_edges.tcl``, sourced as the detailed route's pre-hook.

- Each core M5 strap that ends within the halo under an SRAM is extended to the M6 strap of its
  net over the SRAM's edge, with the grid's own M5 to M6 via there (42 straps).
- Where the other net's SRAM strap stands in line with such a strap (closer than the kit's
  0.072 um), a strap of its own stands beside it instead, from the M6 strap that feeds its far
  end to the one over the SRAM's edge, with via stacks at every rail of its net (20).
- Where the rows beside an SRAM have no strap of a net within 2.7 um of their end
  (``EDGE_STRAP_REACH``, half the M5 pitch, so that no rail end is fed from farther than any
  rail between two straps), a strap of that net is added at the rows' end over the SRAM's
  height, with stacks at its rails and vias to the M6 straps (5: VDD east of ``even1``, VDD and
  VSS west of ``odd1``, VDD and VSS east of ``even0``).
- Each stack gets a fill rectangle over the intermediate layers where its two vias' pads differ,
  as the grid generator's own stacks have; without it the stacks' M3 pads were not rectangles.

Where they go in the flow: a change of the grid before placement moves the placement, since
the placer's routing estimate counts the grid's shapes, and the global route is then drawn
again. Added after global placement, they left the global placement as t10's but still moved
the later stages. Added after the global route, they leave it bit for bit as t10's, which ends
without overflow; the detailed router routes around them.

Trials
------

Each trial ran from the floorplan to the ECO on the inputs of ``0ab0296``, 6 threads, the
partition being p05. Setup and hold are the ECO's own timing after it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Straps added
     - Global route (overflowed edges)
     - Detailed route
     - Setup / hold after the ECO (ps)
   * - t10
     - none
     - 0
     - 0 violations
     - +19.4 / +15.8
   * - e1
     - after the grid, stacks without fill, reach 1.0 um
     - 0
     - 1,943 violations (M3 pads not rectangles; 15 at SRAM straps of the same net)
     - +41.6 / +15.6
   * - e2
     - after the grid, with fill, reach 1.0 um
     - 2 (M3)
     - 0 violations
     - +41.7 / +15.3
   * - e4
     - after the grid, reach 2.7 um
     - 4 (M3 1, M4 3)
     - not read
     - not read
   * - e3, e5
     - after global placement, reach 2.7 and 1.0 um
     - 3 (M3 2, M4 1); 2 (M2 1, M3 1)
     - not read
     - not read
   * - e6
     - before the detailed route, reach 2.7 um (adopted)
     - 0 (``5_1_grt`` digest equal to t10's)
     - 0 violations, and 0 after the ECO
     - +19.9 / +15.8

The sign-off command's IR check on e6's layout, run alone (``--only ir``) in the trial's
folder, read 0.730% VDD and 0.950% VSS with no hot spot, but it gave the four partitions 0 W
there (59.6 mW in all, against 221 mW in a whole run, which counts each partition at its own
run's power); the commit message of ``80debef`` quotes those figures without saying so. The
drop estimate with the partitions' 40.3 mW each read 0.878% VDD and 1.049% VSS (the worst pin
being a partition's, where its current is drawn), and no hot spot; the window at the west edge
under the SRAM's corner (a clock leaf buffer at x 4.5 um, y 130.1 um, 1.033%) stood 4.9% of the
limit over its ring, against the 5% that makes a spot. The figures of the result come from the
whole run.

The trials that moved the placement (e1, e2) read 22 ps more setup, as trial f1 of run t10 did;
the adopted layout keeps t10's placement and its setup (below).

Result
------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``80debef`` (57 minutes,
15 cores) rebuilt both layouts and gave SIGNOFF PASS at both levels (runs p05, rebuilt, and
t11), and every own check passed, the IR hot-spot check among them. The partition is p05 bit
for bit (its final database has the digest of the clean build of ``342ba0b``). The top's global route
is t10's (``5_1_grt`` digest ``4e1e1707``), its detailed route and the ECO's route end with 0
violations, and the sign-off's routing, DRC and LVS checks pass with the new straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (t10)
     - After (t11)
   * - Static drop at 1.0 times the power virus, top (VDD / VSS)
     - 1.034% / 1.063%
     - 1.013% / 1.037%
   * - IR hot spots, top (own check)
     - 3
     - 0
   * - Worst drop at a standard cell, top (VDD / VSS)
     - 1.034% / 1.063% (the spots' cells)
     - 0.705% (the clock buffer at x 25.1 um, y 133.1 um, under the west SRAM) / 0.979% (a clock
       leaf buffer at x 9.0 um, y 127.4 um, under the west SRAM)
   * - Global route, overflowed gcell edges (top)
     - 0
     - 0 (the same route)
   * - Sign-off setup at SS, top
     - +20.0 ps
     - +21.6 ps
   * - Sign-off hold, top: FF / TT / SS
     - +14.2 / +17.4 / +18.4 ps
     - +13.6 / +17.0 / +17.7 ps
   * - Flat timing, top: setup SS / hold FF / hold SS
     - +27.0 / +7.9 / +17.4 ps
     - +27.0 / +7.9 / +17.2 ps
   * - Port registers against the mean clock arrival (SS), top
     - 20.2 ps
     - 20.0 ps
   * - Top ECO: cells added or resized / taps added
     - 3,712 / 238
     - 3,703 / 238
   * - Power at the power virus, TT: whole unit
     - 220.6 mW
     - 220.6 mW
   * - Placed cells, all levels / SLVT share
     - 146,322 / 3.7%
     - 146,313 / 3.7%

The worst drops of both rails now stand at the partitions' pins, where the sign-off analysis
draws each partition's current (VDD 1.013% at ``u_partition2``, VSS 1.037% at ``u_partition0``),
as on t09. The drop stays within the top's 2.0% share; at 1.25 times power with the partition
added, 1.25 x (1.037 + 0.189) = 1.53% against the specification's 3%.

The nearest to a spot is the window under the west SRAM's corner (x 1 to 13 um, y 124 to 131
um): its worst pin reads 0.979% against the 1.0% floor, and it stands 4.4% of the limit over its
ring against the 5% that makes a spot. The margin is small; a placement that put a denser
cluster there could make it a spot again.

Pictures
--------

The top's IR maps of run t11 (``make ir-maps`` from the clean build), red at the 2.0% limit; the
greener band under the west SRAM is the window named above.

.. image:: sgu_top.ir_VSS.png
.. image:: sgu_top.ir_VDD.png

Not run
-------

- The straps were not tried before placement with the placement held (the placer reads them),
  and none of the trials that moved the placement was taken to sign-off.
- The M8 and M9 straps were not widened; the drop estimate puts about 0.4% of the top's worst VSS
  drop in them.
