// ============================================================================
// l2p_stream_detect.sv : sequential-run detector and prefetch candidate
// ============================================================================
module l2p_stream_detect
  import l2p_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [3:0]           train_valid,
  input  logic [3:0][31:0]     train_lba,

  input  logic                 prefetch_enable,
  input  logic [1:0]           prefetch_depth,

  output logic                 prefetch_valid,
  output logic [SEG_BITS-1:0]  prefetch_segment
);

  localparam int POINTER_BITS = $clog2(NUM_STREAMS);

  // ==========================================================================
  // Training register
  // ==========================================================================
  // train_valid settles late in the stage-1 cycle, so the lanes are
  // registered before they are matched, and training is one cycle later
  logic [3:0]       lane_valid;
  logic [3:0][31:0] lane_lba;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'b0000;
    end else begin
      lane_valid <= train_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_lba <= train_lba;
  end

  // ==========================================================================
  // Trackers
  // ==========================================================================
  logic [NUM_STREAMS-1:0]                matched;
  logic [NUM_STREAMS-1:0]                offer;
  logic [NUM_STREAMS-1:0]                replace;
  logic [NUM_STREAMS-1:0]                present;
  logic [NUM_STREAMS-1:0][SEG_BITS-1:0]  segment;
  logic [NUM_STREAMS-1:0][1:0]           lead;
  logic [31:0]                           replace_next;

  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_tracker
    l2p_stream_tracker u_tracker (
      .clk               (clk),
      .reset             (reset),
      .lane_valid        (lane_valid),
      .lane_lba          (lane_lba),
      .replace           (replace[t]),
      .replace_next      (replace_next),
      .present           (present[t]),
      .prefetch_depth    (prefetch_depth),
      .matched           (matched[t]),
      .offer             (offer[t]),
      .segment           (segment[t]),
      .lead              (lead[t])
    );
  end

  // ==========================================================================
  // Replacement
  // ==========================================================================
  // With no lane on any run, the newest lane starts one in the tracker
  // under the round-robin pointer
  logic                    start_run;
  logic [POINTER_BITS-1:0] victim;

  assign start_run = (|lane_valid) & ~(|matched);

  logic [31:0] newest_lba;

  always_comb begin
    newest_lba = lane_lba[0];
    for (int i = 1; i < 4; i++) begin
      if (lane_valid[i]) begin
        newest_lba = lane_lba[i];
      end
    end
  end

  assign replace_next = newest_lba + 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (start_run) begin
      victim <= (victim == POINTER_BITS'(NUM_STREAMS - 1)) ? '0 : victim + 1'b1;
    end
  end

  for (genvar t = 0; t < NUM_STREAMS; t++) begin : g_replace
    assign replace[t] = start_run & (victim == POINTER_BITS'(t));
  end

  // ==========================================================================
  // Candidate
  // ==========================================================================
  // The lowest-numbered tracker with an offer is taken, and the candidate
  // register presents it for one cycle
  logic                 candidate_valid;
  logic [SEG_BITS-1:0]  candidate_segment;
  logic [SEG_BITS-1:0]  chosen_segment;
  logic [1:0]           chosen_lead;

  always_comb begin
    logic seen;
    seen           = 1'b0;
    chosen_segment = '0;
    chosen_lead    = '0;
    for (int t = 0; t < NUM_STREAMS; t++) begin
      present[t] = prefetch_enable & offer[t] & ~seen;
      seen       = seen | offer[t];
      if (present[t]) begin
        chosen_segment = chosen_segment | segment[t];
        chosen_lead    = chosen_lead | lead[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |present;
    end
  end

  always_ff @(posedge clk) begin
    candidate_segment <= chosen_segment + SEG_BITS'(chosen_lead) + SEG_BITS'(1);
  end

  // A CONTROL write that clears prefetch enable also stops the candidate
  // already in the register
  assign prefetch_valid   = candidate_valid & prefetch_enable;
  assign prefetch_segment = candidate_segment;

endmodule
