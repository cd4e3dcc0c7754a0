# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Routed l2p (release 1.0, whose placement the ECOs keep): strips S1 and S4 on the core edges, S2 and S3 back to back in the middle, the fill and write-back rings at the east corners](doc/images/l2p_routed.png)

**Release 1.2 (power recovery ECO 2): SIGNOFF PASS (commit a6f2804, tag
l2p-1.2).** `make signoff` from a clean clone of a6f2804 rebuilt releases
1.0 and 1.1 with their hashes and ECO 2 with run 15's, and ended SIGNOFF
PASS at l2p, l2p_eco1 and l2p_eco2 with every own script passing on each
database; `signoff run signoff/l2p_eco2.toml --release` on the same
database ended SIGNOFF PASS (runs/15_eco2_power_recovery.rst). Power on the
workload is 117.94 mW, 6.3% below release 1.1.

## Targets and results of release 1.2

Each figure names the run that made it (`runs/table.rst`) and its commit.
Run 15 is ECO 2 on release 1.1's final database (runs/15_eco2_power_recovery.rst);
its stage is commit d5e11b6, whose rebuild gave the same SHA-256 for every
database of the stage. The clock, lane, scan and utilization figures come
from the project's own reports on that database, the others from sign-off.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Power on the workload (ECO 2's goal) | <= 119.5 mW (5% below 1.1's 125.86) | 117.94 mW: clock network 25.97, registers 58.48, SRAMs 13.29, combinational 20.21 | sign-off power, run 15, d5e11b6 | met |
| Cells moved by the ECO | 0 | 0; 16,209 resized, 0 added, 0 removed, 38,410 nets routed again | sign-off frozen and goals, run 15, d5e11b6 | met |
| Logic, pins, pin order, outline, placement of release 1.1 | unchanged | 0 changes in each | sign-off frozen, run 15, d5e11b6 | met |
| Hit throughput (conflict-free hits) | >= 4,000 lookups / 1,000 cycles | 4,000 | sign-off bench, run 15, d5e11b6 | met |
| Hit latency, west to east port register | <= 8 cycles | 6 | sign-off bench, run 15, d5e11b6 | met |
| Bench runs, time | 12 runs, < 40 s | 18 of 18 items; 38.5 s in the release run, 41.4 s in the clean clone's run, 44 s in the first two runs (with the stage's other jobs on the machine) | sign-off bench, run 15 | open |
| Coverage of lines and branches | >= 90% | 99.9% / 99.7% | sign-off coverage, run 15, d5e11b6 | met |
| Mutants caught | >= 26 of 30 | 29 of 30 | sign-off mutants, run 15, d5e11b6 | met |
| Equivalence with the synthesized and the RT-level design | proved | equiv and rtl pass (rtl: 68 of 45,228 points on random runs, as in 1.1) | sign-off, run 15, d5e11b6 | met |
| Synthesized cells | about 105,000 planned, ceiling 210,000 | 107,185 (release 1.1's synthesis) | sign-off size, run 15 | met |
| Die area (outline of the RTL freeze) | <= 6,231,700 um2 | 6,231,615 um2 (3,500.16 x 1,780.38 um) | sign-off goals, run 15, d5e11b6 | met |
| Starting utilization | 62% | 62.0% at synthesis (run 01); 73.5% after ECO 2 (75.0% in 1.1) | runs 01, 15 | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.521 / 2.894 ns (own report, slow, extraction x1.12) | run 15, d5e11b6 | met |
| fill_clk insertion delay | 2.7 ns | 0.984 ns (own report, slow) | run 15, d5e11b6 | met |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | 0.385 / 0.066 ns slow, 0.164 / 0.028 ns fast (own lane report) | run 15, d5e11b6 | met |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.233 to +0.029 ns slow, -0.108 to -0.009 ns fast (own lane report) | run 15, d5e11b6 | met |
| Fill and write-back pins (PHY view) | +-0.6 / +-0.5 ns | 4.21 ns fill margin at least; 0.206 ns early and 0.362 ns late write-back margin at least | make eco2-handoff, run 15, d5e11b6 | met |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | setup +0.011 ns (slow, func); hold +0.073 ns (func, fast), +0.060 ns (shift, fast) | sign-off slack, run 15, d5e11b6 | met |
| Scan chains | every flop in a chain | 16 chains, shift simulation 0 mismatches, no flop outside a chain | own scan-sim, run 15, d5e11b6 | met |
| Detailed routing violations | 0 | 0 after each route of the stage and after fill | run 15, d5e11b6 | met |
| Static IR drop per rail | <= 3% | 0.17% VDD, 0.13% VSS | sign-off ir, run 15, d5e11b6 | met |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, no antenna violation | sign-off, run 15, d5e11b6 | met |
| Record of sign-off's figures | a row in runs/signoff.csv | 16 figures written by the record run, which ended SIGNOFF PASS, 30 passed (runs/15_eco2_record_excerpt.txt) | sign-off --record, run 15 | met |
| Release run of l2p_eco2 | SIGNOFF PASS | SIGNOFF PASS, 31 passed, the record's 18 figures among them (runs/15_eco2_release_excerpt.txt) | sign-off --release, run 15, a6f2804 | met |
| `make signoff` on a clean checkout | a pass on every line, SIGNOFF PASS at l2p, l2p_eco1 and l2p_eco2 | 24 of 24 lines pass; SIGNOFF PASS l2p (30 passed), l2p_eco1 (31) and l2p_eco2 (31); the same databases as the working checkout (runs/15_make_signoff_excerpt.txt) | clean clone of a6f2804, run 15 | met |

Not run at sign-off: the kit's extra DRC rules, which the configurations
leave out since they take the deck past an hour at this size (they ran once
on release 1.1's GDS and found no marker, and have not run on 1.2's),
density, and DRC and LVS inside the SRAMs, which sign-off takes as black
boxes. The throughput and latency figures rest on the kit's behavioural
SRAM model.

## Releases

- **1.0**, commit 4778a0a, tag l2p-1.0: the block as frozen at RTL freeze,
  signed off from a clean clone (runs/10_make_signoff_and_release.rst,
  which keeps its table of targets).
- **1.1**, commit 3992e53, tag l2p-1.1: three prefetch accounting
  registers, added by a functional ECO on 1.0's routed database
  (eco/README.rst; runs/11 to 14; the table is in
  runs/14_eco1_whole_copies.rst).
- **1.2**, commit a6f2804, tag l2p-1.2: the same function with 6.3% less power. ECO 2
  resizes the core_clk tree's leaf inverters to a quarter of their drive
  and gives the data path's spare slack back as smaller cells, on 1.1's
  routed database, with every cell in its place (design specification,
  section 15; runs/15_eco2_power_recovery.rst). Power falls from 125.86 to
  117.94 mW: the clock network by 6.16 mW, registers by 0.71 mW and
  combinational cells by 1.05 mW. 16,209 cells are resized and none added,
  removed or moved; 38,410 nets are routed again. The commits after
  a6f2804 add records and documents only.

`make` builds every release from the committed files: `make final` release
1.0, `make eco1` release 1.1 on it and `make eco2` release 1.2 on that.

## Open and weak

Open in release 1.2:

- the setup margin is small: +0.011 ns at sign-off, +0.021 ns at the
  stage's own extraction, which read ECO 1's layout 14 ps below sign-off
  and ECO 2's 10 ps above it. The recovery leaves many paths near its
  floor: the tenth worst setup endpoint lies at +0.035 ns, where release
  1.1's lay at +0.104 ns (runs/15);
- the bench's runs take about 40 s: 38.5 s in the release run, 41.4 s in
  the clean clone's sign-off of ECO 2, 44 s in the first two runs with the
  stage's other jobs on the machine (run 14: 39.1 s), against the 40 s of
  the specification (section 14). The bench is held as it is;
- the route of the resized cells' nets does not keep the release's wires:
  the rerouted nets carry a median 4% and up to twice the capacitance, and
  the data path kept 1.05 mW of the 1.9 mW estimated before routing. The
  routed step then took 15 rounds to give back the sizes that timing
  needed; the stage repeats exactly at 8 threads, and its behaviour with
  other settings is not known;
- the power in scan shift is an estimate by the layout timer, which reads
  the registers below sign-off (integration notes, section 9);
- from release 1.1: the ECO 1 stage's sensitivity to its cone list and the
  cone search outside the build; four mutant survivors in release logic;
  the three accounting registers checked only as ranges in the random and
  workload runs, and their saturation not run;
- from release 1.0: global routing ends with overflow that detailed
  routing clears; shift-mode hold at the outputs is left to sign-off's
  port check; the write-back queue's fourth entry is never filled by the
  bench (runs/09, design review).

## Using it

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and the
step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the write-back queue bound, the flow at full size to GDS, the ECO stage's self-test, the early sign-off run, the floorplan check, sign-off's layout and timing checks on the routed layout, and the scan shift simulation, the equivalence proof and the clock, lane and utilization reports of the routed database, each with its self-test |
| `make signoff` | every stage from synthesis to the GDS, the whole `signoff run`, then the scan shift simulation, the four-state check, the clock tree report, the lane reports at both corners and utilization on that database, then the same for ECO 1 (the stage, `signoff run signoff/l2p_eco1.toml` and the own scripts on its database and the patched RTL) and for ECO 2 (the stage, `signoff run signoff/l2p_eco2.toml` and the own scripts on its database), one line each; runs outside CI |
| `make eco1`, `make eco1-source`, `make eco1-paths` | ECO 1 on release 1.0's final database, each step with its database under `build/eco1/layout/`; the patched copy of the sources; the ten worst setup and hold paths of the ECO against release 1.0 |
| `make eco1-handoff`, `make eco1-changes`, `make eco1-cone-search` | the hand-off views of release 1.1 in `build/eco1/handoff/`; cells added, removed, resized and moved against release 1.0; the cone search again, into `build/eco1/cones/search/`, for comparison with the kept list eco/l2p_eco1_cones.txt |
| `make eco2`, `make eco2-paths`, `make eco2-changes`, `make eco2-handoff` | ECO 2 on release 1.1's final database, each step with its database under `build/eco2/layout/`; the ten worst setup and hold paths against release 1.1; cells resized and moved; the hand-off views of release 1.2 in `build/eco2/handoff/` |
| `make eco1-power`, `make eco2-power`, `make eco2-power-estimate`, `make eco2-shift-power` | the power of a sign-off run by group, clock domain and cell kind (`ECO1_POWER_RUN`, `ECO2_POWER_RUN` name the run's folder); the timer's estimate of both databases on a sign-off run's workload activity; the estimate of scan shift power from the shift simulation's activity; `make power-breakdown-selftest` feeds each a bad input |
| `make eco1-changes-picture`, `make eco2-changes-picture` | the cells that each ECO added, resized or removed, drawn over the placement that it started from |
| `make handoff` | the hand-off views from the final database: merged GDS, abstract LEF, Liberty at both corners with their readback, netlists, SPEF at maximum and minimum RC, SDC of both modes, the flash PHY view and the lane reports (integration notes, section 7); `make handoff-selftest` damages each input once |
| `make place` | synthesis and the layout stages up to detailed placement, a DEF under `build/l2p/STAGE/` for each |
| `make cts`, `make groute`, `make droute`, `make eco`, `make final` | the clock trees, global and detailed routing, the timing ECO of the routed layout at sign-off's parasitics, and the final reports with the GDS |
| `make signoff-layout` | sign-off's constrained, sdc, exceptions, macros, grid, routing and slack checks on the routed layout |
| `make clock-reports CHECK_STAGE=final` | the project's clock tree, fill lane, write-back lane and utilization reports |
| `make setup-paths CHECK_STAGE=STAGE` | the ten worst setup paths by unit, wire length, span, layer and repair cells |
| `make layer-capacitance CHECK_STAGE=droute` | the fit of the extracted capacitance to each routed layer, which the estimates use |
| `make unit-cells` | the cell count of each unit, in a synthesis that keeps the units' borders |
| `make queue-bound` | the bench runs in the simulator with the write-back queue's occupancy check bound in |
| `make eco-selftest` | the ECO stage on shift-mode hold that no repair can mend, which must stop it |
| `make early` | `signoff run --early` on the placed DEF |
| `make check` | the floorplan and scan targets of the placed design and the flow's settings |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim`, `make equivalence` | scan shift through every chain, and the layout's netlist against the RTL |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`build/` is created by the build. CI runs `.ci/run`, which calls `make ci`.
The function checks run beside the layout, and the own checks of the routed
database beside sign-off's layout checks. On a clean clone of commit
f9d82f4 with an empty HOME, `.ci/run` passed 17 steps and failed none in
20 min 38 s on 8 layout threads (before: 34 min 10 s on 98f8ff3, with the
steps one after the other); on a clean clone of 441979d (run 13), 17
passed and none failed in 24 min 8 s, with ECO trials running beside it.
`make handoff` and `make eco1-handoff` are not part of CI; they ran on the
release build and on run 14's ECO database. The ECO stage runs outside CI;
its cone search (`make eco1-cone-search`, not part of the stage) needs the
z3 SMT solver (Debian package z3).

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, pipeline, bank map, rings, ordering rules and resets
- `doc/interface.rst`: ports, fields, responses, registers and frames, enough to verify from
- `doc/integration.rst`: pins, clocks, resets, budgets, supplies, the flash PHY view and the hand-off views
- `doc/design_review.rst`: the review table and the run that covers each case
- `doc/protocol_model.rst`: the protocol models, their findings and what they leave out
- `runs/`: the table of runs and a record of each run that decided something
