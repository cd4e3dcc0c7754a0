// ============================================================================
// l2p_fifo.sv : flop FIFO with a registered head
// ============================================================================
module l2p_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 16,
  parameter bit LATE_PUSH  = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       next_valid,
  output logic [WIDTH-1:0]           next_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       full
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   next_read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count_next;
  logic                  more_behind;
  logic [WIDTH-1:0]      behind_data;

  assign next_read_ptr = read_ptr + 1'b1;
  assign next_valid    = more_behind;
  assign next_data     = behind_data;
  assign more_behind   = (count > COUNT_BITS'(1));
  assign full          = (count == COUNT_BITS'(DEPTH));

  // Push can arrive late in the cycle, so it only selects precomputed values
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_popped;
  logic [COUNT_BITS-1:0] count_pushed;

  assign count_up     = count + 1'b1;
  assign count_down   = count - 1'b1;
  assign count_popped = pop ? count_down : count;
  assign count_pushed = pop ? count : count_up;
  assign count_next   = push ? count_pushed : count_popped;

  // ==========================================================================
  // Storage
  // ==========================================================================
  if (LATE_PUSH) begin : g_staged
    // A late push is first captured in a staging register and written one
    // cycle later, so that its strobe and data reach a single word of flops.
    logic                staged_valid;
    logic [PTR_BITS-1:0] staged_ptr;
    logic [WIDTH-1:0]    staged_data;

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        staged_valid <= 1'b0;
      end else begin
        staged_valid <= push;
      end
    end

    // Data registers need no strobe, only staged_valid qualifies them
    always_ff @(posedge clk) begin
      staged_ptr  <= write_ptr;
      staged_data <= push_data;
    end

    always_ff @(posedge clk) begin
      if (staged_valid) begin
        storage[staged_ptr] <= staged_data;
      end
    end

    assign behind_data = (staged_valid && staged_ptr == next_read_ptr) ? staged_data : storage[next_read_ptr];
  end else begin : g_direct
    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_ptr] <= push_data;
      end
    end

    assign behind_data = storage[next_read_ptr];
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= next_read_ptr;
      end
      count <= count_next;
      if (pop) begin
        head_valid <= more_behind || push;
      end else if (push) begin
        head_valid <= 1'b1;
      end
    end
  end

  // Head copy of storage[read_ptr], so that readers see a flop. An empty
  // FIFO follows push_data whether or not it pushes, which keeps the push
  // strobe off the data path.
  always_ff @(posedge clk) begin
    if (pop && more_behind) begin
      head_data <= behind_data;
    end else if (pop || !head_valid) begin
      head_data <= push_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks start after the first reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && !flush && checks_on) begin
      assert (!pop || head_valid)
        else $error("l2p_fifo: pop while empty");
      assert (!push || !full || pop)
        else $error("l2p_fifo: push while full");
    end
  end

endmodule
