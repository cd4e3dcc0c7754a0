# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Routed l2p: strips S1 and S4 on the core edges, S2 and S3 back to back in the middle, the fill and write-back rings at the east corners](doc/images/l2p_routed.png)

**Status: SIGNOFF PASS (run 08).** The RTL is frozen at commit 7b0fd6c: it passes
its testbench, coverage and mutant checks under the sign-off command, and
the outline is derived from its measured cell area (design specification,
section 10.1). The layout is routed at full size with scan and its designed
clock trees, repaired by a scripted ECO at sign-off's parasitics, and
streamed to GDS. A whole `signoff run` on the layout that `make final`
builds from commit 3f899f7 ended SIGNOFF PASS, with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable
(`runs/08_signoff_excerpt.txt`); a second whole run on the same layout,
without `--record`, passed 30 checks, the record check among them.
`signoff/pending` is empty. Sign-off's
notes on that run: the kit's extra DRC rules were not run (the
configuration turns them off, since they take the deck past an hour at this
size), density was not checked, and the SRAMs are black boxes for DRC and
LVS. Global routing still ends about 260 over, which detailed routing
resolves, and the flow repairs hold in the functional mode only: shift-mode
hold rests on the scan_clk balance and the delay cells in front of the
chains and the synchronizers (runs/08).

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
| Starting utilization | 62% | 62.0% at synthesis, 72.6% after routing | runs 01, 08 | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.431 / 2.678 ns (own report, slow, routed) | run 08, 3f899f7 | met |
| fill_clk insertion delay | 2.7 ns | 0.809 ns (own report, slow, routed) | run 08, 3f899f7 | met |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | 0.367 / 0.063 ns slow, 0.158 / 0.028 ns fast | run 08, 3f899f7 | met |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.238 to -0.076 ns slow, -0.108 to -0.032 ns fast | run 08, 3f899f7 | met |
| Global routing overflow | 0 | 262 gcell edges over, 4 tracks at most (detailed routing resolves them) | run 08, 3f899f7 | open at global route |
| Detailed routing violations | 0 | 0 | run 08, 3f899f7 | met |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | setup +0.063 (slow), hold +0.098 (fast), shift hold +0.100 (fast) | sign-off, run 08, 3f899f7 | met |
| Static IR drop per rail | <= 3% | 0.17% VDD, 0.12% VSS | sign-off, run 08, 3f899f7 | met |
| DRC, LVS, antennas | clean | 0 DRC markers, 0 LVS faults, 0 antenna nets | sign-off, run 08, 3f899f7 | met |

The clock figures come from the project's own reports on the routed
database with the flow's extracted parasitics, not from sign-off. The
throughput and latency figures rest on the kit's behavioural SRAM model.
Three mutants survive because no stimulus can reach them: the eviction
phase of miss entry 0 (the wrong index ORs to the same value), a staged
word bit of the write-back queue (its compare cannot fire) and a row bit of
write-back queue entry 4 (at most four reads are outstanding).

## Using it

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and the
step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the flow at full size to GDS, the early sign-off run, the floorplan check, sign-off's layout and timing checks on the routed layout, and the scan shift simulation, the equivalence proof and the clock, lane and utilization reports of the routed database, each with its self-test |
| `make place` | synthesis and the layout stages up to detailed placement, a DEF under `build/l2p/STAGE/` for each |
| `make cts`, `make groute`, `make droute`, `make eco`, `make final` | the clock trees, global and detailed routing, the timing ECO of the routed layout at sign-off's parasitics, and the final reports with the GDS |
| `make signoff-layout` | sign-off's constrained, sdc, exceptions, macros, grid, routing and slack checks on the routed layout |
| `make clock-reports CHECK_STAGE=final` | the project's clock tree, fill lane, write-back lane and utilization reports |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | the floorplan and scan targets of the placed design and the flow's settings |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim`, `make equivalence` | scan shift through every chain, and the layout's netlist against the RTL |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`build/` is created by the build. CI runs `.ci/run`, which calls `make ci`.
On a clean clone of commit d509045 with an empty HOME, `make ci` passed 14
steps and failed none in 26 min 16 s on 8 layout threads, and its layout
databases after global routing, detailed routing and the ECO had the same
hashes as those of run 08.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, pipeline, bank map, rings, ordering rules and resets
- `doc/interface.rst`: ports, fields, responses, registers and frames, enough to verify from
- `doc/integration.rst`: obligations of the neighbouring blocks, clocks, resets and budgets
- `doc/design_review.rst`: the review table and the run that covers each case
- `doc/protocol_model.rst`: the protocol models, their findings and what they leave out
- `runs/`: the table of runs and a record of each run that decided something
