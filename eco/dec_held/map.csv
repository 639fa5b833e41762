cluster,instance,cell,pin,net,release_1_3_net,role
23,spare_23_inv_2_0,sg13g2_inv_2,A,u_readout.ready_before,spare_23_low_0,registered dec_ready
23,spare_23_inv_2_0,sg13g2_inv_2,Y,eco_dec_held_ready_n,,
23,spare_23_nand2_2_0,sg13g2_nand2_2,A,u_readout.valid_before,spare_23_low_1,registered dec_valid
23,spare_23_nand2_2_0,sg13g2_nand2_2,B,eco_dec_held_ready_n,spare_23_low_1,
23,spare_23_nand2_2_0,sg13g2_nand2_2,Y,eco_dec_held_set_n,,held word seen (low)
28,spare_28_o21ai_1_0,sg13g2_o21ai_1,A1,_13081_,spare_28_high_1,write data bit 6 (low)
28,spare_28_o21ai_1_0,sg13g2_o21ai_1,A2,net14039,spare_28_high_1,ERROR write decode (low)
28,spare_28_o21ai_1_0,sg13g2_o21ai_1,B1,spare_29_q_1,spare_28_high_1,dec_held
28,spare_28_o21ai_1_0,sg13g2_o21ai_1,Y,eco_dec_held_kept_n,,
29,spare_29_a21oi_2_0,sg13g2_a21oi_2,A1,eco_dec_held_kept_n,spare_29_high_1,
29,spare_29_a21oi_2_0,sg13g2_a21oi_2,A2,eco_dec_held_set_n,spare_29_high_1,
29,spare_29_a21oi_2_0,sg13g2_a21oi_2,B1,spare_29_low_1,spare_29_high_1,held low so that the gate is a nand
29,spare_29_a21oi_2_0,sg13g2_a21oi_2,Y,eco_dec_held_next,,
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,D,eco_dec_held_next,spare_29_low_1,
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,RESET_B,net15938,spare_29_high_0,controller reset
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,CLK,clknet_leaf_81_clk_core_regs,clknet_leaf_81_clk_core_regs,
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,SCD,spare_29_q_0,spare_29_q_0,scan in
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,SCE,net18462,net18462,scan enable
29,spare_29_sdfrbpq_1_1,sg13g2_sdfrbpq_1,Q,spare_29_q_1,spare_29_q_1,dec_held
29,spare_29_nand2_2_1,sg13g2_nand2_2,A,_08751_,spare_29_low_1,register select 2 of the controller
29,spare_29_nand2_2_1,sg13g2_nand2_2,B,spare_29_q_1,spare_29_low_1,
29,spare_29_nand2_2_1,sg13g2_nand2_2,Y,eco_dec_held_read_n,,
29,spare_29_nor2_2_0,sg13g2_nor2_2,A,net14287,spare_29_low_1,no read of the controller (high)
29,spare_29_nor2_2_0,sg13g2_nor2_2,B,eco_dec_held_read_n,spare_29_low_1,
29,spare_29_nor2_2_0,sg13g2_nor2_2,Y,eco_dec_held_read,,
29,spare_29_nor2_2_1,sg13g2_nor2_2,A,_00060_,spare_29_high_1,read data bit 6 before the change
29,spare_29_nor2_2_1,sg13g2_nor2_2,B,eco_dec_held_read,spare_29_high_1,
29,spare_29_nor2_2_1,sg13g2_nor2_2,Y,eco_dec_held_rdata_n,,
29,spare_29_inv_2_0,sg13g2_inv_2,A,eco_dec_held_rdata_n,spare_29_low_0,
29,spare_29_inv_2_0,sg13g2_inv_2,Y,eco_dec_held_rdata,,
-,ctrl_rdata\[6\]$_DFF_PN0_,sg13g2_sdfrbpq_1,D,eco_dec_held_rdata,_00060_,read data bit 6 register
