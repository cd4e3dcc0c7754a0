// ============================================================================
// l2p_clock_out.sv : forwarded clock through a matched delay cell
// ============================================================================
module l2p_clock_out (
  input  logic clk,
  output logic clk_out
);

  // The delay stands in for the clock-to-output of the data registers
  sg13g2_dlygate4sd2_1 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
