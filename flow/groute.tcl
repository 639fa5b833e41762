source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/6_cts.odb
read_corners
set_wire_model
set block [ord::get_db_block]
set_dont_use $place_dont_use
set ::clock_tree_built 1
read_checked_sdc $func_sdc

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# congestion is reported here, not fixed, so the stage always writes its result
proc route_globally {} {
    global build
    global_route -allow_congestion -verbose \
        -congestion_report_file $build/reports/7_groute_congestion.rpt
    estimate_parasitics -global_routing
}
route_globally

# the reference registers are picked again with routed estimates
read_checked_sdc $func_sdc
report_timing_summary $build/reports/7_groute_before

# detours around the macros show on the clock nets once routed, and the
# loads they slow get buffers, after which everything is routed again; the
# estimates go back to placement first, which the routed ones would not
# survive
repair_clock_slew clock_repeat
estimate_parasitics -placement
detailed_placement
route_globally

# repair on routed estimates, with the changed nets routed again; with
# congestion left, this reroutes the congested cells at every buffer
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_setup_hold
repair_setup_hold
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/7_groute_congestion_repaired.rpt

# diodes on long nets, routed in with the cells they move
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
fix_spares
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/7_groute_antennas.rpt
write_db $build/7_groute.odb

estimate_parasitics -global_routing
require_constrained
report_timing_summary $build/reports/7_groute
