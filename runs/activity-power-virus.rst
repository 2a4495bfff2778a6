Power-virus activity, power by group and IR hot spots
=====================================================

The power-virus run of the testbench (``+test=power_virus``: every lane scatter-adds random data
without conflicts at full rate, and the request queue is read and written each cycle) was run on
the final netlist of each level, and its activity was read back onto the signed-off layouts:

* the partition of run p02 (RTL commit ``a1b9651``), ``6_final.v``, ``6_final.odb`` and
  ``6_final.spef`` of its base variant;
* the top of run t06 (layout commit ``3800c23``), the same files of the hold ECO's variant
  ``eco``.

Each level was simulated with the other level as RTL, at 943 ps (the first clock of the design
file) and seed 1. The partition's activity is that of ``dut.u_partition0``. The dump holds the
level's nets and the pins of its cells, and the timer read it with ``read_vcd``. Power was then
computed at TT with the layout's parasitics and the functional constraints. The testbench was
that of the working tree at commit ``82a535b``, whose power-virus test is unchanged from that
commit. The commands were::

  make -f Makefile -f flow/activity.mk BUILD_ROOT=... activity power-groups power-density
  make -f Makefile -f flow/activity.mk BUILD_ROOT=... SIGNOFF_RUNS=... ir-hot-spots ir-maps

The VCDs (293 MB for the partition, 882 MB for the top) and the tables stay in the build folder.

Rebuilt layouts (runs p03 and t07)
----------------------------------

The same targets were run again in the working build on the rebuilt layouts of runs p03 and
t07, which the release build reproduced bit for bit (``make activity power-groups
power-density``, 3 threads, 3 min 42 s for both levels). The bench printed the same lines and
rates as below (1.000 accepted and 1.002 issued a cycle over the stream, 0.829 over the run).
99.21% of 92,023 partition pins and 98.90% of 275,681 top pins took their activity from the
dump. Power at TT by group, in mW (Liberty, the limits' SRAM power added, total):

.. list-table::
   :header-rows: 1

   * - Level, group
     - Cells
     - Toggles a cycle
     - Liberty
     - Added
     - Total
   * - partition, bank SRAMs
     - 8
     - 0.490 (duty 0.478)
     - 24.01
     - 8.00
     - 32.01 (79.3%)
   * - partition, combine stage
     - 7,200
     - 0.178
     - 3.58
     - 0
     - 3.58
   * - partition, slot crossbars
     - 6,001
     - 0.148
     - 1.91
     - 0
     - 1.91
   * - partition, clock nets
     - 947
     - 0.365
     - 1.59
     - 0
     - 1.59
   * - partition, result buffers and return select
     - 4,054
     - 0.073
     - 0.71
     - 0
     - 0.71
   * - partition, bank queues
     - 1,744
     - 0.050
     - 0.59
     - 0
     - 0.59
   * - partition, total
     - 19,966
     -
     - 32.39
     - 8.00
     - 40.39 (sign-off p03: 40.24)
   * - top, partitions (4)
     - 4
     - 0.116
     - 0.21
     - 161.36
     - 161.57 (71.4%)
   * - top, queue SRAMs
     - 6
     - 0.250 (duty 0.335)
     - 18.93
     - 15.00
     - 33.93
   * - top, request port and queue input
     - 14,778
     - 0.249
     - 10.26
     - 0
     - 10.26
   * - top, queue control
     - 8,465
     - 0.180
     - 6.08
     - 0
     - 6.08
   * - top, clock nets
     - 1,765
     - 0.401
     - 4.44
     - 0
     - 4.44
   * - top, return buffer
     - 27,403
     - 0.037
     - 3.69
     - 0
     - 3.69
   * - top, issue registers
     - 4,813
     - 0.199
     - 3.16
     - 0
     - 3.16
   * - top, slot crossbars
     - 6,806
     - 0.270
     - 3.12
     - 0
     - 3.12
   * - top, total
     - 65,848
     -
     - 50.03
     - 176.36
     - 226.39 (sign-off t07: 224.77)

The power-density pictures (``runs/*.power_density.png``) and the IR maps were drawn again on the
layouts of runs p05 and t11 (``make power-density`` and ``make ir-maps`` in the clean checkout of
commit ``80debef`` after its ``make signoff``): partition 40.4 mW, densest 24.6 W/mm2 in 1 um
squares; top 222.0 mW, densest 11.6 W/mm2 in 2 um squares. The sections below give the first
runs, on the layouts of runs p02 and t06.

Bench
-----

Both runs print the same lines::

  power virus: 1200 scatter-add vectors in 1200 cycles; fence latency 90 before and 88 after the stream, 12 idle
  test power_virus: 2697 cycles, 2236 vectors accepted since the last reset, 519 gathers returned

.. list-table::
   :header-rows: 1

   * - Rate
     - Vectors a cycle
   * - Accepted over the 1,200-vector stream
     - 1.000
   * - Issued over the stream (backlog 2 vectors shorter at its end)
     - 1.002
   * - Accepted over the whole run (2,236 in 2,697 cycles)
     - 0.829

Power is the mean over the whole run, as in the sign-off power check, so the memory fill before
the stream and the read-back after it are included.

Power by group
--------------

Registers, SRAMs and clock cells are grouped by instance name. Every other cell takes the group
of the nearest register, SRAM or output port that it feeds, so a crossbar is the logic in front
of the registers that it loads (``scripts/power_groups.py``). Toggles are the mean transitions a
cycle at the group's cell outputs. For the SRAM groups they are taken at the ``ce_in`` and
``we_in`` pins, whose mean duty is also given. The SRAMs carry the limits' power on top of
Liberty's (1.0 mW for each 256x32 bank and 2.5 mW for each 64x256 queue SRAM), as sign-off does.

Partition (99.17% of 91,535 pins from the activity, the other 0.83% on ungated clock nets, which
take the clock's own activity):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Toggles a cycle
     - Power (mW)
     - Share
   * - Slot crossbars (slot registers and the bank queues' input selection)
     - 5,919
     - 0.144
     - 1.87
     - 4.6%
   * - Bank queues
     - 1,749
     - 0.051
     - 0.59
     - 1.5%
   * - Combine stage (read, data, pending and previous registers, adder, write-back)
     - 7,024
     - 0.177
     - 3.53
     - 8.8%
   * - Bank SRAMs (enables, duty 0.478)
     - 8
     - 0.490
     - 24.01 + 8.00
     - 79.4%
   * - Result buffers and return select
     - 4,055
     - 0.073
     - 0.71
     - 1.7%
   * - Clock nets
     - 960
     - 0.382
     - 1.58
     - 3.9%
   * - Total
     - 19,727
     -
     - 40.30
     -

Top (98.79% of 273,082 pins from the activity, 1.21% on ungated clock nets):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Toggles a cycle
     - Power (mW)
     - Share
   * - Request port and queue input
     - 13,511
     - 0.244
     - 9.61
     - 4.3%
   * - Queue SRAMs (enables, duty 0.335)
     - 6
     - 0.250
     - 18.74 + 15.00
     - 15.0%
   * - Queue control
     - 8,438
     - 0.186
     - 5.62
     - 2.5%
   * - Issue registers
     - 5,037
     - 0.196
     - 2.94
     - 1.3%
   * - Slot crossbars (lane-to-slot selection and the repeaters to the partition pins)
     - 7,193
     - 0.275
     - 3.16
     - 1.4%
   * - Return buffer
     - 26,746
     - 0.036
     - 3.52
     - 1.6%
   * - APB, CSR and resets
     - 1,599
     - 0.006
     - 0.12
     - 0.1%
   * - Clock nets
     - 1,857
     - 0.510
     - 4.80
     - 2.1%
   * - Partitions, each at the partition's 40.30 mW
     - 4
     -
     - 161.19
     - 71.7%
   * - Other
     - 155
     - 0.043
     - 0.03
     - 0.0%
   * - Total
     - 64,546
     -
     - 224.74
     -

Clock nets toggle 2.0 a cycle where ungated. Their means are lower because most gated branches
are off in this workload (the clock gates' outputs average 0.09 at the top).

The totals against the sign-off power check's figures (TT, same SRAM additions):

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (p02, t06)
     - This run
     - Difference
   * - Partition
     - 40.1 mW
     - 40.30 mW
     - +0.4%
   * - Top, partitions included
     - 223.2 mW
     - 224.74 mW
     - +0.7%

By the timer's own classes the top reads sequential 9.96 mW (sign-off 9.89), combinational
15.1 mW (14.40) and clock 4.74 mW (4.62). The differences come from the simulator and its random
draws: this run has a pclk phase of 3,339 ps and 2,697 cycles, against 1,939 ps and 2,706 cycles
in sign-off's. Glitches are not counted in either, as both simulations have no cell delays.

Power density
-------------

``scripts/power_density.py`` spreads each cell's power over its outline and draws the power per
area (``runs/sgu_partition.power_density.png``, 1 um squares, and
``runs/sgu_top.power_density.png``, 2 um squares, red at the 99th percentile of the squares that
draw power). In the partition the bank SRAMs reach 11 to 25 W/mm2, and the logic below them stays
mostly under 3 W/mm2, with single squares of large buffers above the scale and the densest rows
along the bottom edge, where the slot ports enter.
At the top each partition is drawn flat at its own power (3.5 W/mm2), the queue SRAMs stand near
4 W/mm2, and the densest logic lies in the request port's registers along the west edge and in
the band below the queue SRAM row.

IR hot spots
------------

We propose this definition for the specification:

  An IR hot spot is a window of 4 x 4 um whose mean static drop exceeds the median drop of the
  1 um squares in the 8 um ring around it by more than 5% of the level's IR limit, and which
  holds a pin whose drop exceeds half of that limit. The window is smaller than the M5 and M6
  strap pitch of 5.4 um, so it isolates one cluster of cells between two straps, and the ring
  reaches past the neighbouring straps, so that its median is the local level of the grid; on
  the current maps the median window stands 0% above its ring and 99% of the top's windows at
  most 7%, so only a cluster that also uses half of the level's share of the drop is listed.

``scripts/ir_hot_spots.py`` lists each spot with its worst pin and the cells inside, classified
by instance name and by master from the final DEF, and fails when it lists any. On the sign-off
runs' pin voltages (p02 and t06) it fails at both levels:

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Window (um)
     - Worst pin
     - Over the ring
     - Cells
   * - Top VDD
     - x 123-131, y 154-161
     - 1.104%, ``clkbuf_1_0__f_clk`` (BUFx16f) at the band's centre
     - 11.9% of the limit
     - the clock tree's first-level buffer among repair buffers of the queue input
   * - Top VSS
     - x 123-131, y 154-161
     - 1.127%, the same clock buffer
     - 10.1%
     - as above
   * - Top VSS
     - x 1-8, y 135-142
     - 1.221%, ``rebuffer8535`` (BUFx3) on the west edge
     - 7.2%
     - request port and address registers, 12 port buffers, two clock leaf buffers
   * - Top VSS
     - x 0-8, y 126-133
     - 1.098%, ``_065695_`` (INVx1) on the west edge
     - 7.3%
     - 82 port buffers, hold buffers and request port registers
   * - Partition VDD and VSS
     - x 80-90, y 10-17
     - 0.226% (VDD), 0.241% (VSS), near the bottom edge
     - 20.6%, 21.0%
     - output port buffers and repair buffers of the slot ports
   * - Partition VSS
     - x 109-128, y 0-7 (two spots)
     - 0.215%, ``clkbuf_leaf_44_clk`` and ``clkbuf_leaf_46_clk`` on the bottom edge
     - 16.3%, 23.9%
     - slot registers, input port buffers, hold buffers
   * - Partition VDD and VSS
     - y 35-42, at x 38, 60, 70, 93 and 107
     - up to 0.277%, ``macro_clock_buffer_4`` (BUFx12f), one for each SRAM clock
     - 9.6% to 38.6%
     - each SRAM's clock buffer with that bank's ``memory_data`` registers
   * - Partition VDD and VSS
     - x 24-31, y 17-24
     - 0.222%, ``clkbuf_leaf_0_clk``
     - 8.6%, 10.5%
     - bank queue entries

Note that the top's VSS spot on the west edge has no port buffer at its worst pin: it is a repair
buffer between the request port and address registers, among the port buffers. To show that the
check can fail once the spots are cleared, a copy of the top's VDD file was written with the 65
pins within 1.5 um of (240, 120) um, where no spot stands, raised to 90% of the limit. The check
lists it::

  HOT SPOT sgu_top VDD x 235-245 um y 115-125 um: worst 1.800% at _081321_ (238.68, 121.23), window mean 1.149% over ring median 0.259% (44.5% of the limit)

The IR maps were redrawn from the same files with the colour scale and the limit marked, red at
the level's limit (``runs/sgu_top.ir_VDD.png``, ``runs/sgu_top.ir_VSS.png``,
``runs/sgu_partition.ir_VDD.png``, ``runs/sgu_partition.ir_VSS.png``).

What was not run
----------------

* The hot spot check has not been seen to pass, since every map holds spots today.
* The power was computed by the layout tool's timer and not by OpenROAD itself, and the
  simulation is not sign-off's, so the figures above are not sign-off figures.
* All SRAM power rests on the specification's estimates and the kit's abstract Liberty, so every
  figure here is an estimate.
