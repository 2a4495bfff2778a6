Both levels from a clean checkout
=================================

``make signoff`` ran on a fresh clone of commit ``33e069e`` with an empty build folder, on the
build machine (15 cores), in 41 minutes. It builds the partition to GDS and its views, runs the
partition's sign-off, builds the top to GDS with the hold ECO, runs the top's sign-off and every
own check::

  SIGNOFF PASS sgu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sgu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check-faults: every check failed on its bad input
  make signoff: every step passed

The partition's final DEF and LEF and the top's final DEF are the same, byte for byte apart from
their headers, as those of runs p02 and t06 in the working build, since each level keeps the
thread count that its recorded layout was built at (partition 6, top 8). The top's ``record``
check compared its figures with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - Own check
     - Partition
     - Top
   * - Scan shift, every chain
     - 10 chains, longest 451 flops, 0 mismatches
     - 61 chains, longest 681 flops, 0 mismatches
   * - Four-state reset
     - no unknown control output in 1,500 cycles
     - no unknown control output in 1,500 core cycles
   * - Flat timing, setup at SS (func)
     - +16.8 ps
     - +46.2 ps
   * - Flat timing, hold at SS and FF (both modes)
     - +16.4 ps and +5.9 ps
     - +19.0 ps and +8.3 ps
   * - Port register skew at SS (limit 47.2 ps)
     - 18.3 ps
     - 22.8 ps
   * - Cells, macros, SLVT
     - 19,719 placed, 8 SRAMs
     - 64,536 placed, 6 SRAMs; 143,412 in all, 38 SRAMs, SLVT 3.2%
   * - Floorplan and scan holders
     - pass
     - pass
   * - Depth runs
     - pass at 4 and 12, fail at 2 as they must
     -

The first such run, on commit ``4e7f98f`` (t05's layout), passed both sign-off runs and failed
only flat timing at FF (run t06 has the cause and fix).
