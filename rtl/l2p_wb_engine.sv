// ============================================================================
// l2p_wb_engine.sv : eviction jobs, write-back ring and PHY port
// ============================================================================
module l2p_wb_engine
  import l2p_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                wb_clk,
  input  logic                                core_reset,
  input  logic                                wb_reset_core,
  input  logic                                wb_reset_wb,
  input  logic                                scan_mode,

  // Eviction jobs
  input  logic                                evict_valid,
  output logic                                evict_ready,
  input  logic [SLOT_BITS-1:0]                evict_slot,
  input  logic [SEG_BITS-1:0]                 evict_segment,
  output logic                                evict_done_valid,
  output logic [SLOT_BITS-1:0]                evict_done_slot,
  output logic [EVICT_JOBS-1:0]               evict_busy_valid,
  output logic [EVICT_JOBS-1:0][SEG_BITS-1:0] evict_busy_segment,
  output logic                                wb_ring_empty,

  // Map cache reads
  output logic                                wb_read_valid,
  output logic [SLOT_BITS-1:0]                wb_read_slot,
  output logic [WORD_BITS-1:0]                wb_read_word,
  input  logic                                wb_read_data_valid,
  input  logic [DATA_BITS-1:0]                wb_read_data,

  // Flash PHY
  output logic [31:0]                         wb_data,
  output logic                                wb_valid,
  output logic                                wb_clk_out
);

  localparam int         RING_WORDS    = 1 << RING_BITS;
  localparam int         SEGMENT_WORDS = 1 << WORD_BITS;
  localparam int         JOB_BITS      = $clog2(EVICT_JOBS);
  localparam int         BUFFER_DEPTH  = 4;
  localparam logic [8:0] LAST_BEAT     = 9'(WB_BEATS - 1);

  localparam logic [1:0] JOB_QUEUED    = 2'd0;
  localparam logic [1:0] JOB_WRITING   = 2'd1;
  localparam logic [1:0] JOB_COMMITTED = 2'd2;

  localparam logic [1:0] WRITER_IDLE    = 2'd0;
  localparam logic [1:0] WRITER_DATA    = 2'd1;
  localparam logic [1:0] WRITER_TRAILER = 2'd2;
  localparam logic [1:0] WRITER_COMMIT  = 2'd3;

  // The read pointer is cleared by the wb-domain reset and needs this long
  // after the core-side release to cross.
  localparam logic [2:0] ALIGN_CYCLES = 3'd4;

  // The committed pointer jumps while the core side re-aligns, so the PHY
  // side waits for it to settle before it trusts the synchronized value.
  localparam logic [3:0] GRACE_CYCLES = 4'd8;

  // ==========================================================================
  // Core side: ring pointers
  // ==========================================================================
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_core;

  l2p_ptr_sync #(
    .WIDTH (PTR_BITS)
  ) u_read_sync (
    .clk     (core_clk),
    .gray_in (read_gray),
    .binary  (read_core)
  );

  // Alignment after a wb reset. Both flags are registered, so the writer may
  // still take one step in the first cycle of a reset, which the next cycle
  // undoes.
  logic [2:0] align_count;
  logic       aligning;
  logic       halted;

  always_ff @(posedge core_clk) begin
    if (wb_reset_core) begin
      align_count <= ALIGN_CYCLES;
    end else if (align_count != 3'd0) begin
      align_count <= align_count - 1'b1;
    end
    aligning <= wb_reset_core | (align_count != 3'd0);
    halted   <= wb_reset_core | (align_count != 3'd0) | core_reset;
  end

  // Room in the ring, counted up to the reservations. The flags are a cycle
  // old, so they keep back the two words that one cycle can reserve.
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] reserve_ptr;
  logic [PTR_BITS-1:0] commit_ptr;
  logic [PTR_BITS-1:0] commit_gray;
  logic [PTR_BITS-1:0] occupancy;
  logic                room_one;
  logic                room_two;

  assign occupancy = reserve_ptr - read_core;

  always_ff @(posedge core_clk) begin
    room_one <= occupancy <= PTR_BITS'(RING_WORDS - 3);
    room_two <= occupancy <= PTR_BITS'(RING_WORDS - 4);
  end

  // ==========================================================================
  // Core side: job table
  // ==========================================================================
  logic [EVICT_JOBS-1:0]                job_valid;
  logic [EVICT_JOBS-1:0][1:0]           job_state;
  logic [EVICT_JOBS-1:0][SLOT_BITS-1:0] job_slot;
  logic [EVICT_JOBS-1:0][SEG_BITS-1:0]  job_segment;
  logic [EVICT_JOBS-1:0][PTR_BITS-1:0]  job_end;

  // Frame left the ring: its end is at or behind the read pointer
  logic [EVICT_JOBS-1:0] job_left;

  always_comb begin
    for (int j = 0; j < EVICT_JOBS; j++) begin
      logic [PTR_BITS-1:0] remaining;

      remaining   = job_end[j] - read_core;
      job_left[j] = (remaining == '0) | (remaining > PTR_BITS'(RING_WORDS));
    end
  end

  // Lowest free, queued and finished jobs
  logic [JOB_BITS-1:0] free_index;
  logic                queued_found;
  logic [JOB_BITS-1:0] queued_index;
  logic                done_found;
  logic [JOB_BITS-1:0] done_index;

  always_comb begin
    free_index   = '0;
    queued_found = 1'b0;
    queued_index = '0;
    done_found   = 1'b0;
    done_index   = '0;
    for (int j = EVICT_JOBS - 1; j >= 0; j--) begin
      if (~job_valid[j]) begin
        free_index = JOB_BITS'(j);
      end
      if (job_valid[j] & (job_state[j] == JOB_QUEUED)) begin
        queued_found = 1'b1;
        queued_index = JOB_BITS'(j);
      end
      if (job_valid[j] & (job_state[j] == JOB_COMMITTED) & job_left[j]) begin
        done_found = 1'b1;
        done_index = JOB_BITS'(j);
      end
    end
  end

  // ==========================================================================
  // Core side: frame writer control
  // ==========================================================================
  logic [1:0]          writer_state;
  logic [JOB_BITS-1:0] writer_job;
  logic [7:0]          request_count;
  logic [8:0]          written_count;
  logic [2:0]          inflight;
  logic [2:0]          stale;
  logic [2:0]          buffer_count;

  logic accept;
  logic start;
  logic request;
  logic data_write;
  logic trailer_write;
  logic commit;
  logic retire;
  logic take;
  logic push;
  logic pop;

  assign accept        = evict_valid & evict_ready;
  assign start         = (writer_state == WRITER_IDLE) & ~halted & queued_found & room_one;
  assign request       = (writer_state == WRITER_DATA) & ~halted & ~request_count[7] & room_two
                       & ((inflight + buffer_count) < 3'(BUFFER_DEPTH)) & ~wb_read_valid;
  assign data_write    = (writer_state == WRITER_DATA) & ~halted & (buffer_count != 3'd0);
  assign trailer_write = (writer_state == WRITER_TRAILER) & ~halted & room_one;
  assign commit        = (writer_state == WRITER_COMMIT) & ~halted;
  assign retire        = done_found & ~halted;
  assign take          = wb_read_data_valid & ~core_reset;
  assign push          = take & (stale == 3'd0) & ~aligning;
  assign pop           = data_write & written_count[0];

  always_ff @(posedge core_clk) begin
    if (halted) begin
      writer_state <= WRITER_IDLE;
    end else if (start) begin
      writer_state <= WRITER_DATA;
    end else if (data_write & (written_count == 9'(2 * SEGMENT_WORDS - 1))) begin
      writer_state <= WRITER_TRAILER;
    end else if (trailer_write) begin
      writer_state <= WRITER_COMMIT;
    end else if (commit) begin
      writer_state <= WRITER_IDLE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      writer_job    <= queued_index;
      request_count <= 8'd0;
      written_count <= 9'd0;
    end else begin
      if (request) begin
        request_count <= request_count + 1'b1;
      end
      if (data_write) begin
        written_count <= written_count + 1'b1;
      end
    end
  end

  // Reads still in the map cache at a wb reset come back for the old frame
  logic [2:0] inflight_next;

  assign inflight_next = inflight + 3'(request) - 3'(take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inflight <= 3'd0;
      stale    <= 3'd0;
    end else if (aligning) begin
      inflight <= inflight_next;
      stale    <= inflight_next;
    end else begin
      inflight <= inflight_next;
      if (take & (stale != 3'd0)) begin
        stale <= stale - 1'b1;
      end
    end
  end

  // Map cache read requests
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wb_read_valid <= 1'b0;
    end else begin
      wb_read_valid <= request;
    end
    if (request) begin
      wb_read_slot <= job_slot[writer_job];
      wb_read_word <= request_count[WORD_BITS-1:0];
    end
  end

  // ==========================================================================
  // Core side: returned words
  // ==========================================================================
  logic [BUFFER_DEPTH-1:0][2*PPA_BITS-1:0] buffer_data;
  logic [1:0]                              buffer_write;
  logic [1:0]                              buffer_read;

  always_ff @(posedge core_clk) begin
    if (halted) begin
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_write <= buffer_write + 2'(push);
      buffer_read  <= buffer_read + 2'(pop);
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
    if (push) begin
      buffer_data[buffer_write] <= wb_read_data[2*PPA_BITS-1:0];
    end
  end

  // ==========================================================================
  // Core side: ring write and CRC
  // ==========================================================================
  logic [2*PPA_BITS-1:0] buffer_head;
  logic [31:0]           header_word;
  logic [31:0]           data_word;
  logic [31:0]           word;
  logic [31:0]           crc;
  logic [31:0]           crc_header;
  logic [31:0]           crc_next;

  assign buffer_head = buffer_data[buffer_read];
  assign header_word = {8'h00, job_segment[queued_index]};
  assign data_word   = {4'h0, written_count[0] ? buffer_head[2*PPA_BITS-1:PPA_BITS] : buffer_head[PPA_BITS-1:0]};

  always_comb begin
    if (writer_state == WRITER_IDLE) begin
      word = header_word;
    end else if (writer_state == WRITER_TRAILER) begin
      word = ~crc;
    end else begin
      word = data_word;
    end
  end

  // The header enters the CRC a cycle after it is written, from the
  // registered job index. No returned word can be waiting that early.
  logic header_step;

  always_ff @(posedge core_clk) begin
    header_step <= start;
  end

  l2p_crc32 u_header_crc (
    .crc_in  (32'hFFFF_FFFF),
    .data    ({8'h00, job_segment[writer_job]}),
    .crc_out (crc_header)
  );

  l2p_crc32 u_frame_crc (
    .crc_in  (crc),
    .data    (data_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge core_clk) begin
    if (header_step) begin
      crc <= crc_header;
    end else if (data_write) begin
      crc <= crc_next;
    end
  end

  logic                 ring_write;
  logic [RING_BITS-1:0] ring_addr;
  logic [31:0]          ring_wdata;
  logic                 word_write;

  assign word_write = start | data_write | trailer_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ring_write <= 1'b0;
    end else begin
      ring_write <= word_write;
    end
    ring_addr  <= write_ptr[RING_BITS-1:0];
    ring_wdata <= word;
  end

  // Pointers: a core reset drops the partial frame, a wb reset drops the ring
  logic [PTR_BITS-1:0] commit_next;
  logic [PTR_BITS-1:0] write_ptr_one;
  logic [PTR_BITS-1:0] reserve_ptr_one;
  logic [PTR_BITS-1:0] reserve_ptr_two;

  assign write_ptr_one   = write_ptr + 1'b1;
  assign reserve_ptr_one = reserve_ptr + 1'b1;
  assign reserve_ptr_two = reserve_ptr + PTR_BITS'(2);

  always_comb begin
    if (aligning) begin
      commit_next = read_core;
    end else if (commit) begin
      commit_next = write_ptr;
    end else begin
      commit_next = commit_ptr;
    end
  end

  always_ff @(posedge core_clk) begin
    commit_ptr  <= commit_next;
    commit_gray <= commit_next ^ (commit_next >> 1);
    if (aligning) begin
      write_ptr   <= read_core;
      reserve_ptr <= read_core;
    end else if (core_reset) begin
      write_ptr   <= commit_ptr;
      reserve_ptr <= commit_ptr;
    end else begin
      if (word_write) begin
        write_ptr <= write_ptr_one;
      end
      if (request) begin
        reserve_ptr <= reserve_ptr_two;
      end else if (start | trailer_write) begin
        reserve_ptr <= reserve_ptr_one;
      end
    end
  end

  // ==========================================================================
  // Core side: job table updates
  // ==========================================================================
  logic [EVICT_JOBS-1:0] job_valid_next;

  always_comb begin
    job_valid_next = job_valid;
    if (retire) begin
      job_valid_next[done_index] = 1'b0;
    end
    if (accept) begin
      job_valid_next[free_index] = 1'b1;
    end
    if (core_reset) begin
      job_valid_next = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    job_valid   <= job_valid_next;
    evict_ready <= ~core_reset & ~(&job_valid_next);
    for (int j = 0; j < EVICT_JOBS; j++) begin
      if (accept & (free_index == JOB_BITS'(j))) begin
        job_state[j]   <= JOB_QUEUED;
        job_slot[j]    <= evict_slot;
        job_segment[j] <= evict_segment;
      end else if (aligning) begin
        job_state[j] <= JOB_QUEUED;
      end else if (start & (queued_index == JOB_BITS'(j))) begin
        job_state[j] <= JOB_WRITING;
      end else if (commit & (writer_job == JOB_BITS'(j))) begin
        job_state[j] <= JOB_COMMITTED;
        job_end[j]   <= write_ptr;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      evict_done_valid <= 1'b0;
    end else begin
      evict_done_valid <= retire;
    end
    evict_done_slot <= job_slot[done_index];
    wb_ring_empty   <= (commit_ptr == read_core) & (writer_state == WRITER_IDLE);
  end

  assign evict_busy_valid   = job_valid;
  assign evict_busy_segment = job_segment;

  // ==========================================================================
  // Write-back ring
  // ==========================================================================
  logic                 read_enable;
  logic [PTR_BITS-1:0]  read_binary;
  logic [31:0]          ring_rdata;

  l2p_sram_tp u_ring (
    .scan_mode (scan_mode),
    .a_clk     (core_clk),
    .a_enable  (ring_write),
    .a_write   (1'b1),
    .a_addr    (ring_addr),
    .a_wdata   (ring_wdata),
    .a_rdata   (),
    .b_clk     (wb_clk),
    .b_enable  (read_enable),
    .b_write   (1'b0),
    .b_addr    (read_binary[RING_BITS-1:0]),
    .b_wdata   (32'd0),
    .b_rdata   (ring_rdata)
  );

  // ==========================================================================
  // WB domain: frame reader
  // ==========================================================================
  logic [PTR_BITS-1:0] commit_wb;

  l2p_ptr_sync #(
    .WIDTH (PTR_BITS)
  ) u_commit_sync (
    .clk     (wb_clk),
    .gray_in (commit_gray),
    .binary  (commit_wb)
  );

  logic                sending;
  logic [8:0]          send_count;
  logic [3:0]          grace_count;
  logic                send_start;
  logic [PTR_BITS-1:0] read_binary_next;

  // The committed pointer moves a whole frame at a time, so any change seen
  // at the reader means a complete frame, whatever mix of bits was sampled.
  assign send_start       = ~sending & (grace_count == 4'd0) & (commit_wb != read_binary);
  assign read_enable      = sending & ~wb_reset_wb;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge wb_clk) begin
    if (wb_reset_wb) begin
      sending     <= 1'b0;
      send_count  <= 9'd0;
      read_binary <= '0;
      grace_count <= GRACE_CYCLES;
    end else begin
      if (grace_count != 4'd0) begin
        grace_count <= grace_count - 1'b1;
      end
      if (send_start) begin
        sending    <= 1'b1;
        send_count <= 9'd0;
      end else if (sending) begin
        read_binary <= read_binary_next;
        send_count  <= send_count + 1'b1;
        if (send_count == LAST_BEAT) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // Output registers, ring data straight in
  logic read_taken;

  always_ff @(posedge wb_clk) begin
    if (wb_reset_wb) begin
      read_taken <= 1'b0;
      wb_valid   <= 1'b0;
    end else begin
      read_taken <= read_enable;
      wb_valid   <= read_taken;
    end
    wb_data <= ring_rdata;
  end

  // The published pointer counts words loaded into the output registers, so
  // the core sees a frame done only once its trailer is on the pins.
  logic [PTR_BITS-1:0] sent_binary;
  logic [PTR_BITS-1:0] sent_binary_next;

  assign sent_binary_next = sent_binary + 1'b1;

  always_ff @(posedge wb_clk) begin
    if (wb_reset_wb) begin
      sent_binary <= '0;
      read_gray   <= '0;
    end else if (read_taken) begin
      sent_binary <= sent_binary_next;
      read_gray   <= sent_binary_next ^ (sent_binary_next >> 1);
    end
  end

  l2p_clock_out u_clock_out (
    .clk     (wb_clk),
    .clk_out (wb_clk_out)
  );

endmodule
