source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# one corner a session, because with both loaded the fast model takes the
# slow clock-to-output
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1

# the model is written from the standalone constraints without the outside
# drivers, which it would otherwise build into its arcs, and without the
# derates, which the chip applies to the model as to any cell
set channel [open $build/views/func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}]
set model_sdc $build/reports/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_checked_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib.new
file rename -force $build/views/${design}_$corner.lib.new $build/views/${design}_$corner.lib
