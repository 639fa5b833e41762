net,reason
_08650_,its Metal2 at the B1 pin of _33779_ left a spacing marker against the new route of net14287 when held
u_ctrl.subpackets\[4\],its Metal2 over the D pin of spare_29_sdfrbpq_1_0 left a spacing marker against the rerouted tie net spare_29_low_1 when held
reg_wdata\[26\],its Metal2 over the Y pin of spare_28_o21ai_1_0 shorted the new net eco_dec_held_kept_n when held
u_ctrl.subpackets\[3\],its Metal2 left a spacing marker against the rerouted u_ctrl.subpackets\[4\] when held
_17288_,its Metal2 left a spacing marker against the rerouted u_ctrl.subpackets\[4\] when held
