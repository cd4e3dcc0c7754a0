// ============================================================================
// l2p_scan_tb.sv : shift through every scan chain of a netlist
// ============================================================================
`timescale 1ns/1ps
module l2p_scan_tb;

  // Tester timing: scan_out is strobed before the falling edge of scan_clk and
  // scan_in changes after it, so that a chain whose falling-edge flops lead
  // delays each bit by exactly its length, as a chain of rising-edge flops does.
  localparam real PERIOD = 40.0;
  localparam real STROBE = 15.0;
  localparam real DRIVE  = 25.0;

  logic        scan_clk;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  always begin
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
    #(PERIOD / 2);
  end

  l2p_top dut (
    .core_clk           (1'b0),
    .fill_clk           (1'b0),
    .wb_ref_clk         (1'b0),
    .scan_clk           (scan_clk),
    .core_rst_n         (1'b1),
    .fill_rst_n         (1'b1),
    .wb_rst_n           (1'b1),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cmd_valid          (1'b0),
    .cmd_ready          (),
    .cmd_type           (2'd0),
    .cmd_lane_valid     (4'd0),
    .cmd_data           (160'd0),
    .disp_valid         (),
    .disp_tag           (),
    .disp_ppa           (),
    .disp_status        (),
    .disp_fetch_valid   (),
    .disp_fetch_segment (),
    .fill_data          (32'd0),
    .fill_valid         (1'b0),
    .wb_data            (),
    .wb_valid           (),
    .wb_clk_out         ()
  );

  // Chains of the netlist under test
  `include "chains.svh"

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int BLOCK = longest() + 16;
  localparam int CYCLES = 5 * BLOCK;

  // Patterns: zeros, ones, alternating, pseudo-random, then zeros to flush
  function automatic logic pattern(int chain, int cycle);
    int block = cycle / BLOCK;
    logic [31:0] state;
    case (block)
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return logic'((cycle + chain) % 2);
      3: begin
        state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101) ^ cycle * 32'h85eb_ca6b;
        state ^= state >> 15;
        state *= 32'h2c1b_3c6d;
        state ^= state >> 12;
        return state[7];
      end
      default: return 1'b0;
    endcase
  endfunction

  // Reset pins in shift mode
  int reset_errors = 0;

  always @(scan_clk) begin
    if (scan_mode === 1'b1 && reset_pins !== '1) begin
      reset_errors++;
      if (reset_errors <= 10) begin
        for (int pin = 0; pin < RESET_PIN_COUNT; pin++) begin
          if (reset_pins[pin] !== 1'b1) begin
            $error("reset pin %0d of the scan flops is %b while scan_mode is 1", pin, reset_pins[pin]);
            break;
          end
        end
      end
    end
  end

  // Shift and compare
  logic driven [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    automatic int failures = 0;
    logic expected;

    #(DRIVE);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(STROBE - DRIVE + PERIOD);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (driven[chain].size() > CHAIN_LENGTH[chain] - 1 && CHAIN_LENGTH[chain] > 0) begin
          expected = driven[chain].pop_front() ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #(DRIVE - STROBE);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        driven[chain].push_back(scan_in[chain]);
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: length %4d, %0d bits compared, %0d mismatches%s", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain], CHAIN_BROKEN[chain] ? ", broken in the netlist" : "");
      if (mismatches[chain] > 0 || CHAIN_BROKEN[chain] || CHAIN_LENGTH[chain] == 0
          || compared[chain] < 4 * BLOCK) begin
        failures++;
      end
    end
    $display("%0d scan flops in no chain, %0d half cycles with a reset pin active", UNCHAINED_FLOPS,
             reset_errors);
    if (failures > 0 || UNCHAINED_FLOPS > 0 || reset_errors > 0) begin
      $error("SCAN FAIL: %0d chains failed", failures);
    end else begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
