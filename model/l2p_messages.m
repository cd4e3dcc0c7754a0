-- ============================================================================
-- l2p_messages.m : message model of fills, evictions and resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SEGMENT_COUNT  : 4;
  SLOT_COUNT     : 3;
  ENTRY_COUNT    : 2;
  REPLAY_DEPTH   : 2;
  PIN_MAX        : 2;
  PIN_SLOTS      : 1;
  PREFETCH_FREE  : 2;
  RING_BEATS     : 2;
  PHY_DEPTH      : 4;

  -- Rules of the design. Each is true in the checked model, and run.sh sets
  -- each one false in turn to show the counterexample that it removes.
  PIN_LIMIT           : true;
  CRC_COVERS_SEGMENT  : true;
  WAIT_RING_DRAIN     : true;
  MERGE_AFTER_INSTALL : true;
  PREFETCH_YIELDS     : true;
  FRAME_DISCARD       : true;
  FILL_SETTLE         : true;
  PHY_DROP_LOW        : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  segment_t : scalarset(SEGMENT_COUNT);
  slot_t    : scalarset(SLOT_COUNT);
  entry_t   : scalarset(ENTRY_COUNT);
  pin_t     : 0..PIN_MAX;
  rank_t    : 0..ENTRY_COUNT - 1;
  waiters_t : 0..REPLAY_DEPTH;
  replay_n  : 0..REPLAY_DEPTH;
  ring_n    : 0..RING_BEATS;
  fifo_n    : 0..ENTRY_COUNT;
  phy_n     : 0..PHY_DEPTH;

  slot_state_t : enum { SLOT_FREE, SLOT_RESERVED, SLOT_VALID, SLOT_EVICTING };

  slot_r : record
    state   : slot_state_t;
    segment : segment_t;
    dirty   : boolean;
    pin     : pin_t;
    current : boolean;
  end;

  phase_t : enum { E_FREE, WAIT_VICTIM, WAIT_EVICT, WAIT_FETCH, FETCHED,
                   INSTALLED, FAILED_CRC, FAILED_ABORT };

  entry_r : record
    phase    : phase_t;
    segment  : segment_t;
    slot     : slot_t;
    waiters  : waiters_t;
    prefetch : boolean;
    rank     : rank_t;
  end;

  kind_t : enum { LOOKUP, OPEN, CLOSE };

  request_r : record
    entry : entry_t;
    kind  : kind_t;
  end;

  -- A fill beat. The trailer repeats the segment and copy that its CRC
  -- covers, so a frame mixed from two frames fails the check.
  beat_r : record
    index   : 0..1;
    segment : segment_t;
    current : boolean;
    good    : boolean;
    stale   : boolean;
  end;

  fetch_r : record
    segment : segment_t;
    stale   : boolean;
  end;

  fill_phase_t : enum { FILL_RUN, FILL_PIN_LOW, FILL_CORE_RESET, FILL_PIN_HIGH };

  job_state_t : enum { JOB_NONE, JOB_QUEUED, JOB_WRITING, JOB_COMMITTED, JOB_LEFT };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- Tag array and in-flight table
  slots        : array [slot_t] of slot_r;
  entries      : array [entry_t] of entry_r;
  replay       : array [0..REPLAY_DEPTH - 1] of request_r;
  replay_count : replay_n;

  -- Whether the flash copy of each segment is its latest
  flash        : array [segment_t] of boolean;

  -- Fetch order and fill reader
  fifo         : array [0..ENTRY_COUNT - 1] of entry_t;
  fifo_count   : fifo_n;
  reader_count : 0..1;
  reader_first : beat_r;
  reader_skip  : boolean;
  settling     : boolean;

  -- Fill ring and the flash side
  ring         : array [0..RING_BEATS - 1] of beat_r;
  ring_count   : ring_n;
  phy_queue    : array [0..PHY_DEPTH - 1] of fetch_r;
  phy_count    : phy_n;
  phy_busy     : boolean;
  phy_trailer  : beat_r;
  fill_phase   : fill_phase_t;

  -- Write-back engine and ring
  job_state    : job_state_t;
  job_slot     : slot_t;
  job_segment  : segment_t;
  wb_frame     : boolean;
  wb_own       : boolean;
  wb_segment   : segment_t;
  wb_current   : boolean;
  wb_sending   : boolean;
  wb_drained   : boolean;

  -- Cleared for good by a rule, so that liveness is judged without resets
  resets_on    : boolean;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------
function Held(s : slot_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].phase != E_FREE & !isundefined(entries[e].slot) & entries[e].slot = s
  end;
end;

function PinnedSlots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : slot_t do
    if slots[s].pin > 0 then n := n + 1; end;
  end;
  return n;
end;

function ValidEntries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : entry_t do
    if entries[e].phase != E_FREE then n := n + 1; end;
  end;
  return n;
end;

function IsFinal(p : phase_t) : boolean;
begin
  return p = INSTALLED | p = FAILED_CRC | p = FAILED_ABORT;
end;

function EntryFor(g : segment_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].phase != E_FREE & entries[e].segment = g
  end;
end;

function Resident(g : segment_t) : boolean;
begin
  return exists s : slot_t do
    slots[s].state = SLOT_VALID & slots[s].segment = g
  end;
end;

function Eligible(s : slot_t) : boolean;
begin
  return slots[s].state = SLOT_VALID & slots[s].pin = 0 & !Held(s);
end;

function FreeSlotExists() : boolean;
begin
  return exists s : slot_t do slots[s].state = SLOT_FREE end;
end;

function CleanVictimExists() : boolean;
begin
  return exists s : slot_t do Eligible(s) & !slots[s].dirty end;
end;

-- Victims are chosen one entry at a time, in allocation order
function OldestWaiting(e : entry_t) : boolean;
begin
  return entries[e].phase = WAIT_VICTIM &
         forall o : entry_t do
           entries[o].phase != WAIT_VICTIM | entries[o].rank >= entries[e].rank
         end;
end;

function ReplayReady() : boolean;
begin
  return replay_count > 0 & IsFinal(entries[replay[0].entry].phase);
end;

function Queued(g : segment_t) : boolean;
begin
  return exists i : 0..REPLAY_DEPTH - 1 do
    i < replay_count & entries[replay[i].entry].segment = g
  end;
end;

function StaleStartInRing() : boolean;
begin
  return exists i : 0..RING_BEATS - 1 do
    i < ring_count & ring[i].stale & ring[i].index = 0
  end;
end;

function WbBusyWith(g : segment_t) : boolean;
begin
  return (job_state != JOB_NONE & job_segment = g) | (wb_frame & wb_segment = g);
end;

function FirstFreeEntry() : entry_t;
var pick : entry_t;
begin
  undefine pick;
  for e : entry_t do
    if isundefined(pick) & entries[e].phase = E_FREE then pick := e; end;
  end;
  return pick;
end;

function QueuedFor(e : entry_t) : waiters_t;
var n : waiters_t;
begin
  n := 0;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count & replay[i].entry = e then n := n + 1; end;
  end;
  return n;
end;

function EntryAgrees(e : entry_t) : boolean;
begin
  switch entries[e].phase
  case WAIT_EVICT:
    return slots[entries[e].slot].state = SLOT_EVICTING;
  case WAIT_FETCH, FETCHED:
    return slots[entries[e].slot].state = SLOT_RESERVED;
  case INSTALLED:
    return slots[entries[e].slot].state = SLOT_VALID &
           slots[entries[e].slot].segment = entries[e].segment;
  else
    return isundefined(entries[e].slot);
  end;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------
procedure FreeSlot(s : slot_t);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].segment;
  undefine slots[s].current;
  slots[s].dirty := false;
  slots[s].pin := 0;
end;

procedure FreeEntry(e : entry_t);
var r : rank_t;
begin
  r := entries[e].rank;
  for o : entry_t do
    if entries[o].phase != E_FREE & entries[o].rank > r then
      entries[o].rank := entries[o].rank - 1;
    end;
  end;
  entries[e].phase := E_FREE;
  undefine entries[e].segment;
  undefine entries[e].slot;
  undefine entries[e].rank;
  entries[e].waiters := 0;
  entries[e].prefetch := false;
end;

procedure Allocate(e : entry_t; g : segment_t; prefetch : boolean);
begin
  entries[e].rank := ValidEntries();
  entries[e].phase := WAIT_VICTIM;
  entries[e].segment := g;
  entries[e].waiters := 0;
  entries[e].prefetch := prefetch;
end;

procedure Enqueue(e : entry_t; k : kind_t);
begin
  replay[replay_count].entry := e;
  replay[replay_count].kind := k;
  replay_count := replay_count + 1;
  entries[e].waiters := entries[e].waiters + 1;
end;

procedure PopReplay();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  undefine replay[replay_count - 1];
  replay_count := replay_count - 1;
end;

procedure PopFifo();
begin
  for i := 0 to ENTRY_COUNT - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure PopRing();
begin
  for i := 0 to RING_BEATS - 2 do
    if i + 1 < ring_count then
      ring[i] := ring[i + 1];
    end;
  end;
  undefine ring[ring_count - 1];
  ring_count := ring_count - 1;
end;

procedure PopPhy();
begin
  for i := 0 to PHY_DEPTH - 2 do
    if i + 1 < phy_count then
      phy_queue[i] := phy_queue[i + 1];
    end;
  end;
  undefine phy_queue[phy_count - 1];
  phy_count := phy_count - 1;
end;

procedure PushRing(b : beat_r);
begin
  ring[ring_count] := b;
  ring_count := ring_count + 1;
end;

procedure ClearReader();
begin
  reader_count := 0;
  undefine reader_first;
  reader_skip := false;
end;

-- A new copy of a segment makes every other copy old
procedure Supersede(g : segment_t);
begin
  flash[g] := false;
  if wb_frame & wb_segment = g then
    wb_current := false;
  end;
  for i := 0 to RING_BEATS - 1 do
    if i < ring_count & ring[i].segment = g then ring[i].current := false; end;
  end;
  if phy_busy & phy_trailer.segment = g then
    phy_trailer.current := false;
  end;
  if reader_count = 1 & !reader_skip & reader_first.segment = g then
    reader_first.current := false;
  end;
  for s : slot_t do
    if slots[s].state = SLOT_VALID & slots[s].segment = g then slots[s].current := false; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage 1 on a resident slot
-- ----------------------------------------------------------------------------
procedure Hit(s : slot_t; k : kind_t);
begin
  assert slots[s].state = SLOT_VALID "hit on a slot that is not valid";
  alias slot : slots[s] do
    switch k
    case LOOKUP:
      assert slot.current "lookup returned a stale PPA";
    case OPEN:
      if (PIN_LIMIT & slot.pin = PIN_MAX) | (slot.pin = 0 & PinnedSlots() = PIN_SLOTS) then
        -- refused, code 3
      else
        slot.pin := slot.pin + 1;
        slot.dirty := true;
        Supersede(slot.segment);
        slot.current := true;
      end;
    case CLOSE:
      if slot.pin > 0 then
        slot.pin := slot.pin - 1;
      end;
    end;
  end;
end;

-- A new request can complete stage 1 now
function CanAccept(g : segment_t; k : kind_t) : boolean;
begin
  if EntryFor(g) & (MERGE_AFTER_INSTALL | !Resident(g)) then
    return replay_count < REPLAY_DEPTH;
  elsif Resident(g) then
    return true;
  elsif k = CLOSE then
    return true;
  else
    return replay_count < REPLAY_DEPTH & ValidEntries() < ENTRY_COUNT;
  end;
end;

procedure NewRequest(g : segment_t; k : kind_t);
var e : entry_t;
begin
  undefine e;
  for o : entry_t do
    if entries[o].phase != E_FREE & entries[o].segment = g &
       (MERGE_AFTER_INSTALL | entries[o].phase != INSTALLED) then
      e := o;
    end;
  end;

  if !isundefined(e) then
    Enqueue(e, k);
  elsif Resident(g) then
    assert !Queued(g) "request overtook a queued request to its segment";
    for s : slot_t do
      if slots[s].state = SLOT_VALID & slots[s].segment = g then Hit(s, k); end;
    end;
  elsif k = CLOSE then
    -- protocol error, code 3
  else
    e := FirstFreeEntry();
    Allocate(e, g, false);
    Enqueue(e, k);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fill completion
-- ----------------------------------------------------------------------------
procedure FillDone(crc_ok : boolean);
var e : entry_t;
    s : slot_t;
begin
  assert fifo_count > 0 "fill done with no fetch outstanding";
  e := fifo[0];
  PopFifo();
  assert entries[e].phase = FETCHED "fill done for an entry that is not fetched";
  s := entries[e].slot;
  if crc_ok then
    assert reader_first.segment = entries[e].segment "fill installed another segment";
    assert reader_first.current "fill installed an old copy";
    slots[s].state := SLOT_VALID;
    slots[s].segment := entries[e].segment;
    slots[s].current := true;
    slots[s].dirty := false;
    slots[s].pin := 0;
    entries[e].phase := INSTALLED;
  else
    FreeSlot(s);
    undefine entries[e].slot;
    entries[e].phase := FAILED_CRC;
  end;
  if entries[e].waiters = 0 then
    FreeEntry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for s : slot_t do
    FreeSlot(s);
  end;
  for e : entry_t do
    entries[e].phase := E_FREE;
    undefine entries[e].segment;
    undefine entries[e].slot;
    undefine entries[e].rank;
    entries[e].waiters := 0;
    entries[e].prefetch := false;
  end;
  undefine replay;
  replay_count := 0;
  for g : segment_t do
    flash[g] := true;
  end;
  undefine fifo;
  fifo_count := 0;
  ClearReader();
  settling := false;
  undefine ring;
  ring_count := 0;
  undefine phy_queue;
  phy_count := 0;
  phy_busy := false;
  undefine phy_trailer;
  fill_phase := FILL_RUN;
  job_state := JOB_NONE;
  undefine job_slot;
  undefine job_segment;
  wb_frame := false;
  wb_own := false;
  undefine wb_segment;
  undefine wb_current;
  wb_sending := false;
  wb_drained := true;
  resets_on := true;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher: lookups, journal updates and replays
-- ----------------------------------------------------------------------------
ruleset g : segment_t; k : kind_t do
  rule "request"
    !ReplayReady() & CanAccept(g, k)
  ==>
  begin
    NewRequest(g, k);
  end;
end;

rule "replay"
  ReplayReady()
==>
var e : entry_t;
    k : kind_t;
begin
  e := replay[0].entry;
  k := replay[0].kind;
  PopReplay();
  if entries[e].phase = INSTALLED then
    assert slots[entries[e].slot].segment = entries[e].segment "installed slot lost its segment";
    Hit(entries[e].slot, k);
  end;
  entries[e].waiters := entries[e].waiters - 1;
  if entries[e].waiters = 0 then
    FreeEntry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Prefetch candidate
-- ----------------------------------------------------------------------------
ruleset g : segment_t do
  rule "prefetch"
    !ReplayReady() & !EntryFor(g) & !Resident(g) &
    ENTRY_COUNT - ValidEntries() >= PREFETCH_FREE
  ==>
  begin
    Allocate(FirstFreeEntry(), g, true);
  end;
end;

-- ----------------------------------------------------------------------------
-- Victim selection
-- ----------------------------------------------------------------------------
ruleset e : entry_t; s : slot_t do
  rule "take free slot"
    OldestWaiting(e) & slots[s].state = SLOT_FREE
  ==>
  begin
    slots[s].state := SLOT_RESERVED;
    entries[e].slot := s;
    entries[e].phase := WAIT_FETCH;
  end;

  rule "take clean victim"
    OldestWaiting(e) & !FreeSlotExists() & Eligible(s) & !slots[s].dirty
  ==>
  begin
    assert slots[s].pin = 0 & !Held(s) "victim is pinned or held";
    FreeSlot(s);
    slots[s].state := SLOT_RESERVED;
    entries[e].slot := s;
    entries[e].phase := WAIT_FETCH;
  end;

  rule "start eviction"
    OldestWaiting(e) & !FreeSlotExists() & !CleanVictimExists() &
    Eligible(s) & slots[s].dirty & job_state = JOB_NONE &
    (PREFETCH_YIELDS ? (!entries[e].prefetch | entries[e].waiters > 0)
                     : !entries[e].prefetch)
  ==>
  begin
    assert slots[s].pin = 0 & !Held(s) "victim is pinned or held";
    slots[s].state := SLOT_EVICTING;
    entries[e].slot := s;
    entries[e].phase := WAIT_EVICT;
    job_state := JOB_QUEUED;
    job_slot := s;
    job_segment := slots[s].segment;
  end;
end;

-- A prefetch entry that no request waits on gives up its place rather
-- than block the entries allocated after it.
ruleset e : entry_t do
  rule "drop prefetch"
    PREFETCH_YIELDS & OldestWaiting(e) & entries[e].prefetch &
    entries[e].waiters = 0 & !FreeSlotExists() & !CleanVictimExists()
  ==>
  begin
    FreeEntry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch issue
-- ----------------------------------------------------------------------------
ruleset e : entry_t do
  rule "fetch"
    entries[e].phase = WAIT_FETCH &
    !(job_state != JOB_NONE & job_segment = entries[e].segment) &
    (fill_phase = FILL_RUN | fill_phase = FILL_PIN_LOW) &
    (wb_drained | !WAIT_RING_DRAIN) & !reader_skip & !settling & fifo_count < ENTRY_COUNT
  ==>
  begin
    assert slots[entries[e].slot].state = SLOT_RESERVED "fetch into a slot that is not reserved";
    assert !WbBusyWith(entries[e].segment) "fetch before the segment's frame left";
    entries[e].phase := FETCHED;
    fifo[fifo_count] := e;
    fifo_count := fifo_count + 1;
    if fill_phase = FILL_PIN_LOW & PHY_DROP_LOW then
      -- dropped by the flash side
    else
      assert phy_count < PHY_DEPTH "flash side queue overflow";
      phy_queue[phy_count].segment := entries[e].segment;
      phy_queue[phy_count].stale := (fill_phase = FILL_PIN_LOW);
      phy_count := phy_count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Flash side: fill frames (good, bad CRC, or another segment's frame)
-- ----------------------------------------------------------------------------
ruleset g : segment_t; good : boolean do
  rule "fill frame starts"
    fill_phase = FILL_RUN & !phy_busy & phy_count > 0 & ring_count < RING_BEATS &
    (g = phy_queue[0].segment | good)
  ==>
  var b : beat_r;
  begin
    b.index := 0;
    b.segment := g;
    b.current := flash[g];
    b.good := good;
    b.stale := phy_queue[0].stale;
    PushRing(b);
    phy_trailer := b;
    phy_trailer.index := 1;
    phy_busy := true;
    PopPhy();
  end;
end;

rule "fill trailer"
  fill_phase = FILL_RUN & phy_busy & ring_count < RING_BEATS
==>
begin
  PushRing(phy_trailer);
  undefine phy_trailer;
  phy_busy := false;
end;

-- ----------------------------------------------------------------------------
-- Fill reader
-- ----------------------------------------------------------------------------
rule "fill reader"
  ring_count > 0 & fill_phase != FILL_CORE_RESET & fill_phase != FILL_PIN_HIGH
==>
var b : beat_r;
    ok : boolean;
begin
  b := ring[0];
  PopRing();
  if reader_count = 0 then
    if fifo_count > 0 then
      assert b.index = 0 & !b.stale "fill reader out of step with the frames";
      reader_first := b;
      reader_count := 1;
    elsif FRAME_DISCARD then
      -- frame with no fetch outstanding, discarded whole
      reader_count := 1;
      reader_skip := true;
    else
      -- beat with no fetch outstanding, discarded alone
    end;
  elsif reader_skip then
    ClearReader();
  else
    assert b.index = 1 & !b.stale "fill reader out of step with the frames";
    ok := reader_first.index = 0 & b.index = 1 & b.good &
          reader_first.segment = b.segment & reader_first.current = b.current &
          (!CRC_COVERS_SEGMENT | b.segment = entries[fifo[0]].segment);
    FillDone(ok);
    ClearReader();
  end;
end;

rule "fill path settled"
  settling & !StaleStartInRing()
==>
begin
  settling := false;
end;

-- ----------------------------------------------------------------------------
-- Write-back engine
-- ----------------------------------------------------------------------------
rule "write-back frame written"
  job_state = JOB_QUEUED
==>
begin
  job_state := JOB_WRITING;
end;

rule "write-back frame committed"
  job_state = JOB_WRITING & !wb_frame
==>
begin
  assert slots[job_slot].state = SLOT_EVICTING "write-back from a slot that is not evicting";
  wb_frame := true;
  wb_own := true;
  wb_segment := job_segment;
  wb_current := slots[job_slot].current;
  job_state := JOB_COMMITTED;
end;

rule "write-back frame starts"
  wb_frame & !wb_sending
==>
begin
  wb_sending := true;
end;

rule "write-back frame leaves"
  wb_sending
==>
begin
  assert wb_current "flash received an old copy";
  Supersede(wb_segment);
  flash[wb_segment] := true;
  if wb_own then
    assert job_state = JOB_COMMITTED "frame left for no committed job";
    job_state := JOB_LEFT;
  end;
  wb_frame := false;
  wb_own := false;
  undefine wb_segment;
  undefine wb_current;
  wb_sending := false;
  if job_state != JOB_WRITING then
    wb_drained := true;
  end;
end;

rule "eviction done"
  job_state = JOB_LEFT
==>
var e : entry_t;
begin
  undefine e;
  for o : entry_t do
    if entries[o].phase = WAIT_EVICT & entries[o].slot = job_slot then e := o; end;
  end;
  assert !isundefined(e) "eviction done with no entry waiting";
  FreeSlot(job_slot);
  slots[job_slot].state := SLOT_RESERVED;
  entries[e].phase := WAIT_FETCH;
  job_state := JOB_NONE;
  undefine job_slot;
  undefine job_segment;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------
rule "core reset"
  resets_on
==>
begin
  -- Committed frames are still sent, so they become the latest copy
  for g : segment_t do
    flash[g] := !(wb_frame & wb_segment = g);
  end;
  if wb_frame then
    wb_current := true;
  end;

  for s : slot_t do
    FreeSlot(s);
  end;
  for e : entry_t do
    entries[e].phase := E_FREE;
    undefine entries[e].segment;
    undefine entries[e].slot;
    undefine entries[e].rank;
    entries[e].waiters := 0;
    entries[e].prefetch := false;
  end;
  undefine replay;
  replay_count := 0;

  job_state := JOB_NONE;
  undefine job_slot;
  undefine job_segment;
  wb_own := false;
  wb_drained := !wb_frame;

  undefine fifo;
  fifo_count := 0;
  if reader_count != 0 then
    reader_skip := true;
  end;
  undefine reader_first;

  -- The dispatcher drops its fetches; a frame already begun is finished
  undefine phy_queue;
  phy_count := 0;
  if phy_busy then
    phy_trailer.stale := true;
  end;
  for i := 0 to RING_BEATS - 1 do
    if i < ring_count then ring[i].stale := true; end;
  end;
  settling := FILL_SETTLE;
end;

rule "fill_rst_n falls"
  resets_on & fill_phase = FILL_RUN
==>
begin
  fill_phase := FILL_PIN_LOW;
  undefine phy_queue;
  phy_count := 0;
  phy_busy := false;
  undefine phy_trailer;
end;

rule "fill reset reaches the core"
  fill_phase = FILL_PIN_LOW
==>
begin
  fill_phase := FILL_CORE_RESET;
  for e : entry_t do
    if entries[e].phase = FETCHED then
      FreeSlot(entries[e].slot);
      undefine entries[e].slot;
      entries[e].phase := FAILED_ABORT;
      if entries[e].waiters = 0 then FreeEntry(e); end;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  ClearReader();
end;

rule "fill_rst_n rises"
  fill_phase = FILL_CORE_RESET
==>
begin
  fill_phase := FILL_PIN_HIGH;
end;

rule "fill reset released in the core"
  fill_phase = FILL_PIN_HIGH
==>
begin
  fill_phase := FILL_RUN;
  undefine ring;
  ring_count := 0;
  ClearReader();
end;

rule "write-back reset"
  resets_on
==>
begin
  -- A frame left over from before a core reset has no job to write it again
  if wb_frame & !wb_own then
    flash[wb_segment] := true;
  end;
  wb_frame := false;
  wb_own := false;
  undefine wb_segment;
  undefine wb_current;
  wb_sending := false;
  wb_drained := true;
  if job_state != JOB_NONE then
    job_state := JOB_QUEUED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "no segment in two slots"
  forall a : slot_t do forall b : slot_t do
    a = b |
    !(slots[a].state = SLOT_VALID | slots[a].state = SLOT_EVICTING) |
    !(slots[b].state = SLOT_VALID | slots[b].state = SLOT_EVICTING) |
    slots[a].segment != slots[b].segment
  end end;

invariant "no slot owned by two entries"
  forall a : entry_t do forall b : entry_t do
    a = b | isundefined(entries[a].slot) | isundefined(entries[b].slot) |
    entries[a].slot != entries[b].slot
  end end;

invariant "pins only on valid slots, at most PIN_SLOTS pinned"
  PinnedSlots() <= PIN_SLOTS &
  forall s : slot_t do slots[s].pin = 0 | slots[s].state = SLOT_VALID end;

invariant "entry and slot agree"
  forall e : entry_t do EntryAgrees(e) end;

invariant "every reserved or evicting slot is held"
  forall s : slot_t do
    !(slots[s].state = SLOT_RESERVED | slots[s].state = SLOT_EVICTING) | Held(s)
  end;

invariant "waiters count the queued requests"
  forall e : entry_t do
    entries[e].phase = E_FREE | entries[e].waiters = QueuedFor(e)
  end;

rule "resets end"
  resets_on
==>
begin
  resets_on := false;
end;

liveness "every request is answered and every entry freed"
  resets_on |
  (replay_count = 0 & forall e : entry_t do entries[e].phase = E_FREE end);
