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
