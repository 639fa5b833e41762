set build $::env(FLOW_BUILD)

read_db $build/final.odb
set block [ord::get_db_block]

# the ECO's cells, highlighted, in the area that holds them all
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco_sat_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} {
    error "no ECO cell in $build/final.odb"
}
set units [$block getDbUnitsPerMicron]
set margin [expr {20 * $units}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($units)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($units)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($units)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($units)}]

# cells only, with the ECO's highlighted; wires would hide them
select -type Inst -name eco_sat_* -highlight 0
set options {-display_option {Misc/Instances/Names false}}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Metal1"} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.5 {*}$options $build/eco_rows.png
