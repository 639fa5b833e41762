# ECO map of release 1.4 (eco/dec_held/map.csv): one row a pin, with the net
# that release 1.3 gave it and the net that the change gives it

proc read_map {file} {
    set channel [open $file]
    set header [split [gets $channel] ,]
    set rows {}
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != [llength $header]} {
            error "$file: a line that does not have [llength $header] fields: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    if {![llength $rows]} {
        error "$file holds no pins"
    }
    return $rows
}

proc map_pin {block row} {
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL"} {
        error "map: no instance [dict get $row instance]"
    }
    if {[[$inst getMaster] getName] ne [dict get $row cell]} {
        error "map: [dict get $row instance] is [[$inst getMaster] getName], not [dict get $row cell]"
    }
    set iterm [$inst findITerm [dict get $row pin]]
    if {$iterm eq "NULL"} {
        error "map: [dict get $row instance] has no pin [dict get $row pin]"
    }
    return $iterm
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# the map must start from release 1.3's nets: every pin is checked before any
# is changed
proc check_map_start {block rows} {
    foreach row $rows {
        set iterm [map_pin $block $row]
        if {[net_name $iterm] ne [dict get $row release_1_3_net]} {
            error "map: [dict get $row instance]/[dict get $row pin] is on '[net_name $iterm]', not '[dict get $row release_1_3_net]'"
        }
        set net [dict get $row net]
        if {![string match eco_dec_held_* $net] && [$block findNet $net] eq "NULL"} {
            error "map: no net $net in the start database"
        }
    }
}

# connects every mapped pin and returns the nets that changed: those of the
# start that lost or gained a pin, and the new ones.  OpenROAD will not
# connect a dont_touch instance or net, so the flags are cleared on what is
# touched and set again once every pin is on its net.
proc apply_map {block rows} {
    check_map_start $block $rows
    set touched_insts {}
    set touched_nets {}
    set changed {}
    set created {}
    foreach row $rows {
        set old [dict get $row release_1_3_net]
        set new [dict get $row net]
        if {$old eq $new} continue
        set iterm [map_pin $block $row]
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            dict set touched_insts $inst 1
            $inst setDoNotTouch 0
        }
        set net [$block findNet $new]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $new]
            dict set created $new 1
        }
        foreach other [concat [expr {$old eq "" ? {} : [list [$iterm getNet]]}] [list $net]] {
            if {[$other isDoNotTouch]} {
                dict set touched_nets $other 1
                $other setDoNotTouch 0
            }
            dict set changed [$other getName] 1
        }
        if {$old ne ""} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    dict for {inst unused} $touched_insts {
        $inst setDoNotTouch 1
    }
    dict for {net unused} $touched_nets {
        $net setDoNotTouch 1
    }
    foreach row $rows {
        set iterm [map_pin $block $row]
        if {[net_name $iterm] ne [dict get $row net]} {
            error "map: [dict get $row instance]/[dict get $row pin] ended on '[net_name $iterm]'"
        }
    }
    list [lsort [dict keys $changed]] [lsort [dict keys $created]] [dict size $touched_insts] [dict size $touched_nets]
}

# nets of a new pin's own or rerouted kind do not block its access
proc map_pin_nets {rows} {
    set nets {}
    foreach row $rows {
        foreach key {net release_1_3_net} {
            if {[dict get $row $key] ne ""} {
                dict set nets [dict get $row $key] 1
            }
        }
    }
    return $nets
}
