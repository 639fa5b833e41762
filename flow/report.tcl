source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final.odb
read_corners
set block [ord::get_db_block]
read_extracted final
require_constrained
report_timing_summary $build/reports/final
report_clock_arrivals $build/reports/final_clocks.txt

# cells, hold cells and wires
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
tee -variable lengths {report_wire_length -summary -detailed_route}
set wire 0.0
foreach {line layer length} [regexp -all -inline -line {^(Metal\d)\s+([\d.]+)um} $lengths] {
    set wire [expr {$wire + $length}]
}
set channel [open $build/reports/9_eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]

set summary [open $build/reports/final_summary.txt w]
puts $summary [format "standard cells      %d, %.0f um2" $cells $cell_area]
puts $summary [format "hold cells          %d, %.0f um2, %.2f%% of standard cells" $hold_cells $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
puts $summary [format "signal wire         %.0f um" $wire]
puts $summary "router markers      $markers"
puts $summary "antenna violations  $antennas"
close $summary
puts [read [set channel [open $build/reports/final_summary.txt]]]
close $channel
