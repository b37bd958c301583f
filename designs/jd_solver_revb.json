{
  "top": "jd_solver",
  "files": [
    "build/revb/rtl/jd_clock_gate.sv",
    "build/revb/rtl/jd_coefficient_bus.sv",
    "build/revb/rtl/jd_config_crossing.sv",
    "build/revb/rtl/jd_correlator.sv",
    "build/revb/rtl/jd_correlator_mac.sv",
    "build/revb/rtl/jd_input_unit.sv",
    "build/revb/rtl/jd_lane.sv",
    "build/revb/rtl/jd_lane_bank_ctrl.sv",
    "build/revb/rtl/jd_lane_cache.sv",
    "build/revb/rtl/jd_lane_cmul.sv",
    "build/revb/rtl/jd_lane_mac.sv",
    "build/revb/rtl/jd_lane_queue.sv",
    "build/revb/rtl/jd_lane_sequencer.sv",
    "build/revb/rtl/jd_lane_store_ctrl.sv",
    "build/revb/rtl/jd_lane_waiting_area.sv",
    "build/revb/rtl/jd_lane_window.sv",
    "build/revb/rtl/jd_lane_writeback.sv",
    "build/revb/rtl/jd_output_unit.sv",
    "build/revb/rtl/jd_passthrough.sv",
    "build/revb/rtl/jd_reciprocal.sv",
    "build/revb/rtl/jd_reg_port.sv",
    "build/revb/rtl/jd_reset_sync.sv",
    "build/revb/rtl/jd_response_buffer.sv",
    "build/revb/rtl/jd_solver.sv",
    "build/revb/rtl/jd_sram_1p_256x48.sv",
    "build/revb/rtl/jd_sram_1p_512x64.sv",
    "build/revb/rtl/jd_sram_2p_512x32.sv",
    "build/revb/rtl/jd_status_crossing.sv",
    "build/revb/rtl/jd_sync.sv"
  ],
  "inc": [],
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
      "build/revb/tb/jd_tb_pkg.sv",
      "build/revb/tb/jd_tb_downlink.sv",
      "build/revb/tb/jd_tb_link.sv",
      "build/revb/tb/jd_tb_model.sv",
      "build/revb/tb/jd_tb_output.sv",
      "build/revb/tb/jd_tb_regs.sv",
      "build/revb/tb/jd_solver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
