-- ============================================================================
-- l2p_stage1.m : cycle model of stage 1 and the update pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LANES         : 2;
  SLOT_COUNT    : 2;
  ENTRY_COUNT   : 1;
  REPLAY_DEPTH  : 2;
  HOLD_DEPTH    : 2;
  RMW_DELAY     : 3;
  PIN_MAX       : 1;
  PIN_SLOTS     : 1;
  SEGMENT_COUNT : 3;
  WORDS         : 2;
  LBA_COUNT     : 5;
  RANKS         : 6;

  -- Rules of the design. Each is true in the checked model, and run.sh sets
  -- each one false in turn to show the counterexample that it removes.
  SAME_WORD_HOLD    : true;
  REPLAY_FIRST      : true;
  VICTIM_NOT_HIT    : true;
  VICTIM_NOT_QUEUED : true;
  VICTIM_NOT_HELD   : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  lane_t     : 0..LANES - 1;
  slot_t     : scalarset(SLOT_COUNT);
  entry_t    : 0..ENTRY_COUNT - 1;
  segment_t  : 0..SEGMENT_COUNT - 1;
  word_t     : 0..WORDS - 1;
  half_t     : 0..1;
  lba_t      : 0..LBA_COUNT - 1;
  lane_lba_t : -1..LBA_COUNT - 1;
  rank_t     : 0..RANKS - 1;
  pin_t      : 0..PIN_MAX;

  kind_t       : enum { LOOKUP, OPEN, CLOSE };
  op_t         : enum { OP_READ, OP_RMW };
  slot_state_t : enum { SLOT_FREE, SLOT_RESERVED, SLOT_VALID, SLOT_EVICTING };
  phase_t      : enum { E_FREE, WAIT_VICTIM, WAIT_EVICT, WAIT_FETCH, INSTALLED };

  -- A copy is current when it holds the PPA of the latest update of its LBA
  copies_t : array [word_t] of array [half_t] of boolean;

  slot_r : record
    state   : slot_state_t;
    segment : segment_t;
    dirty   : boolean;
    pin     : pin_t;
    current : copies_t;
  end;

  entry_r : record
    phase   : phase_t;
    segment : segment_t;
    slot    : slot_t;
    waiters : 0..REPLAY_DEPTH;
  end;

  lane_r : record
    valid : boolean;
    lba   : lba_t;
    done  : boolean;
  end;

  beat_r : record
    valid : boolean;
    kind  : kind_t;
    lanes : array [lane_t] of lane_r;
    rank  : rank_t;
  end;

  replay_r : record
    entry : entry_t;
    lane  : lane_t;
    kind  : kind_t;
    lba   : lba_t;
    rank  : rank_t;
  end;

  s1q_r : record
    valid : boolean;
    op    : op_t;
    slot  : slot_t;
    lba   : lba_t;
    rank  : rank_t;
  end;

  s1q_t : array [lane_t] of s1q_r;

  rmw_r : record
    valid : boolean;
    slot  : slot_t;
    lba   : lba_t;
    rank  : rank_t;
    count : 1..RMW_DELAY;
    other : boolean;
  end;

  job_state_t : enum { JOB_NONE, JOB_READING };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  slots        : array [slot_t] of slot_r;
  entries      : array [entry_t] of entry_r;
  replay       : array [0..REPLAY_DEPTH - 1] of replay_r;
  replay_count : 0..REPLAY_DEPTH;
  beat         : beat_r;
  s1q          : s1q_t;
  rmw          : array [0..HOLD_DEPTH - 1] of rmw_r;
  flash        : array [lba_t] of boolean;

  job_state    : job_state_t;
  job_slot     : slot_t;
  job_segment  : segment_t;
  job_words    : 0..WORDS;
  job_frame    : copies_t;

-- ----------------------------------------------------------------------------
-- Map of the LBAs: segment 0 holds LBAs 0 and 1 in word 0 and LBA 2 in
-- word 1. Segments 1 and 2 hold LBAs 3 and 4, which are only looked up, so
-- their copies are never old and are not tracked.
-- ----------------------------------------------------------------------------
function SegmentOf(x : lba_t) : segment_t;
begin
  if x <= 2 then return 0; elsif x = 3 then return 1; else return 2; end;
end;

function WordOf(x : lba_t) : word_t;
begin
  if x = 2 then return 1; else return 0; end;
end;

function HalfOf(x : lba_t) : half_t;
begin
  if x = 1 then return 1; else return 0; end;
end;

function LbaAt(g : segment_t; w : word_t; h : half_t) : lane_lba_t;
begin
  if g = 0 then
    if w = 0 then
      if h = 0 then return 0; else return 1; end;
    elsif h = 0 then
      return 2;
    else
      return -1;
    end;
  else
    return -1;
  end;
end;

function Tracked(x : lba_t) : boolean;
begin
  return x <= 2;
end;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------
function PinnedSlots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := 0;
  for s : slot_t do
    if slots[s].pin > 0 then n := n + 1; end;
  end;
  return n;
end;

function HeldByEntry(s : slot_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].phase != E_FREE & !isundefined(entries[e].slot) & entries[e].slot = s
  end;
end;

-- Same-word hold: from the update's stage-1 pass until its write is issued
function Held(s : slot_t; w : word_t) : boolean;
begin
  return (exists i : lane_t do
            s1q[i].valid & s1q[i].op = OP_RMW & s1q[i].slot = s & WordOf(s1q[i].lba) = w
          end) |
         (exists j : 0..HOLD_DEPTH - 1 do
            rmw[j].valid & rmw[j].slot = s & WordOf(rmw[j].lba) = w
          end);
end;

function Holds() : 0..HOLD_DEPTH + 1;
var n : 0..HOLD_DEPTH + 1;
begin
  n := 0;
  for i : lane_t do
    if s1q[i].valid & s1q[i].op = OP_RMW then n := n + 1; end;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    if rmw[j].valid then n := n + 1; end;
  end;
  return n;
end;

function ReplayReady() : boolean;
begin
  return replay_count > 0 & entries[replay[0].entry].phase = INSTALLED;
end;

-- Ranks are kept compact, so the count is one more than the highest
function RanksUsed() : 0..RANKS;
var n : 0..RANKS;
begin
  n := 0;
  if beat.valid & beat.rank >= n then n := beat.rank + 1; end;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count & replay[i].rank >= n then n := replay[i].rank + 1; end;
  end;
  for i : lane_t do
    if s1q[i].valid & s1q[i].rank >= n then n := s1q[i].rank + 1; end;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    if rmw[j].valid & rmw[j].rank >= n then n := rmw[j].rank + 1; end;
  end;
  return n;
end;

-- An older request to the LBA that has not taken effect
function OlderPending(x : lba_t; r : rank_t; updates_only : boolean) : boolean;
begin
  return (beat.valid & beat.rank < r &
          exists i : lane_t do
            beat.lanes[i].valid & !beat.lanes[i].done & beat.lanes[i].lba = x &
            (beat.kind = OPEN | (!updates_only & beat.kind = LOOKUP))
          end) |
         (exists i : 0..REPLAY_DEPTH - 1 do
            i < replay_count & replay[i].rank < r & replay[i].lba = x &
            (replay[i].kind = OPEN | (!updates_only & replay[i].kind = LOOKUP))
          end) |
         (exists i : lane_t do
            s1q[i].valid & s1q[i].rank < r & s1q[i].lba = x &
            (s1q[i].op = OP_RMW | !updates_only)
          end) |
         (exists j : 0..HOLD_DEPTH - 1 do
            rmw[j].valid & rmw[j].rank < r & rmw[j].lba = x
          end);
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------
procedure ClearSlot(s : slot_t; st : slot_state_t);
begin
  slots[s].state := st;
  undefine slots[s].segment;
  undefine slots[s].current;
  slots[s].dirty := false;
  slots[s].pin := 0;
end;

procedure FreeEntry(e : entry_t);
begin
  entries[e].phase := E_FREE;
  undefine entries[e].segment;
  undefine entries[e].slot;
  entries[e].waiters := 0;
end;

procedure PopReplay();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    if i + 1 < replay_count then replay[i] := replay[i + 1]; end;
  end;
  undefine replay[replay_count - 1];
  replay_count := replay_count - 1;
end;

procedure Enqueue(e : entry_t; i : lane_t; k : kind_t; x : lba_t; r : rank_t);
begin
  replay[replay_count].entry := e;
  replay[replay_count].lane := i;
  replay[replay_count].kind := k;
  replay[replay_count].lba := x;
  replay[replay_count].rank := r;
  replay_count := replay_count + 1;
  entries[e].waiters := entries[e].waiters + 1;
end;

-- A new copy of an LBA makes every other copy old
procedure Supersede(x : lba_t);
begin
  flash[x] := false;
  for s : slot_t do
    if (slots[s].state = SLOT_VALID | slots[s].state = SLOT_EVICTING) &
       slots[s].segment = SegmentOf(x) then
      slots[s].current[WordOf(x)][HalfOf(x)] := false;
    end;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    if rmw[j].valid & SegmentOf(rmw[j].lba) = SegmentOf(x) &
       WordOf(rmw[j].lba) = WordOf(x) & HalfOf(rmw[j].lba) != HalfOf(x) then
      rmw[j].other := false;
    end;
  end;
  if job_state = JOB_READING & job_segment = SegmentOf(x) & job_words > WordOf(x) then
    job_frame[WordOf(x)][HalfOf(x)] := false;
  end;
end;

-- Renumber the ranks in use to 0, 1, ... in the same order
procedure CompactRanks();
var used : array [rank_t] of boolean;
    map  : array [rank_t] of rank_t;
    n    : 0..RANKS;
begin
  for r : rank_t do used[r] := false; end;
  if beat.valid then used[beat.rank] := true; end;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then used[replay[i].rank] := true; end;
  end;
  for i : lane_t do
    if s1q[i].valid then used[s1q[i].rank] := true; end;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    if rmw[j].valid then used[rmw[j].rank] := true; end;
  end;

  n := 0;
  for r : rank_t do
    if used[r] then
      map[r] := n;
      n := n + 1;
    else
      map[r] := 0;
    end;
  end;

  if beat.valid then beat.rank := map[beat.rank]; end;
  for i := 0 to REPLAY_DEPTH - 1 do
    if i < replay_count then replay[i].rank := map[replay[i].rank]; end;
  end;
  for i : lane_t do
    if s1q[i].valid then s1q[i].rank := map[s1q[i].rank]; end;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    if rmw[j].valid then rmw[j].rank := map[rmw[j].rank]; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage 1 for one lane on a resident slot. ok is false when the lane
-- stalls. Pins change at once; bank operations go to the next s1q.
-- ----------------------------------------------------------------------------
procedure HitLane(s : slot_t; i : lane_t; k : kind_t; x : lba_t; r : rank_t;
                  var load : s1q_t; var hit : array [slot_t] of boolean;
                  var ok : boolean);
begin
  ok := false;
  if SAME_WORD_HOLD & Held(s, WordOf(x)) then
    return;
  end;
  switch k
  case LOOKUP:
    load[i].valid := true;
    load[i].op := OP_READ;
    load[i].slot := s;
    load[i].lba := x;
    load[i].rank := r;
  case OPEN:
    if slots[s].pin = PIN_MAX | (slots[s].pin = 0 & PinnedSlots() = PIN_SLOTS) then
      -- refused, answered with code 3
    elsif Holds() >= HOLD_DEPTH then
      return;
    else
      slots[s].pin := slots[s].pin + 1;
      slots[s].dirty := true;
      load[i].valid := true;
      load[i].op := OP_RMW;
      load[i].slot := s;
      load[i].lba := x;
      load[i].rank := r;
    end;
  case CLOSE:
    if slots[s].pin > 0 then
      slots[s].pin := slots[s].pin - 1;
    end;
  end;
  hit[s] := true;
  ok := true;
end;

-- ----------------------------------------------------------------------------
-- Stage 1 for the cycle: a replay, or the lanes of the beat in lane order
-- ----------------------------------------------------------------------------
procedure Stage1(var load : s1q_t; var hit : array [slot_t] of boolean);
var allocated : boolean;
    enqueued  : boolean;
    stopped   : boolean;
    ok        : boolean;
    e         : entry_t;
    g         : segment_t;
    x         : lba_t;
    left      : boolean;
begin
  allocated := false;
  enqueued := false;

  if ReplayReady() & (REPLAY_FIRST | !beat.valid) then
    e := replay[0].entry;
    HitLane(entries[e].slot, replay[0].lane, replay[0].kind, replay[0].lba,
            replay[0].rank, load, hit, ok);
    if ok then
      PopReplay();
      entries[e].waiters := entries[e].waiters - 1;
      if entries[e].waiters = 0 then FreeEntry(e); end;
    end;

  elsif beat.valid then
    stopped := false;
    for i : lane_t do
      if !stopped & beat.lanes[i].valid & !beat.lanes[i].done then
        x := beat.lanes[i].lba;
        g := SegmentOf(x);
        undefine e;
        for o : entry_t do
          if entries[o].phase != E_FREE & entries[o].segment = g then e := o; end;
        end;

        if !isundefined(e) then
          -- merge onto the entry, including one allocated by an earlier lane
          ok := !enqueued & replay_count < REPLAY_DEPTH;
          if ok then
            Enqueue(e, i, beat.kind, x, beat.rank);
            enqueued := true;
          end;
        elsif exists s : slot_t do slots[s].state = SLOT_VALID & slots[s].segment = g end then
          ok := false;
          for s : slot_t do
            if slots[s].state = SLOT_VALID & slots[s].segment = g then
              HitLane(s, i, beat.kind, x, beat.rank, load, hit, ok);
            end;
          end;
        elsif beat.kind = CLOSE then
          -- protocol error, answered with code 3
          ok := true;
        else
          ok := !allocated & !enqueued & replay_count < REPLAY_DEPTH &
                exists o : entry_t do entries[o].phase = E_FREE end;
          if ok then
            for o : entry_t do
              if isundefined(e) & entries[o].phase = E_FREE then e := o; end;
            end;
            entries[e].phase := WAIT_VICTIM;
            entries[e].segment := g;
            entries[e].waiters := 0;
            allocated := true;
            Enqueue(e, i, beat.kind, x, beat.rank);
            enqueued := true;
          end;
        end;

        if ok then
          beat.lanes[i].done := true;
        else
          stopped := true;
        end;
      end;
    end;

    left := exists i : lane_t do beat.lanes[i].valid & !beat.lanes[i].done end;
    if !left then
      undefine beat;
      beat.valid := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for s : slot_t do
    ClearSlot(s, SLOT_FREE);
  end;
  for e : entry_t do
    FreeEntry(e);
  end;
  undefine replay;
  replay_count := 0;
  undefine beat;
  beat.valid := false;
  for i : lane_t do
    undefine s1q[i];
    s1q[i].valid := false;
  end;
  for j := 0 to HOLD_DEPTH - 1 do
    undefine rmw[j];
    rmw[j].valid := false;
  end;
  for x : lba_t do
    flash[x] := true;
  end;
  job_state := JOB_NONE;
  undefine job_slot;
  undefine job_segment;
  job_words := 0;
  undefine job_frame;
end;

-- ----------------------------------------------------------------------------
-- Command port: a new beat in the skid buffer head
-- ----------------------------------------------------------------------------
ruleset a : lane_lba_t; b : lane_lba_t do
  rule "lookup beat"
    !beat.valid & (a >= 0 | b >= 0) & RanksUsed() < RANKS
  ==>
  var r : rank_t;
  begin
    r := RanksUsed();
    beat.valid := true;
    beat.kind := LOOKUP;
    beat.rank := r;
    for i : lane_t do
      beat.lanes[i].valid := (i = 0 ? a >= 0 : b >= 0);
      beat.lanes[i].done := false;
      if beat.lanes[i].valid then
        beat.lanes[i].lba := (i = 0 ? a : b);
      else
        undefine beat.lanes[i].lba;
      end;
    end;
  end;
end;

ruleset k : kind_t; x : lba_t do
  rule "update beat"
    !beat.valid & k != LOOKUP & Tracked(x) & RanksUsed() < RANKS
  ==>
  var r : rank_t;
  begin
    r := RanksUsed();
    beat.valid := true;
    beat.kind := k;
    beat.rank := r;
    beat.lanes[0].valid := true;
    beat.lanes[0].lba := x;
    beat.lanes[0].done := false;
    for i : lane_t do
      if i != 0 then
        beat.lanes[i].valid := false;
        undefine beat.lanes[i].lba;
        beat.lanes[i].done := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge. grant0 and grant1 say which s1q lanes the banks take
-- (a lane not taken is held by a bank conflict or a priority access).
-- ----------------------------------------------------------------------------
ruleset grant0 : boolean; grant1 : boolean; victim : slot_t do
  rule "clock"
    (!grant0 | s1q[0].valid) & (!grant1 | s1q[1].valid)
  ==>
  var granted  : array [lane_t] of boolean;
      ready    : boolean;
      load     : s1q_t;
      hit      : array [slot_t] of boolean;
      before   : array [slot_t] of slot_r;
      owned    : array [slot_t] of boolean;
      queued   : array [slot_t] of boolean;
      held     : array [slot_t] of boolean;
      free     : array [slot_t] of boolean;
      usable   : array [slot_t] of boolean;
      kind     : 0..3;
      pick     : slot_t;
      placed   : boolean;
      waiting  : entry_t;
      choose   : boolean;
      dirty    : boolean;
      s        : slot_t;
      w        : word_t;
      h        : half_t;
      o        : lane_lba_t;
  begin
    -- Bank grants; an RMW write issued this edge takes its bank
    for i : lane_t do
      granted[i] := (i = 0 ? grant0 : grant1) & s1q[i].valid &
                    !(exists j : 0..HOLD_DEPTH - 1 do
                        rmw[j].valid & rmw[j].count = 1 & rmw[j].slot = s1q[i].slot &
                        WordOf(rmw[j].lba) = WordOf(s1q[i].lba)
                      end);
    end;
    ready := forall i : lane_t do !s1q[i].valid | granted[i] end;

    -- Stage 1 against the tables as they stand before the edge
    for s2 : slot_t do
      before[s2] := slots[s2];
      owned[s2] := HeldByEntry(s2);
      queued[s2] := exists i : lane_t do s1q[i].valid & s1q[i].slot = s2 end;
      held[s2] := exists j : 0..HOLD_DEPTH - 1 do rmw[j].valid & rmw[j].slot = s2 end;
      hit[s2] := false;
    end;
    undefine waiting;
    for e : entry_t do
      if entries[e].phase = WAIT_VICTIM then waiting := e; end;
    end;
    for i : lane_t do
      undefine load[i];
      load[i].valid := false;
    end;
    if ready then
      Stage1(load, hit);
    end;

    -- Victim for the waiting entry, chosen from the state before the edge in
    -- the first cycle that one is eligible. The parameter picks among equals.
    for s2 : slot_t do
      free[s2] := before[s2].state = SLOT_FREE;
      usable[s2] := before[s2].state = SLOT_VALID & before[s2].pin = 0 & !owned[s2] &
                    !(VICTIM_NOT_HIT & hit[s2]) &
                    !(VICTIM_NOT_QUEUED & queued[s2]) &
                    !(VICTIM_NOT_HELD & held[s2]);
    end;
    choose := false;
    dirty := false;
    if !isundefined(waiting) then
      if exists s2 : slot_t do free[s2] end then
        kind := 0;
      elsif exists s2 : slot_t do usable[s2] & !before[s2].dirty end then
        kind := 1;
      elsif job_state = JOB_NONE & exists s2 : slot_t do usable[s2] end then
        kind := 2;
      else
        kind := 3;
      end;
      for s2 : slot_t do
        if kind < 3 & (!choose | s2 = victim) &
           (kind = 0 ? free[s2] : usable[s2] & (kind = 2) = before[s2].dirty) then
          choose := true;
          pick := s2;
        end;
      end;
      dirty := kind = 2;
    end;

    -- RMW writes issued at this edge
    for j := 0 to HOLD_DEPTH - 1 do
      if rmw[j].valid then
        if rmw[j].count = 1 then
          s := rmw[j].slot;
          w := WordOf(rmw[j].lba);
          h := HalfOf(rmw[j].lba);
          assert !OlderPending(rmw[j].lba, rmw[j].rank, false) "update overtook an older request";
          assert slots[s].state != SLOT_FREE & slots[s].state != SLOT_RESERVED
            "update written into a slot that was given away";
          o := LbaAt(slots[s].segment, w, 1 - h);
          if o >= 0 then
            assert rmw[j].other "update wrote back an old PPA in the other half";
            slots[s].current[w][1 - h] := rmw[j].other;
          end;
          Supersede(rmw[j].lba);
          slots[s].current[w][h] := true;
          undefine rmw[j];
          rmw[j].valid := false;
        else
          rmw[j].count := rmw[j].count - 1;
        end;
      end;
    end;

    -- Bank reads of the granted lanes
    for i : lane_t do
      if granted[i] then
        s := s1q[i].slot;
        w := WordOf(s1q[i].lba);
        h := HalfOf(s1q[i].lba);
        assert slots[s].state = SLOT_VALID | slots[s].state = SLOT_EVICTING
          "bank read of a slot that was given away";
        assert slots[s].segment = SegmentOf(s1q[i].lba) "bank read of another segment";
        if s1q[i].op = OP_READ then
          assert !OlderPending(s1q[i].lba, s1q[i].rank, true) "lookup overtook an older update";
          assert !Tracked(s1q[i].lba) | slots[s].current[w][h] "lookup returned an old PPA";
        else
          placed := false;
          for j := 0 to HOLD_DEPTH - 1 do
            if !placed & !rmw[j].valid then
              placed := true;
              rmw[j].valid := true;
              rmw[j].slot := s;
              rmw[j].lba := s1q[i].lba;
              rmw[j].rank := s1q[i].rank;
              rmw[j].count := RMW_DELAY;
              o := LbaAt(slots[s].segment, w, 1 - h);
              if o >= 0 then
                rmw[j].other := slots[s].current[w][1 - h];
              else
                undefine rmw[j].other;
              end;
            end;
          end;
          assert placed "hold table overflow";
        end;
        undefine s1q[i];
        s1q[i].valid := false;
      end;
    end;

    -- Stage-1 register
    if ready then
      s1q := load;
    end;

    -- Victim taken at this edge
    if choose then
      assert slots[pick].pin = 0 "victim is pinned";
      if before[pick].state = SLOT_FREE then
        slots[pick].state := SLOT_RESERVED;
        entries[waiting].phase := WAIT_FETCH;
      elsif dirty then
        slots[pick].state := SLOT_EVICTING;
        entries[waiting].phase := WAIT_EVICT;
        job_state := JOB_READING;
        job_slot := pick;
        job_segment := slots[pick].segment;
        job_words := 0;
        undefine job_frame;
      else
        ClearSlot(pick, SLOT_RESERVED);
        entries[waiting].phase := WAIT_FETCH;
      end;
      entries[waiting].slot := pick;
    end;

    CompactRanks();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch, fill and write-back (each at some edge, in any order with the above)
-- ----------------------------------------------------------------------------
-- The fetch is issued once the segment has no eviction outstanding, and
-- its fill may arrive at any later edge.
ruleset e : entry_t do
  rule "fill installed"
    entries[e].phase = WAIT_FETCH &
    !(job_state != JOB_NONE & job_segment = entries[e].segment)
  ==>
  var o : lane_lba_t;
  begin
    alias slot : slots[entries[e].slot] do
      assert slot.state = SLOT_RESERVED "fill into a slot that is not reserved";
      slot.state := SLOT_VALID;
      slot.segment := entries[e].segment;
      slot.dirty := false;
      slot.pin := 0;
      for w : word_t do
        for h : half_t do
          o := LbaAt(entries[e].segment, w, h);
          if o >= 0 then
            assert flash[o] "fill installed an old copy";
            slot.current[w][h] := true;
          else
            undefine slot.current[w][h];
          end;
        end;
      end;
    end;
    entries[e].phase := INSTALLED;
  end;
end;

rule "write-back read"
  job_state = JOB_READING
==>
var o : lane_lba_t;
begin
  for h : half_t do
    if LbaAt(job_segment, job_words, h) >= 0 then
      job_frame[job_words][h] := slots[job_slot].current[job_words][h];
    end;
  end;
  job_words := job_words + 1;

  -- The frame leaves with its last word
  if job_words = WORDS then
    for w : word_t do
      for h : half_t do
        o := LbaAt(job_segment, w, h);
        if o >= 0 then
          assert job_frame[w][h] "flash received an old copy";
          flash[o] := true;
        end;
      end;
    end;
    for e : entry_t do
      if entries[e].phase = WAIT_EVICT & entries[e].slot = job_slot then
        entries[e].phase := WAIT_FETCH;
      end;
    end;
    ClearSlot(job_slot, SLOT_RESERVED);
    job_state := JOB_NONE;
    undefine job_slot;
    undefine job_segment;
    job_words := 0;
    undefine job_frame;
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

invariant "pins only on valid slots, at most PIN_SLOTS pinned"
  PinnedSlots() <= PIN_SLOTS &
  forall s : slot_t do slots[s].pin = 0 | slots[s].state = SLOT_VALID end;

invariant "at most HOLD_DEPTH updates hold a word"
  Holds() <= HOLD_DEPTH;

invariant "reserved and evicting slots are held by an entry"
  forall s : slot_t do
    !(slots[s].state = SLOT_RESERVED | slots[s].state = SLOT_EVICTING) | HeldByEntry(s)
  end;
