source /opt/signoff/sdc.tcl

# clocks
# the tester drives every clock at 40 ns from one source, so all three are
# timed together in shift
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
create_clock -name clk_dmd -period 40.0 [get_ports clk_dmd]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode, with every reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its tree is timed from the port to each SCE
# pin, and the scan and functional inputs of the flops are both timed at 40 ns

# outside drivers and loads of 10 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set dmd_outside [at_mean_arrival clk_dmd]
set budget [expr {0.50 * 40.0}]

# scan chains
# chains 0 to 7 on clk_core, 8 on clk_cfg, 9 on clk_dmd
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $budget [get_ports scan_in[8]]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$cfg_outside -max $budget [get_ports scan_out[8]]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports scan_out[8]]
set_input_delay {*}$dmd_outside -max $budget [get_ports scan_in[9]]
set_input_delay {*}$dmd_outside -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$dmd_outside -max $budget [get_ports scan_out[9]]
set_output_delay {*}$dmd_outside -min 0.0 [get_ports scan_out[9]]

# demodulator
set dmd_inputs [get_ports {dmd_valid dmd_data[*] dmd_sop dmd_seq[*]}]
set_input_delay {*}$dmd_outside -max $budget $dmd_inputs
set_input_delay {*}$dmd_outside -min 0.0 $dmd_inputs
set_output_delay {*}$dmd_outside -max $budget [get_ports dmd_ready]
set_output_delay {*}$dmd_outside -min 0.0 [get_ports dmd_ready]

# descriptor link and decoder
set core_inputs [get_ports {desc_valid desc_data[*] dec_ready}]
set core_outputs [get_ports {desc_ready dec_valid dec_data[*] dec_last dec_tag[*]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# register slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_outside -max $budget $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max $budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# resets
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_dmd_n}]
# each reset gets its own clock with no delay, so that no input is left untimed,
# and the bound below replaces that timing on every path from it
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_dmd 0.0 [get_ports rst_dmd_n]
# in test mode each reset reaches its registers straight from the port, and is
# bounded as in functional operation
set_max_delay 8.70 -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports
