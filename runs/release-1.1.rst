Release 1.1
===========

Release 1.1 is commit ``2edde89``. Its layout inputs are those of commit ``f9d0262``, which
changed the top's hold ECO after Release 1.0 (``runs/t09-top-hold-margins.rst``); the one later
commit adds the sign-off record (``runs/signoff.csv``) that the release bars compare with.
Everything ran in a clean clone with an empty build folder, on 15 cores, one whole sign-off at a
time.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Rebuild, record and own checks (commit ``f9d0262``)
     - ``make signoff SIGNOFF_FLAGS=--record``
     - layouts of both levels rebuilt; SIGNOFF PASS at both levels (runs p04 and t09); IR hot
       spots none at either level; hand-off views built and read back; every own check passed
     - 51 min
   * - Release bars, partition (commit ``2edde89``)
     - ``signoff run signoff/sgu_partition.toml -j 8 --release``
     - SIGNOFF PASS
     - 7 min
   * - Release bars, top (commit ``2edde89``)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS
     - 32 min
   * - DRC, another seed at the top
     - ``signoff run signoff/sgu_top.toml -j 4 --only drc --seed 4 --out build/signoff/drc-seed4-top``
     - DRC passes, 180 of 899 windows, 0 violations judged; the markers lie only in the 15 rules
       that stock blocks break too
     - 38 min, side by side with the top's release run

A first attempt at the rebuild stopped when the machine's disk filled with copies of trial
builds; it was run again from an empty build folder after they were deleted, and that run is
the one recorded here. The clone had no specification lock beside it, so its ``lock`` check
reads N/A; ``signoff run ... --only lock`` passes at both levels in the project's own checkout.
The top's final DEF of the clean build and of the working build have the same digest, and the
partition's figures equal those of p03.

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
     - top setup +48.08 ps at SS, hold +13.83 ps at SS and +8.32 ps at FF (a path inside a
       partition); partition setup +38.94 ps, hold +8.32 ps at FF; shift mode passes at both
   * - Port-register skew
     - partition 3.9 ps, top 31.7 ps at SS, limit 47.2 ps
   * - Own checks on bad inputs
     - each fails as it must
   * - Cells, macros, SLVT
     - 148,536 placed cells, 38 SRAMs, SLVT 5.5%
   * - Floorplan and scan targets
     - both levels pass
   * - Hand-off views
     - built for both levels, read back together; top ``func`` read back at +66.84 ps setup
       at SS and +15.67 ps hold at FF
   * - Depth runs
     - pass at 4 and 12, fail at 2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition (p04)
     - Top (t09)
   * - Setup at SS, 943 ps
     - at least 0
     - +39.4 ps
     - +65.4 ps
   * - Hold at FF
     - at least 0
     - +7.9 ps
     - +13.3 ps
   * - Shift mode setup, 10 ns
     - at least 0
     - +2.76 ns
     - +4.59 ns
   * - Static IR drop at 1.0 times power virus
     - 0.4% and 2.0%
     - 0.18%
     - 1.04% (VSS), 1.01% (VDD)
   * - At 1.25 times, levels added
     - at most 3%
     - 1.25 x (1.04 + 0.18) = 1.5%
     -
   * - Power at the power virus, TT
     - estimate
     - 40.2 mW
     - 225.0 mW (whole unit)
   * - Utilization
     - 56%
     - 56.2%
     -

Open at release
---------------

- Global route overflow at both levels (top 154, partition 19 gcell edges, one track each;
  ``runs/t08-global-route-trials.rst``); detailed routing clears both with no violation.
- Two surviving mutants with written reasons (README).
