[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 80

[engines]
smtbmc yices

[script]
read_slang -D FUNCTIONAL RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v sram_2p_512x32.sv acc_bank.sv bank_miter.sv --top bank_miter

# the RTL's collision check concerns the bank's surroundings, this file's 27 checks stay
select -set own t:$check a:src=bank_miter.sv* %i
select -assert-count 27 @own
select -assert-count 2 c:*no_read_of_written_word
chformal -remove t:$check @own %d

# mutant 13, port B memory enable of bank 3 held high
select -assert-count 1 w:u_mutant.u_sram.u_macro.B_MEN
connect -unset u_mutant.u_sram.u_macro.B_MEN
connect -set u_mutant.u_sram.u_macro.B_MEN 1'1

prep -top bank_miter

[files]
$PROOF_KIT_DIR/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PROOF_KIT_DIR/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/sram_2p_512x32.sv
rtl/acc_bank.sv
proofs/bank_miter.sv
