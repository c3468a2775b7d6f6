{
  "top": "drawknife_kf",
  "files": [
    "rtl/kf_sequence_pkg.sv",
    "rtl/kf_clock_gate.sv",
    "rtl/kf_sync.sv",
    "rtl/kf_reset_sync.sv",
    "rtl/kf_sram_512x32.sv",
    "rtl/kf_sram_256x32.sv",
    "rtl/kf_sequence_rom.sv",
    "rtl/kf_carry_save_adder.sv",
    "rtl/kf_booth_multiplier.sv",
    "rtl/kf_mac_column.sv",
    "rtl/kf_inversion.sv",
    "rtl/kf_update_engine.sv",
    "rtl/kf_seed_stage.sv",
    "rtl/kf_hit_buffer.sv",
    "rtl/kf_search_lane.sv",
    "rtl/kf_hit_selector.sv",
    "rtl/kf_isqrt.sv",
    "rtl/kf_roi_gen.sv",
    "rtl/kf_reg_host.sv",
    "rtl/kf_reg_core.sv",
    "rtl/kf_reg_port.sv",
    "rtl/drawknife_kf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drawknife_kf_tb",
    "files": [
      "tb/drawknife_kf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_seed",
      "+test=full_bins",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=bunch_cases",
      "+test=det_fail",
      "+test=registers",
      "+test=monitor",
      "+test=seed_gaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "seed_interval_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}