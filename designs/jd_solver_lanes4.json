{
  "top": "jd_solver",
  "files": [
    "rtl/jd_clock_gate.sv",
    "rtl/jd_coefficient_bus.sv",
    "rtl/jd_config_crossing.sv",
    "rtl/jd_correlator.sv",
    "rtl/jd_correlator_mac.sv",
    "rtl/jd_input_unit.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_lane_bank_ctrl.sv",
    "rtl/jd_lane_cache.sv",
    "rtl/jd_lane_cmul.sv",
    "rtl/jd_lane_mac.sv",
    "rtl/jd_lane_queue.sv",
    "rtl/jd_lane_sequencer.sv",
    "rtl/jd_lane_store_ctrl.sv",
    "rtl/jd_lane_waiting_area.sv",
    "rtl/jd_lane_window.sv",
    "rtl/jd_lane_writeback.sv",
    "rtl/jd_output_unit.sv",
    "rtl/jd_passthrough.sv",
    "rtl/jd_reciprocal.sv",
    "rtl/jd_reg_port.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_response_buffer.sv",
    "rtl/jd_solver.sv",
    "rtl/jd_sram_1p_256x48.sv",
    "rtl/jd_sram_1p_512x64.sv",
    "rtl/jd_sram_2p_512x32.sv",
    "rtl/jd_status_crossing.sv",
    "rtl/jd_sync.sv"
  ],
  "inc": [],
  "defines": {
    "JD_LANES": 4
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_solver_tb",
    "files": [
      "tb/jd_tb_pkg.sv",
      "tb/jd_tb_downlink.sv",
      "tb/jd_tb_link.sv",
      "tb/jd_tb_model.sv",
      "tb/jd_tb_output.sv",
      "tb/jd_tb_regs.sv",
      "tb/jd_solver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 90,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_reg +seed=4",
      "+test=reset_min +seed=5",
      "+test=reset_both +seed=6",
      "+test=zero_code +seed=7",
      "+test=mask +seed=8",
      "+test=malformed +seed=9",
      "+test=regport +seed=10",
      "+test=passthrough +seed=11",
      "+test=arithmetic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
