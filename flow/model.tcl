source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)

# one corner a session, because with both loaded the fast model takes the
# slow clock-to-output
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_checked_sdc sdc/func.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
