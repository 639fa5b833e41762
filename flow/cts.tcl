source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_scan.odb
read_corners
read_checked_sdc $func_sdc
set_wire_model
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $place_dont_use

proc port_place {port} {
    global block
    lassign [box_microns $block [[lindex [$port getBPins] 0] getBBox]] x0 y0 x1 y1
    lassign [box_microns $block [$block getCoreArea]] cx0 cy0 cx1 cy1
    list [expr {min(max(($x0 + $x1) / 2, $cx0 + 5), $cx1 - 5)}] [expr {min(max(($y0 + $y1) / 2, $cy0 + 5), $cy1 - 5)}]
}

proc new_buffer {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [dbu $block $x] [dbu $block $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# scheduled sinks held off the tree, a branch for each macro and one for each
# register group and clock
set branch_sinks {}
set branch_offset {}
foreach {group slow fast kind sinks} $skew_schedule {
    if {$kind ne "hang"} continue
    set found 0
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach {pattern pin} $sinks {
            if {![string match $pattern $name]} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set clock [clock_port [$iterm getNet]]
            set branch [list $group $clock]
            if {[[$inst getMaster] isBlock]} {
                lappend branch $name
            }
            dict lappend branch_sinks $branch $iterm
            dict set branch_offset $branch [list $slow $fast]
            incr found
        }
    }
    if {!$found} {
        error "the skew schedule's group $group names no clock pin"
    }
}
dict for {branch sinks} $branch_sinks {
    foreach iterm $sinks {
        $iterm disconnect
    }
}

# tree
# the tree builder's dummy loads have no physical cell in this kit (CTS-0118)
# the leaves' buffer is the tree's unless a setting names its own
set sink_buffer_args [expr {[llength $cts_sink_buffer] ? [list -sink_clustering_buffer $cts_sink_buffer] : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$sink_buffer_args \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load

# each clock port drives its trunk through a buffer beside the pin, and not
# over the whole trunk from the driver outside
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set port [$block findBTerm $clock]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $cts_root_buffer -location [port_place $port] \
        -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
}

# the tree builder can leave a short upper level unbuffered, with more loads
# on one net than the kit's fanout limit, so those loads get a level of their
# own in clusters
foreach net [tree_nets 1] {
    set loads [net_loads $net]
    if {[llength $loads] <= $cts_cluster_size} continue
    set groups [clusters $loads]
    foreach group $groups {
        buffer_loads $net $group $cts_root_buffer clock_split_[incr split_count]
    }
    puts "[$net getName]: [llength $loads] loads split over [llength $groups] buffers"
}

# the tree builder hangs a few registers and clock gates on an upper net
# beside its buffers, a whole level early, so those sinks get a leaf buffer
# of their own
foreach net [tree_nets 1] {
    set sinks [lmap iterm [net_loads $net] {expr {[is_clock_buffer $iterm] ? [continue] : $iterm}}]
    if {![llength $sinks] || [llength $sinks] == [llength [net_loads $net]]} continue
    foreach group [clusters $sinks] {
        buffer_loads $net $group $cts_branch_buffer clock_level_[incr level_count]
    }
    puts "[$net getName]: a leaf buffer for [llength $sinks] of its loads"
}
detailed_placement
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_slew clock_sink
detailed_placement

# the nets that can take one more load, with the places of their drivers and
# the arrivals there
proc tap_candidates {corner} {
    global cts_cluster_size
    set found {}
    foreach net [tree_nets 0] {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        set loads [llength [net_loads $net]]
        if {![llength $drivers] || $loads >= $cts_cluster_size} continue
        set arrival [clock_arrival [sta_pin [lindex $drivers 0]] $corner]
        if {[llength $arrival]} {
            lappend found [list $net {*}[pin_place [lindex $drivers 0]] {*}$arrival $loads]
        }
    }
    return $found
}

# a trunk load that the tree builder put behind a macro is reached around
# it, over up to twice the wire of the estimate, so it moves to a net of the
# same level whose driver reaches it directly and no farther
set macro_boxes [lmap inst [macro_instances $block] {box_microns $block [$inst getBBox]}]
estimate_parasitics -placement
set candidates [lmap candidate [tap_candidates slow] {expr {[is_trunk [lindex $candidate 0]] ? $candidate : [continue]}}]
foreach net [tree_nets 0] {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $drivers] || ![is_trunk $net]} continue
    lassign [pin_place [lindex $drivers 0]] x y
    lassign [clock_arrival [sta_pin [lindex $drivers 0]] slow] clock arrival
    foreach iterm [net_loads $net] {
        lassign [pin_place $iterm] load_x load_y
        if {[clear_route $macro_boxes $x $y $load_x $load_y]} continue
        set best [list [expr {abs($x - $load_x) + abs($y - $load_y)}] {}]
        foreach candidate $candidates {
            lassign $candidate other other_x other_y other_clock other_arrival
            if {$other_clock ne $clock || abs($other_arrival - $arrival) > $cts_level_tolerance ||
                [llength [net_loads $other]] >= $cts_cluster_size ||
                ![clear_route $macro_boxes $other_x $other_y $load_x $load_y]} continue
            set distance [expr {abs($other_x - $load_x) + abs($other_y - $load_y)}]
            if {$distance < [lindex $best 0]} {
                set best [list $distance $other]
            }
        }
        set name [[$iterm getInst] getName]
        if {[lindex $best 1] eq ""} {
            puts "$name stays on [$net getName] behind a macro"
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        puts [format "%s moved from %s to %s, %.0f um away" $name [$net getName] [[lindex $best 1] getName] [lindex $best 0]]
    }
    if {![llength [net_loads $net]]} {
        set candidates [lsearch -all -inline -not -index 0 $candidates $net]
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $net
    }
}

proc clock_means {corner} {
    estimate_parasitics -placement
    set means {}
    dict for {clock arrivals} [register_arrivals $corner] {
        dict set means $clock [mean [lmap entry $arrivals {lindex $entry 1}]]
    }
    return $means
}

proc sink_arrival {sinks corner} {
    mean [lmap iterm $sinks {lindex [clock_arrival [sta_pin $iterm] $corner] 1}]
}

# other clocks delayed at their ports to the reference insertion
set means [clock_means slow]
foreach clock [dict keys $means] {
    if {$clock eq $clock_reference} continue
    set port [$block findBTerm $clock]
    set start [dict get $means $clock]
    set added 0
    set step 0.0
    while {1} {
        set needed [expr {[dict get $means $clock_reference] - [dict get $means $clock]}]
        if {$needed < max($balance_tolerance, $step / 2)} break
        set count [expr {$added ? max(1, round($needed / $step)) : 1}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $cts_delay_buffer \
                -location [port_place $port] -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_net_$added
            incr added
        }
        set means [clock_means slow]
        set step [expr {([dict get $means $clock] - $start) / $added}]
        if {$added > 40} {
            error "$clock needs more than 40 buffers to reach the insertion of $clock_reference"
        }
    }
    puts [format "%s delayed by %.3f ns in %d buffers" $clock [expr {[dict get $means $clock] - $start}] $added]
}
detailed_placement

# With gate_balance_tolerance set, a clock gate whose registers arrive
# earlier than their clock's mean by more than it gets delay buffers ahead of
# its clock pin, because the tree builder balances gated subtrees only
# coarsely against the free ones.
if {[info exists gate_balance_tolerance]} {
    set delayed 0
    set means [clock_means slow]
    foreach gate [$block getInsts] {
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set nets [list [$output getNet]]
        set sinks {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [net_loads $net] {
                if {[is_clock_buffer $iterm]} {
                    lappend nets [[[$iterm getInst] findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        if {![llength $sinks]} continue
        set clock [lindex [clock_arrival [sta_pin [lindex $sinks 0]] slow] 0]
        set early [expr {[dict get $means $clock] - [sink_arrival $sinks slow]}]
        set added 0
        while {$early > $gate_balance_tolerance && $added < 4} {
            set input [$gate findITerm CLK]
            insert_buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] -buffer_cell $cts_delay_buffer \
                -location [pin_place $input] -buffer_name [$gate getName]_delay_$added \
                -net_name [$gate getName]_delay_net_$added
            incr added
            estimate_parasitics -placement
            set early [expr {[dict get $means $clock] - [sink_arrival $sinks slow]}]
        }
        if {$added} {
            incr delayed
            puts [format "%s: %d delay buffers, registers %.3f ns from the %s mean" [plain_name $gate] $added \
                [expr {-$early}] $clock]
        }
    }
    puts "$delayed clock gates delayed"
    detailed_placement
}

# a branch is a leaf buffer for each cluster of its sinks under a top buffer
# that moves to its tap, so that a long wire to the tap never reaches the
# sinks themselves
proc branch_buffer {loads} {
    global block cts_branch_buffer branch_count
    set buffer [new_buffer clock_branch_[incr branch_count] $cts_branch_buffer {*}[centroid $loads]]
    set net [odb::dbNet_create $block clock_branch_net_$branch_count]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    return $buffer
}

proc build_branch {sinks} {
    global cts_cluster_size
    set groups [clusters $sinks]
    if {[llength $groups] > $cts_cluster_size} {
        error "a branch of [llength $sinks] sinks needs more than two levels"
    }
    branch_buffer [lmap group $groups {[branch_buffer $group] findITerm A}]
}

set branch_top {}
dict for {branch sinks} $branch_sinks {
    dict set branch_top $branch [build_branch $sinks]
}


# a branch's top buffer moves beside the driver of its tap
proc attach {branch candidate} {
    global block branch_top
    lassign $candidate net x y
    set top [dict get $branch_top $branch]
    set input [$top findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $top setLocation [dbu $block $x] [dbu $block $y]
}

# each branch is tried on the taps whose estimated arrival at its sinks comes
# nearest the schedule, and keeps the one that measures nearest it at both
# corners
set means [clock_means slow]
set candidates [tap_candidates slow]
set trials {}
dict for {branch sinks} $branch_sinks {
    lassign $branch group clock
    set target [expr {[dict get $means $clock] + [lindex [dict get $branch_offset $branch] 0]}]
    set places [lmap iterm $sinks {pin_place $iterm}]
    set x [mean [lmap place $places {lindex $place 0}]]
    set y [mean [lmap place $places {lindex $place 1}]]
    set delay 0.3
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net cx cy tap_clock arrival loads
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$tap_clock ne $clock || $distance > $tap_reach || $loads >= $cts_cluster_size - 1} continue
        set clear [clear_route $macro_boxes $cx $cy $x $y]
        lappend ranked [list [expr {abs($arrival + $delay + $tap_wire_delay * $distance - $target)}] $candidate $clear]
    }
    # taps behind a macro from the branch are tried only if no other is in reach
    if {[llength [lsearch -all -index 2 $ranked 1]]} {
        set ranked [lsearch -all -inline -index 2 $ranked 1]
    }
    if {![llength $ranked]} {
        error "no tap on $clock within $tap_reach um of the branch of $group"
    }
    dict set trials $branch [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_trials - 1}]] {lindex $entry 1}]
}

set best {}
for {set trial 0} {$trial < $tap_trials} {incr trial} {
    dict for {branch options} $trials {
        if {$trial < [llength $options]} {
            attach $branch [lindex $options $trial]
        }
    }
    set means [dict create slow [clock_means slow] fast [clock_means fast]]
    dict for {branch options} $trials {
        if {$trial >= [llength $options]} continue
        lassign $branch group clock
        set misses [lmap corner {slow fast} planned [dict get $branch_offset $branch] {
            expr {[sink_arrival [dict get $branch_sinks $branch] $corner] - [dict get $means $corner $clock] - $planned}
        }]
        set miss [expr {abs([lindex $misses 0]) + abs([lindex $misses 1])}]
        if {![dict exists $best $branch] || $miss < [lindex [dict get $best $branch] 0]} {
            dict set best $branch [list $miss [lindex $options $trial] $misses]
        }
    }
}
dict for {branch choice} $best {
    lassign $choice miss candidate misses
    attach $branch $candidate
    puts [format "%-56s tap %-36s offset error %6.3f ns slow, %6.3f ns fast" $branch \
        [[lindex $candidate 0] getName] {*}$misses]
}
detailed_placement

# repair against the built tree
set ::clock_tree_built 1
read_checked_sdc $func_sdc
estimate_parasitics -placement
report_timing_summary $build/reports/6_cts_before

foreach port $hold_branch_inputs {
    set net [[$block findBTerm $port] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set registers [lmap iterm [net_loads $net] {
        expr {[[[$iterm getInst] getMaster] getName] eq $scan_flop && [[$iterm getMTerm] getName] eq "D" ? [sta_pin $iterm] : [continue]}
    }]
    if {![llength $registers]} {
        error "$port reaches no register directly"
    }
    insert_buffer -net [$net getName] -buffer_cell [lindex $pass_buffer 0] -load_pins $registers \
        -buffer_name ${port}_register -net_name ${port}_register_net
}

repair_setup_hold
repair_setup_hold
detailed_placement
check_placement -verbose

# hold buffers against the standard cells
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set hold_report [format "hold cells %d, %.0f um2 of %.0f um2 standard cells (%.2f%%, budget %.0f%%)" \
    $hold_cells $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_budget}]]
puts $hold_report
set channel [open $build/reports/6_cts_hold.txt w]
puts $channel $hold_report
close $channel

# trunk nets, which drive only buffers, are routed wide and apart on the
# upper layers, where their extracted delay stays near the estimate
create_ndr -name clock_trunk \
    -width [concat {*}[lmap layer $clock_layers {list $layer $cts_trunk_width}]] \
    -spacing [concat {*}[lmap layer $clock_layers {list $layer $cts_trunk_spacing}]]
set trunk_count 0
foreach net [concat [tree_nets 1] [lmap top [dict values $branch_top] {[$top findITerm X] getNet}]] {
    if {![is_trunk $net]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
}
puts "$trunk_count trunk nets with rule clock_trunk"

estimate_parasitics -placement
report_clock_arrivals $build/reports/6_cts_clocks.txt
report_timing_summary $build/reports/6_cts
require_constrained
report_design_area
write_db $build/6_cts.odb
