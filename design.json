{
  "top": "rrc_top",
  "files": [
    "rtl/rrc_pkg.sv",
    "rtl/rrc_blur.sv",
    "rtl/rrc_cam_in.sv",
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_compare.sv",
    "rtl/rrc_cov_read.sv",
    "rtl/rrc_divider.sv",
    "rtl/rrc_fit_mac.sv",
    "rtl/rrc_fit_products.sv",
    "rtl/rrc_fit_solve.sv",
    "rtl/rrc_fit_sums.sv",
    "rtl/rrc_gain_table.sv",
    "rtl/rrc_predict.sv",
    "rtl/rrc_ref_fifo.sv",
    "rtl/rrc_ref_in.sv",
    "rtl/rrc_render.sv",
    "rtl/rrc_render_engine.sv",
    "rtl/rrc_render_flags.sv",
    "rtl/rrc_render_queue.sv",
    "rtl/rrc_res_out.sv",
    "rtl/rrc_reset_sync.sv",
    "rtl/rrc_sram_1p_256x32.sv",
    "rtl/rrc_sram_1p_256x48.sv",
    "rtl/rrc_sram_2p_256x32.sv",
    "rtl/rrc_tile.sv",
    "rtl/rrc_tile_config.sv",
    "rtl/rrc_tile_ports.sv",
    "rtl/rrc_top.sv",
    "rtl/rrc_window.sv",
    "rtl/rrc_window_queue.sv",
    "rtl/rrc_window_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rrc_tb",
    "files": [
      "tb/rrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=late_row",
      "+test=deadline",
      "+test=frames",
      "+test=reset",
      "+test=fit +then=cam_tlast",
      "+test=ready +then=table_seam",
      "+test=gaps +then=line_stall",
      "+test=tuser_drop +then=tuser_in_frame",
      "+test=render_mix",
      "+test=render_late",
      "+test=frame_seam +then=late_header"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rrc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rrc_top.cfg.tcl",
    "sdc": [
      "constraints/rrc_top.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
