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

ECO2_SPARES_TABLE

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

ECO2_ROUTE_TABLE

The masks that such a fix cuts again are M1 to M4 and V1 to V3 (new V1 vias reach cell pins);
V4 and M5 to M9 are held, and the sign-off ``frozen`` check compares them with the base.

Result
------

ECO2_RESULT_TABLE

What was not run or is weak
---------------------------

ECO2_OPEN
