.. ============================================================================
.. 06_first_route.rst : first global and detailed route at full size
.. ============================================================================

Run 06: first route
===================

The placement of run 04d (no fences) was given the stock clock tree of
run 03b and routed globally and in detail, at commit 026a6e5. Placement,
the tree and global routing ran on 8 threads, detailed routing on 14.
Global routing was allowed to end with congestion, so that the detailed
router and sign-off could show where it lies, and detailed routing was
bounded at five iterations.

Clock tree and global routing
-----------------------------

After the tree and its repair, setup and hold read +0.06 and +0.10 ns by
the flow's estimate, as in run 03b. Global routing with repair at its
parasitics ended as below.

.. code-block:: text

   Total   4486318   2075117   46.25%   9 / 8 / 32859

The router warned that 16% of the die asked for more than detailed routing
can fill, up to 230% near (1152.0, 1180.8) um.

The worst spots lie in the first channel of strips S2 and S3 (x about
1,115 to 1,155 um), over the strips on Metal5 and in the west region,
where the command port, the tag array and the west ends of the bands meet.

Detailed routing
----------------

The violation count after each pass of the detailed router is listed
below.

======================  ==========
Pass                    Violations
======================  ==========
iteration 0             142,919
iteration 1             687,467
iteration 2             486,929
iteration 3             239,557
iteration 4             197,228
iteration 5, passes     188,740, 179,968, 135,072
======================  ==========

Further passes of the last iteration brought the count to 68,644, where the
router stopped with a warning that the call does not close the route.

The violations left are given below by kind (5_route_drc.rpt).

=============  ==========
Kind           Count
=============  ==========
Short          54,797
Metal spacing  13,565
Cut short      184
Cut spacing    39
Other          59
=============  ==========

Each iteration over the whole die took 8 to 24 minutes, and the whole route
65 minutes. A route of this kind does not close by more passes. The overflow
of global routing has to be removed first, by the floorplan, and detailed
routing started only from a global route without overflow.

Fill was placed and the GDS merged (the kit's cells and both SRAMs). The
flow's final report stopped at extraction, which reported 4,238 faults of
the layout and kept no parasitics.

Sign-off
--------

A whole sign-off run on this layout took 3,609 s and 15.5 GB. It ended
SIGNOFF FAIL with 21 checks passed, among them equiv, rtl, gatesim, grid,
ir, power, constrained, exceptions and sdc. The failed checks are below,
and runs/06_signoff_excerpt.txt holds the report's lines.

.. code-block:: text

   FAIL  routing      4 of 20 items passed
   FAIL  drc          3 of 11 items passed   (M3.b 4,640, M5.b 3,548, M2.b 3,145)
   FAIL  lvs          9 of 11 items passed   (286 shorts)
   FAIL  antenna      0 of 1 items passed    (408 nets)
   FAIL  slack        21 of 30 items passed  (func setup -3.5265 ns, shift hold -1.7476 ns)
   FAIL  clocks       14 of 16 items passed  (scan_clk port skew 2.11 ns in shift)
   FAIL  electrical   7 of 19 items passed
   FAIL  crossings    4 of 5 items passed    (shift-mode entry matched nothing)
   ERROR record       0 of 1 items passed    (no row in runs/signoff.csv)

The picture of this layout was doc/images/l2p_routed.png at commit 336e185.
That file now shows the layout of run 08.
