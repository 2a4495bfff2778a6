Top: grid over the partitions, registered retirement
===================================================

Run t03 failed the top's static drop at 3.82% (VDD) and 4.03% (VSS) against the top's 2.0%
share. Run t05 is the top rebuilt on commit ``57b0ac6`` with a new grid over the partitions
and the RTL change below, and its whole sign-off run passes every check but ``levels``.

Cause
-----

The ir check counts each partition copy as one load of 40.1 mW (its own run, p02) and draws
that current from the middle of each of the partition's M6 supply pins. All of a partition's
57 mA therefore leaves the top's grid along one vertical line at the partition's centre, about
3.7 mA on each of its 15 VDD and 16 VSS pins. The check's current file of t03 shows where the
drop built up (``ir/VDD.current.csv``, largest segments)::

  M8,67.7340,70.2480,M8,68.7790,70.4070,7.566e-03
  M6,67.5000,71.1930,M6,68.5260,71.1930,5.815e-03
  M7,67.5000,70.5600,M7,67.5000,71.1930,5.631e-03

The old grid's nearest M7 strap of each net stood 1 to 10 um from that line, so the current ran
through up to 1.5 um of the partition's 0.288 um M6 pin (1.3 ohm/um), then a six-cut V6 array
(1.4 ohm) and the 0.544 um M7 strap to an M8 strap up to 5 um away. From the segment currents and the kit's resistances, each of these took 5 to 8 mV.
The M8 and M9 meshes, 1.6 um straps every 10 um a net, took most of the rest between the bumps
and the partition centres.

Trials
------

Each grid was judged on the top's floorplan before any layout, with the partitions and the queue
SRAMs as the only loads (``make grid-trial-sgu_top``; 40.14 mW a partition, 5.6 mW a queue SRAM).
On the grid of t03 this gives the sign-off figure within 0.02%, so the spine's standard cells
add little. The rows between the first and the last were run on scratch copies of the grid
script with the same analysis.

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
   * - t03: core M7 straps 0.544 um every 10.8 um a net, six-cut V6, mesh 1.6 um every 10 um
     - 3.81%
     - 4.01%
   * - M7 straps 1.6 um wide every 5.4 um a net (a width that the M7 width table does not allow)
     - 2.19%
     - 2.89%
   * - Mesh at twice the density (1.2 um every 5 um a net), M7 as in t03
     - 3.13%
     - 3.34%
   * - Both of the above
     - 1.29%
     - 1.80%
   * - M7 0.544 um, a strap every 1.35 um (one net every 2.7 um), mesh 1.5 um every 5 um
     - 1.55%
     - 1.24%
   * - M7 0.544 um in close pairs (0.072 um apart) every 2.7 um, one pair straddling the
       partition's centre line, same mesh
     - 1.23%
     - 1.24%
   * - Same, pairs every 1.8 um
     - 1.26%
     - 1.25%
   * - Close pairs every 2.7 um with V6 arrays of 7 x 3 cuts (46 nm and 48 nm apart)
     - 0.94%
     - 0.98%
   * - Committed grid: the last row with a 1.4 um mesh (1.1 um spacing)
     - 1.00%
     - 1.01%

The largest single gain came from putting a strap of each net within 0.31 um of the partition's
centre line, then from the full via arrays. Denser M7 beyond one pair every 2.7 um gained
nothing. The M7 straps stay at 0.544 um, the widest that the M7 width table allows.

Fix
---

``flow/sgu_top/pdn.tcl`` (commit ``57b0ac6``):

* a grid of its own over every partition: M7 pairs of 0.544 um straps, ground first, 0.072 um
  apart, every 2.7 um, with the offset taken from the partition's width so that one pair
  straddles its vertical centre line;
* V6 arrays onto the partition's M6 pins at a cut pitch of 0.078 by 0.08 um (7 x 3 cuts in
  place of 2 x 3), and V7 arrays from these straps to M8;
* the M8 and M9 meshes at twice the density, 1.4 um straps with both nets alternating every
  2.5 um, so that four straps of each net lie under every 20 um pad (720 feed points in place
  of 360). The 1.1 um spacing clears the kit's 1.0 um for long wires over 1 um wide.

No clock buffer was moved. The core grid in the band is unchanged.

The same commit range also carries the RTL change that run t04 asked for: the return entry
count takes the retirement one cycle late (commit ``fb9559c``), so ``ret_ready`` reaches only the
return port's load enable and the entry bookkeeping in its own cycle. The bench's figures are
unchanged (gather 1.0 cycles a vector, latency 8), coverage stays at 100% and mutants pass.

Results
-------

``signoff run signoff/sgu_top.toml -j 8 --record`` on the t05 layout (28 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - t03
     - t04b
     - t05
   * - Static drop VDD (limit 2.0%)
     - 3.82%, at ``u_partition1``
     - not run
     - 1.10%, at a clock buffer at the band's centre
   * - Static drop VSS (limit 2.0%)
     - 4.03%, at ``u_partition0``
     - not run
     - 1.15%, at a port buffer on the west edge
   * - Setup at SS
     - +10.6 ps
     - +8.4 ps
     - +35.4 ps
   * - Hold at FF
     - +2.8 ps
     - +2.9 ps
     - +3.8 ps (``req_data[170]`` to its port register)
   * - Setup in shift mode at SS (10 ns)
     - +4.6 ns
     - not run
     - +4.56 ns
   * - Power at the power-virus workload (TT)
     - 222.8 mW
     - not run
     - 223.0 mW
   * - Global route overflow (gcell edges)
     - 73
     - incremental
     - 500 (M4 215, M6 187, M2 83)
   * - Detailed route, DRC deck, LVS
     - clean
     - not run
     - 0 violations, pass, pass

The worst setup path is now a scan input port into ``u_partition0``. ``ret_ready`` no longer
limits setup. The ECO stage added or resized 43 cells for hold (10 endpoints, worst -10.7 ps before it).

Lines from the report::

  PASS  ir           2 of 2 items passed, 585 s
  PASS  slack        36 of 36 items passed, 353 s
  PASS  drc          3 of 3 items passed, 1659 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail sgu_partition: build/signoff/sgu_partition/report.json says PASS, but changed since: rtl/sgu_issue.sv

What failed and what is open
----------------------------

* ``levels`` failed because the partition's own run (p02) predates the RTL change. The
  partition is tested by the top's bench, whose RTL now differs, although the partition's own
  RTL and layout do not. The partition's whole run is repeated on the same layout, and the
  top's whole run after it.
* Global routing ended with 500 gcell edges over capacity, against 73 in t03, in the band's
  centre below the queue SRAM row (x 90 to 190 um, y 110 to 140 um). The grid change leaves
  M2 to M6 there as they were, so we take the rise for a new placement of the changed
  netlist. The detailed router cleared every edge with no violation. It is listed as a
  weakness.
* A lower placement density was tried against that overflow, to global route on four threads:
  500 edges at the set 0.45, 90 at 0.40 and 124 at 0.36, the tightest spot at (191.5, 124.3) um
  in each. Built to GDS on eight threads, 0.40 also routed with no violation, but the ECO read
  setup at +17.9 ps in place of +42.2 ps, so the density stays at 0.45.
* The DRC deck ran on 180 of the die's 899 windows, as the sign-off command draws them.
* The IR maps (``runs/sgu_top.ir_VDD.png``, ``runs/sgu_top.ir_VSS.png``, red at 2%) show the
  partitions' entry points at about 1% and the band below 1% but for the west-edge port
  buffers.
