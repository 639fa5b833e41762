source flow/settings.tcl
source flow/util.tcl
source flow/eco_dec_held_map.tcl
set build $::env(FLOW_BUILD)
set start $::env(FLOW_START)
set map_file $::env(DEC_HELD_MAP)
set_thread_count $::env(FLOW_THREADS)

read_db $start/final.odb
set block [ord::get_db_block]
set report [open $build/reports/eco_dec_held.txt w]

# spare pins onto the map's nets
set rows [read_map $map_file]
lassign [apply_map $block $rows] changed created insts nets
puts $report "[llength $rows] mapped pins, [llength $changed] nets changed, [llength $created] of them new"
puts $report "dont_touch cleared and set again on $insts instances and $nets nets"
puts $report "changed nets: [join $changed { }]"

# neighbours that cover a mapped pin are routed again on purpose
set channel [open $::env(DEC_HELD_REROUTE)]
gets $channel
while {[gets $channel line] >= 0} {
    set name [lindex [split $line ,] 0]
    if {[$block findNet $name] eq "NULL" || $name in $changed} {
        error "reroute list: $name is not a net of release 1.3 outside the map"
    }
    lappend changed $name
    puts $report "routed again on purpose: $name"
}
close $channel

proc wire_shapes {net} {
    global pathItr path pathShape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $pathItr begin $wire
    while {[$pathItr getNextPath $path]} {
        while {[$pathItr getNextShape $pathShape]} {
            set shape [$pathShape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [dict get $::cut_layers [[$via getBottomLayer] getName]]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}
set pathItr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pathShape [odb::new_dbWirePathShape]
set cut_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2}

# every other net must keep its wires exactly
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed} continue
    dict set kept [$net getName] [wire_shapes $net]
}

# the changed nets are routed again whole.  All of them lie on Metal1 to
# Metal3 in release 1.3, so the budget's masks are the only ones they touch.
foreach name $changed {
    set net [$block findNet $name]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $dec_held_layers} {
            error "$name has [lindex $shape 0] in release 1.3, outside the layer budget"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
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

# the session's wiring of the changed nets, read back from its DEF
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

# routing session: every other net is a special net that the router cannot
# move, and the changed nets may use only the budget's layers.  Routing them
# in this database moved neighbours and clock trunks in release 1.1.  A held
# neighbour named in a router marker is routed again in the next round, if it
# lies within the budget, and counted with the changed nets.
proc release_net {name} {
    global block dec_held_layers
    set net [$block findNet $name]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] ni $dec_held_layers} {
            error "$name, held at a router marker, has [lindex $shape 0] outside the layer budget"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set session $build/eco_route
set released {}
for {set round 1} {1} {incr round} {
    file mkdir $session
    write_def $session/unrouted.def
    set channel [open $session/held_nets.def w]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getName] in $changed} continue
        puts $channel [held_text $net]
    }
    close $channel
    set channel [open $session/routed_nets.txt w]
    puts $channel [join $changed \n]
    close $channel
    exec python3 -B flow/eco_held_patches.py --def $session/unrouted.def --held $session/held_nets.def >@ stdout
    exec python3 -B flow/eco_held_def.py --def $session/unrouted.def --held $session/held_nets.def \
        --routed $session/routed_nets.txt --output $session/held.def >@ stdout
    set ::env(FLOW_ROUTE_SESSION) $session
    if {[catch {exec openroad -no_init -exit flow/eco_dec_held_route.tcl > $build/logs/eco_dec_held_route_$round.log 2>@1} message]} {
        error "routing session $round: $message (see $build/logs/eco_dec_held_route_$round.log)"
    }
    set channel [open $session/drc.rpt]
    set text [read $channel]
    close $channel
    set markers [regexp -all {violation type} $text]
    set held {}
    foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            if {$name ni $changed} {
                dict set held $name 1
            }
        }
    }
    puts $report "routing round $round: [llength $changed] nets, $markers router markers[expr {[dict size $held] ? ", held nets at them: [join [dict keys $held]]" : ""}]"
    flush $report

    # the router's own markers missed spacing to held wires whose patches the
    # held copies lacked (run 23), so the wiring is checked again in this
    # database, around the changed nets
    if {!$markers} {
        import_routes $session/routed.def $changed
        set boxes {}
        foreach name $changed {
            foreach shape [wire_shapes [$block findNet $name]] {
                lappend boxes [lrange $shape 1 4]
            }
        }
        set margin [dbu $block 2.0]
        set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
        write_db $session/check.odb
        set ::env(DEC_HELD_CHECK_AREA) $area
        if {[catch {exec openroad -no_init -exit flow/eco_dec_held_check.tcl > $build/logs/eco_dec_held_check_$round.log 2>@1} message]} {
            error "check of round $round: $message (see $build/logs/eco_dec_held_check_$round.log)"
        }
        file delete $session/check.odb
        set channel [open $session/check.rpt]
        set text [read $channel]
        close $channel
        set markers 0
        foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
            set found [regexp -all -inline {net:(\S+)} $names]
            set nets [lmap {match name} $found {set name}]
            if {![llength [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]]} continue
            incr markers
            foreach name $nets {
                if {$name ni $changed} {
                    dict set held $name 1
                }
            }
        }
        puts $report "routing round $round: $markers markers at the changed nets in this database[expr {[dict size $held] ? ", held nets at them: [join [dict keys $held]]" : ""}]"
        flush $report
        if {!$markers} break
        foreach name $changed {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    if {$round == $dec_held_route_rounds || ![dict size $held]} {
        error "$markers router markers after round $round, see $session"
    }
    foreach name [dict keys $held] {
        release_net $name
        lappend changed $name
        lappend released $name
    }
    file rename -force $session $session.$round
}
file copy -force $session/drc.rpt $build/reports/9_eco_drc.rpt
puts $report "routed again at router markers: [llength $released][expr {[llength $released] ? " ([join $released])" : ""}]"


# what the change wired, by layer, and what it left
set lengths {}
set vias {}
foreach name $changed {
    foreach shape [wire_shapes [$block findNet $name]] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $dec_held_layers} {
            error "$name routed on $layer, outside the layer budget"
        }
        if {[string match Via* $layer]} {
            dict incr vias $layer
        } else {
            dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
}
dict for {layer length} $lengths {
    puts $report [format "%-8s %9.1f um of the changed nets" $layer [microns $block $length]]
}
dict for {layer count} $vias {
    puts $report [format "%-8s %9d vias of the changed nets" $layer $count]
}
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name ni $released && [dict exists $kept $name] && [dict get $kept $name] ne [wire_shapes $net]} {
        lappend moved $name
    }
}
puts $report "[llength $moved] other nets changed[expr {[llength $moved] ? ": [join $moved]" : ""}]"
if {[llength $moved]} {
    error "the ECO changed [llength $moved] nets outside the map, such as [lindex $moved 0]"
}

set violations [check_antennas -report_file $build/reports/9_eco_antennas.rpt]
puts $report "antenna check: $violations nets over the ratio"
close $report
if {$violations} {
    error "$violations nets break the antenna rule, see $build/reports/9_eco_antennas.rpt"
}
file copy -force $start/scan_chains.txt $build/scan_chains.txt
write_db $build/9_eco.odb
