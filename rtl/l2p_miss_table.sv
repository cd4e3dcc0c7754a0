// ============================================================================
// l2p_miss_table.sv : in-flight segment fills and their sequencing
// ============================================================================
module l2p_miss_table
  import l2p_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  fill_reset,

  // Match, lanes 0 to 3 and the prefetch candidate on port 4
  input  logic [LANES:0][SEG_BITS-1:0]          match_segment,
  output logic [LANES:0][ENTRIES-1:0]          match_onehot,
  output logic [ENTRIES-1:0]                    dropping,
  output logic [LANES:0]                        match_hit,
  output logic [LANES:0][ENTRY_BITS-1:0]        match_entry,

  // Entry of the replay queue head and of the request behind it
  input  logic                                  query_valid,
  input  logic [ENTRY_BITS-1:0]                 query_entry,
  input  logic                                  query_next_valid,
  input  logic [ENTRY_BITS-1:0]                 query_next_entry,
  input  logic                                  query_pop,
  output logic                                  query_final,
  output logic                                  query_installed,
  output logic [1:0]                            query_fail_status,
  output logic [SLOT_BITS-1:0]                  query_slot,
  output logic [SEG_BITS-1:0]                   query_segment,

  // Free entries
  output logic                                  free_valid,
  output logic                                  free_four,
  output logic [ENTRY_BITS-1:0]                 free_entry,

  // Stage 1 commit
  input  logic                                  alloc_valid,
  input  logic                                  alloc_prefetch,
  input  logic [SEG_BITS-1:0]                   alloc_segment,
  input  logic [ENTRIES-1:0]                    merge_onehot,
  input  logic                                  replay_done_valid,
  input  logic [ENTRY_BITS-1:0]                 replay_done_entry,

  // Victim candidate from the tag array
  input  logic                                  victim_valid,
  input  logic                                  victim_dirty,
  input  logic [SLOT_BITS-1:0]                  victim_slot,
  input  logic [SEG_BITS-1:0]                   victim_segment,
  input  logic                                  victim_block,
  output logic                                  victim_commit,

  // Slot life, to the tag array
  output logic                                  fetch_issue_valid,
  output logic [SLOT_BITS-1:0]                  fetch_issue_slot,
  output logic                                  install_valid,
  output logic                                  install_ok,
  output logic [SLOT_BITS-1:0]                  install_slot,
  output logic [SEG_BITS-1:0]                   install_segment,
  output logic                                  abort,
  output logic                                  release_valid,
  output logic [SLOT_BITS-1:0]                  release_slot,
  input  logic [SLOTS-1:0]                      slot_held,

  // Write-back engine
  output logic                                  evict_valid,
  input  logic                                  evict_ready,
  output logic [SLOT_BITS-1:0]                  evict_slot,
  output logic [SEG_BITS-1:0]                   evict_segment,
  input  logic                                  evict_done_valid,
  input  logic [SLOT_BITS-1:0]                  evict_done_slot,
  input  logic [EVICT_JOBS-1:0]                 evict_busy_valid,
  input  logic [EVICT_JOBS-1:0][SEG_BITS-1:0]   evict_busy_segment,
  input  logic                                  wb_ring_empty,

  // Fill engine
  output logic                                  fill_expect_valid,
  output logic [SLOT_BITS-1:0]                  fill_expect_slot,
  output logic [SEG_BITS-1:0]                   fill_expect_segment,
  input  logic                                  fill_done_valid,
  input  logic                                  fill_done_crc_ok,
  input  logic                                  fill_orphan,

  // Dispatcher
  output logic                                  fetch_valid,
  output logic [SEG_BITS-1:0]                   fetch_segment,

  // Status
  output logic                                  event_crc_error,
  output logic [4:0]                            event_fill_aborts,
  output logic [4:0]                            status_inflight
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  localparam logic [2:0] PHASE_WAIT_VICTIM  = 3'd0;
  localparam logic [2:0] PHASE_WAIT_EVICT   = 3'd1;
  localparam logic [2:0] PHASE_WAIT_FETCH   = 3'd2;
  localparam logic [2:0] PHASE_FETCHED      = 3'd3;
  localparam logic [2:0] PHASE_INSTALLED    = 3'd4;
  localparam logic [2:0] PHASE_FAILED_CRC   = 3'd5;
  localparam logic [2:0] PHASE_FAILED_ABORT = 3'd6;

  localparam int ORDER_BITS = ENTRY_BITS + SLOT_BITS + SEG_BITS;

  logic [ENTRIES-1:0]    valid;
  logic [SEG_BITS-1:0]   segment  [ENTRIES];
  logic [2:0]            phase    [ENTRIES];
  logic [SLOT_BITS-1:0]  slot     [ENTRIES];
  logic [6:0]            waiters  [ENTRIES];
  logic [ENTRIES-1:0]    prefetch;

  logic [ENTRIES-1:0]    final_phase;
  logic [ENTRIES-1:0]    fetched;
  logic [ENTRIES-1:0]    no_waiters;
  logic [ENTRIES-1:0]    live;
  logic [ENTRIES-1:0]    matchable;
  logic [ENTRIES-1:0]    freeable;

  // Stage-1 commits arrive late in the cycle, so allocations and merges are
  // captured in small registers and written one cycle later. The match of
  // that cycle sees a staged allocation as one more entry, and a staged merge
  // as a waiter.
  logic                  staged_alloc;
  logic [ENTRY_BITS-1:0] staged_entry;
  logic [SEG_BITS-1:0]   staged_segment;
  logic                  staged_prefetch;
  logic [ENTRIES-1:0]    staged_onehot;
  logic [ENTRIES-1:0]    staged_merge;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_alloc <= 1'b0;
      staged_merge <= '0;
    end else begin
      staged_alloc <= alloc_valid;
      staged_merge <= merge_onehot;
    end
  end

  always_ff @(posedge clk) begin
    staged_entry    <= free_entry;
    staged_segment  <= alloc_segment;
    staged_prefetch <= alloc_prefetch;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      staged_onehot[e] = staged_alloc && (staged_entry == ENTRY_BITS'(e));
      final_phase[e]   = phase[e][2];
      fetched[e]       = valid[e] && (phase[e] == PHASE_FETCHED);
      no_waiters[e]    = (waiters[e] == 7'd0) && !staged_merge[e];
      // An entry is matched until the edge that frees it
      live[e]          = valid[e] && !(final_phase[e] && no_waiters[e]);
      matchable[e]     = live[e] || staged_onehot[e];
      freeable[e]      = valid[e] && final_phase[e] && no_waiters[e];
    end
  end

  // ==========================================================================
  // Match
  // ==========================================================================
  always_comb begin
    for (int p = 0; p <= LANES; p++) begin
      match_entry[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        match_onehot[p][e] = (live[e] && segment[e] == match_segment[p]) ||
                             (staged_onehot[e] && staged_segment == match_segment[p]);
        match_entry[p]     = match_entry[p] | ({ENTRY_BITS{match_onehot[p][e]}} & ENTRY_BITS'(e));
      end
      match_hit[p] = |match_onehot[p];
    end
  end

  // The replay head's entry is looked up one cycle ahead, for the head that
  // stays and for the one behind it, and the late pop picks one. The result
  // can lag a phase change by a cycle, which only delays a replay, because a
  // final phase stays while the entry has waiters. A head that was pushed
  // into an empty queue is looked up in the cycle after.
  localparam int QUERY_BITS = 1 + 1 + 2 + SLOT_BITS + SEG_BITS;

  function automatic logic [QUERY_BITS-1:0] lookup(input logic known, input logic [ENTRY_BITS-1:0] e);
    return {known && valid[e] && final_phase[e],
            phase[e] == PHASE_INSTALLED,
            (phase[e] == PHASE_FAILED_CRC) ? ST_CRC : ST_ABORT,
            slot[e],
            segment[e]};
  endfunction

  logic [QUERY_BITS-1:0] query_stay;
  logic [QUERY_BITS-1:0] query_next;
  logic [QUERY_BITS-1:0] query_result;

  // always_comb, not assign, because lookup reads the entry arrays
  always_comb begin
    query_stay = lookup(query_valid, query_entry);
    query_next = lookup(query_next_valid, query_next_entry);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_result <= '0;
    end else begin
      query_result <= query_pop ? query_next : query_stay;
    end
  end

  assign {query_final, query_installed, query_fail_status, query_slot, query_segment} = query_result;

  // ==========================================================================
  // Free entries
  // ==========================================================================
  logic [ENTRY_BITS-1:0] freeable_entry;
  logic [ENTRIES-1:0]    available;

  assign available = ~valid & ~staged_onehot;

  always_comb begin
    free_entry     = '0;
    freeable_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (available[e]) begin
        free_entry = ENTRY_BITS'(e);
      end
      if (freeable[e]) begin
        freeable_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign free_valid    = |available;
  assign free_four     = ($countones(available) >= 4);
  assign release_valid = |freeable;
  assign release_slot  = slot[freeable_entry];

  // ==========================================================================
  // Victim choice, one entry at a time in allocation order
  // ==========================================================================
  logic                  victim_head_valid;
  logic [ENTRY_BITS-1:0] victim_head;
  logic                  victim_candidate;
  logic                  drop_request;
  logic                  drop_pending;
  logic                  victim_drop;
  logic                  victim_pop;
  logic                  evict_pending;
  logic [SLOT_BITS-1:0]  evict_pending_slot;
  logic [SEG_BITS-1:0]   evict_pending_segment;
  logic                  evict_recent;
  logic [SEG_BITS-1:0]   evict_recent_segment;

  // A victim is not taken in a cycle with an eviction done, because both
  // push the fetch queue.
  assign victim_candidate = victim_head_valid && victim_valid && !victim_block && !evict_done_valid &&
                            !drop_pending;
  assign victim_commit    = victim_candidate && (!victim_dirty || (!prefetch[victim_head] && !evict_pending));

  // A prefetch entry that finds only dirty victims is dropped. It first
  // spends one cycle in which requests that match it wait, so that a merge
  // from the cycle before (which made it a demand entry) is seen in its
  // waiter count and no merge can meet the drop.
  assign drop_request = victim_candidate && victim_dirty && prefetch[victim_head];
  assign victim_drop  = drop_pending && no_waiters[victim_head];
  assign victim_pop   = victim_commit || victim_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_request;
    end
  end

  always_comb begin
    dropping = '0;
    if (drop_pending) begin
      dropping[victim_head] = 1'b1;
    end
  end

  l2p_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ENTRIES)
  ) u_victim_queue (
    .clk        (clk),
    .reset      (reset),
    .flush      (1'b0),
    .push       (staged_alloc),
    .push_data  (staged_entry),
    .pop        (victim_pop),
    .head_valid (victim_head_valid),
    .head_data  (victim_head),
    .next_valid (),
    .next_data  (),
    .count      (),
    .full       ()
  );

  // ==========================================================================
  // Eviction job
  // ==========================================================================
  logic evict_accept;

  assign evict_valid   = evict_pending;
  assign evict_slot    = evict_pending_slot;
  assign evict_segment = evict_pending_segment;
  assign evict_accept  = evict_pending && evict_ready;

  // The segment stays blocked for fetches for one cycle after the job is
  // accepted, until it shows in the engine's busy list.
  always_ff @(posedge clk) begin
    if (reset) begin
      evict_pending <= 1'b0;
      evict_recent  <= 1'b0;
    end else begin
      if (evict_accept) begin
        evict_pending <= 1'b0;
      end
      if (victim_commit && victim_dirty) begin
        evict_pending <= 1'b1;
      end
      evict_recent <= evict_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_commit && victim_dirty) begin
      evict_pending_slot    <= victim_slot;
      evict_pending_segment <= victim_segment;
    end
    if (evict_accept) begin
      evict_recent_segment <= evict_pending_segment;
    end
  end

  logic [ENTRIES-1:0]    evict_done_onehot;
  logic [ENTRY_BITS-1:0] evict_done_entry;
  logic                  evict_done_match;

  always_comb begin
    evict_done_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      evict_done_onehot[e] = evict_done_valid && valid[e] && phase[e] == PHASE_WAIT_EVICT &&
                             slot[e] == evict_done_slot;
      evict_done_entry     = evict_done_entry | ({ENTRY_BITS{evict_done_onehot[e]}} & ENTRY_BITS'(e));
    end
    evict_done_match = |evict_done_onehot;
  end

  // ==========================================================================
  // Fetch issue, in order of readiness
  // ==========================================================================
  logic                  ready_head_valid;
  logic [ENTRY_BITS-1:0] ready_head;
  logic                  ready_push;
  logic [ENTRY_BITS-1:0] ready_push_entry;
  logic                  ready_pop;
  logic                  fetch_candidate;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic [SEG_BITS-1:0]   candidate_segment;
  logic [SLOT_BITS-1:0]  candidate_slot;
  logic                  segment_busy;
  logic                  ring_seen_empty;
  logic                  issue;

  assign ready_push       = (victim_commit && !victim_dirty) || evict_done_match;
  assign ready_push_entry = evict_done_match ? evict_done_entry : victim_head;

  l2p_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ENTRIES)
  ) u_ready_queue (
    .clk        (clk),
    .reset      (reset),
    .flush      (1'b0),
    .push       (ready_push),
    .push_data  (ready_push_entry),
    .pop        (ready_pop),
    .head_valid (ready_head_valid),
    .head_data  (ready_head),
    .next_valid (),
    .next_data  (),
    .count      (),
    .full       ()
  );

  // The head moves into a candidate register, so that the gates below work
  // on flops
  assign ready_pop = ready_head_valid && (!fetch_candidate || issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_candidate <= 1'b0;
    end else if (ready_pop) begin
      fetch_candidate <= 1'b1;
    end else if (issue) begin
      fetch_candidate <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_pop) begin
      candidate_entry   <= ready_head;
      candidate_segment <= segment[ready_head];
      candidate_slot    <= slot[ready_head];
    end
  end

  always_comb begin
    segment_busy = (evict_pending && evict_pending_segment == candidate_segment) ||
                   (evict_recent && evict_recent_segment == candidate_segment);
    for (int j = 0; j < EVICT_JOBS; j++) begin
      if (evict_busy_valid[j] && evict_busy_segment[j] == candidate_segment) begin
        segment_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_seen_empty <= 1'b0;
    end else if (wb_ring_empty) begin
      ring_seen_empty <= 1'b1;
    end
  end

  assign issue = fetch_candidate && !segment_busy && !fill_reset && ring_seen_empty && !fill_orphan;

  assign fetch_issue_valid = issue;
  assign fetch_issue_slot  = candidate_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_segment <= candidate_segment;
    end
  end

  // ==========================================================================
  // Fetch order, matched to the fills
  // ==========================================================================
  logic                  order_head_valid;
  logic [ORDER_BITS-1:0] order_head;
  logic [ENTRY_BITS-1:0] order_entry;
  logic                  fill_done;

  l2p_fifo #(
    .WIDTH (ORDER_BITS),
    .DEPTH (ENTRIES)
  ) u_order_queue (
    .clk        (clk),
    .reset      (reset),
    .flush      (fill_reset),
    .push       (issue),
    .push_data  ({candidate_entry, candidate_slot, candidate_segment}),
    .pop        (fill_done),
    .head_valid (order_head_valid),
    .head_data  (order_head),
    .next_valid (),
    .next_data  (),
    .count      (),
    .full       ()
  );

  assign {order_entry, fill_expect_slot, fill_expect_segment} = order_head;
  assign fill_expect_valid = order_head_valid;

  assign fill_done       = fill_done_valid && order_head_valid && !fill_reset;
  assign install_valid   = fill_done;
  assign install_ok      = fill_done_crc_ok;
  assign install_slot    = fill_expect_slot;
  assign install_segment = fill_expect_segment;
  assign event_crc_error = fill_done && !fill_done_crc_ok;

  // Fill reset aborts every fetched entry
  assign abort             = fill_reset;
  assign event_fill_aborts = fill_reset ? 5'($countones(fetched)) : 5'd0;

  // ==========================================================================
  // Entry updates
  // ==========================================================================
  logic [ENTRIES-1:0] replay_done_onehot;
  logic [6:0]         waiters_up   [ENTRIES];
  logic [6:0]         waiters_down [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      replay_done_onehot[e] = replay_done_valid && (replay_done_entry == ENTRY_BITS'(e));
      waiters_up[e]         = waiters[e] + 7'd1;
      waiters_down[e]       = waiters[e] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= '0;
      prefetch <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        phase[e]   <= PHASE_WAIT_VICTIM;
        waiters[e] <= 7'd0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        // Waiters, with a one-hot strobe so that the late merge selects a
        // precomputed count
        if (staged_merge[e] && !replay_done_onehot[e]) begin
          waiters[e] <= waiters_up[e];
        end
        if (replay_done_onehot[e] && !staged_merge[e]) begin
          waiters[e] <= waiters_down[e];
        end
        if (staged_merge[e]) begin
          prefetch[e] <= 1'b0;
        end

        // Victim taken or prefetch dropped
        if (victim_commit && victim_head == ENTRY_BITS'(e)) begin
          phase[e] <= victim_dirty ? PHASE_WAIT_EVICT : PHASE_WAIT_FETCH;
        end
        if (victim_drop && victim_head == ENTRY_BITS'(e)) begin
          valid[e] <= 1'b0;
        end

        if (evict_done_onehot[e]) begin
          phase[e] <= PHASE_WAIT_FETCH;
        end

        if (issue && candidate_entry == ENTRY_BITS'(e)) begin
          phase[e] <= PHASE_FETCHED;
        end

        if (fill_done && order_entry == ENTRY_BITS'(e)) begin
          phase[e] <= fill_done_crc_ok ? PHASE_INSTALLED : PHASE_FAILED_CRC;
        end

        if (fill_reset && fetched[e]) begin
          phase[e] <= PHASE_FAILED_ABORT;
        end

        // Freed when final and without waiters
        if (release_valid && freeable_entry == ENTRY_BITS'(e)) begin
          valid[e] <= 1'b0;
        end

        // New entry
        if (staged_onehot[e]) begin
          valid[e]    <= 1'b1;
          phase[e]    <= PHASE_WAIT_VICTIM;
          prefetch[e] <= staged_prefetch;
          waiters[e]  <= staged_prefetch ? 7'd0 : 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (staged_onehot[e]) begin
        segment[e] <= staged_segment;
      end
      if (victim_commit && victim_head == ENTRY_BITS'(e)) begin
        slot[e] <= victim_slot;
      end
    end
  end

  // ==========================================================================
  // Count
  // ==========================================================================
  logic [4:0] inflight_count;
  logic [4:0] inflight_kept;

  assign inflight_kept = inflight_count - 5'(release_valid) - 5'(victim_drop);

  assign status_inflight = inflight_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= staged_alloc ? inflight_kept + 5'd1 : inflight_kept;
    end
  end

  // Checks start after the first reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(valid[e] && phase[e] != PHASE_WAIT_VICTIM) || slot_held[slot[e]])
          else $error("l2p_miss_table: slot %0d of entry %0d is not held", slot[e], e);
        for (int f = e + 1; f < ENTRIES; f++) begin
          assert (!(matchable[e] && matchable[f] &&
                    (staged_onehot[e] ? staged_segment : segment[e]) == (staged_onehot[f] ? staged_segment : segment[f])))
            else $error("l2p_miss_table: entries %0d and %0d hold the same segment", e, f);
        end
      end
      assert (!alloc_valid || free_valid)
        else $error("l2p_miss_table: allocation without a free entry");
      assert ($onehot0(merge_onehot) && !(|(merge_onehot & ~matchable)))
        else $error("l2p_miss_table: merge onto an entry that is not matchable");
      assert (!replay_done_valid || (valid[replay_done_entry] && !no_waiters[replay_done_entry]))
        else $error("l2p_miss_table: replay of entry %0d without waiters", replay_done_entry);
      assert (!evict_done_valid || evict_done_match)
        else $error("l2p_miss_table: eviction done for slot %0d that no entry waits on", evict_done_slot);
      assert (!(fill_done_valid && !fill_reset) || order_head_valid)
        else $error("l2p_miss_table: fill done without a fetch");
      assert (inflight_count == 5'($countones(valid)))
        else $error("l2p_miss_table: in-flight count %0d is wrong", inflight_count);
    end
  end

endmodule
