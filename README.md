# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed (run t11): four partitions at the corners, the queue SRAMs as three slice pairs across the spine, and its logic](runs/sgu_top.png)

**Status: Release 1.3 is the last release. Release 1.4, a respin of the top with ECO 1 (saturating
event counters, interface specification, Counters) in its RTL, is in progress.** ECO 1 is now in
`rtl/sgu_csr.sv` and its bench changes in `tb/` (the main bench is the specification's locked
bench, whose reference model saturates), and the ECO's own flow (`eco/`, `signoff/sgu_top_eco1.toml`)
has left main. Release 1.3, Release 1.2's databases with ECO 1 as a layout ECO on the top, is
rebuilt from its release commit `a865137` with `make signoff` and `make eco1-views
SGU_PARTITION_VIEWS=layout` (record: `runs/release-1.3.rst`). The figures below are Release
1.3's until the respin's record replaces them.

Release 1.2 itself: both levels are signed off at the release bars on layouts whose global
routes end without overflow and with no IR hot spot (runs p05 and t11). `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `80debef` rebuilt both layouts and gave
SIGNOFF PASS at both levels, and every own check passed (`runs/t11-sram-edge-straps.rst`). The
release bars (`--release`) then passed at both levels on commit `27806d0`
(`runs/release-1.2.rst`). The RTL of the frozen design is the frozen RTL of commit `fb9559c`
(`runs/rtl-freeze.rst`). The open items are listed below; `signoff/pending` is empty.

## Targets and results

The sign-off figures come from runs p05 and t11, the whole sign-off of each level with `--record`
on a clean checkout of commit `80debef` (layouts rebuilt by `make signoff` there), and the own
checks' ("clean build" below) from the same `make signoff` run. Each run's record is in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +34.8 ps; top +21.6 ps | p05; t11 |
| Hold at FF, TT and SS | slack at least 0 | partition +6.1 ps; top +13.6 ps at FF | p05; t11 |
| Flat timing across the hierarchy, both modes | slack at least 0 | top setup +27.0 ps at SS, hold +7.9 ps at FF (+17.2 at SS); partition setup +34.3 ps, hold +5.9 ps (own script) | clean build |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.75 ns, top +4.58 ns | p05; t11 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.19% VDD, 0.17% VSS; top 1.01% VDD, 1.04% VSS (both at partition pins) | p05; t11 |
| Same at 1.25 times, both levels added | at most 3% | 1.25 x (1.037 + 0.189) = 1.5% (VSS) | p05 and t11 |
| IR hot spots (specification, Power grid and IR) | none | none at either level (own script); nearest, top: 0.979% against the 1.0% floor, 4.4% of the limit over its ring against 5% | clean build |
| Global route overflow | none (a production flow routes in detail from a clean global route) | 0 gcell edges at both levels | p05; t11 |
| SLVT share of cells | at most 32% | 3.7% | clean build hierarchy totals |
| Partition utilization | 56% | 56.1% | p05 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder |
| Port registers against the mean clock arrival | within 47 ps | partition 20.4 ps, top 20.0 ps at SS (own script) | clean build |
| Standard cells | about 113,000 | 113,030 logic cells of every level (sign-off's all_levels_cells); 146,313 placed with the tree, buffers and taps (4 x 20,111 + 65,869) | t11; clean build |
| SRAM macros | 38 | 38 | clean build hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.3 mW; whole unit 220.6 mW | p05; t11 |
| Die | fixed at RTL freeze | 284.04 x 304.56 um (86,507 um2, the limits' goal); partition 137.052 x 83.97 um (11,508 um2) | t11; p05 |

## ECO 1 against its targets

The ECO's own targets stand as goals in `signoff/sgu_top_eco1.toml`, beside the locked top
limits, which stay as they are. Figures from run x02 against Release 1.2's top (run t11).

| Target | Goal | Measured |
|---|---|---|
| Cells added / removed (logic cells; fill and taps are not counted) | at most 400 / 100 | 342 / 0 (none resized or moved) |
| Start cells moved, pins, outline, clock tree (`[frozen]`) | unchanged | unchanged (`frozen` passes) |
| Setup at SS, both modes | at least +16.6 ps (Release 1.2 +21.6 ps, less 5 ps) | +20.6 ps func (worst path `req_valid`, untouched); shift +4.58 ns |
| Hold at FF, TT and SS | at least +8.6 ps (Release 1.2 +13.6 ps, less 5 ps) | +13.6 ps FF, +17.0 ps TT, +17.7 ps SS |
| Static IR drop, top | within 2.0%, no hot spot | 1.013% VDD, 1.037% VSS; no hot spot (own script) |
| DRC, LVS | pass | pass, pass |
| Incremental global route / detailed route | no overflow / 0 violations | no congestion reported / 0 violations |
| Equivalence with the synthesis of the patched RTL | proved | every point proved (`equiv`); `rtl` rests 2 of 44,024 points on random cycles |
| Counter saturation on RTL and netlist | tested | saturation bench passes on both, fails on the frozen RTL (own script) |
| Flat timing, port skew (own scripts) | at least 0; within 47 ps | setup +26.3 ps, hold +7.9 ps at FF; 20.0 ps |
| Power at the power virus, TT | estimate | 220.61 mW (Release 1.2 220.60 mW) |

## Closed and open

Closed:

- ECO 1, saturating event counters (Release 1.3): RTL and bench patches in
  `eco/saturating_counters`, the layout script on the released top (342 cells added, none
  removed, resized or moved, no start cell moved), its sign-off configuration with a `[frozen]`
  table (ports, pins, pin order, outline, clock tree and placement unchanged), the saturation
  bench on the patched RTL and on the ECO's final netlist (it fails on the frozen design), and
  the ECO's own checks in `make signoff` (`runs/x01-eco1-saturating-counters.rst`).
- Specification, interface specification, review table with each finding's result, integration
  notes (`doc/`).
- Protocol models of the messages and of the bank pipeline, each under five minutes (`make model`).
- RTL of both levels, the reference model and the self-checking testbench with twelve runs; 100%
  of lines and branches covered, mutants caught above the bars at both levels (29 of 30 and 20
  of 20 in each draw). The return select's round-robin bound is specified and checked by the
  `latency` run, which now catches the select mutant (partition 17).
- `BANK_QUEUE_DEPTH` set to 4 from the first synthesis (run r01).
- RTL freeze at commit `fb9559c`, with the outlines, which the limits now hold as goals on
  `die_area_um2` (the `lock` and `goals` checks pass at both levels).
- Both levels signed off on the rebuilt layouts (p03, t07) and at the release bars (release 1.0),
  again after the hold ECO change (p04, t09) and at the release bars (release 1.1), after the
  global route changes (p05, t10) and after the SRAM edge straps (p05, t11), each from a clean
  checkout with `make signoff`, and at the release bars (release 1.2, on p05 and t11).
- The top's hold after the t07 changes: the hold ECO patches endpoints between registers to
  16 ps and those fed from input ports to 20 ps, where the sign-off reads hold tighter than the
  ECO's own timing; the top's hold at FF is +13.3 ps (t06 +11.9, t07 +9.0), so every IR hot-spot
  change ends at or above the slack it started from (`runs/t09-top-hold-margins.rst`).
- Global route without overflow at both levels (t10, p05): the queue SRAMs stand as three slice
  pairs, each facing a channel of its own, so that no SRAM wire crosses another SRAM; the row
  stands 6.48 um above the band's middle, cell-free strips lie in front of the partitions' pin
  rows, the band's M6 straps are 0.16 um wide, the placer spreads crowded cells harder at both
  levels and the partition is placed at density 0.58. The top went from 500 edges (t06) to 154
  (t07) and to 0, the partition from 19 to 0 (`runs/t07-top-global-route.rst`,
  `runs/t08-global-route-trials.rst`, `runs/t10-global-route-without-overflow.rst`).
- The top's ECO judges hold at the typical corner too, with the partition's typical view, and
  puts taps into rows that lost theirs under the pin strips (t10).
- IR hot spots cleared at both levels on the layouts of Release 1.1 (`runs/ir-hot-spots.rst`):
  the partition's M5 straps every 2.7 um (drop 0.28% to 0.18%) and the spacing of clock and port
  buffers at the top (1.22% to 1.04%). The three spots that t10 brought back beside the west
  SRAM are cleared in t11: each stood where rails ended far from a strap of their own net (M5
  straps stopping 1.4 um short of the SRAM's bottom edge; a VDD strap in the halo with no rail to
  join, so the channel's VDD rails ran 5.3 um to their first strap). Straps added at every SRAM
  edge before the detailed route close those ends; the global route is t10's, unchanged
  (`runs/t11-sram-edge-straps.rst`, change 6).
- Power-virus activity of each level (`make activity`), power by group, power-density pictures
  and IR maps with their scale and limit (`runs/activity-power-virus.rst`, `runs/*.png`).
- Hand-off views (`make views`) with their read-back check, which fails on a bad LEF.
- Own checks at both levels: scan shift through every chain, the four-state reset check, flat
  timing across the hierarchy, port register skew, cells, macros and SLVT share, floorplan and
  scan targets, IR hot spots.
- Make redoes a stage when the content of its sources changes (stamp files of digests), and each
  level keeps the thread count of its recorded layout, so a rebuild gives the same layout.

Open:

- WRAPPED_LANES bits 1 and 2 of the ECO's netlist rest on 20,000 random cycles in the
  sign-off's `rtl` check and not on a proof; `equiv` proved them against the synthesis of the
  patched RTL.
- The main bench cannot reach a saturated counter (2^32 events), so the ECO's coverage is 99.7%
  of lines and 99.5% of branches; saturation is tested by the ECO's own bench, which preloads
  counters by deposits that the sign-off's bench may not make (`runs/x01-eco1-saturating-counters.rst`).
- The top's setup fell from +65.4 ps (t09) to +20.0 ps (t10) and is +21.6 ps on t11 (the same
  placement), below t06's +37.2 ps: the worst
  path is the input `req_valid` into the request port's level counter, whose register's clock
  arrives 44 ps before the mean arrival that the port budget counts from. A placement one
  setting apart (trial f1, 3 overflowed edges) read +41.8 ps. The partition's setup fell from
  +39.4 to +34.8 ps and its hold from +7.9 to +6.1 ps. Every timing target is met.
- Two mutants survive, a bank queue entry's clock gate and the second result entry's clock gate
  on the wrong edge. Each loads its register half a cycle early with the same data, and the
  credit rule and the result-room rule keep that register from being read in that half cycle.
  The bench sees only the top's ports and cannot break either rule, so neither can be shown
  (`doc/design_review.rst`, section Surviving mutants). A check bound into every clock-gate
  wrapper was tried: the sign-off's design check rejects a bench that reaches inside the design,
  and its mutant runs have no wrapper module to bind to, so it saw nothing and is not kept.
- Nothing in `signoff/pending`. The limits' SRAM power (`macro_mw`) adds to each SRAM's Liberty
  power, as noted under known weaknesses, which we read as a stricter reading of the
  specification's SRAM power and not as a misstated limit.

Known weaknesses:

- The hold ECO patches to margins of 16 and 20 ps on its own reading of the routed top, which
  reads port paths about 5 ps and paths between registers about 2 ps above the sign-off, and
  adds or resizes 3,703 cells on t11 (t10: 3,712; t09: 5,486); the margins rest on the paths
  measured in t07.
- The repair after the top's tree inserts hold buffers on request port inputs, from the 0 ps
  minimum input delay of the port budgets (t06, t07).
- The partition's SRAM clocks run ahead of its registers by less than the planned 60 ps; no SRAM
  input needs a hold buffer there (p01).
- Each bank SRAM counts its Liberty's internal power (about 3 mW) on top of the specification's
  1.0 mW for IR, so the IR figures rest on about four times the SRAM power that the
  specification takes.
- The sign-off drop analysis draws each partition's current from the middle of its M6 supply
  pins, and the top's worst drop now stands there (t07); a partition drawing its current along
  the whole of each pin would see a lower drop.
- The two top changes for the global route and for the IR map were built and measured together.
- The nearest window to an IR hot spot at the top, under the west SRAM's corner, reads a worst
  pin of 0.979% against the 1.0% floor and stands 4.4% of the limit over its ring against 5%
  (t11); a denser cluster there could make it a spot again. About 0.4% of the top's worst VSS
  drop lies in the spread through the M8 and M9 mesh from bumps 46 um or more away (a trial
  estimate, `runs/t11-sram-edge-straps.rst`); the mesh's straps were not widened.
- The SRAM edge straps are added after the global route, so the global route does not count
  their tracks; the detailed router routes around them (0 violations). Added before placement
  they moved the placement and the global route ended with 2 to 4 overflowed edges.
- The sign-off's IR check run alone (`--only ir`) in a folder without the partition's own
  sign-off run gave the partitions 0 W; whole runs count each at its own run's power.
- The global route's result moves by tens of edges with small placement changes (9 to 46 edges
  from one starting point in t10's trials); the adopted settings end at 0, and one setting apart
  (trial f1) ended at 3. The route stops rerouting once every overflowed edge still has free
  tracks, whatever the number of rounds allowed.
- The flow's `congestion.rpt` of the top keeps the listing of the router's fifth round (2 edges),
  which its last round cleared; the log's final congestion report gives 0.
- The RTL checks are armed by a simulation-only flag with a start value, so that runs from a random
  start state are judged only after the first reset.
- The DRC deck runs on a sample of the die's windows, as the sign-off command draws them; the
  releases ran it again with other seeds (`runs/release-1.0.rst`, `runs/release-1.1.rst`,
  `runs/release-1.2.rst`).
- The SRAM cells of both GDS files are empty, since the kit has no layout for them; the chip's
  GDS merge must supply them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source, bench and mutant checks at both levels, the bench at bank
queue depths 4 and 12, the partition flow through global placement with its flow checks, the
equivalence proof of that netlist, the early constraint check of both levels and the floorplan and
scan holder. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, ECO 1 included, the sign-off command at each level and on the ECO, and every own check |
| `make eco1-sgu_top SGU_PARTITION_VIEWS=layout` | ECO 1: the patched copy in `build/eco1`, its synthesis, and the layout script on the released top (flow variant `eco1`) |
| `make eco1-checks SGU_PARTITION_VIEWS=layout` | the own checks on the ECO's top, the saturation bench (RTL and netlist) and the ECO scripts' bad inputs |
| `make eco1-views SGU_PARTITION_VIEWS=layout` | the hand-off views with the ECO's top, in `build/views-eco1/` |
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
| `eco/` | ECO 1: its patches, layout script and make rules |
