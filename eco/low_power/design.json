{
  "top": "harq_combiner",
  "files": [
    "build/low_power/src/rtl/sync_2ff.sv",
    "build/low_power/src/rtl/rst_sync.sv",
    "build/low_power/src/rtl/clk_gate.sv",
    "build/low_power/src/rtl/sram_2p_512x32.sv",
    "build/low_power/src/rtl/sym_fifo.sv",
    "build/low_power/src/rtl/lc_gen.sv",
    "build/low_power/src/rtl/addr_gen.sv",
    "build/low_power/src/rtl/harq_ctrl.sv",
    "build/low_power/src/rtl/acc_lane.sv",
    "build/low_power/src/rtl/acc_xbar.sv",
    "build/low_power/src/rtl/acc_bank.sv",
    "build/low_power/src/rtl/readout.sv",
    "build/low_power/src/rtl/cfg_regs.sv",
    "build/low_power/src/rtl/harq_combiner.sv"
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
      "build/low_power/src/tb/harq_ref_pkg.sv",
      "build/low_power/src/tb/harq_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +cases=build/low_power/src/tests/cases",
      "+test=forward +cases=build/low_power/src/tests/cases",
      "+test=saturate +cases=build/low_power/src/tests/cases",
      "+test=geometry +cases=build/low_power/src/tests/cases",
      "+test=backpressure +cases=build/low_power/src/tests/cases",
      "+test=axi +cases=build/low_power/src/tests/cases",
      "+test=errors +cases=build/low_power/src/tests/cases",
      "+test=reset_dmd +cases=build/low_power/src/tests/cases",
      "+test=reset_core +cases=build/low_power/src/tests/cases",
      "+test=reset_cfg +cases=build/low_power/src/tests/cases",
      "+test=reset_all +cases=build/low_power/src/tests/cases",
      "+test=random +seed=7 +cases=build/low_power/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/low_power/src/model/harq_model.py",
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
