# sourced by flow/place.tcl after the ties are merged and before global
# placement, for a release that sets spare_cells
set db [ord::get_db]
lassign [box_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# places that get no cluster
set obstacles {}
foreach macro [macro_instances $block] {
    lassign [box_microns $block [$macro getBBox]] x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    lappend obstacles [pin_channel $block $macro]
}
foreach blockage [$block getBlockages] {
    lappend obstacles [box_microns $block [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend obstacles [box_microns $block [$inst getBBox]]
    }
}

# row segments by their lower edge
set row_segments {}
foreach row [$block getRows] {
    lassign [box_microns $block [$row getBBox]] x0 y0 x1 y1
    dict lappend row_segments [format %.2f $y0] [list $x0 $x1 $row]
}

proc cluster_width {} {
    global spare_cells db block
    set widths {}
    foreach line $spare_cells {
        set width 0.0
        foreach master $line {
            set width [expr {$width + [microns $block [[$db findMaster $master] getWidth]]}]
        }
        lappend widths $width
    }
    return $widths
}
set line_widths [cluster_width]

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# the rows of a cluster whose lower left corner is at x, y, or nothing where
# a line of cells finds no free row segment
proc cluster_rows {x y} {
    global row_segments line_widths row_height obstacles
    set rows {}
    foreach width $line_widths {
        set key [format %.2f $y]
        if {![dict exists $row_segments $key]} {
            return {}
        }
        set found ""
        foreach segment [dict get $row_segments $key] {
            lassign $segment x0 x1 row
            if {$x >= $x0 - 0.001 && $x + $width <= $x1 + 0.001} {
                set found $row
            }
        }
        if {$found eq "" || [overlaps $obstacles $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
            return {}
        }
        lappend rows $found
        set y [expr {$y + $row_height}]
    }
    return $rows
}

# grid of cluster sites
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set height [expr {[llength $spare_cells] * $row_height}]
set width [tcl::mathfunc::max {*}$line_widths]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
        # nearest free place, in steps of ten sites and one row
        set best {}
        set x_start [expr {$core_x0 + round(($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
        set y_start [expr {$core_y0 + round(($y - $height / 2 - $core_y0) / $row_height) * $row_height}]
        for {set reach 0} {$reach <= $spare_search && ![llength $best]} {incr reach} {
            for {set step_y [expr {-$reach}]} {$step_y <= $reach} {incr step_y} {
                foreach step_x [lsort -unique [list [expr {$reach - abs($step_y)}] [expr {abs($step_y) - $reach}]]] {
                    set cx [expr {$x_start + $step_x * 10 * $site_width}]
                    set cy [expr {$y_start + $step_y * $row_height}]
                    set rows [cluster_rows $cx $cy]
                    if {[llength $rows]} {
                        set best [list $cx $cy $rows]
                        break
                    }
                }
                if {[llength $best]} break
            }
        }
        if {![llength $best]} {
            puts [format "no spare cluster near (%.0f, %.0f), which lies in a macro, its halo or its pin channel" $x $y]
            continue
        }
        lappend sites $best
        lassign $best cx cy
        lappend obstacles [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
    }
}

# clusters
# inputs are tied in the cluster, the gates and ties are dont_touch, and the
# flops stay free because the tree builder stops on a dont_touch sink; until
# the chains are stitched each flop shifts into itself, as the design's do
set clock_core [[$block findBTerm clk_core] getNet]
set clock_config [[$block findBTerm clk_cfg] getNet]
set scan_enable [$block findNet scan_en]
set spare_area 0.0
set cluster 0
set flops {}
set protected_cells {}
set protected_nets {}
foreach site $sites {
    lassign $site x y rows
    set prefix [format spare_%02d $cluster]
    set ties {}
    set pins {}
    set counts {}
    set untouched {}
    foreach line $spare_cells row $rows {
        set cx $x
        foreach master_name $line {
            set master [$db findMaster $master_name]
            dict incr counts $master_name
            set index [dict get $counts $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} $master_name]_[expr {$index - 1}]]
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $block $cx] [dbu $block $y]
            $inst setPlacementStatus FIRM
            set cx [expr {$cx + [microns $block [$master getWidth]]}]
            set spare_area [expr {$spare_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
            if {$master_name in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
                set level [expr {$master_name eq [lindex $tie_low 0] ? "low" : "high"}]
                set port [expr {$level eq "low" ? [lindex $tie_low 1] : [lindex $tie_high 1]}]
                set net [odb::dbNet_create $block ${prefix}_${level}_[expr {$index - 1}]]
                [$inst findITerm $port] connect $net
                lappend untouched $inst
                lappend ties [list $level $net {*}[centre $block $inst] 0]
                continue
            }
            if {$master_name eq $scan_flop} {
                lappend flops $inst
                set q [odb::dbNet_create $block ${prefix}_q_[expr {$index - 1}]]
                [$inst findITerm Q] connect $q
                [$inst findITerm SCD] connect $q
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm CLK] connect $clock_core
                lappend pins [list [$inst findITerm RESET_B] high]
                lappend pins [list [$inst findITerm D] low]
                continue
            }
            lappend untouched $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins [list $iterm any]
                }
            }
        }
        set y [expr {$y + $row_height}]
    }

    # each input to the nearest tie of its level with room left
    foreach entry [lsort -index 1 -decreasing $pins] {
        lassign $entry iterm wanted
        lassign [centre $block [$iterm getInst]] px py
        set choice -1
        set distance Inf
        for {set index 0} {$index < [llength $ties]} {incr index} {
            lassign [lindex $ties $index] level net tx ty used
            if {$used >= $tie_share_pins || ($wanted ne "any" && $wanted ne $level)} continue
            set reach [expr {abs($tx - $px) + abs($ty - $py)}]
            if {$reach < $distance} {
                set distance $reach
                set choice $index
            }
        }
        if {$choice < 0} {
            error "$prefix: no tie cell left for [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
        $iterm connect [lindex $ties $choice 1]
        lset ties $choice 4 [expr {[lindex $ties $choice 4] + 1}]
    }
    lappend protected_cells {*}$untouched
    lappend protected_nets {*}[lmap tie $ties {lindex $tie 1}]
    incr cluster
}

# supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $protected_cells {
    $inst setDoNotTouch 1
}
foreach net $protected_nets {
    $net setDoNotTouch 1
}

# a flop of the clusters nearest the register unit's clk_cfg flops is a clk_cfg sink
set config_x {}
set config_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || [string match spare_* [$inst getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk_cfg"} continue
    lassign [centre $block $inst] cx cy
    lappend config_x $cx
    lappend config_y $cy
}
if {![llength $config_x]} {
    error "no clk_cfg flop found"
}
set config_x [mean $config_x]
set config_y [mean $config_y]
set ranked {}
foreach inst $flops {
    if {![string match *_1 [plain_name $inst]]} continue
    lassign [centre $block $inst] cx cy
    lappend ranked [list [expr {abs($cx - $config_x) + abs($cy - $config_y)}] $inst]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_config_clusters - 1}]] {
    set iterm [[lindex $entry 1] findITerm CLK]
    $iterm disconnect
    $iterm connect $clock_config
    puts [format "%s on clk_cfg, %.0f um from the clk_cfg flops' centre" [plain_name [lindex $entry 1]] [lindex $entry 0]]
}

# with spare_dmd_clusters set, a flop of the clusters nearest the FIFO's
# clk_dmd write side, other than the clk_cfg ones, is a clk_dmd sink
if {[info exists spare_dmd_clusters] && $spare_dmd_clusters > 0} {
    set dmd_x {}
    set dmd_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_flop || [string match spare_* [$inst getName]]} continue
        if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk_dmd"} continue
        lassign [centre $block $inst] cx cy
        lappend dmd_x $cx
        lappend dmd_y $cy
    }
    if {![llength $dmd_x]} {
        error "no clk_dmd flop found"
    }
    set dmd_x [mean $dmd_x]
    set dmd_y [mean $dmd_y]
    set clock_dmd [[$block findBTerm clk_dmd] getNet]
    set ranked {}
    foreach inst $flops {
        if {![string match *_1 [plain_name $inst]]} continue
        if {[[[$inst findITerm CLK] getNet] getName] ne [$clock_core getName]} continue
        lassign [centre $block $inst] cx cy
        lappend ranked [list [expr {abs($cx - $dmd_x) + abs($cy - $dmd_y)}] $inst]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_dmd_clusters - 1}]] {
        set iterm [[lindex $entry 1] findITerm CLK]
        $iterm disconnect
        $iterm connect $clock_dmd
        puts [format "%s on clk_dmd, %.0f um from the clk_dmd flops' centre" [plain_name [lindex $entry 1]] [lindex $entry 0]]
    }
}

odb::dbDoubleProperty_create $block spare_cell_area $spare_area
puts [format "%d spare clusters of %d cells on a %.1f x %.1f um grid, %.0f um2" $cluster \
    [llength [join $spare_cells]] $pitch_x $pitch_y $spare_area]
