h02: spare cells and a metal-programmable revision at both levels (Release 1.5 base)
=====================================================================================

Release 1.4 held no spare cell, and its ID register's revision was a constant that synthesis
folded into the read multiplexer, so a fix after tape-out would have needed every mask again.
This run gives both levels islands of spare cells to the plan in the specification's floorplan
section (Spare cells), and makes the revision (ID bits 7:0, 0x01) a tie cell a bit with a tie
of the other polarity beside it. Both levels were implemented again: the partition first (p10),
then the top on its views (t13).

What was built
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (p10)
     - Top (t13)
   * - islands (by squares / for outlying logic)
     - 30 (26 at 17 um / 4)
     - 106 (100 at 18 um / 6)
   * - spare cells, of which scan flops
     - 330, 60 (each of four copies)
     - 1,166, 212
   * - cells by type, each island
     - 2 ``SDFHx1``, 2 ``INVx2``, ``NAND2x2``, ``NOR2x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x2``, ``XOR2x2``, ``BUFx4f``, ``TIELOx1``
     - same
   * - spare area, share of the standard cells
     - 55.5 um2, 1.62%
     - 196.3 um2, 1.92%
   * - logic cell to its nearest island, after global placement (limit 20 um)
     - 17.1 um at most, 7.8 um on average
     - 19.6 um at most, 8.0 um on average
   * - same, final layout, from the island's middle (limit 35 um)
     - 19.5 um at most, 8.0 um on average
     - 30.3 um at most, 8.2 um on average
   * - spare flops' clock at FF, against the registers' mean
     - 110.8 to 125.4 ps, mean 118.2 (mean 111.6), hung on the tree after it is built
     - served by the tree builder
   * - spares' power at TT (power-virus activity; flops' clock pins nearly all of it)
     - 0.104 mW, leakage 0.53 uW (each copy)
     - 0.350 mW, leakage 1.88 uW

The partition's utilization is 56.8% with the spares and 56.3% without them, on its unchanged
outline (Release 1.4: 56.1%). Figures come from ``make spare-check`` and the flow logs of the
clean build; the check also finds each revision bit's tie by the read-multiplexer pin that it
drives and its partner of the other polarity 0.3 to 1.8 um away, and fails on the partition
taken as a top, which has no ID register.

Trials
------

Every top trial ran the whole flow (about five minutes on eight threads); the hold-fix count is
``make hold-fix-count`` on the hold ECO's final database, the overflow the router's final
figure.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold-fix cells
     - Overflow (gcell edges)
     - Flow setup (ps)
   * - A
     - spares added, spare flops on the clock net while the tree is built
     - 3,412 (96 on scan paths into spare flops, clocked some 40 ps after the mean)
     - 9
     - 37.0
   * - B
     - spare flops off the net during the tree, hung after it on the tap nearest the mean
     - 2,807
     - 9 (11 tracks), island 053 among them
     - 38.5
   * - C
     - the further attempt at the overflow: islands of two rows, the whole island 3 um clear
       of t12's overflowed gcells and the keep-outs
     - 4,311
     - 12, in the M4 column under the centre pair's west SRAM
     - 28.5
   * - p08
     - partition: port hold also checked against the three registers nearest each corner's
       mean (see below); four top runs on it, with three feeds of the request port's clock
     - 3,936 to 4,572
     - 1
     - 24.1 to 49.1
   * - D
     - partition p10 (B's partition with its scan inputs delayed after routing), top as B
     - 2,525
     - 1
     - 45.6
   * - E
     - as D, at most three spare flops on one tree net (D put 26 on one leaf, whose clock slew
       at TT reached 93 ps in sign-off)
     - 2,540
     - 2
     - 42.3
   * - t13
     - as D, but the top's spare flops stay on the clock net while the tree is built (E still
       took 19 leaf pins over the 60 ps clock slew limit at TT, to 81 ps)
     - 2,533
     - 3
     - 28.4

C was not adopted: it moved the overflow rather than removing it, and took the tree to
4,311 hold-fix cells. The top's hold-fix count swings between runs whose inputs differ only
slightly (the placer is timing-driven and reads the partition's views), mostly on the request
port's inputs and on the paths from its registers into the address generator. In the p08 runs
the request port's gate could only be fed 2 ps or 24 ps ahead of the mean; 24 ps cost 2,554
cells on the paths into the address generator. The feed rule of Release 1.4 stands.

Partition hold at TT
--------------------

The first sign-off of the partition with spares (p06) failed hold at TT by 0.15 ps, from
``scan_in[0]`` into its chain's first flop, which the repair after the tree had met by 6 ps at
FF in its own timing (+0.5 ps at FF in sign-off). Sign-off picks the port budget's reference
register one corner a session, and the flow one for all corners. Adding the typical corner to
the flow's repair (setup fell to +16 to +25 ps in the abstract's timing), a 7 ps hold margin
(the same path still -0.2 ps), and checking port hold against the three registers nearest each
corner's mean (p08: hold +4.2 ps, setup +25.9 ps, but every top on it over the hold-fix bound)
were tried. p10 keeps p06's layout and gives each of the ten scan inputs one more buffer once the
layout is routed, with the changed nets routed again: sign-off slack passes at every corner.

Correlation of the flow's timing with sign-off's on t13
-------------------------------------------------------

``scripts/timing_correlation.tcl`` and ``.py`` on t13's final database against its sign-off
timing, flow slack less sign-off slack over the worst 200 endpoints of each class, hold (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - FF max, t13 (Release 1.2)
     - TT max, t13 (Release 1.2)
     - ECO margin FF / TT
   * - paths from input ports
     - 2.19 (6.02)
     - 3.66 (8.10)
     - 6.5 / 8.5
   * - between registers
     - 4.75 (4.86)
     - 5.40 (6.00)
     - 5 / 6
   * - scan
     - 4.48 (4.46)
     - 5.46 (5.67)
     - 5 / 6
   * - from the partitions
     - 0.97 (2.85)
     - 0.83 (3.51)
     - 5 / 6

Every margin stays at or above both measurements, so the hold ECO's margins are unchanged. The
flow's clock arrivals read 2.4 to 2.8 ps earlier than sign-off's on average.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``ec142c2`` with the specification
lock beside it: SIGNOFF PASS for the partition (28 checks) and the base top (29 checks), then
the IR hot spots, hand-off views with their read-back, scan shift, the four-state reset check,
port-register skew, the own checks' bad inputs, cells, macros and SLVT share, both floorplan
checks, the depth runs, the hold-fix count, the global route of the final top, counter
saturation and the spare check passed, and flat timing failed at the top (below). The run was
stopped by hand during ECO 2's layout step. Its databases equal the working build's bit for
bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (p05, t12)
     - Release 1.5 base (p10, t13)
   * - partition setup at SS / hold (worst corner), sign-off
     - +34.8 / +6.1 ps
     - +30.3 / +1.3 ps (FF)
   * - top setup at SS / hold at FF, TT, SS, sign-off
     - +67.3 / +2.7, +7.8, +6.5 ps
     - +44.4 / +2.2, +8.0, +8.4 ps
   * - flat timing at the top, setup SS / hold (own script)
     - +39.4 / +6.1 ps
     - +28.4 / -2.4 ps at SS, from ``scan_in[54]`` (fails)
   * - power at the power virus, TT, whole unit / one partition
     - 220.1 / 40.3 mW
     - 220.6 / 40.4 mW
   * - IR drop, top / partition
     - 1.037% / 0.189%
     - 1.040% / 0.179%, no hot spot
   * - hold-fix cells at the top (bound 3,410)
     - 3,042
     - 2,533
   * - global route, top (final netlist routed again)
     - 9 (8)
     - 3 (1)
   * - cells: logic of every level / placed at the top
     - 113,236 / 61,976
     - 113,068 / 62,937
   * - SLVT share
     - 4.7%
     - 3.2%
   * - port-register skew at the top, SS (own script)
     - 29.4 ps
     - 23.0 ps

t14: revision partners with nets of their own and delayed top scan inputs
--------------------------------------------------------------------------

ECO 2's first sign-off counted 2 cells added where ``base_layers`` found none: the two revision
partners that it used had no connected pin in t13, and were not counted as cells of its start.
Each partner now drives a net of its own with no load (``revision_partner_B_out``); an ECO adds
the multiplexer's input to that net. Flat timing on t13 missed hold by 2.4 ps at SS from
``scan_in[54]`` into its chain's first register, so the scan-input delay of the partition
(``flow/common/scan_in_delay.tcl``) now serves the top too: one ``BUFx2_ASAP7_75t_R`` on each of
the 21 scan inputs whose chain starts at a top register, after the detailed route. The 40 scan
inputs whose chain starts in a partition are left as they are: with a cell on all 61 the flow's
setup at SS fell from +28.4 to +16.3 ps, on ``scan_in[11]`` into ``u_partition1``'s scan input,
which the functional mode times against the clock.

The partition's layout is unchanged bit for bit (p10). The top (t14) keeps t13's placement,
tree and global route (the flow's logs match line for line up to the global route, with 2,513
hold buffers after the tree); the detailed route and what follows differ.

t14 in the clean run of ``4ea3e60`` (``runs/release-1.5.rst``): SIGNOFF PASS, setup at SS
+44.4 ps, hold +2.2 / +9.8 / +12.3 ps at FF / TT / SS (t13: +2.2 / +8.0 / +8.4), power 220.6 mW,
IR 1.040%, hold-fix cells 2,526, global route 3 overflowed edges (final netlist routed again: 4),
flat timing setup +28.4 ps and hold +4.2 ps at FF, +13.2 ps at SS; the spare check finds the
eight partners 0.3 to 1.7 um from their ties, each on a net of its own.

Open
----

- The top's global route ends with 3 overflowed gcell edges (final netlist routed again: 1 on
  t13, 4 on t14), against 9 in Release 1.4; 0 stays the target.
- Flat timing at the top missed hold by 2.4 ps at SS on t13 from ``scan_in[54]`` into its
  chain's first flop; t14 delays the top's scan inputs that start a top chain, and flat timing
  reads +13.2 ps at SS and +4.2 ps at FF (release record).
- The hold-fix count swings by some 2,000 cells between near-identical runs; t13 has 2,533, t14
  2,526.
- At the top the tree builder gives the spare flops leaves of their own, so their clock is not
  held to the registers' mean, and scan paths into them may need hold cells.
