source flow/settings.tcl
source flow/util.tcl
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
set output $::env(CHECK_ARRIVALS)
set_thread_count 4

if {![file readable $database]} {
    error "cannot read $database"
}
read_db $database
foreach file $liberty($corner) {
    read_liberty $file
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# sign-off's own extraction serves only for the database that it reads
set signoff_spef [lindex [lsort [glob -nocomplain build/signoff/$design/parasitics/*$corner*.spef]] end]
if {$signoff_spef ne "" && [file normalize $database] eq [file normalize build/$design/final.odb]
        && [file mtime $signoff_spef] > [file mtime $database]} {
    read_spef $signoff_spef
    set source "read from $signoff_spef"
} elseif {$routed} {
    # one rule set serves both corners, so the capacitance is spread by
    # 12% either way, as sign-off does
    set scale [dict get {slow 1.12 fast 0.88} $corner]

    # the flow's set_layer_rc is kept in the database, so the cut resistances
    # are set back to the technology LEF's before extraction
    set kit [odb::dbDatabase_create]
    odb::read_lef $kit $tech_lef
    foreach layer [[$kit getTech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
        }
    }
    odb::dbDatabase_destroy $kit

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef [file rootname $output].spef
    write_spef $spef
    read_spef $spef
    set source "extracted, capacitance x $scale"
} else {
    set_wire_model
    estimate_parasitics -placement
    set source "estimated from placement"
}

# a clock net that the parasitics miss would be timed without its wire, as
# happens where a net and an instance share a name
if {$routed} {
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        # an open output, such as a spare gate's, has no net
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        if {[llength $net] && $net ne "NULL" && [dict exists $clock_nets [string map {\\ {}} [get_full_name $net]]]} {
            lappend missing $driver
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] clock nets lack parasitics, such as the one from [lindex $missing 0]"
    }
}

# the skew schedule's row of each pin, if any
proc schedule_row {pin} {
    global skew_rows
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
    set port [string range $name [expr {$slash + 1}] end]
    foreach {row branch slow fast kind sinks} $skew_rows {
        foreach {pattern sink} $sinks {
            if {$port eq $sink && [string match $pattern $inst]} {
                return [list $row $slow $fast $kind]
            }
        }
    }
    return {}
}

# latency of the rising edge at every register and macro clock pin
set channel [open $output.new w]
puts $channel "# database $database"
puts $channel "# corner $corner"
puts $channel "# parasitics $source"
puts $channel "# schedule $skew_schedule_file"
foreach {row branch slow fast kind sinks} $skew_rows {
    puts $channel "# row $row"
}
puts $channel "pin\tkind\tclock\tearly_ns\tlate_ns\trow\tplanned_ns\tplacement"
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "-"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        set early -
        set late -
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master ? "macro" : "register"}]
    set entry [schedule_row $pin]
    if {[llength $entry]} {
        lassign $entry row slow fast placement
        set planned [expr {$corner eq "slow" ? $slow : $fast}]
    } else {
        lassign {- - -} row planned placement
    }
    puts $channel [join [list [get_full_name $pin] $kind $clock $early $late $row $planned $placement] \t]
}
close $channel
file rename -force $output.new $output
