source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_place.odb
read_corners
read_checked_sdc $func_sdc
set_wire_model
estimate_parasitics -placement

require_constrained
report_timing_summary $build/reports/4_place
