# The ECO map on a copy of release 1.3's final database, before any routing:
# pin access of the clusters' cells, and the timing of every endpoint whose
# logic the map cuts or loads, at 8.138 ns with estimated wires.  Nothing is
# written back.
source flow/settings.tcl
source flow/util.tcl
source flow/eco_dec_held_map.tcl
set start $::env(FLOW_START)
set map_file $::env(DEC_HELD_MAP)
set output $::env(DEC_HELD_MAP_REPORT)
set_thread_count $::env(FLOW_THREADS)

read_db $start/final.odb
read_corners
set_wire_model
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $start/final_$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set rows [read_map $map_file]
set report [open $output.new w]

# pin access: a free Metal2 track over each pin's Metal1 within its row, where
# only the pin's own nets, old and new, may lie (release 1.1's rule)
set own [map_pin_nets $rows]
set clusters {}
foreach row $rows {
    if {[dict get $row cluster] ne "-"} {
        dict set clusters [dict get $row cluster] 1
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set metal2_layer [[ord::get_db_tech] findLayer Metal2]
set metal2_tracks [lsort -integer -unique [[$block findTrackGrid $metal2_layer] getGridX]]
set clearance [expr {[$metal2_layer getWidth] / 2 + [$metal2_layer getSpacing]}]

set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName]] && [dict exists $clusters [lindex [split [$inst getName] _] 1]]} {
        lappend cells $inst
    }
}
set boxes {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockers {}
set pathItr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pathShape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $pathItr begin $wire
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![string match Via2* [$via getName]]} continue
            } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] > $x0 - $clearance && [$shape xMin] < $x1 + $clearance &&
                    [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    lappend blockers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                    break
                }
            }
        }
    }
}

proc pin_access {iterm allowed} {
    global blockers metal2_tracks clearance
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pin_box [$iterm getBBox]
    set x0 [$pin_box xMin]
    set x1 [$pin_box xMax]
    set free {}
    foreach track $metal2_tracks {
        if {$track < $x0} continue
        if {$track > $x1} break
        set open 1
        foreach blocker $blockers {
            lassign $blocker bx0 by0 bx1 by1 name
            if {[dict exists $allowed $name]} continue
            if {$by1 > $y0 && $by0 < $y1 && $bx0 - $clearance < $track && $bx1 + $clearance > $track} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free $track
        }
    }
    llength $free
}

# tie nets of the clusters move with their pins, so they block no access
set allowed $own
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_\d+_(low|high)_\d+$} [$net getName]]} {
            dict set allowed [$net getName] 1
        }
    }
}
set mapped {}
foreach row $rows {
    if {[dict get $row net] ne [dict get $row release_1_3_net]} {
        dict set mapped "[dict get $row instance]/[dict get $row pin]" 1
    }
}
puts $report "pin access, free Metal2 tracks over each signal pin of the clusters [join [dict keys $clusters] {, }]"
set unreachable 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    if {[string match *tie* [[$inst getMaster] getName]] || [string match *antenna* [[$inst getMaster] getName]]} continue
    set line [format "  %-26s" [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} continue
        set tracks [pin_access $iterm $allowed]
        set name "[$inst getName]/$pin"
        set mark [expr {[dict exists $mapped $name] ? "*" : ""}]
        append line [format " %s%s=%d" $pin $mark $tracks]
        if {$mark eq "*" && !$tracks} {
            incr unreachable
        }
    }
    puts $report $line
}
puts $report "  (* a pin that the map changes)"
puts $report "$unreachable mapped pins without a free Metal2 track"

# what the clusters near the register unit keep for a second change of the
# same size, counted by cell kind
set register ""
set used {}
foreach row $rows {
    if {[dict get $row cluster] eq "-"} {
        set register [[map_pin $block $row] getInst]
    } elseif {[dict get $row net] ne [dict get $row release_1_3_net]} {
        dict set used [dict get $row instance] [dict get $row cell]
    }
}
if {$register eq ""} {
    error "the map names no register outside the clusters"
}
lassign [centre $block $register] register_x register_y
set needed {}
dict for {name cell} $used {
    dict incr needed $cell
}
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set near {}
set left {}
dict for {cluster insts} $members {
    set xs [lmap inst $insts {lindex [centre $block $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $block $inst] 1}]
    set distance [expr {abs([mean $xs] - $register_x) + abs([mean $ys] - $register_y)}]
    if {$distance > $dec_held_reserve_reach} continue
    lappend near [format "%s (%.0f um)" $cluster $distance]
    foreach inst $insts {
        if {![dict exists $used [$inst getName]]} {
            dict incr left [[$inst getMaster] getName]
        }
    }
}
puts $report "\nspare cells left within $dec_held_reserve_reach um of [$register getName]: clusters [join $near {, }]"
set short 0
dict for {cell count} $needed {
    set have [expr {[dict exists $left $cell] ? [dict get $left $cell] : 0}]
    puts $report [format "  %-22s %3d used, %3d left" $cell $count $have]
    if {$have < $count} {
        incr short
    }
}
puts $report "$short cell kinds short of a second change of the same size"

# endpoints whose logic the map cuts or loads, found before the change
proc is_tie {name} {
    regexp {^spare_\d+_(low|high)_\d+$} $name
}
set loaded {}
foreach row $rows {
    foreach key {net release_1_3_net} {
        set name [dict get $row $key]
        if {$name ne "" && ![is_tie $name] && [$block findNet $name] ne "NULL"} {
            dict set loaded $name 1
        }
    }
}
set endpoints {}
foreach name [dict keys $loaded] {
    foreach {check corner} {max slow min fast} {
        foreach end [find_timing_paths -through [get_nets $name] -path_delay $check -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1] {
            dict set endpoints [get_full_name [$end pin]] 1
        }
    }
}

# a path end lives only until the next search, so each slack is read at once
proc endpoint_slack {pin check corner} {
    set ends [find_timing_paths -to $pin -path_delay $check -corner $corner]
    expr {[llength $ends] ? [get_property $ends slack] : "inf"}
}

proc endpoint_slacks {names} {
    set slacks {}
    foreach name $names {
        set pin [get_pins $name]
        dict set slacks $name [list [endpoint_slack $pin max slow] [endpoint_slack $pin min fast]]
    }
    return $slacks
}

set extracted [endpoint_slacks [dict keys $endpoints]]
estimate_parasitics -placement
set estimated [endpoint_slacks [dict keys $endpoints]]

lassign [apply_map $block $rows] changed created insts nets
puts $report "\nmap applied: [llength $changed] nets changed, of which [llength $created] new; dont_touch cleared and set again on $insts instances and $nets nets"
puts $report "changed nets: [join $changed { }]"

# the new flop's own endpoints
foreach row $rows {
    if {[dict get $row cell] eq "sg13g2_sdfrbpq_1" && [dict get $row pin] in {D RESET_B} &&
            [dict get $row net] ne [dict get $row release_1_3_net]} {
        dict set endpoints [get_full_name [sta_pin [map_pin $block $row]]] 1
    }
}
estimate_parasitics -placement
set after [endpoint_slacks [dict keys $endpoints]]

# a start endpoint's figure is its extracted slack moved by the change in the
# estimate; a new endpoint has only the estimate
set misses 0
set lines {}
dict for {name values} $after {
    lassign $values setup hold
    if {[dict exists $extracted $name]} {
        lassign [dict get $extracted $name] setup_start hold_start
        lassign [dict get $estimated $name] setup_estimate hold_estimate
        set setup_change [expr {$setup eq "inf" || $setup_estimate eq "inf" ? 0 : $setup - $setup_estimate}]
        set hold_change [expr {$hold eq "inf" || $hold_estimate eq "inf" ? 0 : $hold - $hold_estimate}]
        set setup_final [expr {$setup_start eq "inf" ? "inf" : $setup_start + $setup_change}]
        set hold_final [expr {$hold_start eq "inf" ? "inf" : $hold_start + $hold_change}]
        set origin start
    } else {
        set setup_start inf
        set hold_start inf
        set setup_final $setup
        set hold_final $hold
        set origin new
    }
    set verdict ok
    if {($setup_final ne "inf" && $setup_final < 0.1) || ($hold_final ne "inf" && $hold_final < 0)} {
        set verdict MISS
        incr misses
    }
    set figures {}
    foreach value [list $setup_start $setup_final $hold_start $hold_final] {
        if {$value eq "inf"} {
            lappend figures "      -"
        } else {
            lappend figures [format "%7.3f" $value]
        }
    }
    lappend lines [list $setup_final [format "  %s %s %s %s  %-5s %-4s %s" {*}$figures $origin $verdict $name]]
}
puts $report "\nendpoints whose logic the map cuts or loads, slack in ns (slow setup, fast hold)"
puts $report "  setup  setup    hold   hold"
puts $report "  start  with map start  with map"
foreach line [lsort -real -index 0 [lmap line $lines {
    lset line 0 [expr {[lindex $line 0] eq "inf" ? 1 : [lindex $line 0]}]
}]] {
    puts $report [lindex $line 1]
}
puts $report "[dict size $after] endpoints, $misses below 0.1 ns of setup or 0 of hold"

# slew, capacitance and fanout of the changed nets
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical 0
foreach name $changed {
    if {[regexp "(^|\\s)[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $name](\\s|/)" $violators]} {
        incr electrical
        puts $report "electrical miss on $name"
    }
}
puts $report "$electrical changed nets over a slew, capacitance or fanout limit"
foreach {name check corner} {eco_dec_held_set_n max slow eco_dec_held_set_n min fast eco_dec_held_rdata max slow} {
    sta::redirect_string_begin
    report_checks -through [get_nets $name] -path_delay $check -corner $corner -fields {slew cap fanout} -digits 3
    set text [sta::redirect_string_end]
    puts $report "\n$text"
}
close $report
file rename -force $output.new $output
if {$unreachable || $misses || $electrical || $short} {
    error "ECO map: $unreachable unreachable pins, $misses timing misses, $electrical electrical misses, $short kinds short; see $output"
}
