.. ============================================================================
.. 05_designed_clock_trees.rst : trunk, taps and fill lane branches
.. ============================================================================

Run 05: designed clock trees
============================

The stock tree of run 03 met core_clk's targets, but its fill_clk branch
left the fill data 0.91 to 1.02 ns ahead of the inverted clock at the slow
corner, against 0.5 ns, and the trunk, the SRAM leaf level and the lane
branches of the floorplan were not built.

Cause and fix
-------------

flow/clock_trees.tcl now runs before the tree. It moves each clock mux to
its pin and lays a trunk of sg13g2_buf_16 along the middle of band M, one
every 900 um, with taps to three parts of the west and of the east region,
one to each column of band M, and one through each channel to bands B1 and
B2. Each clock gate is moved to the middle of its registers. Each bank's
SRAM gate and capture gate hang on one bank net, so that the SRAM clock
cannot lag its capture registers, and the fill ring's core-side clock and
its read capture registers are treated the same way. fill_clk gets one
buffer behind its mux and one inverter for each byte lane and for
fill_valid, placed among the capture flops. The tap and gate nets are
given to the tree builder as its clock nets, with a skew bound of 0.

The builder does not balance the taps against each other, which left
2.2 ns of skew in a first try. flow/cts_repair.tcl therefore pads each tap
and each item of the gate nets with pairs of sg13g2_inv_2, in measured
rounds with legal placement before each measurement, until its registers
meet the latest group. Inverter pairs keep rise and fall alike, where
buffer chains skewed the falling edge by 0.1 ns. Each SRAM clock pin is then
trimmed to lead its capture registers by 0.20 ns, since with no trim the
lead of 0.4 ns left the address paths 0.21 ns of slack. Trunk pitches of
450, 600 and 1,200 um gave 2.64, 2.50 and 2.55 ns of insertion before
repair, against 2.43 ns at 900 um.

Results
-------

The figures below are at the tree stage with placement parasitics, from
the project's own clock, lane and utilization reports and from report_checks
with one corner loaded at a time, on a placement of the floorplan without
fences (band heights 230, 520 and 230 um, as in run 04d), at commit 5813e74.

===============================================  ===============  ================
Figure (slow corner unless stated)               Stock tree       Designed trees
===============================================  ===============  ================
core_clk insertion delay (target 3.0 ns)         2.858            2.418
core_clk skew (target 0.6 ns)                    0.503            0.311
fill_clk insertion delay (target 2.7 ns)         1.180            0.802
Fill lanes, data against clock, slow             -0.91 to -1.02   -0.30 to -0.37
Fill lanes, fast                                 -0.40 to -0.44   -0.13 to -0.16
Spread across lanes, slow / fast (0.8 ns)        0.113 / 0.048    0.074 / 0.034
Write-back lanes, slow                           -0.23 to -0.08   -0.22 to -0.06
Setup / hold, slow corner alone                  +0.057 / +0.157  +0.165 / +0.164
Setup / hold, fast corner alone                  +0.194 / +0.078  +0.188 / +0.087
Clock cells                                      2,642            3,374
Utilization                                      71.2%            71.5%
===============================================  ===============  ================

No slew, load or fanout limit is broken at either corner. Hold in the shift
mode, which the flow does not repair, already failed with the stock tree
and is worse now: -0.76 ns at the slow corner and -0.43 ns at the fast one,
against -0.47 and -0.13 before. The failing paths run from fill_rst_n into
its reset synchronizer and from the core into the first stages of the
write-back synchronizers. scan_clk enters at the west edge and reaches the
east clock muxes about 1.6 ns late, through wire buffered at placement,
and moving the core_clk mux to its pin made the core domain earlier against
the east domains in shift mode. A balanced scan_clk feed or hold repair in
the shift mode is needed.

The routed layout of run 06 was built before this change, with the stock
tree. These trees have not been routed yet, and routing will add latency to
the 2.418 ns of insertion.
