First whole sign-off of the partition
======================================

We took ``sgu_partition`` from the routed flow through ``make abstract-sgu_partition`` and a
whole ``signoff run signoff/sgu_partition.toml -j 6``. Two runs are recorded here. Run 1 was on
the RTL with ``BANK_QUEUE_DEPTH`` 8 and the first outline (149.58 x 91.80 um). Run 2 was on
depth 4 with the outline resized for it (137.05 x 83.97 um), after the flow fixes below. The
layout and timing checks passed in both runs. What fails is the testbench and what depends on it.

What was run
------------

* ``make synth-``, ``place-``, ``equivalence-``, ``dplace-``, ``cts-``, ``grt-``, ``route-``,
  ``finish-`` and ``abstract-sgu_partition`` with six threads.
* ``signoff run signoff/sgu_partition.toml -j 6`` once on each layout, and
  ``--only bench,power,ir`` in between, with its own output folder.
* Not run: the project's own scan-shift and four-state simulations, and flat timing with the top.

Testbench not built
-------------------

Run 1 stopped every simulation check at the first step::

  ERROR bench  error run: the bench does not build: %Error-MODMISSING: rtl/sgu_queue_ram.sv:11:3:
               Cannot find file containing module: 'fakeram7_64x256'

The partition is tested inside the top's testbench, which also holds the queue SRAMs, so the
configuration now lists ``fakeram7_64x256`` with its model. The testbench then reaches the C++
compiler, where it fails on the testbench's own code (``random_range``, a fork and a string
literal). Bench, coverage, mutants, gatesim, power and ir stay open in ``signoff/pending``. Since
ir has no activity, the drop is not known. The flow's vectorless estimate at SS, which charges
each SRAM its Liberty's 3 mW, is 0.51% against the partition's 0.4%, so the grid may need work once
the power-virus activity exists.

SRAM clock lead
---------------

Run 1 met hold, but with 2,062 hold buffers, 994 of them between the SRAM read data and the
registers that capture it. The SRAM Liberty is typical only, so its 218 ps clock-to-output does not
grow at SS while the register tree does. In the routed run 1 the SRAMs were clocked 77 to 85 ps
ahead of the registers' mean at FF and about 180 ps ahead at SS, which left read data short of hold
at SS. The clock step had aimed at 60 ps and logged 23 to 39 ps.

The step hung the SRAM clock buffers on the clock port's own net, the earliest tap. Those eight
loads, 40 to 110 um away, slowed the root buffer's input and delayed the whole register tree by
22 ps (depth 4) to 42 ps (depth 8) at FF after the register mean had been measured. The port net is
no longer a tap, and the lead is measured again once the buffers are in. The tree is now built from
LVT buffers, as the plan asks for clock buffers. At the clock step that took the register mean at
FF from 138 to 120 ps and the setup slack from +4 to +38 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (depth 8)
     - Run 2 (depth 4)
   * - Synthesized cells, placed cells
     - 23,144, 28,568
     - 16,498, 19,719
   * - Utilization (cells, taps and macros over the core)
     - 57.9%
     - 55.9%
   * - Setup slack SS, TT, FF (func)
     - +19.1, +97.9, +139.2 ps
     - +16.9, +104.3, +149.2 ps
   * - Hold slack SS, TT, FF
     - +21.3, +14.9, +8.1 ps
     - +14.4, +7.7, +4.7 ps
   * - Clock insertion SS, FF (register mean)
     - 311, 170 ps
     - 203, 117 ps
   * - Clock skew, port skew
     - 17.7, 8.4 ps
     - 29.9, 15.8 ps
   * - SRAM clock lead FF, SS (routed)
     - 77 to 85, about 180 ps
     - 29 to 37, 75 to 82 ps
   * - Hold buffers (on SRAM read data)
     - 2,062 (994)
     - 1,084 (0)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 3.1%
     - 2.6%
   * - Sign-off wall time, largest process
     - 8 min 51 s, 5.7 GB
     - 9 min 47 s, 4.2 GB

A clean build of run 2 with six threads took 104 s: synthesis 7 s, floorplan and global
placement 31 s, equivalence 7 s, detailed placement 9 s, clock tree 15 s, global route 7 s, detailed
route 8 s, fill and GDS 13 s, and the block views 7 s. It gave the same final DEF as the run that
was signed off.

TNS is zero at every corner in both runs, and the shift mode has over 2.7 ns of setup slack. The
worst setup path of run 2 is the input ``slot_req_opcode[1]`` into ``slot_opcode[1]``. Global
routing ends with 4 gcell edges one track over the adjusted capacity, all with free tracks, and the
detailed router ends clean. The DRC deck ran on 36 of 126 windows, and 18,519 markers in rules that
stock blocks also break were not judged.

The lead is now below the plan's 60 ps. The root buffer's output is the earliest usable tap, and
the SRAMs are 40 to 80 um from it. A few SRAM write-data inputs took hold buffers (8), against none
in run 1.

Open
----

* Everything that needs the testbench: bench, coverage (branches 88%), mutants, gatesim, power
  and ir.
* ``record``: ``runs/signoff.csv`` has no row for the partition.
* The timing views of the abstract are written from constraints without driving cells. Without
  the driver's delay at the inputs, hold inside the partition reads -8 ps at SS and -10 ps at FF, so
  the top must give the partition's inputs that much delay of its own.
