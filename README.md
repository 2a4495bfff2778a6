# SGU: scatter-gather and histogram memory unit

The SGU sits beside a vector core's register file in the camera DSP and serves 16-lane gather,
scatter, scatter-add and histogram-increment vectors from 32 KB of local memory in 32 banks. It is
built in ASAP7 for 1.06 GHz (943 ps) at the slow corner, as four hardened partitions
(`sgu_partition`, eight banks each) at the corners of a top (`sgu_top`) whose spine holds the
request queue, address generation, slot arbitration, return assembly and the APB registers.

![Top layout, routed (run t01): four partitions at the corners, the queue SRAM row and logic in the spine](runs/sgu_top.png)

**Status: not signed off.** The partition `sgu_partition` is signed off (SIGNOFF PASS, run p02).
The top `sgu_top` is laid out to GDS. Its whole sign-off run (t03) passes every check but the
static IR drop and three that the configuration and the ECO stage have since mended (run t04).
The open items are listed below and in `signoff/pending`.

## Targets and results

The partition's figures come from run p02 on a layout of the RTL at commit `a1b9651`, the top's
from run t03, and its timing from run t04b, on a layout of the same RTL, and the bench figures from the sign-off command's bench
check at commit `65ebfeb`. Each run's record is in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 943 ps, setup at SS | slack at least 0 | partition +16.9 ps; top +8.4 ps | p02; t04b |
| Hold at FF and SS | slack at least 0 | partition +4.7 ps; top +2.9 ps | p02; t04b |
| Flat timing across the hierarchy, both modes | slack at least 0 | setup +17.4 ps at SS, hold +1.4 ps at FF (own script) | t03 layout |
| Scan shift mode, 10 ns | slack at least 0 | setup partition +2.7 ns, top +4.6 ns | p02; t03 |
| Gather throughput | at most 1.0 cycles a vector | 1.0 | bench |
| Scatter-add throughput | at most 2.0 cycles a vector | 2.0 | bench |
| Updates to one bin | at most 1.0 cycles an update | 1.0, also at depths 4 and 12 | bench, `make depth` |
| Gather latency from the queue head | at most 12 cycles | 8 (12 from the handshake) | bench |
| Static IR drop at 1.0 times power-virus power | partition 0.4%, top 2.0% | partition 0.28%; top **3.82% VDD, 4.03% VSS** | p02; t03 |
| Same at 1.25 times, both levels added | at most 3% | **5.4%** (VSS) | p02 and t03 |
| SLVT share of cells | at most 32% | 3.1% | hierarchy totals |
| Partition utilization | 56% | 55.9% | p02 |
| Channels between partitions | at most 10 um | 9.94 um | floorplan holder |
| Port registers against the mean clock arrival | within 47 ps | partition 18.3 ps, top 26.9 ps (own script) | p02; t03 layout |
| Standard cells | about 113,000 | 113,660 logic cells of every level; 143,561 placed with the tree, buffers and taps (4 x 19,719 + 64,685) | p02, t03 |
| SRAM macros | 38 | 38 | hierarchy totals |
| Power at the power-virus workload (TT) | estimate only | partition 40.1 mW; whole unit 222.8 mW | p02; t03 |

## Closed and open

Closed:

- Specification, interface specification, review table with each finding's result, integration
  notes (`doc/`).
- Protocol models of the messages and of the bank pipeline, each under five minutes (`make model`).
- RTL of both levels, the reference model and the self-checking testbench with twelve runs; 100%
  of lines and branches covered, mutants caught above the bars at both levels (28 of 30 and 20
  of 20 in the partition's draw, 29 of 30 and 20 of 20 at the top).
- `BANK_QUEUE_DEPTH` set to 4 from the first synthesis (run r01).
- The partition, signed off (p02).
- The top to GDS, with hold closed by a scripted ECO on the routed database (t02, t03).
- Own checks at both levels: scan shift through every chain, the four-state reset check, flat
  timing across the hierarchy, port register skew, cells, macros and SLVT share, floorplan and
  scan targets.

Open:

- Top static IR drop: 3.82% and 4.03% against the 2.0% share (t03). The SRAMs count their
  Liberty's internal power on top of the specification's SRAM power, and the grid over the
  partitions is not yet strengthened. The IR maps are in `runs/` (the worst drop sits where each
  partition's current enters the top's grid); no strap record yet.
- The top's sign-off figures are not recorded in `runs/signoff.csv` (no run has passed).
- The top's structure, crossings and port-buffer misses of t03 are mended in the configuration
  and the ECO stage and pass in runs t04a and t04b; a whole run on that layout has not been made.
- `ret_ready` keeps only 8.4 ps of setup margin, because the return entry count takes it in the
  same cycle; the count should take the registered retirement (an RTL change).
- Global routing of the top ends with 73 gcell edges one track over capacity, which the detailed
  router cleared.
- RTL freeze is not declared, and `make signoff` has not yet been run end to end from a clean
  checkout.

Known weaknesses:

- The top holds 5,355 hold buffers, 4,099 of them on request port inputs, from the 0 ps minimum
  input delay of the port budgets (t01).
- The partition's SRAM clocks run 29 to 37 ps ahead of its registers at FF, short of the planned
  60 ps; no SRAM input needs a hold buffer there (p01).
- Three mutants survive: a bank queue entry's clock gate and the second result entry's clock gate
  on the wrong edge, which no port can see under the credit and result-room rules, and the return
  arbiter's fairness, which the specification leaves open.
- The RTL checks are armed by a simulation-only flag with a start value, so that runs from a random
  start state are judged only after the first reset.
- The make flow redoes a stage when an input's date changes, not only its content.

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
