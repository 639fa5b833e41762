source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/2_macros.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $top_strap layer width pitch offset
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 mesh
# the stripes tie the TopMetal1 stripes together, because TopMetal2 is left to
# the chip, and each lies on a rail of its own net (VDD on odd row edges, VSS on
# even ones) so that it covers no via of the other net's rails
# they form a grid of their own, because pdngen's channel repair fails
# (PDN-0179) on rails whose only stripes above them run parallel
define_pdn_grid -name mesh -voltage_domains CORE
lassign $mesh_strap layer width pitch
add_pdn_stripe -grid mesh -layer $layer -width $width -pitch $pitch -starts_with POWER \
    -offset $row_height -spacing [expr {$pitch / 2 - $row_height - $width}]
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# macro grid over the Metal4 supply pins
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE
lassign $macro_strap layer width pitch offset
add_pdn_stripe -grid macro -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and both nets reach their pins
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on $expected"
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
