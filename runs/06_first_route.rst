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
   [WARNING GRT-9012] 16% of the die asks for more than detailed routing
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

Each iteration over the whole die took 8 to 24 minutes, against about two
for a block without congestion. A route of this kind does not close by more
iterations. The overflow of global routing has to be removed first, by the
floorplan, and detailed routing started only from a global route without
overflow.

Not reached in this run: antenna repair after detailed routing, fill, the
GDS and every sign-off check on the routed layout.
