{
  "top": "recon",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_bit.v",
    "rtl/reset_state_sync.v",
    "rtl/reset_sync.v",
    "rtl/test_observer.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x16.v",
    "rtl/bist_collar.v",
    "rtl/lane_tables.v",
    "rtl/input_stage.v",
    "rtl/pedestal_tracker.v",
    "rtl/template_multiplier.v",
    "rtl/normal_vector.v",
    "rtl/solver_multiplier.v",
    "rtl/tri_solver.v",
    "rtl/transparency.v",
    "rtl/fit_lane.v",
    "rtl/record_fifo.v",
    "rtl/record_arbiter.v",
    "rtl/ahb_slave.v",
    "rtl/reg_file.v",
    "rtl/bist_sequencer.v",
    "rtl/recon.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recon_tb",
    "files": [
      "tb/recon_tb.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=bist",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_both +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pedestal",
      "+test=tables",
      "+test=errors",
      "+test=host_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/recon_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/recon.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
