.. ============================================================================
.. 03_clock_tree_and_global_route.rst : stock clock tree and global routing
.. ============================================================================

Run 03: clock tree and global routing
=====================================

The placed design of run 02c was given the tree builder's own trees (leaves
of at most 8 loads, skew bounded at 0.5 ns), timing repair at both corners
against the propagated clocks with a hold margin of 0.1 ns, and global
routing with diodes at the SRAM pins.

Clock tree
----------

The builder's report for the three trees is shown below.

.. code-block:: text

   core_clk    13584 sinks  Latency 2355.5 - 2718.8 ps, skew 363.3 ps
   fill_clk       89 sinks  Latency  742.8 - 1135.2 ps, skew 392.3 ps
   wb_ref_clk    112 sinks  Latency  674.8 -  797.7 ps, skew 122.9 ps

core_clk meets its targets of 3.0 ns insertion and 0.6 ns skew. The clock
gates are reached up to 1.2 ns before the last register, which
report_clock_skew counts as 1.5 ns of skew although the registers spread by
0.36 ns. The trunk along band M, the SRAM leaf levels and the fill_clk
lane structure of the floorplan are not built yet.

After repair only the write-back output window failed, by 0.13 ns at the
slow corner, timed with that corner alone:

.. code-block:: text

   u_wb_engine.wb_data[27]$_DFF_P_/CLK                      0.84
   u_wb_engine.wb_data[27]$_DFF_P_/Q (sg13g2_sdfrbpq_2)     1.23
   output17341/X (sg13g2_buf_8)                             1.51
   clock wb_clk_out network delay (propagated)              1.14
   slack (VIOLATED)                                        -0.13

The data leave through clock-to-output, repair's inverters and a port
buffer (0.54 to 0.68 ns), while wb_clk_out passes the delay cell alone
(0.32 ns). A second sg13g2_dlygate4sd2_1 and an sg13g2_buf_8 port buffer
now follow the delay cell, inserted before repair and kept from it
(flow/cts_repair.tcl). With one corner loaded at a time the window then
reads as below.

=============  ================  ===============
Corner         Setup slack (ns)  Hold slack (ns)
=============  ================  ===============
slow, before   -0.13             +0.50
slow, after    +0.16             +0.17
fast, after    +0.19             +0.33
=============  ================  ===============

Global routing
--------------

1,848 diodes were placed at the SRAM inputs and the gates that the SRAMs
drive. Global routing then overflowed with the layer adjustments of the
starting point (Metal2 0.65, Metal3 0.5, 0.15 above):

.. code-block:: text

   Total   3590312   1870631   52.10%   12 / 17 / 75667

The router warned that 4,284 nets must cross the edge of the area from
(331.2, 626.4) to (1929.6, 1144.8) um, against 3,144 tracks across it at
these settings.

The overflow lies over strips S2 and S3 and in their channels. North-south
wires out of band M can cross a strip only in the 40 um channels between
its banks, since Metal1 to Metal4 are blocked over the macros. With Metal2
and Metal3 at 0.2 the overflow halved, but the crossing still lacks tracks
(4,284 nets against 3,850), and 16% of the die stays above capacity. The
cure lies in the floorplan (wider channels, or the trackers' north-south
wires reduced) and not in the router's settings.

Results
-------

The runs compare as follows, at the slow corner in the functional mode with
both corners loaded.

=====  ============================================  ========  ========  ======  ==========
Run    Change                                        WNS (ns)  TNS (ns)  Hold    Overflow
=====  ============================================  ========  ========  ======  ==========
03a    stock tree, repair after the tree             -0.13     -1.76     +0.10
03b    wb_clk_out delayed and buffered at its port   +0.06     0.00      +0.10
03c    global route, 0.65 / 0.5 / 0.15               n/a       n/a               75,667
03d    global route, 0.2 / 0.2 / 0.15                n/a       n/a               33,211
=====  ============================================  ========  ========  ======  ==========

Not reached in this run: detailed routing, antenna repair after routing,
fill, the GDS and every sign-off check on the layout.
