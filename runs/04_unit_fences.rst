.. ============================================================================
.. 04_unit_fences.rst : unit fences in the bands, tried and dropped
.. ============================================================================

Run 04: unit fences
===================

Global routing of run 03 overflowed where band M's cells reach the banks of
strips S2 and S3 through the 40 um channels. The placement of run 02c was
read unit by unit: each gate was given the unit of the nearest register or
macro that it feeds, and its area counted in each region of the floorplan.

.. code-block:: text

   unit                          area (um2)   W     B1    M     B2    E
   u_map_cache                   345,373      2%    21%   63%   13%   0%
   u_request_ctrl.u_tag_array    374,253      61%   8%    22%   9%    0%
   u_request_ctrl.u_miss_table   284,681      8%    2%    55%   35%   0%
   u_request_ctrl.u_replay_queue 365,872      0%    27%   42%   0%    31%
   u_stream_detect               402,106      0%    1%    5%    3%    91%

The placer draws the map cache into band M, the middle of the twelve banks,
since it sees no routing blockage over the strips, and the stream detector
to the east region, where the plan had band M for it.

Fences
------

Exclusive regions were built for global placement only and taken off after
it, so that repair and tree buffers place freely. Four layouts were placed
and routed globally from the placed database, with the layer adjustments of
run 03d and the clock nets left out, since the tree was not built.

04a
   Band heights 350, 255 and 350 um. Replay queue in B1, miss table in B2,
   stream detector in band M.
04b
   Band heights 300, 355 and 300 um. Bank logic of one band in that band,
   the stage-2 request registers at band M's west end, the lane mux, the
   write queues, both engines and the dispatcher port in the east region,
   the replay queue in B1 and the stream detector in B2.
04c
   As 04b with a narrow B1 (135 um) holding only its bank logic, band M at
   520 um and the replay queue free.
04d
   No fences, band heights 230, 520 and 230 um (the layout of run 02c).

The runs compare as follows. Slack is at the slow corner with ideal clocks
after placement, overflow is the global router's total at 0.2 on Metal2 and
Metal3 and 0.15 above, and the last column is the share of the die above
the capacity of detailed routing.

=====  ==========  ==========================================  ========  =====
Run    WNS (ns)    Worst path                                  Overflow  Above
=====  ==========  ==========================================  ========  =====
04a    -1.47       u_config to stream detector candidate       n/a       36%
04b    -0.57       wb_data ports (clock tree not built)        88,186    31%
04c    -0.61       wb_data ports (clock tree not built)        71,432    26%
04d    -0.46       wb_data ports (clock tree not built)        30,518    14%
=====  ==========  ==========================================  ========  =====

Every fence made routing worse. In 04a the stream detector spread over the
length of band M and its candidate path missed by 1.47 ns. In 04b the hub
of stage 1 (tag array, miss table and hold table) sat at band M's west end
at the placer's full density and overflowed there, and the fenced units
still reached it through the channels. In 04c the narrow B1 carried the
read data of six banks east and overflowed along its east half. The
fences were dropped, and the layout of 04d went on to the first full pass.
The overflow that remains lies in the first channel of S2 and S3, over the
strips on Metal5 and in the west region.
