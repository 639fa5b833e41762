set limit $::env(CHECK_HOLD_LIMIT)

proc fail {message} {
    puts "FAIL hold_area: $message"
    exit 1
}

proc cell_area {master} {
    set units [[$master getLib] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]}
}

foreach file [list $::env(CHECK_ODB) $::env(CHECK_REFERENCE_ODB)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# instances that were there before the clock tree
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(CHECK_REFERENCE_ODB)
set before {}
foreach inst [[[$reference getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
}
odb::dbDatabase_destroy $reference
if {![dict size $before]} {
    fail "$::env(CHECK_REFERENCE_ODB) holds no instances"
}

read_db $::env(CHECK_ODB)
set cells_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [cell_area $master]
    set cells_area [expr {$cells_area + $area}]
    if {[dict exists $before [$inst getName]]} continue

    # repair_timing names its hold buffers holdN, and a delay cell added by
    # hand is a hold fix whatever its name
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters [$master getName]
    }
}
if {$cells_area <= 0} {
    fail "no standard cells in $::env(CHECK_ODB)"
}

dict for {name count} $masters {
    puts [format "  %-24s %6d" $name $count]
}
set share [expr {100.0 * $hold_area / $cells_area}]
set figures [format "%d hold cells, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    $hold_count $hold_area $cells_area $share [expr {100.0 * $limit}]]
if {$share >= 100.0 * $limit} {
    fail $figures
}
puts "PASS hold_area: $figures"
