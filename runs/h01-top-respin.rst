h01: respin of the top with ECO 1 in its RTL (Release 1.4)
==========================================================

Release 1.3 is Release 1.2's top with ECO 1 as a layout change. This run implements the top
again from RTL that holds ECO 1 (``rtl/sgu_csr.sv``), and takes back the area and margin that
Release 1.2's hold fixing spent. The partition is Release 1.2's: its RTL did not change, the
causes below put no fix there, and its synthesis now reads only its own files, so its database
is rebuilt bit for bit.

Baseline: causes measured on Release 1.2's top
----------------------------------------------

All figures here come from the final database of Release 1.2's top (a clean build of commit
``51e2c41``), before any layout change of this run.

**Hold-fix cells** (``scripts/hold_fix_count.tcl`` and ``.py``, ``make hold-fix-count``): a cell
counts when the repair after the tree inserted it (``hold<N>``), when the hold ECO inserted it
(``eco_hold_<N>``), or when the ECO resized it (same name, other master than before the ECO).
Its class is that of the worst hold path through it at FF. The count fails on a list cut short
and when the total is above its bound (it failed on this baseline with a bound of 6,000).

.. list-table::
   :header-rows: 1

   * - Class
     - Repair after the tree
     - Hold ECO
     - Total
   * - request port inputs (``req_*``, ``ret_ready``)
     - 1,814
     - 381
     - 2,195
   * - scan (endpoint a scan input)
     - 593
     - 2,949
     - 3,542
   * - returns from the partitions
     - 0
     - 1
     - 1
   * - between top registers
     - 712
     - 371
     - 1,083
   * - total
     - 3,119
     - 3,702
     - 6,821

No cell was resized by the ECO. The 6,821 cells are 10.4% of the top's 65,879 cells without fill
and taps. Most of the ECO's cells are on scan paths, which met hold by 0 to 16 ps and were
padded to the ECO's margin of 16 ps.

**Clock arrival** (``scripts/clock_arrival.tcl``, one corner a session, midway between early
and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - SS min / mean / max
     - FF min / mean / max
   * - all 13,612 registers
     - 317.8 / 336.1 / 360.7
     - 184.5 / 198.3 / 210.9
   * - 818 registers behind the request port's inputs
     - 325.8 / 331.9 / 337.9
     - 189.8 / 195.6 / 199.9
   * - 608 registers that take partition outputs
     - 326.8 / 336.6 / 349.9
     - 192.7 / 199.6 / 207.7
   * - partition clock pins
     - 133.5 / 137.4 / 140.4
     - 82.3 / 86.5 / 89.8
   * - partition registers (pin and the view's own tree)
     - 243.5 to 347.0
     - 161.3 to 222.9
   * - queue SRAM clock pins
     - 225.3 / 230.2 / 235.4
     - 135.6 / 138.4 / 141.4

The 818 input registers hang behind the request port's clock gate and share the tree down to
its first buffer (224 ps at SS). At FF the registers' mean (198 ps) is the partition pin
(86.5 ps) plus the partition's own insertion (79 to 133 ps): the partitions' insertion sets the
top tree's length.

The 20 worst hold paths from ``req_*`` at FF need 40.4 ps on average: 8 ps uncertainty, 6.4 ps
library hold, the capture register 3.5 ps before the mean, and about 23 ps of derate and
early/late spread on the tree that the reference register (the one nearest the mean) and the
capture register share, which the timer does not credit between an input delay's reference and
a capture clock. Their data paths give 17.5 ps without hold cells, so each needs 2 to 4 cells.
Clocking the input registers X ps earlier removes about 1.02 X of that requirement, but their
own paths into ``u_address_gen.address_data`` then need hold cells: none below zero at X = 10,
87 at X = 20, 566 at X = 30 (FF). A shorter top tree helps these paths little (0.15 ps a ps),
since reference and capture move together. Paths from the partitions need 145 ps and have
163 ps of data path, so none needs a cell.

The worst setup path at SS, ``req_valid`` into ``u_request_port.queue_level[7]`` (+19.5 ps,
sign-off +21.6 ps), is 393 ps of 14 cells from the port. Its capture register's midway arrival
is 9.1 ps after the mean, not before it: the 42.5 ps between the capture register's early
arrival and the reference's late arrival is derate and spread without common-path credit.

**Correlation of the flow's timing with sign-off's** (``scripts/timing_correlation.tcl`` and
``.py``, flow slack less sign-off slack, ps, over every endpoint that the flow read under 40 ps
at FF or 50 ps at TT):

.. list-table::
   :header-rows: 1

   * - Class
     - FF mean / max
     - TT mean / max
   * - paths from input ports
     - 0.89 / 6.02
     - 1.38 / 8.10
   * - between registers
     - -0.18 / 4.86
     - -0.42 / 6.00
   * - scan
     - 0.53 / 4.46
     - 0.86 / 5.67
   * - from the partitions
     - 0.08 / 2.85
     - -0.01 / 3.51

Taking one input of the flow's session at a time over to sign-off's: the mode (``scan_en``
free or held) changes no slack that both time; one corner a session in place of three changes
hold by 0 at FF and 1.1 ps at TT on port paths (the reference register is picked once for all
corners); sign-off's parasitics in place of the flow's own extraction move hold by -1.0 ps on
average and up to -5.9 ps, and leave the two within 0.3 ps on port, scan and partition paths. The
flow's extraction gives nets 10 to 17% more capacitance (median 1.167 times). The timers differ
in two places, both pessimistic in the flow: output ports against a reference register
(-18.8 ps of hold at FF) and gates with two inputs on one net (-7.4 ps). At SS the flow reads
setup 12 to 15 ps lower than sign-off on register and port paths.

So the hold ECO's margins of 16 and 20 ps stood some 10 ps above any measured difference, and
that is where 3,320 of its 3,702 cells went.

Changes
-------

- **ECO margins** (``flow/sgu_top/targets.mk``, ``eco_hold.tcl``): each endpoint is held to the
  measured correlation at each corner, 5 ps at FF and 6 ps at TT between registers and on scan
  paths, 6.5 and 8.5 ps from input ports, in place of 16 and 20 ps. An endpoint counts at the
  corner where it lacks most.
- **Request port clock** (``flow/sgu_top/port_clock_advance.tcl``): the request port's clock
  gate is fed from the tree net above its own, through a buffer sized to bring the 818 input
  registers 15 ps ahead of the mean at SS (13.5 ps reached, 6.4 ps at FF). The script stops
  the flow if a port register lies more than 40 ps from the mean.
- **Clock net rules** (``CTS_ARGS``): the tree builder gave every level above the leaves a
  double-spaced rule, since the partitions cover much of the core. The overflowed gcell edges of
  the first global routes carried those nets; now only the root nets keep the rule.

Trials
------

Each trial is the whole top flow to its final database, 8 threads, on the partition views of
Release 1.2. Hold-fix cells are counted by name in the final DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - What it showed
     - Hold-fix cells (after the tree + ECO)
     - Overflowed edges
   * - 0
     - ECO 1 in the RTL, flow as Release 1.2
     - the new netlist places differently; the ECO patches 3,808 endpoints below 16 or 20 ps
     - 2,807 + 4,373 = 7,180
     - 18
   * - 1
     - leaves of the input registers fed one level higher
     - the moved leaves load the gate's subtree: registers 32 ps after the mean (SS); stopped by
       the 40 ps check
     - not reached
     - not reached
   * - 2
     - each leaf fed from the best of three nets above it, tried one after another
     - each move slowed the next: 849 ps at SS; stopped
     - not reached
     - not reached
   * - 3
     - the clock gate fed from above, aim 30 ps ahead
     - levels are coarse: two levels up gave 32 ps ahead, one register 41.1 ps from the mean;
       stopped
     - not reached
     - not reached
   * - 4
     - aim 15 ps ahead
     - 13.5 ps ahead at SS, 6.4 at FF; 131 fewer cells after the tree
     - 2,676 + 4,513 = 7,189
     - 22
   * - 5
     - aim 25 ps ahead
     - same step as trial 3; stopped
     - not reached
     - not reached
   * - 6
     - trial 4, ECO margins 4 and 6 ps
     - 345 endpoints patched; sign-off slack check: setup +76.3 ps, hold +3.6 ps; flat timing
       +39.4 / +4.95 ps
     - 2,676 + 352 = 3,028
     - 22 (11 of 20 listed edges carry clock nets)
   * - 7
     - clock net rule on the upper half of the levels
     - overflow at the centre pair's corners below the SRAM row
     - 2,676 + 334 = 3,010
     - 12
   * - 8
     - clock net rule on the root nets only
     - 9 edges left, 5 with clock nets, at the SRAM corners and one in front of a partition's pins
     - 2,676 + 339 = 3,015
     - 9
   * - 9
     - trial 8, margins per corner from the correlation, a soft keep-out below each SRAM's pin
       corner
     - the keep-out moved the placement and the overflow elsewhere; stopped in detailed
       routing and taken back
     - not reached
     - 16
   * - 10
     - trial 8, margins per corner from the correlation (the layout of this release)
     - 359 endpoints patched; flow hold after the ECO +6.1 ps at its worst corner
     - 2,676 + 366 = 3,042
     - 9
   * - 11
     - trial 10 with no double-spaced rule on any clock net
     - 7 edges left, 5 of them on M4 in one gcell column under the east corner of the centre
       pair's west SRAM (x 129.4 um, y 127 to 131 um), 1 to 2 tracks over; not adopted, since
       it leaves overflow too and the release run had started
     - not counted
     - 7

Result
------

The layout of trial 10, rebuilt by ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with
the specification lock beside it (run t12 at the top; the partition's run p05 rebuilt, its final
DEF, database, SPEF, LEF and timing views with the digests of Release 1.2's clean build). It ran
twice, whole: on commit ``eee6d8f`` (56 minutes on 15 cores), and on commit ``bfb50e9``, which
adds the global route check of the final top to ``make signoff``; both ended with ``make signoff:
every step passed``, gave the same final databases and SIGNOFF PASS at both levels (top: 29
checks passed, the ``lock``, ``levels`` and ``goals`` checks among them). The figures are those
of the second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (t11)
     - Release 1.4 (t12)
   * - hold-fix cells, repair after the tree / ECO / total
     - 3,119 / 3,702 / 6,821
     - 2,676 / 366 / 3,042
   * - of which request port inputs / scan / between top registers / from the partitions
     - 2,195 / 3,542 / 1,083 / 1
     - 1,183 / 627 / 1,198 / 34
   * - top cells without fill and taps (hierarchy totals)
     - 65,869
     - 61,976
   * - registers' mean clock arrival, SS / FF (ps)
     - 336.1 / 198.3
     - 334.0 / 200.7
   * - input registers of the request port against the mean, SS / FF (ps)
     - -4.3 / -2.6
     - -14.1 / -6.9
   * - partition clock pins, SS / FF (ps)
     - 137.4 / 86.5
     - 146.8 / 90.9
   * - setup at SS, func (sign-off)
     - +21.6 ps
     - +67.3 ps
   * - hold at FF / TT / SS, both modes (sign-off)
     - +13.6 / +17.0 / +17.7 ps
     - +2.7 / +7.8 / +6.5 ps
   * - flat timing, setup SS / hold FF (own script)
     - +27.0 / +7.9 ps
     - +39.4 / +6.1 ps
   * - power at the power virus, TT
     - 220.6 mW
     - 220.1 mW
   * - static IR drop, VDD / VSS; hot spots
     - 1.01% / 1.04%; none
     - 1.013% / 1.037%; none
   * - global route (router's final congestion report)
     - 0 gcell edges
     - 9 gcell edges (M4 5, M2 2, M3 1, M6 1; one or two tracks each); final netlist routed
       again: 8
   * - detailed route; DRC; LVS
     - 0 violations; pass; pass
     - 0 violations; pass; pass
   * - port-register skew, SS (own script; sign-off's figure)
     - 20.0 ps
     - 29.4 ps (22.0 ps)
   * - SLVT share
     - 3.7%
     - 4.7%
   * - logic cells of every level (sign-off's all_levels_cells)
     - 113,030
     - 113,236

The partition's global route ends at 0 (the router's final congestion report of p05, total 0);
the top's at 9, whose list stands in ``build/sgu_top/reports/asap7/sgu_top/base/congestion.rpt``.
The hold ECO routes its new nets incrementally, and that route reports no figure of its own
(the router keeps the earlier route's markers). ``make global-route-check`` therefore routes the
final database globally again with the flow's settings, its wires set aside and nothing written
back: 8 overflowed gcell edges (M4 7, M2 1), 65,260 nets. It fails on a database without wires.
The hold ECO patched 359 endpoints (366 cells), and the flow read its worst hold after the ECO
as +6.1 ps; sign-off read +2.7 ps at FF, 3.4 ps lower, within the 4.9 ps measured on Release 1.2.

The worst setup path at SS is no longer ``req_valid``: the flow reads that path at +107.6 ps,
its capture register at the mean. No change was aimed at it; the new placement and the repair's
cells on its 14-cell cone (SLVT from the port buffer on) account for it.

What failed or was not run
--------------------------

- The global route target (0 overflowed edges) is not met: 9 edges, after three attempts at the
  causes (trials 7, 8 and 9). The detailed route has 0 violations and DRC passes.
- Clocking the input registers further ahead than 13.5 ps was tried and stopped by the flow's own
  40 ps check (trials 3 and 5), because the tree's levels are coarse; 20 ps or more would move
  hold cells into the next stage (about 400 endpoints below 0 at FF, measured at 20 ps).
- The correlation script was run on Release 1.2's top only; on the new layout the sign-off's
  hold (+2.7 ps at FF) is the evidence that the margins cover it.
- A shorter top tree was not tried: the partitions' own insertion sets it, and on port paths it
  would remove only 0.15 ps a ps (the reference and the capture move together).
