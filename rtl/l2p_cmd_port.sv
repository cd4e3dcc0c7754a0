// ============================================================================
// l2p_cmd_port.sv : command port register and skid buffer
// ============================================================================
module l2p_cmd_port (
  input  logic           clk,
  input  logic           reset,

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [1:0]     cmd_type,
  input  logic [3:0]     cmd_lane_valid,
  input  logic [159:0]   cmd_data,

  output logic           beat_valid,
  output logic [1:0]     beat_type,
  output logic [3:0]     beat_lane_valid,
  output logic [159:0]   beat_data,
  input  logic           beat_pop,

  output logic           event_reserved_type
);

  localparam logic [1:0] CMD_RESERVED = 2'd3;

  // ==========================================================================
  // Port register
  // ==========================================================================
  // The pins load these flops on every edge with nothing in front of them.
  // Whether the edge accepted a beat is kept apart in port_taken.
  logic           port_valid;
  logic           port_taken;
  logic [1:0]     port_type;
  logic [3:0]     port_lane_valid;
  logic [159:0]   port_data;

  always_ff @(posedge clk) begin
    port_valid      <= cmd_valid;
    port_type       <= cmd_type;
    port_lane_valid <= cmd_lane_valid;
    port_data       <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= cmd_ready;
    end
  end

  logic port_beat;
  logic port_command;

  assign port_beat           = port_valid & port_taken;
  assign port_command        = port_beat & (port_type != CMD_RESERVED);
  assign event_reserved_type = port_beat & (port_type == CMD_RESERVED);

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  // With the buffer empty the port register itself is the head, so a beat
  // reaches stage 1 in the cycle after it was accepted. Every arriving beat
  // is written to the entry under the write pointer, also one that stage 1
  // takes at once, so that beat_pop only moves the pointers.
  logic [1:0]     skid_used;
  logic           read_pointer;
  logic           write_pointer;
  logic [1:0]     skid_type       [2];
  logic [3:0]     skid_lane_valid [2];
  logic [159:0]   skid_data       [2];

  assign write_pointer = read_pointer ^ (skid_used == 2'b01);

  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (port_command && write_pointer == 1'(k)) begin
        skid_type[k]       <= port_type;
        skid_lane_valid[k] <= port_lane_valid;
        skid_data[k]       <= port_data;
      end
    end
  end

  assign beat_valid      = skid_used[0] | port_command;
  assign beat_type       = skid_used[0] ? skid_type[read_pointer]       : port_type;
  assign beat_lane_valid = skid_used[0] ? skid_lane_valid[read_pointer] : port_lane_valid;
  assign beat_data       = skid_used[0] ? skid_data[read_pointer]       : port_data;

  // Beats held after the edge
  logic       consume;
  logic [1:0] held_next;

  assign consume   = beat_pop & beat_valid;
  assign held_next = 2'(skid_used[0]) + 2'(skid_used[1]) + 2'(port_command) - 2'(consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_used    <= 2'b00;
      read_pointer <= 1'b0;
    end else begin
      case (held_next)
        2'd0:    skid_used <= 2'b00;
        2'd1:    skid_used <= 2'b01;
        default: skid_used <= 2'b11;
      endcase
      if (consume && skid_used[0]) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  // cmd_valid cannot reach this flop in time, so a beat is assumed at the
  // pins whenever cmd_ready is 1. One beat is then still on its way when the
  // new value takes effect, and both must fit behind the held ones.
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (3'(held_next) + 3'(cmd_ready)) <= 3'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start after the first reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  skid_no_overflow : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(port_command && skid_used[1]));

endmodule
