{
  "top": "l2p_top",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/l2p_clock_gate.sv",
    "rtl/l2p_clock_mux.sv",
    "rtl/l2p_clock_out.sv",
    "rtl/l2p_cmd_port.sv",
    "rtl/l2p_config.sv",
    "rtl/l2p_crc32.sv",
    "rtl/l2p_disp_port.sv",
    "rtl/l2p_fifo.sv",
    "rtl/l2p_fill_engine.sv",
    "rtl/l2p_hold_table.sv",
    "rtl/l2p_map_bank.sv",
    "rtl/l2p_map_cache.sv",
    "rtl/l2p_miss_table.sv",
    "rtl/l2p_ptr_sync.sv",
    "rtl/l2p_replay_queue.sv",
    "rtl/l2p_request_ctrl.sv",
    "rtl/l2p_reset_sync.sv",
    "rtl/l2p_secded_decode.sv",
    "rtl/l2p_secded_encode.sv",
    "rtl/l2p_sram_sp.sv",
    "rtl/l2p_sram_tp.sv",
    "rtl/l2p_stream_detect.sv",
    "rtl/l2p_stream_tracker.sv",
    "rtl/l2p_sync.sv",
    "rtl/l2p_tag_array.sv",
    "rtl/l2p_wb_engine.sv",
    "rtl/l2p_top.sv"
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
    "files": ["tb/l2p_ref_model.sv", "tb/l2p_tb_env.sv", "tb/l2p_tb_flash_phy.sv", "tb/l2p_tb_wb_phy.sv", "tb/l2p_tb.sv"],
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
  "model": "tb/l2p_ref_model.sv",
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
