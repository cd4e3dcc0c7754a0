.. ============================================================================
.. integration.rst : obligations of the chip around samaipata-l2p
.. ============================================================================

================================
samaipata-l2p integration notes
================================

Samaipata-l2p is delivered as one flat hard block with the top module
l2p_top. It sits between the command block on its west edge and the read
dispatcher and flash PHY on its east edge. These notes give what the chip
and the neighbouring blocks must provide for the behaviour of the interface
specification to hold.


1 Clocks
========

The block takes four clocks and returns one. The functional clocks must
run continuously, during resets as well, because each reset is
synchronized on both edges in each domain that it reaches.

=========== ============================ ===================================================
Clock       Source                       Requirement
=========== ============================ ===================================================
core_clk    chip clock generator         130 MHz, also clocks the command block and the
                                         dispatcher
fill_clk    flash PHY                    100 MHz, forwarded with the fill data, 50% duty
                                         cycle, asynchronous to core_clk
wb_ref_clk  flash PHY                    100 MHz, asynchronous to both of the above
wb_clk_out  the block                    wb_ref_clk forwarded with the write-back data
scan_clk    tester                       25 MHz, shift mode only
=========== ============================ ===================================================

The block's core_clk tree has an insertion delay of about 3.0 ns. The port
budgets of section 6 count from the mean arrival of core_clk at the block's
port registers, so the chip's clock tree must deliver core_clk to the
registers of the command block and the dispatcher in step with that
arrival.


2 Resets
========

The three resets are active low and asynchronous at the pins. Each pin must
be free of glitches, because a pulse shorter than its minimum length can
reset part of a domain only. The minimum lengths are in the interface
specification, section 11.

- core_rst_n resets the core side. The read dispatcher must be reset with
  it.
- fill_rst_n is the reset of the flash PHY's fill side. It must be asserted
  whenever that side is reset.
- wb_rst_n is the reset of the flash PHY's write-back side. It must be
  asserted whenever that side is reset.

At power-up all three resets are asserted together, with every clock
running, for at least their minimum lengths. They can then be released in
any order. The ring pointers power up at any value and are set only by the
resets of the PHY-side domains, so fill_rst_n and wb_rst_n must both be
asserted at power-up, and core_rst_n alone is not enough. The same holds
after scan, which leaves every flop at a shifted value. Later, each reset can be asserted alone in
the middle of traffic.


3 Read dispatcher
=================

The dispatcher must meet the following obligations.

1. Take each response and each fetch request in the cycle in which it
   appears, because the dispatcher port has no ready signal.
2. Answer every fetch with exactly one fill frame, in the order of the
   fetches, unless a reset drops it.
3. Be reset with core_rst_n, and then drop the fetches that it holds whose
   fill frames have not begun at the PHY.
4. Drop every fetch issued before the release of fill_rst_n, including a
   fetch that the block still issues just after the fall (interface
   specification, section 11.1).
5. Serve a fetch with the content of all write-back frames of the same
   segment that left the write-back port before the fetch was issued.

Requests accepted before core_rst_n are lost without a response, and the
command block must send them again after the release if they are still
needed. The updates held in dirty segments are lost too, except those in
committed write-back frames, and are restored from the controller's journal.


4 Flash PHY
===========

4.1 Fill port
-------------

The PHY sends each fill frame as 257 beats, edge-aligned with fill_clk,
with each bit changing within 0.6 ns of the rising edge at the block's pins.
It may leave gaps between beats. It must also meet the following
obligations.

1. Send no beat outside a frame.
2. Finish a frame that it has begun when core_rst_n falls, and begin no
   frame after that for a fetch issued before the fall.
3. Stop the frame under way when fill_rst_n falls, and send no beat until
   the frame of a fetch issued after the release.

4.2 Write-back port
-------------------

The PHY receives each write-back frame as 258 beats on consecutive cycles of
wb_clk_out and captures them on its falling edge. At its pins each bit lies
within 0.5 ns of the rising edge of wb_clk_out. It must meet the following
obligations.

1. Count 258 beats per frame and check the CRC-32 of each frame.
2. Discard a partly received frame when wb_rst_n is asserted.
3. Accept a frame that is sent once more with the same content after
   wb_rst_n.


5 Pin sides
===========

The pins are placed on two edges of the block as below. The supply pins are
on TopMetal2, and signals use Metal1 to Metal5.

=========== ================================================================
Edge        Pins
=========== ================================================================
west        core_clk at mid-height, the cmd\_ pins and core_rst_n from
            40 um above the south corner to 300 um below the north corner,
            the scan pins from 280 to 40 um below the north corner
east        fill\_ pins with fill_clk and fill_rst_n among the data lanes,
            250 to 450 um from the south corner, north of the fill buffer.
            disp\_ pins between 500 um from either corner. wb\_ pins with
            wb_ref_clk, wb_clk_out and wb_rst_n among the data lanes, 250 to
            450 um from the north corner, south of the write-back buffer
north       none
south       none
=========== ================================================================


6 Timing at the boundary
========================

The block's port budgets are the ones below. The core_clk budgets count from
the mean arrival of core_clk at the block's port registers, at the slow
corner and with hold checked at the fast corner as well. Each input is
taken as driven by sg13g2_buf_4, and each output as loaded with 20 fF.

================================ ===================================================
Port                             Budget at the block's pins
================================ ===================================================
cmd_valid, cmd_type,             valid at most 3.5 ns after core_clk, held at least
cmd_lane_valid, cmd_data         until the edge
cmd_ready                        3.8 ns left to the command block before the next edge
disp\_ outputs                   3.1 ns left to the dispatcher before the next edge
fill_data, fill_valid            within ±0.6 ns of the rising edge of fill_clk
wb_data, wb_valid                within ±0.5 ns of the rising edge of wb_clk_out
core_rst_n, fill_rst_n, wb_rst_n asynchronous, synchronized inside the block
scan_in, scan_out, scan_en       set by the shift mode constraints at 25 MHz
================================ ===================================================

The block's static IR drop stays within 3% of the supply on each rail,
measured from its TopMetal2 supply pins. The chip's own grid drop adds to
it, so the chip must keep its drop to the block's pins within what remains
of the chip's budget.


7 Hand-off views
================

The Makefile builds the views below from the routed database. They are
generated and are not kept in the repository.

================== ============================================================
View               Content
================== ============================================================
GDS                the routed block merged with the SRAM layouts
LEF                the abstract, with pins, supply pins and obstructions
Liberty            timing models of the block at the slow and fast corners
netlist            the routed Verilog netlist, scan chains stitched
SPEF               parasitics of the routed block, maximum and minimum RC
SDC                constraints for the func and shift modes
flash PHY view     pin timing of the fill and write-back ports for the PHY
skew reports       per-lane skew of the fill and write-back ports at both
                   corners
================== ============================================================
