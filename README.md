# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed (run t12): four partitions at the corners, the queue SRAMs as three slice pairs across the spine, and its logic](runs/sgu_top.png)

**Status: Release 1.4 = commit `1e55abc`, a respin of the top with ECO 1 (saturating event
counters, interface specification, Counters) in its RTL.** The top was implemented again from
`rtl/sgu_csr.sv` with ECO 1 in it, and its hold-fix cells were cut at their causes: the hold
ECO now holds each endpoint to the measured correlation of its timing with the sign-off's, in
place of margins of 16 and 20 ps, and the request port's clock gate is fed one tree level
higher, so that the 818 input registers clock ahead of the mean. Hold-fix cells fell from 6,821
to 3,042. The partition is Release 1.2's, rebuilt bit for bit (its RTL did not change, and its
synthesis reads only its own files). Run record: `runs/h01-top-respin.rst` (causes measured on
Release 1.2's top, trials, result); release record: `runs/release-1.4.rst`. `make signoff
SIGNOFF_FLAGS=--record` ran whole in a clean clone of commit `bfb50e9` with the specification
lock beside it: SIGNOFF PASS at both levels and every own check passing (52 minutes on
15 cores; an earlier whole run on `eee6d8f` gave the same databases); the release bars
(`--release`) then passed at both levels on commit `1e55abc`, which adds only the record and
documents. The figures below come from those runs (partition
p05 rebuilt, top t12).

Release 1.3 (Release 1.2's databases with ECO 1 as a layout ECO on the top) is rebuilt from its
release commit `a865137` with `make signoff` and `make eco1-views SGU_PARTITION_VIEWS=layout`
(`runs/release-1.3.rst`).

## Targets and results

Sign-off figures come from the whole sign-off of each level with `--record` in the clean clone
of `bfb50e9`; own checks ("clean build") from the same `make signoff` run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +34.8 ps; top +67.3 ps | p05; t12 |
| Hold at FF, TT and SS | slack at least 0 | partition +6.1 ps; top +2.7 ps at FF, +7.8 ps at TT, +6.5 ps at SS | p05; t12 |
| Flat timing across the hierarchy, both modes | slack at least 0 | top setup +39.4 ps at SS, hold +6.1 ps at FF; partition setup +34.3 ps, hold +5.9 ps (own script) | clean build |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.75 ns, top +4.60 ns | p05; t12 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.19% VDD, 0.17% VSS; top 1.013% VDD, 1.037% VSS | p05; t12 |
| Same at 1.25 times, both levels added | at most 3% | 1.25 x (1.037 + 0.189) = 1.53% (VSS) | p05 and t12 |
| IR hot spots (specification, Power grid and IR) | none | none at either level (own script) | clean build |
| Global route overflow | none | partition 0; top 9 gcell edges, each one or two tracks over (open, see below) | p05; t12 |
| SLVT share of cells | at most 32% | 4.7% | clean build hierarchy totals |
| Partition utilization | 56% | 56.1% | p05 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder |
| Port registers against the mean clock arrival | within 47 ps | partition 20.4 ps, top 29.4 ps at SS (own script) | clean build |
| Standard cells | about 113,000 | 113,236 logic cells of every level (sign-off's all_levels_cells); 142,420 placed with the tree, buffers and taps (4 x 20,111 + 61,976) | t12; clean build |
| SRAM macros | 38 | 38 | clean build hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.3 mW; whole unit 220.1 mW | p05; t12 |
| Die | fixed at RTL freeze | 284.04 x 304.56 um (86,507 um2, the limits' goal); partition 137.052 x 83.97 um (11,508 um2) | t12; p05 |

## Release 1.4 against its targets

Release 1.2's top (its layout is also Release 1.3's start) against the respin, both from clean
builds. The setup target stands as a goal in `signoff/sgu_top.toml`; the hold-fix count is the
project's own check in `make signoff` (`make hold-fix-count`).

| Target | Bound | Release 1.2 | Release 1.4 |
|---|---|---|---|
| Hold-fix cells at the top | at most half of 6,821 (3,410) | 6,821 (3,119 after the tree, 3,702 ECO) | 3,042 (2,676 after the tree, 366 ECO) |
| Setup at SS, top, sign-off | at least +40 ps | +21.6 ps | +67.3 ps |
| Flat timing setup | not below +26.3 ps | +26.3 ps (Release 1.3) | +39.4 ps |
| Hold at FF, TT, SS, sign-off and flat, both modes | at least 0 | +13.6 FF | +2.7 ps at FF, +7.8 ps at TT, +6.5 ps at SS; flat +6.1 ps |
| Power at the power virus, TT | not above 220.6 mW | 220.6 mW | 220.1 mW |
| Top's placed cells (fill and taps aside) | lower by at least the 3,779 hold-fix cells removed | 65,869 | 61,976 (3,893 fewer) |
| SLVT share | at most 32% | 3.7% | 4.7% |
| IR drop, top, and hot spots | within 2.0%, none | 1.04%, none | 1.013% VDD, 1.037% VSS; none at either level (own script) |
| Global route overflow (the router's final congestion report) | 0 gcell edges | 0 | 9 (open) |
| Detailed route, DRC, LVS | 0 violations, pass | 0, pass | 0, pass, pass |
| Port-register skew | within 47 ps | 20.0 ps | 29.4 ps |

## Closed and open

Closed:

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
  bars (releases 1.0 to 1.3, `runs/release-*.rst`).
- Global route without overflow at both levels in Release 1.2 (t10, p05), IR hot spots cleared
  (t11), power-virus activity, power by group, power-density pictures and IR maps, hand-off
  views with their read-back check, and the own checks at both levels (scan shift, four-state
  reset, flat timing, port register skew, cells, macros and SLVT share, floorplan and scan
  targets, IR hot spots, hold-fix cells, counter saturation).
- Make redoes a stage when the content of its sources changes (stamp files of digests), and each
  level keeps the thread count of its recorded layout, so a rebuild gives the same layout.

Open:

- The top's global route ends with 9 overflowed gcell edges (the router's final congestion
  report; Release 1.2: 0). The new netlist placed differently and the first route left 18. Three
  attempts at the causes read from the congestion report: the double-spaced rule on the clock
  tree's upper levels (22 to 12 edges, then 9 with the rule on the root nets only, the layout of
  this release), and a keep-out under the SRAM corners (16, taken back). A trial with no rule on
  any clock net left 7. What is left stands one or two tracks over on M4 and M2 in the gcells
  under the corners of the centre SRAM pair's pin edges; the router leaves them since each still
  has free tracks, and the detailed route ends with 0 violations.
- WRAPPED_LANES bits 1 and 2 may rest on random cycles in the sign-off's `rtl` check, as in
  Release 1.3 (this run: 2 of 43,970 compare points, bits 1 and 2 of WRAPPED_LANES, rest on 20,000 random cycles; `equiv` proves them).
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

- The hold ECO's margins rest on the correlation measured on Release 1.2's top. The flow's own
  extraction gives nets 10 to 17% more capacitance than the sign-off's, so a margin measured on
  one layout may not carry over to another; the sign-off's hold on this layout (+2.7 ps at FF, +7.8 ps at TT, +6.5 ps at SS)
  is the check.
- The repair after the tree still inserts 2,676 hold buffers, 834 of them on request port
  inputs: an input budget's reference register and the capture register share some 225 ps of
  tree, on which the timer gives no common-path credit. Clocking the input registers further
  ahead moves the cells into the next stage (about 400 of its endpoints below 0 at 20 ps).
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

It runs the sign-off command's source, bench and mutant checks at both levels, the counter
saturation bench on the RTL (and on counters that wrap, where it must fail), the bench at bank
queue depths 4 and 12, the partition flow through global placement with its flow checks, the
equivalence proof of that netlist, the early constraint check of both levels and the floorplan and
scan holder. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level, and every own check |
| `make saturation SGU_PARTITION_VIEWS=layout` | the counter saturation bench on the RTL and on the top's final netlist, and on counters that wrap, where it must fail |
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
