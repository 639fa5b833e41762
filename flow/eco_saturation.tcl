source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set start $::env(FLOW_START)
set_thread_count $::env(FLOW_THREADS)

read_db $start/final.odb
read_corners
set_wire_model
set block [ord::get_db_block]
set_dont_use $place_dont_use
foreach corner {slow fast} {
    read_spef -corner $corner $start/final_$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report [open $build/reports/eco_cells.txt w]

# every release 1.0 cell stays where it is
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
puts $report "[llength $fixed] release 1.0 cells fixed"

# merged-word registers, bit by bit
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.merged\\\[(\d+)\\\]\$_DFF_P_$} [$inst getName] -> lane bit]} {
        dict set registers $lane $bit $inst
    }
}
set lanes [lsort -integer [dict keys $registers]]
foreach lane $lanes {
    if {[dict size [dict get $registers $lane]] != 32} {
        error "lane $lane has [dict size [dict get $registers $lane]] merged-word registers, not 32"
    }
}
if {[llength $lanes] != 4} {
    error "[llength $lanes] lanes found, not 4"
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# D nets of each byte, which the ECO reads, and bit 0's, which it cuts
set bytes {}
set reroute {}
foreach lane $lanes {
    for {set byte 0} {$byte < 4} {incr byte} {
        set nets {}
        for {set bit 0} {$bit < 8} {incr bit} {
            set flop [dict get $registers $lane [expr {8 * $byte + $bit}]]
            set net [[$flop findITerm D] getNet]
            set loads [net_loads $net]
            if {[llength $loads] != 1} {
                error "[$net getName] at [$flop getName]/D has [llength $loads] loads"
            }
            lappend nets $net
            dict set reroute [$net getName] $net
        }
        dict set bytes "$lane $byte" $nets
    }
}

# Metal1, Via1, Metal2 and Via2 of the nets that are not routed again, by row
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core_y [[$block getCoreArea] yMin]
set metal1 {}
set metal2 {}
set pathItr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pathShape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} continue
    $pathItr begin $wire
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            set lower 1
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                if {[string match Via2* [$via getName]]} {
                    set lower 0
                } elseif {![string match Via1* [$via getName]]} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
                set lower 0
            } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
            set first [expr {([$shape yMin] - $core_y) / $row_height}]
            set last [expr {([$shape yMax] - $core_y) / $row_height}]
            for {set row $first} {$row <= $last} {incr row} {
                if {$lower} {
                    dict lappend metal1 $row $box
                } else {
                    dict lappend metal2 $row $box
                }
                if {[$shape isVia]} {
                    dict lappend metal2 $row $box
                }
            }
        }
    }
}

# free sites are those under fill, in runs along each row
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        set box [$inst getBBox]
        dict lappend fill [expr {([$box yMin] - $core_y) / $row_height}] \
            [list [$box xMin] [$box xMax] $inst]
    }
}
set runs {}
dict for {row entries} $fill {
    set merged {}
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x0 x1
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set runs $row $merged
}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set orients [expr {([$box yMin] - $core_y) / $row_height}] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# a site is taken only where no Metal1 or Via1 of another net lies over the
# footprint, widened by the Metal1 spacing
set spacing [dbu $block 0.18]
proc blocked {row x0 x1} {
    global metal1 spacing
    if {![dict exists $metal1 $row]} {
        return {}
    }
    set nets {}
    foreach box [dict get $metal1 $row] {
        lassign $box bx0 by0 bx1 by1 name
        if {$bx1 > $x0 - $spacing && $bx0 < $x1 + $spacing} {
            lappend nets $name
        }
    }
    lsort -unique $nets
}

# the router could reach the new pins only by moving other nets' Metal2 (run
# 14), so each signal pin must also have a Metal2 track over it that no other
# net's Metal2 or Via2 crosses within the row
set metal2_layer [[ord::get_db_tech] findLayer Metal2]
set metal2_tracks [lsort -integer -unique [[$block findTrackGrid $metal2_layer] getGridX]]
set metal2_clearance [expr {[$metal2_layer getWidth] / 2 + [$metal2_layer getSpacing]}]
proc pins_reachable {master row px} {
    global metal2 metal2_tracks metal2_clearance
    set boxes [expr {[dict exists $metal2 $row] ? [dict get $metal2 $row] : {}}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set x0 {}
        set x1 {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
                lappend x0 [expr {$px + [$geometry xMin]}]
                lappend x1 [expr {$px + [$geometry xMax]}]
            }
        }
        set x0 [tcl::mathfunc::min {*}$x0]
        set x1 [tcl::mathfunc::max {*}$x1]
        set open 0
        foreach track $metal2_tracks {
            if {$track < $x0} continue
            if {$track > $x1} break
            set free 1
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 - $metal2_clearance < $track && $bx1 + $metal2_clearance > $track} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set open 1
                break
            }
        }
        if {!$open} {
            return 0
        }
    }
    return 1
}

# nearest free, unblocked place to a point, searched row by row outward
set search_rows 20
set search_width [dbu $block 80]
proc find_place {master x y} {
    global runs core_y row_height site_width search_rows search_width
    set width [$master getWidth]
    set centre_row [expr {($y - $core_y) / $row_height}]
    set best {}
    for {set offset 0} {$offset <= $search_rows} {incr offset} {
        if {[llength $best] && [lindex $best 0] <= $offset * $row_height} break
        foreach row [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
            if {![dict exists $runs $row]} continue
            foreach run [dict get $runs $row] {
                lassign $run rx0 rx1
                if {$rx1 - $rx0 < $width || $rx1 < $x - $search_width || $rx0 > $x + $search_width} continue
                for {set px $rx0} {$px + $width <= $rx1} {incr px $site_width} {
                    set cost [expr {abs($px + $width / 2 - $x) + $offset * $row_height}]
                    if {[llength $best] && $cost >= [lindex $best 0]} continue
                    if {[llength [blocked $row $px [expr {$px + $width}]]]} continue
                    if {![pins_reachable $master $row $px]} continue
                    set best [list $cost $row $px]
                }
            }
        }
    }
    if {![llength $best]} {
        error "no free site for [$master getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    lrange $best 1 2
}

proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        lappend xs $px
        lappend ys $py
    }
    list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

# one cell on its place, in the row's orientation, over fill that is removed
# once every new cell exists
set emptied {}
set doomed {}
proc place_cell {name master_name x y} {
    global block fill runs core_y row_height orients report emptied doomed
    set master [[ord::get_db] findMaster $master_name]
    lassign [find_place $master $x $y] row px
    set x1 [expr {$px + [$master getWidth]}]
    set kept {}
    set cells 0
    foreach entry [dict get $fill $row] {
        lassign $entry fx0 fx1 inst
        if {$fx1 > $px && $fx0 < $x1} {
            dict set doomed $inst 1
            dict lappend emptied $row [list $fx0 $fx1]
            incr cells
        } else {
            lappend kept $entry
        }
    }
    dict set fill $row $kept
    set split {}
    foreach run [dict get $runs $row] {
        lassign $run rx0 rx1
        if {$rx1 <= $px || $rx0 >= $x1} {
            lappend split $run
            continue
        }
        if {$rx0 < $px} {
            lappend split [list $rx0 $px]
        }
        if {$rx1 > $x1} {
            lappend split [list $x1 $rx1]
        }
    }
    dict set runs $row $split
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $row]
    $inst setLocation $px [expr {$core_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    puts $report [format "%-22s %-14s %9.2f %9.2f  row %3d, %d fill cells removed" $name $master_name \
        [expr {$px / 1000.0}] [expr {($core_y + $row * $row_height) / 1000.0}] $row $cells]
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# bit 0's D net becomes bit 0 OR (byte = 0x80): release 1.0 gives 0x80 for
# exactly the totals of -128 and below, which release 1.1 clamps to 0x81
global_route -start_incremental
set added {}
set new_nets {}
dict for {key nets} $bytes {
    lassign $key lane byte
    lassign $nets d0 d1 d2 d3 d4 d5 d6 d7
    set flop [dict get $registers $lane [expr {8 * $byte}]]
    set prefix eco_sat_${lane}_$byte
    set upper [odb::dbNet_create $block ${prefix}_upper]
    set lowest [odb::dbNet_create $block ${prefix}_lowest]
    set bit0 [odb::dbNet_create $block ${prefix}_bit0]
    lappend new_nets $upper $lowest $bit0

    lassign [centre_of [lmap net [list $d6 $d5 $d4 $d3] {driver_pin $net}]] x y
    set any [place_cell ${prefix}_or sg13g2_or4_1 $x $y]
    connect $any A $d6
    connect $any B $d5
    connect $any C $d4
    connect $any D $d3
    connect $any X $upper

    lassign [centre_of [list [driver_pin $d2] [driver_pin $d1] [$any findITerm X]]] x y
    set none [place_cell ${prefix}_nor sg13g2_nor3_1 $x $y]
    connect $none A $upper
    connect $none B $d2
    connect $none C $d1
    connect $none Y $lowest

    lassign [centre_of [list [driver_pin $d7] [driver_pin $d0] [$none findITerm Y] [$flop findITerm D]]] x y
    set merge [place_cell ${prefix}_ao sg13g2_a21o_1 $x $y]
    connect $merge A1 $d7
    connect $merge A2 $lowest
    connect $merge B1 $d0
    [$flop findITerm D] disconnect
    connect $merge X $bit0
    connect $flop D $bit0
    lappend added $any $none $merge
    puts $report "[$flop getName]/D cut from [$d0 getName] to [$bit0 getName]"
}
# fill for the emptied sites, largest cell first, made now and placed after
# routing; the old fill goes only after every new instance exists, because
# databases in which this ECO made instances after removing some (new cells,
# or filler_placement before or after routing) could not be read back (run 14)
set fill_widths {}
foreach name $fill_cells {
    lappend fill_widths [list [[[ord::get_db] findMaster $name] getWidth] $name]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set placed {}
foreach inst $added {
    set box [$inst getBBox]
    dict lappend placed [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax]]
}
set filled 0
set pending_fill {}
dict for {row spans} $emptied {
    set gaps {}
    foreach span [lsort -unique -integer -index 0 $spans] {
        lassign $span x0 x1
        foreach cell [lsort -integer -index 0 [dict get $placed $row]] {
            lassign $cell c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} continue
            if {$c0 > $x0} {
                lappend gaps [list $x0 $c0]
            }
            set x0 [expr {max($x0, $c1)}]
        }
        if {$x1 > $x0} {
            lappend gaps [list $x0 $x1]
        }
    }
    foreach gap $gaps {
        lassign $gap x x1
        while {$x < $x1} {
            foreach entry $fill_widths {
                lassign $entry width name
                if {$x + $width <= $x1} break
            }
            if {$x + $width > $x1} {
                error "a gap of [expr {$x1 - $x}] dbu in row $row takes no fill cell"
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] eco_fill_[incr filled]]
            lappend pending_fill $inst $row $x
            incr x $width
        }
    }
}
dict for {inst unused} $doomed {
    odb::dbInst_destroy $inst
}
global_connect
puts $report "[llength $added] cells added, [dict size $doomed] fill cells removed, [llength $new_nets] nets added"

# timing of the new paths before routing, from placement estimates
estimate_parasitics -placement
set misses 0
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
foreach inst $added {
    if {[string first [$inst getName] $violators] >= 0} {
        incr misses
        puts $report "electrical miss at [$inst getName]"
    }
}
foreach lane $lanes {
    for {set byte 0} {$byte < 4} {incr byte} {
        set pin [sta_pin [[dict get $registers $lane [expr {8 * $byte}]] findITerm D]]
        set setup [get_property [find_timing_paths -to $pin -corner slow -path_delay max] slack]
        set hold [get_property [find_timing_paths -to $pin -corner fast -path_delay min] slack]
        puts $report [format "lane %d byte %d bit 0 estimated setup %.3f ns slow, hold %.3f ns fast" \
            $lane $byte $setup $hold]
    }
}
if {$misses} {
    error "$misses ECO cells over a slew or capacitance limit"
}

# wires as they were, to find what the router changes
proc wire_text {net} {
    global pathItr path pathShape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set shapes {}
    $pathItr begin $wire
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
set wires {}
set new_names [lmap net $new_nets {$net getName}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $new_names} continue
    dict set wires [$net getName] [wire_text $net]
}
# and as text, from which a moved neighbour is put back
file mkdir $build/eco_route
write_def $build/eco_route/before.def

dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt

# the changed nets are routed incrementally.  The router also rips up and
# reroutes some neighbours of the new pins (one in run 14); holding every
# other net fixed from the start left markers at the registers' pins that only
# a cascade of released nets would clear (run 14), so the neighbours are put
# back afterwards instead, below
route_clean $build/reports/9_eco

# nets whose wires differ from release 1.0's, beyond the ECO's own
proc changed_nets {} {
    global block reroute wires
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $reroute $name] || ![dict exists $wires $name]} continue
        if {[dict get $wires $name] ne [wire_text $net]} {
            lappend changed $name
        }
    }
    return $changed
}

# the wiring of the named nets, from a DEF that the router or write_def made,
# in place of their wires in this block
proc import_routes {def_file names} {
    global block
    set tech [ord::get_db_tech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set text [string range $text $start [string first "\nEND NETS" $text $start]]
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set encoder [odb::new_dbWireEncoder]
    set imported 0
    regsub -all {\n\s*- } $text "\x01" text
    foreach entry [lrange [split $text "\x01"] 1 end] {
        set name [lindex [split $entry] 0]
        if {![dict exists $wanted $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$name of $def_file is not in the block"
        }
        set routed [string first "+ ROUTED" $entry]
        if {$routed < 0} {
            error "$name has no wiring in $def_file"
        }
        set wiring [string range $entry [expr {$routed + 8}] [string last ";" $entry]-1]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        regsub -all {\s+NEW\s+} $wiring "\x01" wiring
        foreach path [split $wiring "\x01"] {
            set tokens [regexp -all -inline {\S+} $path]
            set layer [$tech findLayer [lindex $tokens 0]]
            if {$layer eq "NULL"} {
                error "$name: no layer [lindex $tokens 0] in $def_file"
            }
            $encoder newPath $layer ROUTED
            set x ""
            set y ""
            for {set index 1} {$index < [llength $tokens]} {incr index} {
                set token [lindex $tokens $index]
                if {$token eq "TAPER"} continue
                if {$token eq "("} {
                    set close [lsearch -start $index $tokens ")"]
                    lassign [lrange $tokens $index+1 $close-1] px py extension
                    set index $close
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                        error "$name: a point that cannot be read in $def_file: $path"
                    }
                    if {$extension eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $extension
                    }
                } elseif {$token eq "RECT"} {
                    set close [lsearch -start $index $tokens ")"]
                    lassign [lrange $tokens $index+2 $close-1] dx0 dy0 dx1 dy1
                    set index $close
                    $encoder addRect $dx0 $dy0 $dx1 $dy1
                } elseif {[string index $token 0] eq "+" || $token eq "USE"} {
                    error "$name: $token in its wiring in $def_file"
                } else {
                    set via [$tech findVia $token]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $token]
                        if {$via eq "NULL"} {
                            error "$name: no via $token for $def_file"
                        }
                        $encoder addVia $via
                    }
                }
            }
        }
        $encoder end
        incr imported
    }
    if {$imported != [llength $names]} {
        error "$imported of [llength $names] nets found in $def_file"
    }
}

proc wire_boxes {net} {
    global pathItr path pathShape
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $pathItr begin $wire
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# a special net of fixed rectangles and vias, as the routing session holds it
proc held_text {net} {
    global pathItr path pathShape
    set rects {}
    set vias {}
    $pathItr begin [$net getWire]
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            if {[$shape isVia]} {
                set point [$pathShape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend vias "[[$via getBottomLayer] getName] 0 ( [$point getX] [$point getY] ) [$via getName]"
            } else {
                lappend rects "+ RECT [[$shape getTechLayer] getName] ( [$shape xMin] [$shape yMin] ) ( [$shape xMax] [$shape yMax] )"
            }
        }
    }
    set text "- [$net getName]\n  [join $rects "\n  "]"
    if {[llength $vias]} {
        append text "\n  + ROUTED [join $vias "\n    NEW "]"
    }
    return "$text\n  + USE SIGNAL ;"
}

# each moved neighbour gets its release 1.0 wiring back.  The ECO's nets with
# a shape within 1 um of its shapes lose theirs, and are routed again in a
# session of their own in which every other net is a special net that the
# router cannot move (run 16).  Only ECO nets are routed there, so a round
# leaves no other net changed; a second round would mean that it did.
set changed [changed_nets]
puts $report "incremental route: [llength $changed] other nets rerouted[expr {[llength $changed] ? ": [join $changed]" : ""}]"
set eco_names [concat [dict keys $reroute] $new_names]
set near [dbu $block 1.0]
set round 0
while {[llength $changed]} {
    if {[incr round] > 1} {
        error "other nets still rerouted after the restore step: $changed"
    }
    set session $build/eco_route/restore_$round
    file mkdir $session
    import_routes $build/eco_route/before.def $changed
    set held_boxes {}
    foreach name $changed {
        lappend held_boxes {*}[wire_boxes [$block findNet $name]]
    }
    set ripped {}
    foreach name $eco_names {
        set net [$block findNet $name]
        set hit 0
        foreach box [wire_boxes $net] {
            lassign $box x0 y0 x1 y1
            foreach held $held_boxes {
                lassign $held hx0 hy0 hx1 hy1
                if {$x0 < $hx1 + $near && $x1 > $hx0 - $near && $y0 < $hy1 + $near && $y1 > $hy0 - $near} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            lappend ripped $name
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $report "restore round $round: [join $changed] back to release 1.0's wiring, [llength $ripped] ECO nets routed again: [join $ripped]"
    write_def $session/unrouted.def
    set channel [open $session/held_nets.def w]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getName] in $ripped} continue
        puts $channel [held_text $net]
    }
    close $channel
    set channel [open $session/routed_nets.txt w]
    puts $channel [join $ripped \n]
    close $channel
    exec python3 -B flow/eco_held_def.py --def $session/unrouted.def --held $session/held_nets.def \
        --routed $session/routed_nets.txt --output $session/held.def >@ stdout
    set ::env(FLOW_ROUTE_SESSION) $session
    if {[catch {exec openroad -no_init -exit flow/eco_saturation_route.tcl > $build/logs/eco_saturation_route_$round.log 2>@1} message]} {
        error "restore round $round routing session: $message (see $build/logs/eco_saturation_route_$round.log)"
    }
    set channel [open $session/drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    if {$markers} {
        error "restore round $round: $markers router markers, see $session/drc.rpt"
    }
    import_routes $session/routed.def $ripped
    if {[check_antennas -report_file $build/reports/9_eco_restore_${round}_antennas.rpt]} {
        error "restore round $round: antenna violations, see $build/reports/9_eco_restore_${round}_antennas.rpt"
    }
    set changed [changed_nets]
}
puts $report "[dict size $reroute] D nets and [llength $new_nets] new nets routed, [llength $changed] other nets rerouted"
flush $report
foreach name $changed {
    puts $report "  rerouted $name"
}

foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

foreach {inst row x} $pending_fill {
    $inst setOrient [dict get $orients $row]
    $inst setLocation $x [expr {$core_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
}
puts $report "[expr {[llength $pending_fill] / 3}] fill cells placed in the emptied sites"
global_connect
check_placement -verbose
close $report
file copy -force $start/scan_chains.txt $build/scan_chains.txt
report_design_area
write_db $build/9_eco.odb
