// ============================================================================
// l2p_hold_table.sv : same-word holds of outstanding updates
// ============================================================================
module l2p_hold_table
  import l2p_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Beat lanes, compared by segment
  input  logic [LANES-1:0][SEG_BITS-1:0]   lane_segment,
  input  logic [LANES-1:0][WORD_BITS-1:0]  lane_word,
  output logic [LANES-1:0]                 lane_held,

  // Replayed request, compared by slot
  input  logic [SLOT_BITS-1:0]             query_slot,
  input  logic [WORD_BITS-1:0]             query_word,
  output logic                             query_held,

  // Allocation at an update commit
  output logic                             full,
  output logic [2:0]                       free_id,
  input  logic                             alloc_valid,
  input  logic [SLOT_BITS-1:0]             alloc_slot,
  input  logic [WORD_BITS-1:0]             alloc_word,
  input  logic [SEG_BITS-1:0]              alloc_segment,

  // Write issued by the map cache
  input  logic                             done_valid,
  input  logic [2:0]                       done_id,

  // Slots with an outstanding write, never victims
  output logic [SLOTS-1:0]                 slot_busy
);

  logic [HOLD_DEPTH-1:0]                   valid;
  logic [SLOT_BITS-1:0]                    slot     [HOLD_DEPTH];
  logic [WORD_BITS-1:0]                    word     [HOLD_DEPTH];
  logic [SEG_BITS-1:0]                     segment  [HOLD_DEPTH];

  // Free entry
  assign full = &valid;

  always_comb begin
    free_id = '0;
    for (int k = HOLD_DEPTH - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        free_id = 3'(k);
      end
    end
  end

  // Match
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_held[i] = 1'b0;
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        if (valid[k] && segment[k] == lane_segment[i] && word[k] == lane_word[i]) begin
          lane_held[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    query_held = 1'b0;
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      if (valid[k] && slot[k] == query_slot && word[k] == query_word) begin
        query_held = 1'b1;
      end
    end
  end

  always_comb begin
    slot_busy = '0;
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (valid[k] && slot[k] == SLOT_BITS'(s)) begin
          slot_busy[s] = 1'b1;
        end
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        if (done_valid && done_id == 3'(k)) begin
          valid[k] <= 1'b0;
        end
        if (alloc_valid && free_id == 3'(k)) begin
          valid[k] <= 1'b1;
        end
      end
    end
  end

  // The free entry takes the fields every cycle, only its valid bit waits
  // for the late allocation strobe
  always_ff @(posedge clk) begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      if (!valid[k] && free_id == 3'(k)) begin
        slot[k]    <= alloc_slot;
        word[k]    <= alloc_word;
        segment[k] <= alloc_segment;
      end
    end
  end

  // Checks start after the first reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!alloc_valid || !full)
        else $error("l2p_hold_table: allocation while full");
      assert (!done_valid || valid[done_id])
        else $error("l2p_hold_table: release of a free entry");
    end
  end

endmodule
