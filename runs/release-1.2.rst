Release 1.2
===========

Release 1.2 is commit ``27806d0``. Its layout inputs are those of commit ``80debef``,
which added the supply straps at the SRAM edges after Release 1.1's layouts had been replaced by
those of runs p05 and t10 (``runs/t10-global-route-without-overflow.rst``,
``runs/t11-sram-edge-straps.rst``); the one later commit adds the sign-off record
(``runs/signoff.csv``) that the release bars compare with, with the records and documents of
run t11. Everything
ran in a clean clone with an empty build folder, on 15 cores, one whole sign-off at a time.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Rebuild, record and own checks (commit ``80debef``)
     - ``make signoff SIGNOFF_FLAGS=--record``
     - layouts of both levels rebuilt; SIGNOFF PASS at both levels (runs p05 and t11); IR hot
       spots none at either level; hand-off views built and read back; every own check passed
     - 57 min
   * - Release bars, partition (commit ``27806d0``)
     - ``signoff run signoff/sgu_partition.toml -j 8 --release``
     - SIGNOFF PASS
     - 7 min
   * - Release bars, top (commit ``27806d0``)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS
     - 32 min
   * - DRC, another seed at the top
     - ``signoff run signoff/sgu_top.toml -j 8 --only drc --seed 5 --out build/signoff/drc-seed5-top``
     - DRC passes, 180 of 899 windows, 0 violations judged; the markers lie only in the 14 rules
       that stock blocks break too
     - 20 min, after the top's release run

The clone had no specification lock beside it, so its ``lock`` check reads N/A; ``signoff run
... --only lock`` passes at both levels in the project's own checkout. The partition's final
database has the digest of the clean build of ``342ba0b`` (run p05), and the top's global route
that of t10.

The own checks of ``make signoff`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - partition 10 chains (longest 451 flops), top 61 chains (longest 681), all pass
   * - Four-state reset
     - partition and top pass
   * - Flat timing
     - top setup +27.03 ps at SS, hold +17.17 ps at SS and +7.88 ps at FF; partition setup
       +34.28 ps, hold +5.85 ps at FF; shift mode passes at both
   * - Port-register skew
     - partition 20.4 ps, top 20.0 ps at SS, limit 47.2 ps
   * - IR hot spots
     - none at either level
   * - Own checks on bad inputs
     - each fails as it must
   * - Cells, macros, SLVT
     - 146,313 placed cells, 38 SRAMs, SLVT 3.7%
   * - Floorplan and scan targets
     - both levels pass
   * - Hand-off views
     - built for both levels, read back together; top ``func`` read back at +19.91 ps setup
       at SS and +15.76 ps hold at FF
   * - Depth runs
     - pass at 4 and 12, fail at 2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition (p05)
     - Top (t11)
   * - Setup at SS, 943 ps
     - at least 0
     - +34.8 ps
     - +21.6 ps
   * - Hold at FF
     - at least 0
     - +6.1 ps
     - +13.6 ps
   * - Shift mode setup, 10 ns
     - at least 0
     - +2.75 ns
     - +4.58 ns
   * - Static IR drop at 1.0 times power virus
     - 0.4% and 2.0%
     - 0.19%
     - 1.04% (VSS), 1.01% (VDD)
   * - At 1.25 times, levels added
     - at most 3%
     - 1.25 x (1.037 + 0.189) = 1.5%
     -
   * - IR hot spots
     - none
     - none
     - none
   * - Global route overflow
     - none
     - 0 gcell edges
     - 0 gcell edges
   * - Power at the power virus, TT
     - estimate
     - 40.3 mW
     - 220.6 mW (whole unit)
   * - Utilization
     - 56%
     - 56.1%
     -

Open at release
---------------

- The top's setup (+21.6 ps) is below t06's +37.2 ps and t09's +65.4 ps; the worst path is the
  input ``req_valid`` into the request port's level counter, whose register's clock arrives 44
  ps before the mean arrival that the port budget counts from (``runs/t10-global-route-without-overflow.rst``).
- The window nearest to an IR hot spot at the top, under the west SRAM, is close to both of the
  definition's thresholds (``runs/t11-sram-edge-straps.rst``).
- Two surviving mutants with written reasons (README).
