.. ============================================================================
.. 10_make_signoff_and_release.rst : clean build, sign-off and release 1.0
.. ============================================================================

Release 1.0: make signoff from a clean checkout, and the release run
=====================================================================

`make signoff` ran in a fresh clone of commit 4778a0a, with build/ a link
to an empty folder under /var/cache, on 8 layout threads and 12 sign-off
jobs. It rebuilt every stage from synthesis to the GDS, ran the whole
sign-off configuration and then the project's own scripts on that
database. It took 34 min 49 s and printed:

::

   pass  final
   pass  signoff-run
   pass  scan-sim
   pass  xcheck
   pass  clock-report
   pass  fill-skew
   pass  wb-skew
   pass  utilization
   SIGNOFF PASS l2p: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 18 figures with runs/signoff.csv (written by run
10's --record run) and passed all of them. The clean build's databases
after global routing, detailed routing, the ECO and the final step have the
same SHA-256 as run 10's, and its GDS differs from run 10's only in the
time stamps of its 368 library and structure headers, so every figure of
run 10 holds for the release build.

Figures of the release build:

==========================================  ==================================
Check                                       Result
==========================================  ==================================
Setup, slow, functional                     +0.112 ns
Hold, fast, functional                      +0.074 ns
Shift-mode hold, fast (registers, outputs)  +0.103 ns, +0.060 ns
Synthesized cells, die area                 105,467, 6,231,615 um2
IR drop, VDD / VSS                          0.18% / 0.15%
Scan shift                                  16 chains, 14 of 950 to 953 flops
                                            and two of 88 and 110, 0
                                            mismatches, no scan flop outside a
                                            chain
Four-state check                            400 cycles, no unknown control
                                            output
core_clk insertion delay / skew (slow)      2.864 / 0.511 ns
fill_clk insertion delay (slow)             0.986 ns
Fill lanes, within / across (slow, fast)    0.384 / 0.067 ns, 0.164 / 0.028 ns
Write-back lanes (slow, fast)               -0.234 to -0.040 ns,
                                            -0.108 to -0.016 ns
Utilization                                 74.3% (62% at the start)
==========================================  ==================================

`make handoff` on the same database wrote every view, and its lane
reports and flash PHY windows equal those of run 10 (excerpts in
runs/10_handoff_excerpt.txt).

Release run
-----------

Then `signoff run signoff/l2p.toml --release`, which allows nothing open,
ran on the same database in the same clone (12 jobs, 26 min 24 s) and
ended SIGNOFF PASS, with 30 checks passed, the record check among them, and
frozen, rebuilt, levels and faults not applicable (no [[fault]] is listed).
signoff/pending was empty. The summary lines are in
runs/10_release_excerpt.txt and those of `make signoff` in
runs/10_make_signoff_excerpt.txt.

Not run at release: the kit's extra DRC rules (off in the configuration),
density, and DRC and LVS inside the SRAMs, which sign-off takes as black
boxes.

Targets and results of release 1.0
----------------------------------

The table that the README gave for release 1.0 until release 1.2. Each
figure names the run that made it (runs/table.rst) and its commit. Run 10
is the layout that `make final` builds from commit 7fd8923; the release
build of 4778a0a has the same databases, so run 10's figures are the
release's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
     - State
   * - Hit throughput (conflict-free hits)
     - >= 4,000 lookups / 1,000 cycles
     - 4,000
     - sign-off bench, run 10, 7fd8923
     - met
   * - Hit latency, west to east port register
     - <= 8 cycles
     - 6
     - sign-off bench, run 10, 7fd8923
     - met
   * - Bench runs, time
     - 12 runs, < 40 s
     - 12 runs, 16.5 s
     - sign-off bench, run 10, 7fd8923
     - met
   * - Coverage of lines and branches
     - >= 90%
     - 99.7% / 99.6%
     - sign-off coverage, run 10, 7fd8923
     - met
   * - Mutants caught, all modules
     - >= 26 of 30
     - 29 of 30 (control draw 17 of 20)
     - sign-off mutants, run 10, 7fd8923
     - met
   * - Synthesized cells
     - about 105,000 planned at NUM_STREAMS = 32 (8 to 40 accepted), ceiling 210,000
     - 105,467
     - sign-off size, run 10, 7fd8923
     - met
   * - Die area (outline of the RTL freeze)
     - <= 6,231,700 um2
     - 6,231,615 um2 (3,500.16 x 1,780.38 um)
     - sign-off goals, run 10, 7fd8923
     - met
   * - Starting utilization
     - 62%
     - 62.0% at synthesis (run 01), 74.3% after routing
     - runs 01, 10
     - met
   * - core_clk skew / insertion delay
     - 0.6 / 3.0 ns
     - 0.511 / 2.864 ns (own report, slow, extraction x1.12)
     - run 10, 7fd8923
     - met
   * - fill_clk insertion delay
     - 2.7 ns
     - 0.986 ns (own report, slow)
     - run 10, 7fd8923
     - met
   * - Fill lane skew, within / across lanes
     - 0.5 / 0.8 ns
     - 0.384 / 0.067 ns slow, 0.164 / 0.028 ns fast (hand-off lane reports)
     - run 10, 7fd8923
     - met
   * - Write-back data-to-clock skew per lane
     - within +-0.5 ns
     - -0.234 to -0.040 ns slow, -0.108 to -0.016 ns fast (hand-off lane reports)
     - run 10, 7fd8923
     - met
   * - Fill pins against fill_clk (PHY view)
     - data within +-0.6 ns of the edge
     - 4.21 ns of hold and 4.34 ns of setup margin at least (both corners)
     - hand-off, run 10, 7fd8923
     - met
   * - Write-back pins against wb_clk_out (PHY view)
     - within +-0.5 ns
     - 0.206 ns early and 0.434 ns late margin at least (both corners)
     - hand-off, run 10, 7fd8923
     - met
   * - Setup and hold in func and shift, both corners, extracted
     - >= 0 ns
     - setup +0.112 (slow), hold +0.074 (func, fast), shift hold +0.103 (registers) and +0.060 (wb_valid), fast
     - sign-off, run 10, 7fd8923
     - met
   * - Routed setup before the ECO
     - none
     - +0.10 ns (run 08: -0.67 ns)
     - flow, run 10, 7fd8923
     - none
   * - Global routing overflow
     - 0 (review of run 08, R20)
     - 150 tracks over, 3 at most on an edge (40 in run 09); detailed routing ends with 0 violations
     - run 10, 7fd8923
     - open
   * - Detailed routing violations
     - 0
     - 0
     - run 10, 7fd8923
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.18% VDD, 0.15% VSS
     - sign-off, run 10, 7fd8923
     - met
   * - DRC, LVS, antennas
     - clean
     - 0 DRC markers, 0 LVS faults, 0 antenna nets
     - sign-off, run 10, 7fd8923
     - met

