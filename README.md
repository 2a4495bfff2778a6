# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed (run t15): four partitions at the corners, the queue SRAMs as three slice pairs across the spine, and its logic with islands of spare cells](runs/sgu_top.png)

**Status: the sources of commit `7498667` are signed off; Release 1.5 = commit `849ddd0`
is the last release.** These sources hold `ret_valid` low in every cycle of the synchronized
core reset, as the interface specification asks, with the top implemented again from that RTL
(t15) and ECO 2 made again on it by its own scripts. `make signoff SIGNOFF_FLAGS=--record` ran
whole and uninterrupted in a clean clone of `7498667` with the specification lock beside
it: `make signoff: every step passed` (188 min), with SIGNOFF PASS for the partition (p10,
28 checks), the base top (t15, 29) and ECO 2 (30) (`runs/s02-clean-signoff.rst`). On the
record commit `d9edc1d` the base top's release bars passed (`--release`, SIGNOFF PASS, 30
checks), and so did the partition's (29 checks). ECO 2's have not run, so these sources are not
yet Release 1.6 (open). Release 1.5 is rebuilt from its commit `849ddd0` with `make signoff`.

## Targets and results

Sign-off figures come from the whole sign-off of each level with `--record` in the clean run of
`7498667` (`runs/s02-clean-signoff.rst`); own checks ("clean build") from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +30.3 ps; top +45.9 ps | p10; t15 |
| Hold at FF, TT and SS | slack at least 0 | partition +1.3 ps at FF, +1.4 ps at TT, +4.2 ps at SS; top +4.2 ps at FF, +10.4 ps at TT, +11.2 ps at SS | p10; t15 |
| Flat timing across the hierarchy, both modes | slack at least 0 | top setup +23.2 ps at SS, hold +1.9 ps at FF, +3.0 ps at SS; partition setup +32.3 ps, hold +1.4 ps at FF (own script) | clean build |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.75 ns, top +4.58 ns | p10; t15 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.179% VDD, 0.166% VSS; top 1.016% VDD, 1.040% VSS | p10; t15 |
| Same at 1.25 times, both levels added | at most 3% | 1.25 x (1.040 + 0.179) = 1.52% | p10 and t15 |
| IR hot spots (specification, Power grid and IR) | none | none at either level (own script) | clean build |
| Global route overflow | none | partition 0; top 4 gcell edges (final netlist routed again: 2) (open) | p10; t15 |
| SLVT share of cells | at most 32% | 3.2% | clean build hierarchy totals |
| Partition utilization | 56% | 56.8% with spares, 56.3% without | p10 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder |
| Port registers against the mean clock arrival | within 47 ps | top 25.9 ps at SS (own script); sign-off 15.3 ps (partition), 23.7 ps (top) | clean build; p10; t15 |
| Standard cells | about 113,000 | 113,330 logic cells of every level (sign-off's all_levels_cells); 146,006 placed with spares, the tree, buffers and taps (4 x 20,628 + 63,494) | t15; clean build |
| SRAM macros | 38 | 38 | clean build hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.4 mW; whole unit 221.1 mW | p10; t15 |
| Die | fixed at RTL freeze | 284.04 x 304.56 um (86,507 um2, the limits' goal); partition 137.052 x 83.97 um (11,508 um2) | t15; p10 |

## Signed-off sources against Release 1.5's targets

The bars are Release 1.5's, held again by the new top (t15) and by ECO 2 on it.

| Target | Bound | Release 1.5 | `7498667` |
|---|---|---|---|
| `ret_valid` in the core reset (interface specification, Core reset alone) | low in every cycle of the synchronized reset, in `func` and with `test_mode` 1 | high in the first cycle (the lock's `reset_core` run fails) | low; the lock's bench passes at both levels and on ECO 2's copy |
| Spare cells | about 1 to 2% of each level's standard-cell area, within a stated distance of every logic cell | partition 30 islands, 1.62%; top 106 islands, 1.92%; 30.3 um at most | partition 30 islands, 330 cells, 1.62%; top 103 islands, 1,133 cells, 1.86%; logic cells within 19.5 / 32.7 um at most (limit 35 um) |
| Revision in tie cells, partner of the other polarity beside each | 8 bits | 8 ties, partners 0.3 to 1.7 um away | 8 ties, partners 0.2 to 1.0 um away, each on a net of its own |
| Setup at SS, sign-off | top at least +40 ps; partition at least +25 ps | +44.4 ps; +30.3 ps | +45.9 ps; +30.3 ps |
| Flat timing | setup not below +26.3 ps, hold at least 0 | +28.4 ps, +4.2 ps | +23.2 ps (below the bar, open), +1.9 ps at FF |
| Hold at FF, TT, SS, sign-off | at least 0 | top +2.2 ps at FF; partition +1.3 ps at FF | top +4.2 ps at FF; partition +1.3 ps at FF |
| Hold-fix cells at the top | at most 3,410 | 2,526 | 3,068 (the count reads 3,086, taking the 18 setup swaps as resized cells) |
| Power at the power virus, TT | at most 222.0 mW | 220.6 mW | 221.1 mW |
| SLVT share | within 32% | 3.2% | 3.2% |
| IR drop and hot spots | 2.0% and 0.4%, none | 1.040%, 0.179%, none | 1.040%, 0.179%, none |
| Global route overflow | partition 0; top not above 9, 0 the target | 0; 3 (final netlist 4) | 0; 4 (final netlist 2) |
| Detailed route, DRC, LVS | 0, pass | 0, pass, pass | 0, pass, pass |
| Port-register skew | within 47 ps | 23.0 ps | 25.9 ps |
| ECO 2: sign-off, setup at SS, hold | SIGNOFF PASS, at least +40 ps, at least 0 at every corner in both modes | SIGNOFF PASS; +44.4 ps; +2.2 ps at FF | SIGNOFF PASS (30 checks); +43.6 ps (the base's path from `req_valid` into `queue_level[7]`, 2.7 ps less than in the base); +4.2 / +10.4 / +11.2 ps at FF / TT / SS in both modes |
| ECO 2: metal only | no cell added, removed, resized or moved; base layers, ports, pins, pin order, outline, clock tree kept | `frozen` passes with all four counts 0; 40 nets on M2 to M4 | `frozen` passes with all four counts 0; M8, M9, V7, V8 held; 39 nets on M2 to M4, 41 counted as rerouted |
| ECO 2: power, IR, route | within the base's figures; the router's figure | 220.6 mW, 1.040%; patched netlist 1 edge | 221.1 mW (+0.0015 mW), IR 1.040%; patched netlist routed again: 2 edges |

## Closed and open

Closed:

- `ret_valid` is low in every cycle of the synchronized core reset, as the
  interface specification asks, in `func` and with `test_mode` 1 (`rtl/sgu_return.sv`, a change
  after the freeze in `runs/rtl-freeze.rst`). The locked main bench checks it in its
  `reset_core` run, which failed on Release 1.5's RTL. The top is implemented again from that
  RTL (t15), its ECO stage repairs setup by moving 18 cells of short paths to a faster threshold
  voltage of the same footprint (the first layout read +35.2 ps at SS against the goal of
  +40 ps), and ECO 2 is made again on t15 by its own scripts
  (`runs/t15-return-valid-reset.rst`).
- CI runs the sign-off command's coverage check at both levels and on ECO 2's patched copy
  (lines and branches 99.7% and 99.5% at the top, 100% in the partition). It runs beside the
  bench and mutant checks and ended 17 s (top), 0 s (partition) and 21 s (ECO 2) after the
  bench, well inside the mutant check (187 to 326 s); CI took 20.8 min in a clean clone with a
  whole sign-off running beside it on the same machine (Release 1.5: 13.6 min on an idle one).
- The documents give `presetn` a minimum with a `clk` term that holds at every `clk` period.
  They count two enabled lanes of one vector on one bank as a bank conflict, include a high
  `ret_valid` in STATUS busy, let either clock stop outside a reset, divide a throughput figure
  by the work of the events after the first, and let a gather with no enabled lane return
  sooner, in request order.
- Release 1.5: islands of spare cells at both levels, placed by query after global placement to
  the plan in the specification's floorplan section, spare scan flops in the scan chains and on
  the clock tree, and the revision in tie cells (ID bits 7:0, a change after the freeze in
  `runs/rtl-freeze.rst`) with partners of the other polarity, each on a net of its own; both
  levels implemented again and signed off (p10, t14, now t15); `make spare-check` checks the spares and
  revision ties on both final layouts and fails on a bad input (`runs/h02-spare-cells.rst`).
- ECO 2 in metal alone on the base top: STATUS bit 1 as a sticky overflow flag and revision
  0x02, patches and bench on a copy (`eco/`, run in CI), a layout script that maps it on the
  spares and two revision partners by query (19 spares on t15), and a metal-only route of the
  changed nets (39 on t15) with every other net held; four group registers take the counters'
  carries through one spare gate each (`runs/x02-eco2-overflow-flag.rst`, and for t15
  `runs/t15-return-valid-reset.rst`). Its sign-off passes with `frozen` counting no cell
  added, removed, resized or moved, `equiv` and `rtl` against the patched RTL, and setup at SS
  +43.6 ps on t15; its own checks (flag bench on its netlist, scan shift through all 61 chains,
  four-state reset, global route) pass, and the flag bench fails on five faulty copies of the
  RTL.
- The flow's timing correlation with sign-off measured again on t13: every hold ECO margin stays
  at or above both measurements, so the margins are unchanged (`runs/h02-spare-cells.rst`).
- Scan inputs get one more cell of delay once a layout is routed: the partition's ten (its first
  sign-off with spares failed hold at TT by 0.15 ps on one), and the top's 21 whose chain starts
  at a top register (flat timing read hold -2.4 ps at SS on one on t13; +3.0 ps on t15).
- `make signoff` no longer lays out the base top again in ECO 2's layout step: the placeholder
  runs of the own checks rewrote the stamp of the partition's layout views.
- Release 1.4: ECO 1 in the RTL (`rtl/sgu_csr.sv`, a change after the freeze listed in
  `runs/rtl-freeze.rst`), the locked main bench whose model saturates, the saturation bench on
  the RTL and on the top's final netlist (`make saturation`, which fails on counters that wrap),
  and the top implemented again from that RTL (`runs/h01-top-respin.rst`).
- The causes of the top's hold fixing, measured on Release 1.2's top before any layout change:
  hold-fix cells by class (`scripts/hold_fix_count.tcl`), clock arrival by register group
  (`scripts/clock_arrival.tcl`) and the correlation of the flow's timing with sign-off's,
  endpoint by endpoint (`scripts/timing_correlation.tcl`). Most of the ECO's cells sat on scan
  paths that met hold by 0 to 16 ps and were padded to its 16 ps margin, some 10 ps above any
  measured difference.
- The hold ECO's margins are the measured correlation at FF and TT (5 and 6 ps between
  registers, 6.5 and 8.5 ps from input ports); hold-fix cells 6,821 to 3,042.
- The request port's clock gate is fed one tree level higher, so its 818 input registers clock
  13.5 ps ahead of the mean at SS (6.4 ps at FF).
- The worst setup path of Release 1.2, `req_valid` into the request port's level counter,
  now reads +107.6 ps in the flow's timing at SS. Its capture register was never early (9 ps
  after the mean in Release 1.2, at the mean now); the new placement and the repair's cells on
  its 14-cell cone took it off the critical list. No change was aimed at it.
- Release 1.4's `make signoff` ran whole and uninterrupted from a clean clone, and the release
  record quotes its summary line (`runs/release-1.4.rst`).
- Every global route in the records gives the router's own figure. The hold ECO's incremental
  route reports none of its own, so `make global-route-check` routes the final top again with
  the flow's settings (8 overflowed edges on Release 1.4's netlist) and fails on a database
  without wires.
- Specification, interface specification, review table with each finding's result, integration
  notes (`doc/`).
- Protocol models of the messages and of the bank pipeline, each under five minutes (`make model`).
- RTL of both levels, the reference model and the self-checking testbench with twelve runs,
  mutants caught above the bars at both levels. The return select's round-robin bound is
  specified and checked by the `latency` run.
- `BANK_QUEUE_DEPTH` set to 4 from the first synthesis (run r01).
- RTL freeze at commit `fb9559c`, with the outlines, which the limits hold as goals on
  `die_area_um2`.
- Every earlier release signed off from a clean checkout with `make signoff` and at the release
  bars (releases 1.0 to 1.4, `runs/release-*.rst`).
- Global route without overflow at both levels in Release 1.2 (t10, p05), IR hot spots cleared
  (t11), power-virus activity, power by group, power-density pictures and IR maps, hand-off
  views with their read-back check, and the own checks at both levels (scan shift, four-state
  reset, flat timing, port register skew, cells, macros and SLVT share, floorplan and scan
  targets, IR hot spots, hold-fix cells, counter saturation).
- Make redoes a stage when the content of its sources changes (stamp files of digests), and each
  level keeps the thread count of its recorded layout, so a rebuild gives the same layout.

Open:

- ECO 2's release bars (`signoff run signoff/sgu_top_eco2.toml --release`) have not run on the
  record commit `d9edc1d`, so the signed-off sources are not yet Release 1.6. The base top's
  and the partition's bars passed there; each configuration's bars take about 10 to 60 min after the
  whole `make signoff`.
- ECO 2 routes the base nets that gain a load anew, so M5 to M7 and V4 to V6 change with M1 to
  M4; only M8, M9 and the vias between them are held. Holding M5 and up needs a route that keeps
  an existing net's wiring and adds the new branch.
- Flat timing at the top reads setup +23.2 ps at SS on t15, under Release 1.4's bar of
  +26.3 ps (t14: +28.4 ps). The path is `scan_out[17]` in `func`, from a register in a
  partition through four top buffers to the port, which carries no data in `func`; the setup
  swaps time the partition through its timing view and did not reach it. Slack stays above 0.
- The top's global route ends with 4 overflowed gcell edges on t15 (final netlist routed again:
  2), 0 the target. On t14 one further attempt at the cause shown by the congestion report (islands of two rows
  kept 3 um clear of Release 1.4's overflowed gcells over their whole width) gave 12 and was not
  adopted.
- The placement trial of ECO 2 read the carries' paths some 150 ps better than sign-off after
  routing, so it did not foresee the first layout's miss.
- The top's hold-fix count swings by about 2,000 cells between near-identical runs (2,525 to
  4,572 in Release 1.5's trials); t15 has 3,068. The count takes the 18 setup swaps for resized
  hold-fix cells and reads 3,086.
- WRAPPED_LANES bits 1 and 2 may rest on random cycles in the sign-off's `rtl` check, as in
  Release 1.3 (this run: 2 of 44,074 compare points, bits 1 and 2 of WRAPPED_LANES, rest on
  20,000 random cycles; `equiv` proves them).
- The main bench cannot reach a saturated counter (2^32 events); saturation is tested by the
  saturation bench, which preloads counters by deposits.
- Two mutants survive, a bank queue entry's clock gate and the second result entry's clock gate
  on the wrong edge. Each loads its register half a cycle early with the same data, and the
  credit rule and the result-room rule keep that register from being read in that half cycle.
  The bench sees only the top's ports and cannot break either rule (`doc/design_review.rst`,
  section Surviving mutants).
- Nothing in `signoff/pending`. The limits' SRAM power (`macro_mw`) adds to each SRAM's Liberty
  power, which we read as a stricter reading of the specification's SRAM power and not as a
  misstated limit.

Known weaknesses:

- The hold ECO's margins rest on the correlation measured on Release 1.2's top and on t13 (the
  larger of the two for each class). The flow's own extraction gives nets 10 to 17% more
  capacitance than the sign-off's, so a margin measured on one layout may not carry over to
  another; the sign-off's hold on t15 (+4.2 ps at FF, +10.4 ps at TT, +11.2 ps at SS) is the
  check.
- The setup swaps' targets (+30 ps between registers, +45 ps from input ports, in the ECO
  stage's own timing) rest on the correlation read on two paths of t15; a new layout may
  correlate otherwise, and sign-off's setup goal is the check.
- The repair after the tree still inserts 3,060 hold buffers on t15, 1,216 of them on request
  port inputs: an input budget's reference register and the capture register share much of the
  tree, on which the timer gives no common-path credit. Clocking the input registers further
  ahead moves the cells into the next stage (run h02: 2,554 cells on the paths into the address
  generator at 24 ps ahead).
- At the top the tree builder gives the spare flops leaves of their own, so their clock is not
  held to the registers' mean; hung on existing leaves after the tree, they broke the clock slew
  limit at TT.
- The input registers are clocked ahead through one extra buffer on the request port's clock
  gate; the tree's levels are 40 to 60 ps apart at SS, so the advance is coarse.
- The partition's SRAM clocks run ahead of its registers by less than the planned 60 ps; no SRAM
  input needs a hold buffer there (p01).
- Each bank SRAM counts its Liberty's internal power (about 3 mW) on top of the specification's
  1.0 mW for IR, so the IR figures rest on about four times the SRAM power that the
  specification takes.
- The sign-off drop analysis draws each partition's current from the middle of its M6 supply
  pins; a partition drawing its current along the whole of each pin would see a lower drop.
- The SRAM edge straps are added after the global route, so the global route does not count
  their tracks; the detailed router routes around them.
- The global route's result moves by tens of edges with small placement changes; the route stops
  rerouting once every overflowed edge still has free tracks.
- The RTL checks are armed by a simulation-only flag with a start value, so that runs from a random
  start state are judged only after the first reset.
- The DRC deck runs on a sample of the die's windows, as the sign-off command draws them.
- The SRAM cells of both GDS files are empty, since the kit has no layout for them; the chip's
  GDS merge must supply them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source, bench, coverage and mutant checks at both levels and on ECO 2's
patched copy, the counter saturation bench on the RTL (and on counters that wrap, where it must
fail), ECO 2's flag bench on its patched RTL and on five faulty copies that must fail, the bench at bank
queue depths 4 and 12, the partition flow through global placement with its flow checks, the
equivalence proof of that netlist, the early constraint check of both levels and the floorplan and
scan holder. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, ECO 2, the sign-off command at each level and for ECO 2, and every own check |
| `make saturation SGU_PARTITION_VIEWS=layout` | the counter saturation bench on the RTL and on the top's final netlist, and on counters that wrap, where it must fail |
| `make spare-check SGU_PARTITION_VIEWS=layout` | the spares and revision ties of both final layouts, their distance from the logic and their power |
| `make eco2-sgu_top SGU_PARTITION_VIEWS=layout` | ECO 2 on the base top: patched copy, its synthesis, the layout on the spares, the metal-only route, GDS and netlist |
| `make eco2-checks`, `make eco2-views` | ECO 2's flag bench on its netlist, scan shift, four-state and global route checks; its hand-off views |
| `make hold-fix-count SGU_PARTITION_VIEWS=layout` | the top's hold-fix cells by class of path, against half of Release 1.2's count |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make depth` | the throughput run at `BANK_QUEUE_DEPTH` 4 and 12 |
| `make finish-sgu_partition`, `make finish-sgu_top SGU_PARTITION_VIEWS=layout` | a level to GDS |
| `make abstract-sgu_partition` | the partition's LEF and Liberty views for the top |
| `make views SGU_PARTITION_VIEWS=layout` | the hand-off views of both levels in `build/views/`, read back together |
| `make activity power-groups power-density` | the power-virus activity of each level, its power by group and the power-density pictures |
| `make ir-hot-spots`, `make ir-maps` | the IR hot-spot list and the IR maps from the sign-off runs' pin voltages |
| `make grid-trial-sgu_top GRID=file.tcl TRIAL=name` | the top's static drop for a grid script on the floorplan, from the macros' power alone |

Required tools, all installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, KLayout and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are in `tools/README.rst`; nothing outside
`tools/` names them.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/`, `tests/` | the self-checking testbench; benches of the own checks; `tests/cases/` the reference model's trace |
| `model/` | the Python reference model |
| `murphi/` | protocol models of the messages and the bank pipeline |
| `constraints/` | SDC by level, with the scan ports in a second file |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table, run records, pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
