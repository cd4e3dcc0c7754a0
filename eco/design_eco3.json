{
  "top": "l2p_top",
  "files": [
    "build/eco3/source/rtl/l2p_pkg.sv",
    "build/eco3/source/rtl/l2p_clock_gate.sv",
    "build/eco3/source/rtl/l2p_clock_mux.sv",
    "build/eco3/source/rtl/l2p_clock_out.sv",
    "build/eco3/source/rtl/l2p_cmd_port.sv",
    "build/eco3/source/rtl/l2p_config.sv",
    "build/eco3/source/rtl/l2p_crc32.sv",
    "build/eco3/source/rtl/l2p_disp_port.sv",
    "build/eco3/source/rtl/l2p_fifo.sv",
    "build/eco3/source/rtl/l2p_fill_engine.sv",
    "build/eco3/source/rtl/l2p_hold_table.sv",
    "build/eco3/source/rtl/l2p_map_bank.sv",
    "build/eco3/source/rtl/l2p_map_cache.sv",
    "build/eco3/source/rtl/l2p_miss_table.sv",
    "build/eco3/source/rtl/l2p_ptr_sync.sv",
    "build/eco3/source/rtl/l2p_replay_queue.sv",
    "build/eco3/source/rtl/l2p_request_ctrl.sv",
    "build/eco3/source/rtl/l2p_reset_sync.sv",
    "build/eco3/source/rtl/l2p_secded_decode.sv",
    "build/eco3/source/rtl/l2p_secded_encode.sv",
    "build/eco3/source/rtl/l2p_sram_sp.sv",
    "build/eco3/source/rtl/l2p_sram_tp.sv",
    "build/eco3/source/rtl/l2p_stream_detect.sv",
    "build/eco3/source/rtl/l2p_stream_tracker.sv",
    "build/eco3/source/rtl/l2p_sync.sv",
    "build/eco3/source/rtl/l2p_tag_array.sv",
    "build/eco3/source/rtl/l2p_wb_engine.sv",
    "build/eco3/source/rtl/l2p_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "fill_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "wb_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fill_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "wb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2p_tb",
    "files": [
      "build/eco3/source/tb/l2p_ref_model.sv",
      "build/eco3/source/tb/l2p_tb_env.sv",
      "build/eco3/source/tb/l2p_tb_flash_phy.sv",
      "build/eco3/source/tb/l2p_tb_wb_phy.sv",
      "build/eco3/source/tb/l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=updates",
      "+test=fills",
      "+test=config",
      "+test=prefetch",
      "+test=core_reset",
      "+test=fill_reset",
      "+test=wb_reset",
      "+test=all_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/source/tb/l2p_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/l2p_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
