{
  "top": "harq_combiner",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sym_fifo.sv",
    "rtl/lc_gen.sv",
    "rtl/addr_gen.sv",
    "rtl/harq_ctrl.sv",
    "rtl/acc_lane.sv",
    "rtl/acc_xbar.sv",
    "rtl/acc_bank.sv",
    "rtl/readout.sv",
    "rtl/cfg_regs.sv",
    "rtl/harq_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "clk_cfg", "period_ns": 17.40, "target_ns": 17.40},
    {"port": "clk_dmd", "period_ns": 12.715, "target_ns": 12.715}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_dmd_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "harq_combiner_tb",
    "files": ["tb/harq_ref_pkg.sv", "tb/harq_combiner_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": ["+test=workload", "+test=forward", "+test=saturate", "+test=geometry",
                 "+test=backpressure", "+test=axi", "+test=errors", "+test=reset_dmd",
                 "+test=reset_core", "+test=reset_cfg", "+test=reset_all", "+test=random +seed=7"]
  },
  "spec": "doc/interface.rst",
  "model": "model/harq_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/func.sdc"]},
  "goal": {"figure": "bench_lane_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
