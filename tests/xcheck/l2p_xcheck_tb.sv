// ============================================================================
// l2p_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps
module l2p_xcheck_tb;

  // Clocks
  logic core_clk   = 1'b0;
  logic fill_clk   = 1'b0;
  logic wb_ref_clk = 1'b0;

  always #3.846 core_clk   = ~core_clk;
  always #5.000 fill_clk   = ~fill_clk;
  always #5.007 wb_ref_clk = ~wb_ref_clk;

  // Stimulus held quiet
  logic           core_rst_n = 1'b0;
  logic           fill_rst_n = 1'b0;
  logic           wb_rst_n   = 1'b0;
  logic           cmd_ready;
  logic [3:0]     disp_valid;
  logic [31:0]    disp_tag;
  logic [111:0]   disp_ppa;
  logic [7:0]     disp_status;
  logic           disp_fetch_valid;
  logic [23:0]    disp_fetch_segment;
  logic [31:0]    wb_data;
  logic           wb_valid;
  logic           wb_clk_out;
  logic [15:0]    scan_out;

  l2p_top dut (
    .core_clk           (core_clk),
    .fill_clk           (fill_clk),
    .wb_ref_clk         (wb_ref_clk),
    .scan_clk           (1'b0),
    .core_rst_n         (core_rst_n),
    .fill_rst_n         (fill_rst_n),
    .wb_rst_n           (wb_rst_n),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .cmd_valid          (1'b0),
    .cmd_ready          (cmd_ready),
    .cmd_type           (2'd0),
    .cmd_lane_valid     (4'd0),
    .cmd_data           (160'd0),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_ppa           (disp_ppa),
    .disp_status        (disp_status),
    .disp_fetch_valid   (disp_fetch_valid),
    .disp_fetch_segment (disp_fetch_segment),
    .fill_data          (32'd0),
    .fill_valid         (1'b0),
    .wb_data            (wb_data),
    .wb_valid           (wb_valid),
    .wb_clk_out         (wb_clk_out)
  );

  // Control outputs sampled on every core edge once reset has acted
  int unsigned cycles   = 0;
  int unsigned unknowns = 0;
  bit          checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown({cmd_ready, disp_valid, disp_fetch_valid})) begin
        unknowns++;
        $display("XCHECK unknown core control output at %0t: cmd_ready=%b disp_valid=%b disp_fetch_valid=%b",
                 $time, cmd_ready, disp_valid, disp_fetch_valid);
      end
    end
  end

  always @(posedge wb_ref_clk) begin
    if (checking && $isunknown(wb_valid)) begin
      unknowns++;
      $display("XCHECK unknown wb_valid at %0t", $time);
    end
  end

  // Reset sequence
  initial begin
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      fill_rst_n = 1'b1;
      wb_rst_n   = 1'b1;
    end
    repeat (8) @(posedge fill_clk);
    core_rst_n = 1'b1;
    fill_rst_n = 1'b1;
    wb_rst_n   = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    if (cycles == 0)
      $error("XCHECK FAIL: nothing was sampled");
    else if (unknowns != 0)
      $error("XCHECK FAIL: %0d unknown samples in %0d cycles", unknowns, cycles);
    else
      $display("XCHECK PASS: %0d cycles, no unknown control output", cycles);
    $finish;
  end

endmodule
