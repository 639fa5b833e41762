# OpenSTA only warns about a name that matches nothing, and the constraint is
# then silently lost
proc read_checked_sdc {file} {
    tee -variable messages [list read_sdc $file]
    if {[regexp -line {^.*not found.*$} $messages line]} {
        error "$file names an object that does not exist: $line"
    }
}

proc require_constrained {} {
    tee -variable messages {check_setup -verbose}
    if {[string trim $messages] ne ""} {
        error "check_setup is not clean"
    }
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc macro_instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc dbu {block value} {
    expr {round($value * [$block getDbUnitsPerMicron])}
}

proc box_microns {block box} {
    list [microns $block [$box xMin]] [microns $block [$box yMin]] \
        [microns $block [$box xMax]] [microns $block [$box yMax]]
}

proc slot_boxes {block} {
    global macro_plan
    set boxes {}
    foreach inst [macro_instances $block] {
        set name [plain_name $inst]
        if {![dict exists $macro_plan $name]} {
            error "macro $name has no place in the floorplan"
        }
        dict set boxes [lindex [dict get $macro_plan $name] 0] [box_microns $block [$inst getBBox]]
    }
    return $boxes
}

proc gap_between {boxes side first second} {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    if {$side in {north south}} {
        return [list [expr {min($ax1, $bx1)}] [expr {max($ax0, $bx0)}]]
    }
    return [list [expr {min($ay1, $by1)}] [expr {max($ay0, $by0)}]]
}

proc constrain_pins {block} {
    global pin_groups pin_clearance
    set boxes [slot_boxes $block]
    set edge {north top south bottom east right west left}
    foreach {side slots patterns} $pin_groups {
        lassign [gap_between $boxes $side {*}$slots] low high
        set region [format "%s:%.2f-%.2f" [dict get $edge $side] \
            [expr {$low + $pin_clearance}] [expr {$high - $pin_clearance}]]
        set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
    }
}

proc read_corners {} {
    global liberty
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
}

proc set_wire_model {} {
    global layer_rc via_resistance
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

proc slack_lines {check corner} {
    set lines {}
    foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_delay $check -corner $corner \
            -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set worst inf
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        lappend lines [format "%-6s %-5s %-14s %9d %9.3f %10.3f %8d" \
            [expr {$check eq "max" ? "setup" : "hold"}] $corner $group \
            [llength $ends] $worst $total $failing]
    }
    return $lines
}

proc worst_endpoints {check corner count} {
    set lines {}
    set ends [find_timing_paths -path_delay $check -corner $corner -sort_by_slack \
        -group_path_count $count -endpoint_path_count 1]
    foreach end [lrange [lsort -real -command {apply {{a b} {
            expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends] 0 [expr {$count - 1}]] {
        lappend lines [format "%9.3f  %s" [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
    }
    return $lines
}

proc report_timing_summary {prefix} {
    set summary [open ${prefix}_slack.txt w]
    puts $summary [format "%-6s %-5s %-14s %9s %9s %10s %8s" check corner group endpoints wns_ns tns_ns failing]
    foreach {check corner} {max slow max fast min slow min fast} {
        foreach line [slack_lines $check $corner] {
            puts $summary $line
        }
    }
    puts $summary "\nworst setup endpoints, slow corner"
    puts $summary [join [worst_endpoints max slow 10] \n]
    puts $summary "\nworst hold endpoints, fast corner"
    puts $summary [join [worst_endpoints min fast 10] \n]
    close $summary
    puts [read [set channel [open ${prefix}_slack.txt]]]
    close $channel

    tee -quiet -file ${prefix}_setup_slow.txt {report_checks -path_delay max -corner slow \
        -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
    tee -quiet -file ${prefix}_hold_fast.txt {report_checks -path_delay min -corner fast \
        -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
    tee -quiet -file ${prefix}_electrical.txt {report_check_types -max_slew -max_capacitance \
        -max_fanout -violators}
}
