{
  "top": "gsel_top",
  "files": [
    "rtl/gsel_sync.v",
    "rtl/gsel_reset_sync.v",
    "rtl/gsel_clock_gate.v",
    "rtl/gsel_sram_256x32.v",
    "rtl/gsel_sram_256x16.v",
    "rtl/gsel_adc_in.v",
    "rtl/gsel_sat_detect.v",
    "rtl/gsel_code_array.v",
    "rtl/gsel_window.v",
    "rtl/gsel_raw_store.v",
    "rtl/gsel_lane_ctrl.v",
    "rtl/gsel_correct.v",
    "rtl/gsel_lane.v",
    "rtl/gsel_calib_regs.v",
    "rtl/gsel_part.v",
    "rtl/gsel_trigger_seq.v",
    "rtl/gsel_event_builder.v",
    "rtl/gsel_derandomizer.v",
    "rtl/gsel_readout.v",
    "rtl/gsel_reg_port.v",
    "rtl/gsel_regfile.v",
    "rtl/gsel_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "ctl_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gsel_top_tb",
    "files": [
      "tb/gsel_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_gaps",
      "+test=early_trig",
      "+test=back_to_back",
      "+test=ready_low",
      "+test=reg_traffic",
      "+test=calibration",
      "+test=reset_clk",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=r5_rst",
      "+test=r5_ctl"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsel_top_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "gsel_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gsel_top/config.mk",
    "sdc": [
      "constraints/gsel_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
