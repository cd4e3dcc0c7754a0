.. ============================================================================
.. interface.rst : ports, registers and frames of samaipata-l2p
.. ============================================================================

==========================================
samaipata-l2p interface specification
==========================================

Samaipata-l2p takes lookups, journal updates and configuration accesses from
the command block on one valid/ready port, answers them on the read
dispatcher port and asks the dispatcher for the map segments that it lacks.
The flash PHY returns each segment as a fill frame on a source-synchronous
port, and the block returns dirty segments as write-back frames on a second
source-synchronous port with a forwarded clock. This document gives what is
seen at those ports and in the configuration registers. The internal design
is in the design specification, and the obligations of the neighbouring
blocks are in the integration notes.


1 Ports
=======

The block has the following ports. Each cmd\_ and disp\_ port is driven
from, or goes straight into, a register at the boundary.

================== ===== ===== ============ ==========================================
Port               Dir   Width Clock        Function
================== ===== ===== ============ ==========================================
core_clk           in    1                  core clock, 130 MHz (7.692 ns)
fill_clk           in    1                  fill clock from the flash PHY, 100 MHz
wb_ref_clk         in    1                  write-back clock from the flash PHY, 100 MHz
scan_clk           in    1                  scan clock, 25 MHz, shift mode only
core_rst_n         in    1     async        core reset, active low
fill_rst_n         in    1     async        fill reset, active low
wb_rst_n           in    1     async        write-back reset, active low
scan_mode          in    1     static       0 in functional mode, 1 in shift mode
scan_en            in    1     scan_clk     0 in functional mode, 1 in shift mode
scan_in            in    16    scan_clk     scan chain inputs
scan_out           out   16    scan_clk     scan chain outputs
cmd_valid          in    1     core_clk     beat offered
cmd_ready          out   1     core_clk     beat can be accepted
cmd_type           in    2     core_clk     0 lookup, 1 update, 2 configuration, 3 reserved
cmd_lane_valid     in    4     core_clk     lookup lanes in use
cmd_data           in    160   core_clk     beat fields (section 2)
disp_valid         out   4     core_clk     one response per lane
disp_tag           out   32    core_clk     lane i at [8i+7:8i]
disp_ppa           out   112   core_clk     lane i at [28i+27:28i]
disp_status        out   8     core_clk     lane i at [2i+1:2i]
disp_fetch_valid   out   1     core_clk     segment fetch request
disp_fetch_segment out   24    core_clk     segment number of the fetch
fill_data          in    32    fill_clk     fill frame beat
fill_valid         in    1     fill_clk     fill beat present
wb_data            out   32    wb_clk_out   write-back frame beat
wb_valid           out   1     wb_clk_out   write-back beat present
wb_clk_out         out   1                  wb_ref_clk forwarded with wb_data
================== ===== ===== ============ ==========================================

An LBA is divided as follows. The segment number is LBA[31:8] and the offset
within the segment is LBA[7:0]. Two neighbouring LBAs share one cache word,
whose number is LBA[7:1], and LBA[0] selects the half of the word.


2 Command port
==============

2.1 Handshake
-------------

A beat is transferred at a rising edge of core_clk at which cmd_valid and
cmd_ready are both 1. cmd_ready comes from a register and does not depend on
cmd_valid in the same cycle, so the command block may raise or drop cmd_valid
in any cycle. A beat offered while cmd_ready is 0 is not taken. The port holds
up to two beats behind its input register, and cmd_ready stays 1 while
stage 1 takes one beat per cycle.

2.2 Beat fields
---------------

cmd_type selects one of four beat types. The fields of a lookup beat are
repeated in four lanes, and lane i occupies cmd_data[40i+39:40i].

=============== ====================================================
cmd_data bits   Lookup beat (cmd_type 0), lane i
=============== ====================================================
40i+31 : 40i    LBA
40i+39 : 40i+32 tag
=============== ====================================================

Only lanes with cmd_lane_valid[i] at 1 are requests. A lookup beat with no
valid lane is accepted and has no effect.

An update beat carries one journal update in the bits below. The other bits
and cmd_lane_valid are ignored.

=============== ====================================================
cmd_data bits   Update beat (cmd_type 1)
=============== ====================================================
31 : 0          LBA
39 : 32         tag
67 : 40         new PPA (used by an open)
68              operation, 1 open, 0 close
=============== ====================================================

A configuration beat reads or writes one register of section 7. The other
bits and cmd_lane_valid are ignored.

=============== ====================================================
cmd_data bits   Configuration beat (cmd_type 2)
=============== ====================================================
7 : 0           register address
8               1 write, 0 read
39 : 32         tag
67 : 40         write data
=============== ====================================================

A beat of type 3 is accepted and discarded. It adds one to PROTOCOL_ERRORS
and gets no response.


3 Dispatcher port
=================

3.1 Responses
-------------

Every valid lookup lane gets exactly one response, on the dispatcher lane of
the same number. Each update beat and each configuration beat gets exactly
one response, on lane 0. A lane carries at most one response per cycle, with
disp_valid[i] at 1 for one cycle. Responses can leave in any order, and the
lanes of one beat can leave in different cycles. The tag returned is the tag
of the request.

The PPA field of a response carries the following value. With a non-zero
status code it carries no meaning, except for a configuration access.

============================= =============================================
Request                       disp_ppa of the lane
============================= =============================================
lookup                        the PPA of the LBA
update open                   the new PPA that was written
update close                  0
configuration read or write   the register value after the access, zero-extended
============================= =============================================

The status code of a response has the meaning below.

==== ============================= ====================== ========================= ================
Code Lookup                        Update open            Update close              Configuration
==== ============================= ====================== ========================= ================
0    PPA valid, a single-bit error written and pinned     unpinned                  done
     is corrected
1    the segment's fill failed     same                   same                      not used
     its CRC
2    the segment's fill was        same                   same                      not used
     aborted by fill_rst_n
3    uncorrectable error, PPA not  refused by the pin     protocol error, pin count unknown address,
     valid                         limit                  0 or segment not resident value 0
==== ============================= ====================== ========================= ================

A request answered with code 1 or 2 has changed nothing, so an open with
either code has neither written nor pinned. A request that reaches stage 1
while a failed fill still has requests waiting to be answered gets the same
code. The controller retries such requests, and a retry made after the last
of them has been answered fetches the segment again.

3.2 Fetch requests
------------------

disp_fetch_valid is 1 for one cycle for each segment that the block needs,
with its number on disp_fetch_segment. At most one fetch is issued per cycle.
The dispatcher port has no ready signal, and the dispatcher must take each
response and each fetch in the cycle that it appears. Each fetch is answered
by exactly one fill frame unless a reset drops it (section 11), and fill
frames return in the order of their fetches.


4 Latency and throughput
========================

A lookup beat whose lanes all hit, and which waits for no bank and no stall,
gives its responses 6 core_clk cycles after the edge that accepted it. The
limit is 8 cycles from the command port register to the dispatcher port
register, counted over such hits in each bench run that reports it
(hit_latency_cycles).

Hits without bank conflicts sustain four lookups in each core_clk cycle, so
1,000 cycles of such traffic answer at least 4,000 lookups
(hit_lookups_per_kcycle).

A bank serves one access per cycle. Two lanes that need different words of
one bank conflict, and the later lane waits a cycle. Lanes that read the same
word share one access. A lookup beat whose lanes conflict only with each
other is answered at most 3 cycles later than a conflict-free one, by the
9th cycle after acceptance. Fill writes, write-back reads and the writes of
updates take a bank ahead of lookups, and each such access to the bank of a
waiting lane adds at most one cycle. A beat behind a waiting beat is held in
stage 1 until all lanes ahead of it have their banks.

Within one segment two lanes meet on a bank exactly when their LBA[2:1] are
equal and their LBA[7:1] differ. The four lookups at LBAs 0x1000, 0x1008,
0x1010 and 0x1018 in one beat therefore need one bank, and the last of them
leaves in the 9th cycle. Lanes in different segments can meet on a bank
depending on the slots that the segments were given, which are not visible
at the ports.

A miss is answered after its segment has been fetched and installed. Its
latency depends on the dispatcher and the flash PHY and is not bounded by
the block.


5 Outcomes where requests meet
==============================

5.1 Order
---------

Requests take effect in port order for any one LBA. A lookup that follows an
update of the same LBA returns the new PPA, and one that precedes it returns
the old PPA, whether the segment is resident, in flight or fetched again
after an eviction. Lanes of one beat take effect in lane order. Only the
values are ordered, and responses leave in any order.

A segment stays resident until core_rst_n, or until a miss or a prefetch
takes its slot. A miss takes a free slot when there is one. Otherwise it
takes the slot of an unpinned clean segment, and it evicts an unpinned dirty
segment only when no clean one can be taken. A prefetch takes only a free
slot or a clean segment (section 6). The choice sees the slots as they
stood up to four core_clk cycles earlier, and a segment with an update still
in progress is passed over. A pinned segment is never taken. Which segment
of the chosen kind is taken is free (section 5.3).

5.2 Cases
---------

The table gives the outcome wherever two requests, or a request and a fill,
eviction or reset, meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Same LBA in two lanes of one lookup beat
     - Both lanes are answered with the same PPA.
   * - Same cache word (LBAs 2k and 2k+1)
     - An update open reads, changes and writes back the whole word. Every
       later request to that word waits in stage 1 until the update's write
       has been issued to the bank, so a back-to-back update of the other
       half is not lost and a lookup of either half sees both updates.
   * - Same bank, different words
     - The later lane waits a cycle (section 4). The values are unaffected.
   * - Same bank, same word
     - One access serves all lanes that read the word.
   * - Same segment, several misses
     - Misses to one segment, in lanes of one beat or in later beats, merge
       onto one in-flight fill, so the segment is fetched once and held in one
       slot only.
   * - Segment being filled
     - A request to a segment with a fill in flight waits for that fill. While
       earlier requests to the segment are still waiting, every later request
       to it waits behind them, even after the fill has been installed.
   * - Fill that fails its CRC
     - The segment is not installed. Every request waiting on it, and every
       request to it that reaches stage 1 before the last of them is
       answered, gets code 1. A request made after that fetches the segment
       again.
   * - Segment being evicted
     - A dirty segment chosen for eviction is no longer resident. A request
       to it misses, and the segment is fetched again only after its
       write-back frame has left the write-back port.
   * - Open to a resident segment
     - The new PPA is written, the segment becomes dirty and its pin count
       goes up by one. A pinned segment is never evicted.
   * - Open beyond the pin limits
     - An open is refused with code 3, and changes nothing, when the
       segment's pin count is already 15, or when its count is 0 and 24
       segments are already pinned. REFUSED_OPENS counts it.
   * - Close
     - A close lowers the pin count of its segment by one. A close to a
       count of 0, or to a segment that is neither resident nor in flight, is
       a protocol error with code 3 and changes nothing. PROTOCOL_ERRORS
       counts it.
   * - Open or close to a segment in flight
     - The update waits for the fill like a lookup and is applied after it
       in port order.
   * - Prefetch and demand on one segment
     - A demand miss to a segment that is being prefetched merges onto the
       prefetch, which is then served like a demand miss. A prefetch
       candidate that is resident or in flight is dropped.
   * - Prefetch that finds only dirty segments
     - A prefetch whose victim would be dirty is dropped without a fetch,
       and no write-back frame is sent for it. A request to its segment in
       the cycle of the drop waits one cycle and then misses like any other.
       A prefetch that a demand request has already merged onto is not
       dropped and may evict a dirty segment.
   * - Error in a shared word
     - Each lane that reads a word with a single-bit error gets the corrected
       PPA and adds one to ECC_CORRECTED. Each lane that reads a word with a
       double error gets code 3 and adds one to ECC_UNCORRECTABLE.
   * - Update of a word with a double error
     - The open is written and answered with code 0, and its read adds one
       to ECC_UNCORRECTABLE. The other half of the word is written back as
       it was read, without correction, under a new code. A later lookup of
       that half returns those bits with code 0, so its PPA is wrong when
       one of the two flipped bits lay in it. A lookup of the half that the
       open wrote returns the new PPA.
   * - Eviction of a word with a double error
     - The frame carries the word as it was read, with a CRC that matches
       it, and ECC_UNCORRECTABLE counts the read.
   * - Configuration access
     - A configuration beat takes effect in port order, except that the
       counters take their events at the edges of section 7, which can come
       after the read or clear of a later beat. Such a read misses the
       event, and such a clear keeps it. STATUS is read as stage 1 sees the
       block when the beat passes it, so requests accepted earlier are
       counted, while their fills and write-backs may still be under way.
       The in-flight field counts an entry allocated in stage-1 cycle c from
       edge c+2.
   * - Prefetch accounting
     - See section 6.2 (new in release 1.1).
   * - Fills and resets
     - See section 11.

5.3 Free order
--------------

The following are free within the rules above, and a testbench must accept
any choice: the order of responses, the order of fetches between demand and
prefetch, which prefetch candidate is taken in a busy cycle, which segment
of the chosen kind (clean or dirty) gives up its slot, and the cycle in which
a segment's write-back frame is sent.


6 Prefetch
==========

6.1 Candidates
--------------

The sequential-run detector holds NUM_STREAMS trackers (32 in this design).
Each tracker holds a next LBA, a hit count that saturates at 3 and the last
segment that it has prefetched. Prefetch works on new lookup lanes that
complete stage 1. Replayed lookups and updates do not train the trackers.

1. A lane with LBA L matches a tracker when L minus the tracker's next LBA
   is between 0 and 3.
2. A tracker matched in a cycle takes one more than the largest matching L
   as its next LBA, and its hit count goes up by one.
3. If no lane of a cycle matches any tracker, one tracker, chosen round
   robin, is replaced. It takes one more than the LBA of the highest valid
   lane as its next LBA, a hit count of 0, and the segment of that LBA as the
   last segment prefetched.
4. A tracker with a hit count of 2 or more offers the segment P, which is
   one more than the larger of the segment of its next LBA and its last
   segment prefetched, while P is at most the segment of its next LBA plus
   the prefetch depth.
5. At most one candidate is presented per cycle, from the lowest numbered
   tracker with an offer, and that tracker takes P as its last segment
   prefetched.
6. A candidate takes an in-flight entry only when it is neither resident
   nor in flight, at least four of the 16 in-flight entries are free, no
   demand miss wants an entry in the same cycle and stage 1 is not held.
   Otherwise it is dropped.
7. A prefetch takes only a free slot or the slot of a clean segment. When
   its turn for a slot comes and the slot found is dirty, it is dropped
   without a fetch, unless a demand request has merged onto it (section
   5.2).

LBAs wrap modulo 2^32 and segments modulo 2^24, so a run continues from LBA
0xFFFFFFFF to 0, and segment 0 follows segment 0xFFFFFF.

The prefetch depth (1 to 4) and the enable are in CONTROL. With prefetch
disabled no candidate is presented.

6.2 Accounting (new in release 1.1)
-----------------------------------

Three rc16 registers (section 7) count how well prefetching serves the
lookups, so that the controller can set the prefetch depth. They count the
in-flight entries that a candidate allocates (rule 6), called prefetch
entries here. An entry stays a prefetch entry until the first request
merges onto it (section 5.2), and is then served as a demand miss.

- PREFETCH_FETCHES counts each fetch issued by a prefetch entry.
- PREFETCH_LATE counts each prefetch entry whose first request merges onto
  it after its fetch was issued, once per entry.
- PREFETCH_HITS counts each segment installed by a prefetch entry that no
  request merged onto, at the first lookup that then reads the segment
  while it is resident, once per installation. The lanes of one beat that
  read such a segment in one cycle count once, and lanes of one beat that
  complete in different cycles count once in all.

A prefetch entry that is dropped (rule 7) counts nothing. A prefetch fetch
whose fill fails its CRC, or that fill_rst_n aborts, has counted in
PREFETCH_FETCHES and never counts in PREFETCH_HITS, and a request that
merges onto it afterwards counts it in PREFETCH_LATE. The first request to
merge may be a lookup, an open or a close. Updates and replayed requests
count no hit, the candidate's own match counts nowhere, and none of them
closes an installation's hit. A segment that leaves its slot (section 5.1)
before a lookup reads it counts no hit, and a lookup that reads it in the
cycle in which a miss takes its slot still counts.

The counts follow stage 1, which the ports show as follows. A beat accepted
at edge a reaches stage 1 in cycle a (from edge a to edge a+1) unless stage
1 is held. A held beat is shown by cmd_ready at 0 (section 2.1), and each
cycle that a beat waits ahead of it moves a beat's stage-1 cycle one later.
For a fetch, let f be the edge at which disp_fetch_valid rises. Its entry
issued the fetch in cycle f-2.

============================ ==============================================
Request in stage 1 in cycle  Outcome for a fetch at edge f
============================ ==============================================
f-4 or earlier               the request merges before the issue: a demand
                             fetch, counted nowhere
f-3 or later, before the     the first such request counts the entry in
installation                 PREFETCH_LATE, and the fetch counts in
                             PREFETCH_FETCHES
none before the installation the fetch counts in PREFETCH_FETCHES, and the
                             first lookup that reads the segment while it
                             is resident counts in PREFETCH_HITS
============================ ==============================================

A request decides only while it waits for the entry: a request answered
before the segment was fetched again, from an earlier copy, makes no fetch a
demand fetch. The installation is the cycle in which the fill reader finds
the trailer's CRC good (design specification, section 8.1). While the fill
ring is otherwise empty, it comes 7 or 8 core_clk cycles after the cycle
that holds the falling fill_clk edge capturing the trailer at the pins, and
one cycle later when a pointer synchronizer resolves late. A
request in stage 1 in that cycle or earlier waits for the fill and counts in
PREFETCH_LATE, and a lookup in stage 1 in a later cycle reads the slot and
counts in PREFETCH_HITS.

The counts are read and cleared as section 7 gives.

- PREFETCH_FETCHES counts a fetch at its edge f. A read in cycle w includes
  the fetches with f at w or earlier, and a clear in cycle w keeps those
  with f at w+1 or later.
- PREFETCH_LATE and PREFETCH_HITS count the request of stage-1 cycle c at
  edge c+2. A read in cycle w includes the requests of cycle w-2 and
  earlier, and a clear in cycle w keeps those of cycle w-1 and later. In
  port order, with nothing held, a lookup accepted in the cycle just before
  a configuration beat is therefore counted after that beat's read or
  clear.


7 Configuration registers
=========================

The registers below are reached by configuration beats. Each register
returns 28 bits, zero-extended, and the bits not listed read as 0.

===== ================= ====== ==============================================
Addr  Name              Access Bits
===== ================= ====== ==============================================
0x00  CONTROL           rw     [0] prefetch enable (reset 1),
                               [2:1] prefetch depth minus 1 (reset 1, depth 2)
0x01  ECC_INJECT        rw     [0] arm, [1] double, [7:2] bit a, [13:8] bit b
0x02  STATUS            ro     [5:0] resident slots, [11:6] pinned slots,
                               [16:12] in-flight entries,
                               [23:17] replay queue occupancy
0x03  CRC_ERRORS        rc16   fills that failed their CRC
0x04  PROTOCOL_ERRORS   rc16   type 3 beats, bad closes, fill beats with no
                               fetch outstanding
0x05  ECC_CORRECTED     rc16   words corrected in lookups, update reads and
                               write-back reads
0x06  ECC_UNCORRECTABLE rc16   words found with a double error
0x07  REFUSED_OPENS     rc16   opens refused by the pin limits
0x08  FILL_ABORTS       rc16   in-flight fills aborted by fill_rst_n
0x09  PREFETCH_FETCHES  rc16   fetches issued by prefetch entries
                               (section 6.2, new in release 1.1)
0x0A  PREFETCH_LATE     rc16   prefetch entries whose first request came
                               after the fetch (new in release 1.1)
0x0B  PREFETCH_HITS     rc16   prefetch installations read by a lookup
                               (new in release 1.1)
===== ================= ====== ==============================================

The access types work as follows.

- rw: a read returns the value, and a write returns the value written.
- ro: a write is ignored and returns the current value.
- rc16: a 16-bit counter that saturates at 0xFFFF. A read returns the count.
  A write of any value clears it and returns 0.
- Any other address returns 0 with code 3. Before release 1.1 this held for
  0x09 to 0x0B too.

A configuration beat in stage 1 in cycle w (section 6.2) reads each count as
it stood at edge w, and a clear in cycle w keeps the events counted at edge
w+1. Section 6.2 gives the edges of the three accounting counters, and the
other counters take each event at the edge below.

================= ================================================= ==========
Counter           Event                                             Edge
================= ================================================= ==========
PROTOCOL_ERRORS   beat of type 3 accepted at edge a, whether or not a+2
                  stage 1 holds
PROTOCOL_ERRORS   bad close in stage 1 in cycle c, new or replayed  c+2
REFUSED_OPENS     refused open in stage 1 in cycle c, new or        c+2
                  replayed
PROTOCOL_ERRORS   fill beat with no fetch outstanding, captured in  k+7 or k+8
                  cycle k
ECC_CORRECTED,    word read by a lookup or an open answered on the  d+1
ECC_UNCORRECTABLE dispatcher port at edge d
ECC_CORRECTED,    word read for a write-back frame committed at     before e
ECC_UNCORRECTABLE edge e
CRC_ERRORS        fill whose trailer fails its check in cycle t     t+2
FILL_ABORTS       fills aborted by a fall of fill_rst_n in cycle g  g+4
================= ================================================= ==========

Here k is the cycle that holds the falling fill_clk edge capturing the beat
at the pins, and t is the cycle in which the reader checks the trailer, as
for an installation (section 6.2). The two fill rows hold while the fill
ring is otherwise empty and the reader is not pausing after a trailer, and
they move one edge later when a pointer synchronizer resolves late.
FILL_ABORTS counts at g+5 when the fall is close to an edge. A frame leaves
the write-back port only after its commit, so the reads for it are counted
by then.

When ECC_INJECT is armed, the next open to pass stage 1 as a write after
the arming beat (an open queued on a fill passes at its replay) flips bit a
of the stored 64-bit codeword, and also bit b when double is set, after
which arm clears itself. Bits a and b must differ. A later read of that word
is corrected and counted in ECC_CORRECTED after a single flip, and answered
with code 3 and counted in ECC_UNCORRECTABLE after a double flip (an update
of such a word is given in section 5.2). All registers return to their reset
values at core_rst_n.


8 Fill frames
=============

8.1 Format
----------

A fill frame carries one segment in 257 beats with fill_valid at 1. Beats
may be separated by any number of cycles with fill_valid at 0.

====== ==========================================================
Beat   fill_data
====== ==========================================================
0..255 [27:0] PPA at offset k, [31:28] ignored but covered by the CRC
256    CRC-32 of the frame (section 10)
====== ==========================================================

A frame is matched to the oldest fetch that has no frame yet, and its CRC is
checked over the header word of that fetch's segment followed by the 256
words as received. The header word is not sent. A frame that passes is
installed, and the requests waiting on it are answered. A frame that fails
is not installed and adds one to CRC_ERRORS. A frame that was matched to the
wrong fetch therefore fails its check. A beat that arrives with no fetch
outstanding, outside a frame, is discarded and adds one to
PROTOCOL_ERRORS.

8.2 Timing at the pins
----------------------

fill_data and fill_valid are edge-aligned with fill_clk. Each bit changes
within 0.6 ns of the rising edge of fill_clk at the pins, and the block
captures it on the falling edge.


9 Write-back frames
===================

9.1 Format
----------

A write-back frame carries one dirty segment in 258 beats with wb_valid at 1
on consecutive wb_ref_clk cycles.

====== ==========================================================
Beat   wb_data
====== ==========================================================
0      header {8'h00, segment}
1..256 {4'h0, PPA at offset k - 1}
257    CRC-32 of the frame (section 10)
====== ==========================================================

A frame is sent only once it is complete in the write-back buffer, and then
without a gap. Frames can be separated by idle cycles, and the PHY delimits
them by counting beats. A segment's slot is reused, and the segment fetched again,
only after its frame has left the port.

9.2 Timing at the pins
----------------------

wb_data and wb_valid are launched on the rising edge of wb_ref_clk and leave
with wb_clk_out, which is wb_ref_clk delayed inside the block so that it
matches the delay of the data to their pins. At the pins each
bit lies within 0.5 ns of the rising edge of wb_clk_out, in each byte lane
and at both corners. The PHY captures on the falling edge of wb_clk_out.


10 CRC-32
=========

Both frame types use the CRC-32 of zlib and Ethernet: polynomial 0x04C11DB7
in reflected form (0xEDB88320), initial value 0xFFFFFFFF and a final XOR with
0xFFFFFFFF. It covers 257 words, the header word {8'h00, segment} followed by
the 256 data words, each word taken as four bytes with the least significant
byte first. The trailer beat carries the result as a 32-bit word.

The values below can be used to check an implementation.

======================================================== ============
Input                                                    CRC-32
======================================================== ============
the nine ASCII bytes "123456789"                         0xCBF43926
segment 0x000000, every PPA 0                            0x1A8AB858
segment 0x000123, PPA k at offset k                      0x8CEF0FEE
======================================================== ============


11 Resets
=========

11.1 Timing
-----------

The three resets are asserted low and may change at any time. Each is
synchronized on both edges in every clock domain that it reaches. A domain
enters reset at the third edge of its clock after the pin falls and leaves it
at the third edge after the pin rises, or one edge later when the pin
changes close to an edge. All clocks must run while a reset is asserted.
Each reset must stay low for at least the length below, and a shorter pulse
may reset part of a domain only.

=========== ==========================================================
Reset       Minimum low time
=========== ==========================================================
core_rst_n  4 core_clk cycles (30.8 ns)
fill_rst_n  4 fill_clk cycles and 6 core_clk cycles, so 46.2 ns
wb_rst_n    4 wb_ref_clk cycles and 6 core_clk cycles, so 46.2 ns
=========== ==========================================================

No port accepts a transfer while the logic behind it is in reset. The table
below gives what each reset alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Behaviour at the ports
   * - core_rst_n
     - cmd_ready goes to 0 at the third core_clk edge after the fall, and beats
       taken at that edge and the two before it are discarded. cmd_ready
       returns to 1 at the third edge after the rise. Every request accepted
       before the reset is lost without a response, and disp_valid and
       disp_fetch_valid are 0 from the third edge. Every slot is emptied, so
       the updates held in dirty segments are lost, except those in write-back
       frames already complete in the write-back buffer, which are still sent
       whole. The fill frame under way at the fill pins when core_rst_n falls
       is read and discarded without counting. After the release the first
       fetch waits until every frame committed before the reset has left the
       write-back port and the discarded fill frame has ended. The registers
       return to their reset values.
   * - fill_rst_n
     - The fill port takes no beat while the fill side is in reset. Every
       fill whose fetch was issued before the core side saw the reset is
       aborted. The requests waiting on it, and those that reach stage 1
       for it before the last of them is answered, get code 2, and
       FILL_ABORTS counts each aborted fill. Because the reset reaches the fetch issue
       through a synchronizer, disp_fetch_valid can still be 1 in the first
       four core_clk cycles after the fall, at the third rising edge after
       it or the fourth when the fall is close to an edge. Such a fetch
       belongs to an aborted fill. From the fifth edge no fetch is issued
       until the core side leaves reset, and misses that had not yet been
       fetched are fetched after the release. The command and dispatcher
       ports keep working.
   * - wb_rst_n
     - wb_valid goes to 0 within three wb_ref_clk edges of the fall,
       abandoning the frame in progress, and stays 0 during the reset. Every
       frame that was not sent whole is written again from its segment's
       intact slot and sent whole after the release. A frame whose trailer
       was captured at the pins less than 40.4 ns (25 ns and two core_clk
       cycles) before the fall can be sent once more, with the same
       content. Requests to the segments concerned keep waiting, and the
       command and dispatcher ports keep working. wb_clk_out keeps running.
   * - all together
     - The outcome is that of core_rst_n, except that no fill frame is
       under way after the reset and the frames that were in the write-back
       buffer are lost.

After each reset the first beat offered while cmd_ready is 1 is accepted and
served normally. After core_rst_n no segment is resident, so the lookups of
that beat miss.

11.2 Fills and resets
---------------------

A fill frame belongs to the fetch that it answers. The flash side drops
every fetch issued before core_rst_n falls unless its frame has begun at the
pins, and finishes a frame that has begun. The block discards that frame.
At fill_rst_n the flash side stops the frame under way and drops every
fetch issued before the release, so no beat arrives until the frame of a
fetch issued after the release. Under these rules a frame is never installed
into another segment's slot, and the fill reader stays in step with the
frames.


12 Scan
=======

In shift mode scan_mode and scan_en are 1, and scan_clk clocks all flops of
the block. The 16 chains run from scan_in[j] to scan_out[j]. The reset pins
must be held high, and no SRAM is accessed. The functional outputs carry no
meaning during shift, and the three resets must be asserted together before
the block returns to functional mode.
