{
  "top": "hoist_sync",
  "files": [
    "rtl/hs_clock_gate.sv",
    "rtl/hs_sync_2ff.sv",
    "rtl/hs_reset_sync.sv",
    "rtl/hs_sram_64x64.sv",
    "rtl/hs_sram_256x16.sv",
    "rtl/hs_sram_256x48.sv",
    "rtl/hs_sincos_rom.sv",
    "rtl/hs_front_end.sv",
    "rtl/hs_sweep_ctrl.sv",
    "rtl/hs_sample_buffer.sv",
    "rtl/hs_code_store.sv",
    "rtl/hs_lag_tree.sv",
    "rtl/hs_correlator.sv",
    "rtl/hs_profile_acc.sv",
    "rtl/hs_cordic.sv",
    "rtl/hs_phase_loop.sv",
    "rtl/hs_kalman.sv",
    "rtl/hs_divider.sv",
    "rtl/hs_estimator.sv",
    "rtl/hs_regs.sv",
    "rtl/hs_ring.sv",
    "rtl/hoist_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "hoist_sync_tb",
    "files": [
      "tb/hoist_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=integrate64",
      "+test=track",
      "+test=zero,int_len_latch",
      "+test=edge",
      "+test=periods",
      "+test=overrun",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_start",
      "+test=reset_loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hoist_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hoist_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
