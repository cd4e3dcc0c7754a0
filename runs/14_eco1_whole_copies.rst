.. ============================================================================
.. 14_eco1_whole_copies.rst : ECO 1, the undecided registers and release 1.1
.. ============================================================================

Run 14: ECO 1 with whole copies of two cones, and release 1.1
=============================================================

Run 14 takes on the two failures of run 13's sign-off run of
signoff/l2p_eco1.toml: equiv left two registers undecided, and the record
had no row for l2p_eco1. The ECO stage ran as `make eco1-final` in the
working checkout at 6 layout threads, on release 1.0's final database of
run 13 (the same SHA-256 as the clean build), at the commits named below.

The undecided registers
-----------------------

u_map_cache.g_fillq[0].code[0] and g_fillq[1].code[0] are check bit 0 of
the fill write queue's two entries: the SEC-DED encoder's parity over the
fill word, which the patch does not touch. Their fan-in cones, read from
the netlists with a script of this run (not committed):

======================================= ===== =========================================
Netlist                                 Gates XNOR2, XOR2, inverters, buffers
======================================= ===== =========================================
release 1.0, synthesis                  197   118, 15, 29, 14
patched RTL, synthesis                  198   108, 15, 47, 7
release 1.0, final layout               186   118, 15, 12, 17
ECO 1 of run 13, final layout           186   the same gates as release 1.0's
======================================= ===== =========================================

The patched synthesis built the same parity as an XOR tree of another
order. The cone search judged the registers unchanged (their values agree
on every pattern), so the ECO kept the release's tree, and sign-off's
equivalence check, which compares the ECO's netlist with the patched
synthesis, could not tie two unlike XOR trees of 96 inputs within its
limits. The placement repair's message about rebuilt cones (RSZ-9903) was
not the cause: the ECO's cones of these registers equal release 1.0's.

The fix copies these two cones whole from the patched synthesis (198 gates
and a buffer at each of the 96 release registers that they read), so that
the layout holds the patched synthesis's gates there; the release gates
that they replace have no loads left and are removed.
eco/l2p_eco1_whole.txt names the registers, with the reason.

First attempt: the copies in the cone list
------------------------------------------

With the copies in the cone search's list (cones.py gained the option,
not kept in that form), the stage placed 2,427 new cells, the repair at
placement ended at -0.326 ns as in run 13, and the routed repair went
-1.28, -0.61, -0.41, -0.44 ns over its four rounds and stopped there; one
shifted release cell did not go back (ECO-0510). The worst path ran from
the stage-1 register of lane 1 through the slot match into the
PREFETCH_HITS counter (u_config.prefetch_count[38]), with new weak gates
(sg13g2_and2_1, sg13g2_a221oi_1) at long wires.

That list differed from run 13's beyond the copies: 24 of its lines
before the copies were other choices. The search takes its candidates
from sets whose order follows Python's string hashing, which is seeded
anew in every run, so every run of the search gives another list that
passes the same random comparison, and the ECO's timing followed the list.

The cone list kept, the copies after the placement
--------------------------------------------------

Commit 48203a5:

- eco/l2p_eco1_cones.txt is run 13's cone list, kept as the ECO's patch;
  the layout steps read it. `make eco1-cone-search` runs the search with a
  fixed hash seed into build/eco1/cones/search/. It gave the same counts
  as run 13 (18 changed registers, 1,548 gates copied, 66 inverters, 295
  buffers, 121 constants) and a list that differs from the kept one in 90
  lines.
- a new step, 3_copies (flow/eco1/copies.tcl), adds the whole copies
  (flow/eco1/cones.py --whole) after the placement and its repair: each
  copied cell starts at the centroid of its pins and is legalized with
  every other cell locked. The placement and the clock and scan step then
  do not depend on the copies.
- the routed repair has rounds of its own: up to 8 until setup meets the
  repair's margin of 0.02 ns, and up to 4 more once the shifted release
  cells are back (ECO1_REPAIR_ROUNDS, ECO1_BACK_ROUNDS). Release 1.0's
  count of four stopped the first pass at -0.09 ns.

Steps 1 to 3 then gave run 13's figures again (2,133 new cells placed; 830
cells added and 31 release cells shifted at the clock and scan step), and
a second build after the edits of settle.tcl gave the same SHA-256 for
1_cones, 2_place, 3_clock_scan, 3_copies and 4_route (279f801bbb0b,
4c712b3e7d1d, 1f54a5ca261a, 739cf60c9a27, 98f50b600c5c).

=============================================== ===========================
Step                                            Result
=============================================== ===========================
cones (kept list)                               119 registers and 2,030
                                                gates added, 2 removed
placement                                       2,133 new cells
clock and scan, repair at placement (1.2 ns)    830 cells added, 31 release
                                                cells shifted, -0.326 ns
whole copies                                    294 cells, 112 um at most
                                                from their start places;
                                                25 release cells removed
route of the changed nets                       3,688 nets, 0 markers
routed repair, rounds 1 to 6                    -1.46 before; -0.43, -0.13,
                                                -0.16, -0.09, -0.15, +0.03
31 release cells back, one round                +0.02 ns; hold +0.08 ns
shift-mode hold, fast                           +0.098 ns
antennas, fill                                  0 violations, 0 markers
=============================================== ===========================

Figures are this step's own timing at sign-off's corners, extracted.

The ECO's database against release 1.0's
----------------------------------------

Own scripts on the final database of the working checkout (commit e3959e3,
the stage of 48203a5), each of which passed:

================================= ======================= ======================
Figure                            Release 1.0 (run 10)    ECO 1 (run 14)
================================= ======================= ======================
cells without fill                162,438                 166,006
cells added, removed, resized     -                       3,599, 31, 0
cells moved                       -                       0
worst setup, own timing, slow     +0.101 ns               +0.022 ns
worst hold, own timing, fast      +0.077 ns               +0.078 ns
core_clk insertion / skew, slow   2.864 / 0.511 ns        2.864 / 0.506 ns
fill_clk insertion, slow          0.986 ns                0.986 ns
fill lane spread, slow / fast     0.067 / 0.028 ns        0.067 / 0.028 ns
write-back skew, slow             -0.234 to -0.040 ns     -0.234 to -0.040 ns
utilization after routing         74.3%                   75.0%
scan shift, 16 chains             0 mismatches            0 mismatches
================================= ======================= ======================

make eco1-changes counts 3,599 cells added (sign-off's frozen check:
3,598), 31 removed (2 by the cone list, 4 hold buffers of scan links at
the clock and scan step, 25 gates of the replaced XOR trees), none
resized and none moved; of the release's nets, 6,590 were routed anew,
3,598 nets are new and 31 gone. make eco1-compare found 0 of 45,363
inputs different over 16,384 patterns, and the own equivalence check of
the final netlist against the patched synthesis ended EQUIVALENT.

The ten worst setup endpoints of the ECO (make eco1-paths) are the miss
table's query result (+0.022 ns at bit 26) and the counters of PREFETCH_HITS
and PREFETCH_FETCHES (+0.033 to +0.104 ns); release 1.0's were the fill
engine's beat data (+0.101 ns) and the banks' read registers. Hold is
unchanged at the fill ring's address pin.

The path to query_result[26], read in both databases at the slow corner
with the extraction scaled as the own reports do: in release 1.0 its worst
starts at lane 0's stage-1 register and meets setup by +0.866 ns. In the
ECO it starts at lane 2's (fields[50]) and runs through _092863_
(sg13g2_inv_8, 0.214 pF) and _092986_ (0.173 pF), then rebuffer49157
(sg13g2_inv_1, 0.41 ns) and a sg13g2_nand4_1 at a slew of 0.5 ns, all
release cells; the last 20 gates are the same in both. The stage-1 fields
feed the ECO's hit logic through its taps, so these nets carry new loads
and wires, but which of them slowed the path was not separated.

Sign-off
--------

`signoff run signoff/l2p_eco1.toml --record -j 12` on that database:
SIGNOFF PASS, 30 checks passed (lock, equiv, rtl, frozen, slack, drc and
lvs among them), in 29 min 24 s; the record's 16 figures went to
runs/signoff.csv (commit 3992e53). Setup +0.036 ns (slow, functional:
query_result[26]), hold +0.074 ns (fast, functional), shift-mode hold
+0.098 ns at the registers and +0.055 ns at wb_valid; frozen: 0 changes
of pins, pin order, outline, placement and clock tree beyond the 31
removed cells and 137 new sinks that it lists; its figures: cells_added
3,598, cells_removed 31, cells_resized 0, cells_moved 0, nets_rerouted
11,554. Excerpt:
runs/14_eco1_record_excerpt.txt.

Hand-off views
--------------

`make eco1-handoff` (commit e3959e3) built every view of release 1.1 into
build/eco1/handoff/ and passed its checks (runs/14_handoff_excerpt.txt;
integration notes, section 8).

Extra DRC rules
---------------

`signoff run signoff/l2p_eco1_extra_drc.toml --only drc -j 6` on the GDS
of that database ran 862 rules of the kit's deck (590 without the extra
rules) in 81 minutes: no marker, and the GDS held to the database
(runs/14_eco1_extra_drc_excerpt.txt). Density was not checked.

Release run
-----------

`signoff run signoff/l2p_eco1.toml --release -j 12` on the same database,
after the record: SIGNOFF PASS, 31 checks passed, the record's 18 figures
among them, in 27 min 52 s (runs/14_eco1_release_excerpt.txt).

make signoff on a clean checkout
--------------------------------

`make signoff SIGNOFF_JOBS=10` on a clean clone of commit 3992e53 beside
the project (so that sign-off's lock check compared the locked files)
printed a pass on each of its 16 lines, SIGNOFF PASS l2p (30 passed) and
SIGNOFF PASS l2p_eco1 (31 passed, the record's 18 figures among them),
in 152 min 50 s of wall time. The run was paused by hand for 57 minutes
in all, at a layout step and before the ECO's sign-off run began, so that
the extra DRC rules and the release run in the working checkout never
shared the memory with a sign-off run of the clone. Excerpt:
runs/14_make_signoff_excerpt.txt.

Release 1.0's databases in the clone have run 10's SHA-256 (5_1_grt
56e8071bcd35, 5_route 25d1630e4e7c, 6_1_fill 38addb51164c, 6_final
26b40f3b85af), and the ECO's have the working checkout's, for every step
and for the final database and DEF (9b93704b472b and 0c7b967e7319); the
GDS differs only in its header. The record and release runs above, made
in the working checkout, therefore judged the clone's database.

Release 1.1 is commit 3992e53, tagged l2p-1.1; the commits after it add
records and documents only.

Picture of the change
---------------------

runs/14_eco1_changes.png, drawn in run 15 by ``make eco1-changes-picture``
from the DEFs of release 1.0 and of this run's ECO, shows the 3,598 cells
that ECO 1 added (green) and the 31 that it removed (red) over release
1.0's placement: most of them in the band south of the middle strips, in a
cluster at its west end and one at its east end, and a trail along the
east region to the band north of them.

Targets and results of release 1.1
----------------------------------

The table that the README gave for release 1.1 until release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured for 1.1
     - Run, commit
     - State
   * - Every limit of release 1.0, whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed (equiv, rtl, frozen, slack, drc, lvs, goals among them)
     - sign-off --record, run 14, 48203a5 (runs/14_eco1_record_excerpt.txt)
     - met
   * - Release run of l2p_eco1
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed, the record's 18 figures among them
     - sign-off --release, run 14, 48203a5 (runs/14_eco1_release_excerpt.txt)
     - met
   * - Hit throughput, conflict-free hits
     - >= 4,000 / 1,000 cycles
     - 4,000
     - sign-off bench on the patched copy, run 14
     - met
   * - Hit latency
     - <= 8 cycles
     - 6
     - the same
     - met
   * - Bench runs
     - 12 runs, < 40 s
     - 12 runs, 18 of 18 items; 39.1 s (sign-off figure rtl_simulation_s)
     - sign-off bench, run 14
     - met
   * - Mutants, coverage
     - sign-off's bars
     - 29 of 30 caught (control draw 17 of 20); lines 99.9%, branches 99.7%
     - sign-off, run 14
     - met
   * - Cells moved in the ECO
     - 0
     - 0 of release 1.0's cells; 3,598 added, 31 removed, none resized
     - sign-off frozen and goals, run 14, 48203a5
     - met
   * - Detailed routing violations
     - 0
     - 0 after each route of the stage and after fill
     - run 14, 48203a5
     - met
   * - Setup slack, slow corner, functional
     - >= 0
     - +0.036 ns (sign-off; the stage's own +0.02 ns)
     - sign-off, run 14, 48203a5
     - met
   * - Hold slack, fast corner
     - >= 0
     - +0.074 ns functional; shift mode +0.098 ns at the registers, +0.055 ns at wb_valid
     - sign-off, run 14, 48203a5
     - met
   * - Scan chains
     - every flop in a chain, balanced
     - 16 chains, 14 of 961 to 962 flops and two of 88 and 110; shift simulation 0 mismatches
     - own scan-sim, run 14, 48203a5
     - met
   * - core_clk skew / insertion delay
     - 0.6 / 3.0 ns
     - 0.506 / 2.864 ns (own report, slow, extraction x1.12)
     - run 14, 48203a5
     - met
   * - fill_clk insertion delay
     - 2.7 ns
     - 0.986 ns (own report, slow)
     - run 14, 48203a5
     - met
   * - Fill lane skew, within / across lanes
     - 0.5 / 0.8 ns
     - 0.384 / 0.067 ns slow, 0.164 / 0.028 ns fast (own lane report)
     - run 14, 48203a5
     - met
   * - Write-back data-to-clock skew per lane
     - within +-0.5 ns
     - -0.234 to -0.040 ns slow, -0.108 to -0.016 ns fast (own lane report)
     - run 14, 48203a5
     - met
   * - Fill and write-back pins (PHY view)
     - +-0.6 / +-0.5 ns
     - 4.21 ns fill margin at least; 0.206 ns early and 0.434 ns late write-back margin at least
     - make eco1-handoff, run 14, e3959e3
     - met
   * - Static IR drop per rail
     - <= 3%
     - 0.18% VDD, 0.15% VSS
     - sign-off, run 14, 48203a5
     - met
   * - Utilization after routing
     - none
     - 75.0% (release 1.0: 74.3%)
     - sign-off, run 14
     - none
   * - Kit's extra DRC rules
     - clean
     - 0 markers, 862 rules
     - sign-off --only drc with extra_rules, run 14, 48203a5 (runs/14_eco1_extra_drc_excerpt.txt)
     - met
   * - ``make signoff`` on a clean checkout
     - a pass on every line, SIGNOFF PASS at both levels
     - 16 of 16 lines pass; SIGNOFF PASS l2p (30 passed) and l2p_eco1 (31 passed); the same databases as the working checkout
     - clean clone of 3992e53, run 14 (runs/14_make_signoff_excerpt.txt)
     - met

