Release 1.5
===========

Release 1.5 gives both levels spare cells and a metal-programmable revision, and carries ECO 2,
a fix in metal alone on the base top (STATUS bit 1 as a sticky overflow flag, revision 0x02).
Its sources are those of commit ``4ea3e60``; the commit that adds the sign-off record
(``runs/signoff.csv``) and the run records is the release commit, and the release bars ran on
it. Everything ran in a clean clone with an empty build folder and the specification lock
beside it, on 15 cores. Records: ``runs/h02-spare-cells.rst`` (spares and revision ties, p10
and t14), ``runs/x02-eco2-overflow-flag.rst`` (ECO 2).

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Build, record and own checks (clone of ``4ea3e60``)
     - ``make signoff SIGNOFF_FLAGS=--record``, whole and uninterrupted
     - ``make signoff: every step passed``; SIGNOFF PASS for the partition (28 checks passed),
       the base top (29) and ECO 2 (30), lock passing
     - 98 min
   * - Release bars, base top (the record as committed in ``849ddd0``)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS (30 checks passed, ``lock``, ``record``, ``levels`` and ``goals`` among them)
     - 36 min
   * - Release bars, ECO 2
     - ``signoff run signoff/sgu_top_eco2.toml -j 8 --release``
     - SIGNOFF PASS (31 checks passed, ``frozen``, ``record`` and ``goals`` among them)
     - 36 min
   * - Release bars, partition
     - ``signoff run signoff/sgu_partition.toml -j 8 --release``
     - SIGNOFF PASS (29 checks passed, ``lock`` and ``record`` among them)
     - 9 min

The release bars ran one after another in the clone of the build run, checked out at the
release commit ``849ddd0``, whose changes to ``4ea3e60`` are records and documents only.

``make signoff`` ran, in this order: the partition's layout and sign-off, the top's layout and
sign-off, the IR hot spots (none at either level), the hand-off views and their read-back, scan
shift (10 and 61 chains), the four-state reset check, flat timing, port-register skew, the own
checks' bad inputs, cells, macros and SLVT share, both floorplan checks, the depth runs (4 and
12 pass, 2 fails as it must), the hold-fix count (2,526 cells, bound 3,410), the global route of
the final top, counter saturation, the spare check, then ECO 2's layout (on the base top as
built, which it did not build again), its sign-off, its own checks (flag bench on its netlist
and RTL, five faulty copies failing, scan shift, four-state reset, global route) and its
hand-off views with their read-back. The partition is p10 bit for bit; the base top (t14) and
ECO 2 are bit for bit those of the working build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (p10)
     - Base top (t14)
     - ECO 2 (x02)
   * - setup at SS, func / shift
     - +30.3 ps / +2.75 ns
     - +44.4 ps / +4.58 ns
     - +44.4 ps / +4.58 ns
   * - hold at FF / TT / SS
     - +1.3 / +1.4 / +4.2 ps
     - +2.2 / +9.8 / +12.3 ps
     - +2.2 / +9.8 / +12.3 ps
   * - flat timing, setup SS / hold FF / hold SS (own script)
     - +32.3 / +1.4 / +4.1 ps
     - +28.4 / +4.2 / +13.2 ps
     - not run
   * - power at the power virus, TT
     - 40.4 mW
     - 220.6 mW (whole unit)
     - 220.6 mW (+0.002 mW)
   * - static IR drop, VDD / VSS; hot spots
     - 0.179% / 0.166%; none
     - 1.016% / 1.040%; none
     - 1.040% (worst net)
   * - global route, overflowed gcell edges
     - 0
     - 3 (final netlist routed again: 4)
     - patched netlist routed again: 1
   * - port-register skew at SS (own script / sign-off)
     - 13.2 / 15.3 ps
     - 23.0 / 16.3 ps
     - sign-off 16.3 ps
   * - spares
     - 30 islands, 330 cells, 1.62%
     - 106 islands, 1,166 cells, 1.92%
     - 18 spares and 2 revision partners used
   * - metal only (``frozen``)
     -
     -
     - cells added, removed, resized, moved 0 each; M8, M9, V7, V8 held
   * - cells without fill and taps; SLVT share of all levels
     - 20,628
     - 62,951; 3.2%
     - 62,951
   * - counter saturation and overflow flag benches
     -
     - saturation passes on the RTL and the final netlist, fails on counters that wrap
     - flag bench passes on the RTL and the final netlist, fails on five faulty copies

Open at release
---------------

- The top's global route ends with 3 overflowed gcell edges (final netlist routed again: 4),
  against the target of 0; the one further attempt in ``runs/h02-spare-cells.rst`` gave 12.
- ECO 2 changes M1 to M7 and V1 to V6, since the base nets that gain a load are routed anew;
  only M8, M9 and their vias are held.
- Two surviving mutants with written reasons, as in Release 1.2.
- The top's hold-fix count swings by some 2,000 cells between near-identical runs.
