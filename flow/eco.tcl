source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# a release's settings for this stage alone (FLOW_ECO_SETTINGS in flow.mk)
set eco_mend_at_driver 0
if {[info exists ::env(FLOW_ECO_SETTINGS)]} {
    foreach settings_file $::env(FLOW_ECO_SETTINGS) {
        source $settings_file
    }
}

read_db $build/8_route.odb
read_corners
set_wire_model
set block [ord::get_db_block]
set_dont_use $place_dont_use
read_extracted 8_route
report_timing_summary $build/reports/9_eco_before

# hold is judged with the chains' shift paths too
set setup [worst_slack -max]
free_test_ports
set hold [worst_slack -min]
set_case_analysis 0 [get_ports {scan_en test_mode}]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [regexp -all {VIOLATED} $violators]
puts [format "routed setup slack %.3f ns, hold slack %.3f ns, %d slew, capacitance or fanout violations" \
    $setup $hold $electrical]

# a macro branch of the skew schedule that came out early gets buffers ahead
# of its top buffer, the routed wires being slower or faster than the clock
# tree stage estimated
set means {}
dict for {clock entries} [register_arrivals slow] {
    dict set means $clock [mean [lmap entry $entries {lindex $entry 1}]]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}
# extracted slew and capacitance misses, as pins
proc electrical_misses {check} {
    tee -quiet -variable lines [list report_check_types $check -violators]
    set pins [lmap {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $lines] {
        set name
    }]
    if {[llength $pins] != [regexp -all {\(VIOLATED\)} $lines]} {
        error "report_check_types $check has lines that were not read:\n$lines"
    }
    lmap name [lsort -unique $pins] {get_pins $name}
}

# a driver over its limit drives its loads through a strong buffer beside it
proc buffer_driver {pin master name} {
    set net [get_nets -of_objects $pin]
    insert_buffer -net [get_full_name $net] -buffer_cell $master -location [pin_place [sta::sta_to_db_pin $pin]] \
        -buffer_name $name -net_name ${name}_net
}

# Capacitance and slew misses.  A driver over its capacitance limit, or
# whose own output misses the slew limit, drives its net through a strong
# buffer beside it.  A load pin that misses its slew limit gets a buffer in
# front of it.  With eco_mend_at_driver set, the buffer at a driver serves
# every load of its net, so the net's loads get no buffers of their own,
# and an antenna diode is never buffered: a buffer in front of it would take
# the diode off the net it guards and count against its driver's fanout.
# Release 1.5 sets it; releases 1.0 to 1.4 keep their layouts, which were
# made without it.
# Returns the number of buffers.
proc mend_electrical {prefix} {
    global eco_drive_buffer antenna_diode eco_mend_at_driver
    set fixed 0
    foreach pin [electrical_misses -max_capacitance] {
        buffer_driver $pin $eco_drive_buffer ${prefix}_[incr fixed]
    }
    set misses [electrical_misses -max_slew]
    set driven {}
    foreach pin $misses {
        if {$eco_mend_at_driver && [get_property $pin direction] eq "output"} {
            dict set driven [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    foreach pin $misses {
        set net [get_nets -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
            buffer_driver $pin $eco_drive_buffer ${prefix}_[incr fixed]
        } elseif {[dict exists $driven [get_full_name $net]]} {
            puts "[get_full_name $pin]: slew mended at its net's driver"
        } elseif {$eco_mend_at_driver && [get_property [get_cells -of_objects $pin] ref_name] eq $antenna_diode} {
            puts "[get_full_name $pin]: antenna diode, not buffered"
        } else {
            insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell $eco_drive_buffer \
                -location [pin_place [sta::sta_to_db_pin $pin]] \
                -buffer_name ${prefix}_[incr fixed] -net_name ${prefix}_net_$fixed
        }
    }
    return $fixed
}

# downsizing keeps the setup floor, and leaves the clock network, the hold
# cells, the east output registers and their port drivers, and the spares as
# they are
proc recover_power_off_critical {} {
    global block eco_recover_power eco_recover_margin eco_drive_buffer
    set kept {}
    foreach net [tree_nets 1] {
        foreach iterm [$net getITerms] {
            lappend kept [$iterm getInst]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match dec_* [plain_name $inst]] || [string match hold* [$inst getName]] ||
                [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend kept $inst
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match dec_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            foreach iterm [[$bterm getNet] getITerms] {
                lappend kept [$iterm getInst]
            }
        }
    }

    # Buffers, the reset tree and the drivers of the macros' inputs keep
    # their cells as well: the signed-off layout of run 26 had a downsized
    # buffer over its load limit, a macro input over its slew limit and a
    # slower reset tree, which scan shift times from the port and the
    # recovery, in the functional mode, never sees.
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend kept $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B" || [[$inst getMaster] isBlock]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set seen {}
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net [lsort -unique $nets] {
            if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                lappend kept $driver
                if {[$driver findITerm CLK] ne "NULL"} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set kept [lmap inst [lsort -unique $kept] {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    # The floor is kept with 40 ps in hand, because the resized cells' nets
    # are routed again afterwards, and in release 1.5's first routed run
    # that took 24 ps from a path the recovery had left at the floor.
    set margin [expr {$eco_recover_margin + 0.04}]
    set before [worst_slack -max]

    # Delay cells are buffers to the resizer, and it took them for the
    # reset buffers, which broke the slew limit and the recovery check of
    # scan shift, where the reset synchronizers are bypassed.
    set delay_cells [get_lib_cells */sg13g2_dlygate*]
    set_dont_use $delay_cells
    repair_timing -recover_power $eco_recover_power -setup_margin $margin
    unset_dont_use $delay_cells

    foreach inst $kept {
        $inst setDoNotTouch 0
    }

    # the recovery can leave a driver over its limits or a path below its
    # margin, which buffering and sizing then lift
    set fixed [mend_electrical eco_recover_drive]
    if {[worst_slack -max] < $margin} {
        repair_timing -setup -setup_margin $margin -skip_buffer_removal
    }
    set after [worst_slack -max]
    puts [format "power recovery: %d cells held, %d buffers for slew and capacitance, setup slack %.3f ns before and %.3f ns after" \
        [llength $kept] $fixed $before $after]
}

set early {}
foreach {group slow fast kind sinks} $skew_schedule {
    if {$kind ne "hang"} continue
    foreach inst [macro_instances $block] {
        foreach {pattern pin} $sinks {
            if {![string match $pattern [plain_name $inst]]} continue
            set iterm [$inst findITerm $pin]
            lassign [clock_arrival [sta_pin $iterm] slow] clock arrival
            set miss [expr {$arrival - [dict get $means $clock] - $slow}]
            set top [[driver [[[[driver [$iterm getNet]] getInst] findITerm A] getNet]] getInst]
            if {$miss < -$eco_offset_tolerance} {
                dict set early $top [expr {[dict exists $early $top] ? min($miss, [dict get $early $top]) : $miss}]
            }
        }
    }
}
puts "[dict size $early] macro branches early by more than $eco_offset_tolerance ns"

# a release that recovers power downsizes cells off the critical paths here
set recover [expr {[info exists eco_recover_power] && $eco_recover_power > 0}]

if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && !$electrical && ![dict size $early] && !$recover} {
    puts "no repair needed"
    file copy -force $build/reports/8_route_drc.rpt $build/reports/9_eco_drc.rpt
    file copy -force $build/reports/8_route_antennas.rpt $build/reports/9_eco_antennas.rpt
} else {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }

    global_route -start_incremental
    dict for {top miss} $early {
        set input [$top findITerm A]
        for {set step 0} {$step < max(1, round(-$miss / $eco_offset_step))} {incr step} {
            insert_buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] -buffer_cell $cts_delay_buffer \
                -buffer_name [$top getName]_delay_$step -net_name [$top getName]_delay_net_$step
        }
        puts [format "%s early by %.3f ns, %d buffers ahead" [$top getName] [expr {-$miss}] $step]
    }
    set fixed [mend_electrical eco_drive]
    puts "$fixed buffers for slew and capacitance"
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    set hold_setup_margin $eco_setup_margin
    if {$recover} {
        recover_power_off_critical
        set hold_setup_margin [expr {$eco_recover_margin + 0.04}]
    }
    free_test_ports
    repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $eco_hold_margin -max_buffer_percent 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # only new and resized cells move
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
                [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # wires of nets whose pins changed or moved are routed again
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $connections $name] ||
                [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] &&
                [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $touched] nets routed again"
    global_connect
    global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt
    route_clean $build/reports/9_eco
}

report_design_area
write_db $build/9_eco.odb
