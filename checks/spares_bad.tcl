# bad copies of a placed database for the spare check: one cluster removed,
# and one spare input moved to a tie net of the design
source flow/settings.tcl
source flow/util.tcl
set out $::env(CHECK_BAD)
file mkdir $out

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
