// ============================================================================
// l2p_tag_array.sv : segment tags, pins and victim choice
// ============================================================================
module l2p_tag_array
  import l2p_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Match, lanes 0 to 3 and the prefetch candidate on port 4
  input  logic [LANES:0][SEG_BITS-1:0]    match_segment,
  output logic [LANES:0][SLOTS-1:0]       match_onehot,
  output logic [LANES:0]                  match_hit,
  output logic [LANES-1:0][SLOT_BITS-1:0] match_slot,

  // Pin state of the lane 0 hit and of a queried slot
  output logic                            lane_pin_zero,
  output logic                            lane_pin_max,
  input  logic [SLOT_BITS-1:0]            query_slot,
  output logic                            query_pin_zero,
  output logic                            query_pin_max,
  output logic                            pin_limit,

  // Stage 1 commit
  input  logic [SLOTS-1:0]                use_onehot,
  input  logic [SLOTS-1:0]                update_onehot,
  input  logic                            open_commit,
  input  logic                            close_commit,

  // Victim candidate
  input  logic [SLOTS-1:0]                hold_busy,
  output logic                            victim_valid,
  output logic                            victim_dirty,
  output logic [SLOT_BITS-1:0]            victim_slot,
  output logic [SEG_BITS-1:0]             victim_segment,
  input  logic                            victim_commit,

  // Slot life
  input  logic                            evict_done_valid,
  input  logic [SLOT_BITS-1:0]            evict_done_slot,
  input  logic                            fetch_issue_valid,
  input  logic [SLOT_BITS-1:0]            fetch_issue_slot,
  input  logic                            install_valid,
  input  logic                            install_ok,
  input  logic [SLOT_BITS-1:0]            install_slot,
  input  logic [SEG_BITS-1:0]             install_segment,
  input  logic                            abort,
  input  logic                            release_valid,
  input  logic [SLOT_BITS-1:0]            release_slot,

  // Status
  output logic [SLOTS-1:0]                slot_held,
  output logic [5:0]                      status_resident,
  output logic [5:0]                      status_pinned
);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_RESERVED = 3'd1;
  localparam logic [2:0] SLOT_FETCHING = 3'd2;
  localparam logic [2:0] SLOT_EVICTING = 3'd3;
  localparam logic [2:0] SLOT_VALID    = 3'd4;

  // Victim kinds, in order of preference
  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_DIRTY = 2'd1;
  localparam logic [1:0] KIND_CLEAN = 2'd2;
  localparam logic [1:0] KIND_FREE  = 2'd3;

  localparam int AGE_BITS  = 5;
  localparam int KEY_BITS  = 2 + AGE_BITS;

  logic [2:0]            state    [SLOTS];
  logic [SEG_BITS-1:0]   segment  [SLOTS];
  logic [3:0]            pin      [SLOTS];
  logic [AGE_BITS-1:0]   age      [SLOTS];
  logic [SLOTS-1:0]      dirty;
  logic [SLOTS-1:0]      held;
  logic [SLOTS-1:0]      used;

  logic [SLOTS-1:0]      resident;
  logic [SLOTS-1:0]      pin_zero;
  logic [SLOTS-1:0]      pin_one;
  logic [SLOTS-1:0]      pin_max;
  logic [5:0]            pinned_count;
  logic [5:0]            resident_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      resident[s] = (state[s] == SLOT_VALID);
      pin_zero[s] = (pin[s] == 4'd0);
      pin_one[s]  = (pin[s] == 4'd1);
      pin_max[s]  = (pin[s] == 4'd15);
    end
  end

  assign slot_held       = held;
  assign status_resident = resident_count;
  assign status_pinned   = pinned_count;
  assign pin_limit       = (pinned_count >= 6'(PIN_SLOT_MAX));

  // An open is refused, and a close is bad, by the pin count of its own slot,
  // so the pin update does not wait for the lane's refusal
  logic [SLOTS-1:0]      pin_inc;
  logic [SLOTS-1:0]      pin_dec;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pin_inc[s] = update_onehot[s] && open_commit && !(pin_max[s] || (pin_zero[s] && pin_limit));
      pin_dec[s] = update_onehot[s] && close_commit && !pin_zero[s];
    end
  end

  // ==========================================================================
  // Match
  // ==========================================================================
  always_comb begin
    for (int p = 0; p <= LANES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        match_onehot[p][s] = resident[s] && (segment[s] == match_segment[p]);
      end
      match_hit[p] = |match_onehot[p];
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      match_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        match_slot[p] = match_slot[p] | ({SLOT_BITS{match_onehot[p][s]}} & SLOT_BITS'(s));
      end
    end
  end

  assign lane_pin_zero  = |(match_onehot[0] & pin_zero);
  assign lane_pin_max   = |(match_onehot[0] & pin_max);
  assign query_pin_zero = pin_zero[query_slot];
  assign query_pin_max  = pin_max[query_slot];

  // ==========================================================================
  // Victim candidate
  // ==========================================================================
  // Kind and age form one key. The largest key wins, and ties go to the lower
  // slot. The search is a tree over four registered stages, so the candidate
  // can be four cycles old and its kind is checked again when it is taken.
  localparam int PICK_BITS = KEY_BITS + SLOT_BITS;

  // Written as a sum of products so that synthesis does not build a ripple
  // comparator
  function automatic logic greater(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
    logic result;
    logic equal_above;
    result      = 1'b0;
    equal_above = 1'b1;
    for (int k = KEY_BITS - 1; k >= 0; k--) begin
      result      = result | (equal_above & a[k] & ~b[k]);
      equal_above = equal_above & ~(a[k] ^ b[k]);
    end
    return result;
  endfunction

  function automatic logic [PICK_BITS-1:0] pick(input logic [PICK_BITS-1:0] low,
                                                input logic [PICK_BITS-1:0] high);
    return greater(high[PICK_BITS-1 -: KEY_BITS], low[PICK_BITS-1 -: KEY_BITS]) ? high : low;
  endfunction

  logic [1:0]            kind     [SLOTS];
  logic [PICK_BITS-1:0]  leaf     [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      kind[s] = KIND_NONE;
      if (!held[s] && state[s] == SLOT_FREE) begin
        kind[s] = KIND_FREE;
      end else if (!held[s] && !hold_busy[s] && resident[s] && pin_zero[s]) begin
        kind[s] = dirty[s] ? KIND_DIRTY : KIND_CLEAN;
      end
      leaf[s] = {kind[s], age[s], SLOT_BITS'(s)};
    end
  end

  logic [PICK_BITS-1:0]  level_1  [SLOTS / 2];
  logic [PICK_BITS-1:0]  stage_a  [SLOTS / 2];
  logic [PICK_BITS-1:0]  level_2  [SLOTS / 4];
  logic [PICK_BITS-1:0]  level_3  [SLOTS / 8];
  logic [PICK_BITS-1:0]  stage_b  [SLOTS / 8];
  logic [PICK_BITS-1:0]  level_4  [SLOTS / 16];
  logic [PICK_BITS-1:0]  level_5;
  logic [PICK_BITS-1:0]  stage_c  [2];
  logic [PICK_BITS-1:0]  level_6;
  logic [1:0]            c_kind;
  logic [SLOT_BITS-1:0]  c_slot;

  // Stage A: 48 slots to 24
  always_comb begin
    for (int k = 0; k < SLOTS / 2; k++) begin
      level_1[k] = pick(leaf[2 * k], leaf[2 * k + 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS / 2; k++) begin
      stage_a[k] <= level_1[k];
    end
  end

  // Stage B: 24 to 6
  always_comb begin
    for (int k = 0; k < SLOTS / 4; k++) begin
      level_2[k] = pick(stage_a[2 * k], stage_a[2 * k + 1]);
    end
    for (int k = 0; k < SLOTS / 8; k++) begin
      level_3[k] = pick(level_2[2 * k], level_2[2 * k + 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS / 8; k++) begin
      stage_b[k] <= level_3[k];
    end
  end

  // Stage C: 6 to 2
  always_comb begin
    for (int k = 0; k < SLOTS / 16; k++) begin
      level_4[k] = pick(stage_b[2 * k], stage_b[2 * k + 1]);
    end
    level_5 = pick(level_4[0], level_4[1]);
  end

  always_ff @(posedge clk) begin
    stage_c[0] <= level_5;
    stage_c[1] <= level_4[2];
  end

  // Stage D: final winner
  assign level_6 = pick(stage_c[0], stage_c[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      c_kind <= KIND_NONE;
    end else begin
      c_kind <= level_6[PICK_BITS-1 -: 2];
    end
    c_slot <= level_6[SLOT_BITS-1:0];
  end

  logic [1:0] victim_kind_now;

  assign victim_kind_now = kind[c_slot];
  assign victim_slot     = c_slot;
  assign victim_valid    = (c_kind != KIND_NONE) && (victim_kind_now != KIND_NONE);
  assign victim_dirty    = (victim_kind_now == KIND_DIRTY);
  assign victim_segment  = segment[c_slot];

  // ==========================================================================
  // Slot updates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= SLOT_FREE;
        pin[s]   <= 4'd0;
        age[s]   <= '0;
      end
      dirty <= '0;
      held  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // Stage 1
        if (pin_inc[s]) begin
          pin[s]   <= pin[s] + 4'd1;
          dirty[s] <= 1'b1;
        end
        if (pin_dec[s]) begin
          pin[s] <= pin[s] - 4'd1;
        end
        if (used[s]) begin
          age[s] <= '0;
        end else if (victim_commit && age[s] != '1) begin
          age[s] <= age[s] + 1'b1;
        end

        // Victim reserved for an entry
        if (victim_commit && c_slot == SLOT_BITS'(s)) begin
          state[s] <= (victim_kind_now == KIND_DIRTY) ? SLOT_EVICTING : SLOT_RESERVED;
          held[s]  <= 1'b1;
        end

        // Eviction frame has left the write-back port
        if (evict_done_valid && evict_done_slot == SLOT_BITS'(s) && state[s] == SLOT_EVICTING) begin
          state[s] <= SLOT_RESERVED;
        end

        if (fetch_issue_valid && fetch_issue_slot == SLOT_BITS'(s)) begin
          state[s] <= SLOT_FETCHING;
        end

        if (install_valid && install_slot == SLOT_BITS'(s)) begin
          state[s] <= install_ok ? SLOT_VALID : SLOT_FREE;
          dirty[s] <= 1'b0;
          pin[s]   <= 4'd0;
          age[s]   <= '0;
        end

        if (abort && state[s] == SLOT_FETCHING) begin
          state[s] <= SLOT_FREE;
        end

        if (release_valid && release_slot == SLOT_BITS'(s)) begin
          held[s] <= 1'b0;
        end
      end
    end
  end

  // Slot use is applied one cycle late, which the victim order tolerates
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= use_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (install_valid && install_ok && install_slot == SLOT_BITS'(s)) begin
        segment[s] <= install_segment;
      end
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================
  logic becomes_pinned;
  logic becomes_unpinned;
  logic resident_gain;
  logic resident_loss;

  // Strobes last, after the 48-way OR of the match
  assign becomes_pinned   = open_commit && !pin_limit && |(update_onehot & pin_zero);
  assign becomes_unpinned = close_commit && |(update_onehot & pin_one);
  assign resident_gain    = install_valid && install_ok;
  assign resident_loss    = victim_commit && (victim_kind_now == KIND_CLEAN || victim_kind_now == KIND_DIRTY);

  always_ff @(posedge clk) begin
    if (reset) begin
      pinned_count   <= '0;
      resident_count <= '0;
    end else begin
      if (becomes_pinned && !becomes_unpinned) begin
        pinned_count <= pinned_count + 1'b1;
      end
      if (becomes_unpinned && !becomes_pinned) begin
        pinned_count <= pinned_count - 1'b1;
      end
      if (resident_gain && !resident_loss) begin
        resident_count <= resident_count + 1'b1;
      end
      if (resident_loss && !resident_gain) begin
        resident_count <= resident_count - 1'b1;
      end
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
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = s + 1; t < SLOTS; t++) begin
          assert (!(resident[s] && resident[t] && segment[s] == segment[t]))
            else $error("l2p_tag_array: slots %0d and %0d hold the same segment", s, t);
        end
        assert (!pin_inc[s] || (resident[s] && !pin_max[s]))
          else $error("l2p_tag_array: pin count of slot %0d passes 15", s);
        assert (!pin_dec[s] || (resident[s] && !pin_zero[s]))
          else $error("l2p_tag_array: pin count of slot %0d passes 0", s);
        assert (!(update_onehot[s] && (open_commit || close_commit)) || resident[s])
          else $error("l2p_tag_array: update of slot %0d that is not resident", s);
        assert (resident[s] || pin_zero[s])
          else $error("l2p_tag_array: slot %0d is pinned but not resident", s);
      end
      assert (pinned_count <= 6'(PIN_SLOT_MAX))
        else $error("l2p_tag_array: %0d slots pinned", pinned_count);
      assert (pinned_count == 6'($countones(~pin_zero)))
        else $error("l2p_tag_array: pinned count %0d is wrong", pinned_count);
      assert (resident_count == 6'($countones(resident)))
        else $error("l2p_tag_array: resident count %0d is wrong", resident_count);
      assert ($onehot0(update_onehot))
        else $error("l2p_tag_array: more than one slot updated");
      if (fetch_issue_valid) begin
        assert (state[fetch_issue_slot] == SLOT_RESERVED && held[fetch_issue_slot])
          else $error("l2p_tag_array: fetch into slot %0d that is not reserved", fetch_issue_slot);
      end
      if (install_valid) begin
        assert (state[install_slot] == SLOT_FETCHING)
          else $error("l2p_tag_array: install into slot %0d that is not fetching", install_slot);
      end
      if (victim_commit) begin
        assert (victim_valid)
          else $error("l2p_tag_array: victim taken without a candidate");
        assert (pin_zero[c_slot] && !held[c_slot] && !hold_busy[c_slot] && state[c_slot] != SLOT_EVICTING)
          else $error("l2p_tag_array: victim slot %0d is pinned, held or evicting", c_slot);
      end
    end
  end

endmodule
