Release 1.0
===========

Release 1.0 is commit ``4856a42``. Its layout inputs are those of commit ``8f4f120``; the one
later commit adds the sign-off record (``runs/signoff.csv``) that the release bars compare with.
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
   * - Rebuild and own checks (commit ``8f4f120``)
     - ``make signoff SIGNOFF_FLAGS="--release --record"``
     - layouts of both levels rebuilt; every own check passed; the two sign-off steps stopped at
       once, since the command takes ``--release`` and ``--record`` only in runs of their own;
       the IR hot-spot step failed for want of those runs' pin voltages
     - 11 min
   * - Record, partition (run p03)
     - ``signoff run signoff/sgu_partition.toml -j 8 --record``
     - SIGNOFF PASS
     - 8 min
   * - Record, top (run t07)
     - ``signoff run signoff/sgu_top.toml -j 8 --record``
     - SIGNOFF PASS
     - 40 min
   * - Release bars, partition (commit ``4856a42``)
     - ``signoff run signoff/sgu_partition.toml -j 8 --release``
     - SIGNOFF PASS, record check 20 of 20
     - 8 min
   * - Release bars, top (commit ``4856a42``)
     - ``signoff run signoff/sgu_top.toml -j 8 --release``
     - SIGNOFF PASS, record check 21 of 21
     - 36 min
   * - IR hot spots on the release runs' pin voltages
     - ``make ir-hot-spots SGU_PARTITION_VIEWS=layout``
     - none at either level (worst pins 0.182% and 1.036%); the raised cluster fails as it must
     - under 1 min
   * - DRC, other seeds
     - ``signoff run signoff/LEVEL.toml --only drc --seed N --out ...``, seeds 2 and 3 at the
       top, seed 2 at the partition
     - DRC passes in each draw, 0 violations
     - 42 and 43 min at the top, side by side with the release runs; 13 min at the partition

The rebuilt layouts equal those of the working build byte for byte (the final DEF of each level
has the same digest). The clone had no specification lock beside it, so its ``lock`` check
reads N/A; ``signoff run ... --only lock`` passes at both levels in the project's own checkout.
The own checks of ``make signoff`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - partition 10 chains (longest 451 flops), top 61 chains (longest 681), all pass
   * - Four-state reset
     - partition and top pass (1,500 cycles after reset, no unknown control output)
   * - Flat timing
     - top setup +48.08 ps at SS, hold +5.99 ps at SS and +8.32 ps at FF; partition setup
       +38.94 ps, hold +8.32 ps at FF; shift mode passes at both
   * - Port-register skew
     - partition 3.9 ps, top 31.7 ps at SS, limit 47.2 ps
   * - Own checks on bad inputs
     - each fails as it must (cut chain, lost reset, short clock, missing parasitics, late port
       register, the partition counted as the top, a LEF with a flipped pin direction, and the
       raised IR cluster in the hot-spot step below)
   * - Cells, macros, SLVT
     - 145,670 placed cells, 38 SRAMs, SLVT 5.6%
   * - Floorplan and scan targets
     - both levels pass
   * - Hand-off views
     - built for both levels, read back together, SDC read back at both corners with equal slack
   * - Depth runs
     - pass at 4 and 12, fail at 2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Partition (p03)
     - Top (t07)
   * - Setup at SS, 943 ps
     - at least 0
     - +39.4 ps
     - +65.3 ps
   * - Hold at FF
     - at least 0
     - +7.9 ps
     - +9.0 ps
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
     - 224.8 mW (whole unit)
   * - Utilization
     - 56%
     - 56.2%
     -
   * - Die
     - the limits' goal
     - 11,508 um2
     - 86,507 um2
   * - Logic cells of every level
     - about 113,000
     -
     - 113,198
   * - Global route overflow
     - none (closure goal, not met)
     - 19 edges
     - 154 edges

DRC windows
-----------

Each draw of the deck covers 180 of the top's 899 windows and 36 of the partition's 126. Every
marker lies in a rule that stock blocks break too, which the command does not judge, and no
violation was found in any draw. The command does not print the windows' positions, so we placed
each marker on the grid of 29 x 31 (top) and 14 x 9 (partition) windows and counted the squares
that hold 20 markers or more: 189, 183 and 187 at the top for the default draw and seeds 2 and
3 (317 different squares in all, about a third of the die), and 36 and 37 in the partition (52
in all).

.. list-table::
   :header-rows: 1

   * - Draw
     - Markers
     - Rules
     - Largest rules
   * - top, default
     - 215,398
     - 15
     - V7.M8.AUX.2 99,639; V5.M6.AUX.2 41,104; V4.M5.AUX.2 24,895
   * - top, seed 2
     - 212,022
     - 14
     - V7.M8.AUX.2 100,490; V5.M6.AUX.2 38,319; V4.M5.AUX.2 24,882
   * - top, seed 3
     - 216,109
     - 15
     - V7.M8.AUX.2 100,818; V5.M6.AUX.2 40,523; V4.M5.AUX.2 25,289
   * - partition, default
     - 25,087
     - 10
     - V4.M5.AUX.2 8,185; V5.M6.AUX.2 6,977; V2.M3.AUX.2 3,832
   * - partition, seed 2
     - 26,344
     - 10
     - V4.M5.AUX.2 8,610; V5.M6.AUX.2 6,815; V2.M3.AUX.2 4,249

The other rules seen are M4.S.5, LIG.S.4-5, M1.S.2, V6.M7.AUX.2, M5.S.5, GATE.S.1,
LIG.LISD.S.7, V0.S.1, M4.S.3, M4.S.4 and V1.S.4 (top), and M1.S.2, LIG.S.4-5, M4.S.5, M5.S.5,
V0.S.1, M4.S.3 and M4.S.4 (partition).

Not run or not met
------------------

- The global route of both levels still overflows (``runs/t07-top-global-route.rst``).
- The top's hold at FF is 2.9 ps below that of run t06 (``runs/ir-hot-spots.rst``).
- Two mutants survive at the release bars (partition 1, top 9), each with its reason in the
  review table.
- ``make signoff`` did not pass as one command, for the reason in the first row; its steps
  were run as listed.
