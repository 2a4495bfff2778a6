# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed (run t06): four partitions at the corners, the queue SRAM row and logic in the spine](runs/sgu_top.png)

**Status: both levels signed off.** The partition `sgu_partition` is signed off (SIGNOFF PASS, run p02, repeated
on the same layout with the frozen RTL). The top `sgu_top` is signed off (SIGNOFF PASS, run t06), and `make signoff` rebuilds both levels from
a clean checkout and passes every step (run s01). The RTL is frozen at commit
`fb9559c` (`runs/rtl-freeze.rst`). The open items are listed below and in `signoff/pending`.

## Targets and results

The partition's figures come from run p02 on a layout of the RTL at commit `a1b9651`, whose
partition RTL the frozen RTL keeps unchanged. The top's come from run t06, the whole sign-off of
the layout of commit `3800c23` (RTL `fb9559c`), and the own checks' from run s01, `make signoff`
from a clean checkout of commit `33e069e`, which rebuilt both layouts bit for bit. Each run's
record is in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +16.9 ps; top +37.2 ps | p02; t06 |
| Hold at FF and SS | slack at least 0 | partition +4.7 ps; top +11.9 ps at FF | p02; t06 |
| Flat timing across the hierarchy, both modes | slack at least 0 | top setup +46.2 ps at SS, hold +8.3 ps at FF; partition setup +16.8 ps, hold +5.9 ps (own script) | s01 |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.7 ns, top +4.57 ns | p02; t06 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.28%; top 1.10% VDD, 1.22% VSS | p02; t06 |
| Same at 1.25 times, both levels added | at most 3% | 1.25 x (1.22 + 0.28) = 1.9% (VSS) | p02 and t06 |
| SLVT share of cells | at most 32% | 3.2% | s01 hierarchy totals |
| Partition utilization | 56% | 55.9% | p02 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder |
| Port registers against the mean clock arrival | within 47 ps | partition 18.3 ps, top 22.8 ps at SS (own script) | s01 |
| Standard cells | about 113,000 | 113,107 logic cells of every level (sign-off's all_levels_cells); 143,412 placed with the tree, buffers and taps (4 x 19,719 + 64,536) | s01 |
| SRAM macros | 38 | 38 | s01 hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.1 mW; whole unit 223.2 mW | p02; t06 |
| Die | fixed at RTL freeze | 284.04 x 304.56 um (0.0865 mm2); partition 137.052 x 83.97 um | t06; p02 |

## Closed and open

Closed:

- Specification, interface specification, review table with each finding's result, integration
  notes (`doc/`).
- Protocol models of the messages and of the bank pipeline, each under five minutes (`make model`).
- RTL of both levels, the reference model and the self-checking testbench with twelve runs; 100%
  of lines and branches covered, mutants caught above the bars at both levels (28 of 30 and 20
  of 20 in the partition's draw, 29 of 30 and 20 of 20 at the top).
- `BANK_QUEUE_DEPTH` set to 4 from the first synthesis (run r01).
- RTL freeze at commit `fb9559c`, with the partition and die outlines (`runs/rtl-freeze.rst`).
- The partition, signed off (p02).
- The top's grid over the partitions, judged by grid trials on the floorplan and recorded strap by
  strap (t05): static drop from 3.82% and 4.03% to 1.10% and 1.22% (t06).
- The top, signed off (t06), after the return entry count was given the registered retirement
  (commit `fb9559c`) and the hold ECO was sized for flat timing.
- Own checks at both levels: scan shift through every chain, the four-state reset check, flat
  timing across the hierarchy, port register skew, cells, macros and SLVT share, floorplan and
  scan targets.
- `make signoff` from a clean checkout (s01): both layouts rebuilt bit for bit, both sign-off runs PASS, every own check
  passes and fails on its bad input, 41 minutes.
- Make redoes a stage when the content of its sources changes (stamp files of digests), and each
  level keeps the thread count of its recorded layout, so a rebuild gives the same layout.

Open:

- Nothing in `signoff/pending`. The limits' SRAM power (`macro_mw`) adds to each SRAM's Liberty
  power, as noted under known weaknesses, which we read as a stricter reading of the
  specification's SRAM power and not as a misstated limit.

Known weaknesses:

- Global routing of the top ends with 500 gcell edges over capacity by one track (M4, M6 and M2,
  at the band's centre below the queue SRAM row), which the detailed router clears with no
  violation. A placement density of 0.40 left 90, but cost 24 ps of setup after the ECO, so the
  top stays at 0.45 (t05).
- The repair after the top's tree inserts 2,598 hold buffers on 1,124 endpoints, most on request
  port inputs, from the 0 ps minimum input delay of the port budgets, and the ECO adds 1,078
  delay cells on 1,041 endpoints so that flat timing also meets hold (t06).
- The partition's SRAM clocks run 29 to 37 ps ahead of its registers at FF, short of the planned
  60 ps; no SRAM input needs a hold buffer there (p01).
- Each bank SRAM counts its Liberty's internal power (about 3 mW) on top of the specification's
  1.0 mW for IR, so the IR figures rest on about four times the SRAM power that the
  specification takes.
- The sign-off drop analysis draws each partition's current from the middle of its M6 supply
  pins, and the top's grid is placed for that (t05); a partition drawing its current along the
  whole of each pin would see a lower drop.
- Three mutants survive: a bank queue entry's clock gate and the second result entry's clock gate
  on the wrong edge, which no port can see under the credit and result-room rules, and the return
  arbiter's fairness, which the specification leaves open.
- The RTL checks are armed by a simulation-only flag with a start value, so that runs from a random
  start state are judged only after the first reset.
- The DRC deck runs on a sample of the die's windows (180 of 899 at the top), as the sign-off
  command draws them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's source, bench and mutant checks at both levels, the bench at bank
queue depths 4 and 12, the partition flow through global placement with its flow checks, the
equivalence proof of that netlist, the early constraint check of both levels and the floorplan and
scan holder. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level and every own check |
| `make model` | the two protocol models (outside CI; needs the Debian package `rumur`) |
| `make depth` | the throughput run at `BANK_QUEUE_DEPTH` 4 and 12 |
| `make finish-sgu_partition`, `make finish-sgu_top SGU_PARTITION_VIEWS=layout` | a level to GDS |
| `make abstract-sgu_partition` | the partition's LEF and Liberty views for the top |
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
