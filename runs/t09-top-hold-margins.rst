t09: top hold ECO margins, signed off
=====================================

The changes of run t07 (centre gap, pin keep-outs and the spacing of tree and port buffers) left
the top's hold at FF at +9.0 ps, 2.9 ps below t06's +11.9 ps, while the IR hot-spot changes are
to lose no slack (``runs/ir-hot-spots.rst``). The hold ECO of t07 patched every endpoint under
14 ps on its own timing of the routed top, which read its worst endpoint at +13.7 ps.

Cause
-----

A run of the sign-off's slack check alone on the rebuilt t07 (``signoff run ... --only slack``,
which gives the recorded +65.3 ps and +9.0 ps again) lists the worst hold paths at FF:

- four of the five worst start at ``req_data`` ports and end at their port registers
  (``req_data[273]`` into ``u_request_port.port_data[273]``: +9.0 ps). The ECO's own timing of
  the same path reads +14.2 ps. The sign-off counts the port budget from another register's
  clock arrival (3.9 ps earlier launch), its port net has a driver, and its extraction differs
  (6.7 ps earlier data in all, 1.5 ps earlier capture);
- the worst path between registers (``u_request_queue.g_entry[2].data_q[183]`` to
  ``g_entry[3].data_q[469]``) reads +11.6 ps, where the ECO's worst endpoint read +13.7 ps.

Change
------

The ECO (``flow/sgu_top/eco_hold.tcl``, ``flow/sgu_top/targets.mk``, commit ``f9d0262``) patches
endpoints between registers under 16 ps (was 14) and endpoints whose worst hold path starts at
an input port under 20 ps, the 14 ps margin plus the 5 to 6 ps by which the sign-off reads those
paths tighter. The layout before the ECO is t07's, unchanged.

Raising the one margin to 18 or 20 ps for every endpoint was tried first on the same layout (at
the ECO stage alone, without a sign-off run): it added or resized 10,349 and 11,576 cells.
A margin of their own for the port paths, which the sign-off reads tighter than the rest, reaches
them with 5,486.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``f9d0262`` (51 minutes,
15 cores): both layouts rebuilt, every step passed, SIGNOFF PASS at both levels. The partition's
layout and figures are those of p03 (recorded again as p04). The top's final DEF of the clean
checkout and of the working build have the same digest.

.. list-table::
   :header-rows: 1

   * - Figure
     - t07
     - t09
   * - ECO: cells added or resized
     - 2,620
     - 5,486 (4,183 endpoints patched)
   * - ECO's own timing after the patch: setup SS / hold FF
     - +66.8 / +13.7 ps
     - +66.8 / +15.7 ps (+14.0 ps at SS)
   * - Sign-off setup at SS
     - +65.3 ps
     - +65.4 ps
   * - Sign-off hold (worst corner, FF)
     - +9.0 ps
     - +13.3 ps
   * - Flat timing, top: setup SS / hold FF / hold SS
     - +48.1 / +8.3 / +6.0 ps
     - +48.1 / +8.3 / +13.8 ps
   * - Static drop VDD / VSS at 1.0 times the power virus
     - 1.015% / 1.036%
     - 1.015% / 1.036%, no hot spot
   * - Power at the power virus, TT
     - 224.8 mW
     - 225.0 mW
   * - Cell area of the top's own cells
     - 10,468.7 um2
     - 10,677.6 um2
   * - Placed cells, all levels
     - 145,670
     - 148,536 (sign-off's all_levels_cells 113,198 in both)
   * - Detailed route after the ECO
     - 0 violations
     - 0 violations

Flat timing's worst hold at FF, +8.3 ps, is a path inside a partition, as in t07 (the
partition's own flat run reads the same +8.32 ps); the top's own paths now read at least
+13.8 ps there. The sign-off's hold of +13.3 ps is at or above t06's +11.9 ps, so the hot-spot
changes of t07 now end with no slack lost.

The top's picture (``runs/sgu_top.png``) is now drawn by ``flow/common/picture.tcl`` from the
final DEF after the ECO (``build/sgu_top/results/asap7/sgu_top/eco/6_final.def``), where the
release 1.0 picture showed the layout before the ECO.

Not run
-------

- Margins between 14 and 16 ps for paths between registers were not tried.
