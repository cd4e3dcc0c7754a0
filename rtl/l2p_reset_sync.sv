// ============================================================================
// l2p_reset_sync.sv : reset pin to a synchronous active-high reset
// ============================================================================
module l2p_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic meta;
  logic held;

  // Both edges are synchronized, so the domain enters and leaves reset on a clock edge
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // Shift mode: follow the pin, which the tester holds inactive
  assign reset = scan_mode ? ~rst_n : ~held;

endmodule
