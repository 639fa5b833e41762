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

# every signal pin of a placed database, on its layer, with its shape, its
# place and its status, for a design whose ports are the same; a port missing
# on either side, or one that is not a single shape, stops the stage (the
# supply pins are the power grid's, which both builds draw alike)
proc copy_pins {block source} {
    set tech [[ord::get_db] getTech]
    set other [odb::dbDatabase_create]
    odb::read_db $other $source
    set source_block [[$other getChip] getBlock]
    set copied 0
    foreach bterm [$source_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set target [$block findBTerm $name]
        if {$target eq "NULL"} {
            error "port $name of $source is not in the design"
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            error "port $name of $source is not a single shape"
        }
        set bpin [lindex $bpins 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        foreach old [$target getBPins] {
            odb::dbBPin_destroy $old
        }
        set new [odb::dbBPin_create $target]
        odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $new setPlacementStatus [$bpin getPlacementStatus]
        incr copied
    }
    set signals [llength [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
    }]]
    if {$copied != $signals} {
        error "$source has $copied signal ports, the design $signals"
    }
    odb::dbDatabase_destroy $other
    return $copied
}

# the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cannot trace the clock through [plain_name $inst]"
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc centre {block inst} {
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# hold repair runs with scan_en and test_mode free, so that it also covers
# the chains' shift paths, which the functional constraints hold off
proc free_test_ports {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# hold cells on a shared input can cost setup on another of its branches, so
# the pair runs twice, and setup repair keeps the buffers it finds
proc repair_setup_hold {} {
    global setup_margin hold_margin
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    free_test_ports
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 20
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# the clock and the rise arrival at a pin in ns, midway between early and late
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set clock ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found clock] && $found eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    list $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
}

# register clock pins and their arrivals by clock, macros left out
proc register_arrivals {corner} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} continue
        set arrival [clock_arrival $pin $corner]
        if {[llength $arrival]} {
            dict lappend found [lindex $arrival 0] [list $pin [lindex $arrival 1]]
        }
    }
    return $found
}

proc sta_pin {iterm} {
    get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
    global block
    lassign [$iterm getAvgXY] found x y
    list [microns $block $x] [microns $block $y]
}

# the nets of each clock's tree below its port, through buffers and, where
# asked, through clock gates
proc tree_nets {gated} {
    global block
    set found {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] ne "NULL" && [llength [get_clocks -quiet [$bterm getName]]]} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] || [string match clock_branch_* [$inst getName]]} continue
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$gated && [$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

proc is_clock_buffer {iterm} {
    string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]
}

proc is_trunk {net} {
    set loads [net_loads $net]
    expr {[llength $loads] && ![llength [lmap iterm $loads {expr {[is_clock_buffer $iterm] ? [continue] : 1}}]]}
}

# whether one of the two L-shaped routes between two points passes beside
# every box, which the upper layers cannot cross over a macro
proc clear_route {boxes x0 y0 x1 y1} {
    foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner cx cy
        set clear 1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            foreach {ax ay bx by} [list $x0 $y0 $cx $cy $cx $cy $x1 $y1] {
                if {max($ax, $bx) > $bx0 && min($ax, $bx) < $bx1 && max($ay, $by) > $by0 && min($ay, $by) < $by1} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return 1
        }
    }
    return 0
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

# sinks in clusters of at most the cluster size, cut along the longer side
# of their spread
proc clusters {iterms} {
    global cts_cluster_size
    set places [lmap iterm $iterms {pin_place $iterm}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index 1 [lmap iterm $iterms place $places {list $iterm [lindex $place $axis]}]] {lindex $entry 0}]
    set count [expr {int(ceil([llength $sorted] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set found {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        lappend found [lrange $sorted $first [expr {$first + $size - 1}]]
    }
    return $found
}

proc centroid {iterms} {
    set places [lmap iterm $iterms {pin_place $iterm}]
    list [mean [lmap place $places {lindex $place 0}]] [mean [lmap place $places {lindex $place 1}]]
}

# a tree net that reaches some of its sinks over a long wire gives them slow
# edges, so those sinks get a buffer beside them
proc repair_clock_slew {prefix} {
    global cts_sink_slew cts_root_buffer
    set count 0
    foreach net [tree_nets 1] {
        set slow {}
        foreach iterm [net_loads $net] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            if {[get_property [sta_pin $iterm] slew_max] > $cts_sink_slew} {
                lappend slow $iterm
            }
        }
        if {![llength $slow]} continue
        foreach group [clusters $slow] {
            buffer_loads $net $group $cts_root_buffer ${prefix}_[incr count]
        }
    }
    puts "$count buffers for slow clock edges"
}

# a buffer beside a group of a net's loads, written into the database
# directly, because insert_buffer stops on a single load given a location
proc buffer_loads {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [centroid $loads] x y
    $buffer setLocation [dbu $block $x] [dbu $block $y]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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
    global layer_rc via_resistance clock_layers
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers $clock_layers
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

# arrivals by clock and scheduled group
proc group_line {name clock offset pins corner means} {
    set times [lmap pin $pins {lindex [clock_arrival $pin $corner] 1}]
    set times [lsearch -all -inline -not $times {}]
    if {![llength $times]} {
        return [format "%-24s %-8s %-5s no arrival" $name $clock $corner]
    }
    set average [mean $times]
    format "%-24s %-8s %-5s %5d %7.3f %7.3f %7.3f %7.3f %7.3f" $name $clock $corner [llength $times] \
        $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$average - [dict get $means $clock]}] $offset
}

proc report_clock_arrivals {file} {
    global block skew_schedule
    set report [open $file w]
    puts $report [format "%-24s %-8s %-5s %5s %7s %7s %7s %7s %7s" group clock corner pins mean min max offset planned]
    foreach corner {slow fast} {
        set arrivals [register_arrivals $corner]
        set means {}
        set scheduled {}
        dict for {clock entries} $arrivals {
            dict set means $clock [mean [lmap entry $entries {lindex $entry 1}]]
            puts $report [group_line registers $clock 0 [lmap entry $entries {lindex $entry 0}] $corner $means]
        }
        foreach {group slow fast kind sinks} $skew_schedule {
            set pins {}
            foreach inst [$block getInsts] {
                foreach {pattern pin} $sinks {
                    if {[string match $pattern [plain_name $inst]] && [$inst findITerm $pin] ne "NULL"} {
                        lappend pins [sta_pin [$inst findITerm $pin]]
                    }
                }
            }
            set by_clock {}
            foreach pin $pins {
                set arrival [clock_arrival $pin $corner]
                if {[llength $arrival]} {
                    dict lappend by_clock [lindex $arrival 0] $pin
                }
                if {$kind eq "hang"} {
                    dict set scheduled [get_full_name $pin] 1
                }
            }
            dict for {clock found} $by_clock {
                puts $report [group_line $group $clock [expr {$corner eq "slow" ? $slow : $fast}] $found $corner $means]
            }
        }
        dict for {clock entries} $arrivals {
            set free [lmap entry $entries {expr {[dict exists $scheduled [get_full_name [lindex $entry 0]]] ? [continue] : [lindex $entry 0]}}]
            puts $report [group_line unscheduled $clock 0 $free $corner $means]
        }
    }
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

# a rerouted net can break the antenna rule again, so diodes and routing
# alternate until the check is clean
proc route_clean {prefix} {
    global signal_layer_min signal_layer_max clock_layers antenna_diode antenna_margin antenna_routes
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_layers -]
    set pass 0
    fix_spares
    detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
    while {[check_antennas -report_file ${prefix}_antennas.rpt] && $pass < $antenna_routes} {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
        fix_spares
        global_connect
        detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
        incr pass
    }
}

# routed timing from a stage's extracted parasitics, which are read before the
# constraints so that the reference registers are picked with them
proc read_extracted {stage} {
    global build func_sdc
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${stage}_$corner.spef
    }
    set ::clock_tree_built 1
    read_checked_sdc $func_sdc
}

# the macros that a cell drives, through any repair buffers
proc driven_macros {inst} {
    set macros {}
    set nets [lmap pin [$inst getITerms] {
        expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set owner [$other getInst]
            if {[[$owner getMaster] isBlock]} {
                dict set macros $owner 1
            } elseif {[string match sg13g2_buf_* [[$owner getMaster] getName]]} {
                lappend nets [[$owner findITerm X] getNet]
            }
        }
    }
    dict keys $macros
}

# the cells at a macro's signal pins, through any repair buffers: the
# registers that take its outputs and the drivers of its inputs, each with
# the pin it serves
proc interface_cells {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set output [$iterm isOutputSignal]
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {$inst eq $macro || [[$inst getMaster] isBlock] || [string match sg13g2_tie* $master]} continue
                if {$output != [$other isInputSignal]} continue
                if {[string match sg13g2_buf_* $master]} {
                    lappend nets [[$inst findITerm [expr {$output ? "X" : "A"}]] getNet]
                } elseif {!$output || [regexp {^sg13g2_s?df} $master]} {
                    if {![dict exists $found $inst]} {
                        dict set found $inst $iterm
                    }
                }
            }
        }
    }
    # a driver that also serves another macro, such as the shared read
    # address, is left to the placer
    dict for {inst iterm} $found {
        if {[llength [driven_macros $inst]] > 1} {
            dict unset found $inst
        }
    }
    return $found
}

# the rows of a macro's pin channel, nearest first, within a depth past its
# halo on the side its pins face
proc channel_rows {block macro depth} {
    global macro_halo
    lassign [box_microns $block [$macro getBBox]] mx0 my0 mx1 my1
    set above [expr {[$macro getOrient] eq "MX"}]
    set rows {}
    foreach row [$block getRows] {
        lassign [box_microns $block [$row getBBox]] x0 y0 x1 y1
        if {$x1 <= $mx0 - $depth || $x0 >= $mx1 + $depth} continue
        set gap [expr {$above ? $y0 - $my1 : $my0 - $y1}]
        if {$gap < $macro_halo - 0.01 || $gap > $macro_halo + $depth} continue
        lappend rows [list $gap $row $x0 $x1]
    }
    lsort -real -index 0 $rows
}

# a macro's pin channel as a box: the rows that channel_rows gives, from its
# pin edge out past the halo and the depth of the interface rows
proc pin_channel {block macro} {
    global macro_halo interface_depth
    lassign [box_microns $block [$macro getBBox]] x0 y0 x1 y1
    set depth [expr {$macro_halo + $interface_depth}]
    set x0 [expr {$x0 - $interface_depth}]
    set x1 [expr {$x1 + $interface_depth}]
    if {[$macro getOrient] eq "MX"} {
        return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
    }
    list $x0 [expr {$y0 - $depth}] $x1 $y0
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# repair in the routing stages leaves some spare flops PLACED where they were,
# and a later legalization could then move them
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
        }
    }
}
