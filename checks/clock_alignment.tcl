source flow/settings.tcl
source flow/util.tcl
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
set signoff_dir $::env(CHECK_SIGNOFF_DIR)
set output $::env(CHECK_MARGINS)
set_thread_count 4

if {![file readable $database]} {
    error "cannot read $database"
}

# the sign-off command's own extraction of this database
set spefs [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]
if {[llength $spefs] != 1} {
    error "expected one $corner parasitics file in $signoff_dir/parasitics, found [llength $spefs]"
}
set spef [lindex $spefs 0]
if {[file mtime $spef] < [file mtime $database]} {
    error "$spef is older than $database"
}

read_db $database
foreach file $liberty($corner) {
    read_liberty $file
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
read_spef $spef

# a driver with no load, such as an unused macro output, has nothing to annotate
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no annotation summary in report_parasitic_annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        incr unannotated
    }
}

# worst path of each direction and check between the two synchronous clocks
set channel [open $output.new w]
puts $channel "# database $database"
puts $channel "# corner $corner"
puts $channel "# parasitics $spef"
puts $channel "# constraints $func_sdc"
puts $channel "# unannotated drivers $unannotated"
puts $channel "from\tto\tcheck\tendpoints\tslack_ns\tstartpoint\tendpoint"
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            error "no $check path from $from to $to"
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        set start [get_full_name [[[$worst path] start_path] pin]]
        puts $channel [join [list $from $to $check [llength $ends] \
            [format %.4f [expr {[$worst slack] * 1e9}]] $start [get_full_name [$worst pin]]] \t]
    }
}
close $channel
file rename -force $output.new $output
