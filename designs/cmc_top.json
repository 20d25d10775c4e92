{
  "top": "cmc_top",
  "files": [
    "rtl/cmc_sync.sv",
    "rtl/cmc_reset_sync.sv",
    "rtl/cmc_clock_gate.sv",
    "rtl/cmc_sram_256x48.sv",
    "rtl/cmc_sram_256x32.sv",
    "rtl/corr_input.sv",
    "rtl/corr_matrix.sv",
    "rtl/corr_curves.sv",
    "rtl/corr_lut3d.sv",
    "rtl/corr_output.sv",
    "rtl/corr_stats.sv",
    "rtl/corr_regs.sv",
    "rtl/cmc_corr.sv",
    "rtl/solver_adder.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_mac.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_regfile.sv",
    "rtl/solver_program.sv",
    "rtl/solver_engine.sv",
    "rtl/solver_queue.sv",
    "rtl/solver_sequencer.sv",
    "rtl/top_solver.sv",
    "rtl/top_bus_stage.sv",
    "rtl/top_bus_pipe.sv",
    "rtl/top_video_io.sv",
    "rtl/top_ring.sv",
    "rtl/top_cdc.sv",
    "rtl/top_regs.sv",
    "rtl/cmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmc_top_tb",
    "files": [
      "tb/cmc_top_tb.sv",
      "tb/top_bus.sv",
      "tb/top_video.sv",
      "tb/top_ring_host.sv",
      "tb/top_runs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=guard +seed=2",
      "+test=lambda +seed=3",
      "+test=interlaced +seed=4",
      "+test=bus +seed=5",
      "+test=ring_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=foreign +seed=9",
      "+test=busy +seed=10",
      "+test=reset_cross +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/solver_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cmc_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cmc_top_func.sdc"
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