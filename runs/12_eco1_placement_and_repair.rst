.. ============================================================================
.. 12_eco1_placement_and_repair.rst : ECO 1, second pass
.. ============================================================================

Run 12: ECO 1, spread placement, clean route, timing open
=========================================================

Run 12 is the second pass of the ECO 1 stage on run 10's final database of
release 1.0, at 6 to 8 layout threads. It changes the patch, the cone step,
the placement, the route and the repair's margin, and reaches a detailed
route with no violation. Timing repair does not close: release 1.1 still has
no final database, GDS or sign-off run. The trials below ran by hand on
copies of the stage's databases, under build/ and not committed. The
committed stage is that of commit f9f3752, run as make eco1-repair into a
build folder of its own; its scripts differed from that commit's only in
comments. It gave the same counts as the trial with the same placement.

Patch
-----

A hit count reaches the PREFETCH_HITS counter late in the cycle, through
the 48-way read of the slot marks, and in run 11's first repair its 16-bit
add and saturation were still on that path. The patch now forms the
saturated sum for each of the eight step values from the register alone,
and the step only selects one of them (l2p_config, g_prefetch_counter). The
function is the same. The patched bench passed all 12 runs in the
simulator, and `signoff run signoff/l2p_eco1.toml --only
bench,mutants,coverage` on the patched copy passed 18 of 18 bench items
(4,000 lookups per 1,000 cycles, hit latency 6), 3 of 3 coverage items and
2 of 2 mutant items (runs/12_signoff_function_excerpt.txt). The bench's
runs took 42 s, over the aim of 40 s (about 38 s with run 11's patch). Of
the five surviving mutants, one lay in the ECO's logic: lane 0's
read-valid of the hit count inverted, which counts a lane-0 hit one cycle
late. The prefetch run's hit-and-clear case then ran on lane 2 only; it
now runs on lanes 2 and 0 (patch of a107abb). The mutant, made by hand in
a copy, fails the prefetch run with 2 errors, and a second run of
`--only bench,mutants` passed 18 of 18 bench items and 2 of 2 mutant
items, with the four survivors in release 1.0's logic left and without
the note of runs over 40 s. That patch changes only the bench, so the
layout figures below hold for it.

Cone step
---------

The proofs of the cut points now run eight side by side. The candidate
nets for reuse were the first eight release nets with the same random
values; where more share them, those that read the same inputs now come
first.

============================ ============ ============ =============
Cone step                    run 11 patch new patch    new patch and
                                                       candidates
============================ ============ ============ =============
gates copied                 1,548        1,740        1,720
inverters added              98           94           93
buffers at release nets      497          486          479
constants                    119          119          119
time                         14 min 31 s  17 min 40 s  18 min 5 s
============================ ============ ============ =============

The first column is the run 11 patch with the parallel proofs alone (34 min
in run 11); the later two ran while layout trials used the other cores.

Placement and detailed route
----------------------------

Run 11 put the new cells at the centroids of their pins. Now the global
placer spreads them from there, every release cell locked. The detailed
route of the changed nets was allowed 64 rounds (24 in run 11), and a call
that ends with violations is followed by up to two more.

=========================================== ========== ============== ==========
Placement of the new cells                  patch      iterations     violations
                                                                      left
=========================================== ========== ============== ==========
density 0.8, cells swollen by congestion    run 11     29 (24 rounds) 169
density 0.7                                 run 11     29 (24 rounds) 105
density 0.8, swollen                        run 11     52             0
density 0.6                                 run 11     32             0
density 0.5                                 run 11     41 (stopped)   25
density 0.6, timing-driven (+60% area in    run 11     36 (stopped)   62
buffers and sizes)
density 0.6                                 new        67             0
cones behind late release nets held in      new        76 (stopped)   45
regions beside their drivers
density 0.6, swollen, buffers at release    new        36             0
nets held at their pins (committed)
=========================================== ========== ============== ==========

Iterations are the router's passes, counted from its log; the rounds that
-droute_end_iter bounds are fewer where it starts again.

The regions kept the slot marks beside the install enables of the tag slots
(the marks' set arrives late), but the reads of the marks then crossed the
channels between the SRAM rows, where release 1.0's global route was
already over capacity, and the route did not close. The committed
placement (flow/eco1/place.tcl) placed 2,530 new cells, 66 of them moved
more than 12 rows by legalization. The scan step put the new flops into
the chains: 955 to 962 flops a chain (release 1.0: 950 to 953).

Repair
------

Before repair the worst setup slack is -12.32 ns: a buffer at a release
net drives 35 loads of the marks' next-state logic, 1.29 pF. The repair's
margin was the release's 0.15 ns, which lies above the 0.112 ns that
release 1.0 met at sign-off; it now has its own, 0.02 ns. With either, the
first round of repair added many buffers: 2,735 with 0.15 ns, whose route
was stopped by hand at 70 to 160 violations, and 2,831 with 0.02 ns, whose
route left 6 violations after three calls of 64 rounds each (ECO-0507), so
the committed stage stops there.

Endpoints missing setup at the slow corner on the routed ECO, with sign-off's
extraction as the stage reads it, in functional mode, before and after
repair_design (trial database of the committed placement):

=========================================== ======= =========== ===========
Endpoints                                   count   worst       worst after
                                                    before      repair_design
=========================================== ======= =========== ===========
slot marks (prefetch_unused)                48      -12.325 ns  -3.287 ns
prefetch counters                           48      -7.885 ns   -3.442 ns
lane stage-1 load flags (s1q_loaded)        3       -5.755 ns   -1.854 ns
lane-0 stage-1 register, changed bits       18      -4.497 ns   -3.159 ns
disp_ppa, disp_tag, disp_status,            137     -1.505 ns   -1.505 ns
disp_valid, cmd_ready (release outputs)
=========================================== ======= =========== ===========

Read from the paths:

- The changed bits of lane 0's stage-1 register are mended one gate before
  the register, behind a release net that arrives about 9.5 ns after the
  edge, where the register needs its data by about 9.7 ns; the copied logic
  behind it cannot fit. The cut must lie upstream, where the configuration read
  data are still early.
- The set of each slot mark reads the release's install enable of its slot,
  which arrives about 8.6 ns after the edge in the upper logic band, while
  the marks sit with their reads in the lower band.
- The release outputs that miss were not traced. Release 1.0 met every
  setup check at sign-off. A likely cause is the points of change, which
  move every load of a release net onto the copied cone.

What comes next
---------------

- Points of change only where the release net arrives early, and a cut of
  the configuration read before the stage-1 multiplexer.
- The marks' set registered beside the install enables, if the design
  specification's timing of PREFETCH_HITS allows it, or the marks beside
  them with their reads.
- Trace the release outputs that miss, and repair only the ECO's paths.
