source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)

read_db $build/$stage.odb
set tech [ord::get_db_tech]

# cut resistances as the technology LEF gives them, because the wire model of
# the earlier stages is kept in the database
set layer ""
set channel [open $tech_lef]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT" &&
            [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $channel

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage.spef

# corners by the spread of the kit's other rule sets about these nominal ones
set channel [open $build/$stage.spef]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "$build/$stage.spef gives no capacitance unit of 1 PF"
}
foreach {corner scale} $rc_scale {
    set channel [open $build/${stage}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
}
