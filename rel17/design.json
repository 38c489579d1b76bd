{
  "top": "hoist_sync",
  "files": [
    "build/rel17/src/rtl/hs_clock_gate.sv",
    "build/rel17/src/rtl/hs_sync_2ff.sv",
    "build/rel17/src/rtl/hs_reset_sync.sv",
    "build/rel17/src/rtl/hs_sram_64x64.sv",
    "build/rel17/src/rtl/hs_sram_256x16.sv",
    "build/rel17/src/rtl/hs_sram_256x48.sv",
    "build/rel17/src/rtl/hs_sincos_rom.sv",
    "build/rel17/src/rtl/hs_front_end.sv",
    "build/rel17/src/rtl/hs_sweep_ctrl.sv",
    "build/rel17/src/rtl/hs_sample_buffer.sv",
    "build/rel17/src/rtl/hs_code_store.sv",
    "build/rel17/src/rtl/hs_lag_tree.sv",
    "build/rel17/src/rtl/hs_correlator.sv",
    "build/rel17/src/rtl/hs_profile_acc.sv",
    "build/rel17/src/rtl/hs_cordic.sv",
    "build/rel17/src/rtl/hs_phase_loop.sv",
    "build/rel17/src/rtl/hs_kalman.sv",
    "build/rel17/src/rtl/hs_divider.sv",
    "build/rel17/src/rtl/hs_estimator.sv",
    "build/rel17/src/rtl/hs_revision.sv",
    "build/rel17/src/rtl/hs_regs.sv",
    "build/rel17/src/rtl/hs_ring.sv",
    "build/rel17/src/rtl/hoist_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "build/rel17/src/tb/hoist_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rel17/src/tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/rel17/src/tests/cases",
      "+test=integrate64 +cases=build/rel17/src/tests/cases",
      "+test=track,change_mid,miss_hold +cases=build/rel17/src/tests/cases",
      "+test=zero,int_len_latch,change_strobe,change_est_off +cases=build/rel17/src/tests/cases",
      "+test=edge,change_last,change_back +cases=build/rel17/src/tests/cases",
      "+test=periods,change_overrun +cases=build/rel17/src/tests/cases",
      "+test=overrun,change_single,miss_disable +cases=build/rel17/src/tests/cases",
      "+test=ring,change_page,ring_wait +cases=build/rel17/src/tests/cases",
      "+test=reset_core +cases=build/rel17/src/tests/cases",
      "+test=reset_ring +cases=build/rel17/src/tests/cases",
      "+test=reset_start +cases=build/rel17/src/tests/cases",
      "+test=reset_loop +cases=build/rel17/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rel17/src/model/hoist_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hoist_sync_rel17_func.sdc"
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
