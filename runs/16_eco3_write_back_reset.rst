.. ============================================================================
.. 16_eco3_write_back_reset.rst : ECO 3, write-back reset at a trailer
.. ============================================================================

Run 16: ECO 3, a write-back frame cut by wb_rst_n at its trailer
================================================================

1 Cause
-------

In release 1.2 the write-back read pointer counted a word at the wb_ref_clk
edge that loaded it into the output registers, the launch, and the PHY
captures it half a cycle later. The pointer reached the core side in two
or three core_clk edges, where the eviction job was retired and its slot
freed. A wb_rst_n falling in the half cycle after the trailer's launch
reached the write-back domain at its third edge and the core side at its
third core_clk edge, with the core's halt one cycle later, so the job
retired first and the frame that the PHY discarded was never written
again. The segment was then fetched from flash without its updates.

The mend counts each word three wb_ref_clk edges after its launch
(sent_delay, three flops). A reset that falls before the capture is in
the write-back domain by the third edge and clears the count first.

2 Test
------

The wb_reset run of the bench gains a sweep: with every slot dirty and
prefetch off, twelve victims in turn are evicted, and wb_rst_n falls for
its minimum 46.2 ns at offsets from -0.5 to +5.5 ns of the observed launch
of each victim's trailer (capture at +5.0 ns), 0.5 ns apart in the half
cycle. Each step checks that the victim's frame reaches the PHY model
whole after the fall, that neither the missing segment nor the victim is
fetched before that, and that the victim's lookup reads its update.

================================  ===============================  ================
Bench, wb_reset run               Release 1.2's write-back engine  ECO 3
================================  ===============================  ================
simulator                         fails at +1.75, +2.75, +4.25 ns  12 of 12 pass
Verilator (sign-off's bench)      fails at +2.25, +3.75 ns         12 of 12 pass
all 12 runs, sign-off's bench     n/a                              pass, 30.6 s
================================  ===============================  ================

A step fails on release 1.2 exactly when a core_clk edge lies between the
launch and the fall; the phases come from the drift of the two clocks, so
only two or three of the twelve falls meet such an edge in each simulator.
make eco3-bench-selftest runs the patched bench on release 1.2's engine
and must see the failure.

3 Netlist and layout
--------------------

A synthesis of the patched RTL had 107,488 cells against release 1.1's
107,199 (cells.txt of each synthesis), with other mappings all over the
block. The
stage's netlist is therefore release 1.1's synthesis with an edit
(flow/eco3/edit_list.py): 3 flops, 8 copied cells and 19 moved pins.
Equivalence proofs (register by register):

========================================================  ==========
Proof                                                     Result
========================================================  ==========
edited synthesis against the patched RTL's synthesis      equivalent
the edit without its pin moves, against the same          different
ECO 3's final netlist against the edited synthesis        equivalent
========================================================  ==========

The layout's edit list comes from release 1.2's final netlist: 3 flops, 12
copied cells (the layout has a repair buffer between read_taken's
inverter and wb_valid) and 16 moved pins. The flops were placed up to 162
um from read_taken, where the legalizer found free sites, with each
stage's logic beside its flop. The reset term's net went past the fanout
limit of 8, so the copies read a twin of its buffer. 30 nets were routed
again with no violation.

The clock step then grew core_clk leaf inverters in place while the
latest register was past 2.998 ns with the late derate:

=====  =========================================  ====================  ===========
Round  Latest sink before                         Leaf, inv_2 to inv_4  After (ns)
=====  =========================================  ====================  ===========
1      u_map_cache.rmw4[21], 3.038 ns             leaf_253 (b1_0)       3.012
2      u_stream_detect tracker 7, 3.012 ns        leaf_3 (west_middle)  3.010
3      u_map_cache.s1q_loaded[2], 3.010 ns        leaf_291 (b1_0)       3.001
4      tracker 11, 3.001 ns                       leaf_2 (west_middle)  3.001
5      u_fill_engine.fill_write_word[3], 3.001    leaf_293 (b1_0)       2.999
6      tracker 29, 2.999 ns                       leaf_21 (west_north)  2.996
=====  =========================================  ====================  ===========

In the first trials a limit of 2.99 ns stopped at 2.996 ns: the
west_middle tap's latest sinks hang behind a chain of inv_2 delay cells
packed in one row, which has no room for a larger size, and a larger leaf
there delays its neighbours through their common inv_16 driver. Growing a
neighbour's leaf or shrinking it did not help either.

4 Results
---------

Stage's own timing (extraction scaled to sign-off's corners), and the
project's reports on the final database:

==================================  ===============  ===============
Figure                              Release 1.2      ECO 3
==================================  ===============  ===============
setup, func, slow                   +0.021 ns        +0.021 ns
hold, func, fast                    +0.078 ns        +0.078 ns
hold, shift, fast                   +0.084 ns        +0.083 ns
core_clk insertion, late derate     3.038 ns         2.996 ns
core_clk skew, both derates         0.784 ns         0.742 ns
cells added, resized, moved         n/a              16, 6, 0
scan chains, shift simulation       pass             pass, 16 chains
fill and write-back lane reports    pass             pass
==================================  ===============  ===============

make eco3-paths reads the ten worst setup and hold endpoints of release
1.2 and ECO 3 alike, each database extracted the same way: the same
endpoints with the same slack, worst setup +0.021 ns and worst hold +0.078
ns in both, so neither the edit nor the grown leaves touch a critical path.

The skew of 0.742 ns misses the target of 0.6 ns, as every release did
once the derates are counted (signoff/pending): the sinks spread 0.5 ns
without them, with the SRAMs' clock pins earliest.

5 Sign-off
----------

Sign-off's record run of signoff/l2p_eco3.toml (runs/16_eco3_record_excerpt.txt)
passed 29 checks and failed frozen: the three new flops stood in its
exception list, which with the clock trees out of the keep list name no
change. Commit 30d7abf takes them out, and frozen alone then passed on
the same database.

``make signoff`` then ran on a clone of the project, made at commit
a8815c6 with an empty build folder, in which make had built releases 1.0
to 1.2 from the committed files with run 15's hashes, fast-forwarded to
commit b70030c (runs/16_make_signoff_excerpt.txt, 115 min 43 s):

=====================  ===================================================
Level                  Result
=====================  ===================================================
l2p                    SIGNOFF PASS, 30 passed; own scripts pass, clock
                       report open (3.007 ns, 0.772 ns)
l2p_eco1               SIGNOFF PASS, 31 passed; clock report open (3.007
                       ns, 0.767 ns)
l2p_eco2               SIGNOFF PASS, 31 passed; clock report open (3.038
                       ns, 0.784 ns)
l2p_eco3               SIGNOFF PASS, 31 passed, record within its row; clock
                       report open (skew 0.742 ns)
=====================  ===================================================

ECO 3's stage in the clone gave the working checkout's database, DEF and
edited netlist, byte for byte; the GDS differs in its header.

``signoff run signoff/l2p_eco3.toml --release`` at commit 344ba14, on the
working checkout's database, ended SIGNOFF PASS with 31 checks passed
(runs/16_eco3_release_excerpt.txt), with the rows of the project's clock
reports in signoff/pending; the open skew stands there and in the README,
not in sign-off's verdict, since sign-off does not measure it.
