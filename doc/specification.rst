.. ============================================================================
.. specification.rst : design specification of samaipata-l2p
.. ============================================================================

========================================
samaipata-l2p design specification
========================================

1 Design
========

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates logical block addresses (LBA) into physical
page addresses (PPA) from a cache of 48 map segments of 256 PPAs, held in
twelve single-port SRAM banks. Hits are answered four per core_clk cycle.
Misses merge onto segment fills that are already in flight, the segments
ahead of sequential runs are prefetched, and dirty segments are written back
to flash. Fills arrive from the flash PHY on a source-synchronous port with a
CRC-32 trailer, and dirty segments leave on a second source-synchronous port
with a forwarded clock.

The block is one flat level with the top module l2p_top, in IHP SG13G2 at
130 MHz. It is signed off at the slow corner (1.08 V, 125 C) with 5% OCV,
and for hold at the fast corner as well. The ports, registers and frame
formats are given in the interface specification, and the obligations of
the neighbouring blocks in the integration notes.

A lookup enters at the command port on the west edge. Stage 1 in the west
region matches it against the tags and the in-flight fills, stage 2 sends
its address east along a band to its bank, and the read data travels east
along the same band to the decoders and the dispatcher port on the east
edge. Fills enter at the east edge, cross into core_clk through the fill
buffer and are written into the banks. Evictions are read from the banks and
leave through the write-back buffer at the east edge. Lookups flow west to
east and fills east to west, so no signal needs to cross a strip of SRAMs.

The block contains the units below. Their cells were counted on the RTL of
run 09, with the write-back read queue sized to its bound, at
NUM_STREAMS = 32 (make unit-cells), in one synthesis run with the libraries,
settings and constraints of the flat netlist, in which the border of each
unit was kept (tools/unit_cells.tcl). A unit's count includes the wrappers
below it, and each SRAM macro counts as one cell.

=========================== ============================================ ============================================== ==========
Unit                        Modules                                      Content                                        Cells
=========================== ============================================ ============================================== ==========
Command port                l2p_cmd_port                                 port register, two-entry skid buffer           1,913
Segment tag array           l2p_tag_array                                48 tags, five-way match                        23,674
In-flight miss table        l2p_request_ctrl, l2p_miss_table,            stage 1, 16 entries, 64-entry replay queue,    34,240
                            l2p_replay_queue, l2p_hold_table, l2p_fifo   hold table, fetch issue
Sequential-run detector     l2p_stream_detect, l2p_stream_tracker        NUM_STREAMS trackers, candidate register       26,146
Map cache                   l2p_map_cache, l2p_map_bank,                 bank arbiter, crossbar, 12 banks, SEC-DED,     14,242
                            l2p_secded_encode, l2p_secded_decode         update read-modify-write
Fill and write-back engine  l2p_fill_engine, l2p_wb_engine, l2p_crc32,   capture, CRC-32, two rings, Gray pointers      4,529
                            l2p_ptr_sync
Dispatcher port, registers  l2p_disp_port, l2p_config                    output registers, configuration, counters      1,350
Top level                   l2p_top, l2p_clock_mux, l2p_reset_sync       clock muxes, reset synchronizers, buffers      222
                                                                         between the units
Total                                                                                                                   106,316
=========================== ============================================ ============================================== ==========

No logic is optimized across the unit borders, so the total is 835 cells
(0.8%) above the 105,481 of the flat netlist of the same RTL. The outline
was derived from the 106,519 cells of the frozen RTL (section 10.1), and
both counts are within 1.5% of the 105,000 cells planned at
NUM_STREAMS = 32. The map cache holds 12 of the 14 SRAM macros and the fill
and write-back engine the other two.

NUM_STREAMS is the sizing parameter and is accepted from 8 to 40. Each
tracker adds about 800 cells to the detector, measured in the same way at 24
and 40 trackers, and the block is built at 32, as planned. SRAMs, clock
gates, clock muxes, the forwarded clock and synchronizers are reached only
through the wrappers l2p_sram_sp, l2p_sram_tp, l2p_clock_gate,
l2p_clock_mux, l2p_clock_out, l2p_sync and l2p_reset_sync.


2 Clocks and modes
==================

Four clocks enter the block and one leaves it. Their periods and
uncertainties are those of the block implementation specification.

=========== ========= ================== ============================== =========================
Clock       Period    Setup / hold unc.  Source                         Tree target
=========== ========= ================== ============================== =========================
core_clk    7.692 ns  0.231 / 0.050 ns   chip clock generator           insertion 3.0 ns, skew 0.6 ns
fill_clk    10.0 ns   0.300 / 0.050 ns   flash PHY, with the fill data  insertion 2.7 ns
wb_ref_clk  10.0 ns   0.300 / 0.050 ns   flash PHY                      none stated
wb_clk_out  10.0 ns   0.300 / 0.050 ns   wb_ref_clk, forwarded          data within 0.5 ns at the pins
scan_clk    40.0 ns   1.200 / 0.050 ns   tester, shift mode only        none stated
=========== ========= ================== ============================== =========================

Each of the three domains (core, fill and write-back) has a clock mux
(l2p_clock_mux) at its root, which selects scan_clk when scan_mode is 1. The
lane pipeline registers and each bank's SRAM clock and read capture
registers are gated by l2p_clock_gate (sg13g2_slgcp_1), whose test enable is
scan_en. wb_clk_out is taken from the root clock of the write-back domain
through l2p_clock_out, which holds one delay cell (sg13g2_dlygate4sd2_1). The
layout adds a second delay cell and a port buffer behind it, as derived in
section 12.3. The 33 fill capture flops (fill_data and fill_valid) are
clocked on the falling edge of the fill root clock.
fill_clk and wb_ref_clk run continuously, resets included.

Domains cross only through the two ring buffers and their Gray-coded
pointers, and through the reset synchronizers. Each pointer bit passes a
two-flop l2p_sync.

The two modes are func and shift. In func, scan_mode and scan_en are 0. In
shift both are 1, all three domains run on scan_clk, the reset synchronizer
outputs follow their pins (held inactive by the tester), the clock gates are
open and the MEN inputs of the SRAMs are held low, so that shifting cannot write an
array.


3 Pipeline
==========

3.1 Stages
----------

A hit passes the stages below, counted in core_clk edges from the command
port register.

==== ==================================================================== ===========================
Edge Stage                                                                Place
==== ==================================================================== ===========================
0    command port register, two-entry skid buffer behind it               west edge
1    tag and in-flight match of four lanes and the prefetch candidate,    west region
     merge, one allocation, one replay enqueue, pins, same-word hold,
     configuration access, stage-1 register
2    bank arbitration and address crossbar, sampled by the SRAMs          west region to the banks
3    SRAM read data captured beside each bank                             bands B1 and B2
4    band pre-mux, east-bound wire, lane mux                              bands to the east region
5    SEC-DED decode, PPA select, status                                   east region
6    dispatcher port register                                             east edge
==== ==================================================================== ===========================

The hit latency is therefore 6 cycles against the limit of 8. The two spare
cycles are kept for wire pipelining, should placement need a register on
the path of about 2.5 mm between the west region and the banks at the east
end of the strips, or on the way back.

3.2 Stalls and arbitration
--------------------------

Stage 1 processes the lanes of a beat in lane order. The first lane that
cannot complete in a cycle stops itself and all later lanes, and these stay
in stage 1 for the next cycle. The beat leaves the skid buffer only when its
last lane has completed. A lane cannot complete when it needs an allocation
and one has already been made in the cycle or no entry is free, when it
needs a replay enqueue and one has already been made or the queue is full,
when its slot and word are held by an update, when it is an open and the
hold table is full, or when the stage-1 register cannot be loaded.

A bank serves one access per cycle, in the order of priority below.

1. update write (read-modify-write)
2. fill write
3. write-back read
4. lookup lanes 0 to 3, in lane order

A lane whose bank is taken by a higher priority access, or by an earlier
lane that needs a different row, waits in the stage-1 register, and stage 1
holds until all lanes of that register have been granted. Lanes that read
the same row of a bank share the access. Four lanes on one bank are served
in four cycles, so the last of them is answered 3 cycles late, at edge 9.
The fill engine presents at most one write every two cycles, and a fill
write that meets an update write waits one cycle in a one-entry buffer of
the map cache.

3.3 Replay
----------

When the in-flight entry of the request at the head of the replay queue has
reached a final phase, that request is issued into stage 1 in place of a new
beat, as a beat of one lane on its original lane. Replays take priority over
new beats. A replayed request is matched again. It hits when its fill was
installed, and is answered with the entry's error code, without a bank
access, when the fill failed.


4 Map cache
===========

4.1 Cache word
--------------

A segment of 256 PPAs occupies 128 cache words. A word holds two PPAs and
one spare bit, protected by a (64,57) SEC-DED code, in the layout below.

============ =====================================
Data bits    Content
============ =====================================
27 : 0       PPA of the even LBA (LBA[0] = 0)
55 : 28      PPA of the odd LBA (LBA[0] = 1)
56           spare, written as 0
============ =====================================

The code is an extended Hamming code. Codeword positions 1 to 63 hold a
Hamming (63,57) code with check bits at positions 1, 2, 4, 8, 16 and 32 and
data bits d0 to d56 at the other positions in ascending order. Position 0
holds the overall parity, even over all 64 bits, and SRAM bit i holds
codeword position i. A word with a zero syndrome and correct parity is
clean. A word with wrong parity has a single error at the syndrome position
(position 0 when the syndrome is zero), which is corrected. A non-zero
syndrome with correct parity is a double error and cannot be corrected.

4.2 Bank map
------------

The twelve banks are RM_IHPSG13_1P_512x64_c2_bm_bist macros. The 48 slots
form three groups of sixteen, and the four banks of a group interleave the
words of a segment by word[1:0], so that four consecutive LBAs never
conflict. For slot s and word w = LBA[7:1]:

- bank = 4 × (s mod 3) + w[1:0]
- row = 32 × (s div 3) + w[6:2]

Each bank holds 16 slots of 32 rows, so the rows run from 0 to 511. Strip
S(k+1) holds the banks k, 4 + k and 8 + k, which serve word[1:0] = k, so
four consecutive LBAs spread over all four strips. Band B1 carries the words
with word[1:0] of 0 and 1, and band B2 those of 2 and 3. As an
example, LBA offset 0x37 in slot 5 is word 27, in bank 4 × 2 + 3 = 11 and row
32 × 1 + 6 = 38, and it takes the upper half of the word.

4.3 SRAM read path
------------------

An SRAM read at 130 MHz takes one cycle, with 6.4 to 6.7 ns of
clock-to-output at the slow corner. The read data is registered by flops
within about 30 um of the DOUT pins, with no logic in between, and the
macro's clock pin must not arrive later than those flops. A bank's SRAM
clock and its capture registers each have their own clock gate of the same
cell. A_DLY is tied to 1, and the BIST ports are tied off. The margin of
this path is derived in section 12.

4.4 Update read-modify-write
----------------------------

An open that hits is served on lane 0 as a read-modify-write. Its word is
read like a lookup and decoded in stage 5. The new PPA replaces its half, the
word is encoded again, and the write takes the bank four edges after the
read, ahead of every other access (section 3.2). The same-word hold ends at
that edge. The response carries the new PPA with code 0 and leaves with the
latency of a hit.

The old word is decoded as for a lookup. A single-bit error is corrected
before the merge, so the write also repairs the word, and ECC_CORRECTED
counts it. A double error is counted in ECC_UNCORRECTABLE but does not stop
the update, which is answered with code 0. The data bits are then
merged as they were read, without correction, and the whole word is written
under a new code. The half that the open writes is correct, while the other
half keeps its bits as read. A later lookup of that half gets code 0, and
its PPA is wrong when one of the two flipped bits lay in it. An armed
ECC_INJECT flips its bits in this write, after the encoding.


5 Tags, fills and replay
========================

5.1 Slots and entries
---------------------

A slot holds a segment number (LBA[31:8]), a state, a dirty bit, a 4-bit
pin count, an age for the victim choice and a held bit, which marks a slot
reserved by an in-flight entry. The states are FREE, RESERVED, VALID and
EVICTING, and only a VALID slot is resident and can match.

An in-flight entry holds its segment, its phase, its slot, a count of
waiting requests and flags for prefetch and fetch issued. Its phases run in
this order:

1. WAIT_VICTIM
2. WAIT_EVICT, only when the victim was dirty
3. WAIT_FETCH
4. FETCHED
5. INSTALLED, FAILED_CRC or FAILED_ABORT (final)

An entry is freed when its phase is final and no request waits on it. The
sizes are 48 slots, 16 entries, 64 replay queue places, 8 hold places,
2 eviction jobs and a 16-deep fetch-order FIFO.

5.2 Stage 1 decision
--------------------

Each lookup or update lane with segment S is decided in this order.

1. If S matches a valid in-flight entry, a replay of that entry hits its
   slot when the entry was installed, and is answered with code 1 or 2 when
   it failed. A new request, a close included, joins the replay queue with
   the entry and adds one to its waiters.
2. If S matches a resident slot, a lookup reads the bank. An open is refused
   with code 3 when the pin count is 15, or when it is 0 and 24 slots are
   pinned. Otherwise the pin count goes up, the slot becomes dirty, the slot
   and word are held and the bank is read, changed and written. A close to a
   count of 0 is a protocol error, and otherwise it lowers the count.
3. Otherwise the lane misses. A close is then a protocol error and nothing
   is queued. A lookup or open allocates an entry for S, or merges onto the
   entry allocated by an earlier lane in the same cycle, and is queued.

Lanes of one beat to the same segment are compared with each other, and the
table updates made at an edge are seen by the next cycle's match, so a miss
in the following beat merges.

The prefetch candidate is matched like a fifth lane. It allocates an entry,
with no waiters, only when it matches neither a tag nor an entry, at least
four entries are free, no demand allocation takes place in the cycle and
stage 1 is not held. Otherwise it is dropped.

5.3 Victims and fetches
-----------------------

Victims are chosen for one entry at a time, in allocation order. Each slot
is ranked by its kind, in the order free, clean, dirty. A slot is free when
it is FREE and not held. A VALID slot is clean or dirty only when it is
unpinned, not held by an entry and not named in the hold table, and any
other slot is not a victim. Within a kind the slot with the largest age is
taken, and ties go to the lower slot number. The age is a 5-bit count,
saturating at 31, of the victims taken since a lookup, update or replay
last matched the slot, so the choice is the least recently used slot,
counted in allocations. The search is a tree of four registered stages, so
it sees the slots as they stood up to four cycles earlier, and the kind of
the slot found is checked again when it is taken. No victim is taken while
an open at the head of stage 1 matches the slot found.

A demand entry takes the slot found whatever its kind, and takes a dirty one
only while no other eviction job waits for the write-back engine to accept
it. A clean victim is reassigned at once (RESERVED). A dirty victim becomes
EVICTING, its job goes to the write-back engine, and the entry waits until
the frame has left the write-back port.

A prefetch entry takes only a free or clean victim. When the slot found for
it is dirty, the entry is marked as dropping for one cycle, in which every
lane that matches it waits in stage 1, so that a merge made in the cycle
before shows in its waiter count. An entry that still has no waiter is then
freed without a fetch, and a lane that waited for it misses and allocates
an entry of its own. An entry that has gained a waiter lost its prefetch
flag at the merge, and its victim is chosen again as for a demand entry. A
prefetch therefore starts no eviction and never holds up the entries
allocated after it.

At most one fetch is issued per cycle, in order of readiness. An entry in
WAIT_FETCH issues its fetch only when all of the following hold.

a. Its slot is reserved and free, so any eviction from it has finished.
b. No eviction of the same segment is outstanding.
c. The core side does not see fill_rst_n asserted.
d. Since the last core reset the write-back ring has been seen empty, so
   every frame committed before the reset has left.
e. The fill reader is not inside a frame that it is discarding after a core
   reset, and the 8 core_clk cycles after the core reset have passed.

Issued fetches are recorded in the fetch-order FIFO, and each fill frame is
matched to its head. At the trailer a fill with a good CRC makes its slot
VALID with segment S, clean and unpinned, and the entry INSTALLED. A fill
with a bad CRC frees the slot and marks the entry FAILED_CRC.

The RTL asserts that no two VALID slots hold one segment, that pin counts
stay within 0 to 15, that at most 24 slots are pinned and that every entry's
slot is held.


5.4 Prefetch accounting (new in release 1.1)
--------------------------------------------

Three rc16 counters in l2p_config, at 0x09 to 0x0B, count the prefetch
entries' fetches, late requests and hits (interface specification, section
6.2). Their events come from registers, one cycle after stage 1 for the
requests, so the stage-1 commit reaches no new logic but one flop a lane.
The counters clear and saturate as the other six, with a step of 0 or 1
for fetches and late requests and 0 to 4 for hits.

============ =============================================== ===============
Event        Condition, in the cycle named                   Counted at
============ =============================================== ===============
fetch        issue of entry e with its prefetch flag set,    end of i+1
             in the issue cycle i, registered once
late         a merge applied in cycle c+1 (decided in stage  end of c+1
             1 in c) onto an entry with its prefetch flag
             set that is FETCHED, final, or issuing in c+1
hit          a lane loaded into the map cache's stage-1      end of c+1
             register in c, read in c+1 as a read of a
             marked slot; one count a slot
============ =============================================== ===============

Each of the 48 slots has a prefetch mark. It is set at the end of an
installation cycle t when the installing entry holds its prefetch flag and
no merge onto it is staged in t. A merge decided in stage 1 in t is applied
in t+1, and the mark is withdrawn at the end of t+1. The entry is live in
that cycle, so every request to the segment merges onto it and none reads
the slot. The mark is cleared at the end of the cycle in which a lane reads
the slot (c+1), one cycle after the cycle in which the slot is taken as a
victim, and at core_rst_n. The victim clear is late so that a lookup that
reads the slot in the victim cycle still finds the mark. The slot is
RESERVED in the cycle after, so no installation or read meets the late
clear, and the RTL asserts that no mark is set and cleared in one cycle.

Where events meet on one entry or slot in a cycle, the outcome is as
follows.

- A merge decided in stage 1 in i-2 or earlier clears the flag before the
  issue, and the fetch counts nowhere. A merge decided in i-1 or i leaves
  the flag set in the issue cycle, so the fetch and the late request both
  count.
- A merge decided in t-1 counts as late and the installation sets no mark.
  A merge decided in t counts as late and withdraws the mark in t+1.
- A fill that fails its CRC, or a fill_rst_n abort, has counted its fetch
  and sets no mark. A merge applied while the failed entry is still live
  counts as late.
- Lanes of one beat on one marked slot in one cycle count once, and lanes
  of that beat that complete in a later cycle find the mark cleared.
- Replays read only slots of entries that had waiters, which carry no
  mark. Updates and the candidate's match neither count nor clear a mark.


6 Ordering and replay rules
===========================

These rules are the protocol of the block, and they are model-checked as
described at the end of this section.

1. Requests take effect in port order for any one LBA, and lanes of one beat
   in lane order.
2. A lookup or update that misses allocates an in-flight entry, or merges
   onto the entry of its segment, including one allocated by an earlier lane
   of the same beat or by the beat of the previous cycle. It then waits in
   the replay queue.
3. While a segment has requests in the replay queue, every later request to
   it joins the queue behind them, even after its fill has been installed.
4. An update holds its slot and word from its read until its write is
   issued, and any request to that slot and word waits in stage 1, so
   that no access reads the old word.
5. A victim is a valid slot that is unpinned, not held by an entry and not
   evicting. A dirty victim's slot is reused, and its segment fetched again,
   only after its frame has left the write-back port, which the core side
   learns from the write-back ring's Gray read pointer.
6. An open that would pin more than 24 slots, or take a pin count past 15,
   is refused and not queued. With at most 24 slots pinned and 16 held by
   entries, at least 8 slots stay evictable, so a port stall never waits on
   a close queued behind it.
7. A prefetch allocates only while at least four entries are free, only in
   a cycle with no demand allocation, and takes only a clean or free victim.
   It is dropped rather than wait for a dirty one, unless a demand request
   has merged onto it.
8. A fill with a bad CRC is not installed, and its waiters are answered with
   code 1. A fill beat with no fetch outstanding is discarded and counted.
9. A fetch is issued only once its slot is free, which for a dirty victim is
   after its frame has left the write-back port, and only under the
   conditions of section 5.3.

The message model checks these rules with each request, fetch, fill frame,
frame departure and reset as an event, and treats a message that a state
does not expect as an error. It runs at 4 segments, 3 slots, 2 in-flight
entries, 2 replay places, a pin limit of 2 on one slot, frames of two beats
and a flash-side queue of 4 fetches, the smallest size at which fills,
evictions and resets collide. It checks the following properties.

- No segment is held in two slots, and no slot belongs to two entries.
- Pins lie only on valid slots and within the limit, and every reserved or
  evicting slot is held by an entry.
- The waiter count of each entry matches its requests in the replay queue.
- The flash side never receives an old copy of a segment.
- The fill reader stays in step with the frames.
- Every request is answered and every entry is freed.

The model explores 681,926 states in about 45 s on four threads and finds no
error. Four rules had to be decided while it was written. Each is kept in
the design, and the table gives what the model finds without it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Without it
   * - A frame whose first beat is read during a core reset or in the 8
       core_clk cycles after it is discarded whole.
     - A frame begun just before core_rst_n has its first beat read after
       the reset and dropped alone, and the next fetch takes the rest of the
       frame as its own.
   * - After a core reset no fetch is issued until the fill path has settled.
     - A fetch issued at once is matched to the old frame still in the ring.
   * - The flash side drops the fetches issued while fill_rst_n is low.
     - Such a fetch is served after the release, and its frame is taken by a
       later fetch.
   * - A prefetch entry with no waiters that finds only dirty victims is
       dropped, and one with waiters takes a dirty victim.
     - With every slot dirty, the prefetch entry waits for a clean victim
       that never comes. Victims go in allocation order, so the demand
       entries behind it wait too, and the requests merged onto it are never
       answered.

The model leaves out the PPA values of single LBAs (it tracks only whether
each copy of a segment is the latest), the stage-1 pipeline with its lane
order, holds and bank arbitration, the length of frames and the depth of
the rings. These are covered by the testbench runs updates, conflicts and
core_reset and by the assertions in the RTL.


7 Sequential-run detector
=========================

The detector holds NUM_STREAMS trackers, placed in the east region (section
10.3), each with a valid bit, a next LBA, a 2-bit hit count and the segment
last prefetched. The rules that it follows are port-visible and are given in the interface specification,
section 6. The lanes that train the trackers are registered before they are
matched, so training takes effect one cycle after stage 1. The candidate is
registered and presented to stage 1 for one cycle, and a CONTROL write that
clears the enable also stops a candidate already in the register.


8 Ring buffers
==============

8.1 Fill ring
-------------

The fill ring is a RM_IHPSG13_2P_512x32_c2_bm_bist macro used as a 512-word
ring. Port B is written on fill_clk, after the falling-edge capture and one
rising-edge register, and port A is read on core_clk. The pointers are 10
bits wide, the wrap bit included, and cross in Gray code. Nothing stops the
writer, so the core side reads one word in every core_clk cycle in which the
ring holds data, and 130 MHz of drain against at most 100 MHz of arrival is
the only flow control. A write reaches the reader after one fill_clk cycle
and two or three core_clk cycles, about 33 ns, and the reader pauses for
four cycles after each trailer until the next fetch is at the head of the
fetch-order FIFO. In normal operation the ring therefore holds fewer than
ten words.

The depth is set by the frame rather than by the rate. A frame of 257 words
fits with 255 to spare, so the frame that the PHY finishes after core_rst_n
fits even if no word is read during the reset.

The fill reader pairs the PPAs of each two beats into one cache word,
computes the CRC-32 as the words pass and writes each cache word into the
slot of the fetch at the head of the fetch-order FIFO. At the trailer it
reports the CRC result, and the entry is installed or failed.

8.2 Write-back ring
-------------------

The write-back ring is the same macro in the other direction. Port A is
written on core_clk with frames read from the banks, and port B is read on
wb_ref_clk. The core side publishes a committed pointer, which advances once
per complete frame, and the write-back side sends a frame only when all of
it lies behind that pointer. Its Gray read pointer returns to the core side,
where it ends each eviction job.

Two frames of 258 words take 516 words, four more than the ring. The ring
therefore holds one committed frame and 254 words of the next, and the
writer waits on the synchronized read pointer for the rest, which the frame
being sent frees at one word every 10 ns. At most two frames are committed
at a time, matching the two eviction jobs. A frame takes 2.58 us at the
port.

8.3 Pointer alignment
---------------------

core_rst_n moves no ring pointer except the core write pointer of the
write-back ring, which returns to the committed pointer and so abandons a
partly written frame. Each PHY-side reset clears its own domain's pointer,
and the core side re-aligns its pointers to it instead of clearing them.
The fill write pointer and the write-back read pointer therefore change by
more than one bit only while the other side is not using them. The committed
pointer moves a whole frame, 258 words, at each commit, so up to four of its
bits change at once while the write-back side polls it. That side only
compares it with its own read pointer, and any change means at least one
complete frame, so a sample that mixes old and new bits is safe.

- Fill ring: fill_rst_n clears the write pointer in the fill domain. The core
  read pointer follows the synchronized write pointer while the core copy of
  the reset is asserted and for four core_clk cycles after it, which empties
  the ring.
- Write-back ring: wb_rst_n clears the read pointer and the frame beat count
  in the write-back domain, which then waits 8 wb_ref_clk cycles before it
  trusts the committed pointer again. The core write and committed pointers
  follow the synchronized read pointer while the core copy of the reset is
  asserted and for four core_clk cycles after it.

The write-back read pointer counts a word three wb_ref_clk edges after the
edge that loads it into the output registers. The PHY captures the word
half a cycle after that load, and a wb_rst_n that falls before the capture
reaches the write-back domain by the third edge, so it clears the count
first. The core side therefore never ends an eviction job whose trailer the
PHY discards, and the frame is written again after the release.


9 Resets
========

9.1 Synchronization
-------------------

Each reset pin passes an l2p_reset_sync, two flops with no asynchronous
clear, in every domain that it reaches. Its output is a synchronous
active-high reset, so a domain enters and leaves reset only on its own clock
edges, and all clocks run during reset. There are five copies: core_reset,
fill_reset_core and wb_reset_core in the core domain, fill_reset_fill in the
fill domain and wb_reset_wb in the write-back domain. A domain's flops are
cleared at the third edge after the pin falls, and work again from the third
edge after it rises. In shift mode the output follows the pin instead of the
flops.

9.2 Effect of each reset
------------------------

Each reset alone clears and keeps the state below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n
     - command port, stage 1, every slot (FREE), the in-flight table, replay
       queue and hold table, the trackers, the map cache pipeline, the
       dispatcher registers, the configuration registers and counters, the
       eviction jobs and the partly written write-back frame
     - the fill ring pointers, the fill reader's beat count, the write-back
       ring's committed pointer and read side, so committed frames are still
       sent
   * - fill_rst_n
     - the fill capture and write side, and on the core side the fill
       reader, the fetch-order FIFO and the fetch queue. Every entry whose
       fetch was issued becomes FAILED_ABORT and its slot is freed.
     - everything else. Entries not yet fetched fetch after the release.
   * - wb_rst_n
     - the write-back side's frame in progress, and on the core side the
       ring writer. Every eviction job returns to queued, and its frame is
       written again from its intact slot.
     - tags, entries and slots. Entries that wait for those evictions keep
       waiting.

A fill frame under way when core_rst_n falls is read and discarded without
counting, because the reader keeps reading and keeps its beat count through
the reset, and no fetch is issued until that frame has ended. A frame that
starts while the core side is in reset or in the 8 core_clk cycles after it
is discarded in the same way, because the first beat of a frame begun just
before the fall can take longer than the reset to cross. The dispatcher is reset with
core_rst_n, so no frame is returned for a fetch issued before the reset that
had not begun.

9.3 Minimum lengths
-------------------

A pulse of four cycles of a domain's clock is sampled low by at least three
edges, even when the edges at both ends resolve against it, so each flop of
the domain sees the reset at several edges. That gives 4 core_clk cycles for
core_rst_n, and 4 cycles of its own clock for the PHY-side domain of each
other reset.

The core copies of fill_rst_n and wb_rst_n need more. The reset reaches the
fetch issue through the two flops of its synchronizer, and a fetch then
passes the fetch register of the miss table and the dispatcher port
register. The last fetch issued before the core side sees fill_rst_n
therefore leaves at the third core_clk edge after the fall, or at the fourth
when the fall is close to an edge, so disp_fetch_valid can be 1 in the first
four cycles after the fall. Its entry is aborted with the others, and the
fetch must reach the flash side before the pin rises, so that it is among
the fetches dropped. With one cycle for a pin
that changes close to an edge and one cycle of margin, the reset must last 6
core_clk cycles (46.2 ns), and wb_rst_n is held to the same length.

The re-alignment of the pointers holds for any pulse of that length. The
PHY side clears its pointer by the third of its edges after the fall, within
30 ns, and the cleared value reaches the core side after two core_clk edges,
with a third kept for a pointer bit that resolves late, so by 53.1 ns. The
core side follows the pointer until four cycles after it leaves reset, which
is at least L + 5 × 7.692 ns after the fall for a pulse of length L, so any
L of 15 ns or more is enough.

=========== ================================== =============
Reset       Rule                               Minimum
=========== ================================== =============
core_rst_n  4 core_clk cycles                  30.8 ns
fill_rst_n  4 fill_clk and 6 core_clk cycles   46.2 ns
wb_rst_n    4 wb_ref_clk and 6 core_clk cycles 46.2 ns
=========== ================================== =============


10 Floorplan
============

10.1 Outline
------------

The outline is a 2:1 rectangle with its long side east to west, at 62%
starting utilization. It is derived from the cell area of the RTL at its
freeze, measured by synthesis of commit 7b0fd6c (106,519 cells), and the
macros.

- core area = (cell area + macro area) / 0.62
- height = √(core area / 2), rounded up to whole rows of 3.78 um
- width = core area / height, rounded up to whole sites of 0.48 um

The figures are listed below.

=============================== ======================================== ================
Item                            Derivation                               Result
=============================== ======================================== ================
cells                           synthesis, without the macros            1,565,070 um²
single-port SRAM                12 × 784.48 um × 191.34 um               1,801,229 um²
two-port buffers                2 × 685.49 um × 219.77 um                301,300 um²
core at 62%                     3,667,599 um² / 0.62                     5,915,482 um²
height                          √(5,915,482 um² / 2) = 1,719.80 um       455 rows, 1,719.90 um
width                           5,915,482 um² / 1,719.90 um = 3,439.43   7,166 sites, 3,439.68 um
core as laid out                3,439.68 × 1,719.90 um                   5,915,906 um²
die                             core and a 30.24 um margin on each side  3,500.16 × 1,780.38 um
die area                                                                 6,231,654 um²
=============================== ======================================== ================

The starting utilization of the core as laid out is 62.0%. The margin is
whole sites and rows, so that the rows start at the core edge. The layout
is made at this outline from the freeze on. Each two-port buffer takes
0.15 mm², not the 0.12 mm² that the block implementation specification
estimates.

10.2 Strips and bands
---------------------

The banks form four east-west strips of three macros, each 191 um high. S1
and S4 lie on the south and north core edges, in the rows of the ring
buffers, with 40 um channels between their macros (3 × 784.48 + 2 × 40 =
2,433 um). S2 and S3 stand back to back in the middle of the core. They do
not share their rows with the buffers, so their channels are 200 um wide
(3 × 784.48 + 2 × 200 = 2,753 um). The strips and bands are stacked from
south to north as below.

======== ================================================= ============= ===========
Row      Content                                           Height        Orientation
======== ================================================= ============= ===========
S1       banks on the south core edge, pins facing north   191 um        MX
B1       bank interface logic for S1 and S2, lane wiring   about 467 um
S2       banks, pins facing south                          191 um        R0
M        core_clk trunk only                               about 20 um
S3       banks, pins facing north                          191 um        MX
B2       bank interface logic for S3 and S4, lane wiring   about 467 um
S4       banks on the north core edge, pins facing south   191 um        R0
======== ================================================= ============= ===========

Each band holds the pins of the two strips that face it and opens at both
ends to the west and east regions, so that a bank's addresses, write data
and read data never cross a strip. Band M is a spine between S2 and S3 for
the core_clk trunk; a soft blockage keeps other cells out of it. The four
strips take 765 um of the 1,720 um height, and the 955 um left are shared
out in the ratio of the planned heights, to 466, 20 and 468 um. The placer
is free to put any unit in any band, since fences of the units in the bands
were tried and routed worse (run 04).

The first layout had band M of 506 um between S2 and S3, and bands of 224 um
(run 06). The placer drew the map cache and part of stage 1 into band M,
the middle of the twelve banks, and about 1,250 nets had pins on both sides
of S2, and as many of S3, within the strip's length. The two 40 um channels
of a strip carry about 270 wires north to south, and global routing
overflowed by 30,518 with the clock nets left out. Back to back, the middle
strips separate only B1 from B2, and the nets between them cross in the
200 um channels or at the strips' ends. The trials of run 07 give the
overflow of each step.

Metal1 to Metal4 are blocked over the macros, and only Metal5 runs east to
west across a strip. A band of 467 um offers about 1,110 Metal3 tracks and,
after the power straps, about 890 Metal5 tracks east to west, against about
450 (estimate) for the read data of four lanes, the write-back read data and
the addresses, write data and controls of its six banks.

10.3 Regions and pins
---------------------

West of the strips a region 300 um wide holds the command port, stage 1, the
tag array, the miss table and the replay queue. In the rows of S1 and S4 the
outline leaves 3,440 − 300 − 2,433 − 685 = 22 um between a strip and its ring
buffer, so the west region is 300 um and not the 460 um of the first plan.
The fill buffer lies at the south-east corner and the write-back buffer at
the north-east corner, both flush with the east edge with their pins facing
the middle (fill buffer MX, write-back buffer R0). East of the middle strips
a region 387 um wide, between the buffers, holds the lane mux, the SEC-DED
decoders, the dispatcher registers and the stream trackers, and the fill
and write-back capture logic sits beside each buffer's pins.

The use of each region after global placement is listed below (placement of
run 07, flow/check_floorplan.py).

============= ============================================================ ============
Region        Contents                                                     Utilization
============= ============================================================ ============
west          command port, stage 1, tags, miss table, replay queue        61.5%
band B1       bank interface logic of S1 and S2, part of the stage 1 units 59.7%
band M        core_clk trunk                                               0.1%
band B2       bank interface logic of S3 and S4, part of the stage 1 units 56.9%
east          trackers, decode, fill and write-back, dispatcher            54.1%
============= ============================================================ ============

The cmd\_ pins lie along the west edge and the disp\_, fill\_ and wb\_ pins
along the east edge, as listed in the integration notes, section 5. The
block has 205 pins on the west edge and 252 on the east edge, some 9 um of
edge per pin on the west and 7 um on the east.

Signals route on Metal1 to Metal5. The supply pins are on TopMetal2.


11 Clock trees and power grid
=============================

core_clk enters at mid-height of the west edge and runs on its own trunk
along band M, between the middle strips, with taps to the west region, to
both bands through the channels of the middle strips and to the east
region, so that the port registers on
both edges lie within 300 ps of the mean arrival. The tree builder makes the
leaves.

fill_clk drives a local tree at the east edge. Its inverted branch clocks
the 33 capture flops, which are placed by byte lane beside their pins, so
that within a lane each data bit and its clock differ by at most 0.5 ns from
pin to capture, and by at most 0.8 ns across lanes, at both corners.
fill_valid is held to the bounds of the lane beside it.

scan_clk enters among the scan pins at the north of the west edge and
reaches the three clock muxes on a line of buffers of its own: down the
west edge to the core_clk mux, then east along band M beside the trunk and
from its east end to the fill_clk and wb_ref_clk muxes. Behind the muxes,
the core_clk tree adds about 2.6 ns at the slow corner and the fill_clk and
wb_ref_clk trees under 1 ns, so inverter pairs in front of each mux's
scan_clk input delay the fill and write-back domains until their registers
meet the core_clk registers in the shift mode. The port registers of all
domains then lie near their mean arrival, and the pointer synchronizers
between domains keep their hold.

The write-back domain has a tree of its own, whose leaves carry at most 8
loads each. wb_clk_out leaves the same root through two delay cells and a
port buffer, which place it within the window of the data at both corners
(section 12.3).

The grid has Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical
straps and TopMetal2 horizontal straps. The Metal5 straps cross the SRAMs'
vertical Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and take at most a fifth
of the Metal5 tracks, so that signals keep Metal5 over the strips. Static IR
drop stays within 3% of the supply on each rail.


12 Timing budgets
=================

12.1 Budgets
------------

The port budgets leave little logic at the boundary, so every cmd\_ input
goes straight into a register, and cmd_ready and every disp\_ output comes
straight from one. The port budgets count from the mean clock arrival at the
registers, and a port register may lie up to 300 ps from that mean. The
budgets at the slow corner are recomputed below. The SRAM figures rest on
the macros' Liberty tables (0.19 ns clock slew, 10 fF load) and are
estimates.

=========================== ============================================ ===========
Path                        Derivation                                   Budget
=========================== ============================================ ===========
cmd\_ input to register     7.692 − 3.5 − 0.231                          3.96 ns
register to cmd_ready       7.692 − 3.8 − 0.231                          3.66 ns
register to disp\_          7.692 − 3.1 − 0.231                          4.36 ns
tag and in-flight match     (7.692 − 0.231) / 1.05, less about 0.7 ns    6.4 ns
                            of clock-to-output and setup
bank read to capture        7.461 − 1.05 × 6.50 − 0.30 setup             0.34 ns slack
fill ring read to capture   7.461 − 1.05 × 6.63 − 0.30 setup             0.20 ns slack
fill capture, setup         5.0 − 0.6 − 0.30 − 0.5                       3.6 ns
fill capture, hold          10.0 − 0.6 − 5.0 − 0.05 − 0.5                3.85 ns
write-back window           ±0.5 less 0.30 setup and 0.05 hold unc.      −0.45 to +0.20 ns
=========================== ============================================ ===========

The tag and in-flight match must fit in one cycle because a second miss to a
segment in the next beat must merge instead of fetching twice. With the
prefetch candidate as a fifth lane it compares 5 × 48 + 5 × 16 = 320
segment numbers of 24 bits, and each lane's segment fans out to 64
comparators. The logic depth is measured at the first synthesis.

12.2 Fill capture window
------------------------

Each fill bit changes within 0.6 ns of the rising edge of fill_clk at the
pins and is captured by the falling edge 5.0 ns later, so it is stable for
4.4 ns before the capturing edge and 4.4 ns after it. The setup check loses
the 0.30 ns setup uncertainty and up to 0.5 ns of data-to-clock difference
within a lane, which leaves 3.6 ns before the flop's own setup. The hold
check loses 0.05 ns and the same 0.5 ns, which leaves 3.85 ns. The window
assumes a 50% duty cycle, and each 1% of duty-cycle error takes 0.1 ns from
one side.

12.3 Write-back window
----------------------

The limit at the pins is ±0.5 ns between each data bit and wb_clk_out. The
check carries the 0.30 ns setup uncertainty, so data may lag wb_clk_out by
at most 0.20 ns, and the 0.05 ns hold uncertainty, so it may lead by at most
0.45 ns. The window is therefore −0.45 to +0.20 ns, with its centre 0.125 ns
on the leading side.

Data and clock leave on the same rising edge of wb_ref_clk. The data pass
the output register's clock-to-output, the inverters that timing repair
adds and the port buffer on each output pin, 0.54 to 0.68 ns at the slow
corner. The delay cell of l2p_clock_out (about 0.32 ns) was sized for the
clock-to-output alone, so with that cell by itself the data lag wb_clk_out
by up to 0.33 ns and miss the window. The cells that make the difference exist
only in the layout, so the RTL keeps its one cell and the layout adds the
rest once the clock tree is built. A second sg13g2_dlygate4sd2_1 follows the
first, and an sg13g2_buf_8 port buffer drives the pin, the same cell that
drives the data pins. Clock and data then leave through the same output
stage into the same load and track each other across corners. The three
cells are kept out of timing repair.

The table gives the data at the pins relative to wb_clk_out, derived from
the setup and hold slacks of run 03 (clock tree and global routing), with
placement parasitics and one corner loaded at a time. A positive value means that the
data lag the clock. The figures are estimates until the routed block is
signed off.

=================================== ====== ============= ============
Cells on wb_clk_out                 Corner Earliest bit  Latest bit
=================================== ====== ============= ============
one delay cell                      slow   +0.05 ns      +0.33 ns
two delay cells and a port buffer   slow   −0.28 ns      +0.04 ns
two delay cells and a port buffer   fast   −0.12 ns      +0.01 ns
=================================== ====== ============= ============

12.4 Crossings and milestones
-----------------------------

The Gray pointers are bounded by set_max_delay with -ignore_clock_latency at
7.692 ns, the smaller of the two periods, with a false path for hold, and
the reset pins are bounded the same way into their synchronizers. Past the
synchronizers the resets are ordinary synchronous paths and are timed
as such. In the shift mode these paths run on scan_clk in every domain and
are timed for hold, with a wire's delay against the domains' difference in
clock arrival, so a delay cell (sg13g2_dlygate4sd2_1) stands in front of
each synchronizer's first stage. At placement, with scan flops, clock gates, OCV and uncertainty in,
the worst setup slack must be within 5% of the period (−0.385 ns) before
routing starts.


13 Scan
=======

Every flop is a scan flop, in 16 chains. Each chain stays in one clock
domain, 14 for core_clk, one for fill_clk and one for wb_ref_clk, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
The chains are stitched by location after the first global placement. The
clock gates take scan_en as their test enable. A delay cell stands between
each scan_in pin and its chain's first flop, since the tester's window
opens at the mean clock arrival and the first flop may be clocked later.


14 Verification
===============

The self-checking testbench drives the ports from the interface
specification and checks each response against a reference model. Its runs
are selected by plusargs, and together they take under 40 s in the
simulator.

======================= =========================================================================
Run                     Content
======================= =========================================================================
+test=workload          sustained conflict-free hits (hit_lookups_per_kcycle, hit_latency_cycles),
                        then misses, merges, fills, evictions and write-backs, activity for power
+test=conflicts         bank conflicts against the stated bound, shared words, priority accesses
+test=updates           opens and closes, the read-modify-write hazard, the pin limits, bad closes,
                        update writes on the banks of a victim's write-back reads during evictions
+test=fills             CRC errors, unexpected fill beats, frames with gaps, stale frames, then 136
                        dirty misses without a reset, each with one write-back frame
+test=config            registers, counters, ECC injection, lane masks, type 3 beats
+test=prefetch          sequential hits over resident segments with prefetch on, allocation rules
+test=core_reset        core_rst_n mid-traffic at its minimum length, in beats 0, 1, 100 and 257 of
                        a write-back frame, a discarded fill frame, a segment still in the
                        write-back ring, an access in the first cycle after the release
+test=fill_reset        fill_rst_n mid-traffic, a fetch during the reset, an access in the first
                        cycle after the release
+test=wb_reset          wb_rst_n mid-frame, frames sent again, entries waiting on evictions, an
                        access in the first cycle after the release
+test=all_resets        all resets together and in each cycle of a transfer between clocks, from
                        a scrambled state
+test=random +seed=1    random mix against the reference model
+test=random +seed=2    the same with another seed
======================= =========================================================================

The project's own scripts cover a scan shift simulation through every chain,
with all-zero, all-one and alternating patterns and a check that no reset is
active while scan_mode is 1, a four-state simulation in which no control
output is unknown after reset, the per-lane skew reports of both PHY ports
at both corners, and a check of the placed design against the floorplan and
scan targets. The review of this plan and the run that covers each finding
are in the design review.


15 Power
========

15.1 Where the power goes
-------------------------

Release 1.1 draws 125.86 mW at sign-off's power corner (typical
libraries, 1.2 V, 25 C) on the activity of the bench's workload run, in
the record run of run 14 (commit 48203a5). The power of each cell of that
run, grouped by the final netlist's structure (flow/power/breakdown.py,
``make eco1-power``; the full table is runs/15_power_breakdown_release_1.1.txt):

====================================== ======= ======== ======
Group                                  Cells   mW       Share
====================================== ======= ======== ======
Registers                              13,656  59.18    47.0%
Clock network and its gates            3,848   32.12    25.5%
SRAM macros                            14      13.29    10.6%
Combinational, added by the layout     72,339  14.89    11.8%
Combinational, synthesized             74,275  6.38     5.1%
====================================== ======= ======== ======

By clock domain, core_clk takes 116.0 mW (92.1%); the fill ring's
two-port SRAM, clocked by core_clk and fill_clk, 7.0 mW; the fill_clk and
wb_ref_clk domains about 0.9 mW each.

The registers' power is almost all internal power at the clock pin: 13,656
flops, all but those behind the 49 clock gates clocked in every cycle. The
library gives a register the same clock-pin energy for a clock edge from
0.02 to 0.33 ns, so the tree's edge rate does not move it. Registers, clock
gates and SRAMs stay as they are in a layout ECO, so 72.5 mW (57.6%) is
fixed.

Of the cells that the layout added, the clock tree takes 31.9 mW: 2,070
leaves, 13.9 mW; 785 cells above them, 16.4 mW; 922 inverters that balance
the taps and the SRAM clock pins, 1.6 mW. A leaf drives 6.6 register clock
pins on average, about 0.02 pF of pins, but 968 of the leaves are
sg13g2_inv_8 and 224 sg13g2_inv_16, whose own input capacitance (0.022 and
0.044 pF) is as large as their load: most of the switching power of the
levels above them charges the leaves' inputs. Repair buffers take 13.5 mW
(39,606 cells, 3,265 of them sg13g2_inv_8), logic that the repair rebuilt
0.9 mW, hold cells 0.21 mW in functional mode and 0.03 mW in shift mode,
port buffers 0.21 mW. Antenna diodes, tie cells and the scan-enable tree,
which is static in functional mode, take nothing.

15.2 Recovery
-------------

ECO 2 recovers power on the routed database of release 1.1 with two
measures (flow/eco2.mk):

1. Clock leaves. Each leaf inverter of the core_clk tree that drives
   register clock pins alone gets a quarter of its drive (two sizes down,
   sg13g2_inv_2 at least), one size more where its slew at the slow corner
   would pass 0.25 ns. Drive and load keep their ratio across the leaves,
   so the delays that the tree builder balanced change together. Expected
   gain: the leaves' own internal power and three quarters of their input
   capacitance on the levels above, about 6.5 mW by the layout timer's
   estimate on run 14's activity (run 15).
2. Data-path cells. Cells with setup slack to spare are sized down by the
   timer's power recovery, with a wider cell only where it fits in place.
   Expected gain about 1.9 mW by the same estimate.

Not taken: the levels above the leaves, one size down, moved core_clk's
setup to -0.227 ns and hold to +0.015 ns in the estimate of run 15, since
the branches that the builder balanced do not slow alike; the balance
inverters set the skew; the recovery removes no buffer that timing still
uses, and took out none here. Registers, clock gates, SRAMs and the scan
chains with their hold cells stay.

15.3 Result
-----------

Sign-off of ECO 2's database (run 15, commit d5e11b6) reads 117.94 mW,
6.3% below release 1.1 and under the goal of 119.5 mW. By the same
grouping, the clock network fell from 32.12 to 25.97 mW (leaves 13.86 to
11.64, the levels above them 16.36 to 12.48) and the registers' clock pins
from 59.18 to 58.48 mW: measure 1 gained 6.9 mW, as estimated. The
combinational cells fell from 21.26 to 20.21 mW: measure 2 gained 1.05 mW
of the 1.9 mW estimated, since the routed layout needed 2,677 of its cells
back at their sizes and the rerouted nets carry more capacitance than the
release's routes (runs/15_eco2_power_recovery.rst). Setup at sign-off is
+0.011 ns. With the constraints' derates, core_clk's skew is 0.784 ns and
its insertion delay 3.038 ns, against 0.767 and 3.007 ns in release 1.1.
