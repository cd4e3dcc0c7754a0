// ============================================================================
// l2p_ptr_sync.sv : Gray ring pointer into another clock domain
// ============================================================================
module l2p_ptr_sync #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary
);

  // Synchronizers, one per bit
  logic [WIDTH-1:0] gray_sync;

  // Never reset: the pointer is re-aligned by the reader instead
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    l2p_sync u_sync (
      .clk   (clk),
      .reset (1'b0),
      .d     (gray_in[i]),
      .q     (gray_sync[i])
    );
  end

  // Gray to binary, registered
  logic [WIDTH-1:0] binary_next;

  always_comb begin
    binary_next[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_next[i] = binary_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    binary <= binary_next;
  end

endmodule
