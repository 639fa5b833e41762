source flow/settings.tcl
source flow/util.tcl

set problems {}
proc fail {message} {
    puts "FAIL spares: $message"
    exit 1
}

foreach name {spare_cluster_count spare_reach spare_span} {
    if {![info exists $name]} {
        fail "the settings give no $name"
    }
}
if {![llength $spare_cells]} {
    fail "the settings give no spare cells"
}
set wanted {}
foreach master [join $spare_cells] {
    dict incr wanted $master
}
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]

# a metal-only change's map: its pins on their nets, in the databases that
# carry it
set mapped {}
set map_odbs {}
if {[info exists ::env(CHECK_SPARE_MAP)] && $::env(CHECK_SPARE_MAP) ne ""} {
    source flow/eco_dec_held_map.tcl
    if {![file readable $::env(CHECK_SPARE_MAP)]} {
        fail "cannot read $::env(CHECK_SPARE_MAP)"
    }
    foreach row [read_map $::env(CHECK_SPARE_MAP)] {
        if {[dict get $row net] ne [dict get $row release_1_3_net]} {
            dict set mapped "[dict get $row instance]/[dict get $row pin]" [dict get $row net]
        }
    }
    set map_odbs $::env(CHECK_SPARE_MAP_ODBS)
    if {![dict size $mapped] || ![llength $map_odbs]} {
        fail "a map without changed pins or without a database"
    }
}

# the clock port or the port behind buffers
proc source_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq "" || [llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isInputSignal}] 1]] != 1} {
            return ""
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# the input pins and ports that a net reaches, through buffers, without the
# router's antenna diodes
proc reached_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend pins $bterm
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match spare_* [$inst getName]]} continue
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc chain_entries {path} {
    set entries {}
    if {![file readable $path]} {
        return -code error "cannot read $path"
    }
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 4 || ![string is integer [lindex $line 0]]} {
            close $channel
            return -code error "$path: cannot parse '$line'"
        }
        lassign $line chain position instance clock
        dict set entries $instance [list $chain $clock]
    }
    close $channel
    return $entries
}

proc check_database {path} {
    global wanted tie_masters scan_flop spare_cluster_count spare_reach spare_span spare_config_clusters first_places
    global mapped map_odbs
    upvar problems problems
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    puts "  $path"

    # mapped pins
    set changed {}
    if {$path in $map_odbs} {
        dict for {pin net} $mapped {
            lassign [split $pin /] name term
            set inst [$block findInst $name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
            if {$iterm eq "NULL"} {
                lappend problems "mapped pin $pin is not in the database"
                continue
            }
            set have [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {$have ne $net} {
                lappend problems "mapped pin $pin is on '$have', not on $net"
            }
            dict set changed $pin 1
            dict set changed $name 1
        }
        puts "    [dict size $mapped] mapped pins"
    }

    # clusters, each cell where the first database has it
    set first [expr {![info exists first_places]}]
    set places {}
    set clusters {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
            dict lappend clusters $number $inst
        }
    }
    if {[dict size $clusters] != $spare_cluster_count} {
        lappend problems "$path: [dict size $clusters] clusters, the settings give $spare_cluster_count"
    }
    set complete {}
    set flops {}
    set counts {}
    dict for {number members} $clusters {
        set kinds {}
        set boxes {}
        foreach inst $members {
            dict incr kinds [[$inst getMaster] getName]
            lappend boxes [box_microns $block [$inst getBBox]]
            if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed (FIRM)"
            }
            set place [list {*}[$inst getLocation] [$inst getOrient]]
            if {!$first} {
                if {![dict exists $first_places [$inst getName]]} {
                    lappend problems "[$inst getName] is not in the first database"
                } elseif {[dict get $first_places [$inst getName]] ne $place} {
                    lappend problems "[$inst getName] moved from [dict get $first_places [$inst getName]] to $place"
                }
            }
            dict set places [$inst getName] $place
        }
        dict for {master count} $kinds {
            dict incr counts $master $count
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        if {$x1 - $x0 > $spare_span || $y1 - $y0 > $spare_span} {
            lappend problems [format "cluster %s spans %.1f x %.1f um, more than %.0f um" $number \
                [expr {$x1 - $x0}] [expr {$y1 - $y0}] $spare_span]
        }
        set short {}
        dict for {master count} $wanted {
            set have [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : 0}]
            if {$have != $count} {
                lappend short "$master $have of $count"
            }
        }
        if {[llength $short]} {
            lappend problems "cluster $number: [join $short {, }]"
        } else {
            lappend complete [list $number $x0 $y0 $x1 $y1]
        }

        # ties, inputs and outputs
        set own_ties {}
        foreach inst $members {
            if {[[$inst getMaster] getName] in $tie_masters} {
                set net [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
                if {$net eq "" || $net eq "NULL"} {
                    lappend problems "tie cell [$inst getName] drives nothing"
                    continue
                }
                dict set own_ties [$net getName] [[$inst getMaster] getName]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match spare_${number}_* [[$iterm getInst] getName]]} {
                        lappend problems "tie net [$net getName] of cluster $number reaches [[$iterm getInst] getName]"
                    }
                }
            }
        }
        foreach inst $members {
            set master [[$inst getMaster] getName]
            set flop [expr {$master eq $scan_flop}]
            if {[$inst isDoNotTouch] == $flop} {
                lappend problems "[$inst getName] is [expr {$flop ? {dont_touch, which the tree builder cannot clock} : {not dont_touch}}]"
            }
            if {$master in $tie_masters} continue
            if {$flop} {
                lappend flops $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL ""}} continue
                set net [$iterm getNet]
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                if {[dict exists $changed $pin]} continue
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || ![dict exists $own_ties [$net getName]]} {
                        lappend problems "$pin is not on a tie net of cluster $number"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend problems "$pin drives [$net getName], which has loads"
                }
            }
        }
    }
    dict for {master count} $counts {
        puts [format "    %-22s %4d" $master $count]
    }
    puts "    [dict size $clusters] clusters, [llength $complete] complete"

    # flops: tied D and reset, a clock, and a chain
    set port_net [[$block findBTerm "scan_in\[0\]"] getNet]
    set stitched [expr {$port_net ne "NULL" && [llength [$port_net getITerms]] > 0}]
    if {$stitched} {
        set chains [chain_entries $::env(CHECK_CHAINS)]
    }
    set config 0
    set dmd 0
    foreach inst $flops {
        set name [$inst getName]
        regexp {^spare_(\d+)_} $name -> number
        foreach {pin level} {D tielo RESET_B tiehi} {
            if {[dict exists $changed $name/$pin]} continue
            set net [[$inst findITerm $pin] getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_$level" ||
                    ![string match spare_${number}_* [$driver getName]]} {
                lappend problems "$name/$pin is not on a $level of cluster $number"
            }
        }
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$clock eq "clk_cfg"} {
            incr config
        } elseif {$clock eq "clk_dmd"} {
            incr dmd
        } elseif {$clock ne "clk_core"} {
            lappend problems "$name is clocked by '$clock'"
        }
        if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            lappend problems "$name/SCE is not on scan_en"
        }
        set loads [reached_pins [[$inst findITerm Q] getNet]]
        # a used flop's Q also serves the change, and only its shift path is checked
        if {[dict exists $changed $name]} {
            set loads [lmap load $loads {
                expr {[string match *dbBTerm* $load] || [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}
            }]
        }
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {![string match scan_out* [$load getName]]} {
                    lappend problems "$name/Q reaches the port [$load getName]"
                }
            } elseif {[[$load getMTerm] getName] ne "SCD"} {
                lappend problems "$name/Q reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {$stitched} {
            if {![dict exists $chains $name]} {
                lappend problems "$name is in no scan chain"
            } elseif {[lindex [dict get $chains $name] 1] ne $clock} {
                lappend problems "$name is clocked by $clock and stitched into a [lindex [dict get $chains $name] 1] chain"
            } elseif {[llength $loads] != 1} {
                lappend problems "$name/Q reaches [llength $loads] shift inputs or ports, not one"
            }
        }
    }
    if {$config != $spare_config_clusters} {
        lappend problems "$config spare flops on clk_cfg, the settings give $spare_config_clusters"
    }
    set dmd_wanted [expr {[info exists ::spare_dmd_clusters] ? $::spare_dmd_clusters : 0}]
    if {$dmd != $dmd_wanted} {
        lappend problems "$dmd spare flops on clk_dmd, the settings give $dmd_wanted"
    }
    puts "    [llength $flops] flops, $config on clk_cfg, $dmd on clk_dmd, [expr {$stitched ? {each in its clock's chain} : {chains not yet stitched}}]"

    # coverage
    # the port gaps between the banks of a row, under their soft blockages,
    # hold the block's pins and count as pin channels
    set channels {}
    foreach macro [macro_instances $block] {
        lappend channels [pin_channel $block $macro]
    }
    lassign [box_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        lassign [box_microns $block [$blockage getBBox]] x0 y0 x1 y1
        if {$y0 - $core_y0 < 20.0} {
            set y0 $core_y0
        }
        if {$core_y1 - $y1 < 20.0} {
            set y1 $core_y1
        }
        lappend channels [list $x0 $y0 $x1 $y1]
    }
    set worst 0.0
    set worst_cell ""
    set worst_channel 0.0
    set worst_channel_cell ""
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] ||
                [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
        lassign [centre $block $inst] x y
        set nearest Inf
        foreach cluster $complete {
            lassign $cluster number x0 y0 x1 y1
            set reach [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            set nearest [expr {min($nearest, $reach)}]
        }
        if {[lsearch -exact [lmap box $channels {inside $box $x $y}] 1] >= 0} {
            if {$nearest > $worst_channel} {
                set worst_channel $nearest
                set worst_channel_cell [$inst getName]
            }
        } elseif {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
        incr cells
    }
    if {!$cells} {
        lappend problems "$path: no logic cells"
    }
    puts [format "    coverage: %d logic cells, farthest outside the pin channels %.0f um (%s), in them %.0f um (%s)" \
        $cells $worst $worst_cell $worst_channel $worst_channel_cell]
    if {$worst > $spare_reach} {
        lappend problems [format "%s: %s is %.0f um from a complete cluster, more than %.0f um" $path $worst_cell \
            $worst $spare_reach]
    }
    if {$first} {
        set first_places $places
    }
    odb::dbDatabase_destroy $db
}

set paths $::env(CHECK_SPARE_ODBS)
if {![llength $paths]} {
    fail "no database given"
}
foreach path $paths {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    if {[catch {check_database $path} message]} {
        fail "$path: $message"
    }
}
foreach problem $problems {
    puts "  $problem"
}
if {[llength $problems]} {
    fail "[llength $problems] problems"
}
puts "PASS spares: [llength $paths] databases"
