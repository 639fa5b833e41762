source flow/settings.tcl
source flow/util.tcl
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set floor $::env(CHECK_SETUP_FLOOR_NS)
set_thread_count 4

foreach file [list $database $spef] {
    if {![file readable $file]} {
        puts "FAIL setup_floor: cannot read $file"
        exit 1
    }
}
read_db $database
foreach file $liberty(slow) {
    read_liberty $file
}
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $func_sdc

# every clock and path group, recovery included
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "FAIL setup_floor: no timed path"
    exit 1
}
set worst [get_property [lindex $paths 0] slack]
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
set below 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max $floor] {
    incr below
}
set figures [format "worst setup slack %.3f ns at the slow corner (%s), floor %.3f ns" $worst $endpoint $floor]
if {$below} {
    puts "FAIL setup_floor: $figures, $below endpoints below it"
    exit 1
}
puts "PASS setup_floor: $figures"
