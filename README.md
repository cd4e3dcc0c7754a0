# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Placed l2p: four strips of three banks, the fill and write-back rings at the east corners](doc/images/l2p_placement.png)

**Status: not signed off.** The RTL passes its testbench and coverage under
the sign-off command, and the full-size layout is placed with scan, meets
the placement bar and has its clock trees built. Global routing overflows,
because the nets that leave band M can cross the SRAM strips only in the
40 um channels, so the floorplan must change before detailed routing. No
routed layout, GDS or whole sign-off run exists yet. The open items stand
in `signoff/pending`.

## Targets and results

Each figure names the run that made it (`runs/table.rst`) and its commit.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Hit throughput (conflict-free hits) | >= 4,000 lookups / 1,000 cycles | 4,000 | bench workload, 6beaa30 | met |
| Hit latency, west to east port register | <= 8 cycles | 6 | bench workload, 6beaa30 | met |
| Bench runs, time | 12 runs, < 40 s | 12 runs, 27.1 s | bench, 6beaa30 | met |
| Coverage of lines and branches | >= 90% | about 99% | bench, 6beaa30 | met |
| Mutants caught, all modules | >= 26 of 30 | 23 of 30 | mutants, 6beaa30 | open |
| Cells (planned 105,000, ceiling 210,000) | <= 315,000 synthesized | 106,519 | run 02c, 0db7e36 | met |
| Placed setup slack, core_clk, slow corner | >= -0.385 ns | +0.06 ns | run 02c, 0db7e36 | met |
| Starting utilization | 62% | 62.0% at synthesis, 70.5% placed, 71.2% after the tree | runs 02c, 03b | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.503 / 2.858 ns (own report, slow, before routing) | run 03b, 8bdd860 | met before routing |
| fill_clk insertion delay | 2.7 ns | 1.180 ns (own report, slow) | run 03b, 8bdd860 | met before routing |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | -1.02 / 0.113 ns at slow, 0.443 at fast | run 03b, 8bdd860 | open |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.231 to -0.037 ns, slow and fast | run 03b, 8bdd860 | met before routing |
| Setup / hold after the clock tree, func, slow | >= 0 ns | +0.06 / +0.10 ns (flow's estimate) | run 03b, 8bdd860 | met before routing |
| Global routing overflow | 0 | 33,211 | run 03d, 8bdd860 | open |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | not routed yet | | open |
| Static IR drop per rail | <= 3% | not routed yet | | open |
| DRC, LVS, antennas | clean | not routed yet | | open |

The clock figures come from the project's own reports on the clock-tree
database with placement parasitics, not from sign-off. The throughput and latency figures rest
on the kit's behavioural SRAM model.

## Using it

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and the
step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the flow at full size through detailed placement, the early sign-off run and the floorplan check, each with its self-test |
| `make place` | synthesis and the layout stages up to detailed placement, a DEF under `build/l2p/STAGE/` for each |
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
