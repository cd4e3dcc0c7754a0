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
  // Launch edge of wb_data and wb_valid
  // ==========================================================================
  // The output constraints take wb_data and wb_valid as launched with the
  // rising edge of wb_clk_out that leaves beside them, so each change of
  // either must fall in the time step of such an edge. +wb_clk_skew_ps=N
  // delays the clock as this check sees it, which must make it fail.
  real     clock_skew;
  logic    clock_seen;
  realtime rise_time;
  realtime change_time;
  bit      change_open;

  initial begin
    int skew_ps;
    if (!$value$plusargs("wb_clk_skew_ps=%d", skew_ps))
      skew_ps = 0;
    clock_skew  = real'(skew_ps) / 1000.0;
    clock_seen  = 1'b0;
    rise_time   = -1.0;
    change_time = -1.0;
    change_open = 0;
  end

  always @(wb_clk_out) begin
    if (clock_skew > 0.0)
      clock_seen <= #(clock_skew) wb_clk_out;
    else
      clock_seen = wb_clk_out;
  end

  function automatic void check_launch();
    assert (!change_open || change_time == $realtime)
      else begin
        $error("wb_data or wb_valid changed at %0.3f ns with no rising edge of wb_clk_out", change_time);
        report_error($sformatf("write-back output change at %0.3f ns off the wb_clk_out edge", change_time));
      end
    change_open = 0;
  endfunction

  always @(posedge clock_seen) begin
    check_launch();
    rise_time = $realtime;
  end

  always @(wb_data or wb_valid) begin
    if (armed) begin
      check_launch();
      if (rise_time != $realtime) begin
        change_open = 1;
        change_time = $realtime;
      end
    end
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
