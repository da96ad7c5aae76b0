{
  "top": "gsel_part",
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
    "rtl/gsel_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gsel_part_tb",
    "files": [
      "tb/gsel_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=r1",
      "+test=r2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lat",
      "+test=parity",
      "+test=readout",
      "+test=regs",
      "+test=reset",
      "+test=slots",
      "+test=deep_slots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gsel_lane_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gsel_part/config.mk",
    "sdc": [
      "constraints/gsel_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 7
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
