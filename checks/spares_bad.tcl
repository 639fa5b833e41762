# bad copies of a placed database for the spare check: one cluster removed,
# one spare input moved to a tie net of the design, and a clk_dmd flop moved
# to clk_core where the settings give such flops
source flow/settings.tcl
source flow/util.tcl
set out $::env(CHECK_BAD)
file mkdir $out
file delete $out/dmd_clock.odb

proc copy_block {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(CHECK_ODB)
    list $db [[$db getChip] getBlock]
}

lassign [copy_block] db block
foreach net [$block getNets] {
    if {[string match spare_05_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_05_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::write_db $db $out/missing_cluster.odb

lassign [copy_block] db block
set design_tie ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $tie_low 0] && ![string match spare_* [$inst getName]]} {
        set design_tie [[$inst findITerm [lindex $tie_low 1]] getNet]
        break
    }
}
set spare [$block findInst spare_03_nand2_2_0]
if {$design_tie eq "" || $spare eq "NULL"} {
    error "no design tie net or no spare_03_nand2_2_0"
}
set pin [$spare findITerm A]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $design_tie
$spare setDoNotTouch 1
odb::write_db $db $out/design_tie.odb

# with clk_dmd flops in the settings, one of them back on clk_core
if {[info exists spare_dmd_clusters] && $spare_dmd_clusters > 0} {
    lassign [copy_block] db block
    set core [[$block findBTerm clk_core] getNet]
    set dmd [[$block findBTerm clk_dmd] getNet]
    set moved ""
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        set pin [$inst findITerm CLK]
        if {[clock_port [$pin getNet]] ne "clk_dmd"} continue
        $pin disconnect
        $pin connect $core
        set moved [$inst getName]
        break
    }
    if {$moved eq ""} {
        error "no spare flop on clk_dmd"
    }
    puts "$moved moved to clk_core"
    odb::write_db $db $out/dmd_clock.odb
}

# with a map, a mapped pin left on its release 1.3 tie net
if {[info exists ::env(CHECK_SPARE_MAP)] && $::env(CHECK_SPARE_MAP) ne ""} {
    source flow/eco_dec_held_map.tcl
    lassign [copy_block] db block
    set moved ""
    foreach row [read_map $::env(CHECK_SPARE_MAP)] {
        if {![regexp {^spare_\d+_(low|high)_\d+$} [dict get $row release_1_3_net]]} continue
        if {[dict get $row net] eq [dict get $row release_1_3_net]} continue
        set inst [$block findInst [dict get $row instance]]
        set pin [$inst findITerm [dict get $row pin]]
        set tie [$block findNet [dict get $row release_1_3_net]]
        foreach object [list $inst [$pin getNet] $tie] {
            $object setDoNotTouch 0
        }
        set old [$pin getNet]
        $pin disconnect
        $pin connect $tie
        foreach object [list $inst $old $tie] {
            $object setDoNotTouch 1
        }
        set moved "[dict get $row instance]/[dict get $row pin]"
        break
    }
    if {$moved eq ""} {
        error "the map moves no pin off a tie net"
    }
    puts "$moved back on its tie net"
    odb::write_db $db $out/map_tie.odb
}
