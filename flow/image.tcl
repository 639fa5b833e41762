set build $::env(FLOW_BUILD)

read_db $build/$::env(FLOW_STAGE).odb

# cells and macros, with the TopMetal1 stripes hidden
set resolution 1.5
if {[info exists ::env(FLOW_RESOLUTION)]} {
    set resolution $::env(FLOW_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Misc/Instances/Names false} \
    $build/$::env(FLOW_IMAGE)
