source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

foreach lef [list $tech_lef $cell_lef $macro_lef] {
    read_lef $lef
}
read_def $build/eco_route/held.def

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $::env(FLOW_DRC) -droute_end_iter $::env(FLOW_ITERATIONS) -verbose 1
write_def $build/eco_route/routed.def
