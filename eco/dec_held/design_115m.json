{
  "top": "harq_combiner",
  "files": [
    "build/dec_held/src/rtl/sync_2ff.sv",
    "build/dec_held/src/rtl/rst_sync.sv",
    "build/dec_held/src/rtl/clk_gate.sv",
    "build/dec_held/src/rtl/sram_2p_512x32.sv",
    "build/dec_held/src/rtl/sym_fifo.sv",
    "build/dec_held/src/rtl/lc_gen.sv",
    "build/dec_held/src/rtl/addr_gen.sv",
    "build/dec_held/src/rtl/harq_ctrl.sv",
    "build/dec_held/src/rtl/acc_lane.sv",
    "build/dec_held/src/rtl/acc_xbar.sv",
    "build/dec_held/src/rtl/acc_bank.sv",
    "build/dec_held/src/rtl/readout.sv",
    "build/dec_held/src/rtl/cfg_regs.sv",
    "build/dec_held/src/rtl/harq_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.4,
      "target_ns": 17.4
    },
    {
      "port": "clk_dmd",
      "period_ns": 12.715,
      "target_ns": 12.715
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dmd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_combiner_tb",
    "files": [
      "build/dec_held/src/tb/harq_ref_pkg.sv",
      "build/dec_held/src/tb/harq_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dec_held/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +cases=build/dec_held/src/tests/cases",
      "+test=forward +cases=build/dec_held/src/tests/cases",
      "+test=saturate +cases=build/dec_held/src/tests/cases",
      "+test=geometry +cases=build/dec_held/src/tests/cases",
      "+test=backpressure +cases=build/dec_held/src/tests/cases",
      "+test=axi +cases=build/dec_held/src/tests/cases",
      "+test=errors +cases=build/dec_held/src/tests/cases",
      "+test=reset_dmd +cases=build/dec_held/src/tests/cases",
      "+test=reset_core +cases=build/dec_held/src/tests/cases",
      "+test=reset_cfg +cases=build/dec_held/src/tests/cases",
      "+test=reset_all +cases=build/dec_held/src/tests/cases",
      "+test=random +seed=7 +cases=build/dec_held/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/dec_held/src/model/harq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
