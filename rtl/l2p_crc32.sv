// ============================================================================
// l2p_crc32.sv : CRC-32 step over one 32-bit word
// ============================================================================
module l2p_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  // Reflected polynomial 0x04C11DB7, bytes least significant first
  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] bit_serial(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;

    state = crc;
    for (int i = 0; i < 32; i++) begin
      state = (state >> 1) ^ ((state[0] ^ word[i]) ? POLY : 32'd0);
    end
    return state;
  endfunction

  // Column b of the step matrix is the step applied to input bit b alone
  function automatic logic [31:0][63:0] step_matrix();
    logic [31:0][63:0] matrix;
    logic [63:0]       unit;
    logic [31:0]       column;

    matrix = '0;
    for (int b = 0; b < 64; b++) begin
      unit   = 64'd1 << b;
      column = bit_serial(unit[31:0], unit[63:32]);
      for (int i = 0; i < 32; i++) begin
        matrix[i][b] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][63:0] MATRIX = step_matrix();

  // One balanced parity tree per output bit
  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc_out[i] = ^({data, crc_in} & MATRIX[i]);
  end

endmodule
