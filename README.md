# samaipata-l2p

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs to PPAs from 48 cached map segments in
twelve 512x64 SRAM banks, answers four lookups per core cycle on hits,
merges misses onto 16 in-flight segment fills, prefetches sequential runs
with 32 stream trackers, and writes dirty segments back through a second
source-synchronous port. It is one flat block, l2p_top, in IHP SG13G2 at
130 MHz, on four clocks (core_clk, fill_clk, wb_ref_clk, scan_clk).

![Routed l2p: strips S1 and S4 on the core edges, S2 and S3 back to back in the middle, the fill and write-back rings at the east corners](doc/images/l2p_routed.png)

**Status: SIGNOFF PASS, release 1.0 (commit 4778a0a).** `make signoff`
from a clean clone of 4778a0a rebuilt every stage to the GDS, passed the
whole sign-off run (30 checks, the record among them) and every own
script, and `signoff run --release` on that database ended SIGNOFF PASS
(runs/10_make_signoff_and_release.rst).

**Release 1.1 (ECO 1, prefetch accounting registers): SIGNOFF PASS
(commit 3992e53, tag l2p-1.1).** `make signoff` from a clean clone of
3992e53 rebuilt release 1.0 with run 10's hashes and the ECO stage, and
ended SIGNOFF PASS at l2p (30 passed) and at l2p_eco1 (31 passed), with
every own script passing on both databases; `signoff run
signoff/l2p_eco1.toml --release` on the same database ended SIGNOFF PASS,
and the kit's extra DRC rules found no marker on its GDS
(runs/14_eco1_whole_copies.rst).

The RTL was frozen at commit 7b0fd6c, and the outline is derived from its
measured cell area (design specification, section 10.1). One change
followed, with its reason from the review of run 08 (design review, R23):
since c210195 the write-back read queue is four entries deep, the bound
that the write-back engine keeps. The layout is routed at full size with
scan and its designed clock trees, repaired by a scripted ECO at
sign-off's parasitics, and streamed to GDS. Later RTL changes need a reason
from a report, a review row or a failing test.

Sign-off's notes on these runs: the kit's extra DRC rules are not run in
the sign-off runs (the configuration turns them off, since they take the
deck past an hour at this size; they ran once on the GDS of release 1.1,
with a configuration of their own, and found no marker), density is not
checked, and the SRAMs are black boxes for DRC and LVS.

## Targets and results

Each figure names the run that made it (`runs/table.rst`) and its commit.
Run 10 is the layout that `make final` builds from commit 7fd8923. The
release build of 4778a0a has the same databases (same SHA-256 after global
routing, detailed routing, the ECO and the final step), so run 10's figures
are the release's.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Hit throughput (conflict-free hits) | >= 4,000 lookups / 1,000 cycles | 4,000 | sign-off bench, run 10, 7fd8923 | met |
| Hit latency, west to east port register | <= 8 cycles | 6 | sign-off bench, run 10, 7fd8923 | met |
| Bench runs, time | 12 runs, < 40 s | 12 runs, 16.5 s | sign-off bench, run 10, 7fd8923 | met |
| Coverage of lines and branches | >= 90% | 99.7% / 99.6% | sign-off coverage, run 10, 7fd8923 | met |
| Mutants caught, all modules | >= 26 of 30 | 29 of 30 (control draw 17 of 20) | sign-off mutants, run 10, 7fd8923 | met |
| Synthesized cells | about 105,000 planned at NUM_STREAMS = 32 (8 to 40 accepted), ceiling 210,000 | 105,467 | sign-off size, run 10, 7fd8923 | met |
| Die area (outline of the RTL freeze) | <= 6,231,700 um2 | 6,231,615 um2 (3,500.16 x 1,780.38 um) | sign-off goals, run 10, 7fd8923 | met |
| Starting utilization | 62% | 62.0% at synthesis (run 01), 74.3% after routing | runs 01, 10 | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.511 / 2.864 ns (own report, slow, extraction x1.12) | run 10, 7fd8923 | met |
| fill_clk insertion delay | 2.7 ns | 0.986 ns (own report, slow) | run 10, 7fd8923 | met |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | 0.384 / 0.067 ns slow, 0.164 / 0.028 ns fast (hand-off lane reports) | run 10, 7fd8923 | met |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.234 to -0.040 ns slow, -0.108 to -0.016 ns fast (hand-off lane reports) | run 10, 7fd8923 | met |
| Fill pins against fill_clk (PHY view) | data within +-0.6 ns of the edge | 4.21 ns of hold and 4.34 ns of setup margin at least (both corners) | hand-off, run 10, 7fd8923 | met |
| Write-back pins against wb_clk_out (PHY view) | within +-0.5 ns | 0.206 ns early and 0.434 ns late margin at least (both corners) | hand-off, run 10, 7fd8923 | met |
| Setup and hold in func and shift, both corners, extracted | >= 0 ns | setup +0.112 (slow), hold +0.074 (func, fast), shift hold +0.103 (registers) and +0.060 (wb_valid), fast | sign-off, run 10, 7fd8923 | met |
| Routed setup before the ECO | - | +0.10 ns (run 08: -0.67 ns) | flow, run 10, 7fd8923 | - |
| Global routing overflow | 0 (review of run 08, R20) | 150 tracks over, 3 at most on an edge (40 in run 09); detailed routing ends with 0 violations | run 10, 7fd8923 | open |
| Detailed routing violations | 0 | 0 | run 10, 7fd8923 | met |
| Static IR drop per rail | <= 3% | 0.18% VDD, 0.15% VSS | sign-off, run 10, 7fd8923 | met |
| DRC, LVS, antennas | clean | 0 DRC markers, 0 LVS faults, 0 antenna nets | sign-off, run 10, 7fd8923 | met |

The clock and lane figures come from the project's own reports on the
routed database, with its extraction scaled to sign-off's corner, not from
sign-off. The PHY view and the lane reports are hand-off files (`make
handoff`); excerpts are in `runs/10_handoff_excerpt.txt`. The throughput
and latency figures rest on the kit's behavioural SRAM model. One mutant of
the full draw survives because no stimulus can reach it: the eviction phase
of miss entry 0, whose wrong index ORs to the same value. In the control
draw three survive: the replay of a read-modify-write held at 0, the tail
flag of write-back queue entry 3, which no run fills, and a bank's access
enable held at 1 (runs/09).

Open and weak, with their reasons in `doc/design_review.rst` and runs/09:

- Global routing ends 40 to 150 tracks over, at the north mouth of the
  eastern channel of the middle strips and at the east end of bank 6, and
  the figure moves with the placement. Three attempts at its causes are
  recorded; detailed routing clears it.
- The ECO stage checks and repairs shift-mode hold at the registers and
  SRAM pins only. At the outputs the layout's timer reads the tester's
  strobe register about 0.14 ns later than sign-off does, so the outputs
  are left to sign-off's port check (+0.060 ns at wb_valid in run 10).
- The four-entry write-back queue never holds more than three reads in the
  bench, and its fourth entry is kept because four is the bound that the
  write-back engine's limit proves.
- The compare removed by R23 was shown never to fire in the bench runs;
  the rule that keeps a slot with a read-modify-write in flight from being
  evicted is not proved.

## Release 1.0

Release 1.0 is commit 4778a0a. Its clean `make signoff` printed a pass
for each of final, signoff-run, scan-sim, xcheck, clock-report, fill-skew,
wb-skew and utilization, with SIGNOFF PASS and 30 checks passed, in 34 min
49 s; `signoff run --release` on the same database ended SIGNOFF PASS with
30 checks passed. The hand-off views are built by `make handoff` from that
database and are not kept in the repository (integration notes, section
7). The commits after it add records and documents, and change only the
default label of the hand-off tables (flow/handoff.mk); it is tagged
l2p-1.0.

## Release 1.1

Release 1.1 adds three rc16 registers as a functional ECO on the routed
database of release 1.0 (eco/README.rst): PREFETCH_FETCHES (0x09),
PREFETCH_LATE (0x0A) and PREFETCH_HITS (0x0B), specified in the interface
specification, sections 6.2 and 7, and the design specification, section
5.4. The plan was reviewed before the patch (design review, R25 to R33).
The frozen sources are not edited: `make eco1-source` applies
eco/l2p_eco1.patch to a copy, and `make eco1` runs the ECO stage on
release 1.0's final database (flow/eco1.mk), with its own sign-off
configuration, signoff/l2p_eco1.toml, and a second one for the kit's extra
DRC rules, signoff/l2p_eco1_extra_drc.toml. `make signoff` runs both
levels, release 1.0 and the ECO, with the own scripts on each, and `make
eco1-handoff` builds the hand-off views of 1.1 (integration notes,
section 8).

Release 1.1 is commit 3992e53, tagged l2p-1.1: the build that `make
signoff` signed off from a clean clone. The commits after it add records
and documents only.

What changed against 1.0: the three registers and their logic (3,598
cells added, 31 removed, none resized, none moved, sign-off's frozen
check); pins, outline, placement of release 1.0's cells and the clock
trees are kept, and the new flops hang on leaf nets of the trees and in
the scan chains (961 to 962 flops in each of the 14 core chains).

The ECO stage of commit 48203a5 (run 14, runs/14_eco1_whole_copies.rst)
copies the cones of eco/l2p_eco1_cones.txt, the cone list that the search
wrote in run 13 and that is kept since the search's results changed from
run to run; repairs the new cells' timing at the placement's parasitics
once the new flops have their clock; adds whole copies of the two cones
that the patched synthesis rebuilt (check bit 0 of the fill write queue,
eco/l2p_eco1_whole.txt), which sign-off's equiv left undecided in run 13;
and repairs the routed layout at sign-off's parasitics until setup meets
its margin, with the 31 release cells that the first repair shifted put
back.

![Routed l2p after ECO 1, run 14](doc/images/l2p_eco1_routed.png)

| Target | Limit | Measured for 1.1 | Run, commit | State |
|---|---|---|---|---|
| Every limit of release 1.0, whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 passed (equiv, rtl, frozen, slack, drc, lvs, goals among them) | sign-off --record, run 14, 48203a5 (runs/14_eco1_record_excerpt.txt) | met |
| Release run of l2p_eco1 | SIGNOFF PASS | SIGNOFF PASS, 31 passed, the record's 18 figures among them | sign-off --release, run 14, 48203a5 (runs/14_eco1_release_excerpt.txt) | met |
| Hit throughput, conflict-free hits | >= 4,000 / 1,000 cycles | 4,000 | sign-off bench on the patched copy, run 14 | met |
| Hit latency | <= 8 cycles | 6 | the same | met |
| Bench runs | 12 runs, < 40 s | 12 runs, 18 of 18 items; 39.1 s (sign-off figure rtl_simulation_s) | sign-off bench, run 14 | met |
| Mutants, coverage | sign-off's bars | 29 of 30 caught (control draw 17 of 20); lines 99.9%, branches 99.7% | sign-off, run 14 | met |
| Cells moved in the ECO | 0 | 0 of release 1.0's cells; 3,598 added, 31 removed, none resized | sign-off frozen and goals, run 14, 48203a5 | met |
| Detailed routing violations | 0 | 0 after each route of the stage and after fill | run 14, 48203a5 | met |
| Setup slack, slow corner, functional | >= 0 | +0.036 ns (sign-off; the stage's own +0.02 ns) | sign-off, run 14, 48203a5 | met |
| Hold slack, fast corner | >= 0 | +0.074 ns functional; shift mode +0.098 ns at the registers, +0.055 ns at wb_valid | sign-off, run 14, 48203a5 | met |
| Scan chains | every flop in a chain, balanced | 16 chains, 14 of 961 to 962 flops and two of 88 and 110; shift simulation 0 mismatches | own scan-sim, run 14, 48203a5 | met |
| core_clk skew / insertion delay | 0.6 / 3.0 ns | 0.506 / 2.864 ns (own report, slow, extraction x1.12) | run 14, 48203a5 | met |
| fill_clk insertion delay | 2.7 ns | 0.986 ns (own report, slow) | run 14, 48203a5 | met |
| Fill lane skew, within / across lanes | 0.5 / 0.8 ns | 0.384 / 0.067 ns slow, 0.164 / 0.028 ns fast (own lane report) | run 14, 48203a5 | met |
| Write-back data-to-clock skew per lane | within +-0.5 ns | -0.234 to -0.040 ns slow, -0.108 to -0.016 ns fast (own lane report) | run 14, 48203a5 | met |
| Fill and write-back pins (PHY view) | +-0.6 / +-0.5 ns | 4.21 ns fill margin at least; 0.206 ns early and 0.434 ns late write-back margin at least | make eco1-handoff, run 14, e3959e3 | met |
| Static IR drop per rail | <= 3% | 0.18% VDD, 0.15% VSS | sign-off, run 14, 48203a5 | met |
| Utilization after routing | - | 75.0% (release 1.0: 74.3%) | sign-off, run 14 | - |
| Kit's extra DRC rules | clean | 0 markers, 862 rules | sign-off --only drc with extra_rules, run 14, 48203a5 (runs/14_eco1_extra_drc_excerpt.txt) | met |
| `make signoff` on a clean checkout | a pass on every line, SIGNOFF PASS at both levels | 16 of 16 lines pass; SIGNOFF PASS l2p (30 passed) and l2p_eco1 (31 passed); the same databases as the working checkout | clean clone of 3992e53, run 14 (runs/14_make_signoff_excerpt.txt) | met |

Runs 11 to 13 (runs/11_eco1_first_trial.rst,
runs/12_eco1_placement_and_repair.rst,
runs/13_eco1_repair_at_placement.rst) did not close the route, then the
timing, then the equivalence of the stage; run 14 gives the causes of the
last and the fix.

Open and weak in 1.1:

- the ECO's setup margin is small: +0.02 ns in the stage's own timing,
  +0.036 ns at sign-off, against release 1.0's +0.112 ns; the worst
  endpoints are a query result of the miss table, a release path (its
  slack in release 1.0: +0.866 ns) whose first release gates now drive
  the ECO's taps and wires, and the new counters (runs/14);
- the stage is sensitive to its inputs: a cone list with other choices
  of equal function, or the copies placed with the other new cells, left
  the routed repair at -0.44 ns (run 14's first attempt), and the
  placement repair's margin of 1.2 ns was chosen from trials whose
  outcomes did not fall in order (run 13). The kept cone list and the
  step order make the stage repeat exactly; they do not make it robust;
- the cone search is not part of the build: the layout reads the kept
  list, which sign-off's equiv proves in the result; a new patch needs
  the search run again and its list kept;
- sign-off's mutant check on the patched copy leaves four survivors, all
  in logic of release 1.0; the fifth, in the ECO's logic, got a test in
  a107abb;
- the random and workload runs check the three registers only as ranges,
  which are loose in the workload run; the directed cases of the prefetch
  run are exact;
- saturation of the three registers needs 65,535 prefetch fills and is
  not run.

## Using it

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and the
step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state check, the write-back queue bound, the flow at full size to GDS, the ECO stage's self-test, the early sign-off run, the floorplan check, sign-off's layout and timing checks on the routed layout, and the scan shift simulation, the equivalence proof and the clock, lane and utilization reports of the routed database, each with its self-test |
| `make signoff` | every stage from synthesis to the GDS, the whole `signoff run`, then the scan shift simulation, the four-state check, the clock tree report, the lane reports at both corners and utilization on that database, then the same for ECO 1 (the stage, `signoff run signoff/l2p_eco1.toml` and the own scripts on its database and the patched RTL), one line each; runs outside CI |
| `make eco1`, `make eco1-source`, `make eco1-paths` | ECO 1 on release 1.0's final database, each step with its database under `build/eco1/layout/`; the patched copy of the sources; the ten worst setup and hold paths of the ECO against release 1.0 |
| `make eco1-handoff`, `make eco1-changes`, `make eco1-cone-search` | the hand-off views of release 1.1 in `build/eco1/handoff/`; cells added, removed, resized and moved against release 1.0; the cone search again, into `build/eco1/cones/search/`, for comparison with the kept list eco/l2p_eco1_cones.txt |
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
