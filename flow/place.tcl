source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/3_pdn.odb
read_corners
read_checked_sdc $func_sdc
set_wire_model
set block [ord::get_db_block]
set_dont_use $place_dont_use

# one tie cell beside each tied pin
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

# interface cells in the pin channels
# the registers and drivers at each macro's pins stand in rows beside those
# pins before anything else is placed, and stay there through global
# placement, because the read data allow 64 fF and the inputs a slew of
# 0.6 ns, and the crossbar and lanes behind them have a whole cycle
set interface {}
set interface_pin {}
set misplaced 0
foreach macro [macro_instances $block] {
    set rows [channel_rows $block $macro $interface_depth]
    if {![llength $rows]} {
        error "[plain_name $macro] has no rows in its pin channel"
    }
    set free {}
    foreach entry $rows {
        dict set free [lindex $entry 1] [lindex $entry 2]
    }
    set cells {}
    dict for {inst iterm} [interface_cells $macro] {
        lassign [$iterm getAvgXY] found x y
        lappend cells [list [microns $block $x] $inst $iterm]
    }
    foreach entry [lsort -real -index 0 $cells] {
        lassign $entry pin inst iterm
        set width [microns $block [[$inst getMaster] getWidth]]
        set target [expr {round(($pin - $width / 2) / $site_width) * $site_width}]
        set placed 0
        foreach row $rows {
            lassign $row gap dbrow x0 x1
            set x [expr {max($target, [dict get $free $dbrow], $x0)}]
            if {$x - $target > $interface_slide || $x + $width > $x1} continue
            lassign [box_microns $block [$dbrow getBBox]] rx0 ry0
            $inst setOrient [$dbrow getOrient]
            $inst setLocation [dbu $block $x] [dbu $block $ry0]
            $inst setPlacementStatus FIRM
            dict set free $dbrow [expr {$x + $width}]
            lappend interface $inst
            dict set interface_pin $inst $iterm
            set placed 1
            break
        }
        if {!$placed} {
            incr misplaced
        }
    }
}
puts "[llength $interface] interface cells placed in their pin channels, $misplaced left to the placer"

# rough placement without the pins
global_placement -skip_io -density $place_density

# repair_tie_fanout gives every tied pin a cell of its own (over 4,000 here, most
# on the reset pins of flops without a reset), so neighbouring ties are merged up
# to eight pins a cell, leaving alone the ties that drive a port
foreach tie [list $tie_high $tie_low] {
    lassign $tie master port
    set reach [dbu $block $tie_share_reach]
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[llength [[[$inst findITerm $port] getNet] getBTerms]]} continue
        lassign [$inst getLocation] x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $inst
    }
    dict for {bin cells} $bins {
        for {set first 0} {$first < [llength $cells]} {incr first $tie_share_pins} {
            set kept [[[lindex $cells $first] findITerm $port] getNet]
            foreach cell [lrange $cells [expr {$first + 1}] [expr {$first + $tie_share_pins - 1}]] {
                set net [[$cell findITerm $port] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $cell} continue
                    $iterm disconnect
                    $iterm connect $kept
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
            }
        }
    }
}

if {[llength $spare_cells]} {
    source flow/spare_clusters.tcl
}

# A clock gate with more sinks than gate_max_sinks gets a clone for each
# group of nearby sinks, so that every gated subtree is as short as the
# small gates' and the tree builder need not hold the rest back to match it.
if {[info exists gate_max_sinks]} {
    set cloned 0
    foreach gate [$block getInsts] {
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set output [$output getNet]
        set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] <= $gate_max_sinks} continue

        # halves along the longer side until each group is small enough
        set groups [list $sinks]
        set done {}
        while {[llength $groups]} {
            set group [lindex $groups 0]
            set groups [lrange $groups 1 end]
            if {[llength $group] <= $gate_max_sinks} {
                lappend done $group
                continue
            }
            set places [lmap iterm $group {pin_place $iterm}]
            set xs [lmap place $places {lindex $place 0}]
            set ys [lmap place $places {lindex $place 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lmap entry [lsort -real -index 1 [lmap iterm $group place $places {
                list $iterm [lindex $place $axis]}]] {lindex $entry 0}]
            set half [expr {[llength $sorted] / 2}]
            lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }

        lassign [centroid [lindex $done 0]] x y
        $gate setLocation [dbu $block $x] [dbu $block $y]
        set count 0
        foreach group [lrange $done 1 end] {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_[incr count]]
            set net [odb::dbNet_create $block [$output getName]_clone_$count]
            $net setSigType [$output getSigType]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [centroid $group] x y
            $clone setLocation [dbu $block $x] [dbu $block $y]
            $clone setPlacementStatus PLACED
        }
        incr cloned $count
        puts "[plain_name $gate]: [llength $sinks] sinks over [llength $done] gates"
    }
    global_connect
    puts "$cloned clock gate clones"
}

# pins follow the logic they serve, inside their gaps; a speed grade takes
# release 1.0's pins instead
if {$pin_source eq ""} {
    constrain_pins $block
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance $pin_spacing_tracks -min_distance_in_tracks
} else {
    puts "[copy_pins $block $pin_source] pins as in $pin_source"
}

global_placement -density $place_density -timing_driven -routability_driven
foreach inst $interface {
    $inst setPlacementStatus PLACED
}

# an interface cell keeps its macro pin on a short net of its own and reaches
# its other loads through a buffer beside it, because the extracted load of
# the long wires beyond came out over the limits of the flops and the pins
set split 0
set db [ord::get_db]
dict for {inst iterm} $interface_pin {
    set net [expr {[$iterm isOutputSignal] ? [[$inst findITerm Q] getNet] : [$iterm getNet]}]
    set loads [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] &&
            !([$load getInst] eq $inst && [[$load getMTerm] getName] eq "SCD") ? $load : [continue]}
    }]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block [$db findMaster $interface_buffer] interface_split_[incr split]]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $block interface_split_net_$split]
    foreach load $loads {
        $load disconnect
        $load connect $far
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
}
puts "$split interface cells drive their other loads through a buffer"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained

report_design_area
write_db $build/4_place.odb
