source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_place.odb
read_corners
read_checked_sdc sdc/func.sdc
set_wire_model

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# congestion is reported here, not fixed, so the stage always writes its result
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_groute_congestion.rpt
write_db $build/5_groute.odb

estimate_parasitics -global_routing
report_timing_summary $build/reports/5_groute
