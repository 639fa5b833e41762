yosys -import

source flow/settings.tcl

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)

# kit cells and macros stay black boxes
foreach file $liberty(slow) {
    read_liberty -lib $file
}

set include_args {}
foreach directory $::env(FLOW_INCLUDES) {
    lappend include_args -I $directory
}
read_slang --top $top {*}$include_args {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# assertions and prints are for simulation
chformal -remove
delete {t:$print}

synth -top $top -flatten -run :fine
synth -top $top -run fine:check
opt -purge

# flops keep the names of the registers they implement
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
set slow_cells [lindex $liberty(slow) 0]

dfflibmap -liberty $slow_cells {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

abc -script flow/abc_delay.script -liberty $slow_cells {*}$dont_use_args \
    -constr $build/abc.constr -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $slow_cells -liberty [lindex $liberty(slow) 1]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
