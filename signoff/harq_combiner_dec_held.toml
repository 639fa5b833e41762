# release 1.4 at the 122.88 MHz grade's periods: release 1.3's layout with
# ERROR bit 6 dec_held made in its spare cells, metal only
include = "signoff/harq_combiner_122m88.limits.toml"
name = "harq_combiner_dec_held"
design = "eco/dec_held/design.json"
patience = 4
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/dec_held/synth.v"
odb = "build/harq_combiner_dec_held/final.odb"
gds = "build/harq_combiner_dec_held/final.gds"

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


# release 1.4 is a metal-only change of release 1.3: the same cells in the
# same places, fill and clock tree included, and no wire changed above the
# change's mask budget of Metal1 to Metal3 with Via1 and Via2
[frozen]
start = "build/harq_combiner_spares/final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.4 makes ERROR.dec_held in release 1.3's spare cells by rewiring their pins on Metal1 to Metal3, so that only five masks change"

# ECO figures from the map (eco/dec_held/map.csv and reroute.csv): no cell
# added, removed, moved or resized, and the map's changed nets with the
# neighbours that it routes again on purpose
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29
