.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

==============================
samaipata-l2p design review
==============================

1 Findings
==========

The plan was reviewed against the block implementation specification before
any design work, in three readings that worked concrete cases through it:
ordinary operation, limits with errors and mode changes, and budgets. Only
faults that could be shown with a failing case were kept. The table gives
each finding, its severity, the fix made to the plan or the reason for none,
and the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Updates of LBAs 0x2000 and 0x2001 in back-to-back beats share word 0.
       The second reads the word before the first has written it back, so
       the first update is lost, and a lookup of 0x2000 one cycle after its
       update returns the old PPA.
     - serious
     - An update holds its slot and word from its read until its write is
       issued, and every request to that word waits in stage 1.
     - updates: U(2k), U(2k+1), L(2k), L(2k+1) back to back, resident and
       after a miss, then an eviction whose frame carries both new PPAs.
   * - R2
     - Sixteen opens to one segment take the 4-bit pin count from 15 to 0.
       The slot becomes a victim while 16 journal entries are open, and the
       later closes leave another slot pinned for good.
     - serious
     - An open that would take a count past 15 is refused like one past the
       24-slot limit. A close to a count of 0, or to a segment that is not
       resident, is a protocol error and changes nothing.
     - updates: 16 and then 17 opens to one segment, then misses to 40
       other segments. The 16th open is refused, and the segment stays
       resident until its last close. Message model, pin invariant.
   * - R3
     - Lookups of LBAs 0x1000, 0x1008, 0x1010 and 0x1018 in one beat need one
       bank, so the last lane leaves at edge 9, and about 43% of random beats
       meet some conflict. A latency figure taken over every hit fails on
       ordinary traffic.
     - serious
     - Hit latency is counted for hits that wait for no bank and no stall,
       the condition of the throughput figure, and the bound with conflicts
       is stated on its own.
     - workload (hit_latency_cycles over such hits), conflicts (the four
       LBAs above against the bound).
   * - R4
     - Four lookups fill all 160 bits of cmd_data, and cmd_type has one
       spare code. A beat of fewer than four lookups would need dummy
       lookups, which allocate entries, train trackers and produce
       responses.
     - serious
     - cmd_lane_valid[3:0] marks the lanes in use.
     - config: masks 0001, 0101 and 1110 give responses for the valid lanes
       only, with their tags, and no entry or tracker update for the others.
   * - R5
     - The 48,000 tracker cells at 18 um² need 0.87 mm², while a band M of
       320 um offers 0.78 mm², 112% before the clock trunk, and bands B1 and
       B2 are less than 20% used.
     - serious
     - The bands are resized to about 230, 520 and 230 um. Above 32
       trackers the detector also takes the west ends of B1 and B2.
     - Placement run, region utilization report, with band M at or below
       about 70%.
   * - R6
     - With four fetches out, fill_rst_n aborts all four entries. A
       dispatcher that still serves the other three returns a good frame,
       which is matched by order to a new fetch and installed as the wrong
       segment.
     - serious
     - The flash side drops every fetch issued before the release of
       fill_rst_n, and the CRC-32 covers the segment number, so a frame
       matched to the wrong fetch fails its check and is never installed.
     - fills and fill_reset: four fetches out, fill_rst_n at beat 100 of the
       first frame, a PHY model that still returns the other frames, then a
       miss to a new segment. No lookup may return another segment's PPA.
       Message model, with the reset as an event.
   * - R7
     - Clearing the write-back pointers at core_rst_n in beat 100 of a frame
       leaves the beat-counting PHY 100 beats off, so every later frame
       fails its CRC while the core goes on reusing the slots.
     - serious
     - core_rst_n leaves the pointers of both rings alone, and committed
       frames are still sent. Only the reset of the PHY-side domain moves a
       ring's pointers, and it re-aligns them on both sides.
     - core_reset: core_rst_n at its minimum length in beats 0, 1, 100 and
       257 of a frame, then two evictions, which a PHY model that counts
       beats and checks the CRC must accept.
   * - R8
     - Every flop is a scan flop, so shifting a 0 through a reset
       synchronizer's second flop resets its whole domain in the middle of
       the shift.
     - serious
     - In shift mode each reset synchronizer's output follows its pin,
       which the tester holds inactive.
     - Scan shift simulation through every chain with all-zero, all-one and
       alternating patterns, asserting that no reset is active while
       scan_mode is 1.
   * - R9
     - At the slow corner data lags a plainly buffered wb_clk_out by about
       0.28 to 0.41 ns, against the 0.20 ns that the 0.30 ns setup
       uncertainty leaves, and 34 loads cannot share one leaf under the
       fanout limit of 8.
     - serious
     - wb_clk_out passes a delay cell matched to the registers'
       clock-to-output, from the same driver, whose leaves carry at most 8
       loads. The window is budgeted as −0.45 to +0.20 ns. After the clock
       tree the data also pass repair's inverters and a port buffer, so the
       layout adds a second delay cell and a port buffer to wb_clk_out
       (run 03b).
     - Sign-off output checks of wb_data and wb_valid against wb_clk_out at
       both corners, the fanout check, and the write-back skew report per
       lane at both corners.
   * - R10
     - A ceiling of 210,000 planned cells lets the size check pass up to
       315,000 cells, above the 150,000 that the sign-off run fits at
       130 nm.
     - serious
     - None to the limit. It stays at twice the estimate because synthesis
       settings alone move the count by half. The estimate of 105,000 is
       held by setting NUM_STREAMS at the first synthesis, below its range
       if synthesis gives more than sign-off fits, as the block
       implementation specification allows.
     - First synthesis record in runs/, with the cell count and NUM_STREAMS
       chosen against 105,000.
   * - R11
     - A prefetch candidate must be checked against the tags and in-flight
       entries, or a resident segment gets a second slot. Taking a lane for
       it costs one beat per segment, leaving about 3,937 lookups in 1,000
       cycles.
     - minor
     - The candidate is matched in stage 1 as a fifth lane and allocates
       only in a cycle with no demand allocation.
     - prefetch: sequential hits over resident segments with prefetch on
       measure hit_lookups_per_kcycle, with an assertion that no segment is
       held in two slots. The stage 1 paths of the placement run.

The other budgets were recomputed and close. They include the outline, the
SRAM read paths, the port budgets counted from the mean clock arrival, the
tag-match cycle, the band routing capacity, the fill capture window, the
bank map and its row range, the (64,57) code, and the fill and write-back
rates against the 512-word rings. Their derivations are in the design
specification.


2 Resets and fetch order
========================

A second reading of the plan followed each reset and each fetch through the
rings and the in-flight table. It found the cases below, all of which the
design now handles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A dirty segment's frame is committed in the write-back ring when
       core_rst_n clears the tags. A lookup of that segment right after the
       release misses and fetches it while the frame is still waiting to
       leave, so the flash side returns the PPAs from before the updates.
     - serious
     - After a core reset no fetch is issued until the write-back ring has
       been seen empty.
     - core_reset
   * - R13
     - wb_rst_n drops the frame of a victim while an in-flight entry waits
       for its slot. Made resident and dirty again, the victim is either
       overwritten by the entry's fill or evicted a second time while the
       entry still holds the slot.
     - serious
     - The dropped eviction jobs return to queued, and their frames are
       written again from their intact slots. The waiting entries keep
       waiting.
     - wb_reset
   * - R14
     - core_rst_n arrives in beat 100 of a fill frame. The reset clears the
       fill reader, the PHY sends the remaining 157 beats, and the reader
       takes them as the start of the next fill, so that fill and every one
       after it are out of step and fail their CRC.
     - serious
     - The PHY finishes a frame that it has begun. The fill reader keeps its
       beat count through core_rst_n and discards the rest of that frame,
       and no fetch is issued until it has ended.
     - core_reset. Message model, fill reader in step.
   * - R15
     - A miss issues its fetch while fill_rst_n is asserted, before the core
       side has seen it. The flash side may or may not serve that fetch,
       while the core side keeps it in its fetch order, so later frames are
       matched to the wrong fetches.
     - serious
     - The fetch queue and the fetch-order FIFO are emptied at fill_rst_n,
       no fetch is issued while the core side sees it, and the flash side
       drops every fetch issued before the release.
     - fill_reset. Message model, fill reader in step.
   * - R16
     - An asynchronous assertion of core_rst_n reaches some core_clk flops
       before a clock edge and others after it, so state meant to survive
       the reset, such as the fill reader's beat count and the committed
       pointer, can be left half updated, and a pointer cleared on one side
       makes its Gray code jump.
     - serious
     - Every reset is synchronized on assertion and release in each domain,
       so surviving state changes only on clock edges. The core side
       re-aligns its ring pointers instead of clearing them, so no Gray
       pointer jumps while the other side uses it.
     - all_resets, and the timing of the reset paths as ordinary
       synchronous paths.
   * - R17
     - A miss that takes a dirty victim has its fetch issued at allocation,
       so a fast PHY returns the fill while the victim is still being read
       out, and the fill overwrites words that have not yet been written
       back.
     - serious
     - A fetch is issued only once its slot is free, which for a dirty
       victim is after its frame has left the write-back port.
     - workload, fills


3 Weaknesses found after the plan
=================================

Reading the RTL against the documents found the case below. It is
documented and not fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - An open hits a word whose read has a double error. The update is
       answered with code 0, its half is written, and the word is encoded
       again with the other half as read. The double error is counted in
       ECC_UNCORRECTABLE, but a later lookup of the other half gets code 0,
       and its PPA is wrong when one of the two flipped bits lay in it.
     - minor
     - None. The requirements fix no behaviour for an update of such a word.
       The counter reports it, and the behaviour is stated in the design
       specification (section 4.4) and the interface.
     - The testbench's reference model expects this behaviour. No test
       shows the silent error of the other half.


4 Floorplan findings of the first route
=======================================

The first routed layout (run 06) showed the case below, which changed the
floorplan of section 10.2 of the design specification and replaces the
band heights of R5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - With band M of 506 um between S2 and S3, the placer draws the map
       cache and part of stage 1 into it, the middle of the twelve banks.
       About 1,250 nets then have pins on both sides of each middle strip,
       against about 270 tracks in its two 40 um channels, and global
       routing overflows by 30,518 (clock nets left out).
     - serious
     - S2 and S3 stand back to back with 200 um channels, band M is a 20 um
       spine for the clock trunk, and B1 and B2 are about 467 um, each
       holding the pins of the two strips that face it.
     - Global routing of run 07, and the region utilization report of the
       floorplan check.


5 Findings of the review of run 08
==================================

A reading of the signed-off layout of run 08 found the cases below. Each
has its run in runs/09_review_of_run_08.rst, with the figures before and
after.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - Global routing of run 08 ends 262 tracks over, at most 4 on an
       edge, in band B1 north of the east end of the middle strips and at
       the mouths of their channels. Detailed routing clears it, but only
       by rip-up rounds that the global route should have spared.
     - minor
     - Metal4 and Metal5 carry no cell or SRAM signal pin, so their tracks
       are no longer held back for pin access (130 of the 262 were on
       Metal5). The fitted layer capacitance of R21 leaves fewer repair
       buffers in the bands. Feeds moved 40 um out of the channel mouths
       made it worse (199) and were taken back. 40 tracks over remain, at
       most 3 on an edge, around the north mouth of the eastern channel.
     - Global routing of runs 09 and 10, congestion maps in the run
       record. Open, listed in the README's targets table and its list of
       open items. It is not in signoff/pending, because no locked limit or
       sign-off check judges global routing overflow.
   * - R21
     - The routed layout of run 08 misses setup by 0.67 ns (TNS
       -12.4 ns) where placement estimated -0.47 ns before repair, and the
       ECO repairs it in one round.
     - serious
     - The estimates priced Metal5, where the router puts the long nets, at
       half its extracted capacitance, and placement took wires at their
       Steiner length, 1.155 times shorter than routed. The layer values
       are fitted to the routed extraction, and the placement's value takes
       the routed length.
     - Setup of the routed layout before the ECO, and its ten worst paths
       by class before and after the ECO, in runs 09 and 10.
   * - R22
     - The flow repairs hold in the functional mode only. Shift-mode hold
       rests on the scan_clk balance, 0.100 ns at the fast corner at
       sign-off.
     - minor
     - The ECO stage times the shift mode at the fast corner with its own
       parasitics, repairs hold there with the functional setup held and
       fails if a register or SRAM pin still misses. The outputs are left
       to sign-off's port check, since the two timers take the strobe
       register's clock from opposite sides of the OCV derate.
     - make eco-selftest (a shift mode that cannot be repaired stops the
       stage), the ECO log of runs 09 and 10, sign-off's shift-mode hold.
   * - R23
     - The write-back read queue holds eight entries while the write-back
       engine keeps at most four reads outstanding, and the compare that
       holds a queued read behind a read-modify-write of its word can
       never fire, since such a slot is never a victim (surviving mutants
       25 and 28).
     - minor
     - A check of the queue's occupancy held in all twelve bench runs (at
       most three entries). The queue is four deep, and the compare and
       the fields that fed only it are removed: 1,038 cells fewer.
     - make queue-bound and its self-test, the RTL's overflow assertion in
       every bench run, the updates run's eviction phase, the mutant run.
   * - R24
     - The README gave 315,000 cells, the command's tolerance, as the
       limit, and the design specification still gave the unit cell counts
       as estimates.
     - minor
     - The README states the planned 105,000 cells at NUM_STREAMS = 32 and
       the ceiling of 210,000 against the measured count, and section 1 of
       the design specification gives the measured count of each unit.
     - make unit-cells, sign-off's size check.


6 Findings of the review of ECO 1
=================================

The plan of ECO 1 (the prefetch accounting registers of release 1.1,
eco/README.rst) was reviewed before its patch was written, with the
requirements, the specification and the plan. Each case below was worked
cycle by cycle, and the plan was changed before the RTL and the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - A lookup hits the only clean slot, which holds an unreferenced
       prefetch, in the cycle in which a demand miss takes that slot as
       its victim. The hit was taken after the edge at which the victim
       cleared the slot's flag, so it was lost, although the lookup is
       answered from the slot without a new fetch.
     - moderate
     - The flag's clear at a victim commit is one cycle late. A reserved
       slot can't be hit or installed in that cycle.
     - The prefetch run: a lookup placed -1 to 6 cycles after the miss
       that takes the slot counts a hit exactly when it is answered
       without a new fetch. At offset 2 it reads the slot in the victim
       cycle (seen once with a monitor outside the bench).
   * - R26
     - The plan stated that PREFETCH_LATE never exceeds PREFETCH_FETCHES.
       The two are cleared by separate beats, so a prefetch in flight
       across the clears gives LATE 1 and FETCHES 0.
     - minor
     - The statement is removed, and no check relies on it.
     - The model checks each register against its own range, in every
       run.
   * - R27
     - The port rule called a fetch a demand fetch when any earlier request
       to its segment existed. A lookup answered long before, with the
       segment later evicted as a clean victim that the ports don't show,
       made the bench expect a demand fetch where the block counts a
       prefetch.
     - moderate
     - The interface specification states the rule by the requests that
       are still unanswered when the fetch appears, with a window widened
       by the stalls that cmd_ready shows.
     - The model's fetch rule; the prefetch run's request before the
       fetch (counted nowhere) and its prefetch evicted unread and looked up
       again (fetched twice, no hit); the ranges of the random runs.
   * - R28
     - The clear and read cases were written in internal cycles, and the
       first sketch counted hits one cycle later than the existing six
       counters, so a lookup just before a clear in port order was counted
       after it.
     - moderate
     - Every new event is counted with the lag of the existing counters,
       and the interface specification gives, for each register, which
       reads see an event and which clears it survives, in cycles at the
       ports.
     - The prefetch run clears each register one and two cycles after
       its event (kept, then lost), and PREFETCH_FETCHES at 7 to 10 cycles
       after the offer.
   * - R29
     - The window at the installation, where a request counts as late or
       as a hit, had no bound at the ports.
     - minor
     - The interface specification bounds it in core_clk cycles from the
       fill trailer, and the bench allows either outcome only inside it.
     - Interface specification, section 6.2: 7 or 8 cycles, measured
       over 1,070 fills of the bench runs. The bench allows 6 to 9.
   * - R30
     - Copying the fan-in cones of every changed register back to
       registers would copy most of stage 1: the configuration read data
       enters the next state of the lane-0 stage-1 register, and a hit
       taken from stage-1 logic brings the tag compares with it.
     - serious
     - The hit is taken from the map cache's stage-1 register with one
       flop a lane, and the cones are cut at nets of the frozen database
       that compute the same function.
     - The ECO stage's cone report: 119 new and 18 changed registers,
       1,548 gates copied, the other inputs cut at release nets proved
       equal by an SMT solver; sign-off's equiv and rtl on the ECO.
   * - R31
     - Removing gates left without loads, and timing repair that resizes
       and legalizes start cells, fail a frozen placement.
     - serious
     - Start cells are never resized or moved: repair works on new cells
       and new buffers only. Removed cells are listed, with their reason,
       in the frozen check's exceptions.
     - Sign-off's frozen check on the ECO (placement kept, removed cells
       listed) and its goal cells_moved at most 0.
   * - R32
     - About 120 new flops hung on neighbours' clock leaves would break
       the kit's fanout limit of 8, and a leaf behind a lane's clock gate
       would miss the edges at which the flags change.
     - serious
     - A new flop joins the nearest leaf net that has fewer than eight
       loads and comes from the same root (the port, or the same clock
       gate) as in the patched netlist, and the ECO stage fails where none
       has room.
     - The ECO's clock step, which takes only leaves with fewer than
       eight loads; sign-off's electrical and clocks checks on the ECO.
   * - R33
     - The new flops leave synthesis as plain flops, which the ECO did not
       swap to scan flops.
     - minor
     - The ECO stage swaps them with the table of the floorplan's scan
       swap and stitches each into a core_clk chain beside a near flop.
       A domain's chains end within one flop of each other: 961 to 962
       flops a core_clk chain in run 13, where release 1.0 had 950 to
       953, and the longest shift grows by 9 cycles.
     - The ECO's scan step (every new flop in a chain) and the scan
       shift simulation of the ECO's database.

Findings of the ECO's runs
--------------------------

These were found in the ECO stage's runs, after the patch, and not in the
review above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - Sign-off's equivalence check left the next states of
       u_map_cache.g_fillq[0].code[0] and g_fillq[1].code[0] undecided
       (run 13): the patched synthesis built their parity as an XOR tree
       of another order, and the ECO, which found their values unchanged,
       kept the release's tree.
     - serious
     - Their cones are copied whole from the patched synthesis after the
       placement (eco/l2p_eco1_whole.txt, step 3_copies), and the 25
       release gates that they replace are removed and listed.
     - Sign-off's equiv on the ECO, 6 of 6 items in run 14, and the own
       equivalence check of the final netlist.
   * - R35
     - The cone search took its candidates in an order that followed
       Python's string hashing, so each run wrote another cone list, and
       the ECO's routed timing followed the list: -0.44 ns with one,
       met with run 13's.
     - serious
     - The layout reads run 13's list, kept as eco/l2p_eco1_cones.txt;
       the search runs with a fixed hash seed for comparison only.
     - Two builds of run 14 gave the same SHA-256 for the databases of
       steps 1 to 4; make signoff on a clean checkout rebuilt the stage.
