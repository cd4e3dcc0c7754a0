// ============================================================================
// l2p_tb.sv : self-checking top-level testbench of l2p_top
// ============================================================================
module l2p_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2p_ref_model::*;
  import l2p_tb_env::*;

  // ==========================================================================
  // Design and PHY models
  // ==========================================================================
  logic           core_clk;
  logic           fill_clk_free;
  logic           fill_clk;
  logic           wb_ref_clk;
  logic           scan_clk;
  logic           core_rst_n;
  logic           fill_rst_n;
  logic           wb_rst_n;
  logic           scan_mode;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;
  logic           cmd_valid;
  logic           cmd_ready;
  logic [1:0]     cmd_type;
  logic [3:0]     cmd_lane_valid;
  logic [159:0]   cmd_data;
  logic [3:0]     disp_valid;
  logic [31:0]    disp_tag;
  logic [111:0]   disp_ppa;
  logic [7:0]     disp_status;
  logic           disp_fetch_valid;
  logic [23:0]    disp_fetch_segment;
  logic [31:0]    fill_data;
  logic           fill_valid;
  logic [31:0]    phy_fill_data;
  logic           phy_fill_valid;
  logic [31:0]    wb_data;
  logic           wb_valid;
  logic           wb_clk_out;

  assign core_rst_n = core_rst_pin;
  assign fill_rst_n = fill_rst_pin;
  assign wb_rst_n   = wb_rst_pin;

  // The shift-mode sequence stops fill_clk, switches scan_clk on and drives
  // the fill port itself
  assign fill_clk = fill_clk_free & fill_clock_run;

  l2p_top dut (
    .core_clk           (core_clk),
    .fill_clk           (fill_clk),
    .wb_ref_clk         (wb_ref_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .fill_rst_n         (fill_rst_n),
    .wb_rst_n           (wb_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_type           (cmd_type),
    .cmd_lane_valid     (cmd_lane_valid),
    .cmd_data           (cmd_data),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_ppa           (disp_ppa),
    .disp_status        (disp_status),
    .disp_fetch_valid   (disp_fetch_valid),
    .disp_fetch_segment (disp_fetch_segment),
    .fill_data          (fill_data),
    .fill_valid         (fill_valid),
    .wb_data            (wb_data),
    .wb_valid           (wb_valid),
    .wb_clk_out         (wb_clk_out)
  );

  l2p_tb_flash_phy u_flash (
    .core_clk      (core_clk),
    .fill_clk      (fill_clk),
    .core_rst_n    (core_rst_n),
    .fill_rst_n    (fill_rst_n),
    .fetch_valid   (disp_fetch_valid),
    .fetch_segment (disp_fetch_segment),
    .fill_data     (phy_fill_data),
    .fill_valid    (phy_fill_valid)
  );

  l2p_tb_wb_phy u_wb (
    .wb_ref_clk (wb_ref_clk),
    .wb_clk_out (wb_clk_out),
    .wb_rst_n   (wb_rst_n),
    .wb_data    (wb_data),
    .wb_valid   (wb_valid)
  );

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================
  // fill_clk and wb_ref_clk differ slightly, so over a run every phase of
  // each against core_clk and against each other is crossed
  string test_name;
  real   fill_phase;
  real   wb_phase;

  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.692;
    void'($urandom(seed + 17));
    fill_period   = 10.0;
    wb_period     = 10.013;
    fill_phase    = 1.0 + real'($urandom % 800) / 100.0;
    wb_phase      = 0.5 + real'($urandom % 900) / 100.0;
    core_reset_ns = 4.0 * core_period;
    fill_reset_ns = (4.0 * fill_period > 6.0 * core_period) ? 4.0 * fill_period : 6.0 * core_period;
    wb_reset_ns   = (4.0 * wb_period > 6.0 * core_period) ? 4.0 * wb_period : 6.0 * core_period;
  endfunction

  initial begin
    core_clk      = 1'b0;
    fill_clk_free = 1'b0;
    wb_ref_clk    = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    core_rst_pin  = 1'b0;
    fill_rst_pin  = 1'b0;
    wb_rst_pin    = 1'b0;
    read_options();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fill_phase);
        forever #(fill_period / 2.0) fill_clk_free = ~fill_clk_free;
      end
      begin
        #(wb_phase);
        forever #(wb_period / 2.0) wb_ref_clk = ~wb_ref_clk;
      end
    join_none
  end

  // scan_clk runs only while the shift-mode sequence asks for it
  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0);
      scan_clk = 1'b1;
      -> scan_rise;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      -> scan_fall;
    end
  end

  // The fill port carries the flash PHY model, or in shift mode the beat that
  // the sequence set up half a period ahead, from a quarter period after the rise
  always @(phy_fill_valid or phy_fill_data) begin
    if (!scan_fill_on) begin
      fill_valid = phy_fill_valid;
      fill_data  = phy_fill_data;
    end
  end

  always @(posedge scan_clk) begin
    #(scan_period / 4.0);
    if (scan_fill_on) begin
      fill_valid = scan_fill_valid;
      fill_data  = scan_fill_data;
    end
  end

  always @(posedge fill_clk) begin
    last_fill_edge = $realtime;
    -> fill_rise;
  end

  always @(posedge wb_ref_clk) begin
    last_wb_edge = $realtime;
    -> wb_rise;
  end

  always @(negedge wb_clk_out)
    -> wb_fall;

  always @(cmd_ready or disp_valid or disp_ppa or disp_status) begin
    cmd_ready_now   = cmd_ready;
    disp_valid_now  = disp_valid;
    disp_ppa_now    = disp_ppa[27:0];
    disp_status_now = disp_status[1:0];
  end

  always @(wb_valid or wb_data) begin
    wb_valid_now = wb_valid;
    wb_data_now  = wb_data;
  end

  // ==========================================================================
  // Reset windows seen from core_clk
  // ==========================================================================
  // A domain enters reset at the third edge after its pin falls and leaves
  // it at the third edge after the release
  int  core_low;
  int  core_after;
  bit  core_was;
  bit  core_guard;
  bit  ready_due;
  int  fill_low;
  int  fill_after;
  bit  fill_was;
  bit  fetch_guard;
  bit  armed;

  always @(posedge core_clk) begin
    now++;
    last_core_edge = $realtime;

    if (!core_rst_n) begin
      core_low++;
      core_after = 0;
      if (core_low >= 2)
        core_was = 1;
      if (core_low == 3 && armed)
        core_reset();
    end else begin
      core_low = 0;
      if (core_was) begin
        core_after++;
        if (core_after > 2) begin
          core_was   = 0;
          ready_due  = 1;
        end
      end
    end
    core_guard = core_low >= 3 || (core_was && core_low == 0);

    if (!fill_rst_n) begin
      fill_low++;
      fill_after = 0;
      if (fill_low >= 2)
        fill_was = 1;
      if (fill_low == 3 && armed)
        count_aborts += fill_reset(40);
    end else begin
      fill_low = 0;
      if (fill_was) begin
        fill_after++;
        if (fill_after > 3)
          fill_was = 0;
      end
    end

    // A fetch issued just before the core side saw the reset may still leave
    // in the first four cycles after the fall
    fetch_guard = fill_low >= 5 || (fill_was && fill_low == 0) || core_guard;
  end

  always @(negedge wb_rst_n) begin
    if (armed)
      wb_reset();
  end

  // ==========================================================================
  // Command driver and response monitor
  // ==========================================================================
  beat_t    current;
  bit [7:0] next_tag [4];

  function automatic void assign_tags(ref beat_t beat);
    for (int lane = 0; lane < 4; lane++) begin
      if (beat.has_request[lane]) begin
        bit [7:0] tag;
        tag = next_tag[lane];
        while (tag_busy(lane, tag))
          tag++;
        next_tag[lane] = tag + 1;
        beat.request[lane].tag = tag;
        if (beat.kind == 2'd0)
          beat.data[40 * lane + 32 +: 8] = tag;
        else
          beat.data[39:32] = tag;
      end
    end
  endfunction

  function automatic void accept_beat(ref beat_t beat);
    longint seq;
    seq = next_seq;
    next_seq++;
    accepted_beats++;
    if (beat.kind == 2'd3)
      count_event(8'h04, now + 1, 1);
    if (beat.kind == 2'd2 && beat.data[8] && beat.data[7:0] inside {[8'h03:8'h08]})
      clear_count(beat.data[7:0], now + 1);
    for (int lane = 0; lane < 4; lane++) begin
      if (beat.has_request[lane]) begin
        beat.request[lane].seq      = seq;
        beat.request[lane].accepted = now + 1;
        accept(beat.request[lane]);
      end
    end
  endfunction

  function automatic void monitor_outputs();
    if (core_guard) begin
      if (cmd_ready !== 1'b0)
        report_error("cmd_ready is not low while the core is in reset");
      if (disp_valid !== 4'b0)
        report_error("disp_valid is not low while the core is in reset");
    end
    if (fetch_guard && disp_fetch_valid !== 1'b0)
      report_error("disp_fetch_valid is high while the fill side is in reset");

    // The port takes beats again from the third edge after the release
    if (ready_due) begin
      if (cmd_ready !== 1'b1)
        report_error("cmd_ready is not back at 1 three edges after the core reset");
      ready_due = 0;
    end
    if (!armed)
      return;

    // A fetch that leaves while fill_rst_n is low belongs to an aborted fill
    if (disp_fetch_valid === 1'b1 && !fill_rst_n && core_rst_n && core_low == 0 && !core_guard)
      count_aborts++;

    for (int lane = 0; lane < 4; lane++) begin
      if (disp_valid[lane] === 1'b1)
        response(lane, disp_tag[8 * lane +: 8], disp_ppa[28 * lane +: 28], int'(disp_status[2 * lane +: 2]));
    end
  endfunction

  // Inputs change on the falling edge; cmd_ready is registered, so its value
  // now tells whether the beat presented now transfers at the next rising edge.
  // While the shift-mode sequence owns the port, it decides on scan_clk and
  // its values are only copied here.
  always @(negedge core_clk) begin
    // scan_mode changes only on this edge, with core_clk, scan_clk and the
    // stopped fill_clk all low. The simulator settles the clock muxes of the
    // netlist again only in a time step with a clock edge.
    scan_mode = scan_mode_pin;
    if (scan_port_on) begin
      cmd_valid      = scan_cmd_valid;
      cmd_type       = scan_cmd_type;
      cmd_lane_valid = 4'b0000;
      cmd_data       = scan_cmd_data;
    end else begin
      monitor_outputs();
      if (!presenting && beat_queue.size() > 0) begin
        current = beat_queue.pop_front();
        assign_tags(current);
        presenting = 1;
      end
      if (presenting) begin
        cmd_valid      = 1'b1;
        cmd_type       = current.kind;
        cmd_lane_valid = current.lanes;
        cmd_data       = current.data;
        if (cmd_ready === 1'b1) begin
          accept_beat(current);
          presenting = 0;
        end else begin
          stall_cycles++;
        end
      end else begin
        cmd_valid      = 1'b0;
        cmd_type       = 2'($urandom);
        cmd_lane_valid = 4'($urandom);
        cmd_data       = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    -> core_fall;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    l2p_tb_sequences sequences;
    armed          = 0;
    presenting     = 0;
    accepted_beats = 0;
    stall_cycles   = 0;
    core_low       = 0;
    core_after     = 0;
    core_was       = 0;
    core_guard     = 0;
    ready_due      = 0;
    fill_low       = 0;
    fill_after     = 0;
    fill_was       = 0;
    fetch_guard    = 0;
    for (int lane = 0; lane < 4; lane++)
      next_tag[lane] = 8'(lane * 64);
    cmd_valid      = 1'b0;
    cmd_type       = 2'd0;
    cmd_lane_valid = 4'd0;
    cmd_data       = '0;
    #0;
    init(32'(seed) * 32'h01000193 + 32'h5EED);
    sequences = new();

    // All resets from time zero, released one after another
    #(10.0 * core_period);
    wb_rst_pin = 1'b1;
    #(3.3 * core_period);
    fill_rst_pin = 1'b1;
    #(2.1 * core_period);
    core_rst_pin = 1'b1;
    @(negedge core_clk);
    armed         = 1;
    u_flash.armed = 1;
    u_wb.armed    = 1;

    sequences.run(test_name);

    if (outstanding.num() != 0)
      report_error($sformatf("%0d requests never answered", outstanding.num()));
    $display("run %s seed %0d: %0d cycles, %0d beats, %0d fetches, %0d fill frames, %0d write-back frames",
             test_name, seed, now, accepted_beats, phy_fetches_seen, phy_frames_sent, wb_frames);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(4.0e6);
    $display("BENCH FAIL: watchdog at %0t, cycle %0d", $time, now);
    $finish;
  end

endmodule
