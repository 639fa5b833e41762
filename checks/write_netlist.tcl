if {![file readable $::env(CHECK_ODB)]} {
    error "cannot read $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST).new
file rename -force $::env(CHECK_NETLIST).new $::env(CHECK_NETLIST)
