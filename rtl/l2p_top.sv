// ============================================================================
// l2p_top.sv : L2P map prefetch engine, flat top level
// ============================================================================
module l2p_top
  import l2p_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  // Clocks and resets
  input  logic           core_clk,
  input  logic           fill_clk,
  input  logic           wb_ref_clk,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           fill_rst_n,
  input  logic           wb_rst_n,

  // Test
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // Command block
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [1:0]     cmd_type,
  input  logic [3:0]     cmd_lane_valid,
  input  logic [159:0]   cmd_data,

  // Read dispatcher
  output logic [3:0]     disp_valid,
  output logic [31:0]    disp_tag,
  output logic [111:0]   disp_ppa,
  output logic [7:0]     disp_status,
  output logic           disp_fetch_valid,
  output logic [23:0]    disp_fetch_segment,

  // Flash PHY fill
  input  logic [31:0]    fill_data,
  input  logic           fill_valid,

  // Flash PHY write-back
  output logic [31:0]    wb_data,
  output logic           wb_valid,
  output logic           wb_clk_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================
  logic core_root_clk;
  logic fill_root_clk;
  logic wb_root_clk;

  l2p_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_root_clk)
  );

  l2p_clock_mux u_fill_clock_mux (
    .func_clk  (fill_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (fill_root_clk)
  );

  l2p_clock_mux u_wb_clock_mux (
    .func_clk  (wb_ref_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (wb_root_clk)
  );

  logic core_reset;
  logic fill_reset_core;
  logic wb_reset_core;
  logic fill_reset_fill;
  logic wb_reset_wb;

  l2p_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  l2p_reset_sync u_fill_reset_core_sync (
    .clk       (core_root_clk),
    .rst_n     (fill_rst_n),
    .scan_mode (scan_mode),
    .reset     (fill_reset_core)
  );

  l2p_reset_sync u_wb_reset_core_sync (
    .clk       (core_root_clk),
    .rst_n     (wb_rst_n),
    .scan_mode (scan_mode),
    .reset     (wb_reset_core)
  );

  l2p_reset_sync u_fill_reset_sync (
    .clk       (fill_root_clk),
    .rst_n     (fill_rst_n),
    .scan_mode (scan_mode),
    .reset     (fill_reset_fill)
  );

  l2p_reset_sync u_wb_reset_sync (
    .clk       (wb_root_clk),
    .rst_n     (wb_rst_n),
    .scan_mode (scan_mode),
    .reset     (wb_reset_wb)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Command port
  // ==========================================================================
  logic           beat_valid;
  logic [1:0]     beat_type;
  logic [3:0]     beat_lane_valid;
  logic [159:0]   beat_data;
  logic           beat_pop;
  logic           event_reserved_type;

  l2p_cmd_port u_cmd_port (
    .clk                 (core_root_clk),
    .reset               (core_reset),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_type            (cmd_type),
    .cmd_lane_valid      (cmd_lane_valid),
    .cmd_data            (cmd_data),
    .beat_valid          (beat_valid),
    .beat_type           (beat_type),
    .beat_lane_valid     (beat_lane_valid),
    .beat_data           (beat_data),
    .beat_pop            (beat_pop),
    .event_reserved_type (event_reserved_type)
  );

  // ==========================================================================
  // Stage 1: tag array, miss table, replay queue
  // ==========================================================================
  logic                     prefetch_valid;
  logic [SEG_BITS-1:0]      prefetch_segment;
  logic [3:0]               train_valid;
  logic [3:0][31:0]         train_lba;

  logic                     config_valid;
  logic [7:0]               config_addr;
  logic                     config_write;
  logic [27:0]              config_wdata;
  logic [27:0]              config_rdata;
  logic                     config_addr_ok;

  logic [5:0]               status_resident;
  logic [5:0]               status_pinned;
  logic [4:0]               status_inflight;
  logic [6:0]               status_replay;
  logic                     event_bad_close;
  logic                     event_refused_open;
  logic                     event_crc_error;
  logic [4:0]               event_fill_aborts;

  logic                     s1_load;
  logic                     s1_ready;
  logic [3:0]               s1_lane_valid;
  logic [3:0][1:0]          s1_lane_op;
  logic [3:0][SLOT_BITS-1:0] s1_lane_slot;
  logic [3:0][WORD_BITS-1:0] s1_lane_word;
  logic [3:0]               s1_lane_half;
  logic [3:0][7:0]          s1_lane_tag;
  logic [3:0][1:0]          s1_lane_status;
  logic [3:0][27:0]         s1_lane_ppa;
  logic [2:0]               s1_hold_id;
  logic                     rmw_done_valid;
  logic [2:0]               rmw_done_id;

  logic                     fill_expect_valid;
  logic [SLOT_BITS-1:0]     fill_expect_slot;
  logic [SEG_BITS-1:0]      fill_expect_segment;
  logic                     fill_done_valid;
  logic                     fill_done_crc_ok;
  logic                     fill_orphan;

  logic                     evict_valid;
  logic                     evict_ready;
  logic [SLOT_BITS-1:0]     evict_slot;
  logic [SEG_BITS-1:0]      evict_segment;
  logic                     evict_done_valid;
  logic [SLOT_BITS-1:0]     evict_done_slot;
  logic [EVICT_JOBS-1:0]    evict_busy_valid;
  logic [EVICT_JOBS-1:0][SEG_BITS-1:0] evict_busy_segment;
  logic                     wb_ring_empty;

  logic                     fetch_valid;
  logic [SEG_BITS-1:0]      fetch_segment;

  l2p_request_ctrl u_request_ctrl (
    .clk                 (core_root_clk),
    .reset               (core_reset),
    .fill_reset          (fill_reset_core),
    .beat_valid          (beat_valid),
    .beat_type           (beat_type),
    .beat_lane_valid     (beat_lane_valid),
    .beat_data           (beat_data),
    .beat_pop            (beat_pop),
    .prefetch_valid      (prefetch_valid),
    .prefetch_segment    (prefetch_segment),
    .train_valid         (train_valid),
    .train_lba           (train_lba),
    .config_valid        (config_valid),
    .config_addr         (config_addr),
    .config_write        (config_write),
    .config_wdata        (config_wdata),
    .config_rdata        (config_rdata),
    .config_addr_ok      (config_addr_ok),
    .status_resident     (status_resident),
    .status_pinned       (status_pinned),
    .status_inflight     (status_inflight),
    .status_replay       (status_replay),
    .event_bad_close     (event_bad_close),
    .event_refused_open  (event_refused_open),
    .event_crc_error     (event_crc_error),
    .event_fill_aborts   (event_fill_aborts),
    .s1_load             (s1_load),
    .s1_ready            (s1_ready),
    .s1_lane_valid       (s1_lane_valid),
    .s1_lane_op          (s1_lane_op),
    .s1_lane_slot        (s1_lane_slot),
    .s1_lane_word        (s1_lane_word),
    .s1_lane_half        (s1_lane_half),
    .s1_lane_tag         (s1_lane_tag),
    .s1_lane_status      (s1_lane_status),
    .s1_lane_ppa         (s1_lane_ppa),
    .s1_hold_id          (s1_hold_id),
    .rmw_done_valid      (rmw_done_valid),
    .rmw_done_id         (rmw_done_id),
    .fill_expect_valid   (fill_expect_valid),
    .fill_expect_slot    (fill_expect_slot),
    .fill_expect_segment (fill_expect_segment),
    .fill_done_valid     (fill_done_valid),
    .fill_done_crc_ok    (fill_done_crc_ok),
    .fill_orphan         (fill_orphan),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_slot          (evict_slot),
    .evict_segment       (evict_segment),
    .evict_done_valid    (evict_done_valid),
    .evict_done_slot     (evict_done_slot),
    .evict_busy_valid    (evict_busy_valid),
    .evict_busy_segment  (evict_busy_segment),
    .wb_ring_empty       (wb_ring_empty),
    .fetch_valid         (fetch_valid),
    .fetch_segment       (fetch_segment)
  );

  // ==========================================================================
  // Sequential-run detector
  // ==========================================================================
  logic       prefetch_enable;
  logic [1:0] prefetch_depth;

  l2p_stream_detect #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_stream_detect (
    .clk              (core_root_clk),
    .reset            (core_reset),
    .train_valid      (train_valid),
    .train_lba        (train_lba),
    .prefetch_enable  (prefetch_enable),
    .prefetch_depth   (prefetch_depth),
    .prefetch_valid   (prefetch_valid),
    .prefetch_segment (prefetch_segment)
  );

  // ==========================================================================
  // Map cache: banks, crossbar, SEC-DED
  // ==========================================================================
  logic                      fill_write_valid;
  logic [SLOT_BITS-1:0]      fill_write_slot;
  logic [WORD_BITS-1:0]      fill_write_word;
  logic [DATA_BITS-1:0]      fill_write_data;
  logic                      wb_read_valid;
  logic [SLOT_BITS-1:0]      wb_read_slot;
  logic [WORD_BITS-1:0]      wb_read_word;
  logic                      wb_read_data_valid;
  logic [DATA_BITS-1:0]      wb_read_data;

  logic                      inject_arm;
  logic                      inject_double;
  logic [5:0]                inject_bit_a;
  logic [5:0]                inject_bit_b;
  logic                      inject_used;
  logic [2:0]                event_ecc_corrected;
  logic [2:0]                event_ecc_uncorrectable;

  logic [3:0]                resp_valid;
  logic [3:0][7:0]           resp_tag;
  logic [3:0][27:0]          resp_ppa;
  logic [3:0][1:0]           resp_status;

  l2p_map_cache u_map_cache (
    .clk                     (core_root_clk),
    .reset                   (core_reset),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .s1_load                 (s1_load),
    .s1_ready                (s1_ready),
    .s1_lane_valid           (s1_lane_valid),
    .s1_lane_op              (s1_lane_op),
    .s1_lane_slot            (s1_lane_slot),
    .s1_lane_word            (s1_lane_word),
    .s1_lane_half            (s1_lane_half),
    .s1_lane_tag             (s1_lane_tag),
    .s1_lane_status          (s1_lane_status),
    .s1_lane_ppa             (s1_lane_ppa),
    .s1_hold_id              (s1_hold_id),
    .rmw_done_valid          (rmw_done_valid),
    .rmw_done_id             (rmw_done_id),
    .fill_write_valid        (fill_write_valid),
    .fill_write_slot         (fill_write_slot),
    .fill_write_word         (fill_write_word),
    .fill_write_data         (fill_write_data),
    .wb_read_valid           (wb_read_valid),
    .wb_read_slot            (wb_read_slot),
    .wb_read_word            (wb_read_word),
    .wb_read_data_valid      (wb_read_data_valid),
    .wb_read_data            (wb_read_data),
    .inject_arm              (inject_arm),
    .inject_double           (inject_double),
    .inject_bit_a            (inject_bit_a),
    .inject_bit_b            (inject_bit_b),
    .inject_used             (inject_used),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .resp_valid              (resp_valid),
    .resp_tag                (resp_tag),
    .resp_ppa                (resp_ppa),
    .resp_status             (resp_status)
  );

  // ==========================================================================
  // Fill engine
  // ==========================================================================
  logic event_unexpected_beat;

  l2p_fill_engine u_fill_engine (
    .core_clk              (core_root_clk),
    .fill_clk              (fill_root_clk),
    .core_reset            (core_reset),
    .fill_reset_core       (fill_reset_core),
    .fill_reset_fill       (fill_reset_fill),
    .scan_mode             (scan_mode),
    .fill_data             (fill_data),
    .fill_valid            (fill_valid),
    .fill_expect_valid     (fill_expect_valid),
    .fill_expect_slot      (fill_expect_slot),
    .fill_expect_segment   (fill_expect_segment),
    .fill_done_valid       (fill_done_valid),
    .fill_done_crc_ok      (fill_done_crc_ok),
    .fill_orphan           (fill_orphan),
    .fill_write_valid      (fill_write_valid),
    .fill_write_slot       (fill_write_slot),
    .fill_write_word       (fill_write_word),
    .fill_write_data       (fill_write_data),
    .event_unexpected_beat (event_unexpected_beat)
  );

  // ==========================================================================
  // Write-back engine
  // ==========================================================================
  l2p_wb_engine u_wb_engine (
    .core_clk           (core_root_clk),
    .wb_clk             (wb_root_clk),
    .core_reset         (core_reset),
    .wb_reset_core      (wb_reset_core),
    .wb_reset_wb        (wb_reset_wb),
    .scan_mode          (scan_mode),
    .evict_valid        (evict_valid),
    .evict_ready        (evict_ready),
    .evict_slot         (evict_slot),
    .evict_segment      (evict_segment),
    .evict_done_valid   (evict_done_valid),
    .evict_done_slot    (evict_done_slot),
    .evict_busy_valid   (evict_busy_valid),
    .evict_busy_segment (evict_busy_segment),
    .wb_ring_empty      (wb_ring_empty),
    .wb_read_valid      (wb_read_valid),
    .wb_read_slot       (wb_read_slot),
    .wb_read_word       (wb_read_word),
    .wb_read_data_valid (wb_read_data_valid),
    .wb_read_data       (wb_read_data),
    .wb_data            (wb_data),
    .wb_valid           (wb_valid),
    .wb_clk_out         (wb_clk_out)
  );

  // ==========================================================================
  // Dispatcher port and configuration
  // ==========================================================================
  l2p_disp_port u_disp_port (
    .clk                (core_root_clk),
    .reset              (core_reset),
    .resp_valid         (resp_valid),
    .resp_tag           (resp_tag),
    .resp_ppa           (resp_ppa),
    .resp_status        (resp_status),
    .fetch_valid        (fetch_valid),
    .fetch_segment      (fetch_segment),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_ppa           (disp_ppa),
    .disp_status        (disp_status),
    .disp_fetch_valid   (disp_fetch_valid),
    .disp_fetch_segment (disp_fetch_segment)
  );

  l2p_config u_config (
    .clk                     (core_root_clk),
    .reset                   (core_reset),
    .config_valid            (config_valid),
    .config_addr             (config_addr),
    .config_write            (config_write),
    .config_wdata            (config_wdata),
    .config_rdata            (config_rdata),
    .config_addr_ok          (config_addr_ok),
    .status_resident         (status_resident),
    .status_pinned           (status_pinned),
    .status_inflight         (status_inflight),
    .status_replay           (status_replay),
    .event_reserved_type     (event_reserved_type),
    .event_bad_close         (event_bad_close),
    .event_unexpected_beat   (event_unexpected_beat),
    .event_refused_open      (event_refused_open),
    .event_crc_error         (event_crc_error),
    .event_fill_aborts       (event_fill_aborts),
    .event_ecc_corrected     (event_ecc_corrected),
    .event_ecc_uncorrectable (event_ecc_uncorrectable),
    .inject_used             (inject_used),
    .prefetch_enable         (prefetch_enable),
    .prefetch_depth          (prefetch_depth),
    .inject_arm              (inject_arm),
    .inject_double           (inject_double),
    .inject_bit_a            (inject_bit_a),
    .inject_bit_b            (inject_bit_b)
  );

endmodule
