=================
Integration notes
=================

The SGU is the scatter-gather memory unit of one vector core, and the SoC
places four identical copies, each beside its core's register file. It is
delivered as the hardened top ``sgu_top``, which contains four copies of the
hardened partition ``sgu_partition``. The chip needs only the top's views.
The partition's are delivered for reference and for flat analysis.

From Release 1.3 the seven event counters saturate at 0xFFFF_FFFF instead of
wrapping (interface specification, Counters). Software that reads a counter
of 0xFFFF_FFFF should take it as at least 2^32 - 1 events and clear the
counters (CTRL bit 2). Release 1.3 made the change as an ECO on the Release 1.2
top; in Release 1.4 the top is implemented again from RTL that holds it.

From commit ``7498667`` (signed off, not yet a release) ``ret_valid`` is
low in every cycle in which the synchronized core reset is asserted, as ``req_ready`` is, so that no vector is taken inside
the reset. A receiver that writes off the gathers in flight once it sees the
reset at the port needs this. The top is implemented again from that RTL (run
t15), with the same outline, pins and supply.

From Release 1.5 both levels carry islands of spare cells, and the ID
register's bits 7:0 hold the revision (0x01) in tie cells, so that a later fix
can be made in metal alone. ECO 2 shows one: STATUS bit 1 becomes a sticky
overflow flag and the revision reads 0x02 (interface specification, Overflow
flag). ECO 2 changes no port, pin, outline or cell of the top; on t15 it
reconnects 19 spare cells and two revision partners, and its views differ from
the base's in timing only, by the flag's logic. Its sign-off in the clean run
of ``7498667`` gave setup at SS +43.6 ps and the base's hold (+4.2 ps at FF),
221.1 mW at the power virus (0.0015 mW over the base) and an IR drop of
1.040%, and ``make eco2-views`` writes its views to ``build/views-eco2`` and
reads them back as the base's (``runs/x02-eco2-overflow-flag.rst``,
``runs/t15-return-valid-reset.rst``).

The figures below come from the top's layout of run t15 and the partition's
layout of run p10, both built by ``make signoff`` from a clean checkout of
commit ``7498667``, which are signed off but not yet released. Both levels have the
same outline, pins, supply and clocks as Release 1.4; the top's cells, spares,
tree and timing differ from Release 1.5's, and the partition is Release 1.5's.

Outline and pins
================

The top is a rectangle of exactly 284.04 x 304.56 um (west-east by
south-north), fixed at the RTL freeze. The LEF is the reference for the
outline and the pins. Signal pins lie on two edges only, and positions below
are pin centres measured from the lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
     - Layers
   * - west (y)
     - ``rst_n``
     - 85.07
     - M6
   * - west (y)
     - ``req_valid``, ``req_opcode``, ``req_mask``, ``req_base``,
       ``req_index``, ``req_data``, ``req_ready``
     - 85.12 to 184.96
     - M4, M6
   * - west (y)
     - ``clk``
     - 144.72
     - M6
   * - west (y)
     - ``ret_valid``, ``ret_ready``, ``ret_data``
     - 88.57 to 214.10
     - M4, M6
   * - south (x)
     - ``scan_in``, ``scan_out``
     - 137.38 to 146.65
     - M3, M5, M7
   * - south (x)
     - ``pclk``, ``presetn``, APB, ``scan_en``, ``test_mode``
     - 139.98 to 143.94
     - M3, M5, M7

The request and return pins share the west edge's middle band and are
interleaved there; the LEF gives each pin's exact place.

The north and east edges have no signal pins. The west edge holds 1,336
pins and must face the register file, because the request and return budgets
leave little time outside the block (see Port timing).

The top routes signals on M2 to M7 and the partitions on M1 to M6. M8 and M9
carry only the supply mesh. The LEF blocks M1 to M9 over the whole outline,
so no chip wire may cross the block on any layer.

Power
=====

There is one supply domain. Power enters from bumps on a 50 um pitch over
the whole outline, 18 VDD and 18 VSS in a checkerboard with a VDD bump at the
lower left (first bump centre at x = 17.02, y = 27.28 um). Each bump feeds
the four M9 straps of its net that lie under a 20 um square pad, at five
points along each strap. The 720 feed points are listed in
``signoff/sgu_top.bumps.toml``, which the floorplan script
``flow/sgu_top/bumps.tcl`` generates. The chip's bump map must keep these
positions, because the IR budget assumes them. Note that the LEF gives
supply pins on M1, M2 and M6 to M8 and none on M9, so the landing sites must
be taken from that file.

The specification limits static drop to 3% per rail at 1.25 times
power-virus power, shared between the levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.0 x power virus
     - At 1.25 x
     - Measured at 1.0 x
   * - top (bumps to partition pins)
     - 2.0%
     - 2.5%
     - 1.016% VDD, 1.040% VSS (run t15)
   * - partition (its pins to its cells)
     - 0.4%
     - 0.5%
     - 0.179% VDD, 0.166% VSS (run p10)

Power at the power-virus workload, at TT, is 221.1 mW for the whole unit
(run t15) and 40.4 mW for one partition (run p10), of which the spares take
0.34 mW at the top and 0.10 mW in each partition (their flops' clock pins). The sign-off's power adds
the specification's 1.0 mW for each 256x32 SRAM and 2.5 mW for each 64x256
SRAM to the power that each SRAM's Liberty model already gives, so these
figures and the drops above are estimates on the high side.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - at most 1.06 GHz (943 ps) in functional use, 10 ns in scan shift
   * - ``pclk``
     - at most 100 MHz (10 ns), asynchronous to ``clk``
   * - ``rst_n``
     - active low, asserted and released at any time, low for at least 6
       ``pclk`` periods (60 ns) and 4 ``clk`` periods
   * - ``presetn``
     - active low, asserted and released at any time, low for at least 4
       ``pclk`` periods (40 ns) and 3 ``pclk`` periods plus 3 ``clk``
       periods
   * - ``test_mode``, ``scan_en``
     - 0 in functional use

Both clocks must run while either reset is asserted, and outside a reset
either may stop. Each reset is synchronized inside the block in its own
domain, and either may be asserted alone. What each reset does is given in
the interface specification, section Resets.

Port timing
===========

Port budgets count from the mean arrival of the port's clock at the block's
own registers (the partitions' registers lie inside their macros and are not
counted). The port registers lie within 47 ps of that mean, and the build of
run t15 measured 25.9 ps at SS (Release 1.5: 23.0 ps). The 818 registers
behind the request port's inputs clock from a tree net above their clock
gate, as in Release 1.4, which gives the inputs more hold and costs them as
much setup, where they have over 400 ps to spare. The delays below are those outside the block.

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
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - half its period
     - half its period

The minimum delays are 0. Clock uncertainty is 28 ps for setup and 8 ps for
hold. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF. In
scan shift the request and return budgets keep their share of the longer
period (4,507 ps and 4,984 ps). ``rst_n`` and ``presetn`` are bounded to one
``clk`` period, without a hold check, and so are the paths between the two
clocks.

In the hand-off SDC the mean arrival is stood in for by the clock pin of one
register, which the timer picked as the one nearest the mean at both
corners: ``u_return.ret_data[302]$_DFF_P_/CLK`` for ``clk`` and
``u_apb.apb_rdata[31]$_DFFE_PP_/CLK`` for ``pclk``. Every budget is given as
``-reference_pin`` to that pin, so the chip must time the block with its
netlist and parasitics, or with the timing model, which carries the clock
insertion delay.

Scan
====

The block has full scan in 61 chains of at most 1,000 flip-flops (the
longest holds 681 in the clean build of ``f9d0262``), one clock domain a chain. Chains shift at 100 MHz with
``scan_en`` = 1 and ``test_mode`` = 1, and both resets held high.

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
the reset synchronizers' outputs by the reset pins. The ASAP7 scan flip-flop
has only an inverted output, so a chain may invert. Its parity follows from
the netlist.

Views
=====

``make views SGU_PARTITION_VIEWS=layout`` writes every view of both levels to
``build/views/LEVEL/`` from the final layouts, and then reads them back
together. Release 1.3's views are built from its release commit
(``a865137``) with ``make eco1-views SGU_PARTITION_VIEWS=layout``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - merged layout, partitions included at the top
   * - ``LEVEL.lef``
     - abstract with pins and the blocked layers
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model at SS (0.63 V, 100 C) and at FF
   * - ``LEVEL.v``
     - netlist without taps, fill and decap, partitions as instances
   * - ``LEVEL_physical.v``
     - netlist with taps, fill and decap
   * - ``LEVEL.spef``
     - extracted parasitics, for both corners
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, in ps and fF

Each timing model is written in a session with only its own corner's
libraries loaded (at the top, also the partition's model of that corner),
from the constraints without their driving cells. A model written with both
corners loaded would take the slow clock-to-output at the fast corner and
hide hold misses at the parent. The models' area is the cell area, not the
outline.

There is one SPEF for both corners. The kit has a single set of extraction
rules, and the sign-off extracts both corners with it, so we do the same.

Each mode's SDC is written by the timer after it has read the block's
constraints on the final layout, with parasitics and propagated clocks. The
SDC therefore needs no script of ours and holds plain numbers. ``shift``
holds ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` by case
analysis, as the sign-off does. Each written SDC is read back at each corner
in a fresh session on ``LEVEL.v`` and ``LEVEL.spef``, and must give the same
worst slack and the same ``check_setup`` report as the source constraints.
The 29 unread ``apb_wdata`` bits remain as unconstrained endpoints in both.
On the layouts of runs t15 and p10 (the clean build of ``7498667``) the read-back gave:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``sgu_top``, ``func``
     - 30.06 ps
     - 13.88 ps
     - 203.03 ps
     - 5.08 ps
   * - ``sgu_partition``, ``func``
     - 32.83 ps
     - 3.86 ps
     - 137.97 ps
     - 2.20 ps

These slacks are those of the one reference register and differ slightly from
the sign-off's, which picks the register at each corner on its own.

The read-back check (``scripts/views_check.py``) then compares each level's
LEF, both timing models, netlist, final DEF and SDC. It checks pins,
directions and bus widths, the outline against the DEF's die area, and the
models' clock pins against the SDC's clocks. It also checks that each of the
four ``sgu_partition`` instances in the top's netlist connects every pin of
the partition's LEF at full width. ``make views-check-fault`` shows the check
failing on a LEF with one pin's direction flipped, and the read-back failing
on an SDC without the input delays of ``ret_ready``.

Estimates
=========

The SRAMs are the kit's ``fakeram7_256x32`` and ``fakeram7_64x256`` models,
which have abstract LEF and typical-only timing views and no layout. Their
cells are empty in both GDS files, so the chip's GDS merge must supply the
real SRAM layouts. Every figure that rests on these models is an estimate:

* SRAM power, 1.0 mW per ``fakeram7_256x32`` and 2.5 mW per
  ``fakeram7_64x256`` with every SRAM active every cycle, added to the
  Liberty power as described under Power.
* SRAM timing, from the typical view with a 10% derate at every corner.
