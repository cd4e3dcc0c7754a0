// ============================================================================
// l2p_request_ctrl.sv : stage 1, tag and in-flight match
// ============================================================================
module l2p_request_ctrl
  import l2p_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  fill_reset,

  // Command port head
  input  logic                                  beat_valid,
  input  logic [1:0]                            beat_type,
  input  logic [3:0]                            beat_lane_valid,
  input  logic [159:0]                          beat_data,
  output logic                                  beat_pop,

  // Stream detector
  input  logic                                  prefetch_valid,
  input  logic [SEG_BITS-1:0]                   prefetch_segment,
  output logic [3:0]                            train_valid,
  output logic [3:0][31:0]                      train_lba,

  // Configuration
  output logic                                  config_valid,
  output logic [7:0]                            config_addr,
  output logic                                  config_write,
  output logic [27:0]                           config_wdata,
  input  logic [27:0]                           config_rdata,
  input  logic                                  config_addr_ok,

  output logic [5:0]                            status_resident,
  output logic [5:0]                            status_pinned,
  output logic [4:0]                            status_inflight,
  output logic [6:0]                            status_replay,
  output logic                                  event_bad_close,
  output logic                                  event_refused_open,
  output logic                                  event_crc_error,
  output logic [4:0]                            event_fill_aborts,

  // Map cache stage-1 register
  output logic                                  s1_load,
  input  logic                                  s1_ready,
  output logic [3:0]                            s1_lane_valid,
  output logic [3:0][1:0]                       s1_lane_op,
  output logic [3:0][SLOT_BITS-1:0]             s1_lane_slot,
  output logic [3:0][WORD_BITS-1:0]             s1_lane_word,
  output logic [3:0]                            s1_lane_half,
  output logic [3:0][7:0]                       s1_lane_tag,
  output logic [3:0][1:0]                       s1_lane_status,
  output logic [3:0][27:0]                      s1_lane_ppa,
  output logic [2:0]                            s1_hold_id,
  input  logic                                  rmw_done_valid,
  input  logic [2:0]                            rmw_done_id,

  // Fill engine
  output logic                                  fill_expect_valid,
  output logic [SLOT_BITS-1:0]                  fill_expect_slot,
  output logic [SEG_BITS-1:0]                   fill_expect_segment,
  input  logic                                  fill_done_valid,
  input  logic                                  fill_done_crc_ok,
  input  logic                                  fill_orphan,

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

  // Dispatcher
  output logic                                  fetch_valid,
  output logic [SEG_BITS-1:0]                   fetch_segment
);

  // Replayed request kinds
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_OPEN   = 2'd1;
  localparam logic [1:0] KIND_CLOSE  = 2'd2;

  // ==========================================================================
  // Beat fields
  // ==========================================================================
  logic [LANES-1:0][LBA_BITS-1:0]  lane_lba;
  logic [LANES-1:0][TAG_BITS-1:0]  lane_tag;
  logic [LANES-1:0][SEG_BITS-1:0]  lane_segment;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [PPA_BITS-1:0]             update_ppa;
  logic                            update_open;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_lba[i]     = beat_data[40 * i +: 32];
      lane_tag[i]     = beat_data[40 * i + 32 +: 8];
      lane_segment[i] = lane_lba[i][31:8];
      lane_word[i]    = lane_lba[i][7:1];
    end
  end

  assign update_ppa   = beat_data[67:40];
  assign update_open  = beat_data[68];

  assign config_addr  = beat_data[7:0];
  assign config_write = beat_data[8];
  assign config_wdata = beat_data[67:40];

  // ==========================================================================
  // Tables
  // ==========================================================================
  logic [LANES:0][SEG_BITS-1:0]   match_segment;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      match_segment[i] = lane_segment[i];
    end
    match_segment[LANES] = prefetch_segment;
  end

  // Tag array
  logic [LANES:0][SLOTS-1:0]       tag_onehot;
  logic [LANES:0]                  tag_hit;
  logic [LANES-1:0][SLOT_BITS-1:0] tag_slot;
  logic                            lane_pin_zero;
  logic                            lane_pin_max;
  logic                            replay_pin_zero;
  logic                            replay_pin_max;
  logic                            pin_limit;
  logic [SLOTS-1:0]                use_onehot;
  logic [SLOTS-1:0]                update_onehot;
  logic                            open_commit;
  logic                            close_commit;
  logic                            pin_inc;
  logic [SLOTS-1:0]                hold_busy;
  logic                            victim_valid;
  logic                            victim_dirty;
  logic [SLOT_BITS-1:0]            victim_slot;
  logic [SEG_BITS-1:0]             victim_segment;
  logic                            victim_commit;
  logic                            victim_block;
  logic                            fetch_issue_valid;
  logic [SLOT_BITS-1:0]            fetch_issue_slot;
  logic                            install_valid;
  logic                            install_ok;
  logic [SLOT_BITS-1:0]            install_slot;
  logic [SEG_BITS-1:0]             install_segment;
  logic                            abort;
  logic                            release_valid;
  logic [SLOT_BITS-1:0]            release_slot;
  logic [SLOTS-1:0]                slot_held;

  // Miss table
  logic [LANES:0][ENTRIES-1:0]     entry_onehot;
  logic [ENTRIES-1:0]              entry_dropping;
  logic [LANES-1:0]                lane_dropping;
  logic [LANES:0]                  entry_hit;
  logic [LANES:0][ENTRY_BITS-1:0]  entry_index;
  logic                            replay_final;
  logic                            replay_installed;
  logic [1:0]                      replay_fail_status;
  logic [SLOT_BITS-1:0]            replay_slot;
  logic [SEG_BITS-1:0]             replay_segment;
  logic                            free_valid;
  logic                            free_four;
  logic [ENTRY_BITS-1:0]           free_entry;
  logic                            alloc_valid;
  logic                            alloc_prefetch;
  logic [SEG_BITS-1:0]             alloc_segment;
  logic [ENTRIES-1:0]              merge_onehot;
  logic                            replay_done;

  // Replay queue
  logic                            queue_push;
  logic [1:0]                      queue_push_lane;
  logic [1:0]                      queue_push_kind;
  logic [ENTRY_BITS-1:0]           queue_push_entry;
  logic                            queue_full;
  logic                            replay_valid;
  logic [1:0]                      replay_lane;
  logic [1:0]                      replay_kind;
  logic [7:0]                      replay_offset;
  logic [TAG_BITS-1:0]             replay_tag;
  logic [PPA_BITS-1:0]             replay_ppa;
  logic [ENTRY_BITS-1:0]           replay_entry;
  logic                            replay_next_valid;
  logic [ENTRY_BITS-1:0]           replay_next_entry;

  // Hold table
  logic [LANES-1:0]                lane_held;
  logic                            replay_held;
  logic                            hold_full;
  logic                            hold_alloc;
  logic [SLOT_BITS-1:0]            hold_slot;
  logic [WORD_BITS-1:0]            hold_word;
  logic [SEG_BITS-1:0]             hold_segment;

  l2p_tag_array u_tag_array (
    .clk               (clk),
    .reset             (reset),
    .match_segment     (match_segment),
    .match_onehot      (tag_onehot),
    .match_hit         (tag_hit),
    .match_slot        (tag_slot),
    .lane_pin_zero     (lane_pin_zero),
    .lane_pin_max      (lane_pin_max),
    .query_slot        (replay_slot),
    .query_pin_zero    (replay_pin_zero),
    .query_pin_max     (replay_pin_max),
    .pin_limit         (pin_limit),
    .use_onehot        (use_onehot),
    .update_onehot     (update_onehot),
    .open_commit       (open_commit),
    .close_commit      (close_commit),
    .hold_busy         (hold_busy),
    .victim_valid      (victim_valid),
    .victim_dirty      (victim_dirty),
    .victim_slot       (victim_slot),
    .victim_segment    (victim_segment),
    .victim_commit     (victim_commit),
    .evict_done_valid  (evict_done_valid),
    .evict_done_slot   (evict_done_slot),
    .fetch_issue_valid (fetch_issue_valid),
    .fetch_issue_slot  (fetch_issue_slot),
    .install_valid     (install_valid),
    .install_ok        (install_ok),
    .install_slot      (install_slot),
    .install_segment   (install_segment),
    .abort             (abort),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .slot_held         (slot_held),
    .status_resident   (status_resident),
    .status_pinned     (status_pinned)
  );

  l2p_miss_table u_miss_table (
    .clk                 (clk),
    .reset               (reset),
    .fill_reset          (fill_reset),
    .match_segment       (match_segment),
    .match_onehot        (entry_onehot),
    .dropping            (entry_dropping),
    .match_hit           (entry_hit),
    .match_entry         (entry_index),
    .query_valid         (replay_valid),
    .query_entry         (replay_entry),
    .query_next_valid    (replay_next_valid),
    .query_next_entry    (replay_next_entry),
    .query_pop           (replay_done),
    .query_final         (replay_final),
    .query_installed     (replay_installed),
    .query_fail_status   (replay_fail_status),
    .query_slot          (replay_slot),
    .query_segment       (replay_segment),
    .free_valid          (free_valid),
    .free_four           (free_four),
    .free_entry          (free_entry),
    .alloc_valid         (alloc_valid),
    .alloc_prefetch      (alloc_prefetch),
    .alloc_segment       (alloc_segment),
    .merge_onehot        (merge_onehot),
    .replay_done_valid   (replay_done),
    .replay_done_entry   (replay_entry),
    .victim_valid        (victim_valid),
    .victim_dirty        (victim_dirty),
    .victim_slot         (victim_slot),
    .victim_segment      (victim_segment),
    .victim_block        (victim_block),
    .victim_commit       (victim_commit),
    .fetch_issue_valid   (fetch_issue_valid),
    .fetch_issue_slot    (fetch_issue_slot),
    .install_valid       (install_valid),
    .install_ok          (install_ok),
    .install_slot        (install_slot),
    .install_segment     (install_segment),
    .abort               (abort),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .slot_held           (slot_held),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_slot          (evict_slot),
    .evict_segment       (evict_segment),
    .evict_done_valid    (evict_done_valid),
    .evict_done_slot     (evict_done_slot),
    .evict_busy_valid    (evict_busy_valid),
    .evict_busy_segment  (evict_busy_segment),
    .wb_ring_empty       (wb_ring_empty),
    .fill_expect_valid   (fill_expect_valid),
    .fill_expect_slot    (fill_expect_slot),
    .fill_expect_segment (fill_expect_segment),
    .fill_done_valid     (fill_done_valid),
    .fill_done_crc_ok    (fill_done_crc_ok),
    .fill_orphan         (fill_orphan),
    .fetch_valid         (fetch_valid),
    .fetch_segment       (fetch_segment),
    .event_crc_error     (event_crc_error),
    .event_fill_aborts   (event_fill_aborts),
    .status_inflight     (status_inflight)
  );

  l2p_replay_queue u_replay_queue (
    .clk         (clk),
    .reset       (reset),
    .push        (queue_push),
    .push_lane   (queue_push_lane),
    .push_kind   (queue_push_kind),
    .push_offset (lane_lba[queue_push_lane][7:0]),
    .push_tag    (lane_tag[queue_push_lane]),
    .push_ppa    (update_ppa),
    .push_entry  (queue_push_entry),
    .pop         (replay_done),
    .head_valid  (replay_valid),
    .head_lane   (replay_lane),
    .head_kind   (replay_kind),
    .head_offset (replay_offset),
    .head_tag    (replay_tag),
    .head_ppa    (replay_ppa),
    .head_entry  (replay_entry),
    .next_valid  (replay_next_valid),
    .next_entry  (replay_next_entry),
    .full        (queue_full),
    .occupancy   (status_replay)
  );

  l2p_hold_table u_hold_table (
    .clk           (clk),
    .reset         (reset),
    .lane_segment  (lane_segment),
    .lane_word     (lane_word),
    .lane_held     (lane_held),
    .query_slot    (replay_slot),
    .query_word    (replay_offset[7:1]),
    .query_held    (replay_held),
    .full          (hold_full),
    .free_id       (s1_hold_id),
    .alloc_valid   (hold_alloc),
    .alloc_slot    (hold_slot),
    .alloc_word    (hold_word),
    .alloc_segment (hold_segment),
    .done_valid    (rmw_done_valid),
    .done_id       (rmw_done_id),
    .slot_busy     (hold_busy)
  );

  // ==========================================================================
  // Request selection
  // ==========================================================================
  // A replay whose entry is final goes ahead of the beat.
  logic                 replay_select;
  logic                 beat_go;
  logic                 is_lookup;
  logic                 is_update;
  logic                 is_config;
  logic [LANES-1:0]     lane_done;
  logic [LANES-1:0]     lane_active;

  assign replay_select = replay_valid && replay_final;
  assign beat_go       = beat_valid && !replay_select;
  assign is_lookup     = (beat_type == CMD_LOOKUP);
  assign is_update     = (beat_type == CMD_UPDATE);
  assign is_config     = (beat_type == CMD_CONFIG);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_active[i] = beat_go && is_lookup && beat_lane_valid[i] && !lane_done[i];
    end
    lane_active[0] = lane_active[0] || (beat_go && (is_update || is_config));
  end

  // ==========================================================================
  // Beat lanes
  // ==========================================================================
  logic             update_refused;
  logic             update_rmw;
  logic             update_close_bad;
  logic             update_hit;
  logic [LANES-1:0] lane_queue;
  logic [LANES-1:0] lane_alloc;
  logic [LANES-1:0] lane_refused;
  logic [LANES-1:0] lane_waits;
  logic [LANES-1:0] lane_block;
  logic [LANES-1:0] lane_cannot;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] lane_respond;
  logic [LANES-1:0] queue_first;
  logic [LANES-1:0] lane_enqueue;

  // Update on lane 0, hit without a pending entry
  assign update_refused   = update_open && (lane_pin_max || (lane_pin_zero && pin_limit));
  assign update_rmw       = update_open && !update_refused;
  assign update_close_bad = !update_open && (!tag_hit[0] || lane_pin_zero);

  assign update_hit       = tag_hit[0] && !entry_hit[0];

  // Per lane: needs the replay queue, is refused by it, or waits on a hold.
  // A held word is pinned and so resident, which keeps the tag hit off the
  // hold term.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_queue[i] = lane_active[i] && is_lookup && (entry_hit[i] || !tag_hit[i]);
      lane_waits[i] = lane_active[i] && is_lookup && !entry_hit[i] && lane_held[i];
    end

    if (is_update) begin
      lane_queue[0] = lane_active[0] && (entry_hit[0] || (update_open && !tag_hit[0]));
      // Any open hit waits for a free hold entry, refused or not, so the pin
      // check stays off this path
      lane_waits[0] = (lane_active[0] && update_hit && update_open && hold_full) ||
                      (lane_active[0] && !entry_hit[0] && lane_held[0]);
    end
    if (is_config) begin
      lane_queue[0] = 1'b0;
      lane_waits[0] = 1'b0;
    end

    for (int i = 0; i < LANES; i++) begin
      lane_dropping[i] = |(entry_onehot[i] & entry_dropping);
      lane_alloc[i]    = lane_queue[i] && !entry_hit[i];
      lane_refused[i]  = queue_full || lane_dropping[i] || (!entry_hit[i] && !free_valid);
      lane_block[i]    = lane_waits[i] || (lane_queue[i] && lane_refused[i]);
    end
  end

  // Lanes complete in order. The first lane that cannot complete holds itself
  // and every later lane, and only one lane per cycle can enqueue.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_cannot[i] = lane_block[i];
      queue_first[i] = lane_queue[i];
      for (int k = 0; k < i; k++) begin
        if (lane_queue[k]) begin
          queue_first[i] = 1'b0;
        end
        if (lane_queue[i] && lane_queue[k]) begin
          lane_cannot[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_ok[i] = lane_active[i] && !lane_cannot[i];
      for (int k = 0; k < i; k++) begin
        if (lane_cannot[k]) begin
          lane_ok[i] = 1'b0;
        end
      end
      lane_respond[i] = lane_ok[i] && !lane_queue[i];
    end
  end

  // The enqueuing lane is the first lane that needs the queue, if the queue
  // takes it and no earlier lane waits on a hold. This is lane_ok & lane_queue
  // in a shallower form.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_enqueue[i] = queue_first[i] && !lane_refused[i];
      for (int k = 0; k < i; k++) begin
        if (lane_waits[k]) begin
          lane_enqueue[i] = 1'b0;
        end
      end
    end
  end

  logic beat_complete;

  assign beat_complete = ~|lane_cannot;
  assign beat_pop      = s1_ready && beat_go && beat_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_done <= '0;
    end else if (beat_pop) begin
      lane_done <= '0;
    end else if (s1_ready && beat_go) begin
      lane_done <= lane_done | lane_ok;
    end
  end

  // ==========================================================================
  // Replayed request
  // ==========================================================================
  logic replay_lookup;
  logic replay_open;
  logic replay_close;
  logic replay_refused;
  logic replay_rmw;
  logic replay_close_bad;
  logic replay_block;
  logic replay_ok;

  assign replay_lookup    = replay_installed && (replay_kind == KIND_LOOKUP);
  assign replay_open      = replay_installed && (replay_kind == KIND_OPEN);
  assign replay_close     = replay_installed && (replay_kind == KIND_CLOSE);
  assign replay_refused   = replay_open && (replay_pin_max || (replay_pin_zero && pin_limit));
  assign replay_rmw       = replay_open && !replay_refused;
  assign replay_close_bad = replay_close && replay_pin_zero;
  assign replay_block     = (replay_installed && replay_held) || (replay_rmw && hold_full);
  assign replay_ok        = replay_select && !replay_block;
  assign replay_done      = s1_ready && replay_ok;

  // ==========================================================================
  // Table commits
  // ==========================================================================
  logic [LANES-1:0]    lane_commit;
  logic                demand_alloc;
  logic                prefetch_alloc;
  logic [SEG_BITS-1:0] queue_segment;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_commit[i] = s1_ready && lane_ok[i];
    end
  end

  // Replay queue, one enqueue per cycle. Its fields are selected by the
  // first lane that needs the queue, without waiting for the stall terms.
  logic demand_wanted;

  always_comb begin
    queue_push_lane  = '0;
    queue_push_entry = free_entry;
    queue_segment    = lane_segment[0];
    for (int i = 0; i < LANES; i++) begin
      if (queue_first[i]) begin
        queue_push_lane  = 2'(i);
        queue_push_entry = entry_hit[i] ? entry_index[i] : free_entry;
        queue_segment    = lane_segment[i];
      end
    end
  end

  assign demand_wanted = |(queue_first & lane_alloc);

  assign queue_push      = s1_ready && |lane_enqueue;
  assign queue_push_kind = is_lookup ? KIND_LOOKUP : (update_open ? KIND_OPEN : KIND_CLOSE);

  always_comb begin
    merge_onehot = '0;
    for (int i = 0; i < LANES; i++) begin
      if (s1_ready && lane_enqueue[i]) begin
        merge_onehot = merge_onehot | entry_onehot[i];
      end
    end
  end

  // Allocation, demand before prefetch. A lane that wants an entry keeps the
  // candidate out even if the lane stalls.
  assign demand_alloc    = s1_ready && |(lane_enqueue & lane_alloc);
  assign prefetch_alloc  = s1_ready && prefetch_valid && !tag_hit[LANES] && !entry_hit[LANES] &&
                           free_four && !demand_wanted;
  assign alloc_valid     = demand_alloc || prefetch_alloc;
  assign alloc_prefetch  = !demand_wanted;
  assign alloc_segment   = demand_wanted ? queue_segment : prefetch_segment;

  // Pins and holds, lane 0 or the replayed request
  logic [SLOTS-1:0] replay_onehot;
  logic             beat_update_hit;
  logic             beat_update_go;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      replay_onehot[s] = (replay_slot == SLOT_BITS'(s));
    end
  end

  assign beat_update_hit = lane_commit[0] && is_update && update_hit;
  assign update_onehot   = replay_select ? replay_onehot : tag_onehot[0];

  // An update hit on lane 0 completes unless it waits for a hold. The slot's
  // one-hot match stands for the tag hit, so these strobes skip the 48-way OR.
  assign beat_update_go  = s1_ready && beat_go && is_update && !entry_hit[0] && !lane_held[0];
  assign open_commit     = replay_select ? (replay_done && replay_open) :
                                           (beat_update_go && update_open && !hold_full);
  assign close_commit    = replay_select ? (replay_done && replay_close) :
                                           (beat_update_go && !update_open);
  assign pin_inc         = replay_select ? (replay_done && replay_rmw) : (beat_update_hit && update_rmw);

  assign hold_alloc      = pin_inc;
  assign hold_slot       = replay_select ? replay_slot : tag_slot[0];
  assign hold_word       = replay_select ? replay_offset[7:1] : lane_word[0];
  assign hold_segment    = replay_select ? replay_segment : lane_segment[0];

  // Slot use, for the victim order. A lane that touches a slot counts as a
  // use even if it stalls.
  always_comb begin
    use_onehot = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_active[i] && !is_config) begin
        use_onehot = use_onehot | tag_onehot[i];
      end
    end
    if (replay_select && replay_installed) begin
      use_onehot = use_onehot | replay_onehot;
    end
  end

  // An open that hits the victim candidate could pin it at the same edge, so
  // the victim waits. A replayed open hits a held slot, never a victim.
  assign victim_block = beat_valid && is_update && update_open && tag_onehot[0][victim_slot];

  // ==========================================================================
  // Events, training and configuration
  // ==========================================================================
  assign config_valid = s1_ready && beat_go && is_config;

  assign event_bad_close    = replay_select ? (replay_done && replay_close_bad) :
                                              (lane_commit[0] && is_update && lane_respond[0] && update_close_bad);
  assign event_refused_open = replay_select ? (replay_done && replay_refused) :
                                              (beat_update_hit && update_refused);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      train_valid[i] = lane_commit[i] && is_lookup;
      train_lba[i]   = lane_lba[i];
    end
  end

  // ==========================================================================
  // Stage-1 register load
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      s1_lane_valid[i]  = lane_respond[i];
      s1_lane_op[i]     = OP_READ;
      s1_lane_slot[i]   = tag_slot[i];
      s1_lane_word[i]   = lane_word[i];
      s1_lane_half[i]   = lane_lba[i][0];
      s1_lane_tag[i]    = lane_tag[i];
      s1_lane_status[i] = ST_OK;
      s1_lane_ppa[i]    = '0;
    end

    if (is_update) begin
      if (update_hit && update_rmw) begin
        s1_lane_op[0]  = OP_RMW;
        s1_lane_ppa[0] = update_ppa;
      end else begin
        s1_lane_op[0]     = OP_BYPASS;
        s1_lane_status[0] = (update_close_bad || update_refused) ? ST_REJECT : ST_OK;
      end
    end

    if (is_config) begin
      s1_lane_op[0]     = OP_BYPASS;
      s1_lane_status[0] = config_addr_ok ? ST_OK : ST_REJECT;
      s1_lane_ppa[0]    = config_rdata;
    end

    // The replay takes its original lane
    if (replay_select) begin
      for (int i = 0; i < LANES; i++) begin
        s1_lane_valid[i]  = replay_ok && (replay_lane == 2'(i));
        s1_lane_slot[i]   = replay_slot;
        s1_lane_word[i]   = replay_offset[7:1];
        s1_lane_half[i]   = replay_offset[0];
        s1_lane_tag[i]    = replay_tag;
        s1_lane_ppa[i]    = '0;
        if (!replay_installed) begin
          s1_lane_op[i]     = OP_BYPASS;
          s1_lane_status[i] = replay_fail_status;
        end else if (replay_lookup) begin
          s1_lane_op[i]     = OP_READ;
          s1_lane_status[i] = ST_OK;
        end else if (replay_rmw) begin
          s1_lane_op[i]     = OP_RMW;
          s1_lane_status[i] = ST_OK;
          s1_lane_ppa[i]    = replay_ppa;
        end else begin
          s1_lane_op[i]     = OP_BYPASS;
          s1_lane_status[i] = (replay_refused || replay_close_bad) ? ST_REJECT : ST_OK;
        end
      end
    end
  end

  assign s1_load = s1_ready && |s1_lane_valid;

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
      assert (!s1_load || s1_ready)
        else $error("l2p_request_ctrl: stage-1 load while held");
      assert ($onehot0(lane_ok & lane_queue))
        else $error("l2p_request_ctrl: two enqueues in one cycle");
      assert (lane_enqueue == (lane_ok & lane_queue))
        else $error("l2p_request_ctrl: enqueue strobe disagrees with the lanes");
      assert (!(replay_select && beat_pop))
        else $error("l2p_request_ctrl: beat popped during a replay");
      assert (replay_select || ((open_commit || close_commit) && tag_hit[0]) == beat_update_hit)
        else $error("l2p_request_ctrl: update strobe disagrees with lane 0");
      assert (!(s1_lane_valid[1] || s1_lane_valid[2] || s1_lane_valid[3]) ||
              (s1_lane_op[1] != OP_RMW && s1_lane_op[2] != OP_RMW && s1_lane_op[3] != OP_RMW))
        else $error("l2p_request_ctrl: update outside lane 0");
    end
  end

endmodule
