Release 1.3
===========

Release 1.3 is Release 1.2 with ECO 1, the saturating event counters
(``runs/x01-eco1-saturating-counters.rst``). Its sources are those of commit ``269aabb``, and
commit ``a865137`` adds the sign-off record of the ECO (``runs/signoff.csv``) that the release
bars compare with. The
partition and the frozen top are Release 1.2's, rebuilt unchanged. Everything ran in a clean
clone with an empty build folder and the specification lock beside it, on 15 cores.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Verdict
     - Time
   * - Rebuild, record and own checks of the frozen design (clone of ``5aa6cdb``, updated to
       ``269aabb`` before its ECO steps, which changes only ECO files, records and documents)
     - ``make signoff SIGNOFF_FLAGS=--record``, stopped when it reached the ECO steps
     - both levels rebuilt: the partition's and the released top's final DEF and database have
       the digests of Release 1.2's clean build, and their GDS the same geometry; SIGNOFF PASS
       at both levels (lock passing); IR hot spots none; views built and read back; scan shift,
       four-state, flat timing, port skew, check faults, cells, floorplan and depth runs pass
     - 70 min
   * - Release bars, partition
     - ``signoff run signoff/sgu_partition.toml -j 4 --release``
     - SIGNOFF PASS, lock passing
     - 17 min, beside the top's sign-off
   * - ECO 1 layout and sign-off, run x02
     - ``make eco1-sgu_top SGU_PARTITION_VIEWS=layout``, then
       ``signoff run signoff/sgu_top_eco1.toml -j 8 --record``
     - SIGNOFF PASS (30 checks passing, ``frozen`` and ``goals`` among them); final DEF with the digest of the project build's
     - 8 min and 43 min, beside the frozen top's own checks
   * - ECO 1 own checks and views
     - the steps of ``make eco1-checks`` and ``make eco1-views``
     - scan shift, four-state, flat timing, port skew, IR hot spots (none), cells and SLVT, floorplan, the saturation bench (passes on RTL and netlist, fails on the frozen RTL), the layout script's bad input, and the views read back: all pass
     -
   * - Release bars, ECO 1 (the record of x02, as committed)
     - ``signoff run signoff/sgu_top_eco1.toml -j 8 --release``
     - SIGNOFF PASS, lock passing
     - 37 min

The ECO's layout and sign-off were started by hand beside the frozen top's sign-off, and
``make signoff`` was stopped when it reached the same steps, to save the 40 minutes that the
steps in sequence would have taken. The commands are those of ``make signoff``.

Open at release
---------------

- A first attempt to record the ECO in the project's own build beside the clean run was killed
  when the machine ran out of memory, and was not repeated.
- As in Release 1.2: the top's setup below t06's, the IR window under the west SRAM close to
  the hot-spot thresholds, and two surviving mutants with written reasons.
