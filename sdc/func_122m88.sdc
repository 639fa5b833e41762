source /opt/signoff/sdc.tcl

# release 1.2, the 122.88 MHz grade: the release's functional constraints at
# the grade's periods (the plan, section "Release 1.2: the 122.88 MHz grade");
# every budget is the same share of its clock's period as in release 1.0, and
# every setup uncertainty is 3% of its period
set core_period 8.138
set cfg_period 16.276
set dmd_period 12.715

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
# clk_cfg is clk_core divided by two at the generator with aligned rising edges,
# so the two are timed together
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]
create_clock -name clk_dmd -period $dmd_period [get_ports clk_dmd]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.244 [get_clocks clk_core]
set_clock_uncertainty -setup 0.488 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.381 [get_clocks clk_dmd]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# demodulator
set dmd_inputs [get_ports {dmd_valid dmd_data[*] dmd_sop dmd_seq[*]}]
set_input_delay {*}$dmd_outside -max [expr {0.40 * $dmd_period}] $dmd_inputs
set_input_delay {*}$dmd_outside -min 0.0 $dmd_inputs
set_output_delay {*}$dmd_outside -max [expr {0.45 * $dmd_period}] [get_ports dmd_ready]
set_output_delay {*}$dmd_outside -min 0.0 [get_ports dmd_ready]

# descriptor link
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $desc_inputs
set_input_delay {*}$core_outside -min 0.0 $desc_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]

# register slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# decoder
# its input stage is unregistered, so these budgets count from the clock edge at
# the block's pin and the insertion delay is spent from them
set dec_outputs [get_ports {dec_valid dec_data[*] dec_last dec_tag[*]}]
set_input_delay -clock clk_core -max [expr {0.65 * $core_period}] [get_ports dec_ready]
set_input_delay -clock clk_core -min 0.0 [get_ports dec_ready]
set_output_delay -clock clk_core -max [expr {0.65 * $core_period}] $dec_outputs
set_output_delay -clock clk_core -min 0.0 $dec_outputs

# test ports, each chain's ports on its own clock (chains 0 to 7 clk_core, 8 clk_cfg, 9 clk_dmd)
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] [get_ports scan_in[8]]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] [get_ports scan_out[8]]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports scan_out[8]]
set_input_delay {*}$dmd_outside -max [expr {0.50 * $dmd_period}] [get_ports scan_in[9]]
set_input_delay {*}$dmd_outside -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$dmd_outside -max [expr {0.50 * $dmd_period}] [get_ports scan_out[9]]
set_output_delay {*}$dmd_outside -min 0.0 [get_ports scan_out[9]]

# resets
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_dmd_n}]
# each reset gets its own clock with no delay, so that no input is left untimed,
# and the bound below replaces that timing on every path from it
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_dmd 0.0 [get_ports rst_dmd_n]
# a reset is asserted at any time and released through synchronizers, so it is
# bounded from its port
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports

# clk_dmd crossings
# clk_dmd is asynchronous, and its only paths into clk_core are Gray pointers and
# reset flags into two-stage synchronizers, bounded to one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_dmd] -to [get_clocks clk_core]
# the same bound for the Gray pointers and reset flags into clk_dmd synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dmd]
# a synchronizer's first stage takes any arrival, so a crossing has no hold check
set_false_path -hold -from [get_clocks clk_dmd] -to [get_clocks clk_core]
# no hold check on crossings into clk_dmd either
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dmd]
