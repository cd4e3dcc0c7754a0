.. ============================================================================
.. 13_eco1_repair_at_placement.rst : ECO 1, third pass, and release 1.0 rebuilt
.. ============================================================================

Run 13: release 1.0 rebuilt clean, ECO 1 timing repair at placement
===================================================================

Run 13 rebuilds release 1.0 from a clean clone with `make signoff`, and
takes the ECO 1 stage on from run 12 at 6 layout threads. The ECO trials
ran by hand on copies of the stage's databases under build/, not
committed; the committed stage ran as `make eco1-final` in the working
checkout at the commits named below.

Release 1.0 from a clean clone
------------------------------

`make signoff SIGNOFF_JOBS=8` on a clean clone of commit 4c09c65 (outside
the project's parent folder, so sign-off's lock check had nothing to
compare) printed a pass for final, signoff-run, scan-sim, xcheck,
clock-report, fill-skew, wb-skew and utilization, and
`SIGNOFF PASS l2p: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`. The record check compared the 18 figures of
runs/signoff.csv (run 10) and passed all of them. The clone's ECO steps
were then stopped by hand, since that commit's ECO stage moved 30 release
cells (below). Excerpt: runs/13_make_signoff_excerpt.txt.

`make final` in the working checkout (commit 3132be5, 8 threads, 14
minutes) and the clean clone gave the same SHA-256 for every database of
the flow; from global routing on:

============== ============
Database       SHA-256, first 12
============== ============
5_1_grt.odb    56e8071bcd35
5_route.odb    25d1630e4e7c
6_1_fill.odb   38addb51164c
6_final.odb    26b40f3b85af
============== ============

The GDS differs between the two builds only in its time stamps, as in
run 10.

ECO 1, first pass with the stage of run 12
------------------------------------------

The cone step gave run 12's counts (1,548 gates copied, 66 inverters, 295
buffers at release nets, 121 constants; 16 of those buffers merged, 2
cells removed) in about 12 minutes with eight proofs side by side. The
placement step held 90 new registers by their late inputs and 204 gates
with them, and placed 2,133 new cells; 71 moved more than 12 rows in
legalization. The route of 2,758 changed nets was clean in one call.

The scan step filled the chains to the rounded-up mean, nearest first,
and left 955 to 962 flops a chain. It now gives a domain of n chains and T
flops T mod n chains of ceil(T/n) and the rest floor(T/n): 961 to 962
(commit 054fc51; release 1.0: 950 to 953).

Repair at sign-off's parasitics began at -14.64 ns: a buffer at the reset
net, eco1_tap_24 (sg13g2_buf_1), drove 29 loads of the slot marks, 1.53 pF.
The slew and load repair mended that, and after four rounds the worst was
-5.55 ns, at the 16 bits of PREFETCH_HITS, which the repair set apart as
out of reach; 39 other ends stood within -0.36 ns.

Read from the paths and the database:

- The PREFETCH_HITS path starts at lane 0's stage-1 register, passes a
  buffer at a release net at x = 1,492 um, goes east to x = 1,967 um and
  back west to the counter at x = 1,343 um: sixteen gates of the ECO, five
  of them size-1 cells on nets of 0.06 to 0.23 pF.
- The new flops join the clock trees only in the scan step, so the
  placement step's timer saw none of their paths: at placement the
  counter's input had no timed path at all.
- The ECO's new nets routed 1.28 times their half-perimeter on average,
  and up to 2.2 times on the PREFETCH_HITS path (release nets: 1.08).

Repair at the placement's parasitics
------------------------------------

The clock and scan step now repairs the ECO's cells at the placement's
parasitics once the new flops have their clock: release cells and every
net that reaches no new cell are kept, the repair sizes and buffers the
rest and may move new cells along their late paths, and detailed placement
legalizes them. The routed repair prices area at 100 (the release's 20 let
it take back its buffers on these paths as not worth their area) and
closes the ends within reach. Router calls after the second reroute the
nets at their markers from new global routes.

Trials on the same placement, slack at the slow corner at sign-off's
parasitics as the stage reads them:

======================================= ============ ============ ==============
Setup margin of the placement repair,   routed,      after the    routed repair
routed repair                           before       routed       ends
                                        repair       repair
======================================= ============ ============ ==============
none (stage of run 12)                  -14.64 ns    -5.55 ns     4 rounds
0 ns, price 20                          -3.07 ns     -0.91 ns     4 rounds
0.3 ns, price 20                        -2.26 ns     -0.47 ns     4 rounds
0.6 ns, price 20                        -2.22 ns     -0.33 ns     route, 10
                                                                  markers
0.9 ns, price 20                        -1.99 ns     -0.14 ns     4 rounds
0.9 ns, price 100                       -1.99 ns     -0.13 ns     stopped
1.2 ns, price 20                        -1.45 ns     -0.27 ns     route, 2
                                                                  markers
1.2 ns, price 100                       -1.45 ns     +0.02 ns     met, 2 rounds
======================================= ============ ============ ==============

The last row became the stage of commit 6c83818, and `make eco1-final`
gave the same databases, met setup (+0.02 ns) and hold (+0.08 ns), a
shift-mode hold of +0.099 ns, no antenna and no router marker. Its
database failed the frozen placement all the same: make eco1-changes
(commit 441979d) found 30 release cells moved by one site, all in the
clock and scan step, whose repair shifts neighbours aside to make room.
That database was not signed off.

Two ways to keep the release cells in place were run through the stage:

- locked during the placement repair: the routed repair resized or moved
  1,315 cells in its second round, and their route ended with 27 markers;
- put back after it, before detailed placement (commit 441979d): 31 cells
  went back, and the routed repair reached -0.30 ns and -0.15 ns in its
  first two rounds, changed 1,041 cells in the third, and its route ended
  with one Metal1 spacing marker between u_map_cache.g_s1q[1].fields[49]
  and a repair net at (2191, 576) um, which five calls did not clear (the
  same marker stood in the 1.2 ns trial).

Release cells back after the routed repair
------------------------------------------

The committed stage (commit 9bd83ea) keeps the placement repair as in the
1.2 ns trial, lists the release cells that it shifts with their places,
and puts them back in the routed repair once timing is met: detailed
placement moves the new cells in their way, the nets of every moved cell
are routed again, and a further round of repair follows if timing misses.
`make eco1-final` at 6 threads:

=============================================== =====================
Step of the committed stage                     Result
=============================================== =====================
clock and scan, repair at placement (1.2 ns)    830 cells added, 31
                                                release cells shifted
route of the changed nets                       3,289 nets, 0 markers
routed repair, before                           -1.45 ns setup
round 1 (111 cells, 222 nets routed again)      -0.25 ns
round 2 (72 cells, 155 nets)                    +0.02 ns
31 release cells back (49 cells, 154 nets)      -0.03 ns
round 3 (7 cells, 15 nets)                      +0.06 ns setup, +0.08
                                                ns hold
shift-mode hold, fast corner                    +0.098 ns
antennas, router markers after fill             0, 0
=============================================== =====================

make eco1-changes against release 1.0's final database: 2,695 cells
added and 6 removed (two gates of the cones, four hold buffers of scan
links), none resized and none moved; 5,906 nets of the release routed
anew, 2,695 new and 6 gone; fill cells 2,251 added, 4,322 removed and 708
changed. eco1-except-check found the frozen exception list of
signoff/l2p_eco1.toml (6 removed cells, 137 new clock sinks) to be this
database's. The worst setup endpoints of the ECO are its own slot marks
and counters (+0.057 ns at prefetch_unused[47] by the project's report,
release 1.0: +0.101 ns at beat_data[23]); hold is unchanged at +0.077 ns
(runs/13_eco1_own_checks_excerpt.txt).

The own scripts passed on the ECO database: scan shift through all 16
chains, the four-state check of the patched RTL, core_clk insertion 2.864
ns and skew 0.508 ns, fill_clk insertion 0.986 ns, fill and write-back
lane skew at both corners, utilization 74.8% (start 62%), and the compare
of the final netlist with the patched synthesis over 16,384 patterns.

Sign-off
--------

`make eco1-signoff-run` (signoff run signoff/l2p_eco1.toml) was started
beside `signoff run signoff/l2p_eco1.toml --release` and the kit's extra
DRC rules (signoff/l2p_eco1_extra_drc.toml, --only drc). The machine ran
out of memory: the system killed the first sign-off run after 656 s
(every check that had ended passed: bench, structure, placement, grid,
crossings, coverage, macros, parasitics, electrical, slack, corners) and
the release run after 1,678 s (every check that had ended passed, frozen,
clocks, constrained, exceptions, sdc, rtl and power among them; equiv,
routing, gatesim, ir, lvs, mutants and drc had not ended). The extra DRC
decks, six of them at about 5 GB each, were stopped after 35 minutes, and
the sign-off run was started again alone with 10 jobs.

Sign-off's timing of the ECO database (release run, sta tables):

================================== ============ ============
Check                              release 1.0  ECO 1
================================== ============ ============
Setup, slow, functional            +0.112 ns    +0.045 ns
Hold, fast, functional             +0.074 ns    +0.074 ns
Hold, fast, shift mode             +0.060 ns    +0.056 ns
================================== ============ ============

Run alone, the sign-off run ended `SIGNOFF FAIL l2p_eco1 (not signed
off): 29 passed; failed: equiv, record` after 1,909 s
(runs/13_eco1_signoff_excerpt.txt). Frozen (6 of 6 items), slack,
corners, clocks, electrical, routing, ir, lvs, drc, gatesim, rtl, mutants
and the goals passed. The two that failed:

- equiv: 5 of 6 items; the next states of two registers of release 1.0,
  u_map_cache.g_fillq[0].code[0] and g_fillq[1].code[0], were left
  undecided (not found different). Their cones were not read in run 13;
  the repairs of the stage may have rebuilt logic near them, which the
  placement-stage repair reports (RSZ-9903).
- record: runs/signoff.csv has no row for l2p_eco1; a --record run of
  the ECO configuration was not made.

Not done in run 13, for lack of time: `make signoff` on a clean checkout
of 9bd83ea, a release run that ends, and the extra DRC rules to their end.
