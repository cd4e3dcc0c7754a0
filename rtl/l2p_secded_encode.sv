// ============================================================================
// l2p_secded_encode.sv : (64,57) extended Hamming encoder
// ============================================================================
module l2p_secded_encode
  import l2p_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  // Codeword position of data bit index (positions that are not powers of two)
  function automatic int data_position(input int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 1; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  logic [CODE_BITS-1:0] spread;

  // Data bits in place
  always_comb begin
    spread = '0;
    for (int index = 0; index < DATA_BITS; index++) begin
      spread[data_position(index)] = data[index];
    end
  end

  // Check bits and overall parity
  always_comb begin
    code = spread;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < CODE_BITS; position++) begin
        if (position[check] && position != (1 << check)) begin
          code[1 << check] = code[1 << check] ^ spread[position];
        end
      end
    end
    code[0] = ^code[CODE_BITS-1:1];
  end

endmodule
