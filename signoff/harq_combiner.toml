include = "signoff/harq_combiner.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/harq_combiner/synth.v"
odb = "build/harq_combiner/final.odb"
gds = "build/harq_combiner/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]
