source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach file $liberty(slow) {
    read_liberty $file
}
read_verilog $build/synth.v
link_design $design
read_checked_sdc $func_sdc

# abc buffers
remove_buffers

# outline
set block [ord::get_db_block]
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
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, fixed core %.2f x %.2f um, starting utilization %.2f%% (planned %.0f%%)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# tracks on the cells' pin grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# scan flops
scan_replace

# until the chains are stitched each scan flop shifts into itself, so that
# scan enable is already buffered and every flop has a short shift path
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "scan flops $scan_flops"

require_constrained
write_db $build/1_floorplan.odb
