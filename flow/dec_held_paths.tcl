source flow/settings.tcl
source flow/util.tcl
source flow/eco_dec_held_map.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final.odb
read_corners
set block [ord::get_db_block]
read_extracted final
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the new flop and the read-data register that the map rewires
set flop ""
set register ""
foreach row [read_map $::env(DEC_HELD_MAP)] {
    if {[dict get $row cell] ne $scan_flop || [dict get $row pin] ne "D"} continue
    set inst [plain_name [[map_pin $block $row] getInst]]
    if {[dict get $row cluster] eq "-"} {
        set register $inst
    } else {
        set flop $inst
    }
}
if {$flop eq "" || $register eq ""} {
    error "the map names no spare flop or no read-data register"
}

# each new path at the slow corner for setup or recovery and at the fast
# corner for hold or removal
set paths [list \
    "set net"     [list -through [get_nets eco_dec_held_set_n] -to [get_pins $flop/D]] \
    "write clear" [list -through [get_nets eco_dec_held_kept_n] -to [get_pins $flop/D]] \
    "read term"   [list -through [get_nets eco_dec_held_read] -to [get_pins $register/D]] \
    "reset"       [list -to [get_pins $flop/RESET_B]]]
set output [open $::env(DEC_HELD_PATHS).new w]
puts $output [format "%-12s %9s %9s" path "slow max" "fast min"]
set details {}
foreach {label options} $paths {
    set line [format "%-12s" $label]
    foreach {corner delay} {slow max fast min} {
        set ends [find_timing_paths {*}$options -corner $corner -path_delay $delay]
        if {![llength $ends]} {
            error "no $delay path for the $label at the $corner corner"
        }
        append line [format " %9.3f" [get_property $ends slack]]
        sta::redirect_string_begin
        report_checks {*}$options -corner $corner -path_delay $delay -fields {slew cap} -digits 3
        lappend details "$label, $corner corner\n[sta::redirect_string_end]"
    }
    puts $output $line
}
puts $output "\nslack in ns; the reset rows are recovery (slow) and removal (fast)\n"
puts $output [join $details \n]
close $output
file rename -force $::env(DEC_HELD_PATHS).new $::env(DEC_HELD_PATHS)
