.. ============================================================================
.. 02_placement.rst : placement at full size against the 5% bar
.. ============================================================================

Run 02: placement
=================

The full design was placed with scan flops swapped in and 16 chains
stitched, clock gates in the netlist, 5% derates and the clock
uncertainties, and timed in the functional mode at the slow corner with
ideal clocks. The bar before routing is a worst setup slack on core_clk no
worse than -0.385 ns (5% of the period).

Cause and fix
-------------

The first placement missed by 0.32 ns on core_clk. Every failing path
started at an SRAM clock pin: the read takes 6.80 ns from clock to output at
the slow corner, and the placer had put the capture registers far from the
DOUT pins, so repair strung six inverters in series between pin and flop
(0.63 ns). The report of the first run shows it:

.. code-block:: text

   u_map_cache.g_bank[1].u_bank.u_sram.u_macro/A_DOUT[41]   6.802   6.802 ^
   rebuffer33502/Y (sg13g2_inv_8) ... rebuffer72262/Y        0.634   7.436 ^
   u_map_cache.g_bank[1].u_bank.rdata[41]$_DFF_P_/D                  7.436
   data required time                                                7.112
   slack (VIOLATED)                                                 -0.324

A fenced strip 16 um deep in front of each macro's pin edge now holds its
capture registers, so that each DOUT pin drives its flop directly. The core
edge was then put on the row grid, and the scan_en and scan_mode trees were
built after global placement and held against repair, which had strung them
more than 20 buffers deep.

Results
-------

The runs compare as follows. The last column is the worst slack over every
path group.

=======  ==========================================  ==============  =====================
Run      Change                                      core_clk WNS    All groups WNS / TNS
=======  ==========================================  ==============  =====================
02a      first placement of the whole RTL            -0.324 ns       -0.347 / -53.6 ns
02b      capture registers fenced at the SRAM pins   -0.054 ns       -0.464 / -12.4 ns
02c      rows on the grid, scan trees held           +0.06 ns        -0.46 / -12.85 ns
=======  ==========================================  ==============  =====================

Run 02c meets the bar. Band M reached 58% after global placement and every
region stayed under 60%. The only failing group is the write-back output
window (-0.46 ns), where the forwarded clock's delay cell and tree count as
zero with ideal clocks while the data carries clock-to-output and the output
buffer. It is judged only after the clock tree, one corner at a time.

Not checked in this run: hold, the fast corner, the shift mode and any
figure with a built clock tree.
