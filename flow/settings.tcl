set design harq_combiner

# a speed grade's makefile names its functional constraints, skew schedule
# and settings file in the environment; without them the flow is the
# release's
set func_sdc sdc/func.sdc
if {[info exists ::env(FLOW_FUNC_SDC)] && $::env(FLOW_FUNC_SDC) ne ""} {
    set func_sdc $::env(FLOW_FUNC_SDC)
}
set shift_sdc sdc/shift.sdc
if {[info exists ::env(FLOW_SHIFT_SDC)] && $::env(FLOW_SHIFT_SDC) ne ""} {
    set shift_sdc $::env(FLOW_SHIFT_SDC)
}

# kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lef $kit_ref/sg13g2_sram/lef/$macro_master.lef
set liberty(slow) [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]

# synthesis
set clock_period_ps 8700
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
# flops map only to sg13g2_dfrbpq_1, whose scan twin is the scan flop below, and
# clock gates, latches, delay cells and tri-states come only from the RTL or repair
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_buf_16 sg13g2_inv_16
}

# floorplan
# the outline is fixed at the frozen netlist's figures (doc/floorplan.rst,
# Outline): 52% starting utilization of its cells and nine macros in a 1.5:1
# core of whole sites and rows, so that a later synthesis moves neither the
# outline nor the pins
set die_width 2295.84
set die_height 1538.46
set utilization 0.52
set utilization_tolerance 0.005
set aspect_ratio 1.5
set site CoreSite
set site_width 0.48
set row_height 3.78
# whole sites and rows that are also whole track pitches, so that the cells'
# pins sit on tracks that start at the die origin
set core_margin_x 10.08
set core_margin_y 11.34
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_flop sg13g2_sdfrbpq_1
# chains of each clock, numbered in this order from scan_in[0]
set scan_chains {clk_core 8 clk_cfg 1 clk_dmd 1}
set scan_band_height 15.12
set scan_port_buffer sg13g2_buf_2
set synchronizer_first_stage {*.stage1$*}

# macros and pins
set macro_halo 20.0
set shared_channel 120.0
set plain_channel 60.0
# each macro's place and the side its pins face
set macro_plan {
    g_bank[0].u_bank.u_sram.u_macro {north_west south}
    g_bank[1].u_bank.u_sram.u_macro {north_middle south}
    g_bank[2].u_bank.u_sram.u_macro {north_east south}
    g_bank[3].u_bank.u_sram.u_macro {east_upper north}
    g_bank[4].u_bank.u_sram.u_macro {east_lower south}
    g_bank[5].u_bank.u_sram.u_macro {south_west north}
    g_bank[6].u_bank.u_sram.u_macro {south_middle north}
    g_bank[7].u_bank.u_sram.u_macro {south_east north}
    u_fifo.u_sram.u_macro {west_middle south}
}
set pin_groups {
    west  {south_west west_middle}  {dmd_* clk_dmd rst_dmd_n}
    east  {east_lower east_upper}   {dec_*}
    north {north_west north_middle} {s_axi_*}
    north {north_middle north_east} {desc_* clk_core clk_cfg rst_core_n rst_cfg_n}
    south {south_west south_middle} {scan_en scan_in* test_mode}
    south {south_middle south_east} {scan_out*}
}
set pin_clearance 10.0
# a speed grade takes every pin from release 1.0's placed database, which its
# makefile names, so that the chip can place either grade in the same slot;
# the release places its pins after the logic that they serve
set pin_source {}
if {[info exists ::env(FLOW_PIN_SOURCE)] && $::env(FLOW_PIN_SOURCE) ne ""} {
    set pin_source $::env(FLOW_PIN_SOURCE)
}
# the 106 s_axi_* pins fit their gap only at one track
set pin_spacing_tracks 1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set soft_blockage_gaps {
    {north_west north_middle} {north_middle north_east}
    {south_west south_middle} {south_middle south_east}
}

# power grid
set rail_width 0.44
set top_strap {TopMetal1 3.0 75.6 13.6}
set mesh_strap {Metal5 2.0 75.6}
set macro_strap {Metal5 2.0 37.8 9.45}

# parasitics estimates, from the kit's fitted values
set layer_rc {
    Metal1 8.54576e-03 1.0e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3}

# placement
set place_density 0.55
# scan flops, ties and buffers may add this much to the starting utilization
set utilization_growth 0.08
set tie_separation 5.0
set tie_share_pins 8
set tie_share_reach 40.0
# interface cells stand in rows up to this far past a macro's halo, each at
# most this far east of its pin
set interface_depth 45.0
set interface_slide 30.0
set interface_buffer sg13g2_buf_4
# the scan flop is never resized, so that the chains hold every flop
set place_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# clock tree
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# buffer of the leaf clusters; empty for the tree's own
set cts_sink_buffer {}
# slowest clock edge at a sink, taken at the slow corner to keep the typical
# one under 150 ps
set cts_sink_slew 0.15
set cts_branch_buffer sg13g2_buf_8
# trunk nets at twice the spacing, on the layers that the clock's wire
# estimate assumes; at twice the width as well, 58 trunk nets came out of
# the checks' extraction without complete parasitics
set clock_layers {Metal4 Metal5}
set cts_trunk_width 0.20
set cts_trunk_spacing 0.42
# a trunk load moves only to a net whose driver is this close in arrival
set cts_level_tolerance 0.05
set cts_delay_buffer sg13g2_buf_4
# every clock is brought to the mean insertion of clk_core
set clock_reference clk_core
set balance_tolerance 0.04
# skew schedule as offsets from the mean register arrival of each pin's own
# clock, slow and fast, read from the table that the offset check also reads.
# Rows that hang are held off the tree and attached to it afterwards, the
# others are only measured, and the rows of one branch become one group so
# that they share a buffer.
set skew_schedule_file [file join [file dirname [info script]] skew_schedule.csv]
if {[info exists ::env(FLOW_SCHEDULE)] && $::env(FLOW_SCHEDULE) ne ""} {
    set skew_schedule_file $::env(FLOW_SCHEDULE)
}
set skew_rows {}
set skew_paths {}
set skew_schedule {}
apply {{path} {
    upvar #0 skew_rows rows skew_paths paths skew_schedule schedule
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set columns {row instances pin branch slow_ns fast_ns kind setup_from setup_to hold_from hold_to}
    if {[split [lindex $lines 0] ,] ne $columns} {
        error "$path: the header is not [join $columns ,]"
    }
    set groups {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $columns]} {
            error "$path: cannot parse '$line'"
        }
        lassign $fields row instances pin branch slow fast kind
        if {![string is double -strict $slow] || ![string is double -strict $fast] || $kind ni {hang tree}} {
            error "$path: row '$row' needs two offsets and a kind of hang or tree"
        }
        set sinks [concat {*}[lmap pattern $instances {list $pattern $pin}]]
        lappend rows $row $branch $slow $fast $kind $sinks
        dict set paths $row [lrange $fields 7 end]
        if {![dict exists $groups $branch]} {
            dict set groups $branch [list $slow $fast $kind {}]
        }
        lassign [dict get $groups $branch] group_slow group_fast group_kind group_sinks
        if {$group_slow != $slow || $group_fast != $fast || $group_kind ne $kind} {
            error "$path: row '$row' differs from the rest of branch '$branch'"
        }
        dict set groups $branch [list $slow $fast $kind [concat $group_sinks $sinks]]
    }
    dict for {branch entry} $groups {
        lappend schedule $branch {*}$entry
    }
}} $skew_schedule_file
# taps are ranked by an estimate that costs the wire to a branch at the delay
# of a buffer driving it, and the best few are tried
set tap_reach 1600.0
set tap_wire_delay 0.2e-3
set tap_trials 10

# timing repair
set setup_margin 0.05
set hold_margin 0.05
set hold_budget 0.08
# a pin-referenced input whose register needs a whole insertion delay of hold
# cells, which a buffer of the register's own keeps off the input's other loads
set hold_branch_inputs {dec_ready}
# global routing underestimates the extracted load of long nets by up to
# 45%, so its electrical repair keeps this much of each limit in hand
set repair_slew_margin 40
set repair_cap_margin 40
# a routed block is repaired only below these slacks, and then up to them
set eco_setup_margin 0.02
set eco_hold_margin 0.02
set eco_drive_buffer sg13g2_buf_8
# a macro branch more than this early gets a buffer for each step of delay
set eco_offset_tolerance 0.10
set eco_offset_step 0.12

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
# Metal3 keeps more of its tracks than Metal2, because the two shared pin
# channels of the east banks send both banks' wiring west through their
# mouths, which overflowed by a track in 45 cells at 0.5
set layer_adjustment {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set antenna_routes 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 fast 0.88}

# spare clusters, which only a release that asks for them gets
set spare_cells {}
set spare_pitch 250.0

# a speed grade's own settings, read last so that they replace the release's
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    foreach settings_file $::env(FLOW_GRADE_SETTINGS) {
        source $settings_file
    }
}
