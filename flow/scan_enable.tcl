source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# the earlier stages repair with scan_en held at 0, which leaves its tree
# unchecked, so its drivers are sized here on the routed wires and the shift
# constraints, where scan_en is timed
read_db $build/9_eco.odb
set block [ord::get_db_block]
foreach file $liberty(slow) {
    read_liberty $file
}
read_spef $build/9_eco_slow.spef
set ::clock_tree_built 1
read_checked_sdc $shift_sdc

# buffers of the tree below the port
set tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set tree [$inst getName] $inst
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
puts "[dict size $tree] buffers on the scan_en tree"

# the slow Liberty's capacitance limit of each size, of which a driver may
# load this share, since the flow's extraction reads within about 1% of the
# sign-off's on these nets
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set share 0.9
set channel [open [lindex $liberty(slow) 0]]
set text [read $channel]
close $channel
set limits {}
foreach master $sizes {
    set start [string first "cell ($master)" $text]
    if {$start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $text -> limit]} {
        error "no max_capacitance for $master in [lindex $liberty(slow) 0]"
    }
    dict set limits $master [expr {$limit * 1e-12}]
}

# a driver over its share of the limit, or ahead of a pin over its slew
# limit, takes the smallest buffer that keeps its net within that share
tee -quiet -variable report {report_check_types -max_slew -violators}
set slow_pins [lmap {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
    set name
}]
if {[llength $slow_pins] != [regexp -all {\(VIOLATED\)} $report]} {
    error "report_check_types -max_slew has lines that were not read:\n$report"
}
set slow_nets {}
foreach name $slow_pins {
    dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
}

set resized 0
dict for {name inst} $tree {
    set net [[$inst findITerm X] getNet]
    set load [sta::Net_capacitance [get_nets [plain_name $net]] [sta::cmd_scene] max]
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
        error "$name is a $master, which is not among the sizes $sizes"
    }
    set slow [dict exists $slow_nets [plain_name $net]]
    if {!$slow && $load <= $share * [dict get $limits $master]} continue
    set size [lsearch -exact $sizes $master]
    foreach candidate [lrange $sizes [expr {$size + 1}] end] {
        if {$load <= $share * [dict get $limits $candidate]} break
    }
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    puts [format "%s %s to %s, %.1f fF%s" $name $master $candidate [expr {$load * 1e15}] \
        [expr {$slow ? ", slew over its limit" : ""}]]
    incr resized
}
puts "$resized scan_en drivers resized"

if {$resized} {
    # only the resized cells move
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $tree [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # nets of the resized cells are routed again
    set touched {}
    dict for {name inst} $tree {
        if {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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
    global_route -end_incremental -congestion_report_file $build/reports/9_scan_congestion.rpt
    route_clean $build/reports/9_scan
}

report_design_area
write_db $build/9_scan.odb
