source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# the release's flow fills after the scan enable repair, an ECO after its own stage
set input 9_eco
if {[info exists ::env(FLOW_FINAL_INPUT)]} {
    set input $::env(FLOW_FINAL_INPUT)
}
read_db $build/$input.odb
set block [ord::get_db_block]

# a net named like an instance loses its parasitics in SPEF, whose node
# names then read as instance pins
set names {}
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
set clashes [lmap net [$block getNets] {expr {[dict exists $names [$net getName]] ? [$net getName] : [continue]}}]
if {[llength $clashes]} {
    error "[llength $clashes] nets are named like instances, such as [lindex $clashes 0]"
}

# plain fill, because the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
