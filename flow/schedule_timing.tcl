source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set output $::env(FLOW_SCHEDULE_TIMING)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final.odb
read_corners
set block [ord::get_db_block]
read_extracted final
require_constrained

# a pattern with a slash names instance pins, and one without names ports;
# instance names are matched without escapes, as the clock tree stage does
proc schedule_pins {patterns direction} {
    global block
    set found {}
    foreach pattern $patterns {
        set slash [string last / $pattern]
        if {$slash < 0} {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend found [get_ports [$bterm getName]]
                }
            }
            continue
        }
        set instances [string range $pattern 0 [expr {$slash - 1}]]
        set pins [string range $pattern [expr {$slash + 1}] end]
        foreach inst [$block getInsts] {
            if {![string match $instances [plain_name $inst]]} continue
            foreach iterm [$inst getITerms] {
                if {![string match $pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
                if {$direction eq "to" && ![$iterm isInputSignal]} continue
                lappend found [sta_pin $iterm]
            }
        }
    }
    if {![llength $found]} {
        error "the skew schedule's path pattern '$patterns' names no pin or port"
    }
    return $found
}

# the worst path between two pattern lists, "*" for any, "-" when the row
# has no such path
proc worst_path {from to check corner} {
    if {$from eq "-" || $to eq "-"} {
        return [list - - -]
    }
    set options [list -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {$from ne "*"} {
        lappend options -from [schedule_pins $from from]
    }
    if {$to ne "*"} {
        lappend options -to [schedule_pins $to to]
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "no $check path from '$from' to '$to' at the $corner corner"
    }
    set path [lindex $paths 0]
    list [format %.3f [expr {[$path slack] * 1e9}]] [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]
}

set channel [open $output.new w]
puts $channel "# database $build/final.odb"
puts $channel "# parasitics $build/final_slow.spef $build/final_fast.spef"

# register means and the offset of every pin of each row
foreach corner {slow fast} {
    set means {}
    dict for {clock entries} [register_arrivals $corner] {
        dict set means $clock [mean [lmap entry $entries {lindex $entry 1}]]
        puts $channel [join [list mean $corner $clock [format %.4f [dict get $means $clock]] [llength $entries]] \t]
    }
    foreach {row branch slow fast kind sinks} $skew_rows {
        set count 0
        foreach inst [$block getInsts] {
            set name [plain_name $inst]
            foreach {pattern pin} $sinks {
                if {![string match $pattern $name] || [$inst findITerm $pin] eq "NULL"} continue
                lassign [clock_arrival [sta_pin [$inst findITerm $pin]] $corner] clock arrival
                if {$clock eq ""} {
                    error "$name/$pin of the skew schedule's row $row has no clock arrival"
                }
                set offset [expr {$arrival - [dict get $means $clock]}]
                puts $channel [join [list offset $corner $row $clock $name/$pin [format %.4f $offset]] \t]
                incr count
            }
        }
        if {!$count} {
            error "the skew schedule's row $row names no clock pin"
        }
    }
}

# paths behind each row, setup at the slow corner and hold at the fast one
dict for {row paths} $skew_paths {
    lassign $paths setup_from setup_to hold_from hold_to
    puts $channel [join [list path $row setup slow {*}[worst_path $setup_from $setup_to max slow]] \t]
    puts $channel [join [list path $row hold fast {*}[worst_path $hold_from $hold_to min fast]] \t]
}
close $channel
file rename -force $output.new $output
