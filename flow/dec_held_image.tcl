source flow/eco_dec_held_map.tcl
set build $::env(FLOW_BUILD)

read_db $build/final.odb
set block [ord::get_db_block]

# the changed nets, highlighted over the clusters that hold the flop
set rows [read_map $::env(DEC_HELD_MAP)]
set nets {}
set clusters {}
foreach row $rows {
    if {[dict get $row net] ne [dict get $row release_1_3_net]} {
        dict set nets [dict get $row net] 1
        if {[dict get $row release_1_3_net] ne ""} {
            dict set nets [dict get $row release_1_3_net] 1
        }
    }
    if {[dict get $row cell] eq "sg13g2_sdfrbpq_1" && [dict get $row cluster] ne "-"} {
        dict set clusters [dict get $row cluster] 1
    }
}
foreach row $rows {
    if {[dict get $row cluster] ne "-" && abs([dict get $row cluster] - [lindex [dict keys $clusters] 0]) == 1} {
        dict set clusters [dict get $row cluster] 1
    }
}
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && [dict exists $clusters $cluster]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] < 2} {
    error "no clusters of the map in $build/final.odb"
}
set units [$block getDbUnitsPerMicron]
set margin [expr {30 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($units)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($units)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($units)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($units)}]

foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} {
        select -type Net -name $name -highlight 0
    }
}
select -type Inst -name spare_* -highlight 1
# cells and the highlighted nets only; the other wires would hide them
set options {-display_option {Misc/Instances/Names false}}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.25 {*}$options $::env(DEC_HELD_IMAGE)
