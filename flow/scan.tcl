source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_place.odb
read_corners
read_checked_sdc $func_sdc
set_wire_model
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $place_dont_use

# flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "[plain_name $inst] is clocked by $clock, which has no scan chain"
    }
    dict lappend flops $clock $inst
}

# a synchronizer's second stage follows its first, so that no chain ends on a
# first stage and the first stage still feeds one flop only
set followers {}
foreach inst [join [dict values $flops]] {
    if {![string match $synchronizer_first_stage [plain_name $inst]]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getMaster] eq [$inst getMaster]} {
            dict set followers $inst [$load getInst]
        }
    }
    if {![dict exists $followers $inst]} {
        error "synchronizer stage [plain_name $inst] drives no second stage"
    }
}
set following [dict values $followers]

# bands of rows, walked west to east and back in turn
proc serpentine {units direction} {
    global scan_band_height
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 1] / $scan_band_height))}] $unit
    }
    set ordered {}
    set turn 0
    foreach band [lsort -integer -$direction [dict keys $bands]] {
        set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
        lappend ordered {*}[lsort -real -$sense -index 0 [dict get $bands $band]]
        incr turn
    }
    return $ordered
}

# chains, each in a strip of its own running north on its west half and back
# south on its east half, so that it starts and ends near the south ports
set chains {}
foreach {clock count} $scan_chains {
    set units {}
    set total 0
    foreach inst [dict get $flops $clock] {
        if {$inst in $following} continue
        set members [list $inst]
        if {[dict exists $followers $inst]} {
            lappend members [dict get $followers $inst]
        }
        lappend units [list {*}[centre $block $inst] $members]
        incr total [llength $members]
    }
    set units [lsort -real -index 0 $units]
    set strip {}
    set filled 0
    set made 0
    foreach unit $units {
        lappend strip $unit
        incr filled [llength [lindex $unit 2]]
        if {$made < $count - 1 && $filled * $count >= ($made + 1) * $total} {
            lappend chains [list $clock $strip]
            set strip {}
            incr made
        }
    }
    lappend chains [list $clock $strip]
}

set ordered {}
foreach chain $chains {
    lassign $chain clock strip
    set middle [lindex [lsort -real [lmap unit $strip {lindex $unit 0}]] [expr {[llength $strip] / 2}]]
    set west [lmap unit $strip {expr {[lindex $unit 0] < $middle ? $unit : [continue]}}]
    set east [lmap unit $strip {expr {[lindex $unit 0] >= $middle ? $unit : [continue]}}]
    set members {}
    foreach unit [concat [serpentine $west increasing] [serpentine $east decreasing]] {
        lappend members {*}[lindex $unit 2]
    }
    if {[string match $synchronizer_first_stage [plain_name [lindex $members end]]]} {
        error "chain [llength $ordered] ends on the synchronizer stage [plain_name [lindex $members end]]"
    }
    lappend ordered [list $clock $members]
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {[llength $ordered] != $scan_ports} {
    error "[llength $ordered] chains for $scan_ports scan_in ports"
}

# stitching
proc port_buffer {block name port} {
    global db scan_port_buffer
    set inst [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
    lassign [box_microns $block [[lindex [$port getBPins] 0] getBBox]] x0 y0 x1 y1
    lassign [box_microns $block [$block getCoreArea]] cx0 cy0 cx1 cy1
    set x [expr {min(max(($x0 + $x1) / 2, $cx0), $cx1 - 5)}]
    set y [expr {min(max(($y0 + $y1) / 2, $cy0), $cy1 - 5)}]
    $inst setLocation [dbu $block $x] [dbu $block $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {block inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain_name $inst]_scan"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance clock"
set index 0
foreach chain $ordered {
    lassign $chain clock members

    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $port_net
    }
    set buffer [port_buffer $block scan_in_${index}_buffer $port]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm X] connect $net

    set position 0
    foreach inst $members {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $net
        set net [output_net $block $inst]
        puts $chain_file "$index $position [plain_name $inst] $clock"
        incr position
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
            error "scan_out\[$index\] is driven by [plain_name $tie], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [port_buffer $block scan_out_${index}_buffer $port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    puts [format "chain %d on %s, %d flops" $index $clock [llength $members]]
    incr index
}
close $chain_file

# scan_en is held at 0 in the constraints, so repair would leave its 5,000
# loads on one net; it is freed here to get its buffer tree
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose
require_constrained

report_design_area
write_db $build/5_scan.odb
