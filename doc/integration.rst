=================
Integration notes
=================

The SGU is the scatter-gather memory unit of one vector core. The SoC places
four identical copies, each beside its core's register file. The block is
delivered as a hardened top, ``sgu_top``, which contains four copies of the
hardened partition ``sgu_partition``. The chip needs only the top's views;
the partition's are delivered for reference and for flat analysis.

Views
=====

The Makefile builds every view from a clean checkout and the installed
tools.

.. list-table::
   :header-rows: 1

   * - View
     - ``sgu_top``
     - ``sgu_partition``
   * - GDS
     - merged, partitions and macros included
     - its own, macros included
   * - LEF
     - abstract with pins and obstructions
     - abstract, as used by the top
   * - Liberty
     - timing model, one file per corner (slow and fast)
     - timing model, one file per corner, as used by the top
   * - netlist
     - Verilog, partitions as instances
     - Verilog
   * - SPEF
     - extracted parasitics
     - extracted parasitics
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The slow corner is SS, 0.63 V, 100 C and the fast corner is FF.

Placement
=========

The block is a rectangle of about 290 x 300 um (west-east by south-north). The
outline is fixed when the RTL is frozen, and the LEF is the reference for it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, request port, return port (1,336 pins, in the
       middle band of the edge)
   * - south
     - ``pclk``, ``presetn``, APB, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (207 pins, near the middle of the edge)

The west edge should face the register file, because the request and return
buses are about 1,300 signals with budgets that leave little time outside the
block (section Port timing).

The block routes signals on M1 to M7 (the partitions on M1 to M6) and uses
M8 and M9 for power only. No chip signal may be routed over the block.

Power enters from bumps on a 50 um pitch over the whole outline, VDD and VSS
in a checkerboard. Each bump lands on the block's M9 straps under a 20 um
square pad. The block's IR budget (2.0% from the bumps to the partitions and
0.4% inside them, at 1.0 times power-virus power) assumes exactly these feed
points, so the chip's bump map must keep them. There is one supply domain.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - at most 1.06 GHz (943 ps), 10 ns in scan shift
   * - ``pclk``
     - at most 100 MHz (10 ns), asynchronous to ``clk``
   * - ``rst_n``
     - active low, may be asserted and released asynchronously, low for at
       least 6 ``pclk`` periods (60 ns) and 4 ``clk`` periods
   * - ``presetn``
     - active low, may be asserted and released asynchronously, low for at
       least 4 ``pclk`` periods (40 ns)
   * - ``test_mode``
     - 0 in functional use

Both clocks must run while either reset is asserted. Each reset is
synchronized inside the block in its own domain, and either may be asserted
alone. What each reset does is in the interface specification, section
Resets.

Port timing
===========

Budgets count from the mean arrival of the clock at the block's port
registers, which lie within 47 ps of that mean. The Liberty model carries the
block's clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``req_*``, ``ret_ready``
     - ``clk``
     - 425 ps
     -
   * - ``req_ready``, ``ret_valid``, ``ret_data``
     - ``clk``
     -
     - 470 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns

The minimum input delay is 0. Clock uncertainty is 28 ps for setup and 8 ps
for hold. ``req_valid`` and ``ret_ready`` drive load enables inside the block,
as a valid/ready port must, and every other port goes straight to or from a
register at the edge.

Scan
====

The block has full scan in 61 chains of at most 1,000 flip-flops each, one
clock domain per chain, shifted at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
     - Clock
   * - p x 10 + c (0 to 39)
     - chain c of ``u_partition`` p
     - ``clk``
   * - 40 to 59
     - the top's own chains
     - ``clk``
   * - 60
     - the APB side
     - ``pclk``

``scan_en`` is also the test enable of every clock gate. The flip-flops of
the reset and data synchronizers are not scanned, and ``test_mode`` replaces
the reset synchronizers' outputs by the reset pins.

Estimates
=========

The SRAMs are the kit's ``fakeram7_256x32`` and ``fakeram7_64x256`` models,
which have abstract layout and timing views for the typical corner only.
Every figure that rests on them is an estimate:

* SRAM power, taken as 1.0 mW per ``fakeram7_256x32`` and 2.5 mW per
  ``fakeram7_64x256``, active every cycle, since no characterized SRAM power
  exists. The block's power and IR figures include these values.
* SRAM timing, from the typical view with a 10% derate at every corner.
* The power-virus power of 110 to 150 mW at TT, which is a planning estimate
  until the block's power run gives its figure.
