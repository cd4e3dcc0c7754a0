.. ============================================================================
.. 11_eco1_first_trial.rst : first ECO 1 stage on release 1.0's database
.. ============================================================================

Run 11: ECO 1 on the routed release 1.0
=======================================

Run 11 is the first pass of the ECO 1 stage (flow/eco1.mk) with the real
patch, eco/l2p_eco1.patch of commit 4d3e6f7, on the final database of
release 1.0 (run 10's hashes), at 8 layout threads. It stopped in the
detailed route of the changed nets, so release 1.1 has no routed database,
no GDS and no sign-off run yet.

Cone step
---------

The patched synthesis has 107,813 cells and 13,656 registers (release
1.0: 105,481 and 13,537). Simulating both netlists on 16,384 random
patterns found the registers below, and the cones were cut at release
nets that an SMT solver proved equal to a net of the patched netlist.

=============================== ==========
Cone step (build/eco1/cones)    Count
=============================== ==========
new registers                   119
registers whose next state       18
changed
points of change                15
gates copied                    1,548
inverters added                 98
buffers at release nets         497
constant ties                   119
cells of release 1.0 removed    154
=============================== ==========

The 18 changed registers are the lane-0 stage-1 register's PPA and status
bits, which take the wider configuration read. The step took 34 minutes,
almost all of it in the solver's proofs of the cut points, each with a
30 s limit.

Placement, clock and scan
-------------------------

The 2,381 new cells were placed at the centroids of their pins and
legalized with every cell of release 1.0 locked, at most 253.9 um from
their centroids. Each new flop joined the nearest clock leaf of the same
root with fewer than eight loads. The scan step put the 119 new flops into
13 of the 14 core_clk chains, which now hold 953 to 962 flops (release
1.0: 950 to 953). Chain 8 took none, so the chains are less balanced than
in release 1.0, and the longest shift is 9 cycles longer.

Detailed route
--------------

The changed nets were routed globally in incremental mode and then in
detail. After 24 rounds (10 min 55 s) 1,688 violations were left, and the
stage stopped (ECO-0403).

========================= =========
Violations by layer       Count
========================= =========
Metal2                    670
Metal3                    437
Metal4                    353
Metal5                    226
========================= =========

They are shorts (1,252) and spacing faults (434), and 972 of them touch a
net of the ECO. All lie between x 1,464 and 2,602 um and y 475 and
696 um, and 1,317 of them in the 300 x 200 um from (1,800, 500) to
(2,100, 700). The 2,262 copied cells lie between x 1,200 and 2,600 um and
y 200 and 700 um, and the densest 200 um squares, at (1,400, 400),
(2,000, 400) and (1,800, 400), hold 299, 277 and 246 of them. The cause
is read as the placement: the cells went to the centroids of their pins,
into the few free sites between locked cells of a region that was
already at its routed utilization, with no regard for local density.

Two trials followed on the same databases, by hand and not committed.

- The same route with 64 rounds allowed, at 12 threads: the router
  stopped itself after 46 rounds (24 min 29 s) with 464 violations left,
  saying that the count fell too slowly to reach 0 and that the places
  named need lower density or more padding.
- The placement step spreads the new cells over 25 um bins, each filled
  to 85% at most and given at most a fifth of the cell area that release
  1.0 placed in it. With that fifth lowered to 0.12, and with 0.10 and
  70%, it found no bin within 1 mm with room for the first bit of
  PREFETCH_FETCHES (ECO-0202): the region of the configuration unit has
  no room to spare.

So the room near the cones is short, and the next pass must either bring
fewer cells or let them go farther, with longer wires and their timing.

========================== ==================== =====================
Trial                      Rounds               Violations left
========================== ==================== =====================
run 11, stage as committed 24                   1,688
same database, 12 threads  46 (router stopped)  464
========================== ==================== =====================

What comes next
---------------

- Spread the new cells: place them by density (a soft blockage or a
  bin limit around the hotspot), or within a radius of their centroid
  that has free sites and routing room, before the detailed route.
- Fewer new cells: 4 lanes times a 48-way read of the slot marks and the
  48-way clear decode are most of the copied gates; the same function
  with the read taken one register later would copy less.
- Balance the chains: give the new flops to the shortest chains first.
- The cut-point proofs: a shorter solver limit, or proofs in parallel,
  to bring the cone step under 10 minutes for make signoff.
