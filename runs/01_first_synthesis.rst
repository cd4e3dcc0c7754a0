.. ============================================================================
.. 01_first_synthesis.rst : first synthesis and the sizing parameter
.. ============================================================================

Run 01: first synthesis
=======================

The whole RTL was synthesized for the first time at the slow corner
(1.08 V, 125 C) with the functional constraints, the technology LEF and the
register policy that keeps every RTL register, at NUM_STREAMS = 32.

The synthesis report gave the following figures.

=====================  ==============================================
Figure                 Value
=====================  ==============================================
Cells                  105,871, the 14 SRAM macros included
Registers              13,634, of which 33 on the falling edge of fill_clk
Buffers                7,206, so about 98,650 cells without them
Standard-cell area     1,556,615 um2
Macro area             2,102,529 um2
=====================  ==============================================

The count lies on the planned 105,000 cells, so NUM_STREAMS stays at its
planned value of 32. Synthesized alone, the stream detector took about 750
cells a tracker (24,869 cells at 32 trackers and 31,045 at 40), half the
plan's estimate, while stage 1 with its tag array, miss table and replay
queue took about 57,000 cells against the plan's 25,000, most of it in the
replay queue (15,200 cells) and the tag array (23,000 cells). The two
differences cancel.

At 62% starting utilization the synthesized area gives a core of 5.90 mm2,
which the 2:1 outline turns into 3439.68 x 1719.90 um. Later RTL changes
moved the count to 106,519 cells and 13,768 registers before run 02.
