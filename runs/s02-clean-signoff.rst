s02: t15 and ECO 2 on it from a clean checkout
==============================================

This run signs off the sources with ``ret_valid`` low in every cycle of the synchronized core
reset (interface specification, Core reset alone): the top implemented again from that RTL
(t15), ECO 2 made again on it by its own scripts, and the partition of Release 1.5 (p10). Its
sources are those of commit ``7498667``; the commit that adds the sign-off record
(``runs/signoff.csv``) and the run records follows it. Everything ran in a clean clone with an
empty build folder and the specification lock beside it, on 15 cores. Of the release bars
(``--release``), the base top's and the partition's passed on the record commit ``d9edc1d``; ECO 2's have
not run, so these sources are not yet a release. Record:
``runs/t15-return-valid-reset.rst`` (the mend, t15 and ECO 2 on t15).

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Build, record and own checks (clone of ``7498667``)
     - ``make signoff SIGNOFF_FLAGS=--record``, whole and uninterrupted
     - ``make signoff: every step passed``; SIGNOFF PASS for the partition (28 checks passed),
       the base top (29) and ECO 2 (30), lock passing
     - 188 min
   * - Release bars, base top (the record as committed in ``d9edc1d``)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS (30 checks passed, ``lock``, ``record``, ``levels`` and ``goals`` among them)
     - 57 min
   * - Release bars, partition
     - ``signoff run signoff/sgu_partition.toml -j 8 --release``
     - SIGNOFF PASS (29 checks passed, ``lock`` and ``record`` among them)
     - 11 min
   * - Release bars, ECO 2
     - ``signoff run signoff/sgu_top_eco2.toml -j 8 --release``
     - not run (open)
     -
``make signoff`` ran, in this order: the partition's layout and sign-off, the top's layout and
sign-off, the IR hot spots (none at either level), the hand-off views and their read-back, scan
shift (10 and 61 chains), the four-state reset check, flat timing, port-register skew, the own
checks' bad inputs, cells, macros and SLVT share, both floorplan checks, the depth runs (4 and
12 pass, 2 fails as it must), the hold-fix count (3,086 read, 3,068 without the setup swaps;
bound 3,410), the global route of the final top, counter saturation, the spare check, then ECO
2's layout (on the base top as built), its sign-off, its own checks (flag bench on its netlist
and RTL, five faulty copies failing, scan shift, four-state reset, global route) and its
hand-off views with their read-back. The partition is p10 bit for bit; the base top (t15) and
ECO 2 are bit for bit those of the working build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (p10)
     - Base top (t15)
     - ECO 2 on t15
   * - setup at SS, func / shift
     - +30.3 ps / +2.75 ns
     - +45.9 ps / +4.58 ns
     - +43.6 ps / +4.57 ns
   * - hold at FF / TT / SS
     - +1.3 / +1.4 / +4.2 ps
     - +4.2 / +10.4 / +11.2 ps
     - +4.2 / +10.4 / +11.2 ps
   * - flat timing, setup SS / hold FF / hold SS (own script)
     - +32.3 / +1.4 / +4.1 ps
     - +23.2 / +1.9 / +3.0 ps
     - not run
   * - power at the power virus, TT
     - 40.4 mW
     - 221.1 mW (whole unit)
     - 221.1 mW (+0.0015 mW)
   * - static IR drop, VDD / VSS; hot spots
     - 0.179% / 0.166%; none
     - 1.016% / 1.040%; none
     - 1.016% / 1.040%
   * - global route, overflowed gcell edges
     - 0
     - 4 (final netlist routed again: 2)
     - patched netlist routed again: 2
   * - port-register skew at SS (own script / sign-off)
     - 13.2 / 15.3 ps
     - 25.9 / 23.7 ps
     - sign-off 23.8 ps
   * - spares
     - 30 islands, 330 cells, 1.62%
     - 103 islands, 1,133 cells, 1.86%
     - 19 spares and 2 revision partners used
   * - metal only (``frozen``)
     -
     -
     - cells added, removed, resized, moved 0 each; M8, M9, V7, V8 held; 41 nets rerouted
   * - cells without fill and taps; SLVT share of all levels
     - 20,628
     - 63,494; 3.2%
     - 63,494
   * - coverage, lines / branches
     - 100% / 100%
     - 99.7% / 99.5%
     - 99.7% / 99.5%
   * - counter saturation and overflow flag benches
     -
     - saturation passes on the RTL and the final netlist, fails on counters that wrap
     - flag bench passes on the RTL and the final netlist, fails on five faulty copies

Open at release
---------------

- Flat timing at the top reads setup +23.2 ps at SS on ``scan_out[17]`` in ``func``, under
  Release 1.4's bar of +26.3 ps; slack stays above 0.
- The top's global route ends with 4 overflowed gcell edges (final netlist routed again: 2),
  against the target of 0.
- ECO 2 changes M1 to M7 and V1 to V6, since the base nets that gain a load are routed anew;
  only M8, M9 and their vias are held.
- Two surviving mutants with written reasons, as in Release 1.2.
- The top's hold-fix count swings by some 2,000 cells between near-identical runs, and takes the
  setup swaps for resized hold-fix cells.
