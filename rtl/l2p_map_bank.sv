// ============================================================================
// l2p_map_bank.sv : map cache bank with gated clocks and read capture
// ============================================================================
module l2p_map_bank
  import l2p_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 access,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [CODE_BITS-1:0] wdata,
  output logic [CODE_BITS-1:0] rdata
);

  logic                 sram_clk;
  logic                 capture_clk;
  logic                 read_done;
  logic [CODE_BITS-1:0] dout;

  // SRAM
  l2p_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  l2p_sram_sp u_sram (
    .clk       (sram_clk),
    .scan_mode (scan_mode),
    .enable    (access),
    .write     (write),
    .addr      (row),
    .wdata     (wdata),
    .rdata     (dout)
  );

  // Read capture
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= access & ~write;
    end
  end

  l2p_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // DOUT goes straight into these flops because the macro's clock-to-output
  // leaves no room for logic in front of them.
  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
