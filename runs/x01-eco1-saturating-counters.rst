x01: ECO 1, saturating event counters on the released top
=========================================================

The seven event counters of the APB register map wrapped modulo 2^32, so software that samples
them at long intervals could not tell a wrapped count from a small one. From Release 1.3 they
saturate at 0xFFFF_FFFF and hold there until CTRL bit 2 or ``rst_n`` clears them; WRAPPED_LANES
saturates on the sum of its up to 16 lanes (interface specification, Counters). The change is an
ECO on the released top: the frozen design's RTL, bench and layout scripts stay as they are, and
``make`` still rebuilds the Release 1.2 databases.

Change
------

- ``eco/saturating_counters/sgu_csr.patch``: each counter adds into a 33-bit sum, and a carry
  out loads all ones.
- ``eco/saturating_counters/bench.patch``: the main bench's reference model saturates, and a
  new bench ``tb/sgu_counter_tb.sv`` checks saturation (below).
- ``eco/eco.mk``: make copies ``rtl/``, ``tb/`` and ``tests/`` to ``build/eco1``, applies the
  patches, writes a design description that names the copy, and synthesizes the patched RTL with
  the top's own settings (the equivalence reference).
- ``eco/saturating_counters/layout.tcl``: the layout change, on the hold ECO's final database of
  the released top (run t11), written as the flow variant ``eco1``; the stock final stages then
  fill metal and write the GDS.
- ``signoff/sgu_top_eco1.toml``: the ECO's configuration, with the locked top limits, the
  patched copy's design and bench, a ``[frozen]`` table and the ECO's own goals.

The layout script
-----------------

No tool computes a functional patch, so the cell changes are written in the script, and every
object is found by query:

- The counter registers by name (``u_csr.g_counter[K].count_q[B]``, 7 x 32).
- The clear-or-reset term of the synthesized next state has no name. The script takes the inputs
  of one counter bit's next-state gate, traces each back through buffers and inverters, and keeps
  the one net that, held at 1 by case analysis, makes all 224 next-state pins constant 0
  (``_017727_``, 224 of 224).
- A counter passes the top exactly when its bits from bit L up are all ones and its next-state
  bit L is 0 without a clear, where L is the lowest bit above the widest increment: bit 0 for
  the six +1 counters and bit 5 for WRAPPED_LANES. For each counter: ORs of up to five register
  QN outputs, NORs of those with the clear term, a NAND for "not ready", a BUFx12f on it and one
  on next-state bit L, one NOR2x2 for each of four groups of nearby registers (ready and not bit
  L), and an OR2 ahead of every D pin.

Each new cell starts at what it serves (an OR at its register, a group's NOR at the mean of its
registers, the rest at the mean of the counter's registers), and detailed placement moves only
new cells, with every start cell locked: largest move 1.6 um, and the script stops if a start
cell moved. Global route runs incrementally on the 797 nets that a new cell touches, their old
wires destroyed, then detailed route, fill and supplies again.

Cells added, by the script's own names (``eco1_*``): 224 OR2x2 (27 of them SLVT, for the bits
that had under 80 ps of setup before the ECO), 27 OR5x1, 21 OR4x1, 13 NOR3x1, 8 NOR2x1, 28
NOR2x2, 7 NAND3x1 and 14 BUFx12f; 342 in all, 14 of them buffers. None was removed, resized or
moved.

Layout trials
-------------

Each trial is the whole script on the start database (about 2 minutes); slack is the script's own
timing after the ECO at SS with its extracted parasitics (before the ECO it read +19.91 ps setup,
+15.76 ps hold).

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Trial
     - Worst setup
     - What the path showed
   * - 1: every new cell at the mean of what it connects; one AND3x4 drives the 32 ORs
     - -228.68 ps (34 ends)
     - ORs pulled toward the far AND; 40.9 fF on one OR's output, 339 ps slew at the D pin
   * - 2: ORs at their registers, the AND through four buffers by quarters (x, then y)
     - -51.65 ps (8)
     - WRAPPED_LANES: next-state bit 5 comes late from the adder, then four stages
   * - 3: bit L joins last, in one NOR2x2 for each quarter
     - -158.07 ps (8)
     - WRAPPED_LANES bits 0 to 3 stand at x 21 to 29 um, the rest at x 261 um; quarters by x and
       y mixed both, and bit 5's gate drove 32 fF
   * - 4: groups by place (four clusters from the farthest points), BUFx4f on bit L
     - -134.70 ps (32)
     - the APB clear's path (its 943 ps maximum delay): the NAND3x1 drove 65.5 fF across the
       counter, 850 ps slew
   * - 5: BUFx12f on "not ready"
     - +9.15 ps
     - bit L's BUFx4f drove 58.9 fF to the west group, 93 ps of wire
   * - 6: BUFx12f on bit L too (run x01)
     - +19.73 ps
     - the worst is the APB clear's path into WRAPPED_LANES bits 0 to 3; in the clock's own
       group the worst is GATHER_VECTORS bit 31, +20.76 ps. The rule for SLVT ORs read each
       bit's slack after its D pin had been moved to the new net, unconstrained, so it chose none
   * - 7: the slack read before the D pin moves (adopted, run x02)
     - +19.73 ps
     - 27 ORs SLVT; GATHER_VECTORS bit 31 +26.28 ps, the APB clear's path unchanged

Every trial routed with 0 violations, and hold stayed at +15.76 ps.

Verification
------------

The bench that the sign-off command runs may not reach inside the design, and 2^32 events
cannot be simulated, so saturation has a bench of its own, run by ``make eco1-saturation``
(``scripts/counter_saturation.py``). It preloads a counter near its top while its clock is low
and the unit idle: on the RTL by a deposit into the register, on a netlist by driving the
flip-flop model's inner data and clock nets for one forced edge (the model keeps its state in a
primitive that no statement can write). The bench checks that the value stands and stays over
the next clock edge. Events then come from real requests and every value is read over APB:

- each +1 counter measured, preloaded that far below the top, landing on 0xFFFF_FFFF and holding
  over two more stimuli;
- WRAPPED_LANES reaching the top by 16 lanes, passing it by 16 lanes from 0xFFFF_FFF8, and
  holding;
- counters at the top and one below it while CTRL bit 0 is 0;
- clear by CTRL bit 2 and by ``rst_n`` after saturation, and counting again from 0;
- an APB read in each of 32 cycles around saturation, which must give the old or the saturated
  value, both seen (WRAPPED_LANES and GATHER_VECTORS).

It passes on the patched RTL and on the ECO's final netlist with the partition's, and fails on
the frozen RTL (``counter 0 after further events at the top: read 00000001``) and on the frozen
synthesis and final netlists. The layout script stops on a database without the counters (the
partition's: ``found 0 counters, not 7``).

Sign-off
--------

Run x01: ``signoff run signoff/sgu_top_eco1.toml -j 8 --record`` in the build of commit
``eae7c39`` (trial 6's layout, without the SLVT ORs). Every check passed but two: ``frozen`` stopped because the
command's reader cannot open the layout tool's database as the start (schema 0.139 against
0.129), and ``goals`` lacked the frozen figures. With the start given as the released top's DEF
(commit ``5aa6cdb``), ``--only frozen,goals`` passed ``frozen`` (ports, pins, pin order,
outline, clock tree and placement unchanged) with 342 cells added, 0 removed, 0 resized, 0 moved
and 797 nets rerouted; the figures of the two runs follow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 top (t11)
     - ECO 1 (x01)
     - ECO target
   * - Setup, func, SS
     - +21.6 ps
     - +22.6 ps
     - at least +16.6 ps
   * - Setup, func, TT and FF
     - +157.0 / +228.4 ps
     - +156.5 / +228.2 ps
     - at least 0
   * - Hold, func, FF (TT, SS)
     - +13.6 ps (+17.0, +17.7)
     - +13.6 ps (+17.0, +17.7)
     - at least +8.6 ps
   * - Shift mode setup, SS
     - +4.583 ns
     - +4.584 ns
     - at least 0
   * - Static IR, top
     - 1.037%
     - 1.037% (VDD 1.013%, VSS 1.037%, at partition pins)
     - 2.0%, no hot spot
   * - Power at the power virus, TT
     - 220.60 mW
     - 220.61 mW
     -
   * - Placed cells, top
     - 65,869
     - 66,211
     -
   * - Cells added / removed
     -
     - 342 / 0
     - at most 400 / 100
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
   * - Coverage, lines and branches
     - 100% / 100%
     - 99.7% / 99.5%
     - 90%
   * - Mutants
     - 96.7%, control 100%
     - 96.7%, control 100%
     - the command's bars

``rtl`` notes that 2 of 44,024 compare points (WRAPPED_LANES bits 1 and 2) rest on 20,000
random cycles, not a proof; ``equiv``, which compares the final netlist with the synthesis of
the patched RTL, proved every point. Coverage fell because the main bench never reaches the
saturating branch; the saturation bench does, outside the command. The placed-cell count rose by
342, the logic count of the command (``all_levels_cells``) by 206.

Run x02: the layout of trial 7 (commit ``a599a0b``; the sources of ``269aabb``), built in a
clean clone with an empty build folder and the specification lock beside it (``make
eco1-sgu_top``, on the released top that ``make signoff`` had rebuilt there), and ``signoff run
signoff/sgu_top_eco1.toml -j 8 --record``: SIGNOFF PASS, 30 checks passing (``frozen`` and
``goals`` among them) and antenna, rebuilt, faults and record not applicable
(``runs/sgu_top_eco1.signoff.txt``). Its final DEF has the digest of the project build's. Setup
at SS is +20.6 ps, 1.0 ps below Release 1.2: the worst path is still ``req_valid`` into the
request port's level counter, which the ECO does not touch; the counters' worst, the APB clear
into WRAPPED_LANES bit 3, reads +53.4 ps. Hold at FF +13.6 ps, TT +17.0 ps, SS +17.7 ps; shift
setup +4.58 ns; IR 1.037%; power 220.61 mW; 342 cells added, 0 removed, resized or moved, 795
nets rerouted; DRC, LVS and routing pass.

Own checks of x02 (the steps of ``make eco1-checks`` in the clean clone): scan shift through 61
chains, four-state reset (1500 core cycles), flat timing setup +26.28 ps at SS and hold +7.88 ps
at FF (t11 +27.03 and +7.88), shift mode passes, port-register skew 20.0 ps at SS, no IR hot spot
(worst 1.013% VDD, 1.037% VSS), floorplan and scan targets pass, 146,655 placed cells, 38 SRAMs,
SLVT 3.7%; the saturation bench passes on the patched RTL and the final netlist and fails on the
frozen RTL; the layout script stops on the partition's database. ``make eco1-views`` built the
views with the ECO's top and read them back (top ``func`` +15.76 ps hold at FF in the read-back).

Own checks of x01 (working build of commit ``5aa6cdb``, trial 6's layout): scan shift through 61 chains
passes, the four-state reset check passes (1500 core cycles), flat timing in func at SS reads
setup +20.76 ps (t11 +27.03 ps, now the GATHER_VECTORS bit 31 path through its OR), no IR hot
spot (worst 1.013% VDD, 1.037% VSS), floorplan and scan targets pass, SLVT 3.7%, 38 SRAMs.

What failed or was not run
--------------------------

- ``frozen`` errored in x01 on the database start, as above; the DEF start serves.
- A second whole run in the project build, to record beside the clean run, was killed by the
  machine running out of memory (three top-level runs at once) and was not repeated.
- The ECO configuration's ``--release`` run passed on x02's committed record (``runs/release-1.3.rst``).
- The incremental global route prints no overflow figure; it wrote no congestion report, which
  it writes only when edges overflow.
- Top mutant 9 (a result entry's clock gate on the falling edge) survives again. A bench check
  bound into every clock-gate wrapper (the gated clock must rise only while its root clock is
  high) was tried in the main bench: the command's ``design`` check rejects it
  (``bench/inside`` at the bind), and in the mutant runs the RTL is simulated as the command's
  own flattened netlist, in which the wrapper module no longer exists, so the bound check saw
  nothing and the mutant survived (run of ``--only design,bench,mutants``). The check is not
  kept.
