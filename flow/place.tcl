source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/3_pdn.odb
read_corners
read_checked_sdc sdc/func.sdc
set_wire_model
set block [ord::get_db_block]
set_dont_use $place_dont_use

# one tie cell beside each tied pin
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

# rough placement without the pins
global_placement -skip_io -density $place_density

# repair_tie_fanout gives every tied pin a cell of its own (over 4,000 here, most
# on the reset pins of flops without a reset), so neighbouring ties are merged up
# to eight pins a cell, leaving alone the ties that drive a port
foreach tie [list $tie_high $tie_low] {
    lassign $tie master port
    set reach [dbu $block $tie_share_reach]
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[llength [[[$inst findITerm $port] getNet] getBTerms]]} continue
        lassign [$inst getLocation] x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $inst
    }
    dict for {bin cells} $bins {
        for {set first 0} {$first < [llength $cells]} {incr first $tie_share_pins} {
            set kept [[[lindex $cells $first] findITerm $port] getNet]
            foreach cell [lrange $cells [expr {$first + 1}] [expr {$first + $tie_share_pins - 1}]] {
                set net [[$cell findITerm $port] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $cell} continue
                    $iterm disconnect
                    $iterm connect $kept
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
            }
        }
    }
}

# pins follow the logic they serve, inside their gaps
constrain_pins $block
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

global_placement -density $place_density -timing_driven -routability_driven

# a register that takes a macro's output or drives one of its inputs stands
# beside that pin, outside the halo in the bank's pin channel, because the
# macro's read data allow 64 fF and its inputs a slew of 0.6 ns, and the
# crossbar gives the far side of these registers a whole cycle
foreach macro [macro_instances $block] {
    lassign [box_microns $block [$macro getBBox]] x0 y0 x1 y1
    set above [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set flop [$other getInst]
            if {[[$flop getMaster] getName] ne $scan_flop} continue
            set pin [[$other getMTerm] getName]
            if {!([$iterm isOutputSignal] && $pin eq "D") && !([$iterm isInputSignal] && $pin eq "Q")} continue
            lassign [$iterm getAvgXY] found x y
            set height [microns $block [[$flop getMaster] getHeight]]
            set y [expr {$above ? $y1 + $macro_halo : $y0 - $macro_halo - $height}]
            $flop setLocation $x [dbu $block $y]
        }
    }
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained

report_design_area
write_db $build/4_place.odb
