// ============================================================================
// l2p_stream_tracker.sv : one sequential-run tracker
// ============================================================================
module l2p_stream_tracker
  import l2p_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [3:0]               lane_valid,
  input  logic [3:0][31:0]         lane_lba,

  input  logic                     replace,
  input  logic [31:0]              replace_next,
  input  logic                     present,
  input  logic [1:0]               prefetch_depth,

  output logic                     matched,
  output logic                     offer,
  output logic [SEG_BITS-1:0]      segment,
  output logic [1:0]               lead
);

  // ==========================================================================
  // State
  // ==========================================================================
  // The last segment prefetched is kept as its distance beyond the segment
  // of next (lead_count, 0 to 4). A distance below 0 acts as 0, so it is
  // clamped there.
  logic        valid;
  logic [31:0] next;
  logic [1:0]  hits;
  logic [2:0]  lead_count;

  // ==========================================================================
  // Window match
  // ==========================================================================
  // L - next lies in 0..3 when the 4-aligned blocks are equal and the low
  // bits do not fall behind, or when L is in the following block and they do
  logic [29:0]     block;
  logic [29:0]     block_after;
  logic [1:0]      low;
  logic [3:0]      hit;
  logic [3:0]      crossing;
  logic [3:0][1:0] distance;

  assign block       = next[31:2];
  assign block_after = block + 30'd1;
  assign low         = next[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic same_block;
    logic following_block;
    logic low_ahead;

    assign same_block      = lane_lba[i][31:2] == block;
    assign following_block = lane_lba[i][31:2] == block_after;
    assign low_ahead       = lane_lba[i][1:0] >= low;
    assign hit[i]          = valid & lane_valid[i] & (low_ahead ? same_block : following_block);
    assign distance[i]     = lane_lba[i][1:0] - low;

    // L + 1 lies in the block after that of next
    assign crossing[i]     = ~low_ahead | (lane_lba[i][1:0] == 2'b11);
  end

  // ==========================================================================
  // Advance
  // ==========================================================================
  // The new next is the farthest matching L plus 1, built from the block of
  // next or the one after it. The farthest L carries into the next block (or
  // segment) whenever any matching L does.
  logic [1:0]  farthest_distance;
  logic        block_step;
  logic        segment_step;
  logic [1:0]  low_after;

  always_comb begin
    farthest_distance = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (hit[i] && distance[i] > farthest_distance) begin
        farthest_distance = distance[i];
      end
    end
  end

  assign matched      = |hit;
  assign block_step   = |(hit & crossing);
  assign segment_step = block_step & (&block[5:0]);
  assign low_after    = low + farthest_distance + 2'd1;

  // ==========================================================================
  // Update
  // ==========================================================================
  logic [2:0] lead_presented;

  assign lead_presented = lead_count + 3'(present);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (replace) begin
      valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      next       <= replace_next;
      hits       <= 2'b00;
      lead_count <= 3'd0;
    end else if (matched) begin
      next       <= {block_step ? block_after : block, low_after};
      hits       <= {hits[0], 1'b1};
      lead_count <= (segment_step && lead_presented != 3'd0) ? lead_presented - 3'd1 : lead_presented;
    end else begin
      lead_count <= lead_presented;
    end
  end

  // ==========================================================================
  // Prefetch offer
  // ==========================================================================
  // Two matched cycles confirm the run. It offers the segment after the last
  // one prefetched while that stays within prefetch_depth + 1 of next.
  assign offer   = valid & hits[1] & (lead_count <= {1'b0, prefetch_depth});
  assign segment = next[31:8];
  assign lead    = lead_count[1:0];

endmodule
