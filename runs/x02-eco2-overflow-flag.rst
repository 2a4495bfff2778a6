x02: ECO 2, the overflow flag and revision 0x02 in metal alone
================================================================

ECO 2 makes STATUS bit 1 a sticky flag that a counting addition past 0xFFFF_FFFF sets one edge
later (interface specification, Overflow flag), and makes the revision read 0x02. It is made on
the spare and tie cells of Release 1.5's base top (t13) without adding, removing, resizing or
moving a cell, and only the changed nets are routed, with every other net's wiring held.

Function and where it comes from
--------------------------------

The RTL and bench changes are patches in ``eco/overflow_flag`` that ``make eco2-sources`` applies
to a copy in ``build/eco2``; the base's sources stay as they are. The flag is two registers:
``overflow_seen`` takes (no clear) and CTRL bit 0 and the OR of the seven counters' carries,
``overflow_flag`` takes (no clear) and (flag or seen). A carry implies a non-zero increment, so
a counter held at 0xFFFF_FFFF with counting off sets nothing, and a clear or ``rst_n`` at the
edge wins over a set.

The layout script (``eco/overflow_flag/layout.tcl``) finds every net it needs by case analysis
on the base's final database, since synthesis names none of them:

- the clear term, which forces every counter bit to 0;
- each counter's carry: the one net that is constant at all ones and changes when any of the 32
  bits is cleared, with the increment held at one (synthesis merged the saturation select into
  each bit's gate, so no net forces the next state to all ones);
- each counter's clock-gate enable, and the increment sources that reach the counter;
- the read snapshot's enable (a feedback multiplexer ahead of ``read_snapshot[1]``) and the
  decode of index 2 from ``u_apb.access_index``;
- each revision bit's tie, by the read-multiplexer pin that it drives, and its partner.

It then checks the new logic by case analysis (each counter passing sets ``overflow_seen``; it
stays 0 one below the top, with no increment, during a clear and with counting off; the flag's
eight-row table; STATUS bit 1 reads the flag and no other index does; ID reads revision 0x02).

Spares used
-----------

Thirteen spare cells of the base top (t13), each found by name and place, nearest to the nets
that it joins; no other cell changed:

.. list-table::
   :header-rows: 1

   * - Spare
     - Use
     - Distance to its inputs and loads
   * - ``spare_089_SDFHx1_0``
     - ``overflow_seen``
     - 1.8 um
   * - ``spare_089_SDFHx1_1``
     - ``overflow_flag``
     - 2.6 um
   * - ``spare_072_INVx2_0``
     - no-clear term
     - 8.7 um
   * - ``spare_089_AOI22x1_0``, ``spare_096_AOI22x1_0``, ``spare_088_AOI22x1_0``
     - pass terms of counters 0 and 1, 2 and 3, 4 and 5
     - 11.5, 13.2, 18.0 um
   * - ``spare_061_NAND2x2_0``
     - pass term of counter 6
     - 15.6 um
   * - ``spare_089_NAND2x2_0``, ``spare_080_NAND2x2_0``
     - joins of the pass terms
     - 5.1, 9.2 um
   * - ``spare_072_AO22x2_0``
     - ``overflow_seen`` next state
     - 8.0 um
   * - ``spare_080_AOI22x1_0``
     - ``overflow_flag`` next state
     - 3.4 um
   * - ``spare_089_NOR2x2_0``
     - STATUS flag select (index 2 and read enable)
     - 3.1 um
   * - ``spare_071_AO22x2_0``
     - ``read_snapshot[1]`` next state
     - 9.9 um

Revision bits 0 and 1 move from their ties to ``revision_partner_0`` and
``revision_partner_1``.

Placement trial
---------------

Before the base was frozen, the script mapped ECO 2 on the spares of an earlier build of the
base at placement (the same spare plan and scripts) and read its timing with placement
parasitics: setup at SS +136.4 ps on the worst new path (``rst_n`` through counter 6's
clock-gate enable, NAND2, NAND2 and AO22 into ``overflow_seen``), +471.1 ps into the flag, and
hold at FF +42.8 ps at the least. The flag therefore sets one edge after the saturating edge,
through one spare flop, and no further stage was needed.

Route
-----

``eco/metal_route.py hold`` writes a scratch DEF in which all 65,193 other nets with wiring are
special nets with their shapes as special wiring; the router then routes the changed nets alone,
on M2 to M4, and ``splice`` copies their wiring into the patched DEF and checks that every other
statement is unchanged. Two old tie nets keep one pin each and lose their wiring.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire of the 40 changed nets
   * - M2
     - 170.3 um
   * - M3
     - 277.7 um
   * - M4
     - 627.9 um
   * - V1 / V2 / V3
     - 405 / 444 / 332 vias

The router reported 0 violations and 0 wiring faults; ``splice`` found every other statement of
the DEF as in the patched DEF (65,207 nets held).

Eleven of the changed nets are nets of the base that gain a load (the carries, enables and
terms that the flag reads). They are routed anew, so their old wiring on M5 to M7 and the vias
up to V6 go: the first sign-off of ECO 2 listed 12 such changes on V4 and M5, 9 on V5 and M6
and 5 on V6 and M7. The masks that this fix cuts again are therefore M1 to M7 and V1 to V6;
M8, M9 and the vias between them (power only) are held, and the sign-off ``frozen`` check
compares them with the base. Holding M5 and up would need a route that keeps an existing net's
wiring and adds only the new branch.

Result
------

``signoff run signoff/sgu_top_eco2.toml`` in the working build, on t13's databases (bit for bit
those of the clean clone of ``ec142c2``), after the trace and frozen-layer fixes of commit
``4ac91e6``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``: base layers, ports, pins, pin order, outline, clock tree, layers M8, M9, V7, V8
     - pass; no cell removed, resized or moved (cells added: see goals)
   * - ``equiv`` (against the patched RTL's synthesis), ``rtl``
     - pass
   * - bench, coverage, mutants, gate-level simulation (ID reads 0x5347_5502)
     - pass
   * - LVS, routing, power, IR, clocks, crossings, electrical
     - pass
   * - DRC (180 of 899 windows)
     - pass
   * - slack
     - setup at SS -21.4 ps (fails), ``u_address_gen.wrapped_lanes[4]`` to the D pin of
       ``spare_089_SDFHx1_0`` (``overflow_seen``); hold +2.2 ps at FF, +6.4 ps at TT, +7.8 ps at SS
   * - goals
     - ``cells_added`` 2 (fails, goal 0) although ``base_layers`` found 0 changes and the
       netlists hold the same instances; the two revision partners, the only base cells with no
       connected pin, are the likely count (not confirmed); setup goal fails as above
   * - levels, record
     - fail: in the working build the partition had been rebuilt (bit for bit) after its own
       sign-off, so no run of its own had judged its GDS, and the record has no ECO 2 row; with
       the partition's power left out the power figure read 59.1 mW

Verdict: SIGNOFF FAIL (27 passed; failed: slack, levels, goals, record).

The first sign-off of ECO 2 (commit ``f1bc778``) also failed its trace run, which read the
base's trace with ID 0x5347_5501, and listed the M5 to M7 changes above; both were fixed in its
configuration.

What was not run or is weak
---------------------------

- Setup at SS: counter 6's carry arrives from the WRAPPED_LANES sum and passes three spare gates
  (its pass term, a join, the next state of ``overflow_seen``) over 15.6, 9.2 and 8.0 um. The
  placement trial on an earlier build read +136.4 ps, so the trial did not foresee it. The
  interface specification allows one or two edges of latency; a spare flop on counter 6's pass
  term would take the carry off the path. Not tried.
- Held layers are only M8, M9 and their vias; a route that keeps a changed base net's wiring and
  adds only the new branch would hold M5 and up.
- ECO 2's own checks ran in the working build (``make eco2-checks``): the flag bench passes on
  the ECO's final netlist with the partition's, scan shift passes through all 61 chains (the two
  spare flops in use keep their scan pins), the four-state reset check passes, and the patched
  netlist's global route ends with 1 overflowed gcell edge. The flag bench passes on the patched
  RTL and fails on its four faulty copies. ECO 2's hand-off views were not built.
- ECO 2 is not in a clean ``make signoff`` run and has no ``--release`` run.
