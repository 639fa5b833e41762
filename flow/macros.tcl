source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/1_floorplan.odb
foreach file $liberty(slow) {
    read_liberty $file
}
read_checked_sdc $func_sdc
set block [ord::get_db_block]
set macros [macro_instances $block]
if {[llength $macros] != [dict size $macro_plan]} {
    error "[llength $macros] macros found, [dict size $macro_plan] planned"
}

# slots
proc snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}
}
proc snap_up {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}
}

lassign [box_microns $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set master [[lindex $macros 0] getMaster]
set macro_width [microns $block [$master getWidth]]
set macro_height [microns $block [$master getHeight]]

set west_x $core_x0
set east_x [snap_down [expr {$core_x1 - $macro_width}] $core_x0 $site_width]
set middle_x [snap_down [expr {($core_x0 + $core_x1 - $macro_width) / 2}] $core_x0 $site_width]
set south_y $core_y0
set north_y [snap_down [expr {$core_y1 - $macro_height}] $core_y0 $row_height]
set upper_y [snap_down [expr {$north_y - $shared_channel - $macro_height}] $core_y0 $row_height]
set lower_y [snap_up [expr {$south_y + $macro_height + $shared_channel}] $core_y0 $row_height]
set centre_y [snap_down [expr {($core_y0 + $core_y1 - $macro_height) / 2}] $core_y0 $row_height]

set slots [dict create \
    north_west [list $west_x $north_y] \
    north_middle [list $middle_x $north_y] \
    north_east [list $east_x $north_y] \
    east_upper [list $east_x $upper_y] \
    east_lower [list $east_x $lower_y] \
    south_west [list $west_x $south_y] \
    south_middle [list $middle_x $south_y] \
    south_east [list $east_x $south_y] \
    west_middle [list $west_x $centre_y]]

# placement, turned so that the pins face the planned side
set halo [dbu $block $macro_halo]
foreach inst $macros {
    set name [plain_name $inst]
    if {![dict exists $macro_plan $name]} {
        error "macro $name has no place in the floorplan"
    }
    lassign [dict get $macro_plan $name] slot facing

    set master [$inst getMaster]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            incr low
        } elseif {[$box yMax] == [$master getHeight]} {
            incr high
        } else {
            error "[$master getName] has a signal pin [$mterm getName] off its lower and upper edges"
        }
    }
    if {$low && $high} {
        error "[$master getName] has signal pins on both its lower and upper edges"
    }
    set orientation [expr {($facing eq "south") == ($low > 0) ? "R0" : "MX"}]

    place_macro -macro_name [$inst getName] -location [dict get $slots $slot] \
        -orientation $orientation -exact
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "%-34s %-13s %s at (%.2f, %.2f), pins face %s" $name $slot $orientation \
        {*}[lrange [box_microns $block [$inst getBBox]] 0 1] $facing]
}

# legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set name [plain_name $inst]
    lassign [box_microns $block [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MX}} {
        error "$name is placed [$inst getOrient], only R0 and MX are allowed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        error "$name lies outside the core"
    }
    if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
        error "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_microns $block [$other getBBox]] ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + 2 * $macro_halo && $ox0 < $x1 + 2 * $macro_halo &&
                $y0 < $oy1 + 2 * $macro_halo && $oy0 < $y1 + 2 * $macro_halo} {
            error "$name and [plain_name $other] overlap or share a halo"
        }
    }
}

# rows stay clear of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels between banks of one row carry ports and trunks, not logic
set boxes [slot_boxes $block]
foreach pair $soft_blockage_gaps {
    lassign [dict get $boxes [lindex $pair 0]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $pair 1]] bx0 by0 bx1 by1
    create_blockage -region [list [expr {min($ax1, $bx1)}] $ay0 [expr {max($ax0, $bx0)}] $ay1] -soft
}

# pins
constrain_pins $block
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

write_db $build/2_macros.odb
