t15: ret_valid low in the core reset, the top implemented again
===============================================================

The interface specification holds ``ret_valid`` low in every cycle in which the synchronized
core reset is asserted, as ``req_ready`` is (sections Request and return handshakes and Core
reset alone). Release 1.5 drove the port straight from its register, whose synchronous reset
cleared it only at the edge after the reset asserted. A receiver that raised ``ret_ready`` on
seeing the reset took one more vector at that edge, inside the reset. The main testbench of the
specification lock now checks ``ret_valid`` at every edge of the reset; its ``reset_core`` run on
Release 1.5's RTL failed::

    fail run/test=reset_core,seed=6: BENCH FAIL 4 errors in test reset_core, after:
      ERROR 1523.999 ns cycle 1617: ret_valid high while the synchronized core reset is asserted (test_mode 0)

Mend
----

``rtl/sgu_return.sv`` keeps the register (``valid_register``), which the return logic reads as
before, and drives the port with the register ANDed with the synchronized core reset, which is
the pin itself when ``test_mode`` is 1. ``req_ready`` and ``apb_ready`` already fell in the first
cycle of their domain's reset, and no other output is held low in reset. With the mend the lock's
bench passes all twelve runs at the top, and coverage reads 99.7% of lines and 99.5% of branches
(``signoff run signoff/sgu_top.toml --only lock,design,bench,coverage`` in the working build).

Why a new run of the top
------------------------

The mend is one gate on the return port, inside the top's spine. A metal change on the spares of
Release 1.5 would have left the base configuration (``signoff/sgu_top.toml``) without a sign-off:
its bench reads the base's RTL, which would keep the fault, and its ``equiv`` and ``rtl`` checks
compare the base's netlist with that RTL, which would then no longer hold it. The top was
therefore implemented again from the mended RTL (t15), and ECO 2 was made again on t15 by its own
scripts, unchanged. The partition's RTL does not contain the return port, so its layout is p10's.

First layout and its setup miss
-------------------------------

The first layout of t15 met hold (3,068 hold-fix cells, bound 3,410) and routed with 4
overflowed gcell edges, but sign-off's slack check (``--only slack,electrical``) read setup at
SS +35.2 ps against the goal of +40 ps:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Sign-off
     - Flow's own timing
   * - ``u_request_queue.group_select[2][3]`` to ``group_select[1][3]`` (17 cells)
     - +35.2 ps
     - +21.4 ps
   * - ``req_valid`` to ``u_request_port.queue_level[7]``
     - +38.5 ps
     - +39.7 ps (own query on the second trial below, which left this path as it was)
   * - ``group_select[1][0]`` to ``group_select[3][3]``
     - +38.7 ps
     -
   * - ``req_valid`` to ``queue_level[4]``
     - +40.0 ps
     -

The first path's capture register clocks 55 ps ahead of its launch register (leaf buffers
``clkbuf_leaf_119_clk`` and ``clkbuf_leaf_92_clk``, a tree branch of one lightly loaded buffer
on the capture side). Nothing in the mend touches it; the new placement and tree moved it from
its t14 slack. The flow repairs setup after the tree to 0 only, so the margin above the goal
rests on placement and tree.

Fix
---

The top's ECO stage (``flow/sgu_top/eco_hold.tcl``) now repairs setup before hold. Each round it
takes every path at SS under its target, picks the slowest stage whose cell has a faster
threshold voltage of the same footprint (RVT to LVT, LVT to SLVT; flip-flops and the clock tree
excluded) and swaps it, then times again on the extracted parasitics. The kit draws each such
pair with the same pin shapes, so no cell moves and no wire changes. The targets are in the
stage's own timing and come from the correlation in the table above: +30 ps between registers
(the stage reads 13.8 ps tighter than sign-off there) and +45 ps from input ports (the stage
reads 1.2 ps looser). A first trial with a single target of +30 ps swapped 14 cells and left
``queue_level[7]`` at +38.5 ps at sign-off; a single +36 ps swapped 19 and left it there too,
since the stage already read that path above +36 ps.

With the two targets the stage made 18 swaps in seven rounds (11 RVT to LVT, 7 LVT to SLVT),
among them the XOR2 and the NOR2 on the path from ``req_valid`` into ``queue_level[7]``; its own
setup rose from +21.4 to +30.1 ps, and
sign-off's slack check read +45.9 ps at SS (``u_request_queue.entry_pending[3][38]``), with hold
unchanged at +4.2 ps.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``7498667`` (``runs/s02-clean-signoff.rst``)
built the partition as p10 and the top as the working build had, bit for bit (same final DEF at
each level), and gave SIGNOFF PASS for both:

.. list-table::
   :header-rows: 1

   * - Figure
     - t14 (Release 1.5)
     - t15
   * - setup at SS, func / shift (sign-off)
     - +44.4 ps / +4.58 ns
     - +45.9 ps / +4.58 ns
   * - hold at FF / TT / SS (sign-off)
     - +2.2 / +9.8 / +12.3 ps
     - +4.2 / +10.4 / +11.2 ps
   * - flat timing, setup SS / hold FF / hold SS (own script)
     - +28.4 / +4.2 / +13.2 ps
     - +23.2 / +1.9 / +3.0 ps
   * - power at the power virus, TT
     - 220.6 mW
     - 221.1 mW (leakage 0.85 mW)
   * - static IR drop VDD / VSS; hot spots
     - 1.016% / 1.040%; none
     - 1.016% / 1.040%; none
   * - hold-fix cells (own count)
     - 2,526
     - 3,068 (3,060 after the tree, 8 in the ECO); the count reads 3,086, since it takes the 18
       swapped cells for resized hold-fix cells
   * - global route, overflowed gcell edges (final netlist routed again)
     - 3 (4)
     - 4 (2)
   * - port-register skew at SS, own script / sign-off
     - 23.0 / 16.3 ps
     - 25.9 ps (``u_return.valid_register``) / 23.7 ps
   * - cells without fill and taps; all levels' logic cells; SLVT share
     - 62,951; 113,068; 3.2%
     - 63,494; 113,330; 3.2%
   * - spares at the top
     - 106 islands, 1,166 cells, 1.92%; 30.3 um at most from a logic cell
     - 103 islands, 1,133 cells, 1.86%; 32.7 um at most (limit 35 um)

Scan shift (61 chains), the four-state reset check, the counter saturation bench on the RTL and
the final netlist, the cells, macros and floorplan checks, the IR hot-spot check and the hand-off
views with their read-back passed in the same run, and each own check failed on its bad input.
The flat timing's worst setup path is ``scan_out[17]`` in ``func``, from a register in
``u_partition1`` through the partition's scan-out buffer and four top buffers to the port, which
the scan constraints give half of the period outside; it carries no data in ``func``.

ECO 2 on t15
------------

``make eco2-sgu_top`` ran ECO 2's scripts unchanged on t15. The layout script found each net
by case analysis as on t14 (counters 3, 5 and 6 have carries that are high when passing, the
others low), and its own checks passed: each counter's pass reaches its group register alone,
the flag holds and clears, STATUS bit 1 reads the flag, and ID reads revision 0x02. It used 19
spares, one more than on t14 (an inverter for the read snapshot's enable, which acts low on
t15), and the revision partners of bits 0 and 1. From the layout log:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance to its inputs and loads
   * - ``spare_095_OAI22x1_0``, ``spare_090_OAI22x1_0``, ``spare_089_OAI22x1_0``
     - pass of counters 0 and 1, 2 and 3, 4 and 5
     - 4.1, 16.1, 8.0 um
   * - ``spare_090_NAND2x2_0``
     - pass of counter 6
     - 4.3 um
   * - ``spare_095_SDFHx1_1``, ``spare_090_SDFHx1_1``, ``spare_089_SDFHx1_1``, ``spare_090_SDFHx1_0``
     - group registers 0 to 3
     - 3.7, 3.1, 3.2, 3.2 um
   * - ``spare_089_SDFHx1_0``
     - ``overflow_flag``
     - 9.9 um
   * - ``spare_067_INVx2_1``, ``spare_067_INVx2_0``
     - clear term, high when clearing; read enable
     - 13.5, 8.2 um
   * - ``spare_082_NOR2x2_0``
     - enable (counting on, no clear)
     - 6.2 um
   * - ``spare_090_NOR2x2_0``, ``spare_089_NOR2x2_0``, ``spare_089_NAND2x2_0``, ``spare_089_INVx2_0``
     - no pass in group registers 0 and 1, 2 and 3; pass of any group; pass of no group
     - 5.5, 6.1, 4.2, 0.7 um
   * - ``spare_081_AOI22x1_0``
     - ``overflow_flag`` next state
     - 8.6 um
   * - ``spare_081_NOR2x2_0``
     - STATUS flag select
     - 16.4 um
   * - ``spare_082_AO22x2_0``
     - ``read_snapshot[1]`` next state
     - 10.7 um

The metal-only route took the 39 changed nets (12 of them nets of the base that gain a load)
with 65,822 other nets held, and wired them on M2 (102.1 um), M3 (188.7 um) and M4 (372.3 um)
with 249, 273 and 219 vias on V1 to V3; the router reported 0 violations, and two old tie nets
keep one pin each. The layout took 30 min, most of it in the search for the counters' carries.

In the clean run of ``7498667`` ECO 2 was built bit for bit as in the working build (same final
DEF), and its sign-off gave SIGNOFF PASS (30 checks passed; not applicable: antenna, rebuilt,
faults, record): ``frozen`` with cells added, removed, resized and moved 0 each, 41 nets
rerouted and M8, M9, V7, V8 held; ``equiv`` and ``rtl`` against the patched RTL (``rtl``: 2 of
44,141 compare points, bits 1 and 2 of WRAPPED_LANES, on 20,000 random cycles, as in the base);
setup at SS +43.6 ps, on the base's path from ``req_valid`` into ``queue_level[7]``, which reads
2.7 ps less than in the base; hold +4.2 / +10.4 / +11.2 ps at FF / TT / SS in both modes, as the
base; 221.1 mW (+0.0015 mW); IR 1.040%; coverage 99.7% of lines and 99.5% of branches. Its own
checks in the same run passed: the flag bench on its netlist and on the patched RTL, with its
five faulty copies failing; scan shift through all 61 chains; the four-state reset check; the
patched netlist's global route, 2 overflowed gcell edges. ``make eco2-views`` wrote its hand-off
views and read them back.


Open
----

- Flat timing at the top reads setup +23.2 ps at SS, on ``scan_out[17]`` in ``func``, under
  Release 1.4's bar of +26.3 ps (t14: +28.4 ps). The setup swaps see the partition through its
  timing view and did not reach that path; slack stays above 0.
- The top's global route ends with 4 overflowed gcell edges (final netlist routed again: 2),
  0 the target.
- The hold-fix count takes the setup swaps for resized hold-fix cells (3,086 read, 3,068 in fact).
- The hold-fix count moved from 2,526 to 3,068 with the new placement, within its bound of 3,410,
  in line with the swings of some 2,000 cells seen between near-identical runs.
