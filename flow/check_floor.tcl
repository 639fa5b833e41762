source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed {}

proc verdict {check problems} {
    global failed
    if {![llength $problems]} {
        puts "PASS  $check"
        return
    }
    puts "FAIL  $check"
    foreach problem [lrange $problems 0 19] {
        puts "      $problem"
    }
    if {[llength $problems] > 20} {
        puts "      and [expr {[llength $problems] - 20}] more"
    }
    lappend failed $check
}

proc routing_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$name is not a routing layer"
    }
    $layer getRoutingLevel
}

proc pin_edge {block inst} {
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [box_microns $block [$iterm getBBox]] px0 py0 px1 py1
        set total [expr {$total + ($py0 + $py1) / 2}]
        incr count
    }
    expr {$total / $count < ($y0 + $y1) / 2 ? "south" : "north"}
}

# the channel from the first macro up or right to the second, as its axis and
# width, or nothing when they do not face each other or a third stands between
proc facing_gap {boxes first second} {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    if {$ax1 > $bx0 && $ax0 < $bx1 && $by0 >= $ay1} {
        set axis vertical
        set gap [expr {$by0 - $ay1}]
        set span [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } elseif {$ay1 > $by0 && $ay0 < $by1 && $bx0 >= $ax1} {
        set axis horizontal
        set gap [expr {$bx0 - $ax1}]
        set span [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } else {
        return {}
    }
    lassign $span sx0 sy0 sx1 sy1
    dict for {other box} $boxes {
        if {$other in [list $first $second]} continue
        lassign $box cx0 cy0 cx1 cy1
        if {$cx1 > $sx0 && $cx0 < $sx1 && $cy1 > $sy0 && $cy0 < $sy1} {
            return {}
        }
    }
    list $axis $gap
}

# utilization and outline
set problems {}
lassign [box_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set start_cells [odb::dbDoubleProperty_find $block start_cell_area]
set start_macros [odb::dbDoubleProperty_find $block start_macro_area]
if {$start_cells eq "NULL" || $start_macros eq "NULL"} {
    lappend problems "the database does not record the synthesized areas"
} else {
    set start [expr {([$start_cells getValue] + [$start_macros getValue]) / $core_area}]
    set spares [odb::dbDoubleProperty_find $block spare_cell_area]
    if {$spares ne "NULL"} {
        set start [expr {$start + [$spares getValue] / $core_area}]
        puts [format "      spare cells %.0f um2, counted in the starting utilization" [$spares getValue]]
    }
    puts [format "      starting utilization %.2f%%, placed %.2f%%" [expr {100 * $start}] \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    if {abs($start - $utilization) > $utilization_tolerance} {
        lappend problems [format "starting utilization %.2f%%, planned %.2f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
    }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$placed > $utilization + $utilization_growth || $placed < $utilization} {
    lappend problems [format "placed utilization %.2f%% outside %.0f%% to %.0f%%" [expr {100 * $placed}] \
        [expr {100 * $utilization}] [expr {100 * ($utilization + $utilization_growth)}]]
}
lassign [box_microns $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
if {abs($die_x1 - $die_x0 - $die_width) > 0.001 || abs($die_y1 - $die_y0 - $die_height) > 0.001} {
    lappend problems [format "die %.2f x %.2f um, fixed outline %.2f x %.2f um" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_width $die_height]
}
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - $aspect_ratio) > 0.01} {
    lappend problems [format "core aspect %.3f, planned %.2f west to east" $aspect $aspect_ratio]
}
verdict utilization $problems

# macro orientation
set problems {}
set macros [macro_instances $block]
if {[llength $macros] != [dict size $macro_plan]} {
    lappend problems "[llength $macros] macros in the database, [dict size $macro_plan] planned"
}
foreach inst $macros {
    set name [plain_name $inst]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        lappend problems "$name is $orientation"
    }
    if {![dict exists $macro_plan $name]} {
        lappend problems "$name is not in the plan"
    } elseif {[pin_edge $block $inst] ne [lindex [dict get $macro_plan $name] 1]} {
        lappend problems "the pins of $name face [pin_edge $block $inst], planned [lindex [dict get $macro_plan $name] 1]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
}
verdict orientation $problems

# halos
set problems {}
set keepouts {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend problems "[plain_name $inst] has no halo"
    } else {
        foreach side [box_microns $block $halo] {
            if {$side < $macro_halo - 0.001} {
                lappend problems "[plain_name $inst] has a halo of $side um"
            }
        }
    }
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [plain_name $inst] [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$x1 > $kx0 + 0.001 && $x0 < $kx1 - 0.001 && $y1 > $ky0 + 0.001 && $y0 < $ky1 - 0.001} {
            lappend problems "[plain_name $inst] lies within the halo of $name"
        }
    }
}
verdict halo $problems

# channels between neighbouring macros
set problems {}
set boxes {}
set edges {}
foreach inst $macros {
    dict set boxes [plain_name $inst] [box_microns $block [$inst getBBox]]
    dict set edges [plain_name $inst] [pin_edge $block $inst]
}
set channels 0
foreach first [dict keys $boxes] {
    foreach second [dict keys $boxes] {
        if {$first eq $second} continue
        set found [facing_gap $boxes $first $second]
        if {![llength $found]} continue
        lassign $found axis gap
        set shared [expr {$axis eq "vertical" && [dict get $edges $first] eq "north" \
            && [dict get $edges $second] eq "south"}]
        set least [expr {$shared ? $shared_channel : $plain_channel}]
        incr channels
        if {$gap < $least - 0.001} {
            lappend problems [format "%.2f um between %s and %s, at least %.0f" $gap $first $second $least]
        }
    }
}
puts "      $channels channels"
if {!$channels} {
    lappend problems "no channels found between macros"
}
verdict channels $problems

# interface cells in the pin channels
# every register at a macro output and every driver of a macro input,
# through repair buffers, lies past the halo on the side the pins face,
# within the channel depth and the slide east of its pin
set problems {}
set count 0
foreach macro [macro_instances $block] {
    lassign [box_microns $block [$macro getBBox]] mx0 my0 mx1 my1
    set above [expr {[$macro getOrient] eq "MX"}]
    dict for {inst iterm} [interface_cells $macro] {
        incr count
        lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
        lassign [$iterm getAvgXY] found pin_x
        set pin_x [microns $block $pin_x]
        set gap [expr {$above ? $y0 - $my1 : $my0 - $y1}]
        set slide [expr {max($x0 - $pin_x, $pin_x - $x1, 0)}]
        if {$gap < $macro_halo - 0.01 || $gap > $macro_halo + $interface_depth || $slide > $interface_slide} {
            lappend problems [format "%s at %s: %.1f um from the macro, %.1f um beside its pin" \
                [plain_name $inst] [plain_name $iterm] $gap $slide]
        }
    }
}
puts [format "      %d interface cells, %d outside their pin channels" $count [llength $problems]]
if {!$count} {
    lappend problems "no interface cells found"
}
verdict interface $problems

# pin sides
set problems {}
set slots [slot_boxes $block]
lassign [box_microns $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set expected {}
foreach {side pair patterns} $pin_groups {
    lassign [gap_between $slots $side {*}$pair] low high
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [plain_name $bterm]
            if {[string match $pattern $name] && ![dict exists $expected $name]} {
                dict set expected $name [list $side $low $high]
                set matched 1
            }
        }
        if {!$matched} {
            lappend problems "$pattern matches no port"
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $expected $name]} {
        lappend problems "$name has no side in the plan"
        continue
    }
    lassign [dict get $expected $name] side low high
    set box [$bterm getBBox]
    lassign [box_microns $block $box] px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2}]
    set y [expr {($py0 + $py1) / 2}]
    set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
        south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
    set found [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set along [expr {$side in {north south} ? $x : $y}]
    if {$found ne $side} {
        lappend problems "$name is on the $found side, planned $side"
    } elseif {$along < $low || $along > $high} {
        lappend problems [format "%s at %.2f um lies outside its gap %.2f to %.2f on the %s side" \
            $name $along $low $high $side]
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[routing_level $layer] > [routing_level Metal5]} {
                lappend problems "$name is on $layer"
            }
        }
    }
}
verdict pins $problems

# routing layers in the settings
set problems {}
foreach setting {signal_layer_min signal_layer_max pin_layer_horizontal pin_layer_vertical} {
    set layer [set $setting]
    if {[routing_level $layer] > [routing_level Metal5]} {
        lappend problems "$setting is $layer"
    }
}
foreach {layer adjustment} $layer_adjustment {
    if {[routing_level $layer] > [routing_level Metal5]} {
        lappend problems "layer_adjustment routes on $layer"
    }
}
verdict layers $problems

# scan flops
set problems {}
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_flop} {
        incr scan
    } elseif {[string match sg13g2_dfrbp* $master] || [string match sg13g2_sdf* $master]} {
        lappend plain "[plain_name $inst] is $master"
    }
}
puts "      $scan scan flops"
if {!$scan} {
    lappend problems "no $scan_flop in the design"
}
set problems [concat $problems $plain]
verdict scan $problems

if {[llength $failed]} {
    error "floorplan check failed: [join $failed {, }]"
}
puts "floorplan check passed"
