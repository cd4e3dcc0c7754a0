// ============================================================================
// l2p_tb_env.sv : bench state, request builders and run sequences
// ============================================================================
package l2p_tb_env;
  timeunit 1ns;
  timeprecision 1ps;
  import l2p_ref_model::*;

  // ==========================================================================
  // Clocks, reset pins and edges, written by the bench top
  // ==========================================================================
  real  core_period;
  real  fill_period;
  real  wb_period;
  real  core_reset_ns;
  real  fill_reset_ns;
  real  wb_reset_ns;
  real  last_core_edge;
  real  last_fill_edge;
  real  last_wb_edge;
  event core_fall;
  event fill_rise;
  event wb_rise;
  event wb_fall;
  bit   core_rst_pin;
  bit   fill_rst_pin;
  bit   wb_rst_pin;
  bit   wb_valid_now;
  bit   [31:0] wb_data_now;
  int   seed;

  // ==========================================================================
  // Shift-mode clocks and port
  // ==========================================================================
  real        scan_period = 40.0;
  bit         scan_mode_pin;
  bit         scan_clock_on;
  event       scan_rise;
  event       scan_fall;
  bit         fill_clock_run = 1'b1;
  bit         scan_fill_on;
  bit         scan_fill_valid;
  bit [31:0]  scan_fill_data;
  bit         scan_port_on;
  bit         cmd_ready_now;
  bit [3:0]   disp_valid_now;
  bit [27:0]  disp_ppa_now;
  bit [1:0]   disp_status_now;
  bit         scan_cmd_valid;
  bit [1:0]   scan_cmd_type;
  bit [159:0] scan_cmd_data;

  // ==========================================================================
  // Command driver queue
  // ==========================================================================
  typedef struct {
    bit [1:0]   kind;
    bit [3:0]   lanes;
    bit [159:0] data;
    bit [3:0]   has_request;
    request_t   request [4];
  } beat_t;

  beat_t  beat_queue [$];
  bit     presenting;
  longint accepted_beats;
  longint stall_cycles;
  int     last_ids [4];

  // ==========================================================================
  // Flash PHY settings and state
  // ==========================================================================
  typedef struct {
    bit [23:0] segment;
    int        episode;
    int        generation;
    bit        unsolicited;
    bit        stale;
    int        beats;
    longint    seen;
  } job_t;

  int        phy_latency_min;
  int        phy_latency_max;
  int        phy_gap_percent;
  bit        phy_serve_stale;
  int        phy_corrupt_crc;
  int        phy_corrupt_data;
  job_t      phy_queue [$];
  bit        phy_sending;
  bit        phy_waiting;
  int        phy_beat;
  int        phy_frames_sent;
  int        phy_fetches_seen;
  int        phy_fetches_dropped;
  bit [23:0] phy_fetch_log [$];
  longint    phy_fetch_time_log [$];

  function automatic bit phy_idle();
    return !phy_sending && !phy_waiting && phy_queue.size() == 0;
  endfunction

  // Frame with no fetch behind it, for the unexpected-beat cases
  function automatic void send_unsolicited(bit [23:0] segment, int beats);
    job_t extra;
    extra.segment     = segment;
    extra.episode     = -1;
    extra.generation  = -1;
    extra.unsolicited = 1;
    extra.stale       = 0;
    extra.beats       = beats;
    extra.seen        = now;
    phy_queue.push_back(extra);
    set_suspect();
  endfunction

  // ==========================================================================
  // Write-back PHY state
  // ==========================================================================
  int     wb_beat;
  int     wb_frames;
  int     wb_abandoned;
  longint wb_last_end;

  // ==========================================================================
  // Run sequences
  // ==========================================================================
  // Methods of a class are not inlined by the simulator, which keeps the
  // bench small to build however often the helpers are called
  class l2p_tb_sequences;

    int        issued_pins [bit [23:0]];
    int        issued_pinned;
    bit [31:0] stream_lba;

    // ========================================================================
    // Reset pulses at the minimum length
    // ========================================================================
    // A pin that changes in the same time step as a clock edge races the
    // synchronizer in simulation, so each change is kept 50 ps off every edge
    function bit near(real last, real period);
      real since;
      since = $realtime - last;
      return since < 0.05 || period - since < 0.05;
    endfunction

    task away_from_edges();
      repeat (4) begin
        if (near(last_core_edge, core_period) || near(last_fill_edge, fill_period)
            || near(last_wb_edge, wb_period))
          #(0.11);
      end
    endtask

    task pulse_core();
      away_from_edges();
      core_rst_pin = 1'b0;
      #(core_reset_ns);
      away_from_edges();
      core_rst_pin = 1'b1;
    endtask

    task pulse_fill();
      away_from_edges();
      fill_rst_pin = 1'b0;
      #(fill_reset_ns);
      away_from_edges();
      fill_rst_pin = 1'b1;
    endtask

    task pulse_wb();
      away_from_edges();
      wb_rst_pin = 1'b0;
      #(wb_reset_ns);
      away_from_edges();
      wb_rst_pin = 1'b1;
    endtask

    task pulse_all();
      fork
        pulse_core();
        pulse_fill();
        pulse_wb();
      join
    endtask

    // ========================================================================
    // Request builders
    // ========================================================================
    function request_t blank_request(int kind, int lane, int expect_status);
      request_t request;
      request.id            = new_id();
      request.kind          = kind;
      request.lane          = lane;
      request.tag           = 0;
      request.lba           = 0;
      request.ppa           = 0;
      request.addr          = 0;
      request.write         = 0;
      request.seq           = 0;
      request.accepted      = 0;
      request.expect_status = expect_status;
      return request;
    endfunction

    function bit [159:0] noise();
      return {$urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit [27:0] random_ppa();
      return 28'($urandom);
    endfunction

    // Lookup beat; lanes outside the mask carry their LBAs but no request
    function void lookup_beat(bit [31:0] lba0, bit [31:0] lba1, bit [31:0] lba2, bit [31:0] lba3,
                              bit [3:0] mask, int expect_status = -1);
      beat_t     beat;
      bit [31:0] lba [4];
      lba[0] = lba0;
      lba[1] = lba1;
      lba[2] = lba2;
      lba[3] = lba3;
      beat.kind        = 2'd0;
      beat.lanes       = mask;
      beat.data        = noise();
      beat.has_request = mask;
      for (int lane = 0; lane < 4; lane++) begin
        beat.data[40 * lane +: 32] = lba[lane];
        beat.request[lane] = blank_request(REQ_LOOKUP, lane, expect_status);
        beat.request[lane].lba = lba[lane];
        last_ids[lane] = mask[lane] ? beat.request[lane].id : 0;
      end
      beat_queue.push_back(beat);
    endfunction

    function int lookup(bit [31:0] lba, int lane = 0, int expect_status = -1);
      bit [3:0] mask;
      mask = 4'b0001 << lane;
      lookup_beat(lba, lba, lba, lba, mask, expect_status);
      return last_ids[lane];
    endfunction

    function int update(bit [31:0] lba, bit [27:0] ppa, bit open, int expect_status = -1);
      beat_t beat;
      beat.kind        = 2'd1;
      beat.lanes       = 4'($urandom);
      beat.data        = noise();
      beat.has_request = 4'b0001;
      beat.data[31:0]  = lba;
      beat.data[67:40] = ppa;
      beat.data[68]    = open;
      beat.request[0]  = blank_request(open ? REQ_OPEN : REQ_CLOSE, 0, expect_status);
      beat.request[0].lba = lba;
      beat.request[0].ppa = ppa;
      beat_queue.push_back(beat);
      return beat.request[0].id;
    endfunction

    function int open(bit [31:0] lba, bit [27:0] ppa, int expect_status = -1);
      return update(lba, ppa, 1'b1, expect_status);
    endfunction

    function int close(bit [31:0] lba, int expect_status = -1);
      return update(lba, random_ppa(), 1'b0, expect_status);
    endfunction

    function int config_access(bit [7:0] addr, bit write, bit [27:0] value);
      beat_t beat;
      beat.kind        = 2'd2;
      beat.lanes       = 4'($urandom);
      beat.data        = noise();
      beat.has_request = 4'b0001;
      beat.data[7:0]   = addr;
      beat.data[8]     = write;
      beat.data[67:40] = value;
      beat.request[0]  = blank_request(REQ_CONFIG, 0, -1);
      beat.request[0].addr  = addr;
      beat.request[0].write = write;
      beat.request[0].ppa   = value;
      beat_queue.push_back(beat);
      return beat.request[0].id;
    endfunction

    function void reserved_beat();
      beat_t beat;
      beat.kind        = 2'd3;
      beat.lanes       = 4'($urandom);
      beat.data        = noise();
      beat.has_request = 4'b0000;
      beat_queue.push_back(beat);
    endfunction

    function bit [31:0] lba_at(bit [23:0] segment, int offset);
      return {segment, 8'(offset)};
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================
    task wait_cycles(int cycles);
      repeat (cycles) @(core_fall);
    endtask

    task wait_done(int id, int timeout = 40000);
      int waited;
      waited = 0;
      while (!answered(id) && waited < timeout) begin
        @(core_fall);
        waited++;
      end
      if (!answered(id))
        report_error($sformatf("request id %0d was never answered", id));
    endtask

    function bit quiet();
      return beat_queue.size() == 0 && !presenting && outstanding.num() == 0
          && phy_idle() && !wb_frame_active;
    endfunction

    // Quiet for 150 cycles: no request, fill or write-back left anywhere
    task wait_quiet(int timeout = 200000);
      int calm;
      int waited;
      calm   = 0;
      waited = 0;
      while (calm < 150 && waited < timeout) begin
        @(core_fall);
        waited++;
        calm = quiet() ? calm + 1 : 0;
      end
      if (calm < 150) begin
        report_error($sformatf("no quiet state after %0d cycles: %0d requests outstanding, %0d beats queued",
                               waited, outstanding.num(), beat_queue.size()));
        foreach (outstanding[key]) begin
          $display("  waiting: id %0d kind %0d lane %0d lba %h accepted %0d",
                   outstanding[key].id, outstanding[key].kind, outstanding[key].lane,
                   outstanding[key].lba, outstanding[key].accepted);
          break;
        end
      end
      if (deferred.size() > 0)
        report_error($sformatf("%0d lookups were never checked against an update", deferred.size()));
    endtask

    task wait_fetches(int count, int timeout = 40000);
      int waited;
      waited = 0;
      while (phy_fetches_seen < count && waited < timeout) begin
        @(core_fall);
        waited++;
      end
      if (phy_fetches_seen < count)
        report_error($sformatf("only %0d of %0d fetches seen", phy_fetches_seen, count));
    endtask

    task wait_fill_beat(int beat, int timeout = 40000);
      int waited;
      waited = 0;
      while (!(phy_sending && phy_beat >= beat) && waited < timeout) begin
        @(fill_rise);
        waited++;
      end
      if (!(phy_sending && phy_beat >= beat))
        report_error($sformatf("no fill frame reached beat %0d", beat));
    endtask

    // Waits until the write-back PHY has captured beat (0..257) of a frame
    task wait_wb_beat(int beat, int timeout = 60000);
      int waited;
      waited = 0;
      while (!(wb_frame_active && wb_frame_beat >= beat) && waited < timeout) begin
        @(wb_fall);
        waited++;
      end
      if (!(wb_frame_active && wb_frame_beat >= beat))
        report_error($sformatf("no write-back frame reached beat %0d", beat));
    endtask

    function bit fetched(bit [23:0] segment);
      foreach (phy_fetch_log[i]) begin
        if (phy_fetch_log[i] == segment)
          return 1;
      end
      return 0;
    endfunction

    function bit frame_seen(bit [23:0] segment);
      foreach (frame_segments[i]) begin
        if (frame_segments[i] == segment)
          return 1;
      end
      return 0;
    endfunction

    function longint last_fetch_time(bit [23:0] segment);
      longint found;
      found = -1;
      foreach (phy_fetch_log[i]) begin
        if (phy_fetch_log[i] == segment)
          found = phy_fetch_time_log[i];
      end
      return found;
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================
    task read_config(bit [7:0] addr, output bit [27:0] value);
      int id;
      id = config_access(addr, 1'b0, 28'h0);
      wait_done(id);
      value = answered(id) ? result_ppa[id] : 28'hFFFFFFF;
    endtask

    task check_config(bit [7:0] addr, bit [27:0] expected, string what);
      bit [27:0] value;
      read_config(addr, value);
      if (value != expected)
        report_error($sformatf("%s (address %h) reads %0d, expected %0d", what, addr, value, expected));
    endtask

    task clear_counter(bit [7:0] addr);
      int id;
      id = config_access(addr, 1'b1, random_ppa());
      wait_done(id);
      if (answered(id) && (result_ppa[id] != 0 || result_status[id] != ST_OK))
        report_error($sformatf("counter write at %h returned %h status %0d, expected 0",
                               addr, result_ppa[id], result_status[id]));
    endtask

    // Every counter against the model, then all cleared
    task check_counters(bit protocol = 1, bit crc = 1, bit aborts = 1);
      if (protocol)
        check_config(8'h04, counter_value(8'h04), "PROTOCOL_ERRORS");
      if (crc)
        check_config(8'h03, counter_value(8'h03), "CRC_ERRORS");
      check_config(8'h05, counter_value(8'h05), "ECC_CORRECTED");
      check_config(8'h06, counter_value(8'h06), "ECC_UNCORRECTABLE");
      check_config(8'h07, counter_value(8'h07), "REFUSED_OPENS");
      if (aborts)
        check_config(8'h08, counter_value(8'h08), "FILL_ABORTS");
      for (int addr = 3; addr <= 8; addr++)
        clear_counter(8'(addr));
      clear_counts();
    endtask

    task check_status_register(int resident, int pinned, int inflight, int replay);
      bit [27:0] value;
      read_config(8'h02, value);
      if (resident >= 0 && value[5:0] != 6'(resident))
        report_error($sformatf("STATUS resident slots %0d, expected %0d", value[5:0], resident));
      if (value[5:0] > 6'd48)
        report_error($sformatf("STATUS resident slots %0d", value[5:0]));
      if (value[11:6] != 6'(pinned))
        report_error($sformatf("STATUS pinned slots %0d, expected %0d", value[11:6], pinned));
      if (inflight >= 0 && value[16:12] != 5'(inflight))
        report_error($sformatf("STATUS in-flight entries %0d, expected %0d", value[16:12], inflight));
      if (replay >= 0 && value[23:17] != 7'(replay))
        report_error($sformatf("STATUS replay occupancy %0d, expected %0d", value[23:17], replay));
      if (value[27:24] != 4'h0)
        report_error($sformatf("STATUS bits [27:24] read %h", value[27:24]));
    endtask

    // ========================================================================
    // Common sequences
    // ========================================================================
    task make_dirty(bit [23:0] segment);
      void'(open(lba_at(segment, 8'hF0), random_ppa(), ST_OK));
      void'(close(lba_at(segment, 8'hF0), ST_OK));
      wait_quiet();
    endtask

    // One lookup per segment, or an open and a close to leave it dirty
    task load_segments(bit [23:0] first, int count, bit left_dirty);
      for (int i = 0; i < count; i++) begin
        if (left_dirty) begin
          void'(open(lba_at(first + 24'(i), 8'h10 + i % 64), random_ppa(), ST_OK));
          void'(close(lba_at(first + 24'(i), 8'h10 + i % 64), ST_OK));
        end else begin
          void'(lookup(lba_at(first + 24'(i), 0), i % 4, ST_OK));
        end
      end
      wait_quiet();
    endtask

    // Back-to-back four-lane beats of consecutive LBAs over resident segments,
    // looping over the first segments, and the two hit figures over them
    task measure_hits(bit [23:0] first, int segments, int beats, bit print);
      int     first_id;
      int     last_id;
      int     window_from;
      int     in_window;
      longint start;
      longint latency;
      int     fetches_before;
      first_id       = next_id + 1;
      fetches_before = phy_fetches_seen;
      for (int j = 0; j < beats; j++) begin
        int position;
        bit [23:0] segment;
        position = 4 * j;
        segment  = first + 24'((position / 256) % segments);
        lookup_beat(lba_at(segment, position % 256), lba_at(segment, position % 256 + 1),
                    lba_at(segment, position % 256 + 2), lba_at(segment, position % 256 + 3),
                    4'b1111, ST_OK);
      end
      last_id = next_id;
      wait_quiet();

      // 1,000 cycles from the responses of the hundredth beat on
      window_from = first_id + 4 * 100;
      start       = result_cycle.exists(window_from) ? result_cycle[window_from] : 0;
      in_window   = 0;
      latency     = 0;
      for (int id = first_id; id <= last_id; id++) begin
        if (!result_cycle.exists(id))
          continue;
        if (result_cycle[id] >= start && result_cycle[id] < start + 1000)
          in_window++;
        if (result_latency[id] > latency)
          latency = result_latency[id];
      end
      if (phy_fetches_seen != fetches_before)
        report_error($sformatf("%0d fetches during a hit workload over resident segments",
                               phy_fetches_seen - fetches_before));
      if (in_window < 4000)
        report_error($sformatf("%0d lookups answered in 1,000 cycles of conflict-free hits", in_window));
      if (latency > 8)
        report_error($sformatf("hit latency of %0d cycles", latency));
      if (print) begin
        $display("FIGURE hit_lookups_per_kcycle %0d", in_window);
        $display("FIGURE hit_latency_cycles %0d", latency);
      end
    endtask

    // One lookup in each segment from first to last
    task touch_segments(bit [23:0] first, bit [23:0] last);
      for (int j = 0; j <= int'(last - first); j++)
        void'(lookup(lba_at(first + 24'(j), 5 * j), j % 4, ST_OK));
    endtask

    // Every LBA of a segment, four lanes a beat
    task sweep_segment(bit [23:0] segment);
      for (int j = 0; j < 64; j++)
        lookup_beat(lba_at(segment, 4 * j), lba_at(segment, 4 * j + 1), lba_at(segment, 4 * j + 2),
                    lba_at(segment, 4 * j + 3), 4'b1111, ST_OK);
    endtask

    // Latency of a response, in core cycles from the accepting edge
    function longint latency_of(int id);
      return result_latency.exists(id) ? result_latency[id] : 0;
    endfunction

    // ========================================================================
    // Random traffic
    // ========================================================================
    function void forget_issued_pins();
      issued_pins.delete();
      issued_pinned = 0;
    endfunction

    function bit [31:0] pick_lba(bit [23:0] first, int segments, int hot);
      bit [23:0] segment;
      if (($urandom % 100) < 70)
        segment = first + 24'(hot + $urandom % 6) % 24'(segments);
      else
        segment = first + 24'($urandom % segments);
      return lba_at(segment, $urandom % 256);
    endfunction

    // One random beat of the given mix
    function void random_beat(bit [23:0] first, int segments, int hot,
                              int update_percent, int config_percent);
      int choice;
      choice = $urandom % 100;
      if (choice < update_percent) begin
        bit [31:0] lba;
        bit [23:0] segment;
        // Opens spread over the whole pool, so that evictions find dirty slots
        if (issued_pinned < 18 && ($urandom % 2) == 0) begin
          lba     = lba_at(first + 24'($urandom % segments), $urandom % 256);
          segment = segment_of(lba);
          if (!issued_pins.exists(segment))
            issued_pins[segment] = 0;
          if (issued_pins[segment] == 0)
            issued_pinned++;
          issued_pins[segment]++;
          void'(open(lba, random_ppa()));
        end else begin
          bit found;
          found = 0;
          foreach (issued_pins[candidate]) begin
            if (!found && issued_pins[candidate] > 0 && ($urandom % 3) == 0) begin
              issued_pins[candidate]--;
              if (issued_pins[candidate] == 0)
                issued_pinned--;
              void'(close(lba_at(candidate, $urandom % 256)));
              found = 1;
            end
          end
          if (!found)
            void'(close(pick_lba(first, segments, hot)));
        end
      end else if (choice < update_percent + config_percent) begin
        case ($urandom % 6)
          0:       void'(config_access(8'h00, 1'b1, 28'($urandom % 8)));
          1:       void'(config_access(8'h00, 1'b0, 28'h0));
          2:       void'(config_access(8'h01, 1'b0, 28'h0));
          3:       void'(config_access(8'h01, 1'b1, 28'($urandom) & 28'h3FFE));
          4:       void'(config_access(8'h09 + 8'($urandom % 200), 1'($urandom), random_ppa()));
          default: reserved_beat();
        endcase
      end else if (($urandom % 100) < 20) begin
        lookup_beat(stream_lba, stream_lba + 1, stream_lba + 2, stream_lba + 3, 4'b1111);
        stream_lba = stream_lba + 4;
        if (($urandom % 64) == 0)
          stream_lba = pick_lba(first, segments, hot);
      end else begin
        bit [31:0] base;
        bit [3:0]  mask;
        base = pick_lba(first, segments, hot);
        mask = (($urandom % 4) == 0) ? 4'($urandom) : 4'b1111;
        lookup_beat(($urandom % 2) ? base : pick_lba(first, segments, hot),
                    ($urandom % 2) ? base + 32'($urandom % 8) : pick_lba(first, segments, hot),
                    ($urandom % 2) ? base ^ 32'h1 : pick_lba(first, segments, hot),
                    pick_lba(first, segments, hot), mask);
      end
    endfunction

    task random_traffic(bit [23:0] first, int segments, int cycles,
                        int update_percent, int config_percent, int idle_percent);
      longint stop;
      int     hot;
      stop       = now + cycles;
      hot        = 0;
      stream_lba = lba_at(first, 0);
      while (now < stop) begin
        @(core_fall);
        if (beat_queue.size() >= 2 || ($urandom % 100) < idle_percent)
          continue;
        if (($urandom % 200) == 0)
          hot = $urandom % segments;
        random_beat(first, segments, hot, update_percent, config_percent);
      end
    endtask

    // Closes every pin that the random traffic may have left open
    task close_all_pins();
      foreach (pin[segment]) begin
        for (int i = 0; i < pin[segment]; i++)
          void'(close(lba_at(segment, 0), ST_OK));
      end
      wait_quiet();
      forget_issued_pins();
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================
    task test_workload();
      bit [23:0] base;
      bit [23:0] segment;
      base = 24'h000400;

      // Four looped segments, and three more for the trackers' lookahead
      load_segments(base, 7, 0);
      measure_hits(base, 4, 1200, 1);

      // Misses with merges fill the cache with dirty segments, then evictions
      // and write-backs under mixed traffic
      phy_latency_min = 2;
      phy_latency_max = 20;
      phy_gap_percent = 3;
      for (int i = 0; i < 50; i++) begin
        segment = base + 24'h10 + 24'(i);
        void'(open(lba_at(segment, i), random_ppa(), ST_OK));
        lookup_beat(lba_at(segment, 2 * i), lba_at(segment, 2 * i + 1), lba_at(segment, i),
                    lba_at(base + 24'(i % 4), 4 * i), 4'b1111, ST_OK);
        void'(close(lba_at(segment, 0), ST_OK));
        lookup_beat(lba_at(segment, 255), lba_at(base + 24'(i % 7), i), lba_at(segment, 128),
                    lba_at(segment, 2 * i + 1), 4'b1111, ST_OK);
      end
      random_traffic(base + 24'h10, 54, 5000, 20, 2, 10);
      wait_quiet();
      close_all_pins();
      check_counters();
      if (wb_frames == 0)
        report_error("no write-back frame in the workload");
    endtask

    // ========================================================================
    // Run: conflicts
    // ========================================================================
    task check_cycles(string what, int ids [4], int distinct, int bound);
      longint cycles [$];
      for (int lane = 0; lane < 4; lane++) begin
        if (!answered(ids[lane])) begin
          report_error($sformatf("%s: lane %0d unanswered", what, lane));
          return;
        end
        if (latency_of(ids[lane]) > bound)
          report_error($sformatf("%s: lane %0d latency %0d over %0d", what, lane, latency_of(ids[lane]), bound));
        if (!(result_cycle[ids[lane]] inside {cycles}))
          cycles.push_back(result_cycle[ids[lane]]);
      end
      if (distinct > 0 && cycles.size() != distinct)
        report_error($sformatf("%s: responses in %0d cycles, expected %0d", what, cycles.size(), distinct));
    endtask

    task conflict_beat(string what, bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] d,
                       int distinct, int bound);
      int ids [4];
      lookup_beat(a, b, c, d, 4'b1111, ST_OK);
      ids = last_ids;
      wait_done(ids[3]);
      wait_cycles(20);
      check_cycles(what, ids, distinct, bound);
    endtask

    task test_conflicts();
      longint stalls;
      int     id;
      load_segments(24'h000010, 3, 0);

      // R3: four rows of one bank, served one a cycle
      conflict_beat("R3 0x1000 0x1008 0x1010 0x1018", 32'h1000, 32'h1008, 32'h1010, 32'h1018, 4, 9);
      conflict_beat("R3 reversed", 32'h1018, 32'h1010, 32'h1008, 32'h1000, 4, 9);
      conflict_beat("one bank, other rows", 32'h1104, 32'h117C, 32'h1144, 32'h1124, 4, 9);

      // Lanes on one word or row share the access
      conflict_beat("one word", 32'h1000, 32'h1001, 32'h1000, 32'h1001, 1, 8);
      conflict_beat("two rows", 32'h1000, 32'h1008, 32'h1001, 32'h1009, 2, 9);
      conflict_beat("four banks", 32'h1200, 32'h1202, 32'h1204, 32'h1206, 1, 8);
      conflict_beat("two shared words", 32'h1000, 32'h1002, 32'h1003, 32'h1001, 1, 8);

      // Back-to-back conflicting beats hold the port
      stalls = stall_cycles;
      for (int i = 0; i < 24; i++)
        lookup_beat(32'h1000 + 32'(i % 4), 32'h1008, 32'h1010 + 32'(i % 2), 32'h1018, 4'b1111, ST_OK);
      wait_quiet();
      if (stall_cycles - stalls < 24)
        report_error($sformatf("24 conflicting beats stalled the port for %0d cycles", stall_cycles - stalls));

      // Hits in other segments meet slot-dependent conflicts
      for (int i = 0; i < 200; i++)
        lookup_beat(lba_at(24'h10 + 24'($urandom % 3), $urandom % 256),
                    lba_at(24'h10 + 24'($urandom % 3), $urandom % 256),
                    lba_at(24'h10 + 24'($urandom % 3), $urandom % 256),
                    lba_at(24'h10 + 24'($urandom % 3), $urandom % 256), 4'b1111, ST_OK);
      wait_quiet();

      // Fill writes take banks ahead of lookups. A fill writes consecutive
      // words, one every two cycles at most, so it meets a given bank at most
      // once in eight cycles and adds at most one cycle to a lone beat.
      phy_latency_min = 0;
      phy_latency_max = 0;
      void'(lookup(lba_at(24'h1F, 0), 0, ST_OK));
      wait_fill_beat(10);
      for (int i = 0; i < 8; i++) begin
        conflict_beat("R3 during a fill", 32'h1000 + 32'(i % 2), 32'h1008, 32'h1010, 32'h1018 + 32'(i % 2), 4, 10);
        wait_cycles(i);
      end
      wait_quiet();
      for (int round = 0; round < 3; round++) begin
        void'(lookup(lba_at(24'h20 + 24'(round), 0), 0, ST_OK));
        wait_fill_beat(20);
        for (int i = 0; i < 150; i++) begin
          lookup_beat(32'h1000 + 32'(i % 8), 32'h1008, 32'h1010, 32'h1018 + 32'(i % 3), 4'b1111, ST_OK);
          lookup_beat(lba_at(24'h11, 4 * i), lba_at(24'h11, 4 * i + 2), lba_at(24'h12, 4 * i + 1),
                      lba_at(24'h12, 4 * i + 3), 4'b1111, ST_OK);
        end
        wait_quiet();
      end

      // Update writes meet fill writes on one bank; the fill write waits
      for (int round = 0; round < 3; round++) begin
        void'(lookup(lba_at(24'h24 + 24'(round), 0), 0, ST_OK));
        wait_fill_beat(2);
        for (int i = 0; i < 100; i++) begin
          void'(open(lba_at(24'h10 + 24'(i % 3), i + round), random_ppa(), ST_OK));
          void'(close(lba_at(24'h10 + 24'(i % 3), 0), ST_OK));
          if (($urandom % 3) == 0)
            wait_cycles(1 + $urandom % 2);
          while (beat_queue.size() > 2)
            @(core_fall);
        end
        wait_quiet();
      end

      // Three misses and a fourth take the next four free slots in lane order,
      // so the fourth shares its slot group, and so its banks, with the first.
      // Bursts of update writes on one bank of the first hold a write of the
      // fourth's fill back while the next arrives, and fill writes queue in
      // the map cache. Every word of the fill must still reach its own bank
      // and row. The prefetch is off, so that no candidate takes a slot.
      id = config_access(8'h00, 1'b1, 28'h0);
      for (int round = 0; round < 3; round++) begin
        bit [23:0] first;
        bit [23:0] filled;
        first  = 24'h30 + 24'(8 * round);
        filled = first + 24'd3;
        lookup_beat(lba_at(first, 0), lba_at(first + 24'd1, 0), lba_at(first + 24'd2, 0), lba_at(filled, 0),
                    4'b1111, ST_OK);
        while (!(phy_sending && phy_beat >= 2 && fetched(filled) && phy_queue.size() == 0))
          @(fill_rise);
        for (int i = 0; i < 48 && phy_sending; i++) begin
          for (int k = 0; k < 3; k++)
            void'(open(lba_at(first, 8 * (i % 8) + 64 * k + 2 * (i % 4) + k % 2), random_ppa(), ST_OK));
          for (int k = 0; k < 3; k++)
            void'(close(lba_at(first, 0), ST_OK));
          while (beat_queue.size() > 2)
            @(core_fall);
        end
        wait_quiet();
        sweep_segment(filled);
        wait_quiet();
      end
      id = config_access(8'h00, 1'b1, 28'h3);

      // Read-modify-writes take banks ahead of lookups
      for (int i = 0; i < 20; i++) begin
        void'(open(lba_at(24'h10, 8 * i), random_ppa(), ST_OK));
        lookup_beat(32'h1000 + 32'(8 * i), 32'h1008 + 32'(8 * i), 32'h1010, 32'h1001 + 32'(8 * i), 4'b1111, ST_OK);
        void'(open(lba_at(24'h10, 8 * i + 1), random_ppa(), ST_OK));
        lookup_beat(32'h1000 + 32'(8 * i), 32'h1001 + 32'(8 * i), 32'h1018, 32'h1010, 4'b1111, ST_OK);
        void'(close(lba_at(24'h10, 0), ST_OK));
        void'(close(lba_at(24'h10, 0), ST_OK));
      end
      wait_quiet();
      check_counters();
    endtask

    // ========================================================================
    // Run: updates
    // ========================================================================
    task test_updates();
      bit [23:0] seg_a;
      bit [23:0] seg_b;
      bit [23:0] seg_c;
      bit [23:0] seg_d;
      bit [23:0] others;
      bit [27:0] ppa_a [2];
      bit [27:0] ppa_b [2];
      int        id;
      seg_a  = 24'h000600;
      seg_b  = 24'h000601;
      seg_c  = 24'h000602;
      seg_d  = 24'h000603;
      others = 24'h000700;
      load_segments(seg_a, 1, 0);

      // R1: same word, back to back, resident and after a miss
      ppa_a[0] = random_ppa();
      ppa_a[1] = random_ppa();
      void'(open(lba_at(seg_a, 8'h40), ppa_a[0], ST_OK));
      void'(open(lba_at(seg_a, 8'h41), ppa_a[1], ST_OK));
      void'(lookup(lba_at(seg_a, 8'h40), 1, ST_OK));
      void'(lookup(lba_at(seg_a, 8'h41), 2, ST_OK));
      ppa_b[0] = random_ppa();
      ppa_b[1] = random_ppa();
      void'(open(lba_at(seg_b, 8'h40), ppa_b[0], ST_OK));
      void'(open(lba_at(seg_b, 8'h41), ppa_b[1], ST_OK));
      void'(lookup(lba_at(seg_b, 8'h40), 3, ST_OK));
      void'(lookup(lba_at(seg_b, 8'h41), 0, ST_OK));
      wait_quiet();
      void'(close(lba_at(seg_a, 8'h40), ST_OK));
      void'(close(lba_at(seg_a, 8'h41), ST_OK));
      void'(close(lba_at(seg_b, 8'h40), ST_OK));
      void'(close(lba_at(seg_b, 8'h41), ST_OK));
      wait_quiet();

      // Injected errors that leave with the eviction below: a double error in
      // the first segment, a single one in the second
      id = config_access(8'h01, 1'b1, {14'h0, 6'd45, 6'd12, 1'b1, 1'b1});
      void'(open(lba_at(seg_a, 8'h60), random_ppa(), ST_OK));
      void'(lookup(lba_at(seg_a, 8'h61), 1, ST_REJECT));
      void'(close(lba_at(seg_a, 8'h60), ST_OK));
      id = config_access(8'h01, 1'b1, {14'h0, 6'd0, 6'd21, 1'b0, 1'b1});
      void'(open(lba_at(seg_b, 8'h63), random_ppa(), ST_OK));
      void'(close(lba_at(seg_b, 8'h63), ST_OK));
      wait_quiet();

      // R2: the count stops at 15
      for (int i = 0; i < 17; i++)
        void'(open(lba_at(seg_c, i), random_ppa(), (i < 15) ? ST_OK : ST_REJECT));
      void'(lookup(lba_at(seg_c, 3), 1, ST_OK));
      wait_quiet();

      // Misses to other segments, left dirty, evict around the pinned one.
      // Which slot goes is free, so misses go on until both frames have left.
      for (int i = 0; i < 80; i++) begin
        void'(open(lba_at(others + 24'(i), i), random_ppa(), ST_OK));
        void'(close(lba_at(others + 24'(i), i), ST_OK));
        if (i % 6 == 0)
          void'(lookup(lba_at(seg_c, i), (i + 1) % 4, ST_OK));
        if (i >= 45) begin
          wait_quiet();
          if (frame_seen(seg_a) && frame_seen(seg_b))
            break;
        end
      end
      wait_quiet();
      if (!frame_seen(seg_a) || !frame_seen(seg_b))
        report_error("R1: the updated segments were never evicted");
      if (flash_read(lba_at(seg_a, 8'h40)) != ppa_a[0] || flash_read(lba_at(seg_a, 8'h41)) != ppa_a[1])
        report_error("R1: no write-back frame carried both PPAs of the resident case");
      if (flash_read(lba_at(seg_b, 8'h40)) != ppa_b[0] || flash_read(lba_at(seg_b, 8'h41)) != ppa_b[1])
        report_error("R1: no write-back frame carried both PPAs of the miss case");
      for (int i = 0; i < 15; i++)
        void'(close(lba_at(seg_c, i), ST_OK));
      void'(close(lba_at(seg_c, 0), ST_REJECT));
      wait_quiet();

      // R1 again after the eviction: the frames came back through flash
      void'(lookup(lba_at(seg_a, 8'h40), 0, ST_OK));
      void'(lookup(lba_at(seg_a, 8'h41), 1, ST_OK));
      void'(lookup(lba_at(seg_b, 8'h40), 2, ST_OK));
      void'(lookup(lba_at(seg_b, 8'h41), 3, ST_OK));
      wait_quiet();

      // At most 24 pinned slots; a pinned slot takes further opens
      for (int i = 0; i < 24; i++)
        void'(open(lba_at(others + 24'(20 + i), 2), random_ppa(), ST_OK));
      wait_quiet();
      void'(open(lba_at(others + 24'(19), 2), random_ppa(), ST_REJECT));
      void'(open(lba_at(others + 24'(20), 3), random_ppa(), ST_OK));
      void'(close(lba_at(others + 24'(21), 0), ST_OK));
      wait_quiet();
      void'(open(lba_at(others + 24'(19), 2), random_ppa(), ST_OK));
      void'(open(lba_at(others + 24'(18), 2), random_ppa(), ST_REJECT));
      wait_quiet();
      check_status_register(-1, 24, 0, 0);
      void'(close(lba_at(others + 24'(20), 0), ST_OK));
      void'(close(lba_at(others + 24'(20), 0), ST_OK));
      void'(close(lba_at(others + 24'(19), 0), ST_OK));
      for (int i = 2; i < 24; i++)
        void'(close(lba_at(others + 24'(20 + i), 0), ST_OK));
      wait_quiet();
      check_status_register(-1, 0, 0, 0);

      // Bad closes: count 0, and a segment that is not resident
      void'(lookup(lba_at(others + 24'(43), 0), 0, ST_OK));
      wait_quiet();
      void'(close(lba_at(others + 24'(43), 0), ST_REJECT));
      forbidden_fetch[24'h000F00] = now;
      void'(close(lba_at(24'h000F00, 0), ST_REJECT));
      wait_quiet();

      // Opens and closes merged onto a fill, in port order
      void'(open(lba_at(seg_d, 8), random_ppa(), ST_OK));
      void'(lookup(lba_at(seg_d, 8), 0, ST_OK));
      void'(close(lba_at(seg_d, 8), ST_OK));
      void'(lookup(lba_at(seg_d, 9), 1, ST_OK));
      void'(open(lba_at(seg_d, 9), random_ppa(), ST_OK));
      void'(open(lba_at(seg_d, 8), random_ppa(), ST_OK));
      void'(lookup(lba_at(seg_d, 8), 2, ST_OK));
      void'(lookup(lba_at(seg_d, 9), 3, ST_OK));
      void'(close(lba_at(seg_d, 9), ST_OK));
      void'(close(lba_at(seg_d, 8), ST_OK));
      void'(close(lba_at(seg_d, 8), ST_REJECT));
      wait_quiet();
      forbidden_fetch.delete();
      check_counters();
    endtask

    // ========================================================================
    // Run: fills
    // ========================================================================
    task test_fills();
      bit [23:0] base;
      int        id;
      bit [23:0] late;
      base = 24'h000800;

      // Frames with gaps and varied latency
      phy_gap_percent = 35;
      phy_latency_min = 0;
      phy_latency_max = 60;
      for (int i = 0; i < 6; i++)
        lookup_beat(lba_at(base + 24'(i), 1), lba_at(base + 24'(i), 200), lba_at(base + 24'(i), 2),
                    lba_at(base + 24'(i), 77), 4'b1111, ST_OK);
      wait_quiet();

      // A bad CRC fails every request merged onto the fill
      phy_gap_percent = 5;
      phy_corrupt_crc = 1;
      for (int i = 0; i < 3; i++)
        void'(lookup(lba_at(base + 24'h10, 16 * i), i, ST_CRC));
      void'(open(lba_at(base + 24'h10, 5), random_ppa(), ST_CRC));
      wait_quiet();
      count_crc++;
      void'(lookup(lba_at(base + 24'h10, 0), 0, ST_OK));
      wait_quiet();

      // A changed PPA fails the CRC too
      phy_corrupt_data = 1;
      lookup_beat(lba_at(base + 24'h11, 0), lba_at(base + 24'h11, 255), lba_at(base + 24'h11, 128),
                  lba_at(base + 24'h11, 64), 4'b1111, ST_CRC);
      wait_quiet();
      count_crc++;
      lookup_beat(lba_at(base + 24'h11, 0), lba_at(base + 24'h11, 255), lba_at(base + 24'h11, 128),
                  lba_at(base + 24'h11, 64), 4'b1111, ST_OK);
      wait_quiet();
      check_counters();

      // Unexpected beats: each is discarded and counted
      send_unsolicited(24'h00ABCD, 5);
      wait_quiet();
      send_unsolicited(24'h00ABCE, 257);
      wait_quiet();
      count_protocol += 262;
      void'(lookup(lba_at(base + 24'h12, 9), 2, ST_OK));
      wait_quiet();
      check_counters();

      // R6: fill_rst_n at beat 100 of the first of four frames, then a PHY that
      // wrongly serves the other three; a miss to a new segment may meet the
      // stale beats and fail its CRC, but never installs another segment
      phy_gap_percent = 0;
      phy_latency_min = 40;
      phy_latency_max = 40;
      lookup_beat(lba_at(base + 24'h20, 0), lba_at(base + 24'h21, 0), lba_at(base + 24'h22, 0),
                  lba_at(base + 24'h23, 0), 4'b1111, ST_ABORT);
      wait_fetches(phy_fetches_seen + 4);
      wait_fill_beat(100);
      phy_serve_stale = 1;
      pulse_fill();
      late = base + 24'h24;
      void'(lookup(lba_at(late, 3), 0));
      lookup_beat(lba_at(late, 4), lba_at(base + 24'h25, 0), lba_at(late, 5), lba_at(base + 24'h26, 0), 4'b1111);
      wait_quiet();
      id = lookup(lba_at(late, 3), 1, ST_OK);
      wait_quiet();
      phy_serve_stale = 0;
      if (count_aborts != 4)
        report_error($sformatf("R6: %0d fills counted as aborted, expected 4", count_aborts));
      check_counters(0, 0);

      // Normal fills afterwards
      for (int i = 0; i < 4; i++)
        void'(lookup(lba_at(base + 24'h30 + 24'(i), 4 * i), i, ST_OK));
      void'(lookup(lba_at(base + 24'h20, 0), 0, ST_OK));
      wait_quiet();
      check_counters();
    endtask

    // ========================================================================
    // Run: config
    // ========================================================================
    task inject_and_read(bit [31:0] lba, bit double_flip, bit [5:0] bit_a, bit [5:0] bit_b);
      int id;
      id = config_access(8'h01, 1'b1, {14'h0, bit_b, bit_a, double_flip, 1'b1});
      wait_done(id);
      void'(open(lba, random_ppa(), ST_OK));
      wait_quiet();
      check_config(8'h01, {14'h0, bit_b, bit_a, double_flip, 1'b0}, "ECC_INJECT after use");
      for (int i = 0; i < 3; i++)
        void'(lookup(lba ^ 32'(i % 2), i, double_flip ? ST_REJECT : ST_OK));
      wait_quiet();
      void'(close(lba, ST_OK));
      wait_quiet();
    endtask

    task test_config();
      bit [23:0] seg;
      int        id;
      int        resident;
      seg = 24'h000900;

      // Values after reset
      check_config(8'h00, 28'h3, "CONTROL");
      check_config(8'h01, 28'h0, "ECC_INJECT");
      check_status_register(0, 0, 0, 0);
      check_counters();

      // Read-write registers, unknown addresses, read-only STATUS
      id = config_access(8'h00, 1'b1, 28'h5);
      wait_done(id);
      check_config(8'h00, 28'h5, "CONTROL");
      id = config_access(8'h00, 1'b1, 28'h0);
      check_config(8'h00, 28'h0, "CONTROL");
      id = config_access(8'h00, 1'b1, 28'h3);
      id = config_access(8'h01, 1'b1, 28'h3FFC);
      check_config(8'h01, 28'h3FFC, "ECC_INJECT");
      id = config_access(8'h01, 1'b1, 28'h0);
      void'(config_access(8'h09, 1'b0, 28'h0));
      void'(config_access(8'h10, 1'b1, 28'h123));
      void'(config_access(8'hFF, 1'b0, 28'h0));
      void'(config_access(8'h80, 1'b1, 28'hFFFFFFF));
      id = config_access(8'h02, 1'b1, 28'hFFFFFFF);
      wait_done(id);
      if (result_ppa[id] != 0)
        report_error($sformatf("STATUS write returned %h", result_ppa[id]));
      check_status_register(0, 0, 0, 0);

      // Type-3 beats count, a read keeps the count, a write clears it
      for (int i = 0; i < 3; i++)
        reserved_beat();
      wait_quiet();
      check_config(8'h04, 28'd3, "PROTOCOL_ERRORS");
      check_config(8'h04, 28'd3, "PROTOCOL_ERRORS read twice");
      clear_counter(8'h04);
      check_config(8'h04, 28'd0, "PROTOCOL_ERRORS after clear");
      count_protocol = 0;

      // R4: lanes outside the mask give no response, fetch or training
      load_segments(seg, 2, 0);
      for (int i = 0; i < 8; i++)
        forbidden_fetch[24'h000E00 + 24'(i)] = now;
      for (int i = 0; i < 12; i++) begin
        bit [31:0] junk;
        junk = lba_at(24'h000E00, 4 * i);
        lookup_beat(lba_at(seg, 5 * i), junk + 1, junk + 2, junk + 3, 4'b0001, ST_OK);
        lookup_beat(lba_at(seg, 7 * i), junk + 1, lba_at(seg + 1, 9 * i), lba_at(24'h000E04, i), 4'b0101, ST_OK);
        lookup_beat(lba_at(24'h000E05, i), lba_at(seg, 3 * i), lba_at(seg + 1, 3 * i),
                    lba_at(seg, 100 + i), 4'b1110, ST_OK);
        lookup_beat(junk, junk + 1, junk + 2, junk + 3, 4'b0000, ST_OK);
      end
      lookup_beat(lba_at(24'h000E06, 0), lba_at(24'h000E06, 1), lba_at(seg + 2, 0),
                  lba_at(24'h000E06, 2), 4'b0100, ST_OK);
      lookup_beat(lba_at(seg + 3, 0), lba_at(24'h000E07, 1), lba_at(seg + 3, 1),
                  lba_at(24'h000E07, 2), 4'b0101, ST_OK);
      wait_quiet();
      forbidden_fetch.delete();

      // ECC injection: single flips are corrected, double flips detected
      inject_and_read(lba_at(seg, 8'h22), 1'b0, 6'd5, 6'd0);
      inject_and_read(lba_at(seg, 8'h44), 1'b0, 6'd0, 6'd9);
      inject_and_read(lba_at(seg, 8'h66), 1'b0, 6'd32, 6'd0);
      inject_and_read(lba_at(seg + 1, 8'h08), 1'b0, 6'd63, 6'd0);
      check_counters();
      inject_and_read(lba_at(seg + 1, 8'h30), 1'b1, 6'd3, 6'd40);
      inject_and_read(lba_at(seg + 1, 8'h52), 1'b1, 6'd0, 6'd63);
      check_counters();

      // An update of a word with a double error writes the other half as read
      void'(open(lba_at(seg + 1, 8'h31), random_ppa(), ST_OK));
      void'(lookup(lba_at(seg + 1, 8'h30), 0, ST_OK));
      void'(lookup(lba_at(seg + 1, 8'h31), 1, ST_OK));
      void'(lookup(lba_at(seg + 1, 8'h53), 2, ST_REJECT));
      void'(close(lba_at(seg + 1, 8'h31), ST_OK));
      wait_quiet();
      check_counters();

      // A single flip at every codeword position is corrected on every lane
      for (int position = 0; position < 64; position++) begin
        bit [31:0] lba;
        lba = lba_at(seg + 2, 2 * position);
        id  = config_access(8'h01, 1'b1, {14'h0, 6'd0, 6'(position), 1'b0, 1'b1});
        id  = open(lba, random_ppa(), ST_OK);
        lookup_beat(lba, lba ^ 32'h1, lba, lba ^ 32'h1, 4'b1111, ST_OK);
        lookup_beat(lba ^ 32'h1, lba, lba ^ 32'h1, lba, 4'b1111, ST_OK);
        void'(close(lba, ST_OK));
        wait_done(id);
        wait_cycles(8);
      end
      wait_quiet();
      check_counters();

      // STATUS fields
      resident = 0;
      foreach (installed[s])
        resident++;
      check_status_register(resident, 0, 0, 0);
      void'(open(lba_at(seg, 1), random_ppa(), ST_OK));
      void'(open(lba_at(seg, 2), random_ppa(), ST_OK));
      void'(open(lba_at(seg + 1, 1), random_ppa(), ST_OK));
      wait_quiet();
      check_status_register(resident, 2, 0, 0);
      phy_latency_min = 400;
      phy_latency_max = 400;
      void'(lookup(lba_at(seg + 8, 0), 0, ST_OK));
      void'(lookup(lba_at(seg + 8, 128), 1, ST_OK));
      void'(lookup(lba_at(seg + 8, 64), 2, ST_OK));
      check_status_register(resident, 2, 1, 3);
      wait_quiet();
      phy_latency_min = 2;
      phy_latency_max = 12;
      void'(close(lba_at(seg, 1), ST_OK));
      void'(close(lba_at(seg, 2), ST_OK));
      void'(close(lba_at(seg + 1, 1), ST_OK));
      wait_quiet();
      check_status_register(resident + 1, 0, 0, 0);
      check_counters();
      scan_clock_fill(9);
    endtask

    // ========================================================================
    // Clock roots in shift mode
    // ========================================================================
    // With scan_mode at 1 every domain takes scan_clk, 25 MHz here, while
    // fill_clk stands still. Fill beats driven on scan_clk then reach the fill
    // reader and, with no fetch outstanding, each counts as a protocol error,
    // which a configuration read on scan_clk returns. scan_en stays 0, so the
    // clock gates work as in functional mode. The resets are asserted
    // together before the return to functional mode.
    task scan_clock_fill(int beats);
      bit [27:0] value;
      int        status;
      bit        answered;
      wait_quiet();

      // fill_clk stops low, then the roots move to scan_clk while both are low
      @(fill_rise);
      #(fill_period / 2.0 + 0.5);
      fill_clock_run = 1'b0;
      scan_cmd_valid = 1'b0;
      scan_port_on   = 1'b1;
      @(core_fall);
      #(0.5);
      scan_mode_pin = 1'b1;
      scan_fill_on  = 1'b1;
      scan_clock_on = 1'b1;
      repeat (4)
        @(scan_fall);

      // Each beat is set up on a falling edge and driven after the next rise
      for (int beat = 0; beat < beats; beat++) begin
        @(scan_fall);
        scan_fill_valid = 1'b1;
        scan_fill_data  = $urandom;
        if (beat % 3 == 1) begin
          @(scan_fall);
          scan_fill_valid = 1'b0;
        end
      end
      @(scan_fall);
      scan_fill_valid = 1'b0;
      repeat (20)
        @(scan_fall);

      // PROTOCOL_ERRORS read on scan_clk, with the port handshake of the driver
      @(scan_fall);
      scan_cmd_type      = 2'd2;
      scan_cmd_data      = '0;
      scan_cmd_data[7:0] = 8'h04;
      scan_cmd_valid     = 1'b1;
      while (cmd_ready_now !== 1'b1)
        @(scan_fall);
      @(scan_fall);
      scan_cmd_valid = 1'b0;
      answered = 0;
      repeat (20) begin
        if (!answered && disp_valid_now[0] === 1'b1) begin
          answered = 1;
          value    = disp_ppa_now[27:0];
          status   = int'(disp_status_now[1:0]);
        end
        @(scan_fall);
      end
      if (!answered)
        report_error("no response to the PROTOCOL_ERRORS read on scan_clk");
      else if (status != ST_OK || value != 28'(beats))
        report_error($sformatf("PROTOCOL_ERRORS reads %0d status %0d on scan_clk, expected %0d after fill beats on scan_clk",
                               value, status, beats));

      // Resets asserted together, then functional clocks again
      away_from_edges();
      core_rst_pin = 1'b0;
      fill_rst_pin = 1'b0;
      wb_rst_pin   = 1'b0;
      repeat (3)
        @(scan_fall);
      scan_clock_on = 1'b0;
      @(scan_fall);
      @(core_fall);
      #(0.5);
      scan_fill_on   = 1'b0;
      scan_mode_pin  = 1'b0;
      scan_port_on   = 1'b0;
      fill_clock_run = 1'b1;
      #(fill_reset_ns);
      away_from_edges();
      core_rst_pin = 1'b1;
      fill_rst_pin = 1'b1;
      wb_rst_pin   = 1'b1;
      wait_quiet();
      void'(lookup(lba_at(24'h000980, 7), 2, ST_OK));
      wait_quiet();
      check_config(8'h00, 28'h3, "CONTROL after shift-mode clocking");
      check_counters();
    endtask

    // ========================================================================
    // Run: prefetch
    // ========================================================================
    task stream(bit [23:0] segment, int beats);
      for (int j = 0; j < beats; j++)
        lookup_beat(lba_at(segment, 4 * j), lba_at(segment, 4 * j + 1), lba_at(segment, 4 * j + 2),
                    lba_at(segment, 4 * j + 3), 4'b1111, ST_OK);
    endtask

    task expect_fetched(bit [23:0] segment, bit wanted, string what);
      if (fetched(segment) != wanted)
        report_error($sformatf("%s: segment %h %s fetched", what, segment, wanted ? "was not" : "was"));
    endtask

    task test_prefetch();
      bit [23:0] base;
      int        id;
      base = 24'h000A00;

      // R11: sequential hits over resident segments, candidates all resident
      load_segments(base, 7, 0);
      measure_hits(base, 4, 1200, 1);

      // Depth 2: the next two segments come ahead of any demand
      stream(base + 24'h10, 12);
      wait_quiet();
      expect_fetched(base + 24'h11, 1, "depth 2");
      expect_fetched(base + 24'h12, 1, "depth 2");
      expect_fetched(base + 24'h13, 0, "depth 2");
      for (int i = 1; i < 3; i++)
        void'(lookup(lba_at(base + 24'h10 + 24'(i), 200), i, ST_OK));
      wait_quiet();

      // Depth 4
      id = config_access(8'h00, 1'b1, 28'h7);
      stream(base + 24'h20, 12);
      wait_quiet();
      for (int i = 1; i <= 5; i++)
        expect_fetched(base + 24'h20 + 24'(i), i <= 4, "depth 4");

      // Disabled
      id = config_access(8'h00, 1'b1, 28'h0);
      stream(base + 24'h30, 12);
      wait_quiet();
      expect_fetched(base + 24'h31, 0, "prefetch disabled");
      id = config_access(8'h00, 1'b1, 28'h3);
      wait_done(id);

      // Fewer than four free entries: the candidates are dropped
      phy_latency_min = 300;
      phy_latency_max = 300;
      for (int i = 0; i < 13; i++)
        void'(lookup(lba_at(base + 24'h40 + 24'(2 * i), 0), i % 4, ST_OK));
      wait_fetches(phy_fetches_seen + 13);
      forbidden_fetch[base + 24'h13] = now;
      forbidden_fetch[base + 24'h14] = now;
      wait_cycles(4);
      stream(base + 24'h12, 8);
      wait_cycles(100);
      phy_latency_min = 2;
      phy_latency_max = 12;
      wait_quiet();
      forbidden_fetch.delete();

      // Streams that the round-robin replacement hands to every tracker in
      // turn, each over a segment whose next four are resident; a tracker
      // that runs past the depth fetches the fifth. The segments are loaded
      // at offset 255, so that the trackers replaced by the loads point into
      // the next segment and match nothing here.
      for (int chain = 0; chain < 3; chain++) begin
        for (int i = 0; i < 5; i++)
          void'(lookup(lba_at(base + 24'h60 + 24'(6 * chain + i), 255), i % 4, ST_OK));
        forbidden_fetch[base + 24'h65 + 24'(6 * chain)] = now;
      end
      wait_quiet();
      for (int depth = 2; depth <= 4; depth++) begin
        id = config_access(8'h00, 1'b1, 28'(2 * depth - 1));
        for (int chain = 0; chain < 3; chain++) begin
          for (int j = 0; j < 12; j++) begin
            for (int k = 0; k < 4; k++)
              lookup_beat(lba_at(base + 24'h60 + 24'(6 * chain), 20 * j + 4 * k + depth - 2),
                          lba_at(base + 24'h60 + 24'(6 * chain), 20 * j + 4 * k + depth - 1),
                          lba_at(base + 24'h60 + 24'(6 * chain), 20 * j + 4 * k + depth),
                          lba_at(base + 24'h60 + 24'(6 * chain), 20 * j + 4 * k + depth + 1), 4'b1111, ST_OK);
          end
        end
        wait_quiet();
      end
      id = config_access(8'h00, 1'b1, 28'h3);
      wait_done(id);

      // Lanes outside the mask that would continue a stream must not train
      // it: two valid beats alone leave a tracker one hit short of an offer.
      // Each pattern replaces three trackers, so over 32 patterns the stream
      // lands on every tracker.
      for (int run = 0; run < 2; run++) begin
        void'(lookup(lba_at(base + 24'h78 + 24'(4 * run), 255), run, ST_OK));
        forbidden_fetch[base + 24'h79 + 24'(4 * run)] = now;
        forbidden_fetch[base + 24'h7A + 24'(4 * run)] = now;
      end
      wait_quiet();
      for (int run = 0; run < 2; run++) begin
        for (int j = 0; j < 18; j++) begin
          bit [23:0] segment;
          bit [31:0] other;
          segment = base + 24'h78 + 24'(4 * run);
          other   = lba_at(base + 24'h64, 250 - 11 * j);
          lookup_beat(lba_at(segment, 12 * j), lba_at(segment, 12 * j + 1), lba_at(segment, 12 * j + 2),
                      lba_at(segment, 12 * j + 3), 4'b1111, ST_OK);
          lookup_beat(other, lba_at(segment, 12 * j + 4), lba_at(segment, 12 * j + 5),
                      lba_at(segment, 12 * j + 6), 4'b0001, ST_OK);
          lookup_beat(lba_at(segment, 12 * j + 4), lba_at(segment, 12 * j + 5), lba_at(segment, 12 * j + 6),
                      lba_at(segment, 12 * j + 7), 4'b1111, ST_OK);
          void'(lookup(lba_at(base + 24'h63, 5 * j + 2), 0, ST_OK));
        end
      end
      wait_quiet();
      forbidden_fetch.delete();

      // A run of segments, each streamed by the next tracker in turn at depth
      // 3. The first two candidates of a stream are resident or in flight and
      // dropped, so only a tracker whose last segment prefetched has moved
      // two ahead offers the third, which is fetched. With one replacement a
      // stream, 34 streams reach every tracker.
      id = config_access(8'h00, 1'b1, 28'h5);
      for (int i = 0; i < 3; i++)
        void'(lookup(lba_at(base + 24'h90 + 24'(i), 0), i, ST_OK));
      wait_quiet();
      for (int t = 0; t < 34; t++) begin
        bit [23:0] segment;
        int        waited;
        segment = base + 24'h90 + 24'(t);
        for (int j = 0; j < 3; j++)
          lookup_beat(lba_at(segment, 16 + 4 * j), lba_at(segment, 17 + 4 * j), lba_at(segment, 18 + 4 * j),
                      lba_at(segment, 19 + 4 * j), 4'b1111, ST_OK);
        waited = 0;
        while (!fetched(segment + 24'd3) && waited < 100) begin
          @(core_fall);
          waited++;
        end
        expect_fetched(segment + 24'd3, 1, $sformatf("stream %0d at depth 3", t));
        expect_fetched(segment + 24'd4, 0, $sformatf("stream %0d at depth 3", t));
        while (phy_queue.size() > 0)
          @(core_fall);
      end
      wait_quiet();
      id = config_access(8'h00, 1'b1, 28'h3);
      wait_done(id);

      check_counters();
    endtask

    // ========================================================================
    // Run: core_reset
    // ========================================================================
    // Waits until beat (0..257) of a write-back frame has just been launched
    task wait_wb_launch(int beat, int timeout = 60000);
      int waited;
      waited = 0;
      forever begin
        @(wb_rise);
        #(0.1);
        if (wb_valid_now === 1'b1 && wb_beat == beat)
          break;
        waited++;
        if (waited > timeout) begin
          report_error($sformatf("no write-back frame reached beat %0d", beat));
          break;
        end
      end
    endtask

    // Access offered while the core is in reset, taken in the first cycle
    // that cmd_ready allows after the release
    task reset_core_with_access(bit [31:0] lba);
      int id;
      fork
        pulse_core();
        begin
          repeat (3)
            @(core_fall);
          id = lookup(lba, 0, ST_OK);
        end
      join
      wait_done(id);
    endtask

    task dirty_eviction(bit [23:0] first, bit [23:0] missing, int misses);
      load_segments(first, 48, 1);
      for (int i = 0; i < misses; i++)
        void'(lookup(lba_at(missing + 24'(i), 0), i));
    endtask

    task test_core_reset();
      bit [23:0] base;
      bit [23:0] victim;
      int        frames;
      base = 24'h000C00;

      // Mid-traffic at the minimum length; the beat presented at the release
      // is taken in the first cycle that cmd_ready allows
      fork
        random_traffic(base, 12, 2200, 15, 2, 5);
        begin
          wait_cycles(900 + $urandom % 400);
          pulse_core();
          forget_issued_pins();
        end
      join
      wait_quiet();
      reset_core_with_access(lba_at(base, 7));
      wait_quiet();
      check_counters();

      // A fill frame under way is read and discarded without counting, and
      // the fetch after the reset installs
      phy_latency_min = 0;
      phy_latency_max = 0;
      // A frame begun just before the fall has its first beats read after the
      // reset; it is discarded whole in the same way (beats 0 and 1 below)
      for (int trial = 0; trial < 5; trial++) begin
        void'(lookup(lba_at(base + 24'h20 + 24'(trial), 0), trial % 4));
        wait_fill_beat((trial < 2) ? trial + 1 : 20 + 115 * (trial - 2));
        @(fill_rise);
        #(3.3 * trial);
        pulse_core();
        void'(lookup(lba_at(base + 24'h30 + 24'(trial), 1), 0, ST_OK));
        wait_quiet();
        check_config(8'h04, 28'd0, "PROTOCOL_ERRORS after a discarded fill frame");
      end

      // R7: a committed frame leaves whole across core resets at its beats 1,
      // 100 and 257; its segment is then fetched only after it has left
      dirty_eviction(base + 24'h40, base + 24'h80, 2);
      wait_wb_launch(0);
      victim = wb_data_now[23:0];
      wait_wb_launch(1);
      frames = wb_frames;
      pulse_core();
      wait_wb_launch(100);
      pulse_core();
      wait_wb_launch(257);
      pulse_core();
      void'(lookup(lba_at(victim, 8'h10 + int'(victim - (base + 24'h40)) % 64), 0, ST_OK));
      void'(lookup(lba_at(victim, 8'h00), 1, ST_OK));
      wait_quiet();
      if (wb_frames != frames + 1 || !frame_seen(victim))
        report_error("R7: the committed frame did not arrive whole");
      if (last_fetch_time(victim) <= wb_last_end)
        report_error("R7: the segment of the committed frame was fetched before the frame left");
      check_counters();

      // R7: two evictions after those resets; the second frame is cut at
      // beat 0 and must still arrive whole
      dirty_eviction(base + 24'h90, base + 24'hD0, 2);
      frames = wb_frames;
      while (wb_frames == frames)
        @(core_fall);
      wait_wb_launch(0);
      pulse_core();
      wait_quiet();
      if (wb_frames != frames + 2)
        report_error($sformatf("R7: %0d frames after the resets, expected 2", wb_frames - frames));
      check_counters();
    endtask

    // ========================================================================
    // Run: fill_reset
    // ========================================================================
    task test_fill_reset();
      bit [23:0] base;
      int        id;
      int        aborts;
      base = 24'h001000;

      // Mid-traffic at the minimum length
      phy_latency_min = 2;
      phy_latency_max = 30;
      fork
        random_traffic(base, 24, 4000, 10, 2, 5);
        begin
          wait_cycles(1500 + $urandom % 500);
          pulse_fill();
        end
      join
      wait_quiet();
      close_all_pins();

      // A fill whose frame ended just before the reset may or may not count
      check_counters(1, 1, 0);

      // A fetch during the reset waits for the release
      away_from_edges();
      fill_rst_pin = 1'b0;
      wait_cycles(2);
      id = lookup(lba_at(base + 24'h30, 0), 0, ST_OK);
      #(fill_reset_ns);
      away_from_edges();
      fill_rst_pin = 1'b1;
      wait_done(id);
      wait_quiet();

      // Fetches queued at the abort fail, fills fetched later match
      phy_latency_min = 30;
      phy_latency_max = 30;
      for (int i = 0; i < 4; i++)
        void'(lookup(lba_at(base + 24'h40 + 24'(i), 0), i, ST_ABORT));
      wait_fetches(phy_fetches_seen + 4);
      wait_fill_beat(100);
      aborts = count_aborts;
      pulse_fill();
      for (int i = 0; i < 3; i++)
        void'(lookup(lba_at(base + 24'h48 + 24'(i), 0), i, ST_OK));
      wait_quiet();
      if (count_aborts - aborts != 4)
        report_error($sformatf("%0d fills aborted, expected 4", count_aborts - aborts));
      check_counters();

      // The reset lands in each part of a fill beat; the access in the first
      // cycle after the release misses and installs
      phy_latency_min = 0;
      phy_latency_max = 0;
      for (int phase = 0; phase < 8; phase++) begin
        void'(lookup(lba_at(base + 24'h50 + 24'(phase), 0), phase % 4, ST_ABORT));
        wait_fill_beat(50 + 25 * phase);
        @(fill_rise);
        #(1.25 * phase);
        fork
          pulse_fill();
          begin
            #(fill_reset_ns - 0.5 * core_period);
            void'(lookup(lba_at(base + 24'h60 + 24'(phase), 0), 1, ST_OK));
          end
        join
        wait_quiet();
      end
      check_counters();
    endtask

    // ========================================================================
    // Run: wb_reset
    // ========================================================================
    task test_wb_reset();
      bit [23:0] base;
      bit [23:0] victim;
      int        frames;
      int        fetches;
      int        abandoned;
      int        id;
      longint    resent_end;
      base = 24'h001400;

      // The 48 segments fill the free slots in order, so segment base + s sits
      // in slot s. Slot 11 is made the least recently used, then opened and
      // closed behind two other opens, so that its update write is the third
      // one outstanding when a miss takes a victim. A slot named in the hold
      // table is not a victim, and once the hold has gone slot 11 is no longer
      // the oldest, so the frame that leaves is that of slot 0.
      load_segments(base, 48, 1);
      id = config_access(8'h00, 1'b1, 28'h0);
      for (int j = 0; j < 12; j++)
        lookup_beat(lba_at(base + 24'(4 * j), 3 * j), lba_at(base + 24'(4 * j + 1), 3 * j),
                    lba_at(base + 24'(4 * j + 2), 3 * j), lba_at(base + 24'(4 * j + 3), 3 * j),
                    4'b1111 & ~(4'(j == 2) << 3), ST_OK);
      wait_quiet();
      frames = wb_frames;
      void'(open(lba_at(base + 24'd20, 8'h31), random_ppa(), ST_OK));
      void'(open(lba_at(base + 24'd21, 8'h31), random_ppa(), ST_OK));
      void'(open(lba_at(base + 24'd11, 8'h31), random_ppa(), ST_OK));
      void'(close(lba_at(base + 24'd11, 8'h44), ST_OK));
      void'(lookup(lba_at(base + 24'h78, 0), 1, ST_OK));
      void'(close(lba_at(base + 24'd20, 8'h31), ST_OK));
      void'(close(lba_at(base + 24'd21, 8'h31), ST_OK));
      wait_quiet();
      if (wb_frames != frames + 1 || !frame_seen(base) || frame_seen(base + 24'd11))
        report_error("the victim was not slot 0 after slot 11 left the hold table");

      // Misses queue for victims behind the two eviction jobs. The first miss
      // takes the one clean slot, slot 0, and an open and a close merged onto
      // it leave slot 0 dirty when its entry is freed. Eight later misses wait
      // in victim order meanwhile, and the flash side holds their fills back.
      // The other resident slots are then looked up, so that the next victim
      // is slot 0 again, and a last miss takes the freed entry and waits in
      // victim order while slot 0 is written back.
      touch_segments(base + 24'd1, base + 24'd47);
      wait_quiet();
      phy_latency_min = 0;
      phy_latency_max = 0;
      void'(lookup(lba_at(base + 24'h79, 0), 0, ST_OK));
      void'(open(lba_at(base + 24'h79, 8'h20), random_ppa(), ST_OK));
      id = close(lba_at(base + 24'h79, 8'h20), ST_OK);
      lookup_beat(lba_at(base + 24'h7A, 0), lba_at(base + 24'h7B, 0), lba_at(base + 24'h7C, 0),
                  lba_at(base + 24'h7D, 0), 4'b1111, ST_OK);
      lookup_beat(lba_at(base + 24'h7E, 0), lba_at(base + 24'h7F, 0), lba_at(base + 24'h80, 0),
                  lba_at(base + 24'h81, 0), 4'b1111, ST_OK);
      wait_fill_beat(1);
      phy_latency_min = 1200;
      phy_latency_max = 1200;
      wait_done(id);
      wait_cycles(10);
      touch_segments(base + 24'd4, base + 24'd47);
      void'(lookup(lba_at(base + 24'h79, 9), 0, ST_OK));
      wait_cycles(20);
      id = lookup(lba_at(base + 24'h82, 0), 2, ST_OK);
      while (!fetched(base + 24'h7A))
        @(core_fall);
      wait_cycles(20);
      phy_latency_min = 2;
      phy_latency_max = 12;
      wait_done(id, 12000);
      wait_quiet();
      if (!frame_seen(base + 24'h79))
        report_error("the updated segment in slot 0 was not the next victim");
      for (int i = 0; i < 9; i++)
        make_dirty(base + 24'h7A + 24'(i));
      id = config_access(8'h00, 1'b1, 28'h3);
      wait_done(id);

      // With every slot dirty a prefetch candidate finds no victim and is
      // dropped; nothing is written back for it
      frames = wb_frames;
      forbidden_fetch[base + 24'd48] = now;
      forbidden_fetch[base + 24'd49] = now;
      stream(base + 24'd47, 8);
      wait_cycles(600);
      if (wb_frames != frames || wb_frame_active)
        report_error("a prefetch took a dirty victim");
      wait_quiet();
      forbidden_fetch.delete();

      // A dirty victim: its frame leaves before the new segment is fetched
      frames = wb_frames;
      void'(lookup(lba_at(base + 24'h40, 0), 0, ST_OK));
      wait_quiet();
      if (wb_frames != frames + 1)
        report_error($sformatf("%0d frames for one dirty victim", wb_frames - frames));
      if (last_fetch_time(base + 24'h40) <= wb_last_end)
        report_error("a miss was fetched before the frame of its dirty victim left");

      // The slot just filled is the only clean one, and the design
      // specification takes a clean victim before any dirty one
      frames = wb_frames;
      fetches = phy_fetches_seen;
      void'(lookup(lba_at(base + 24'h4F, 0), 0, ST_OK));
      wait_quiet();
      void'(lookup(lba_at(base + 24'h40, 1), 0, ST_OK));
      wait_quiet();
      if (wb_frames != frames || phy_fetches_seen != fetches + 2)
        report_error("a miss took a dirty victim while a clean slot was there to take");

      // wb_rst_n in mid-frame: the frame is sent again whole, and the requests
      // waiting on that eviction see the updated data
      make_dirty(base + 24'h40);
      frames    = wb_frames;
      abandoned = wb_abandoned;
      void'(lookup(lba_at(base + 24'h41, 5), 0, ST_OK));
      wait_wb_launch(0);
      victim = wb_data_now[23:0];
      void'(lookup(lba_at(victim, 8'h10 + int'(victim - base) % 64), 1, ST_OK));
      void'(lookup(lba_at(base + 24'h41, 6), 2, ST_OK));
      wait_wb_launch(100);
      fork
        pulse_wb();
        begin
          #(wb_reset_ns);
          void'(lookup(lba_at(base + 24'h41, 7), 3, ST_OK));
          void'(open(lba_at(base + 24'h41, 8), random_ppa(), ST_OK));
        end
      join
      while (wb_frames == frames && !quiet())
        @(core_fall);
      resent_end = wb_last_end;
      wait_quiet();
      if (wb_frames < frames + 1 || wb_abandoned == abandoned || !frame_seen(victim))
        report_error("the frame cut by wb_rst_n was not sent again whole");
      if (last_fetch_time(base + 24'h41) <= resent_end || last_fetch_time(victim) <= resent_end)
        report_error("a fetch came before the frame sent again had left");
      void'(close(lba_at(base + 24'h41, 8), ST_OK));

      // The reset lands in each part of a write-back beat, on the frame sent again
      make_dirty(base + 24'h41);
      make_dirty(victim);
      void'(lookup(lba_at(base + 24'h42, 0), 0, ST_OK));
      frames = wb_frames;
      for (int phase = 0; phase < 8; phase++) begin
        wait_wb_beat(10 + 30 * phase);
        @(wb_rise);
        #(1.25 * phase);
        pulse_wb();
      end
      wait_quiet();
      if (wb_frames < frames + 1)
        report_error("no frame arrived whole after the sweep");

      // wb_rst_n while the core is still writing the frame into the ring
      make_dirty(base + 24'h42);
      for (int trial = 0; trial < 2; trial++) begin
        frames = wb_frames;
        void'(lookup(lba_at(base + 24'h50 + 24'(trial), 0), 0, ST_OK));
        wait_cycles(20 + 80 * trial);
        pulse_wb();
        wait_quiet();
        if (wb_frames != frames + 1)
          report_error("the frame written during wb_rst_n did not arrive whole");
        make_dirty(base + 24'h50 + 24'(trial));
      end

      // A reset with no frame under way changes nothing
      pulse_wb();
      wait_cycles(20);
      void'(lookup(lba_at(base + 24'h43, 0), 0, ST_OK));
      wait_quiet();
      check_counters();

      // Four dirty misses at once, with update writes taking banks from the
      // write-back reads while the frames go into the ring
      make_dirty(base + 24'h43);
      frames = wb_frames;
      lookup_beat(lba_at(base + 24'h60, 0), lba_at(base + 24'h61, 1), lba_at(base + 24'h62, 2),
                  lba_at(base + 24'h63, 3), 4'b1111, ST_OK);
      for (int i = 0; i < 120; i++) begin
        void'(open(lba_at(base + 24'(20 + i % 20), i), random_ppa(), ST_OK));
        void'(close(lba_at(base + 24'(20 + i % 20), i), ST_OK));
        lookup_beat(lba_at(base + 24'(20 + i % 20), 2 * i), lba_at(base + 24'(21 + i % 20), i),
                    lba_at(base + 24'h60 + 24'(i % 4), i), lba_at(base + 24'(22 + i % 20), 3 * i), 4'b1111, ST_OK);
      end
      wait_quiet();
      if (wb_frames < frames + 4)
        report_error($sformatf("%0d frames for four dirty misses", wb_frames - frames));
      for (int i = 0; i < 4; i++)
        make_dirty(base + 24'h60 + 24'(i));

      // Runs of update writes on one bank hold back the write-back reads and
      // fill writes of that bank while four more frames go out
      frames = wb_frames;
      lookup_beat(lba_at(base + 24'h64, 0), lba_at(base + 24'h65, 1), lba_at(base + 24'h66, 2),
                  lba_at(base + 24'h67, 3), 4'b1111, ST_OK);
      for (int i = 0; i < 40; i++) begin
        for (int k = 0; k < 8; k++)
          void'(open(lba_at(base + 24'(i), 8 * k + 2 * (i % 4) + (k % 2)), random_ppa(), ST_OK));
        for (int k = 0; k < 8; k++)
          void'(close(lba_at(base + 24'(i), 0), ST_OK));
      end
      wait_quiet();
      if (wb_frames < frames + 4)
        report_error($sformatf("%0d frames for four dirty misses", wb_frames - frames));

      // Fill writes held back behind update writes queue up in the map cache,
      // and every word of the four fills must have reached its own bank and row
      for (int i = 0; i < 4; i++)
        sweep_segment(base + 24'h64 + 24'(i));
      wait_quiet();
      for (int i = 0; i < 4; i++)
        make_dirty(base + 24'h64 + 24'(i));

      // Every reset at once while a frame leaves: the frame is lost with the
      // map, and the segment reads from flash again
      frames = wb_frames;
      void'(lookup(lba_at(base + 24'h44, 0), 0));
      wait_wb_launch(0);
      victim = wb_data_now[23:0];
      wait_wb_launch(100);
      pulse_all();
      wait_quiet();
      if (wb_frames != frames)
        report_error("a frame cut by all resets arrived");
      void'(lookup(lba_at(victim, 8'h10 + int'(victim - base) % 64), 0, ST_OK));
      void'(lookup(lba_at(victim, 8'h11), 1, ST_OK));
      wait_quiet();
      check_counters();
    endtask

    // ========================================================================
    // Run: all_resets
    // ========================================================================
    task scramble(int cycles);
      lenient = 1;
      phy_gap_percent = 10;
      phy_latency_min = 0;
      phy_latency_max = 20;
      fork
        random_traffic(24'h001800, 56, cycles, 25, 8, 0);
        begin
          repeat (6) begin
            wait_cycles(cycles / 8);
            if (phy_idle())
              send_unsolicited(24'($urandom), 1 + $urandom % 300);
            phy_corrupt_crc = $urandom % 2;
          end
        end
      join
    endtask

    task test_all_resets();
      bit [23:0] base;
      int        id;
      base = 24'h001C00;

      // From a scrambled state: every reset at once at its minimum length
      scramble(3000);
      beat_queue.delete();
      phy_corrupt_crc = 0;
      while (presenting)
        @(core_fall);
      pulse_all();
      lenient = 0;
      forget_issued_pins();
      wait_quiet();
      check_config(8'h00, 28'h3, "CONTROL after the resets");
      check_config(8'h01, 28'h0, "ECC_INJECT after the resets");
      check_status_register(0, 0, 0, 0);
      check_counters();
      load_segments(base, 8, 0);

      // Every phase of a fill beat, with an access in the first cycle after
      phy_gap_percent = 0;
      for (int phase = 0; phase < 8; phase++) begin
        void'(lookup(lba_at(base + 24'h10 + 24'(phase), 0), phase % 4));
        wait_fill_beat(60 + 20 * phase);
        @(fill_rise);
        #(1.25 * phase);
        fork
          pulse_all();
          begin
            #(core_reset_ns);
            id = lookup(lba_at(base + 24'h20 + 24'(phase), 0), 2, ST_OK);
          end
        join
        wait_quiet();
        check_config(8'h04, 28'd0, "PROTOCOL_ERRORS after the resets");
      end

      check_counters();
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================
    task test_random();
      bit [23:0] base;
      base = 24'h002000 + 24'(seed * 24'h100);

      // Start from a full cache of dirty segments, so that the random mix
      // evicts into write-back frames
      random_traffic(base, 48, 1500, 60, 0, 0);
      load_segments(base, 48, 1);
      for (int phase = 0; phase < 2; phase++) begin
        phy_latency_min = $urandom % 8;
        phy_latency_max = phy_latency_min + $urandom % 40;
        phy_gap_percent = $urandom % 15;
        random_traffic(base, 52 + $urandom % 10, 3000, 15 + $urandom % 20, $urandom % 6, $urandom % 25);
        wait_quiet();
        check_status_register(-1, pinned_slots, 0, 0);
        check_counters();
      end
      close_all_pins();
      check_counters();
    endtask

    // ========================================================================
    // Run: wb_queue
    // ========================================================================
    // Segment held in each slot. After a core reset the loads take the free
    // slots in order, and a miss takes the slot of its victim.
    bit [23:0] slot_segment [48];
    int        slot_recent [$];

    function int slot_of(bit [23:0] segment);
      foreach (slot_segment[s]) begin
        if (slot_segment[s] == segment)
          return s;
      end
      return -1;
    endfunction

    function bit frame_seen_since(bit [23:0] segment, int from);
      for (int i = from; i < frame_segments.size(); i++) begin
        if (frame_segments[i] == segment)
          return 1;
      end
      return 0;
    endfunction

    // One eviction of the segment in victim_slot, with update writes on the
    // banks of its write-back reads, which then queue up behind them. Slots
    // 0 to 23 take the updates and slots 24 to 47 give the victims. The
    // updates come in runs of six on one bank, bank by bank in the order of
    // the reads. With hazard_at set, three opens to the victim go out after
    // that many updates: right after the miss they pin it, later they meet
    // its queued reads, miss and wait for its frame.
    task wb_queue_trial(int victim_slot, bit [23:0] miss, int lead, int hazard_at);
      bit [23:0] victim;
      bit [23:0] segment;
      bit [23:0] stream [$];
      int        group;
      int        frames;
      int        slot;
      int        word;
      longint    start;
      victim = slot_segment[victim_slot];
      group  = victim_slot % 3;
      frames = frame_segments.size();

      // Every other slot used, so that the victim is the least recently used
      for (int first = 0; first < 48; first += 4) begin
        bit [3:0] mask;
        mask = 4'b1111;
        for (int lane = 0; lane < 4; lane++) begin
          if (first + lane == victim_slot)
            mask[lane] = 1'b0;
        end
        lookup_beat(lba_at(slot_segment[first], 9), lba_at(slot_segment[first + 1], 9),
                    lba_at(slot_segment[first + 2], 9), lba_at(slot_segment[first + 3], 9), mask, ST_OK);
      end
      wait_quiet();

      // Miss, updates on the victim's banks. The beats are queued one ahead
      // of the port, so that the opens to the victim can aim at the words
      // being read, which start about ten cycles after the miss and then
      // advance two words in five cycles.
      void'(open(lba_at(miss, 8'h20), random_ppa(), ST_OK));
      start = now;
      wait_cycles(lead);
      for (int n = 0; n < 64; n++) begin
        while (beat_queue.size() > 1)
          @(core_fall);
        if (n == hazard_at) begin
          word = (now - start > 8) ? 2 * int'(now - start - 8) / 5 : 0;
          for (int k = 0; k < 3; k++)
            void'(open(lba_at(victim, 2 * (word + k) + k % 2), random_ppa(), ST_OK));
        end
        slot    = group + 3 * (n % 8);
        word    = 4 * ((n / 8 + 3 * lead) % 32) + (n / 6) % 4;
        segment = slot_segment[slot];
        stream.push_back(segment);
        void'(open(lba_at(segment, 2 * word + n % 2), random_ppa(), ST_OK));
      end
      wait_quiet();

      // The miss now holds the slot of the first victim. A victim that lost
      // its slot was fetched again, into the slot of the second.
      slot_recent.delete();
      if (frame_seen_since(victim, frames)) begin
        slot_segment[victim_slot] = miss;
        slot_recent.push_back(victim_slot);
        for (int i = frames; i < frame_segments.size(); i++) begin
          slot = slot_of(frame_segments[i]);
          if (frame_segments[i] != victim && slot >= 0) begin
            slot_segment[slot] = victim;
            slot_recent.push_back(slot);
          end
        end
      end else if (frame_segments.size() > frames) begin
        slot = slot_of(frame_segments[frames]);
        if (slot >= 0) begin
          slot_segment[slot] = miss;
          slot_recent.push_back(slot);
        end
      end
      if (frame_segments.size() == frames)
        report_error($sformatf("no write-back frame for the miss of segment %h", miss));

      foreach (stream[i])
        void'(close(lba_at(stream[i], 0), ST_OK));
      void'(close(lba_at(miss, 0), ST_OK));
      if (hazard_at >= 0) begin
        for (int k = 0; k < 3; k++)
          void'(close(lba_at(victim, 0), ST_OK));
      end
      wait_quiet();
    endtask

    task test_wb_queue();
      bit [23:0] base;
      int        victim_slot;
      int        hazards [12] = '{0, 1, 2, 3, 6, 10, 14, 18, 22, 26, 30, 34};
      int        id;
      base = 24'h003000;

      // A fresh map of 48 dirty segments. The prefetch is off, so that no
      // candidate takes a slot.
      pulse_core();
      wait_quiet();
      id = config_access(8'h00, 1'b1, 28'h0);
      load_segments(base, 48, 1);
      for (int s = 0; s < 48; s++)
        slot_segment[s] = base + 24'(s);

      // The updates start 0 to 11 cycles after the miss, then the opens to
      // the victim come at each distance of the list
      victim_slot = 24;
      for (int trial = 0; trial < 24; trial++) begin
        while (victim_slot inside {slot_recent})
          victim_slot = 24 + (victim_slot - 24 + 7) % 24;
        if (trial < 12)
          wb_queue_trial(victim_slot, base + 24'h40 + 24'(trial), trial, -1);
        else
          wb_queue_trial(victim_slot, base + 24'h40 + 24'(trial), 0, hazards[trial - 12]);
        victim_slot = 24 + (victim_slot - 24 + 7) % 24;
      end
      id = config_access(8'h00, 1'b1, 28'h3);
      wait_quiet();
      check_counters();
    endtask

    // ========================================================================
    // Run: wb_ring
    // ========================================================================
    // Misses on a map of dirty segments, so that each of them sends one
    // write-back frame, with no reset in between. A ring reservation that
    // runs a word or two ahead in every frame fills the ring after about
    // 127 frames, so 136 misses are sent.
    task test_wb_ring();
      bit [23:0] base;
      int        misses;
      int        frames;
      int        waited;
      longint    start;
      base   = 24'h004000;
      misses = 136;

      // Empty map, prefetch off, every slot dirty
      pulse_core();
      wait_quiet();
      void'(config_access(8'h00, 1'b1, 28'h0));
      phy_gap_percent = 0;
      phy_latency_min = 2;
      phy_latency_max = 12;
      load_segments(base, 48, 1);

      // Four misses in flight. A frame takes about 340 core cycles at the
      // port, so a wait of ten frame times is a stall.
      frames = wb_frames;
      start  = now;
      for (int i = 48; i < 48 + misses; i++) begin
        waited = 0;
        while ((beat_queue.size() > 0 || outstanding.num() >= 8) && waited < 3500) begin
          @(core_fall);
          waited++;
        end

        // A core reset drops the waiting requests, so that a stalled ring
        // ends the run at once instead of at the watchdog
        if (waited >= 3500) begin
          report_error($sformatf("write-back stalled after %0d frames and %0d dirty misses without a reset",
                                 wb_frames - frames, i - 48));
          pulse_core();
          wait_quiet();
          return;
        end

        void'(open(lba_at(base + 24'(i), i % 256), random_ppa(), ST_OK));
        void'(close(lba_at(base + 24'(i), i % 256), ST_OK));
      end
      wait_quiet();

      if (wb_frames - frames != misses)
        report_error($sformatf("%0d write-back frames for %0d dirty misses", wb_frames - frames, misses));
      $display("wb_ring: %0d frames in %0d cycles", wb_frames - frames, now - start);
    endtask

    // ========================================================================
    // Run: saturate, also at the end of the config run
    // ========================================================================
    // The rc16 counters driven to 0xFFFF and their events:
    //   PROTOCOL_ERRORS    type 3 beats, and bad closes beyond the top
    //   ECC_CORRECTED      lookups of a word with an injected single flip
    //   ECC_UNCORRECTABLE  lookups of a word with an injected double flip
    //   REFUSED_OPENS      opens to a segment pinned 15 times
    //
    // Counters that this run does not saturate:
    //   CRC_ERRORS         needs 65,535 failed fill frames of 257 beats, about
    //                      17 million fill_clk cycles.
    //   FILL_ABORTS        counts at most 16 fills at each fill_rst_n pulse,
    //                      so it needs 4,096 pulses, each behind 16 new
    //                      fetches. At some 50 core cycles a pulse that is
    //                      about 200,000 cycles, more than the rest of the run.
    //                      Its events come through the reset synchronizer, so
    //                      a clear cannot be placed in the cycle of one.
    //
    // Fill beats with no fetch outstanding also count in PROTOCOL_ERRORS. They
    // arrive on fill_clk, so they are left to the fills run.
    typedef enum {RESERVED_TYPE, BAD_CLOSE, CORRECTED_READ, UNCORRECTABLE_READ, REFUSED_OPEN} count_source_t;

    // A counter sees an event some cycles after the beat that caused it (about
    // six for a lookup), and a clear or read at a fixed point of stage 1. With
    // an event beat in every cycle for this many cycles before the clear and
    // between the clear and the read, the read returns exactly the events of
    // the beats between the two, whatever that delay is up to this length.
    localparam int STREAM_LEAD = 16;

    bit [31:0] corrected_word;
    bit [31:0] uncorrectable_word;
    bit [23:0] unpinned_segment;
    bit [23:0] full_segment;
    int        refused_offset;
    bit        clear_loses_event;

    function void event_beat(count_source_t source, bit [3:0] lanes = 4'b1111);
      bit [31:0] word;
      case (source)
        RESERVED_TYPE: reserved_beat();
        BAD_CLOSE:     void'(close(lba_at(unpinned_segment, $urandom % 256), ST_REJECT));
        REFUSED_OPEN:  begin
                         void'(open(lba_at(full_segment, refused_offset), random_ppa(), ST_REJECT));
                         refused_offset = (refused_offset + 1) % 256;
                       end
        default:       begin
                         word = (source == CORRECTED_READ) ? corrected_word : uncorrectable_word;
                         lookup_beat(word, word + 1, word, word + 1, lanes,
                                     (source == CORRECTED_READ) ? ST_OK : ST_REJECT);
                       end
      endcase
    endfunction

    task send_events(count_source_t source, int beats, bit [3:0] lanes = 4'b1111);
      for (int i = 0; i < beats; i++) begin
        while (beat_queue.size() >= 8)
          @(core_fall);
        event_beat(source, lanes);
      end
      wait_quiet();
    endtask

    // The register against the model, and the model against the value that
    // the step aims at, so that a step that counted nothing cannot pass
    task check_count(bit [7:0] addr, bit [27:0] aim, string what);
      if (counter_value(addr) != aim)
        report_error($sformatf("%s: the model expects %0d, the step aims at %0d", what, counter_value(addr), aim));
      check_config(addr, counter_value(addr), what);
    endtask

    // Clear and read within a stream of events, one beat a cycle
    task clear_in_stream(bit [7:0] addr, count_source_t source, int per_beat, string what);
      int        clear_id;
      int        read_id;
      int        seen;
      longint    stalls;
      longint    accepted;
      bit [27:0] expected;
      bit [27:0] value;
      stalls = stall_cycles;
      for (int i = 0; i < STREAM_LEAD; i++)
        event_beat(source);
      clear_id = config_access(addr, 1'b1, random_ppa());
      for (int i = 0; i < STREAM_LEAD; i++)
        event_beat(source);
      read_id = config_access(addr, 1'b0, 28'h0);
      wait_quiet();

      if (stall_cycles != stalls) begin
        report_error($sformatf("%s: the port held the stream for %0d cycles, so the count after the clear is not known",
                               what, stall_cycles - stalls));
        return;
      end
      if (!answered(clear_id) || !answered(read_id))
        return;
      if (result_status[clear_id] != ST_OK || result_ppa[clear_id] != 0)
        report_error($sformatf("%s: the clear returned %0d with status %0d, expected 0",
                               what, result_ppa[clear_id], result_status[clear_id]));

      // The beats between clear and read, in port order
      accepted = result_cycle[read_id] - result_latency[read_id];
      expected = count_before(addr, accepted);
      if (expected != 28'(per_beat * STREAM_LEAD))
        report_error($sformatf("%s: the model expects %0d after the clear, the stream holds %0d",
                               what, expected, per_beat * STREAM_LEAD));
      if (clear_loses_event)
        expected -= 28'(per_beat);
      if (result_ppa[read_id] != expected)
        report_error($sformatf("%s: the read after the clear returned %0d, expected %0d",
                               what, result_ppa[read_id], expected));

      // The count now also holds the events of the beats ahead of the clear
      // that reached the counter at or after it. Their number is the delay in
      // cycles, which the interface leaves open, so only its range is
      // checked, and a clear in a quiet port brings the model back in step.
      read_config(addr, value);
      seen = int'(value) / per_beat - STREAM_LEAD;
      if (int'(value) % per_beat != 0 || seen < 0 || seen > STREAM_LEAD)
        report_error($sformatf("%s: %0d counted after the clear, outside %0d to %0d",
                               what, value, per_beat * STREAM_LEAD, 2 * per_beat * STREAM_LEAD));
      else if (seen == 0)
        report_error($sformatf("%s: no event reached the counter in the cycle of the clear", what));
      else
        $display("saturate: %s, delay from beat to counter in cycles: %0d", what, seen);
      clear_counter(addr);
      check_count(addr, 28'h0, {what, " after a clear in a quiet port"});
    endtask

    task test_saturate();
      bit [23:0] base;
      int        id;
      base              = 24'h005000;
      unpinned_segment  = base + 24'd1;
      full_segment      = base + 24'd2;
      refused_offset    = 0;

      // +clear_loses_event expects a clear that drops the events of its own
      // cycle, which must fail the run
      clear_loses_event = $test$plusargs("clear_loses_event");

      // No prefetch, so that no fill takes a bank from the streams
      id = config_access(8'h00, 1'b1, 28'h0);
      lookup_beat(lba_at(base, 0), lba_at(unpinned_segment, 0), lba_at(base, 1), lba_at(unpinned_segment, 1),
                  4'b1111, ST_OK);
      wait_quiet();

      // Words with an injected single and double flip
      corrected_word     = lba_at(base, 8'h20);
      uncorrectable_word = lba_at(base, 8'h40);
      id = config_access(8'h01, 1'b1, {14'h0, 6'd0, 6'd37, 1'b0, 1'b1});
      void'(open(corrected_word, random_ppa(), ST_OK));
      void'(close(corrected_word, ST_OK));
      id = config_access(8'h01, 1'b1, {14'h0, 6'd40, 6'd3, 1'b1, 1'b1});
      void'(open(uncorrectable_word + 1, random_ppa(), ST_OK));
      void'(close(uncorrectable_word + 1, ST_OK));
      wait_quiet();
      check_counters();

      // PROTOCOL_ERRORS: single steps to the top, then both kinds of event
      send_events(RESERVED_TYPE, 65534);
      check_count(8'h04, 28'hFFFE, "PROTOCOL_ERRORS below the top");
      send_events(RESERVED_TYPE, 1);
      check_count(8'h04, 28'hFFFF, "PROTOCOL_ERRORS at the top");
      send_events(RESERVED_TYPE, 40);
      send_events(BAD_CLOSE, 40);
      check_count(8'h04, 28'hFFFF, "PROTOCOL_ERRORS beyond the top");
      clear_in_stream(8'h04, RESERVED_TYPE, 1, "PROTOCOL_ERRORS with type 3 beats");
      clear_in_stream(8'h04, BAD_CLOSE, 1, "PROTOCOL_ERRORS with bad closes");

      // ECC_CORRECTED: four lanes a beat, and a last step two past the top
      send_events(CORRECTED_READ, 16383);
      check_count(8'h05, 28'hFFFC, "ECC_CORRECTED below the top");
      send_events(CORRECTED_READ, 1, 4'b0101);
      check_count(8'h05, 28'hFFFE, "ECC_CORRECTED below the top");
      send_events(CORRECTED_READ, 1);
      check_count(8'h05, 28'hFFFF, "ECC_CORRECTED at the top");
      send_events(CORRECTED_READ, 40);
      check_count(8'h05, 28'hFFFF, "ECC_CORRECTED beyond the top");
      clear_in_stream(8'h05, CORRECTED_READ, 4, "ECC_CORRECTED");

      // ECC_UNCORRECTABLE: a last step of three that ends at the top
      send_events(UNCORRECTABLE_READ, 16383);
      check_count(8'h06, 28'hFFFC, "ECC_UNCORRECTABLE below the top");
      send_events(UNCORRECTABLE_READ, 1, 4'b1110);
      check_count(8'h06, 28'hFFFF, "ECC_UNCORRECTABLE at the top");
      send_events(UNCORRECTABLE_READ, 40);
      check_count(8'h06, 28'hFFFF, "ECC_UNCORRECTABLE beyond the top");
      clear_in_stream(8'h06, UNCORRECTABLE_READ, 4, "ECC_UNCORRECTABLE");

      // REFUSED_OPENS: a segment at the pin limit refuses every open
      for (int i = 0; i < 15; i++)
        void'(open(lba_at(full_segment, 2 * i), random_ppa(), ST_OK));
      wait_quiet();
      send_events(REFUSED_OPEN, 65534);
      check_count(8'h07, 28'hFFFE, "REFUSED_OPENS below the top");
      send_events(REFUSED_OPEN, 1);
      check_count(8'h07, 28'hFFFF, "REFUSED_OPENS at the top");
      send_events(REFUSED_OPEN, 40);
      check_count(8'h07, 28'hFFFF, "REFUSED_OPENS beyond the top");
      clear_in_stream(8'h07, REFUSED_OPEN, 1, "REFUSED_OPENS");
      for (int i = 0; i < 15; i++)
        void'(close(lba_at(full_segment, 0), ST_OK));
      wait_quiet();

      id = config_access(8'h00, 1'b1, 28'h3);
      check_status_register(-1, 0, 0, 0);
      check_counters();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================
    task run(string test_name);
      case (test_name)
        "workload":    test_workload();
        "conflicts":   test_conflicts();
        "updates":     begin
                         test_updates();
                         test_wb_queue();
                       end
        "fills":       begin
                         test_fills();
                         test_wb_ring();
                       end
        "config":      begin
                         test_config();
                         test_saturate();
                       end
        "prefetch":    test_prefetch();
        "core_reset":  test_core_reset();
        "fill_reset":  test_fill_reset();
        "wb_reset":    test_wb_reset();
        "all_resets":  test_all_resets();
        "random":      test_random();
        "wb_queue":    test_wb_queue();
        "wb_ring":     test_wb_ring();
        "saturate":    test_saturate();
        default:       report_error($sformatf("unknown test %s", test_name));
      endcase
      wait_quiet();
    endtask

  endclass

endpackage
