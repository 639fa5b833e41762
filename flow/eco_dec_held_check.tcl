# Router's design-rule check of release 1.4's wiring in a session of its own,
# since the checker keeps the design that it first read
source flow/settings.tcl
set session $::env(FLOW_ROUTE_SESSION)
set_thread_count $::env(FLOW_THREADS)

read_db $session/check.odb
drt::check_drc -box $::env(DEC_HELD_CHECK_AREA) -output_file $session/check.rpt -marker_name eco_dec_held
