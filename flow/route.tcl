source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/7_groute.odb

route_clean $build/reports/8_route
report_design_area
write_db $build/8_route.odb
