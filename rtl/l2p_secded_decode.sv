// ============================================================================
// l2p_secded_decode.sv : (64,57) extended Hamming decoder and corrector
// ============================================================================
module l2p_secded_decode
  import l2p_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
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

  logic [5:0] syndrome;
  logic       parity_error;

  // Syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < CODE_BITS; position++) begin
        if (position[check]) begin
          syndrome[check] = syndrome[check] ^ code[position];
        end
      end
    end
    parity_error = ^code;
  end

  // A single error is corrected where the syndrome points; a zero syndrome
  // with bad parity is an error in the parity bit and leaves the data alone.
  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      data[index] = code[data_position(index)];
      if (parity_error && syndrome == 6'(data_position(index))) begin
        data[index] = ~code[data_position(index)];
      end
    end
  end

  assign corrected     = parity_error;
  assign uncorrectable = ~parity_error & (syndrome != 6'd0);

endmodule
