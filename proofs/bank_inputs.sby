[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
# kit cells and the macro as black boxes, their outputs free
read_liberty -lib sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# the FIFO and the register slave as black boxes too, so that every input they feed
# the core with is free
read_slang --top bank_inputs --blackboxed-module sym_fifo --blackboxed-module cfg_regs sync_2ff.sv rst_sync.sv clk_gate.sv sram_2p_512x32.sv sym_fifo.sv lc_gen.sv addr_gen.sv harq_ctrl.sv acc_lane.sv acc_xbar.sv acc_bank.sv readout.sv cfg_regs.sv harq_combiner.sv bank_inputs.sv

# the RTL's own assertions are left to the testbench, this file's four checks stay
select -set own t:$check a:src=bank_inputs.sv* %i
select -assert-count 4 @own
chformal -remove t:$check @own %d

# registers behind clock gates hold data only, and are cut free rather than clocked
opt_clean
select -set gated t:sg13g2_slgcp_1 %co:+[GCLK] %co:+[CLK] t:$*dff* %i
select -assert-min 1 @gated
cutpoint @gated
cutpoint -blackbox

prep -top bank_inputs

[files]
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/clk_gate.sv
rtl/sram_2p_512x32.sv
rtl/sym_fifo.sv
rtl/lc_gen.sv
rtl/addr_gen.sv
rtl/harq_ctrl.sv
rtl/acc_lane.sv
rtl/acc_xbar.sv
rtl/acc_bank.sv
rtl/readout.sv
rtl/cfg_regs.sv
rtl/harq_combiner.sv
proofs/bank_inputs.sv
