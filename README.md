# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Placed l2p: four strips of three banks, the fill and write-back rings at the east corners](doc/images/l2p_placement.png)

**Status: not signed off.** The RTL is frozen at commit 7b0fd6c: it passes
its testbench, coverage and mutant checks under the sign-off command, and
the outline is derived from its measured cell area (design specification,
section 10.1). The full-size layout is placed with scan, and its designed
clock trees meet their targets at the tree stage (run 05). The first route
(run 06, stock tree) was taken to GDS without closing: global routing
overflows 32,859 in the first macro channel of strips S2 and S3, over the
strips and in the west region, and the detailed router left 68,644
violations. A whole sign-off run on that layout ended SIGNOFF FAIL, with 21
checks passed and crossings, routing, antenna, drc, lvs, slack, clocks,
electrical and record failed (`runs/06_signoff_excerpt.txt`). Every miss
stands in `signoff/pending`.

RTL freeze: later RTL changes need a reason from a report, a review row or
a failing test.

## Targets and results

Each figure names the run that made it (`runs/table.rst`) and its commit.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Hit throughput (conflict-free hits) | >= 4,000 lookups / 1,000 cycles | 4,000 | bench workload, 6beaa30 | met |
| Hit latency, west to east port register | <= 8 cycles | 6 | bench workload, 6beaa30 | met |
| Bench runs, time | 12 runs, < 40 s | 12 runs, 31.5 s | bench, b2c8227 | met |
| Coverage of lines and branches | >= 90% | 99.7% / 99.6% | coverage, b2c8227 | met |
| Mutants caught, all modules | >= 26 of 30 | 27 of 30 (control draw 17 of 20) | mutants, b2c8227 | met |
| Cells (planned 105,000, ceiling 210,000) | <= 315,000 synthesized | 106,519 | run 02c, 0db7e36 | met |
| Placed setup slack, core_clk, slow corner | >= -0.385 ns | +0.06 ns | run 02c, 0db7e36 | met |
| Starting utilization | 62% | 62.0% at synthesis, 71.5% after the tree | runs 01, 05 | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.311 / 2.418 ns (own report, slow, tree stage) | run 05, 5813e74 | met before routing |
| fill_clk insertion delay | 2.7 ns | 0.802 ns (own report, slow, tree stage) | run 05, 5813e74 | met before routing |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | -0.37 / 0.074 ns slow, -0.16 / 0.034 fast | run 05, 5813e74 | met before routing |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.22 to -0.02 ns, slow and fast | run 05, 5813e74 | met before routing |
| Setup / hold after the tree, func | >= 0 ns | +0.165 / +0.164 slow, +0.188 / +0.087 fast | run 05, 5813e74 | met before routing |
| Hold after the tree, shift | >= 0 ns | -0.76 slow, -0.43 fast | run 05, 5813e74 | open |
| Global routing overflow | 0 | 32,859 | run 06, 026a6e5 | open |
| Detailed routing violations | 0 | 68,644 | run 06, 026a6e5 | open |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | func setup -3.53, func hold -0.053 (fast), shift hold -1.75 | sign-off, run 06 | open |
| Static IR drop per rail | <= 3% | passed (2 of 2 items) | sign-off, run 06 | met |
| DRC, LVS, antennas | clean | 13,230 DRC items, 286 shorts, 408 antenna nets | sign-off, run 06 | open |

The clock figures come from the project's own reports on the tree-stage
database with placement parasitics, not from sign-off. The throughput and
latency figures rest on the kit's behavioural SRAM model. Three mutants
survive because no stimulus can reach them: the eviction phase of miss
entry 0 (the wrong index ORs to the same value), a staged word bit of the
write-back queue (its compare cannot fire) and a row bit of write-back queue
entry 4 (at most four reads are outstanding).

## Using it

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and the
step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the flow at full size through detailed placement, the early sign-off run, the floorplan check, the scan shift simulation and the equivalence proofs of the placed netlist, each with its self-test |
| `make place` | synthesis and the layout stages up to detailed placement, a DEF under `build/l2p/STAGE/` for each |
| `make cts`, `make groute`, `make droute`, `make final` | the clock trees, global and detailed routing, and the final reports with the GDS |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | the floorplan and scan targets of the placed design and the flow's settings |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim`, `make equivalence` | scan shift through every chain, and the layout's netlist against the RTL |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`build/` is created by the build. CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, pipeline, bank map, rings, ordering rules and resets
- `doc/interface.rst`: ports, fields, responses, registers and frames, enough to verify from
- `doc/integration.rst`: obligations of the neighbouring blocks, clocks, resets and budgets
- `doc/design_review.rst`: the review table and the run that covers each case
- `doc/protocol_model.rst`: the protocol models, their findings and what they leave out
- `runs/`: the table of runs and a record of each run that decided something
