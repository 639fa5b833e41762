# release 1.5, the 115 MHz part with power recovered: release 1.4's function
# with the power changes of eco/low_power/rtl.patch, synthesized and laid out
# at 8.70 ns with spare clusters, timed with release 1.0's constraints and
# measured on release 1.4's bench workload
include = "signoff/harq_combiner_lp.limits.toml"
name = "harq_combiner_lp"
design = "eco/low_power/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/harq_combiner_lp/synth.v"
odb = "build/harq_combiner_lp/final.odb"
gds = "build/harq_combiner_lp/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register slave answers only OKAY (00) and SLVERR (10), whose low bits are both 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into ten chains after placement; the RTL declares the scan ports and ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word, into two-stage synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n", "rst_dmd_n"]
reason = "asynchronous reset ports into their own reset synchronizers, and into the two-stage copies that clear the FIFO pointers and the register transfer synchronously in the other domains"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n", "rst_dmd_n"]
reason = "in scan shift the reset synchronizers are bypassed to the raw ports, which the tester holds released"

# release 1.5 is a new layout inside release 1.0's outline and pins, so that
# the chip's slot takes any release
[frozen]
start = "build/harq_combiner/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is release 1.4's function laid out again at 8.70 ns with power changes: a new layout inside release 1.0's outline and pins, whose chip slot takes any of the releases"
