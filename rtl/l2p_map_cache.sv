// ============================================================================
// l2p_map_cache.sv : map cache banks, arbiter, lane mux and SEC-DED
// ============================================================================
module l2p_map_cache
  import l2p_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_mode,
  input  logic                       scan_en,

  // Stage-1 register load
  input  logic                       s1_load,
  output logic                       s1_ready,
  input  logic [3:0]                 s1_lane_valid,
  input  logic [3:0][1:0]            s1_lane_op,
  input  logic [3:0][SLOT_BITS-1:0]  s1_lane_slot,
  input  logic [3:0][WORD_BITS-1:0]  s1_lane_word,
  input  logic [3:0]                 s1_lane_half,
  input  logic [3:0][7:0]            s1_lane_tag,
  input  logic [3:0][1:0]            s1_lane_status,
  input  logic [3:0][27:0]           s1_lane_ppa,
  input  logic [2:0]                 s1_hold_id,
  output logic                       rmw_done_valid,
  output logic [2:0]                 rmw_done_id,

  // Fill writes
  input  logic                       fill_write_valid,
  input  logic [SLOT_BITS-1:0]       fill_write_slot,
  input  logic [WORD_BITS-1:0]       fill_write_word,
  input  logic [DATA_BITS-1:0]       fill_write_data,

  // Write-back reads
  input  logic                       wb_read_valid,
  input  logic [SLOT_BITS-1:0]       wb_read_slot,
  input  logic [WORD_BITS-1:0]       wb_read_word,
  output logic                       wb_read_data_valid,
  output logic [DATA_BITS-1:0]       wb_read_data,

  // ECC injection and events
  input  logic                       inject_arm,
  input  logic                       inject_double,
  input  logic [5:0]                 inject_bit_a,
  input  logic [5:0]                 inject_bit_b,
  output logic                       inject_used,
  output logic [2:0]                 event_ecc_corrected,
  output logic [2:0]                 event_ecc_uncorrectable,

  // Responses
  output logic [3:0]                 resp_valid,
  output logic [3:0][7:0]            resp_tag,
  output logic [3:0][27:0]           resp_ppa,
  output logic [3:0][1:0]            resp_status
);

  // The write-back engine keeps at most four reads outstanding
  localparam int WB_QUEUE_DEPTH = 4;

  // ==========================================================================
  // Bank map
  // ==========================================================================
  // Slot group and block
  function automatic logic [1:0] slot_group(input logic [SLOT_BITS-1:0] slot);
    slot_group = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_group = slot_group | ({2{slot == SLOT_BITS'(s)}} & 2'(s % 3));
    end
  endfunction

  function automatic logic [3:0] slot_block(input logic [SLOT_BITS-1:0] slot);
    slot_block = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_block = slot_block | ({4{slot == SLOT_BITS'(s)}} & 4'(s / 3));
    end
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [SLOT_BITS-1:0] slot,
                                                   input logic [WORD_BITS-1:0] word);
    bank_of = {slot_group(slot), word[1:0]};
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [SLOT_BITS-1:0] slot,
                                                 input logic [WORD_BITS-1:0] word);
    row_of = {slot_block(slot), word[6:2]};
  endfunction

  function automatic logic [BANKS-1:0] bank_hot(input logic [BANK_BITS-1:0] bank);
    bank_hot = BANKS'(1) << bank;
  endfunction

  // Lane fields per stage
  typedef struct packed {
    logic [1:0]           op;
    logic [SLOT_BITS-1:0] slot;
    logic [WORD_BITS-1:0] word;
    logic                 half;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [PPA_BITS-1:0]  ppa;
  } s1_lane_t;

  typedef struct packed {
    logic [1:0]           op;
    logic [BANK_BITS-1:0] bank;
    logic                 half;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [PPA_BITS-1:0]  ppa;
  } s2_lane_t;

  typedef struct packed {
    logic [1:0]           op;
    logic [BANKS-1:0]     select;
    logic                 half;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [PPA_BITS-1:0]  ppa;
  } s3_lane_t;

  typedef struct packed {
    logic [1:0]           op;
    logic [CODE_BITS-1:0] code;
    logic                 half;
    logic [TAG_BITS-1:0]  tag;
    logic [1:0]           status;
    logic [PPA_BITS-1:0]  ppa;
  } s4_lane_t;

  // Read-modify-write in flight on lane 0
  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [2:0]           hold_id;
    logic                 inject;
    logic                 inject_double;
    logic [5:0]           inject_bit_a;
    logic [5:0]           inject_bit_b;
  } rmw_track_t;

  // ==========================================================================
  // Stage-1 register
  // ==========================================================================
  logic [LANES-1:0]           s1q_pending;
  s1_lane_t [LANES-1:0]       s1q;
  logic [2:0]                 s1q_hold_id;
  logic                       s1q_inject;
  logic                       s1q_inject_double;
  logic [5:0]                 s1q_inject_bit_a;
  logic [5:0]                 s1q_inject_bit_b;
  logic [LANES-1:0]           lane_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1q_pending <= '0;
    end else if (s1_load) begin
      s1q_pending <= s1_lane_valid;
    end else begin
      s1q_pending <= s1q_pending & ~lane_grant;
    end
  end

  // An armed injection goes to the first update that enters stage 2 after
  // the arm, so that it follows the order of the commands.
  assign inject_used = s1_load & s1_lane_valid[0] & (s1_lane_op[0] == OP_RMW) & inject_arm;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1q_hold_id       <= s1_hold_id;
      s1q_inject        <= inject_used;
      s1q_inject_double <= inject_double;
      s1q_inject_bit_a  <= inject_bit_a;
      s1q_inject_bit_b  <= inject_bit_b;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s1q
    logic     load_clk;
    s1_lane_t fields;

    l2p_clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_load & s1_lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      fields.op     <= s1_lane_op[lane];
      fields.slot   <= s1_lane_slot[lane];
      fields.word   <= s1_lane_word[lane];
      fields.half   <= s1_lane_half[lane];
      fields.tag    <= s1_lane_tag[lane];
      fields.status <= s1_lane_status[lane];
      fields.ppa    <= s1_lane_ppa[lane];
    end

    assign s1q[lane] = fields;
  end

  // ==========================================================================
  // Priority requests
  // ==========================================================================

  // Read-modify-write pipeline, write issued from the stage-5 register
  logic                     rmw2_valid;
  logic                     rmw3_valid;
  logic                     rmw4_valid;
  rmw_track_t               rmw2;
  rmw_track_t               rmw3;
  rmw_track_t               rmw4;
  logic                     rmw_valid;
  logic [BANKS-1:0]         rmw_hot;
  logic [ROW_BITS-1:0]      rmw_row;
  logic [2:0]               rmw_hold_id;
  logic [DATA_BITS-1:0]     rmw_word;
  logic [CODE_BITS-1:0]     rmw_code;
  logic [CODE_BITS-1:0]     rmw_mask;
  logic [CODE_BITS-1:0]     rmw_wdata;

  l2p_secded_encode u_rmw_encode (
    .data (rmw_word),
    .code (rmw_code)
  );

  assign rmw_wdata      = rmw_code ^ rmw_mask;
  assign rmw_done_valid = rmw_valid;
  assign rmw_done_id    = rmw_hold_id;

  // Fill write queue, two entries, encoded on entry
  logic [1:0]                      fillq_valid;
  logic [1:0][BANKS-1:0]           fillq_hot;
  logic [1:0][ROW_BITS-1:0]        fillq_row;
  logic [1:0][CODE_BITS-1:0]       fillq_code;
  logic [CODE_BITS-1:0]            fill_in_code;
  logic [1:0]                      fillq_ready;
  logic [1:0]                      fillq_issue;
  logic [1:0]                      fillq_keep;
  logic [1:0]                      fillq_load;
  logic                            fillq_head_from_input;
  logic [BANKS-1:0]                fill_hot;
  logic [BANKS-1:0]                fill_waiting_hot;
  logic [CODE_BITS-1:0]            fill_wdata;

  l2p_secded_encode u_fill_encode (
    .data (fill_write_data),
    .code (fill_in_code)
  );

  // The older entry goes first; the other one may pass it when only the
  // older one is blocked by a read-modify-write write.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      fillq_ready[entry] = fillq_valid[entry] & ~|(fillq_hot[entry] & rmw_hot);
    end
    fillq_issue[0] = fillq_ready[0];
    fillq_issue[1] = fillq_ready[1] & ~fillq_ready[0];
    fillq_keep     = fillq_valid & ~fillq_issue;

    fill_hot         = ({BANKS{fillq_issue[0]}} & fillq_hot[0]) | ({BANKS{fillq_issue[1]}} & fillq_hot[1]);
    fill_waiting_hot = ({BANKS{fillq_valid[0]}} & fillq_hot[0]) | ({BANKS{fillq_valid[1]}} & fillq_hot[1]);
    fill_wdata = fillq_ready[0] ? fillq_code[0] : fillq_code[1];

    // Compact towards entry 0, then append
    fillq_head_from_input = ~fillq_keep[1];
    if (!fillq_keep[0]) begin
      fillq_load[0] = fillq_keep[1] | fill_write_valid;
      fillq_load[1] = fillq_keep[1] & fill_write_valid;
    end else begin
      fillq_load[0] = 1'b0;
      fillq_load[1] = ~fillq_keep[1] & fill_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fillq_valid <= '0;
    end else if (!fillq_keep[0]) begin
      fillq_valid[0] <= fillq_keep[1] | fill_write_valid;
      fillq_valid[1] <= fillq_keep[1] & fill_write_valid;
    end else begin
      fillq_valid[1] <= fillq_keep[1] | fill_write_valid;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_fillq
    logic                 load_clk;
    logic [BANKS-1:0]     hot;
    logic [ROW_BITS-1:0]  row;
    logic [CODE_BITS-1:0] code;

    l2p_clock_gate u_gate (
      .clk         (clk),
      .enable      (fillq_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    if (entry == 0) begin : g_head
      always_ff @(posedge load_clk) begin
        if (fillq_head_from_input) begin
          hot  <= bank_hot(bank_of(fill_write_slot, fill_write_word));
          row  <= row_of(fill_write_slot, fill_write_word);
          code <= fill_in_code;
        end else begin
          hot  <= fillq_hot[1];
          row  <= fillq_row[1];
          code <= fillq_code[1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge load_clk) begin
        hot  <= bank_hot(bank_of(fill_write_slot, fill_write_word));
        row  <= row_of(fill_write_slot, fill_write_word);
        code <= fill_in_code;
      end
    end

    assign fillq_hot[entry]  = hot;
    assign fillq_row[entry]  = row;
    assign fillq_code[entry] = code;
  end

  // Write-back read queue. A request from the east edge is registered as it
  // arrives, decoded into the queue in the next cycle and issued from the
  // head, so that the wire, the slot decode and the arbitration each get a
  // cycle. Its word therefore returns six cycles after the request at best.
  logic                                      wbin_valid;
  logic [SLOT_BITS-1:0]                      wbin_slot;
  logic [WORD_BITS-1:0]                      wbin_word;
  logic [WB_QUEUE_DEPTH-1:0]                 wbq_valid;
  logic [WB_QUEUE_DEPTH-1:0][BANKS-1:0]      wbq_hot;
  logic [WB_QUEUE_DEPTH-1:0][ROW_BITS-1:0]   wbq_row;
  logic [WB_QUEUE_DEPTH-1:0]                 wbq_tail;
  logic [WB_QUEUE_DEPTH-1:0]                 wbq_staged_valid;
  logic [WB_QUEUE_DEPTH-1:0][BANKS-1:0]      wbq_staged_hot;
  logic [WB_QUEUE_DEPTH-1:0][ROW_BITS-1:0]   wbq_staged_row;
  logic [WB_QUEUE_DEPTH-1:0]                 wbq_next_valid;
  logic [WB_QUEUE_DEPTH-1:0][BANKS-1:0]      wbq_next_hot;
  logic [WB_QUEUE_DEPTH-1:0][ROW_BITS-1:0]   wbq_next_row;
  logic                                      wb_issue;
  logic [BANKS-1:0]                          wb_hot;

  // A slot with a read-modify-write in flight is never chosen for eviction,
  // so a write-back read waits only for its bank.
  assign wb_issue = wbq_valid[0] & ~|(wbq_hot[0] & (rmw_hot | fill_waiting_hot));
  assign wb_hot   = wb_issue ? wbq_hot[0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      wbin_valid <= 1'b0;
    end else begin
      wbin_valid <= wb_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read_valid) begin
      wbin_slot <= wb_read_slot;
      wbin_word <= wb_read_word;
    end
  end

  // The request goes in behind the valid entries, then the issue of the
  // head shifts everything by one, so the late issue only drives the last mux.
  always_comb begin
    for (int entry = 0; entry < WB_QUEUE_DEPTH; entry++) begin
      wbq_tail[entry]         = ~wbq_valid[entry] & ((entry == 0) || wbq_valid[entry - 1]);
      wbq_staged_valid[entry] = wbq_valid[entry] | (wbq_tail[entry] & wbin_valid);
      if (wbq_tail[entry]) begin
        wbq_staged_hot[entry]  = bank_hot(bank_of(wbin_slot, wbin_word));
        wbq_staged_row[entry]  = row_of(wbin_slot, wbin_word);
      end else begin
        wbq_staged_hot[entry]  = wbq_hot[entry];
        wbq_staged_row[entry]  = wbq_row[entry];
      end
    end

    wbq_next_valid = wbq_staged_valid;
    wbq_next_hot   = wbq_staged_hot;
    wbq_next_row   = wbq_staged_row;
    if (wb_issue) begin
      for (int entry = 0; entry < WB_QUEUE_DEPTH - 1; entry++) begin
        wbq_next_valid[entry] = wbq_staged_valid[entry + 1];
        wbq_next_hot[entry]   = wbq_staged_hot[entry + 1];
        wbq_next_row[entry]   = wbq_staged_row[entry + 1];
      end
      wbq_next_valid[WB_QUEUE_DEPTH - 1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wbq_valid <= '0;
    end else begin
      wbq_valid <= wbq_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    wbq_hot  <= wbq_next_hot;
    wbq_row  <= wbq_next_row;
  end

  // ==========================================================================
  // Stage 2: lane arbitration
  // ==========================================================================
  logic [LANES-1:0][1:0]            lane_group;
  logic [LANES-1:0][BANK_BITS-1:0]  lane_bank;
  logic [LANES-1:0][ROW_BITS-1:0]   lane_row;
  logic [LANES-1:0]                 lane_need;
  logic [LANES-1:0][BANKS-1:0]      lane_hot;
  logic [LANES-1:0][BANKS-1:0]      lane_owner;
  logic [LANES-1:0][LANES-1:0]      same_bank;
  logic [LANES-1:0][LANES-1:0]      same_word;
  logic [LANES-1:0]                 lane_blocked;
  logic [LANES-1:0]                 lane_conflict;
  logic [BANKS-1:0]                 priority_hot;
  logic [BANKS-1:0]                 lane_taken;

  // Lanes yield to every waiting priority request, issued or not, so that
  // the mask comes straight from registers. A request that cannot issue
  // leaves its bank idle for that cycle.
  assign priority_hot = rmw_hot | fill_waiting_hot | ({BANKS{wbq_valid[0]}} & wbq_hot[0]);

  // Same bank and same row is the same slot and word, so the row compare
  // needs no decode; only the slot group sits on the path to s1_ready.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_group[lane] = slot_group(s1q[lane].slot);
      lane_bank[lane]  = {lane_group[lane], s1q[lane].word[1:0]};
      lane_row[lane]   = row_of(s1q[lane].slot, s1q[lane].word);
      lane_need[lane]  = s1q_pending[lane] & (s1q[lane].op != OP_BYPASS);
      lane_hot[lane]   = lane_need[lane] ? bank_hot(lane_bank[lane]) : '0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_bank[lane][other] = lane_need[lane] & lane_need[other]
                               & (lane_group[lane] == lane_group[other])
                               & (s1q[lane].word[1:0] == s1q[other].word[1:0]);
        same_word[lane][other] = (s1q[lane].slot == s1q[other].slot) & (s1q[lane].word == s1q[other].word);
      end
    end

    // The first lane on a bank owns its row; later lanes share it or wait
    lane_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_owner[lane] = lane_hot[lane] & ~lane_taken;
      lane_taken       = lane_taken | lane_hot[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_blocked[lane]  = |(lane_hot[lane] & priority_hot);
      lane_conflict[lane] = 1'b0;
      for (int earlier = lane - 1; earlier >= 0; earlier--) begin
        if (same_bank[earlier][lane]) begin
          lane_conflict[lane] = ~same_word[earlier][lane];
        end
      end
      lane_grant[lane] = s1q_pending[lane] & ~lane_blocked[lane] & ~lane_conflict[lane];
    end
  end

  assign s1_ready = &(~s1q_pending | lane_grant);

  // ==========================================================================
  // Bank controls and banks
  // ==========================================================================
  logic [BANKS-1:0]                  bank_access;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]    bank_row;
  logic [BANKS-1:0][CODE_BITS-1:0]   bank_wdata;
  logic [BANKS-1:0][CODE_BITS-1:0]   bank_rdata;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank]  = rmw_hot[bank] | fill_hot[bank];
      bank_access[bank] = bank_write[bank] | wb_hot[bank];
      bank_row[bank]    = ({ROW_BITS{rmw_hot[bank]}} & rmw_row)
                        | ({ROW_BITS{fillq_issue[0] & fillq_hot[0][bank]}} & fillq_row[0])
                        | ({ROW_BITS{fillq_issue[1] & fillq_hot[1][bank]}} & fillq_row[1])
                        | ({ROW_BITS{wb_hot[bank]}} & wbq_row[0]);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_access[bank] = bank_access[bank] | (lane_owner[lane][bank] & ~priority_hot[bank]);
        bank_row[bank]    = bank_row[bank] | ({ROW_BITS{lane_owner[lane][bank] & ~priority_hot[bank]}} & lane_row[lane]);
      end
      bank_wdata[bank] = rmw_hot[bank] ? rmw_wdata : fill_wdata;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    l2p_map_bank u_bank (
      .clk       (clk),
      .reset     (reset),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .access    (bank_access[bank]),
      .write     (bank_write[bank]),
      .row       (bank_row[bank]),
      .wdata     (bank_wdata[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Stage 2 and 3 lane registers
  // ==========================================================================
  logic [LANES-1:0]     s2_valid;
  s2_lane_t [LANES-1:0] s2;
  logic [LANES-1:0]     s3_valid;
  s3_lane_t [LANES-1:0] s3;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= '0;
      s3_valid <= '0;
    end else begin
      s2_valid <= lane_grant;
      s3_valid <= s2_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s23
    logic     s2_clk;
    logic     s3_clk;
    s2_lane_t s2_fields;
    s3_lane_t s3_fields;

    l2p_clock_gate u_s2_gate (
      .clk         (clk),
      .enable      (s1q_pending[lane]),
      .test_enable (scan_en),
      .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
      s2_fields.op     <= s1q[lane].op;
      s2_fields.bank   <= lane_bank[lane];
      s2_fields.half   <= s1q[lane].half;
      s2_fields.tag    <= s1q[lane].tag;
      s2_fields.status <= s1q[lane].status;
      s2_fields.ppa    <= s1q[lane].ppa;
    end

    l2p_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      (s2_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
      s3_fields.op     <= s2[lane].op;
      s3_fields.select <= (s2[lane].op == OP_BYPASS) ? '0 : bank_hot(s2[lane].bank);
      s3_fields.half   <= s2[lane].half;
      s3_fields.tag    <= s2[lane].tag;
      s3_fields.status <= s2[lane].status;
      s3_fields.ppa    <= s2[lane].ppa;
    end

    assign s2[lane] = s2_fields;
    assign s3[lane] = s3_fields;
  end

  // Read-modify-write tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      rmw2_valid <= 1'b0;
      rmw3_valid <= 1'b0;
      rmw4_valid <= 1'b0;
    end else begin
      rmw2_valid <= lane_grant[0] & (s1q[0].op == OP_RMW);
      rmw3_valid <= rmw2_valid;
      rmw4_valid <= rmw3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1q_pending[0] && s1q[0].op == OP_RMW) begin
      rmw2.bank          <= lane_bank[0];
      rmw2.row           <= lane_row[0];
      rmw2.hold_id       <= s1q_hold_id;
      rmw2.inject        <= s1q_inject;
      rmw2.inject_double <= s1q_inject_double;
      rmw2.inject_bit_a  <= s1q_inject_bit_a;
      rmw2.inject_bit_b  <= s1q_inject_bit_b;
    end
    if (rmw2_valid) begin
      rmw3 <= rmw2;
    end
    if (rmw3_valid) begin
      rmw4 <= rmw3;
    end
  end

  // Write-back read lane
  logic                   wb2_valid;
  logic [BANKS-1:0]       wb2_hot;
  logic                   wb3_valid;
  logic [BANKS-1:0]       wb3_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb2_valid <= 1'b0;
      wb3_valid <= 1'b0;
    end else begin
      wb2_valid <= wb_issue;
      wb3_valid <= wb2_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb2_hot    <= wbq_hot[0];
    wb3_select <= wb2_valid ? wb2_hot : '0;
  end

  // ==========================================================================
  // Stage 4: band pre-mux and lane mux
  // ==========================================================================

  // Each strip holds the three banks of one word[1:0] value, and each band
  // serves two strips, so bank bit 1 names the band.
  function automatic logic [CODE_BITS-1:0] lane_mux(input logic [BANKS-1:0] select,
                                                    input logic [BANKS-1:0][CODE_BITS-1:0] rdata);
    logic [1:0][CODE_BITS-1:0] band_word;
    band_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      band_word[(bank / 2) % 2] = band_word[(bank / 2) % 2] | ({CODE_BITS{select[bank]}} & rdata[bank]);
    end
    lane_mux = band_word[0] | band_word[1];
  endfunction

  logic [LANES-1:0]     s4_valid;
  s4_lane_t [LANES-1:0] s4;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= '0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s4
    logic     s4_clk;
    s4_lane_t fields;

    l2p_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
      fields.op     <= s3[lane].op;
      fields.code   <= lane_mux(s3[lane].select, bank_rdata);
      fields.half   <= s3[lane].half;
      fields.tag    <= s3[lane].tag;
      fields.status <= s3[lane].status;
      fields.ppa    <= s3[lane].ppa;
    end

    assign s4[lane] = fields;
  end

  logic                 wb4_valid;
  logic [CODE_BITS-1:0] wb4_code;
  logic                 wb4_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb4_valid <= 1'b0;
    end else begin
      wb4_valid <= wb3_valid;
    end
  end

  l2p_clock_gate u_wb4_gate (
    .clk         (clk),
    .enable      (wb3_valid),
    .test_enable (scan_en),
    .gated_clk   (wb4_clk)
  );

  always_ff @(posedge wb4_clk) begin
    wb4_code <= lane_mux(wb3_select, bank_rdata);
  end

  // ==========================================================================
  // Stage 5: SEC-DED decode, PPA select, status
  // ==========================================================================
  logic [LANES-1:0][DATA_BITS-1:0] lane_data;
  logic [LANES-1:0]                lane_corrected;
  logic [LANES-1:0]                lane_uncorrectable;
  logic [LANES-1:0][PPA_BITS-1:0]  lane_ppa;
  logic [LANES-1:0][1:0]           lane_status;
  logic [LANES-1:0]                lane_decoded;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s5
    logic                resp_clk;
    logic [TAG_BITS-1:0] tag;
    logic [PPA_BITS-1:0] ppa;
    logic [1:0]          status;

    l2p_secded_decode u_decode (
      .code          (s4[lane].code),
      .data          (lane_data[lane]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );

    always_comb begin
      lane_decoded[lane] = s4_valid[lane] & (s4[lane].op != OP_BYPASS);
      if (s4[lane].op == OP_BYPASS) begin
        lane_ppa[lane]    = s4[lane].ppa;
        lane_status[lane] = s4[lane].status;
      end else if (lane == 0 && s4[lane].op == OP_RMW) begin
        lane_ppa[lane]    = s4[lane].ppa;
        lane_status[lane] = ST_OK;
      end else if (lane_uncorrectable[lane]) begin
        lane_ppa[lane]    = '0;
        lane_status[lane] = ST_REJECT;
      end else begin
        lane_ppa[lane]    = s4[lane].half ? lane_data[lane][55:28] : lane_data[lane][27:0];
        lane_status[lane] = ST_OK;
      end
    end

    l2p_clock_gate u_gate (
      .clk         (clk),
      .enable      (s4_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (resp_clk)
    );

    always_ff @(posedge resp_clk) begin
      tag    <= s4[lane].tag;
      ppa    <= lane_ppa[lane];
      status <= lane_status[lane];
    end

    assign resp_tag[lane]    = tag;
    assign resp_ppa[lane]    = ppa;
    assign resp_status[lane] = status;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= '0;
    end else begin
      resp_valid <= s4_valid;
    end
  end

  // Write-back word
  logic [DATA_BITS-1:0] wb_data;
  logic                 wb_corrected;
  logic                 wb_uncorrectable;
  logic                 wb5_clk;

  l2p_secded_decode u_wb_decode (
    .code          (wb4_code),
    .data          (wb_data),
    .corrected     (wb_corrected),
    .uncorrectable (wb_uncorrectable)
  );

  l2p_clock_gate u_wb5_gate (
    .clk         (clk),
    .enable      (wb4_valid),
    .test_enable (scan_en),
    .gated_clk   (wb5_clk)
  );

  always_ff @(posedge wb5_clk) begin
    wb_read_data <= wb_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_read_data_valid <= 1'b0;
    end else begin
      wb_read_data_valid <= wb4_valid;
    end
  end

  // ECC events
  logic [2:0] corrected_count;
  logic [2:0] uncorrectable_count;

  always_comb begin
    corrected_count     = 3'(wb4_valid & wb_corrected);
    uncorrectable_count = 3'(wb4_valid & wb_uncorrectable);
    for (int lane = 0; lane < LANES; lane++) begin
      corrected_count     = corrected_count + 3'(lane_decoded[lane] & lane_corrected[lane]);
      uncorrectable_count = uncorrectable_count + 3'(lane_decoded[lane] & lane_uncorrectable[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_ecc_corrected     <= '0;
      event_ecc_uncorrectable <= '0;
    end else begin
      event_ecc_corrected     <= corrected_count;
      event_ecc_uncorrectable <= uncorrectable_count;
    end
  end

  // ==========================================================================
  // Read-modify-write merge
  // ==========================================================================
  logic                 rmw_load;
  logic                 rmw_clk;
  logic [DATA_BITS-1:0] rmw_merged;
  logic [CODE_BITS-1:0] rmw_next_mask;

  assign rmw_load = rmw4_valid;

  // An uncorrectable old word is rewritten with its other half as read
  always_comb begin
    rmw_merged = lane_data[0];
    if (s4[0].half) begin
      rmw_merged[55:28] = s4[0].ppa;
    end else begin
      rmw_merged[27:0] = s4[0].ppa;
    end
  end

  // Codeword bits to flip; two equal bits cancel
  always_comb begin
    rmw_next_mask = '0;
    if (rmw4.inject) begin
      rmw_next_mask[rmw4.inject_bit_a] = 1'b1;
      if (rmw4.inject_double) begin
        rmw_next_mask[rmw4.inject_bit_b] = rmw_next_mask[rmw4.inject_bit_b] ^ 1'b1;
      end
    end
  end

  l2p_clock_gate u_rmw_gate (
    .clk         (clk),
    .enable      (rmw_load),
    .test_enable (scan_en),
    .gated_clk   (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_word    <= rmw_merged;
    rmw_mask    <= rmw_next_mask;
    rmw_row     <= rmw4.row;
    rmw_hold_id <= rmw4.hold_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid <= 1'b0;
      rmw_hot   <= '0;
    end else begin
      rmw_valid <= rmw_load;
      rmw_hot   <= rmw_load ? bank_hot(rmw4.bank) : '0;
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

  assert property (@(posedge clk) disable iff (reset || !checks_on) s1_load |-> s1_ready)
    else $error("stage-1 register loaded while lanes still wait");

  for (genvar lane = 1; lane < LANES; lane++) begin : g_rmw_lane_check
    assert property (@(posedge clk) disable iff (reset || !checks_on)
                     s1_load && s1_lane_valid[lane] |-> s1_lane_op[lane] != OP_RMW)
      else $error("read-modify-write on a lane other than 0");
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on) fill_write_valid |=> !fill_write_valid)
    else $error("fill writes in consecutive cycles");

  assert property (@(posedge clk) disable iff (reset || !checks_on) !(fill_write_valid && fillq_keep[0] && fillq_keep[1]))
    else $error("fill write queue overflow");

  assert property (@(posedge clk) disable iff (reset || !checks_on)
                   !(wbin_valid && wbq_valid[WB_QUEUE_DEPTH - 1]))
    else $error("write-back read queue overflow");

endmodule
