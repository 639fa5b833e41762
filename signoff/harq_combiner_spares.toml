# release 1.3 at the 122.88 MHz grade's periods: release 1.2's function,
# netlist, constraints and pins, laid out again with clusters of spare cells
include = "signoff/harq_combiner_122m88.limits.toml"
name = "harq_combiner_spares"
design = "design_122m88.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/harq_combiner_spares/synth.v"
odb = "build/harq_combiner_spares/final.odb"
gds = "build/harq_combiner_spares/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/func_122m88.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift_122m88.sdc"]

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

# release 1.3 keeps release 1.0's outline, ports, pins and pin order, as
# release 1.2 does, and takes every pin from release 1.0's placed database
[frozen]
start = "build/harq_combiner/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is release 1.2's block laid out again with spare cells: a new layout inside release 1.0's outline and pins, whose chip slot takes any of the releases"
