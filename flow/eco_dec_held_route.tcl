# Routing session of release 1.4's ECO (flow/eco_dec_held.tcl): the DEF holds
# every net that keeps its wires as a special net, and the changed nets are
# routed on the budget's layers alone.
source flow/settings.tcl
source flow/util.tcl
set session $::env(FLOW_ROUTE_SESSION)
set_thread_count $::env(FLOW_THREADS)

foreach lef [list $tech_lef $cell_lef $macro_lef] {
    read_lef $lef
}
read_def $session/held.def

set_routing_layers -signal $dec_held_route_layers
lassign [split $dec_held_route_layers -] bottom top
foreach {layer adjustment} $layer_adjustment {
    if {$layer in [list $bottom $top]} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -verbose
detailed_route -output_drc $session/drc.rpt -verbose 1
write_def $session/routed.def
