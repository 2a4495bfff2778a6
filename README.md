# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed](runs/sgu_top.png)

**Status: not signed off.** Both levels are laid out to GDS, and the partition passes every layout,
timing and constraint check of the sign-off command. What is open is listed below and in
`signoff/pending`.

## Targets and results

The partition's figures come from run p02, its whole sign-off run, on a layout of the RTL at
commit `a1b9651`. The top's come from run t01 (layout r7), whose sign-off ran the timing and
layout groups only, on the RTL at commit `a099cd9`, before the APB fix of commit `5c9a577`. The
bench figures come from CI on commit `65ebfeb`. Each run's record is in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +16.9 ps; top +27 ps | p02; t01 |
| Hold at FF (and SS) | slack at least 0 | partition +4.7 ps (SS +14.4); top **-4.9 ps** on 15 of 29,900 endpoints (SS +16) | p02; t01 |
| Flat timing across the hierarchy | slack at least 0 | setup +20.7 ps at SS; hold **-15.9 ps** at FF (own script) | t01 |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.7 ns, top +4.6 ns | p02; t01 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.28%; top VDD 1.23%, VSS 1.50% | p02; t01 |
| Same at 1.25 times, both levels added | at most 3% | 2.2% (VSS) | p02 and t01 |
| SLVT share of cells | at most 32% | 3.1% | hierarchy totals on p01 and t01 |
| Partition utilization | 56% | 55.9% | p02 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder on t01 |
| Port registers against the mean clock arrival | within 47 ps | partition 18.3 ps, top 26.9 ps (own script) | p02; t01 |
| Standard cells | about 113,000 | 113,877 synthesized, 144,688 routed (4 x 19,719 + 65,812) | r01; p02, t01 |
| SRAM macros | 38 | 38 | hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.1 mW; top 62.8 mW | p02; t01 |

## Closed and open

Closed:

- Specification, interface specification, review table and integration notes (`doc/`).
- Protocol models of the messages and of the bank pipeline, each under five minutes (`make model`).
- RTL of both levels, the reference model and the self-checking testbench with twelve runs;
  100% of lines and branches covered, mutants caught above the bars at both levels.
- `BANK_QUEUE_DEPTH` set to 4 from the first synthesis (run r01).
- The partition `sgu_partition`: laid out to GDS and signed off, SIGNOFF PASS in run p02.
- The top `sgu_top`: laid out to GDS with the partition's own views; timing and layout groups
  of the sign-off run pass except hold (run t01).
- Own checks at both levels: scan shift through every chain, the four-state reset check, port
  register skew, cells, macros and SLVT share, floorplan and scan targets.

Open (each stands in `signoff/pending` or below):

- Top hold at the fast corner: 15 endpoints short by at most 4.9 ps in the sign-off run, and
  -15.9 ps in flat timing across the hierarchy (scan inputs into the issue stage's first chain
  flops). A hold ECO on the routed database is the next step.
- The top's layout is older than the APB fix of commit `5c9a577`; it must be laid out again, and
  its whole sign-off run has not been made.
- The placed total is 28% over the planned 113,000 cells, because the top came out at nearly
  three times its planned size (see the specification, section Levels and names).
- Global routing of the top ends with 73 gcell edges one track over capacity, which the detailed
  router cleared.
- RTL freeze is not declared yet.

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
