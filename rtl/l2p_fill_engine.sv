// ============================================================================
// l2p_fill_engine.sv : fill capture, fill ring and frame checker
// ============================================================================
module l2p_fill_engine
  import l2p_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  fill_clk,
  input  logic                  core_reset,
  input  logic                  fill_reset_core,
  input  logic                  fill_reset_fill,
  input  logic                  scan_mode,

  // Flash PHY
  input  logic [31:0]           fill_data,
  input  logic                  fill_valid,

  // Fetch order and install
  input  logic                  fill_expect_valid,
  input  logic [SLOT_BITS-1:0]  fill_expect_slot,
  input  logic [SEG_BITS-1:0]   fill_expect_segment,
  output logic                  fill_done_valid,
  output logic                  fill_done_crc_ok,
  output logic                  fill_orphan,

  // Map cache writes
  output logic                  fill_write_valid,
  output logic [SLOT_BITS-1:0]  fill_write_slot,
  output logic [WORD_BITS-1:0]  fill_write_word,
  output logic [DATA_BITS-1:0]  fill_write_data,

  output logic                  event_unexpected_beat
);

  localparam logic [8:0] TRAILER_BEAT = 9'(FILL_BEATS - 1);

  // Reads pause after each trailer until the fetch-order FIFO shows its next
  // head, which appears one or two cycles after fill_done_valid.
  localparam logic [2:0] HOLD_CYCLES  = 3'd4;

  // A frame that starts this soon after a core reset was sent for a fetch
  // issued before it, because the crossing takes longer than the reset.
  localparam logic [3:0] GRACE_CYCLES = 4'd8;

  // The write pointer is cleared by the fill-domain reset and needs this long
  // after the core-side release to cross.
  localparam logic [2:0] ALIGN_CYCLES = 3'd4;

  // ==========================================================================
  // Fill domain: capture and ring write
  // ==========================================================================
  logic [31:0] capture_data;
  logic        capture_valid;

  always_ff @(negedge fill_clk) begin
    capture_data  <= fill_data;
    capture_valid <= fill_valid;
  end

  logic [31:0] stage_data;
  logic        stage_valid;

  always_ff @(posedge fill_clk) begin
    stage_data <= capture_data;
    if (fill_reset_fill) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= capture_valid;
    end
  end

  // Write pointer
  logic                write_enable;
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_binary_next;
  logic [PTR_BITS-1:0] write_gray;

  assign write_enable      = stage_valid & ~fill_reset_fill;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge fill_clk) begin
    if (fill_reset_fill) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ==========================================================================
  // Fill ring
  // ==========================================================================
  logic                 read_issue;
  logic [PTR_BITS-1:0]  read_binary;
  logic [31:0]          ring_rdata;

  l2p_sram_tp u_ring (
    .scan_mode (scan_mode),
    .a_clk     (core_clk),
    .a_enable  (read_issue),
    .a_write   (1'b0),
    .a_addr    (read_binary[RING_BITS-1:0]),
    .a_wdata   (32'd0),
    .a_rdata   (ring_rdata),
    .b_clk     (fill_clk),
    .b_enable  (write_enable),
    .b_write   (1'b1),
    .b_addr    (write_binary[RING_BITS-1:0]),
    .b_wdata   (stage_data),
    .b_rdata   ()
  );

  // ==========================================================================
  // Core side: read pointer
  // ==========================================================================
  logic [PTR_BITS-1:0] write_core;

  l2p_ptr_sync #(
    .WIDTH (PTR_BITS)
  ) u_write_sync (
    .clk     (core_clk),
    .gray_in (write_gray),
    .binary  (write_core)
  );

  // Alignment after a fill reset
  logic [2:0] align_count;
  logic       aligning;

  assign aligning = fill_reset_core | (align_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (fill_reset_core) begin
      align_count <= ALIGN_CYCLES;
    end else if (align_count != 3'd0) begin
      align_count <= align_count - 1'b1;
    end
  end

  // Grace after a core reset
  logic [3:0] grace_count;
  logic       grace;

  assign grace = core_reset | (grace_count != 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grace_count <= GRACE_CYCLES;
    end else if (grace_count != 4'd0) begin
      grace_count <= grace_count - 1'b1;
    end
  end

  // Read issue
  logic [2:0] hold_count;

  assign read_issue = ~aligning & (hold_count == 3'd0) & (write_core != read_binary);

  always_ff @(posedge core_clk) begin
    if (aligning) begin
      read_binary <= write_core;
    end else if (read_issue) begin
      read_binary <= read_binary + 1'b1;
    end
  end

  // ==========================================================================
  // Core side: frame tracking at read issue
  // ==========================================================================
  // beat_count survives a core reset, so a frame cut by it is still read to
  // its end (orphan frame).
  logic [8:0]          beat_count;
  logic                frame_matched;
  logic                frame_orphan;
  logic [SLOT_BITS-1:0] frame_slot;

  logic frame_start;
  logic start_orphan;
  logic start_matched;
  logic start_discard;
  logic frame_beat;
  logic trailer_issue;

  assign frame_start   = read_issue & (beat_count == 9'd0);
  assign start_orphan  = frame_start & grace;
  assign start_matched = frame_start & ~grace & fill_expect_valid;
  assign start_discard = frame_start & ~grace & ~fill_expect_valid;
  assign frame_beat    = read_issue & (beat_count != 9'd0);
  assign trailer_issue = frame_beat & (beat_count == TRAILER_BEAT);

  always_ff @(posedge core_clk) begin
    if (fill_reset_core) begin
      beat_count <= 9'd0;
    end else if (start_orphan | start_matched) begin
      beat_count <= 9'd1;
    end else if (trailer_issue) begin
      beat_count <= 9'd0;
    end else if (frame_beat) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_reset_core | core_reset) begin
      frame_matched <= 1'b0;
    end else if (start_matched) begin
      frame_matched <= 1'b1;
    end else if (trailer_issue) begin
      frame_matched <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_reset_core) begin
      frame_orphan <= 1'b0;
    end else if (start_orphan) begin
      frame_orphan <= 1'b1;
    end else if (trailer_issue) begin
      frame_orphan <= 1'b0;
    end else if (core_reset & (beat_count != 9'd0)) begin
      frame_orphan <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_reset_core) begin
      hold_count <= 3'd0;
    end else if (trailer_issue) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_matched) begin
      frame_slot <= fill_expect_slot;
    end
  end

  assign fill_orphan = frame_orphan | (grace_count != 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_unexpected_beat <= 1'b0;
    end else begin
      event_unexpected_beat <= start_discard;
    end
  end

  // ==========================================================================
  // Core side: read pipeline
  // ==========================================================================
  logic       issue_used;
  logic [8:0] issue_index;
  logic       read_used;
  logic [8:0] read_index;
  logic       beat_used;
  logic [8:0] beat_index;
  logic [31:0] beat_data;

  assign issue_used  = start_matched | (frame_beat & frame_matched & ~core_reset);
  assign issue_index = frame_start ? 9'd0 : beat_count;

  always_ff @(posedge core_clk) begin
    if (fill_reset_core | core_reset) begin
      read_used <= 1'b0;
      beat_used <= 1'b0;
    end else begin
      read_used <= issue_used;
      beat_used <= read_used;
    end
  end

  always_ff @(posedge core_clk) begin
    read_index <= issue_index;
    beat_index <= read_index;
  end

  // Ring data straight into flops
  always_ff @(posedge core_clk) begin
    beat_data <= ring_rdata;
  end

  // ==========================================================================
  // Core side: CRC, word pairing, install
  // ==========================================================================
  logic        beat_live;
  logic        beat_odd;
  logic        beat_trailer;
  logic [31:0] crc;
  logic [31:0] crc_header;
  logic [31:0] crc_next;
  logic [PPA_BITS-1:0] even_ppa;

  assign beat_live    = beat_used & ~core_reset & ~fill_reset_core;
  assign beat_odd     = beat_index[0];
  assign beat_trailer = beat_index[8];

  // The header word is taken at the read of beat 0, two cycles before the
  // beat itself. The previous trailer has been checked by then.
  l2p_crc32 u_header_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    ({8'h00, fill_expect_segment}),
    .crc_out (crc_header)
  );

  l2p_crc32 u_frame_crc (
    .crc_in  (crc),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge core_clk) begin
    if (start_matched) begin
      crc <= crc_header;
    end else if (beat_live & ~beat_trailer) begin
      crc <= crc_next;
    end
    if (beat_live & ~beat_odd & ~beat_trailer) begin
      even_ppa <= beat_data[PPA_BITS-1:0];
    end
  end

  // Cache word of two PPAs, spare bit 0
  always_ff @(posedge core_clk) begin
    if (core_reset | fill_reset_core) begin
      fill_write_valid <= 1'b0;
    end else begin
      fill_write_valid <= beat_live & beat_odd;
    end
    if (beat_live & beat_odd) begin
      fill_write_slot <= frame_slot;
      fill_write_word <= beat_index[WORD_BITS:1];
      fill_write_data <= {1'b0, beat_data[PPA_BITS-1:0], even_ppa};
    end
  end

  // Trailer check
  always_ff @(posedge core_clk) begin
    if (core_reset | fill_reset_core) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= beat_live & beat_trailer;
    end
    fill_done_crc_ok <= beat_data == ~crc;
  end

endmodule
