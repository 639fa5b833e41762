source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
