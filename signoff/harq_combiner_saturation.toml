include = "signoff/harq_combiner.limits.toml"
name = "harq_combiner_saturation"
design = "eco/saturation/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/eco/saturation/synth.v"
odb = "build/eco/saturation/final.odb"
gds = "build/eco/saturation/final.gds"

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

# release 1.1 is an ECO on the routed release 1.0 database: placement, clock
# tree, ports, pins and outline stay as they are
[frozen]
start = "build/harq_combiner/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.1 (symmetric saturation) on the release 1.0 layout, with add-only logic at the merged-word registers; fill is not among the compared cells: 76 fill cells under the new cells are removed and 97 fill the emptied sites"

# ECO figures from the logic difference: three cells for each of the 16 bytes
# of merged word, no cell removed or moved, and the 8 D nets and 3 new nets of
# each byte rerouted (no net lies over a chosen site, so none is added for it)
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 176
