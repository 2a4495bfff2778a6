x02: ECO 2, the overflow flag and revision 0x02 in metal alone
================================================================

ECO 2 makes STATUS bit 1 a sticky flag that a counting addition past 0xFFFF_FFFF sets one edge
later (interface specification, Overflow flag), and makes the revision read 0x02. It is made on
the spare and tie cells of Release 1.5's base top (t14) without adding, removing, resizing or
moving a cell, and only the changed nets are routed, with every other net's wiring held.
This record gives ECO 2 on t14. From t15 on, the base with ``ret_valid`` low in the core reset,
the same scripts make ECO 2 on t15; its spares, route and figures there are in
``runs/t15-return-valid-reset.rst``.

Function and where it comes from
--------------------------------

The RTL and bench changes are patches in ``eco/overflow_flag`` that ``make eco2-sources`` applies
to a copy in ``build/eco2``; the base's sources stay as they are. The flag takes five registers.
Four group registers each hold 1 while no counter of their group passed at the last edge:
counters 0 and 1, 2 and 3, 4 and 5, and counter 6 (WRAPPED_LANES) alone. Each takes
not (enable and (carry or carry)), where the enable is ``rst_n``, no clear by CTRL bit 2, and
CTRL bit 0. ``overflow_flag`` takes (no clear) and (flag or any group passed). A carry implies
a non-zero increment, so a counter held at 0xFFFF_FFFF with counting off sets nothing, and a
clear or ``rst_n`` at the saturating edge wins over a set. The flag sets one edge after the
saturating edge.

The grouping follows the timing of the carries. A counter's carry is the select that saturates
its 32 bits, and arrives late in the cycle: counter 1's at 1.084 ns and counter 6's, behind a
sum of 16 lanes, at 1.047 ns of a 0.943 ns cycle whose registers clock some 300 ps after the
source. Each carry therefore meets one spare gate on its way to a register (OAI22 for a pair,
NAND2 for counter 6). The first layout of ECO 2 took all seven carries through three spare
gates into one set register and missed setup at SS by 21.4 ps on counter 6; a second, with a
register of its own for counter 6, read +8.0 ps on counter 1's path (see Earlier layouts).

The layout script (``eco/overflow_flag/layout.tcl``) finds every net it needs by case analysis
on the base's final database, since synthesis names none of them:

- the clear term, which forces every counter bit to 0;
- each counter's carry: the one net that is constant at all ones and changes when any of the 32
  bits is cleared, with the increment held at one (synthesis merged the saturation select into
  each bit's gate, so no net forces the next state to all ones);
- each counter's clock-gate enable, and the increment sources that reach the counter; the
  wrapped-lane counter is the one whose increment is a count of lanes;
- the counter enable register, whose QN and the clear term give the enable by one NOR2;
- the read snapshot's enable (a feedback multiplexer ahead of ``read_snapshot[1]``) and the
  decode of index 2 from ``u_apb.access_index``;
- each revision bit's tie, by the read-multiplexer pin that it drives, and its partner with the
  partner's own net, which has no load in the base.

It then checks the new logic by case analysis: each counter passing clears its group register's
next state and no other; that next state stays 1 one below the top, with no increment, during a
clear and with counting off; the flag's 64-row table over clear, flag and the four groups;
STATUS bit 1 reads the flag and no other index does; ID reads revision 0x02.

Spares used
-----------

Eighteen spare cells of the base top, each found by name and place, nearest to the nets that
it joins; no other cell changed. From the layout log of the working build on t14:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance to its inputs and loads
   * - ``spare_096_OAI22x1_0``, ``spare_095_OAI22x1_0``, ``spare_089_OAI22x1_0``
     - pass of counters 0 and 1, 2 and 3, 4 and 5
     - 8.5, 9.8, 13.0 um
   * - ``spare_090_NAND2x2_0``
     - pass of counter 6
     - 7.0 um
   * - ``spare_096_SDFHx1_1``, ``spare_095_SDFHx1_0``, ``spare_089_SDFHx1_1``, ``spare_090_SDFHx1_0``
     - group registers 0 to 3
     - 4.4, 4.1, 5.9, 4.0 um
   * - ``spare_089_SDFHx1_0``
     - ``overflow_flag``
     - 7.5 um
   * - ``spare_066_INVx2_0``
     - clear term, high when clearing
     - 9.4 um
   * - ``spare_080_NOR2x2_0``
     - enable (counting on, no clear)
     - 2.1 um
   * - ``spare_089_NOR2x2_0``, ``spare_090_NOR2x2_0``, ``spare_089_NAND2x2_0``, ``spare_089_INVx2_0``
     - no pass in group registers 0 and 1, 2 and 3; pass of any group; pass of no group
     - 10.2, 15.9, 5.6, 0.1 um
   * - ``spare_080_AOI22x1_0``
     - ``overflow_flag`` next state
     - 2.6 um
   * - ``spare_088_NOR2x2_0``
     - STATUS flag select (index 2 and read enable)
     - 12.8 um
   * - ``spare_072_AO22x2_0``
     - ``read_snapshot[1]`` next state
     - 5.0 um

The group registers' QN pins already drive the next scan flop's scan input, so each group's
pass is read from that net, and the flops stay in their chains. Revision bits 0 and 1 move from
their ties to the nets of ``revision_partner_0`` and ``revision_partner_1``.

Placement trial
---------------

Before the base was frozen, the script mapped ECO 2 on the spares of an earlier build of the
base at placement (the same spare plan and scripts) and read its timing with placement
parasitics: setup at SS +136.4 ps on the worst new path (``rst_n`` through counter 6's
clock-gate enable, NAND2, NAND2 and AO22 into ``overflow_seen``), +471.1 ps into the flag, and
hold at FF +42.8 ps at the least. That trial timed with ideal clocks and placement
parasitics, and read the paths from the carries some 150 ps better than sign-off did after
routing; the first layout's miss came from it (Earlier layouts).

Route
-----

``eco/metal_route.py hold`` writes a scratch DEF in which all 65,254 other nets with wiring are
special nets with their shapes as special wiring; the router then routes the 40 changed nets
alone, on M2 to M4, and ``splice`` copies their wiring into the patched DEF and checks that
every other statement is unchanged. Two old tie nets keep one pin each and lose their wiring.
From the working build on t14:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire of the 40 changed nets
   * - M2
     - 186.1 um
   * - M3
     - 253.1 um
   * - M4
     - 495.9 um
   * - V1 / V2 / V3
     - 386 / 386 / 264 vias

The router reported 0 violations. The base nets that gain a load (the carries, the clear term,
the counter enable register's output and the terms that the flag reads) are routed anew, so
their old wiring on M5 to M7 and the vias up to V6 go. The masks that this fix cuts again are
therefore M1 to M7 and V1 to V6; M8, M9 and the vias between them (power only) are held, and the
sign-off ``frozen`` check compares them with the base. Holding M5 and up would need a route that
keeps an existing net's wiring and adds only the new branch.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``4ea3e60`` (release record) built
ECO 2 on t14 bit for bit as the working build had (same DEF), and its sign-off gave SIGNOFF PASS
(30 checks passed; not applicable: antenna, rebuilt, faults, record):

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Result
   * - ``frozen``: base layers, ports, pins, pin order, outline, clock tree, layers M8, M9, V7, V8
     - pass; cells added, removed, resized and moved 0 each (goals at most 0), 42 nets rerouted
   * - ``equiv`` (against the patched RTL's synthesis), ``rtl``
     - pass (``rtl``: 2 of 44,150 compare points, bits 1 and 2 of WRAPPED_LANES, rest on 20,000
       random cycles, as in the base)
   * - bench, coverage, mutants, gate-level simulation (ID reads 0x5347_5502)
     - pass
   * - LVS, DRC, routing (0 violations), clocks, crossings, electrical, constraints
     - pass
   * - setup at SS, func / shift
     - +44.4 ps / +4.58 ns (goal at least +40 ps); the base's own worst path
   * - hold at FF / TT / SS, both modes
     - +2.2 / +9.8 / +12.3 ps
   * - power at the power virus, TT; IR drop
     - 220.6 mW (base 220.6 mW, +0.002 mW); 1.040% (base 1.040%)
   * - port-register skew (sign-off)
     - 16.3 ps

On the sign-off's SS parasitics (the working build, same DEF), the new registers' worst setup
paths read +112.1 ps (group 0, from ``u_csr.bank_stall_captured[0]``), +140.2, +145.6 and
+156.5 ps (group 3, from ``u_address_gen.wrapped_lanes[4]``), +368.7 ps into the flag and
+95.9 ps into ``read_snapshot[1]`` (own query with the sign-off's files).

ECO 2's own checks in the same run (``make eco2-checks eco2-saturation-rtl
eco2-saturation-faults``): the flag bench passes on the ECO's final netlist with the partition's
and on the patched RTL, and fails on its five faulty copies (flag held at 0, flag kept over a
clear, enable without CTRL bit 0, enable without the clear, counter 6's carry left out); scan
shift passes through all 61 chains, the five spare flops in use among them; the four-state reset
check passes with STATUS bit 1 known after reset; the patched netlist's global route ends with 1
overflowed gcell edge. ``make eco2-views`` writes ECO 2's hand-off views and reads them back.

Earlier layouts
---------------

In the working build: the first on t13 with the whole sign-off, the second on t14 with
``--only timing,frozen,equiv,rtl`` (stopped before its summary; ``frozen``, ``equiv`` and ``rtl``
passed, setup from its report):

.. list-table::
   :header-rows: 1

   * - Layout
     - Set registers
     - Setup at SS on the new paths
     - Other result
   * - first (commit ``4ac91e6``)
     - one for all seven counters, behind AOI22 or NAND2, NAND2 and AO22
     - -21.4 ps, counter 6's carry into the set register
     - ``cells_added`` 2: the two revision partners used, which had no connected pin in the
       base. The partners now drive nets of their own, and the count is 0.
   * - second
     - one for counters 0 to 5 as in the first, one for counter 6 behind NOR2
     - +8.0 ps, counter 1's carry through AOI22, NAND2 and AO22
     - counter 6's path passed; not adopted, the flag's setup below the +40 ps goal

What was not run or is weak
---------------------------

- Held layers are only M8, M9 and their vias; a route that keeps a changed base net's wiring and
  adds only the new branch would hold M5 and up.
- The flag bench sweeps a clear against a saturating edge on counters 2 and 6 only; the other
  groups read the same enable term, whose faults the bench catches.
- The placement trial does not foresee routed timing within 150 ps on paths from the carries.
