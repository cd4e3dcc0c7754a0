// ============================================================================
// l2p_config.sv : configuration, status and error counters
// ============================================================================
module l2p_config
  import l2p_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic           config_valid,
  input  logic [7:0]     config_addr,
  input  logic           config_write,
  input  logic [27:0]    config_wdata,
  output logic [27:0]    config_rdata,
  output logic           config_addr_ok,

  input  logic [5:0]     status_resident,
  input  logic [5:0]     status_pinned,
  input  logic [4:0]     status_inflight,
  input  logic [6:0]     status_replay,

  input  logic           event_reserved_type,
  input  logic           event_bad_close,
  input  logic           event_unexpected_beat,
  input  logic           event_refused_open,
  input  logic           event_crc_error,
  input  logic [4:0]     event_fill_aborts,
  input  logic [2:0]     event_ecc_corrected,
  input  logic [2:0]     event_ecc_uncorrectable,
  input  logic           inject_used,

  output logic           prefetch_enable,
  output logic [1:0]     prefetch_depth,
  output logic           inject_arm,
  output logic           inject_double,
  output logic [5:0]     inject_bit_a,
  output logic [5:0]     inject_bit_b
);

  localparam int COUNTERS     = 6;
  localparam int COUNT_BITS   = 16;
  localparam int CONTROL_BITS = 3;
  localparam int INJECT_BITS  = 14;

  localparam logic [CONTROL_BITS-1:0] CONTROL_RESET = 3'b011;

  logic write_access;

  assign write_access = config_valid & config_write;

  // ==========================================================================
  // CONTROL and ECC_INJECT
  // ==========================================================================
  logic [CONTROL_BITS-1:0] control;
  logic [INJECT_BITS-1:0]  inject;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= CONTROL_RESET;
    end else if (write_access && config_addr == CFG_CONTROL) begin
      control <= config_wdata[CONTROL_BITS-1:0];
    end
  end

  // A write in the cycle of inject_used belongs to a later command, so it wins
  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= '0;
    end else if (write_access && config_addr == CFG_ECC_INJECT) begin
      inject <= config_wdata[INJECT_BITS-1:0];
    end else if (inject_used) begin
      inject[0] <= 1'b0;
    end
  end

  assign prefetch_enable = control[0];
  assign prefetch_depth  = control[2:1];
  assign inject_arm      = inject[0];
  assign inject_double   = inject[1];
  assign inject_bit_a    = inject[7:2];
  assign inject_bit_b    = inject[13:8];

  // ==========================================================================
  // Error counters
  // ==========================================================================
  // The events come late from several units, so they are registered before
  // they are counted. Counter k sits at address CFG_CRC_ERRORS + k. A write
  // clears it and still adds the events counted at that edge, so that none
  // is lost.
  logic       reserved_type;
  logic       bad_close;
  logic       unexpected_beat;
  logic       refused_open;
  logic       crc_error;
  logic [4:0] fill_aborts;
  logic [2:0] ecc_corrected;
  logic [2:0] ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_type     <= 1'b0;
      bad_close         <= 1'b0;
      unexpected_beat   <= 1'b0;
      refused_open      <= 1'b0;
      crc_error         <= 1'b0;
      fill_aborts       <= '0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      reserved_type     <= event_reserved_type;
      bad_close         <= event_bad_close;
      unexpected_beat   <= event_unexpected_beat;
      refused_open      <= event_refused_open;
      crc_error         <= event_crc_error;
      fill_aborts       <= event_fill_aborts;
      ecc_corrected     <= event_ecc_corrected;
      ecc_uncorrectable <= event_ecc_uncorrectable;
    end
  end

  logic [COUNTERS-1:0][4:0]            count_step;
  logic [COUNTERS-1:0][COUNT_BITS-1:0] count;

  assign count_step[0] = 5'(crc_error);
  assign count_step[1] = 5'(reserved_type) + 5'(bad_close) + 5'(unexpected_beat);
  assign count_step[2] = 5'(ecc_corrected);
  assign count_step[3] = 5'(ecc_uncorrectable);
  assign count_step[4] = 5'(refused_open);
  assign count_step[5] = fill_aborts;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic                clear;
    logic [COUNT_BITS:0] sum;

    assign clear = write_access && (config_addr == CFG_CRC_ERRORS + 8'(k));
    assign sum   = (COUNT_BITS + 1)'(count[k]) + (COUNT_BITS + 1)'(count_step[k]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[k] <= '0;
      end else if (clear) begin
        count[k] <= COUNT_BITS'(count_step[k]);
      end else if (sum[COUNT_BITS]) begin
        count[k] <= '1;
      end else begin
        count[k] <= sum[COUNT_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Access result
  // ==========================================================================
  // The value returned is the one the register holds after the access
  logic [23:0] status;

  assign status = {status_replay, status_inflight, status_pinned, status_resident};

  always_comb begin
    config_addr_ok = 1'b1;
    config_rdata   = '0;
    case (config_addr)
      CFG_CONTROL: begin
        config_rdata[CONTROL_BITS-1:0] = config_write ? config_wdata[CONTROL_BITS-1:0] : control;
      end
      CFG_ECC_INJECT: begin
        config_rdata[INJECT_BITS-1:0] = config_write ? config_wdata[INJECT_BITS-1:0] : inject;
      end
      CFG_STATUS: begin
        config_rdata[23:0] = status;
      end
      CFG_CRC_ERRORS, CFG_PROTOCOL_ERRS, CFG_ECC_CORRECTED,
      CFG_ECC_UNCORRECT, CFG_REFUSED_OPENS, CFG_FILL_ABORTS: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (!config_write && config_addr == CFG_CRC_ERRORS + 8'(k)) begin
            config_rdata[COUNT_BITS-1:0] = count[k];
          end
        end
      end
      default: begin
        config_addr_ok = 1'b0;
      end
    endcase
  end

endmodule
