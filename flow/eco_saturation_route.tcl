# Routing session of the ECO's restore step (flow/eco_saturation.tcl): reads
# the DEF in which every net that keeps its wires is a special net of fixed
# rectangles and vias, routes the few regular nets that are left, and writes
# their wiring back out.
source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set session $::env(FLOW_ROUTE_SESSION)
set_thread_count $::env(FLOW_THREADS)

foreach lef [list $tech_lef $cell_lef $macro_lef] {
    read_lef $lef
}
read_def $session/held.def

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $session/drc.rpt -verbose 1
write_def $session/routed.def
