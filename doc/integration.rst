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
fill_clk    flash PHY                    100 MHz, the only frequency supported, forwarded
                                         with the fill data, 50% duty cycle, asynchronous
                                         to core_clk
wb_ref_clk  flash PHY                    100 MHz, the only frequency supported,
                                         asynchronous to both of the above
wb_clk_out  the block                    wb_ref_clk forwarded with the write-back data
scan_clk    tester                       25 MHz, shift mode only
=========== ============================ ===================================================

The insertion delays of the block's clock trees are given below, from the
clock pin to the earliest and the latest register, as the timing models of
section 6.3 hold them for an ideal edge at the pin (ns), on the routed block
of run 10, commit 7fd8923. They include the 5% derates of the block's
constraints.

=========== ============= =============
Clock       Slow corner   Fast corner
=========== ============= =============
core_clk    2.315..2.843  1.068..1.272
fill_clk    0.369..0.960  0.159..0.408
wb_ref_clk  0.779..0.879  0.336..0.376
=========== ============= =============

The port budgets of section 6 count from the mean arrival of core_clk at
the block's port registers, so the chip's clock tree must deliver core_clk
to the registers of the command block and the dispatcher in step with that
arrival. fill_clk and wb_ref_clk come from the flash PHY, whose pin timing
is given against the clock pins in section 6.2.


2 Resets
========

The three resets are active low and asynchronous at the pins. Each pin must
be free of glitches, because a pulse shorter than its minimum length can
reset part of a domain only. Each reset must stay asserted for at least the
time below, which follows from its synchronizers (interface specification,
section 11.1).

=========== ===================================================
Reset       Minimum asserted time
=========== ===================================================
core_rst_n  4 core_clk cycles, 30.8 ns
fill_rst_n  4 fill_clk cycles and 6 core_clk cycles, 46.2 ns
wb_rst_n    4 wb_ref_clk cycles and 6 core_clk cycles, 46.2 ns
=========== ===================================================

Each reset pin reaches only the first stage of its synchronizers, and its
wire inside the block is bounded to one core_clk period, so the chip needs
no timing of its own on the reset nets beyond a clean edge.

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


5 Pins and supplies
===================

5.1 Outline and signal pins
---------------------------

The block is 3,500.16 um wide and 1,780.38 um high, with its long side east
to west. Its 457 signal pins lie on the west and east edges only, on Metal3
and Metal5, each 0.2 um wide and reaching 0.72 um into the block. The
groups below are placed as the abstract LEF of run 10 (commit 7fd8923)
gives them, with positions counted along the edge from the south corner.
The pins are placed at every build from the placement of their loads,
within their group's edge, so another build can move them; the chip must
take the positions from the LEF of the release it integrates.

==================== ===== ============== ===== ========== ==========
Group                Edge  Layers         Pins  From (um)  To (um)
==================== ===== ============== ===== ========== ==========
cmd\_, core_rst_n    west  Metal3, Metal5   169     202.02    1479.66
core_clk             west  Metal3             1     886.62     886.62
scan\_               west  Metal3, Metal5    35    1500.66    1621.62
fill\_               east  Metal3            35     273.42     301.98
disp\_               east  Metal3, Metal5   181     500.22     836.22
wb\_                 east  Metal3            36    1500.66    1530.06
==================== ===== ============== ===== ========== ==========

The fill\_ group holds fill_clk and fill_rst_n amid the data lanes, north of
the fill buffer. The wb\_ group holds wb_ref_clk, wb_clk_out and wb_rst_n
amid the data lanes, south of the write-back buffer. The west edge carries
102 pins on Metal3 and 103 on Metal5, and the east edge 174 on Metal3 and
78 on Metal5. No pin lies on the north or south edge.

5.2 Supply pins and grid
------------------------

The block has one supply, VDD and VSS. Each is a pin of 23 stripes on
TopMetal2, 2.2 um wide and across the whole width of the block, with VDD
centered at y = 81.64 + 75.6 k um and VSS at y = 43.84 + 75.6 k um
(k = 0 to 22). The abstract obstructs every layer from Metal1 to TopMetal2
over the whole block, so the chip routes no wire across it. The chip's grid
must join every stripe end to end on TopMetal2 at the west and east edges,
with stripes of the same width on the same centres.

Inside the block the stripes feed the grid below.

========== =========== ========== ============ ==========================================
Layer      Direction   Width (um) Pitch (um)   Use
========== =========== ========== ============ ==========================================
Metal1     east-west   0.44       row          rails of the standard cells
TopMetal1  north-south 2.2        75.6 a net   from the rails up to TopMetal2
TopMetal2  east-west   2.2        75.6 a net   the block's supply pins
Metal5     east-west   1.8        30.24        straps over the SRAMs onto their Metal4
                                               pins VDD!, VDDARRAY! and VSS!
========== =========== ========== ============ ==========================================

The SRAM supplies VDD! and VDDARRAY! join VDD, and VSS! joins VSS, inside the
block, so the chip sees VDD and VSS only.

5.3 IR drop
-----------

The chip's budget for static IR drop is 3% of the supply on each rail, from
its supply pads to every cell. The block takes the share below, measured
from its TopMetal2 pins at the sign-off of run 10, and the chip's grid must
keep its own static drop from the pads to the block's pins within the rest.

====== ====== ================ ==================
Rail   Limit  Block, run 10    Left to the chip
====== ====== ================ ==================
VDD    3%     0.18%            2.82%
VSS    3%     0.15%            2.85%
====== ====== ================ ==================


6 Timing at the boundary
========================

6.1 Port budgets
----------------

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

6.2 Flash PHY pins
------------------

The flash PHY's own timing run reads the block as SDC constraints on the PHY
side of the fill and write-back pins (l2p_phy_slow.sdc and
l2p_phy_fast.sdc, section 7), and not as a Liberty cell of the block's east
interface. Both ports are source-synchronous, so the PHY needs a window at
the pins against the clock that travels with the data, which SDC states
directly. A Liberty cell would give wb_data and wb_clk_out as two separate
delays from wb_ref_clk, and the PHY's run would have to instantiate the
block to use it.

In each file every fill_data and fill_valid pin has an output delay against
the falling edge of fill_clk, on which the block captures. The PHY's
constraints must define fill_clk on its fill_clk output before the file is
read. The file also defines wb_clk_out as a clock at the PHY's input and
gives every wb_data and wb_valid pin its earliest and latest change against
it. The figures hold at the block's pins, with the block's 5% derates and
without clock uncertainty, which the PHY's run sets for its own clocks. The
wires between the PHY and the block are not included, and the chip must add
them.

The fill pins need the setup and hold below against the rising edge of
fill_clk, as timed on the routed block of run 10, commit 7fd8923 (ns).

============  ======  =======  =======  ============  ===========
Group         Corner  Setup    Hold     Setup margin  Hold margin
============  ======  =======  =======  ============  ===========
fill lane 0   slow    -4.981   -4.819   4.381         4.219
fill lane 0   fast    -5.008   -4.919   4.408         4.319
fill lane 1   slow    -4.954   -4.842   4.354         4.242
fill lane 1   fast    -5.001   -4.926   4.401         4.326
fill lane 2   slow    -4.950   -4.841   4.350         4.241
fill lane 2   fast    -4.999   -4.926   4.399         4.326
fill lane 3   slow    -4.967   -4.810   4.367         4.210
fill lane 3   fast    -5.004   -4.916   4.404         4.316
fill_valid    slow    -4.940   -4.895   4.340         4.295
fill_valid    fast    -4.990   -4.949   4.390         4.349
============  ======  =======  =======  ============  ===========

The write-back data change at the pins as below against the rising edge of
wb_clk_out, on the same block (ns).

============  ======  ========  =======  ============  ===========
Group         Corner  Earliest  Latest   Early margin  Late margin
============  ======  ========  =======  ============  ===========
wb lane 0     slow    -0.240    0.066    0.260         0.434
wb lane 0     fast    -0.113    0.031    0.387         0.469
wb lane 1     slow    -0.271    -0.003   0.229         0.503
wb lane 1     fast    -0.127    -0.008   0.373         0.508
wb lane 2     slow    -0.277    -0.009   0.223         0.509
wb lane 2     fast    -0.128    -0.007   0.372         0.507
wb lane 3     slow    -0.280    0.006    0.220         0.494
wb lane 3     fast    -0.126    -0.004   0.374         0.504
wb_valid      slow    -0.294    -0.144   0.206         0.644
wb_valid      fast    -0.133    -0.071   0.367         0.571
============  ======  ========  =======  ============  ===========

A negative setup lets the data arrive after the edge, and a negative hold
lets it change before the edge. The margins are what is left inside the
windows of section 4 (±0.6 ns for fill, ±0.5 ns for write-back). Sign-off
also counts the clock uncertainty of the constraints against them (0.3 ns
for setup, 0.05 ns for hold), so its slack is the margin less that
uncertainty. make handoff prints both tables into phy_timing.rst, from which
they are replaced when a later run is signed off.

6.3 Timing models
-----------------

The Liberty models l2p_top_slow.lib and l2p_top_fast.lib describe the block
as one cell in functional mode, each written in a session of its own from
the routed database at its corner. Each cmd\_ input has setup and hold
against core_clk, and each disp\_ output and cmd_ready a delay from
core_clk. fill_data and fill_valid have setup and hold against the falling
edge of fill_clk. wb_data and wb_valid have a delay from wb_ref_clk, beside
the arc from wb_ref_clk to wb_clk_out. The clock pins carry the insertion
delays of section 1.

The models hold the block's 5% derates and no clock uncertainty, so the chip
sets uncertainty on its clocks as usual and must not derate the model's
arcs again. They were written without driving cells on the block's inputs,
so that the chip's own drivers are timed once. The multicycle setting of the
write-back pins (0 for setup and -1 for hold against wb_clk_out) is a
constraint of the ports and not part of the model, so a chip that times
those pins must set it as l2p_func.sdc does.

Read back under a top that holds the block as one cell, with the same port
constraints, each model gives the block's own port slack within 0.005 ns at
cmd_valid, cmd_data[0], cmd_ready, disp_valid[0], disp_ppa[0],
fill_data[0], fill_valid, wb_data[0] and wb_valid. Note that the model
cannot give back the clock reconvergence credit of the wb_ref_clk tree,
which the write-back data and wb_clk_out share inside the block. A chip run
on the model is therefore pessimistic on wb_data and wb_valid by that
credit, about 0.06 ns at the slow corner and 0.03 ns at the fast one, and
section 6.2 gives the exact figures. In this comparison the core_clk port
delays count from the clock pin, since the top has no registers to refer
to, so its core_clk slacks are not the sign-off figures.


7 Hand-off views
================

make handoff writes the views below into build/l2p/handoff/ from the final
database after the ECO (6_final.odb and the files beside it). They are
generated and are not kept in the repository. Each view has a target of its
own, named in the table, and the tables name the database through the make
variable HANDOFF_RUN (run 10, commit 7fd8923, for the figures above).

========================= =============== ==================================================
File                      Target          Content
========================= =============== ==================================================
l2p_top.gds               handoff-gds     the routed block merged with the SRAM layouts,
                                          the copy that sign-off checks
l2p_top.lef               handoff-lef     abstract with the signal and supply pins, their
                                          antenna values, and obstructions on every layer
lef_pins.txt              handoff-lef     pins by edge and layer against the DEF, and the
                                          positions of section 5
l2p_top_slow.lib          handoff-liberty timing model at the slow corner
l2p_top_fast.lib          handoff-liberty timing model at the fast corner
liberty_readback.txt      handoff-liberty port slack of each model against the block
clock_insertion.txt       handoff-liberty insertion delays of section 1, from the models
l2p_top.v                 handoff-netlist routed netlist with the scan chains stitched,
                                          without fill cells and antenna diodes
l2p_top_pg.v              handoff-netlist every cell with its supply pins, for LVS at the
                                          chip level
l2p_top_max.spef          handoff-spef    extracted parasitics with the capacitance times
                                          1.12, for the slow corner
l2p_top_min.spef          handoff-spef    the same times 0.88, for the fast corner
l2p_func.sdc              handoff-sdc     copy of the functional constraints, which
                                          source /opt/signoff/sdc.tcl for the port budgets
l2p_shift.sdc             handoff-sdc     copy of the shift mode constraints
l2p_func_propagated.sdc   handoff-sdc     the functional constraints as the routed
                                          database gives them, with propagated clocks and
                                          the budgets referred to a named register
l2p_shift_propagated.sdc  handoff-sdc     the same for the shift mode
l2p_phy_slow.sdc          handoff-phy     flash PHY view of section 6.2, slow corner
l2p_phy_fast.sdc          handoff-phy     the same at the fast corner
phy_timing.txt            handoff-phy     the tables of section 6.2 as text
phy_timing.rst            handoff-phy     the same tables as reStructuredText
fill_lanes_slow.txt       handoff-lanes   fill data against fill_clk from pin to capture,
                                          within each byte lane and across lanes
fill_lanes_fast.txt       handoff-lanes   the same at the fast corner
wb_lanes_slow.txt         handoff-lanes   write-back data against wb_clk_out at the pins,
                                          in each byte lane
wb_lanes_fast.txt         handoff-lanes   the same at the fast corner
========================= =============== ==================================================

The tool logs are kept in logs/ and the intermediate files in work/. The
target fails when a view is missing or empty, when a log holds an error, or
when one of the checks below fails. make handoff-selftest shows each check
failing on a bad copy of its input.

============ ==========================================================================
View         Check
============ ==========================================================================
LEF          every signal pin on the edge, layer and rectangle of the DEF, VDD and VSS
             on TopMetal2 with the DEF's stripes, obstructions from Metal1 to TopMetal2
Liberty      the arcs of section 6.3 on every cmd\_, disp\_, fill\_ and wb\_ pin, and the
             readback of section 6.3
netlist      16 whole scan chains holding every scan flop, as many cells in
             l2p_top_pg.v as in the DEF, and VDD and VSS on every cell
SPEF         the extraction equal to the flow's own (6_final.spef) net by net, and each
             file scaled exactly by its corner's factor
SDC          clocks defined and propagated in each written file
PHY view     every lane inside its window at both corners
lane reports the limits of the reports themselves
============ ==========================================================================


8 Release 1.1
=============

Release 1.1 adds three configuration registers for the controller's
firmware, which reads them to judge prefetching and set the prefetch depth
in CONTROL (interface specification, sections 6.2 and 7). Ports, pins and
the outline do not change.

===== ================= ====== ==============================================
Addr  Name              Access Counts
===== ================= ====== ==============================================
0x09  PREFETCH_FETCHES  rc16   fetches issued by prefetch entries
0x0A  PREFETCH_LATE     rc16   prefetch entries whose first request came
                               after the fetch
0x0B  PREFETCH_HITS     rc16   prefetch installations read by a lookup
===== ================= ====== ==============================================

Addresses 0x09 to 0x0B answered with code 3 before release 1.1, and the
first unknown address is now 0x0C. The firmware may read the three
registers at any time and clear them by a write, as the other counters.
make eco1-handoff writes the views of section 7 for release 1.1 into
build/eco1/handoff/, from the ECO's final database, with the same targets
and checks. In run 14 (commit e3959e3) every check passed: the models read
back within 0.005 ns of the block at both corners, the SPEF matched the
flow's extraction on all 165,175 nets, the netlists held 164,132 cells
(327,767 with supplies, as in the DEF) and 16 whole scan chains, and the
PHY view kept at least 4.21 ns of fill margin and 0.206 ns early and 0.434
ns late of write-back margin. Core_clk's insertion delay in the slow model
is 2.320 to 2.843 ns; the port timing of release 1.0 (section 6) holds for
1.1 within a few ps (runs/14_handoff_excerpt.txt).


9 Release 1.2
=============

Release 1.2 is release 1.1 with less power: a layout ECO that resizes
cells (design specification, section 15). Function, ports, pins, outline,
the place of every cell and the timing views' arcs do not change; the
clock trees' leaves are smaller, so insertion delays move by a few tens
of ps (below).

Power in functional mode, from sign-off's power check on the workload
activity at the typical corner (1.2 V, 25 C), grouped by
flow/power/breakdown.py (run 15, commit d5e11b6; runs/15_power_breakdown_eco2.txt):

====================================== ========= =========
Group                                  1.2 (mW)  1.1 (mW)
====================================== ========= =========
Registers                              58.48     59.18
Clock network and its gates            25.97     32.12
SRAM macros                            13.29     13.29
Combinational, added by the layout     14.01     14.89
Combinational, synthesized             6.21      6.38
Total                                  117.94    125.86
====================================== ========= =========

The core_clk domain takes 108.1 mW of it, the fill ring's two-port SRAM
7.0 mW, and the fill_clk and wb_ref_clk domains 0.9 mW each. Static IR
drop at sign-off is 0.17% on VDD and 0.13% on VSS, from the block's pins.

Power in scan shift is an estimate, not a sign-off figure: the activity of
the scan shift simulation of the final netlist (every chain shifting the
all-zero, all-one and alternating patterns at scan_clk's 40 ns, cells
without delays, so no glitches), on the final database with its own
extraction at the typical corner, by the layout timer's power report
(flow/power/shift_power.tcl, ``make eco2-shift-power``): 36.7 mW for
release 1.2 and 38.8 mW for release 1.1 (run 15), of which registers 15.2
mW, combinational cells 13.4 mW, the clock network 7.1 mW and the SRAMs
1.1 mW. The same timer reads release 1.1's registers in functional mode at
33.6 mW, where sign-off reads 59.2 mW; if the shift figure's register part
is low by the same ratio, scan shift takes about 48 mW.

make eco2-handoff writes the views of section 7 for release 1.2 into
build/eco2/handoff/, from ECO 2's final database, with the same targets
and checks. In run 15 (commit d5e11b6) every check passed: the models read
back within 0.0024 ns of the block at both corners, the SPEF matched the
flow's extraction on all 165,175 nets, the netlists held 164,132 cells
(344,472 with supplies and fill, as in the DEF), and the PHY view kept at
least 4.21 ns of fill margin and 0.206 ns early and 0.362 ns late of
write-back margin (1.1: 0.434 ns late). Core_clk's insertion delay in the
slow model is 2.334 to 2.872 ns (1.1: 2.320 to 2.843 ns); fill_clk's and
wb_ref_clk's are within 0.02 ns of release 1.1's
(runs/15_handoff_excerpt.txt).


10 Release 1.3
==============

Release 1.3 mends a loss of updates at the write-back port. In release 1.2
a wb_rst_n that fell in the half cycle between the launch of a frame's
trailer and its capture by the PHY could end the eviction job on the core
side while the PHY discarded the frame, so the segment was fetched again
from flash without its updates. In release 1.3 every frame that the PHY
has not received whole when wb_rst_n falls is written again after the
release (interface specification, section 11.1), as the obligations of
section 4.2 assume. A frame whose trailer the PHY captured less than
40.4 ns (25 ns and two core_clk cycles) before the fall can be sent once
more, with the same content. Ports, pins, outline, port timing and the
registers do not change. An eviction job ends, and its slot is freed,
three wb_ref_clk cycles (30 ns) later after its frame leaves the port than
in release 1.2.

The layout ECO adds 16 cells and moves none, and six leaf inverters of
the core_clk tree are one size larger (ECO 3 in eco/README.rst). Core_clk's
latest register is clocked at 2.996 ns with the constraints' late derate
(release 1.2: 3.038 ns), and the spread of its sinks, with the early and
late derates, is 0.742 ns (0.784 ns), which misses the skew target of
0.6 ns (signoff/pending).

make eco3-handoff writes the views of section 7 for release 1.3 into
build/eco3/handoff/. In run 16 (commit b70030c, on the layout of commit
8ec41f4) every check passed: the models read back within 0.0024 ns of the
block at both corners, the SPEF matched the flow's extraction on all
165,191 nets, the netlists held 164,148 cells (344,463 with supplies and
fill, as in the DEF), and the PHY view kept the margins of release 1.2 (at
least 4.21 ns for fill, 0.206 ns early and 0.362 ns late for write-back).
Core_clk's insertion delay in the slow model is 2.334 to 2.832 ns (1.2:
2.334 to 2.872 ns); fill_clk's and wb_ref_clk's are within 0.01 ns of
release 1.2's (runs/16_handoff_excerpt.txt).
