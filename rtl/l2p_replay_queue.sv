// ============================================================================
// l2p_replay_queue.sv : requests waiting on in-flight entries
// ============================================================================
module l2p_replay_queue
  import l2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Enqueue from stage 1
  input  logic                  push,
  input  logic [1:0]            push_lane,
  input  logic [1:0]            push_kind,
  input  logic [7:0]            push_offset,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [PPA_BITS-1:0]   push_ppa,
  input  logic [ENTRY_BITS-1:0] push_entry,

  // Head, issued into stage 1
  input  logic                  pop,
  output logic                  head_valid,
  output logic [1:0]            head_lane,
  output logic [1:0]            head_kind,
  output logic [7:0]            head_offset,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [PPA_BITS-1:0]   head_ppa,
  output logic [ENTRY_BITS-1:0] head_entry,

  // Entry of the request behind the head
  output logic                  next_valid,
  output logic [ENTRY_BITS-1:0] next_entry,

  output logic                  full,
  output logic [6:0]            occupancy
);

  localparam int WIDTH = 2 + 2 + 8 + TAG_BITS + PPA_BITS + ENTRY_BITS;

  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] next_word;

  assign push_word = {push_lane, push_kind, push_offset, push_tag, push_ppa, push_entry};
  assign {head_lane, head_kind, head_offset, head_tag, head_ppa, head_entry} = head_word;
  assign next_entry = next_word[ENTRY_BITS-1:0];

  l2p_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH     (REPLAY_DEPTH),
    .LATE_PUSH (1'b1)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .flush      (1'b0),
    .push       (push),
    .push_data  (push_word),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_word),
    .next_valid (next_valid),
    .next_data  (next_word),
    .count      (occupancy),
    .full       (full)
  );

endmodule
