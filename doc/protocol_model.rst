===============================
Protocol model of samaipata-l2p
===============================

1 Models
========

Two Murphi models check the ordering and replay protocol of the tag array,
the in-flight table and the replay queue, together with the fill and
write-back traffic and the three resets. Both are kept at the smallest size
at which requests collide, and both are checked by rumur with an explicit
state search.

The message model (``model/l2p_messages.m``) treats every exchange between
the core, the flash side and the dispatcher as one atomic event. Stage 1 is
taken in one step per request, so the model is about which events may
follow which. The stage-1 model (``model/l2p_stage1.m``) steps stage 1, the
stage-1 register (s1q), the bank reads and the update read-modify-write
pipeline one core clock edge at a time, with the tag, in-flight, replay and
hold tables and only the stalls and bypasses that the specification states.

The sizes of both models are given in the following table, next to those of
the design.

=========================== ========= ============== ============
Quantity                    Design    Message model  Stage-1 model
=========================== ========= ============== ============
Slots                       48        3              2
Pinned slots at most        24        1              1
Pin count at most           15        2              1
In-flight entries           16        2              1
Replay queue                64        2              2
Hold table                  8         not modelled   2
Segments                    2^24      4              3
LBAs per segment            256       1              3, 1 and 1
Lanes                       4         1              2
Write-back jobs             2         1              1
Fill frame beats            257       2              not modelled
RMW write after its read    about 4   not modelled   3 cycles
=========================== ========= ============== ============

The slot count keeps the relation of the design, in which the slots cover
every pinned slot and every entry's slot with one to spare. A smaller count
lets an entry wait for a victim behind a close that cannot reach the port,
which the design excludes by its pin limit.

Data is modelled by freshness. Every copy of a PPA (a slot's half word, a
flash location, a fill beat, a captured word of a write-back frame or of a
read-modify-write) carries one bit that says whether it holds the latest
update of its LBA. An update clears the bit of every other copy, which is
the same as giving each update a value never used before. A lookup must
read a current copy, and flash must only ever receive current copies.

2 Message model
===============

2.1 Events
----------

The model has the processes and events listed below. A message that arrives
in a state that does not expect it (a fill done with no fetch outstanding,
an eviction done with no entry waiting, a frame that leaves for no job, a
hit on a slot that is not valid) is an assertion failure.

=============== ============================================================
Process         Events
=============== ============================================================
Dispatcher      lookup, journal open and close of any segment, prefetch
                candidate of any segment
Stage 1         in-flight match, tag match, pin check, allocation and merge,
                replay issue when the head's entry is final
Victim logic    free slot, clean victim, dirty victim and eviction start,
                in allocation order
Fetch issue     one entry at a time, under conditions (a) to (e) of the
                specification
Flash side      fill frame for the oldest fetch, with a good CRC, a bad CRC,
                or another segment's frame with its own good CRC; frame
                trailer
Fill reader     reads one beat, matches frames to the fetch-order FIFO,
                checks the CRC, installs or fails the entry
Write-back      frame written, committed, started, left, eviction done
Resets          core_rst_n, fill_rst_n in four phases (pin low, core side
                asserted, pin high, core side released), wb_rst_n
=============== ============================================================

A fill frame is two beats. The first carries the segment and the copy, and
the trailer repeats both with the CRC flag, so that a frame assembled from
the beats of two frames fails its check. Every beat also records whether
the core still expects its frame, so that a beat from before a reset can be
recognised if the reader takes it for part of a new frame.

2.2 What it leaves out
----------------------

The message model has no cycle timing, no banks, no hold table and no
read-modify-write, since every request takes effect in one step. It has one
LBA per segment. The write-back ring holds one frame, which is all that a
single job and the frames left from a core reset can fill. The wb_rst_n
reset is one event that reaches both sides at once, and the pointer
re-alignment of the two rings is not modelled below frame level. A core
reset is one event, so the two edges in which cmd_ready may still be 1 are
not modelled.

3 Stage-1 model
===============

3.1 Cycle
---------

One rule is one core clock edge. Its parameters say which s1q lanes the
banks take in that cycle, and which of two equal victims is taken, so that
bank conflicts and priority accesses appear as a hold of any length. Within
the edge, stage 1 and the victim logic both decide from the tables as they
stand before the edge, and then the edge applies, in this order: the
read-modify-write writes that are due, the bank reads of the granted lanes,
the load of s1q and the victim.

Stage 1 follows the specification. It takes a replay when the head of the
replay queue has an installed entry, else the lanes of the beat in lane
order. The first lane that cannot complete stops itself and every later
lane, and a beat leaves the skid buffer only when its last lane has
completed. A lane cannot complete when it needs a second allocation or a
second replay enqueue in the cycle, when the queue is full or no entry is
free, when it hits a held (slot, word) or is an open with the hold table
full, or when s1q cannot be loaded. Lanes of one beat merge onto an entry
allocated by an earlier lane, and a beat merges onto the entry allocated in
the previous cycle because the tables are updated at the edge.

A new beat may be offered between any two edges. Fills and write-back reads
each happen at any edge after they are allowed, and the write-back frame
leaves with its last word.

3.2 What it leaves out
----------------------

The stage-1 model has one in-flight entry, so the order between requests
of different entries in the replay queue is checked by the message model
only. It has no prefetch, no configuration beats, no resets and no failed
fills. The fetch is issued as soon as the segment has no eviction
outstanding, and the victim is taken in the first cycle in which one is
eligible. Bank conflicts are not derived from the bank map, since any hold
is allowed. The read-modify-write write is issued 3 cycles after its read
against about 4 in the design, because the model at 4 cycles runs past its
time limit. The eviction race of section 6.5 appears at 3 cycles and not
at 2.

Deadlock is checked by rumur's stuttering test, which reports a state from
which every enabled step leaves the state as it was. A request that waits
forever behind the replay queue head fills the queue and stalls the port,
so it reaches such a state. The message model checks starvation directly
(section 4).

4 Properties
============

The properties in the following table are checked as invariants, as
assertions at the event that could break them, or as liveness.

===================================== ======== ======== ====================
Property                              Message  Stage 1  Check
===================================== ======== ======== ====================
No segment in two valid or evicting   yes      yes      invariant
slots
No slot owned by two entries          yes      yes      invariant
Victim never pinned, held or          yes      yes      assertion at the
evicting                                                victim
Pin counts within 0 to PIN_MAX, at    yes      yes      range and invariant
most PIN_SLOTS pinned (R2)
Lookup returns the PPA of the latest  yes      yes      assertion at the
earlier update of its LBA (R1)                          read
Requests to one LBA take effect in    yes      yes      assertion at the
port order                                              read or write
Update writes back a current other    no       yes      assertion at the
half of its word (R1)                                   write
Flash never receives an old copy      yes      yes      assertion when a
                                                        frame leaves
No fill installs another segment's    yes      no       assertion at install
PPAs (R6)
Fill installs the current copy        yes      yes      assertion at install
Fill reader stays in step with the    yes      no       assertion at each
frames                                                  beat
No fetch while the segment's frame    yes      no       assertion at fetch
is in the write-back ring or job
Every request answered and every      yes      no       liveness with resets
entry freed                                             stopped
No deadlock                           yes      yes      stuck or stuttering
                                                        state
===================================== ======== ======== ====================

Port order is kept with ranks. Every beat gets the next rank when it is
offered, its requests keep it through the replay queue, s1q and the
read-modify-write pipeline, and the ranks are renumbered when requests
finish. A lookup may read only when no older open to its LBA is
outstanding, and an update may write only when no older lookup or update to
its LBA is outstanding.

The liveness property is judged without resets, because a reset always
empties the tables. A rule that can fire once, in any state, stops every
further reset, and from each state after it the model must reach a state
with no queued request and no entry in use.

5 Results
=========

``model/run.sh`` checks each model as written, and then each model again
with one of its rules set false, where it must report the counterexample
that the rule removes. The following table gives the results of the last
run (rumur 2025.02.02, four threads).

=========================== ========================= =========== =======
Run                         Result                    States      Time, s
=========================== ========================= =========== =======
messages                    no error                  1,363,852   138
stage1                      no error                  4,798,176   145
=========================== ========================= =========== =======

The controls, with the rule set false and the report expected, are listed
below.

=========================== ========================== =====================================
Run                         Rule set false             Report
=========================== ========================== =====================================
messages_pin_limit          PIN_LIMIT                  out-of-range value of the pin count
messages_crc_segment        CRC_COVERS_SEGMENT         fill installed another segment
messages_ring_drain         WAIT_RING_DRAIN            fetch before the segment's frame left
messages_merge              MERGE_AFTER_INSTALL        request overtook a queued request
messages_prefetch           PREFETCH_YIELDS            liveness property violated
messages_frame_discard      FRAME_DISCARD              fill reader out of step
messages_fill_settle        FILL_SETTLE                fill reader out of step
messages_phy_drop           PHY_DROP_LOW               fill reader out of step
stage1_same_word_hold       SAME_WORD_HOLD             lookup overtook an older update
stage1_replay_first         REPLAY_FIRST               deadlock
stage1_victim_hit           VICTIM_NOT_HIT             victim is pinned
stage1_victim_queued        VICTIM_NOT_QUEUED          bank read of a slot given away
stage1_victim_held          VICTIM_NOT_HELD            flash received an old copy
=========================== ========================== =====================================

The first four message controls and the first two stage-1 controls confirm
rules that the specification already has (the pin limit of R2, the CRC over
the segment number of R6, the write-back ring drain after core reset, rule
3 of the replay order, the same-word hold of R1 and the priority of
replays). The others are the findings of section 6.

6 Findings and decided rules
============================

6.1 Prefetch entries and dirty victims
--------------------------------------

Counterexample (messages_prefetch): three slots hold dirty, unpinned
segments. A prefetch entry for a fourth segment is the oldest entry waiting
for a victim and takes only free or clean ones, so it waits. Two demand
opens to the same segment merge onto it, and since victims are chosen in
allocation order, no later entry can evict either. Nothing ever cleans a
slot, so the opens are never answered.

Rule: a prefetch entry takes only a free or clean victim while no request
waits on it. Once a demand request has merged onto it, it chooses like a
demand entry and may take a dirty victim. A prefetch entry without waiters
that finds no free or clean victim is freed, so it never holds up the
entries allocated after it. It is not freed in a cycle in which a lane
merges onto it. In the RTL the entry first spends one cycle marked as
dropping, in which every lane that matches it waits in stage 1, and it is
freed at the end of that cycle only if it still has no waiter. This keeps
prefetch from starting an eviction, which was the purpose of the original
rule.

6.2 Fill frames with no fetch outstanding
-----------------------------------------

Counterexample (messages_frame_discard): a fill frame has begun at the flash
side when core_rst_n arrives, and its first beat has not yet reached the
fill reader. After the reset the reader finds no fetch outstanding and
discards that beat alone. A new fetch is then issued, and the reader takes
the old frame's next beat as the first beat of the new frame, so every
later frame is matched one frame late.

Rule: the fill reader counts the beats of every frame. A frame that was
under way at a core reset, or whose first beat is read during a core reset
or in the 8 core_clk cycles after it, is discarded whole, 257 beats, and
counts nothing. fill_orphan is 1 while the reader is inside such a frame.
Any other beat read while no fetch is outstanding is discarded alone and
counts as a protocol error (event_unexpected_beat pulses once per beat), so
a whole frame read while no fetch is outstanding counts 257 times. The
message model discards whole every frame whose first beat finds no fetch
outstanding, a case that it reaches only after a core reset.

6.3 Fetch hold after core reset
-------------------------------

Counterexample (messages_fill_settle): as in 6.2, but the new fetch is
issued before the old frame's first beat has been read. The reader matches
the old frame to the new fetch.

Rule: after core_reset ends, fill_orphan stays 1 for 8 core_clk cycles, so
no fetch is issued until every fill beat that entered the block before the
fall of core_rst_n has been read. A beat takes about 8 core_clk cycles from
the fill pins to the reader (falling-edge capture, register, ring write,
two-flop pointer synchronizer, read), and the release of the core reset
comes at least 6 cycles after the fall, so 8 cycles after the release leave
a margin. Together with 6.2, such a beat is then read while no fetch is
outstanding and its frame is discarded whole.

6.4 Fetches issued while fill_rst_n is low
------------------------------------------

Counterexample (messages_phy_drop): a fetch is issued in the two core
cycles between the fall of fill_rst_n and the assertion of its core-side
copy. The core aborts its entry when the reset reaches it, but a flash side
that drops only the fetches issued before the fall still serves this one
after the reset. Its frame is then matched to the first fetch issued after
the release.

Rule: the flash side drops every fetch that it received before fill_rst_n
rises, and sends no fill beat while fill_rst_n is low. This is a
requirement on the dispatcher and the flash PHY, and it goes into the
interface description.

6.5 Victim choice against stage 1
---------------------------------

Three counterexamples in the stage-1 model come from the victim logic
deciding from the tables before an edge while stage 1 changes them at the
same edge or has accesses still in flight.

* stage1_victim_hit: an open hits a dirty, unpinned slot in the cycle in
  which that slot is taken for eviction. The slot becomes EVICTING with a
  pin count of 1.
* stage1_victim_held: an open to LBA 0 pins and dirties segment 0, and a
  close to LBA 2 of the same segment, in the other word, unpins it in the
  next beat while the open's write is still pending. The slot is taken for
  eviction, the write-back engine reads word 0 before the write, and flash
  receives the old PPA of LBA 0 while the slot is reused.
* stage1_victim_queued: a lookup in s1q waits for its bank while its slot
  is taken as a clean victim. If the new segment's fill reaches the word
  first, the lookup reads another segment's PPA. With the real fill latency
  this cannot happen, but the rule below removes the dependence on timing.

Rule: a slot is not taken as a victim, clean or dirty, in a cycle in which
a stage-1 lane hits it, nor while an s1q lane or a hold table entry refers
to it. The victim logic adds these terms to its eligibility for each slot.

6.6 Write-back reset after a core reset
---------------------------------------

After a core reset the write-back ring may still hold committed frames for
which no job exists. A write-back reset drops them with the rest of the
ring, and nothing writes them again. The model takes this as decided: those
segments keep their older flash copy, like every dirty segment that a core
reset loses. A write-back reset alone loses nothing, because every job goes
back to queued and writes its frame again from its intact slot.

6.7 Frames that left before the write-back reset
------------------------------------------------

A job whose frame has left the port, but whose completion the core has not
yet seen through the synchronized read pointer, also goes back to queued at
a write-back reset, and its frame is sent a second time. The slot is still
EVICTING, so both frames carry the same data and flash keeps the latest
copy.

7 Assumptions
=============

The models rely on the following behaviour outside the block, which the
interface description states.

* Fill frames arrive in fetch order, whole, and only for fetches that the
  flash side still holds.
* At core_rst_n the dispatcher drops every fetch that it holds and starts no
  new frame, but a frame already begun is sent to its end.
* At fill_rst_n the flash side abandons the frame in progress and drops
  every fetch received before the rise of fill_rst_n (section 6.4).
* A fetch issued after a write-back frame has left the port returns the data
  of that frame.
* The flash PHY discards a write-back frame cut short by wb_rst_n.
* The fill path and the reset lengths of the specification let every fill
  beat written before the release of the core-side fill reset reach the
  ring before the ring is emptied.

8 Running the models
====================

``make model`` runs ``model/run.sh``, which needs the rumur package and a C
compiler. The script translates each model, compiles the verifier with
``-O2 -mcx16``, runs it on four threads and writes the sources, verifiers
and logs under ``build/model/``. It prints one line per run and fails when
a model reports an error, when a control does not report its
counterexample, when a tool is missing or when a run takes more than five
minutes. A full run takes about nine minutes. The models are not run in
CI.
