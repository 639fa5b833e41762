source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/final.odb
read_corners
set block [ord::get_db_block]
read_extracted final
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the forwarding loop, merged word back to merged word, and its bit 0 alone
set registers [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" g_lane*.u_lane.merged*]
if {[llength $registers] != 128} {
    error "[llength $registers] merged-word registers, not 128"
}
set ends [get_pins -of_objects $registers -filter "name == D"]
set bit0 {}
foreach pin $ends {
    if {[regexp {merged\[(\d+)\]} [get_full_name $pin] -> bit] && $bit % 8 == 0} {
        lappend bit0 $pin
    }
}
if {[llength $bit0] != 16} {
    error "[llength $bit0] bit 0 registers, not 16"
}

set output [open $::env(FLOW_LOOP_TIMING) w]
foreach {label targets} [list loop $ends bit0 $bit0] {
    set worst [dict create setup {1e9 ""} hold {1e9 ""}]
    foreach pin $targets {
        foreach {check corner delay} {setup slow max hold fast min} {
            set path [find_timing_paths -from $registers -to $pin -corner $corner -path_delay $delay]
            if {![llength $path]} {
                error "no $check path from the merged word to [get_full_name $pin]"
            }
            set slack [get_property $path slack]
            if {$slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack [get_full_name $pin]]
            }
        }
    }
    lassign [dict get $worst setup] setup setup_pin
    lassign [dict get $worst hold] hold hold_pin
    puts $output [format "%-5s setup %.3f ns slow at %s, hold %.3f ns fast at %s" $label $setup $setup_pin $hold $hold_pin]
}
close $output
set channel [open $::env(FLOW_LOOP_TIMING)]
puts [read $channel]
close $channel
