# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Routed l2p (release 1.0, whose placement the ECOs keep): strips S1 and S4 on the core edges, S2 and S3 back to back in the middle, the fill and write-back rings at the east corners](doc/images/l2p_routed.png)

**Release 1.3 (write-back reset ECO 3): SIGNOFF PASS at every level, with
core_clk's skew open.** ECO 3 mends a write-back frame that a wb_rst_n
falling just after its trailer's launch cut without its being sent again,
and brings core_clk's latest sink within the insertion target with the
constraints' derates. `make signoff` on a clone of the project, built from
the committed files and fast-forwarded to commit b70030c, ended SIGNOFF
PASS at l2p, l2p_eco1, l2p_eco2 and l2p_eco3, with 28 of its 32 lines
passing; the other four are the clock reports of the four levels, open
because core_clk's skew with the derates misses 0.6 ns in every release
(0.742 ns in 1.3, signoff/pending). `signoff run signoff/l2p_eco3.toml
--release` on the same database ended SIGNOFF PASS (commit 344ba14, tag
l2p-1.3).

## Targets and results of release 1.3

Each figure names the run that made it (`runs/table.rst`) and its commit.
Run 16 is ECO 3 on release 1.2's final database
(runs/16_eco3_write_back_reset.rst); its layout is that of commit 8ec41f4,
which commit 30d7abf leaves as it is. The clock, lane, scan and utilization
figures come from the project's own reports on that database, the others
from sign-off's record run (b70030c).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Lost write-back frame at wb_rst_n (ECO 3's goal) | every cut frame sent again | 12 of 12 falls from -0.5 to +5.5 ns of a trailer's launch send the frame again and read the update back, in the simulator and in sign-off's bench; release 1.2's engine fails 2 to 3 of them | bench wb_reset run, make eco3-bench-selftest, run 16, 8ec41f4 | met |
| Power on the workload | <= 119.5 mW (release 1.2's goal) | 117.97 mW (1.2: 117.94): clock network 25.97, registers 58.49, SRAMs 13.29, combinational 20.21 | sign-off power, run 16 | met |
| Cells moved by the ECO | 0 | 0; 16 added, 6 resized, 0 removed, 47 nets routed again | sign-off frozen and goals, run 16 | met |
| Pins, pin order, outline, placement of release 1.2 | unchanged | 0 changes in each | sign-off frozen, run 16, 30d7abf | met |
| Hit throughput (conflict-free hits) | >= 4,000 lookups / 1,000 cycles | 4,000 | sign-off bench, run 16 | met |
| Hit latency, west to east port register | <= 8 cycles | 6 | sign-off bench, run 16 | met |
| Bench runs, time | 12 runs, < 40 s | 18 of 18 items, 30.3 s | sign-off bench, run 16 | met |
| Coverage of lines and branches | >= 90% | 99.9% / 99.7% | sign-off coverage, run 16 | met |
| Mutants caught | >= 26 of 30 | 29 of 30 | sign-off mutants, run 16 | met |
| Equivalence with the synthesized and the RT-level design | proved | equiv and rtl pass (rtl: 69 of 45,237 points on random runs); the edited netlist equal to a synthesis of the patched RTL (make eco3-netlist-check) | sign-off, run 16 | met |
| Synthesized cells | about 105,000 planned, ceiling 210,000 | 107,196 (release 1.1's synthesis with ECO 3's edit) | sign-off size, run 16 | met |
| Die area (outline of the RTL freeze) | <= 6,231,700 um2 | 6,231,615 um2 (3,500.16 x 1,780.38 um) | sign-off goals, run 16 | met |
| Starting utilization | 62% | 62.0% at synthesis (run 01); 73.5% after ECO 3 | runs 01, 16 | met |
| core_clk insertion delay | 3.0 ns (slow, with OCV) | 2.996 ns with the late derate (1.2: 3.038 ns) | own clock report, run 16, 8ec41f4 | met |
| core_clk skew | 0.6 ns (slow, with OCV) | 0.742 ns with the early and late derates (1.2: 0.784 ns) | own clock report, run 16, 8ec41f4 | open (signoff/pending) |
| fill_clk insertion delay | 2.7 ns | 1.033 ns with the late derate | own clock report, run 16, 8ec41f4 | met |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | 0.385 / 0.066 ns slow, 0.164 / 0.028 ns fast (own lane report) | run 16, 8ec41f4 | met |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.233 to +0.029 ns slow, -0.108 to -0.009 ns fast (own lane report) | run 16, 8ec41f4 | met |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | setup +0.011 ns (slow, func); hold +0.073 ns (func, fast), +0.061 ns (shift, fast) | sign-off slack, run 16 | met |
| Scan chains | every flop in a chain | 16 chains, shift simulation 0 mismatches, no flop outside a chain | own scan-sim, run 16, 8ec41f4 | met |
| Detailed routing violations | 0 | 0 after each route of the stage and after fill | run 16, 8ec41f4 | met |
| Static IR drop per rail | <= 3% | 0.17% VDD, 0.13% VSS | sign-off ir, run 16 | met |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, no antenna violation | sign-off, run 16 | met |
| Record of sign-off's figures | a row in runs/signoff.csv | 16 figures written by the record run, which ended SIGNOFF FAIL on frozen alone (runs/16_eco3_record_excerpt.txt) | sign-off --record, run 16, 8ec41f4 | met |
| `make signoff` on a clean checkout | a pass on every line, SIGNOFF PASS at every level | SIGNOFF PASS l2p (30 passed), l2p_eco1 (31), l2p_eco2 (31), l2p_eco3 (31, the record's 18 figures among them); 28 of 32 lines pass, the 4 clock reports open (signoff/pending); ECO 3's database, DEF and netlist equal to the working checkout's (runs/16_make_signoff_excerpt.txt) | clone built from a8815c6, fast-forwarded to b70030c, run 16 | open (skew) |
| Release run of l2p_eco3 | SIGNOFF PASS | SIGNOFF PASS, 31 passed, the record's 18 figures among them (runs/16_eco3_release_excerpt.txt) | sign-off --release, run 16, 344ba14 | met |

Not run at sign-off: the kit's extra DRC rules, which the configurations
leave out since they take the deck past an hour at this size (they ran once
on release 1.1's GDS and found no marker, and have not run since),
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
- **1.2**, commit a6f2804, tag l2p-1.2: the same function with 6.3% less
  power, by ECO 2 on 1.1's routed database (design specification,
  section 15; runs/15_eco2_power_recovery.rst, which keeps its table).
- **1.3**, commit 344ba14, tag l2p-1.3: ECO 3 on 1.2's routed database. A wb_rst_n
  that falls before the PHY captures a frame's trailer now always has
  the frame written again (integration notes, section 10), and six
  core_clk leaf inverters are one size larger. 16 cells are added, 6
  resized and none moved or removed.

With the constraints' derates, which the clock report now counts,
releases 1.0, 1.1 and 1.2 miss core_clk's insertion delay (3.007, 3.007
and 3.038 ns) and skew (0.772, 0.767 and 0.784 ns); their sign-off
verdicts stand, but their clock reports are open (signoff/pending).

`make` builds every release from the committed files: `make final` release
1.0, `make eco1` release 1.1 on it, `make eco2` release 1.2 on that and
`make eco3` release 1.3.

## Open and weak

Open in release 1.3:

- core_clk's skew with the constraints' derates is 0.742 ns against 0.6
  ns. The sinks spread 0.51 ns without the derates, the SRAMs' clock pins
  earliest, and the derates add about 0.26 ns; within 0.6 ns needs those
  pins about 0.18 ns later, a change of the tree that no ECO in place gives;
- the insertion delay meets its target by 4 ps: the west_middle tap's
  latest sinks sit behind a delay chain packed in its row, which no size
  in place speeds up;
- the wb_rst_n sweep meets a core_clk edge inside the trailer's half cycle
  in two or three of its twelve falls only, as the clocks drift; another
  change earlier in the wb_reset run moves those phases;
- the record run failed frozen, on an exception list corrected since; the
  clean run of `make signoff` passed it. Its clone was built from empty
  at a8815c6 in the same session and fast-forwarded to b70030c, so the
  stages of releases 1.0 to 1.2 were not built a second time there;
- from release 1.2: the setup margin is small (+0.011 ns at sign-off); the
  rerouted nets of ECO 2 carry more capacitance than the release's; the
  power in scan shift is an estimate by the layout timer (integration
  notes, section 9);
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
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the write-back queue bound, ECO 3's bench and its run on release 1.2's engine, the flow at full size to GDS, the ECO stage's self-test, the early sign-off run, the floorplan check, sign-off's layout and timing checks on the routed layout, and the scan shift simulation, the equivalence proof and the clock, lane and utilization reports of the routed database, each with its self-test |
| `make signoff` | every stage from synthesis to the GDS, the whole `signoff run`, then the scan shift simulation, the four-state check, the clock tree report, the lane reports at both corners and utilization on that database, then the same for ECO 1 (the stage, `signoff run signoff/l2p_eco1.toml` and the own scripts on its database and the patched RTL), ECO 2 and ECO 3, one line each; a report whose miss signoff/pending lists prints "open" and fails the run; runs outside CI |
| `make eco1`, `make eco1-source`, `make eco1-paths` | ECO 1 on release 1.0's final database, each step with its database under `build/eco1/layout/`; the patched copy of the sources; the ten worst setup and hold paths of the ECO against release 1.0 |
| `make eco1-handoff`, `make eco1-changes`, `make eco1-cone-search` | the hand-off views of release 1.1 in `build/eco1/handoff/`; cells added, removed, resized and moved against release 1.0; the cone search again, into `build/eco1/cones/search/`, for comparison with the kept list eco/l2p_eco1_cones.txt |
| `make eco2`, `make eco2-paths`, `make eco2-changes`, `make eco2-handoff` | ECO 2 on release 1.1's final database, each step with its database under `build/eco2/layout/`; the ten worst setup and hold paths against release 1.1; cells resized and moved; the hand-off views of release 1.2 in `build/eco2/handoff/` |
| `make eco3`, `make eco3-source`, `make eco3-netlist-check`, `make eco3-netlist-selftest` | ECO 3 on release 1.2's final database, each step with its database under `build/eco3/layout/`, with the proof of its final netlist against the edited synthesis; the patched copy of the sources; the edited synthesis against a synthesis of the patched RTL, and the edit without its pin moves, which must be found different |
| `make eco3-function`, `make eco3-bench-selftest` | sign-off's lock, design and bench checks of ECO 3's sources; the wb_reset run on release 1.2's write-back engine, which must fail |
| `make eco3-paths`, `make eco3-changes`, `make eco3-handoff`, `make eco3-except` | the ten worst setup and hold paths against release 1.2; cells added, resized and moved; the hand-off views of release 1.3 in `build/eco3/handoff/`; the frozen exceptions of signoff/l2p_eco3.toml |
| `make eco1-power`, `make eco2-power`, `make eco2-power-estimate`, `make eco2-shift-power` | the power of a sign-off run by group, clock domain and cell kind (`ECO1_POWER_RUN`, `ECO2_POWER_RUN` name the run's folder); the timer's estimate of both databases on a sign-off run's workload activity; the estimate of scan shift power from the shift simulation's activity; `make power-breakdown-selftest` feeds each a bad input |
| `make eco1-changes-picture`, `make eco2-changes-picture`, `make eco3-changes-picture` | the cells that each ECO added, resized or removed, drawn over the placement that it started from |
| `make handoff` | the hand-off views from the final database: merged GDS, abstract LEF, Liberty at both corners with their readback, netlists, SPEF at maximum and minimum RC, SDC of both modes, the flash PHY view and the lane reports (integration notes, section 7); `make handoff-selftest` damages each input once |
| `make place` | synthesis and the layout stages up to detailed placement, a DEF under `build/l2p/STAGE/` for each |
| `make cts`, `make groute`, `make droute`, `make eco`, `make final` | the clock trees, global and detailed routing, the timing ECO of the routed layout at sign-off's parasitics, and the final reports with the GDS |
| `make signoff-layout` | sign-off's constrained, sdc, exceptions, macros, grid, routing and slack checks on the routed layout |
| `make clock-reports CHECK_STAGE=final` | the project's clock tree, fill lane, write-back lane and utilization reports; core_clk's figures carry the constraints' derates |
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
Since commit 8ec41f4 CI has 19 steps, ECO 3's bench and its self-test in
the function chain; on a clean clone of 3716f67 with an empty HOME,
`.ci/run` passed all 19 in 20 min 59 s, the clock report of release 1.0
open by signoff/pending.
`make handoff` and the ECOs' hand-off targets are not part of CI; they ran on the
release build and on the ECOs' databases. The ECO stages run outside CI;
its cone search (`make eco1-cone-search`, not part of the stage) needs the
z3 SMT solver (Debian package z3).

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, pipeline, bank map, rings, ordering rules and resets
- `doc/interface.rst`: ports, fields, responses, registers and frames, enough to verify from
- `doc/integration.rst`: pins, clocks, resets, budgets, supplies, the flash PHY view and the hand-off views
- `doc/design_review.rst`: the review table and the run that covers each case
- `doc/protocol_model.rst`: the protocol models, their findings and what they leave out
- `runs/`: the table of runs and a record of each run that decided something
