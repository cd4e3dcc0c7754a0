.. ============================================================================
.. README.rst : functional ECO 1, prefetch accounting registers
.. ============================================================================

========================================
ECO 1: prefetch accounting (release 1.1)
========================================

ECO 1 adds three read-clear counters to release 1.0, so that the
controller's firmware can judge how well prefetching works and choose the
prefetch depth in CONTROL.

===== ================= ====== ===========================================
Addr  Name              Access Counts
===== ================= ====== ===========================================
0x09  PREFETCH_FETCHES  rc16   fetches issued by prefetch entries
0x0A  PREFETCH_LATE     rc16   prefetch entries whose first request came
                               after the fetch, once each
0x0B  PREFETCH_HITS     rc16   prefetch installations with no waiter that
                               a lookup then reads, once each
===== ================= ====== ===========================================

The rules, with the outcome wherever two events meet in a cycle, are in
the interface specification (sections 6.2 and 7) and the design
specification (section 5.4). Hit latency stays 6 cycles and conflict-free
throughput 4,000 lookups per 1,000 cycles, since nothing is added to the
lookup path or to the stall terms.

1 Patch
=======

l2p_eco1.patch changes the RTL, the testbench and the reference model of
release 1.0, for ``patch -p1`` at the repository's root. The files of the
frozen design are not edited: ``make eco1-source`` copies them to
build/eco1/source and applies the patch there, so that ``make`` still
builds release 1.0 with its own hashes.

=================== ========================================================
File                Change
=================== ========================================================
l2p_pkg.sv          addresses 0x09 to 0x0B
l2p_miss_table.sv   fetch and late events from the prefetch flags, the
                    installation's mark and its withdrawal a cycle later
l2p_tag_array.sv    a prefetch mark on each of the 48 slots, the victim
                    clear one cycle late, the hit step of 0 to 4
l2p_map_cache.sv    one flop a lane: the lane was loaded into the stage-1
                    register
l2p_config.sv       three counters, their clear, and their access result
                    apart from that of the other registers
l2p_request_ctrl.sv wiring, and lane 0's counter read through 18
                    multiplexer cells after the stage-1 selection
l2p_top.sv          wiring
l2p_ref_model.sv    the three counters with their windows at the ports
l2p_tb_env.sv       range checks in every run, exact cases in the prefetch
                    run, unknown addresses from 0x0C
l2p_tb.sv           cmd_ready in every cycle, for the stall windows
l2p_tb_flash_phy.sv the core cycle of each trailer
=================== ========================================================

The logic is fed from registers wherever it can be. The hits are taken from
the map cache's stage-1 register one cycle after stage 1, so the late
stage-1 commit reaches only four new flops, and the cones that the layout
ECO copies stay small (design review, R30).

A read of a counter enters lane 0 of the stage-1 register through a
multiplexer cell for each of the 16 data bits and the two status bits,
placed after the selection of the lane's fields. The selection's own
logic, whose lookup terms arrive late in the cycle, is then the same
function as in release 1.0, so that the layout ECO keeps it and adds only
the multiplexers at the register, whose select and counter value come
early. In run 12 the ECO copied that selection behind its late terms, and
lane 0's changed bits missed setup by 3.2 ns after the first repair.

2 Layout
========

The layout change is a scripted stage on release 1.0's final routed
database (flow/eco1.mk, flow/eco1/). It synthesizes the patched copy with
the release's synthesis script, copies into the database the cones of the
cone list (below), cut at nets of the database that compute the same
function, removes the gates left without loads, places the new cells with
every other cell locked, joins the new flops to leaf nets of the clock
trees and to the scan chains (a domain's chains then differ by one flop at
most), repairs the new cells' timing at the placement's parasitics once
their flops have their clock, adds the whole copies (below) where their
pins gather, routes the changed nets, repairs timing at sign-off's parasitics with
buffers and new cells only, puts back any release cell that the first
repair shifted aside, repairs antennas, fills and streams the GDS.
Each step writes its database under build/eco1/layout. Only the ECO's own
cells are sized, moved or removed, and only nets that reach them are
buffered.

signoff/l2p_eco1.toml signs the result off with the same locked limits, a
frozen check against release 1.0's final layout, and the goal that no cell
of release 1.0 moves.

3 Cone list and whole copies
============================

l2p_eco1_cones.txt is the cone list that the layout steps read: the new
registers, and for each register whose next state changed, the gates to
copy and the release nets that they reuse. flow/eco1/cones.py wrote it in
run 13 (``make eco1-cone-search`` runs it again into build/eco1/cones/search):
it compares release 1.0's final netlist with the patched synthesis over
16,384 random patterns, and proves each reused net with the z3 SMT solver.
Its candidates came in an order that followed Python's string hashing, so
that two searches gave different lists, and the timing at the end of the
stage was seen to follow the list (run 14). The list is therefore kept here
as the ECO's patch; the search now runs with a fixed hash seed.

l2p_eco1_whole.txt names registers whose next state did not change but
whose cones the patched synthesis built from other gates: check bit 0 of
the fill write queue's two entries, an XOR tree over the fill word in
another order. In run 13 the ECO kept the release's tree, and sign-off's
equivalence check left both registers undecided against the patched
synthesis. The step 3_copies (flow/eco1/copies.tcl) copies these cones
whole, down to registers and ports, with a buffer at each release register
that they read, after the placement and its repair, so that the rest of
the stage does not depend on them; the release gates that they replace
are removed as gates without loads.



4 ECO 2: power recovery
=======================

ECO 2 changes no function and has no patch: its design is release 1.1's
(design_eco1.json and the patched synthesis of ECO 1), and its stage
(flow/eco2.mk, flow/eco2/) starts at ECO 1's final database. It resizes the
leaf inverters of the core_clk tree and the data-path cells that have
slack to spare, as the design specification's section on power derives,
routes the nets of every resized cell again, gives sizes back on the
routed layout where timing needs them, repairs antennas and places the
fill. Every cell keeps its origin and orientation; a cell grows only where
the larger cell fits in place, and no cell is removed.
signoff/l2p_eco2.toml judges the result against ECO 1's final layout.


5 ECO 3: write-back reset at a frame's trailer
==============================================

ECO 3 mends a lost write-back frame. The write-back read pointer, which
ends each eviction job on the core side, counted a word at the edge that
loaded it into the output registers, half a cycle before the PHY captures
it. A wb_rst_n that fell in that half cycle after the trailer's launch
reached the core side after the pointer, so the job ended while the PHY
discarded the frame, and the segment's updates were lost. The read pointer
now counts each word three wb_ref_clk edges after its launch, by which time
such a reset has cleared it (design specification, section 8.3).

l2p_eco3.patch applies to the copy that ECO 1's patch made, and changes:

=================== ========================================================
File                Change
=================== ========================================================
l2p_wb_engine.sv    three flops that delay the word count, sent_delay
l2p_tb_env.sv       a sweep of wb_rst_n falls from 0.5 ns before a trailer's
                    launch to 0.5 ns after its capture, in the wb_reset run
l2p_tb.sv           the launch time of each beat, and the sweep's failures
l2p_ref_model.sv    the end time of each frame received whole
=================== ========================================================

The sweep falls wb_rst_n at twelve offsets from the launch of a victim's
trailer, each at the minimum length, and checks that the victim's frame
reaches the PHY whole after the release, that neither the missing segment
nor the victim is fetched before it, and that a lookup of the victim reads
its update. make eco3-bench-selftest runs it on release 1.2's write-back
engine, where it fails.

The stage's netlist is release 1.1's synthesis with an edit, not a new
synthesis: flow/eco3/edit_list.py adds the three flops, each with a copy of
the logic between read_taken and wb_valid's D pin, which holds the reset
term, and moves every pin through which read_taken reaches sent_binary and
read_gray to sent_delay[2], copying the cells that also feed wb_valid. A
synthesis of the patched RTL differs from release 1.1's in cells all over
the block, which sign-off's equivalence check would have to match against
the layout; the edited netlist differs only where the function does, and
make eco3-netlist-check proves it equal to that synthesis register by
register.

The layout steps (flow/eco3.mk, flow/eco3/) make the same edit on ECO 2's
final database, from an edit list of its own netlist, since the layout
names its cells after release 1.0's synthesis. The new flops are scan twins
on a wb_ref_clk leaf net with room, follow read_taken in the write-back
domain's chain, and are placed in free sites with every other cell locked.
The changed nets are routed. The clock step then grows, in place, the
core_clk leaf inverters of the latest sinks until the latest meets the
insertion target with the constraints' late derate, routes their nets
again, and the layout is timed at both corners before antennas are
repaired and the fill is placed. signoff/l2p_eco3.toml judges the result
against ECO 2's final layout.
