Partition signed off
====================

After the testbench was finished and the RTL checks were made to start at the first reset, we ran
the whole sign-off of ``sgu_partition`` again on the layout of run p01 (run 2, depth 4) with
``signoff run signoff/sgu_partition.toml -j 6 --record``. Every check passed, and the figures were
recorded in ``runs/signoff.csv``::

  PASS  gatesim      24 of 24 items passed, 533 s
  PASS  power        3 of 3 items passed, 451 s
  PASS  ir           2 of 2 items passed, 509 s
  PASS  mutants      2 of 2 items passed, 614 s
  SIGNOFF PASS sgu_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In run p01 the same layout had failed gate simulation, power and IR because the testbench did not
build in the sign-off simulator. Once it built, gate simulation from random start states failed on
the top's RTL checks (``sgu_issue.sv:395``), which fired in the first cycles before the reset had
reached the registers. The checks now start at the first reset. A flag set by reset, with a start
value, arms them, and synthesis leaves the flag out because it drives no logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - p01 run 2
     - p02
   * - gatesim, power, ir
     - not built
     - pass
   * - Power at the power-virus workload (TT)
     - not measured
     - 40.1 mW, of which SRAMs 32.0 mW
   * - Static IR drop at 1.0 times that power
     - flow's own estimate 0.51%
     - 0.28% (1.9 mV), against the partition's 0.4% share
   * - Setup, hold (SS, FF)
     - +16.9, +4.7 ps
     - +16.9, +4.7 ps
   * - Coverage of lines and branches, mutants caught
     - 88% of branches, not built
     - 100% and 100%, 27 of 30 and 17 of 20

The drop rests on the SRAM power that the specification fixes (1.0 mW a bank) and on the typical-only
SRAM view, so it is an estimate. Not run in this record: the project's own flat timing with the
top, which is in the top's records.
