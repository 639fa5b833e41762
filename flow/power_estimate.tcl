source flow/settings.tcl
source flow/util.tcl
set_thread_count $::env(EST_THREADS)
set out $::env(EST_OUT)

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

read_db $::env(EST_ODB)
set block [ord::get_db_block]
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}

# netlist for the simulation, without the cells that have no function
if {$::env(EST_STEP) eq "netlist"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in $physical_types} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/netlist.v.new
    file rename -force $out/netlist.v.new $out/netlist.v
    exit
}

# typical corner
define_corners typ
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_ref/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib

set stage $::env(EST_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_checked_sdc $func_sdc

# wires
set spef $::env(EST_SPEF)
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted, [file tail $spef]"
} elseif {$stage eq "groute" && ![grt::have_detailed_routes]} {
    # the database keeps only the guides, which the router cannot take back
    # for an estimate, so the nets are routed again with the stage's settings
    set_wire_model
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock [join $clock_layers -]
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    # placement and clock tree, or a routed database given without its extraction
    set_wire_model
    estimate_parasitics -placement
    set wires "placement"
}

# activity of the bench's workload
read_saif -scope [$block getName] $::env(EST_ACTIVITY)
tee -quiet -variable annotation {report_activity_annotation -report_unannotated}
write_text $out/estimate_annotation.txt $annotation
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)$} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "%d of %d pins annotated, %.2f%%" $annotated $pins [expr {100 * $share}]]
if {$share < 0.95} {
    error [format "only %.2f%% of the pins have an activity from %s" [expr {100 * $share}] $::env(EST_ACTIVITY)]
}

# power by group
tee -quiet -variable groups {report_power -digits 6}
set figures {}
foreach {group name} {Sequential sequential Combinational combinational Clock clock Macro macro Total total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $groups -> internal switching leakage total]} {
        error "report_power gave no $group line"
    }
    dict set figures $name [expr {$total * 1e3}]
    dict set figures ${name}_leakage [expr {$leakage * 1e3}]
}

# power by instance
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni $physical_types} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
tee -quiet -variable table [list report_power -instances [get_cells *] -digits 9]
set rows [list [join {instance cell internal_mw switching_mw leakage_mw total_mw} \t]]
foreach line [split $table \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
        || ![dict exists $masters $name]} continue
    lappend rows [join [list [string map {\\ {}} $name] [dict get $masters $name] \
        {*}[lmap value [list $internal $switching $leakage $total] {format %.6f [expr {$value * 1e3}]}]] \t]
}
write_text $out/estimate_instances.tsv [join $rows \n]\n

set summary [format "ESTIMATE power_mw %.2f clock %.2f sequential %.2f combinational %.2f macro %.2f" \
    [dict get $figures total] [dict get $figures clock] [dict get $figures sequential] \
    [dict get $figures combinational] [dict get $figures macro]]
write_text $out/estimate_power.txt [join [list $groups \
    [format "stage %s, wires from %s, %d of %d pins annotated" $stage $wires $annotated $pins] \
    [format "leakage %.3f mW" [dict get $figures total_leakage]] $summary] \n]\n
write_text $out/estimate.txt $summary\n
puts $summary
