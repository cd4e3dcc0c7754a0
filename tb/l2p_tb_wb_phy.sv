// ============================================================================
// l2p_tb_wb_phy.sv : write-back PHY model, capture on the falling edge
// ============================================================================
module l2p_tb_wb_phy (
  input  logic        wb_ref_clk,
  input  logic        wb_clk_out,
  input  logic        wb_rst_n,
  input  logic [31:0] wb_data,
  input  logic        wb_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import l2p_ref_model::*;
  import l2p_tb_env::*;

  bit        armed;
  int        beat;
  bit [31:0] words [258];
  bit [23:0] segment;
  longint    started;
  int        low_edges;
  int        high_edges;
  bit        was_reset;
  bit        guard;

  initial begin
    armed           = 0;
    beat            = 0;
    low_edges       = 0;
    high_edges      = 0;
    was_reset       = 0;
    guard           = 0;
    wb_beat         = 0;
    wb_frames       = 0;
    wb_abandoned    = 0;
    wb_last_end     = -1;
    wb_frame_active = 0;
  end

  // ==========================================================================
  // Reset window of the write-back domain
  // ==========================================================================
  // wb_valid must be low from the third wb_ref_clk edge after wb_rst_n falls
  // until the domain has left reset, two edges after the release
  always @(posedge wb_ref_clk) begin
    if (!wb_rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 2)
        was_reset = 1;
    end else begin
      low_edges = 0;
      if (was_reset) begin
        high_edges++;
        if (high_edges > 2)
          was_reset = 0;
      end
    end
    guard = low_edges >= 3 || (was_reset && low_edges == 0);
  end

  // ==========================================================================
  // Frame capture
  // ==========================================================================
  function automatic void finish_frame();
    bit [31:0] data [256];
    bit [27:0] ppa [256];
    bit        well_formed;
    well_formed = 1;
    if (words[0][31:24] != 8'h00) begin
      report_error($sformatf("write-back header %h has bits [31:24] set", words[0]));
      well_formed = 0;
    end
    for (int k = 0; k < 256; k++) begin
      data[k] = words[k + 1];
      ppa[k]  = words[k + 1][27:0];
      if (words[k + 1][31:28] != 4'h0) begin
        report_error($sformatf("write-back beat %0d of segment %h has bits [31:28] set", k + 1, segment));
        well_formed = 0;
      end
    end
    if (frame_crc(segment, data) != words[257]) begin
      report_error($sformatf("write-back frame of segment %h fails its CRC (%h, expected %h)",
                      segment, words[257], frame_crc(segment, data)));
      well_formed = 0;
    end
    wb_frames++;
    wb_last_end = now;
    if (well_formed)
      frame_received(segment, ppa, started);
  endfunction

  always @(negedge wb_clk_out) begin
    if (guard && wb_valid === 1'b1)
      report_error("wb_valid is high while the write-back domain is in reset");
    if (!armed || !wb_rst_n) begin
      if (beat > 0)
        wb_abandoned++;
      beat = 0;
      wb_frame_active = 0;
    end else if (beat == 0) begin
      if (wb_valid) begin
        words[0]         = wb_data;
        segment          = wb_data[23:0];
        started          = now;
        beat             = 1;
        wb_frame_active  = 1;
        wb_frame_segment = segment;
        wb_frame_beat    = 0;
      end
    end else if (!wb_valid) begin
      report_error($sformatf("write-back frame of segment %h stops after %0d beats", segment, beat));
      beat = 0;
      wb_frame_active = 0;
    end else begin
      words[beat]   = wb_data;
      wb_frame_beat = beat;
      beat++;
      if (beat == 258) begin
        beat = 0;
        wb_frame_active = 0;
        finish_frame();
      end
    end
    wb_beat = beat;
  end

endmodule
