source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)

read_db $build/final.odb
set block [ord::get_db_block]

set chains {}
set channel [open $build/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line chain position instance clock
    dict set chains $instance [list $chain $position]
}
close $channel

# cells that a metal-only change uses
set used {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    source flow/eco_dec_held_map.tcl
    foreach row [read_map $::env(SPARE_MAP)] {
        if {[dict get $row net] ne [dict get $row release_1_3_net]} {
            dict set used [dict get $row instance] 1
        }
    }
}

set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    lassign [box_microns $block [$inst getBBox]] x y
    set clock ""
    set chain ""
    set position ""
    if {$master eq $scan_flop} {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains [$inst getName]]} {
            error "[$inst getName] is in no scan chain"
        }
        lassign [dict get $chains [$inst getName]] chain position
    }
    set row [list $cluster [$inst getName] $master [format %.2f $x] [format %.2f $y] $clock $chain $position]
    if {[llength [dict keys $used]]} {
        lappend row [expr {[dict exists $used [$inst getName]] ? "used" : ""}]
    }
    lappend rows $row
}
if {![llength $rows]} {
    error "no spare cells in $build/final.odb"
}

set output [open $::env(SPARE_LIST).new w]
puts $output "cluster,instance,cell,x_um,y_um,clock,chain,position[expr {[llength [dict keys $used]] ? ",change" : ""}]"
foreach row [lsort -index 1 $rows] {
    puts $output [join $row ,]
}
close $output
file rename -force $::env(SPARE_LIST).new $::env(SPARE_LIST)
