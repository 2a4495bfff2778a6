Release 1.4
===========

Release 1.4 is a respin of the top with ECO 1 in its RTL and its hold-fix cells cut at their
causes (``runs/h01-top-respin.rst``). Its sources are those of commit ``bfb50e9``; commit
``1e55abc`` adds the sign-off record (``runs/signoff.csv``) that the release bars compare
with, and the records and documents. The partition is Release 1.2's, rebuilt bit for bit.
Everything ran in a clean clone with an empty build folder and the specification lock beside
it, on 15 cores.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Build, record and own checks (clone of ``bfb50e9``)
     - ``make signoff SIGNOFF_FLAGS=--record``, whole and uninterrupted
     - ``make signoff: every step passed``; SIGNOFF PASS at both levels, lock passing
     - 52 min
   * - Release bars, partition (the record as committed)
     - ``signoff run signoff/sgu_partition.toml -j 4 --release``
     - SIGNOFF PASS (29 checks passed, ``lock`` and ``record`` among them)
     - 15 min, beside the top's layout and sign-off
   * - Release bars, top (the record as committed)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS (30 checks passed, ``lock``, ``record``, ``levels`` and ``goals`` among them)
     - 35 min

``make signoff`` ran the partition's layout and sign-off, the top's layout and sign-off, the IR
hot spots, the hand-off views and their read-back, scan shift, the four-state reset check, flat
timing, port-register skew, the own checks' bad inputs, cells, macros and SLVT share, both
floorplan checks, the depth runs, the hold-fix count, the global route of the final top and the
counter saturation bench, in that order. An earlier whole run on commit ``eee6d8f``, which lacks
only the global route check, gave the same databases and figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (p05)
     - Top (t12)
   * - setup at SS, func / shift
     - +34.8 ps / +2.75 ns
     - +67.3 ps / +4.60 ns
   * - hold at FF / TT / SS
     - +6.1 ps at FF
     - +2.7 / +7.8 / +6.5 ps
   * - flat timing, setup SS / hold FF (own script)
     - +34.3 / +5.9 ps
     - +39.4 / +6.1 ps
   * - power at the power virus, TT
     - 40.3 mW
     - 220.1 mW (whole unit)
   * - static IR drop, VDD / VSS; hot spots
     - 0.19% / 0.17%; none
     - 1.013% / 1.037%; none
   * - global route (router's final report)
     - 0
     - 9 (final netlist routed again: 8)
   * - port-register skew at SS (own script)
     - 20.4 ps
     - 29.4 ps
   * - hold-fix cells at the top
     -
     - 3,042 (bound 3,410)
   * - cells without fill and taps; SLVT share of all levels
     - 20,111
     - 61,976; 4.7%
   * - counter saturation bench
     -
     - passes on the RTL and on the final netlist, fails on counters that wrap

Open at release
---------------

- The top's global route ends with 9 overflowed gcell edges, against the target of 0
  (``runs/h01-top-respin.rst``, three attempts).
- Two surviving mutants with written reasons, as in Release 1.2.
- The nearest window to an IR hot spot was not measured again on the new top; the hot-spot
  check passes with none.
