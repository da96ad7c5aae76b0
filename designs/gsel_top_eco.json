{
  "top": "gsel_top",
  "files": [
    "build/eco/src/rtl/gsel_sync.v",
    "build/eco/src/rtl/gsel_reset_sync.v",
    "build/eco/src/rtl/gsel_clock_gate.v",
    "build/eco/src/rtl/gsel_sram_256x32.v",
    "build/eco/src/rtl/gsel_sram_256x16.v",
    "build/eco/src/rtl/gsel_adc_in.v",
    "build/eco/src/rtl/gsel_sat_detect.v",
    "build/eco/src/rtl/gsel_code_array.v",
    "build/eco/src/rtl/gsel_window.v",
    "build/eco/src/rtl/gsel_raw_store.v",
    "build/eco/src/rtl/gsel_lane_ctrl.v",
    "build/eco/src/rtl/gsel_correct.v",
    "build/eco/src/rtl/gsel_lane.v",
    "build/eco/src/rtl/gsel_calib_regs.v",
    "build/eco/src/rtl/gsel_part.v",
    "build/eco/src/rtl/gsel_trigger_seq.v",
    "build/eco/src/rtl/gsel_event_builder.v",
    "build/eco/src/rtl/gsel_derandomizer.v",
    "build/eco/src/rtl/gsel_readout.v",
    "build/eco/src/rtl/gsel_reg_port.v",
    "build/eco/src/rtl/gsel_regfile.v",
    "build/eco/src/rtl/gsel_top.v"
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
      "build/eco/src/tb/gsel_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/gsel_top_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "gsel_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gsel_top_eco/config.mk",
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
