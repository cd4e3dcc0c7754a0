.. ============================================================================
.. 07_back_to_back_strips.rst : middle strips back to back, routed to GDS
.. ============================================================================

Run 07: middle strips back to back
==================================

The route of run 06 did not close, since global routing overflowed by
32,859. This run found the cause in the placement, changed the floorplan
and took the new layout, with its designed clock trees, to GDS.

Cause
-----

The placed database of run 06 was read net by net. A net counts as
crossing a middle strip when it has pins south and north of it, all within
the strip's length, so that it can only pass through the strip's two 40 um
channels (build script of this run, not kept). Gates were given the unit of
the nearest register they feed.

.. code-block:: text

   nets with pins on both sides     S2      S3
   around the west end             317     187
   around the east end              63      99
   within the strip's length     1,259   1,198

   largest groups within the length (driver unit, sink unit)
   S3  u_map_cache bank logic           244
   S2  u_map_cache bank logic           226
   S3  u_miss_table                     179
   S2  u_map_cache stage-4 lane mux     176
   S3  u_map_cache stage-4 lane mux     157
   S2  u_replay_queue                   122
   S2  u_tag_array                      107

The two channels of a strip carry about 270 wires north to south on Metal2
and Metal4. With band M between S2 and S3, the placer drew the map cache,
the miss table and the replay queue into it, the middle of the twelve banks,
and their nets to the banks of S1 and S4 and to the read-capture registers
crossed a strip.

Trials
------

S2 and S3 were set back to back, so that band B1 holds the pins of S1 and
S2, band B2 those of S3 and S4, and band M shrinks to a 20 um spine for the
clock trunk. The channels of the middle strips, which do not share their
rows with the ring buffers, were widened. Each trial was placed at commit
0008963 with the settings given and routed globally from the placed
database with the clock nets left out, at the layer adjustments of run 06
(0.2 on Metal2 and Metal3, 0.15 above). The slack is the placement's, with
ideal clocks, all of it in the write-back output window.

=====  ===========================  ==============  ========  =====  =========
Trial  Bands B1, M, B2 (um)         Middle channel  Overflow  Usage  WNS (ns)
=====  ===========================  ==============  ========  =====  =========
base   224, 506, 224 (run 06)       40 um           30,518    45.5%  -0.46
07a    467, 20, 467                 40 um           10,283    40.8%  -0.47
07b    467, 20, 467                 100 um           6,052    35.7%  -0.45
07c    as 07b, lane fence           100 um           5,935    40.3%  -0.46
07d    467, 20, 467                 150 um           3,281    32.9%  -0.45
07e    as 07d, lane fence           150 um           4,805    38.2%  -0.47
07f    467, 20, 467                 200 um             122    35.4%  -0.46
=====  ===========================  ==============  ========  =====  =========

With the middle strips back to back, the nets within a strip's length fell
from 1,259 to 1,040 at 100 um channels, most of them the lane mux (304) and
the bank logic (267) between B1 and B2. The lane fence of 07c and 07e held
the 484 stage-4 lane and write-back read registers in an exclusive region
east of the middle strips, where B1 and B2 meet; it raised the usage and did
not lower the overflow, and was dropped. Region adjustments of the global
router over the channels were tried on 07d and made the overflow worse
(6,266 and 4,450), and were dropped too. The layout of 07f became the
floorplan of commit 410b707: the east region in the rows of the middle
strips is 387 um wide.

Route of commit 410b707
-----------------------

The placement of 07f was given the designed clock trees and routed on 8
threads. At the tree stage (own reports, slow corner, placement parasitics)
core_clk has 2.615 ns of insertion delay and 0.311 ns of skew, fill_clk
0.719 ns, the fill lanes -0.37 ns at most within a lane (limit 0.5) and
0.066 ns across lanes, and the write-back lanes -0.25 to -0.08 ns. The tree
and its repair give setup +0.08 and hold +0.10 ns, and 71.4% utilization.

Global routing ended 497 over (430 after repair), against 32,859:

.. code-block:: text

   Total   4311216   1571491   36.45%   4 / 4 / 497
   worst slack max -0.24, tns max -1.98 (global route estimate)

Detailed routing converged in 20 s, with antenna repair (422 nets found
after the first route, 380 jumpers and 62 diodes, then one more net):

======================  ==========
Pass                    Violations
======================  ==========
iteration 0             2,419
iteration 1             804
iteration 2             579
iteration 3             361
iteration 4             236
repairs                 27, 2, 0
======================  ==========

The flow's final report on the extracted layout gave worst setup slack
+0.06 ns, no negative slack and no hold violation. Fill and the GDS took
under two minutes.

Sign-off of the route of 410b707
--------------------------------

A whole sign-off run on this layout (build/signoff/full07) found the points
below, which the next run addresses.

- The delay inverters of the core_clk balance had instances and nets of one
  name, so that the netlist written from the layout could not be read
  (rtl, structure, equiv, gatesim, power, ir and crossings stopped there),
  and 375 nets had no parasitics.
- Setup at the slow corner missed by 0.65 ns on 48 endpoints, from the tag
  array's slot compare in band B1 to the miss table's eviction registers in
  band B2, through a NAND4 and a NOR2 of the smallest size driving 72 and
  131 fF. The flow repaired against the kit's nominal wire capacitance with
  0.05 ns of margin, while sign-off times the slow corner at 1.12 times it.
- Hold in the shift mode missed by 0.015 and 0.024 ns at the typical and
  fast corners, from commit_gray into its write-back side synchronizer.
- Slew exceeded its limit on 13 pins at the slow corner, the worst 5.08 ns:
  loads of the scan_mode tree, whose nets the flow kept from repair, and
  the A_MEN pins of four banks (0.69 to 0.83 ns against 0.595).
- routing and antenna passed, and their pending rows are to be removed.
